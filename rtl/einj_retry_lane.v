// Write-store lane of one x8 device, placed in the pin channel of its macro
module einj_retry_lane (
    input  wire        clock,
    input  wire        sram_clock,
    input  wire        reset,
    input  wire        scan_enable,

    // half burst of this device, eight beats of eight bits
    input  wire        load,
    input  wire [63:0] data_in,

    // macro access, registered here
    input  wire        access,
    input  wire        write,
    input  wire [7:0]  address,

    // staged copy and compare
    input  wire        capture,
    input  wire        compare,
    output wire        mismatch
);

reg  [63:0] incoming_q;
reg  [63:0] stored_q;
reg         access_q;
reg         write_q;
reg  [7:0]  address_q;
reg         mismatch_q;

wire [63:0] read_data;

wire        incoming_clock;
wire        stored_clock;

// incoming half and macro pins
einj_clock_gate u_incoming_gate (
    .clock       (clock),
    .enable      (load | reset),
    .test_enable (scan_enable),
    .gated_clock (incoming_clock)
);

always @(posedge incoming_clock) begin
    incoming_q <= data_in;
end

always @(posedge clock) begin
    if (reset) begin
        access_q <= 1'b0;
        write_q  <= 1'b0;
    end else begin
        access_q <= access;
        write_q  <= write;
    end
end

always @(posedge clock) begin
    if (access) begin
        address_q <= address;
    end
end

einj_sram_256x64 u_sram (
    .clock        (sram_clock),
    .chip_enable  (access_q),
    .write_enable (write_q),
    .address      (address_q),
    .write_data   (incoming_q),
    .read_data    (read_data)
);

// Read data is registered next to the macro before the compare, because the
// access time and the wire to the middle of the block leave no room for it.
einj_clock_gate u_stored_gate (
    .clock       (clock),
    .enable      (capture | reset),
    .test_enable (scan_enable),
    .gated_clock (stored_clock)
);

always @(posedge stored_clock) begin
    stored_q <= read_data;
end

always @(posedge clock) begin
    if (reset) begin
        mismatch_q <= 1'b0;
    end else begin
        mismatch_q <= compare & (|(incoming_q ^ stored_q));
    end
end

assign mismatch = mismatch_q;

endmodule
