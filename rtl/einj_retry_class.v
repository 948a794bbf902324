// Class of the last 1024 numbered commands (WR or not), with two write and
// two read ports. The two writes of a cycle carry consecutive numbers, so
// one goes to the even entries and the other to the odd ones. The register
// sits in banks of 128, each behind a coarse gate of its own on the unit's
// clock, so a write clocks only the one or two banks that it touches.
// Below the unit's branch gate the banks came 20 to 25 ps after the rest of
// the tree, which set the tree's pad target.
//
// With LIST_COPY set, the reads come from a copy of the whole register that
// is taken when copy is high and then held, so the entries of a list keep
// their class while later commands overwrite the register.
module einj_retry_class #(
    parameter LIST_COPY = 0
) (
    input  wire         clock,
    input  wire         scan_enable,

    input  wire [1:0]   write_valid,
    input  wire [19:0]  write_index,
    input  wire [1:0]   write_class,

    input  wire         copy,
    input  wire [19:0]  read_index,
    output wire [1:0]   read_class
);

localparam BANKS = 8;

integer entry;

// Writes by parity of the entry
wire [1:0]   first_to;
wire [1:0]   parity_valid;
wire [17:0]  parity_index;
wire [1:0]   parity_class;

assign first_to[0] = write_valid[0] & ~write_index[0];
assign first_to[1] = write_valid[0] & write_index[0];

genvar parity;
generate
    for (parity = 0; parity < 2; parity = parity + 1) begin : g_parity
        assign parity_valid[parity]          = first_to[parity] | (write_valid[1] & (write_index[10] == parity));
        assign parity_index[9*parity +: 9]   = first_to[parity] ? write_index[9:1] : write_index[19:11];
        assign parity_class[parity]          = first_to[parity] ? write_class[0] : write_class[1];
    end
endgenerate

// Entry decode, shared by the banks
reg  [127:0] entry_select;

always @(*) begin
    for (entry = 0; entry < 64; entry = entry + 1) begin
        entry_select[2*entry]     = parity_index[5:0] == entry;
        entry_select[2*entry + 1] = parity_index[14:9] == entry;
    end
end

wire [1023:0] class_bits;

genvar bank;
generate
    for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_bank
        wire [1:0]   hit;
        wire         bank_clock;
        reg  [127:0] class_q;

        assign hit[0] = parity_valid[0] & (parity_index[8:6] == bank);
        assign hit[1] = parity_valid[1] & (parity_index[17:15] == bank);

        einj_branch_gate u_gate (
            .clock       (clock),
            .enable      (|hit),
            .test_enable (scan_enable),
            .gated_clock (bank_clock)
        );

        genvar bit_index;
        for (bit_index = 0; bit_index < 128; bit_index = bit_index + 1) begin : g_entry
            always @(posedge bank_clock) begin
                if (hit[bit_index % 2] & entry_select[bit_index]) begin
                    class_q[bit_index] <= parity_class[bit_index % 2];
                end
            end
        end

        assign class_bits[128*bank +: 128] = class_q;
    end
endgenerate

// List copy, in banks of its own
wire [1023:0] read_bits;

generate
    if (LIST_COPY) begin : g_list
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_list_bank
            wire         list_clock;
            reg  [127:0] list_q;

            einj_branch_gate u_gate (
                .clock       (clock),
                .enable      (copy),
                .test_enable (scan_enable),
                .gated_clock (list_clock)
            );

            always @(posedge list_clock) begin
                if (copy) begin
                    list_q <= class_bits[128*bank +: 128];
                end
            end

            assign read_bits[128*bank +: 128] = list_q;
        end
    end else begin : g_live
        assign read_bits = class_bits;
    end
endgenerate

assign read_class = {read_bits[read_index[19:10]], read_bits[read_index[9:0]]};

endmodule
