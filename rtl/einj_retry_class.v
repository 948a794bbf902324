// Class of the last 1024 numbered commands (WR or not), with two write and
// two read ports. The register sits in banks of 64 behind gates of their own,
// so a write clocks only the one or two banks that it touches.
module einj_retry_class (
    input  wire         clock,
    input  wire         scan_enable,

    input  wire [1:0]   write_valid,
    input  wire [19:0]  write_index,
    input  wire [1:0]   write_class,

    input  wire [19:0]  read_index,
    output wire [1:0]   read_class
);

localparam BANKS = 16;

wire [1023:0] class_bits;

genvar bank;
generate
    for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_bank
        wire [1:0]  hit;
        wire        bank_clock;
        reg  [63:0] class_q;

        assign hit[0] = write_valid[0] & (write_index[9:6] == bank);
        assign hit[1] = write_valid[1] & (write_index[19:16] == bank);

        einj_clock_gate u_gate (
            .clock       (clock),
            .enable      (|hit),
            .test_enable (scan_enable),
            .gated_clock (bank_clock)
        );

        // the two ports never meet on one entry
        always @(posedge bank_clock) begin
            if (hit[0]) begin
                class_q[write_index[5:0]] <= write_class[0];
            end
            if (hit[1]) begin
                class_q[write_index[15:10]] <= write_class[1];
            end
        end

        assign class_bits[64*bank +: 64] = class_q;
    end
endgenerate

assign read_class = {class_bits[read_index[19:10]], class_bits[read_index[9:0]]};

endmodule
