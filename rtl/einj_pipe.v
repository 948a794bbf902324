// Pass-through pipeline, P1 to P5
//
// Every controller-to-PHY signal goes through five registers, and the
// injection masks are XORed in at the D input of P5. CS_n and the write
// enables run on the free clock. CA with parity and each phase's write
// data are gated groups that load only when their value changes, from P1
// on, so an idle bus keeps most of the pipe's clock off.
module einj_pipe (
    input  wire         clock,
    input  wire         reset,
    input  wire         scan_enable,

    // Controller side
    input  wire [55:0]  mc_dfi_address,
    input  wire [7:0]   mc_dfi_cs_n,
    input  wire [3:0]   mc_dfi_parity,
    input  wire [319:0] mc_dfi_wrdata,
    input  wire [3:0]   mc_dfi_wrdata_en,

    // Injection masks at P4
    input  wire [55:0]  p4_ca_mask,
    input  wire [3:0]   p4_parity_mask,
    input  wire         p4_ca_mask_valid,
    input  wire [319:0] p4_data_mask,

    // Stage registers
    output wire [55:0]  p1_address,
    output wire [7:0]   p1_cs_n,
    output wire [3:0]   p1_parity,
    output wire [319:0] p1_wrdata,
    output wire [3:0]   p1_wrdata_en,
    output wire [55:0]  p2_address,
    output wire [7:0]   p2_cs_n,
    output wire [3:0]   p2_parity,
    output wire [319:0] p2_wrdata,
    output wire [3:0]   p2_wrdata_en,
    output wire [55:0]  p3_address,
    output wire [7:0]   p3_cs_n,
    output wire [3:0]   p3_parity,
    output wire [319:0] p3_wrdata,
    output wire [3:0]   p3_wrdata_en,
    output wire [55:0]  p4_address,
    output wire [7:0]   p4_cs_n,
    output wire [3:0]   p4_parity,
    output wire [319:0] p4_wrdata,
    output wire [3:0]   p4_wrdata_en,

    // PHY side, P5
    output wire [55:0]  phy_dfi_address,
    output wire [7:0]   phy_dfi_cs_n,
    output wire [3:0]   phy_dfi_parity,
    output wire [319:0] phy_dfi_wrdata,
    output wire [3:0]   phy_dfi_wrdata_en,

    // CA, parity or CS_n at P1 loads a new value at the coming edge
    output wire         p1_command_change
);



localparam GROUPS = 5;

// Reset value: NOP on every phase, no write data
wire [55:0]  address_in = mc_dfi_address | {56{reset}};
wire [3:0]   parity_in = mc_dfi_parity & {4{~reset}};
wire [319:0] wrdata_in = mc_dfi_wrdata & {320{~reset}};
wire [3:0]   wrdata_en_in = mc_dfi_wrdata_en & {4{~reset}};

// Free-running stages. CS_n has no reset, because a rank in self-refresh
// must keep seeing its CS_n low while the block is reset.
reg  [7:0]   cs_n_p1_q;
reg  [7:0]   cs_n_p2_q;
reg  [7:0]   cs_n_p3_q;
reg  [7:0]   cs_n_p4_q;
reg  [7:0]   cs_n_p5_q;
reg  [3:0]   wrdata_en_p1_q;
reg  [3:0]   wrdata_en_p2_q;
reg  [3:0]   wrdata_en_p3_q;
reg  [3:0]   wrdata_en_p4_q;
reg  [3:0]   wrdata_en_p5_q;

always @(posedge clock) begin
    cs_n_p1_q <= mc_dfi_cs_n;
    cs_n_p2_q <= cs_n_p1_q;
    cs_n_p3_q <= cs_n_p2_q;
    cs_n_p4_q <= cs_n_p3_q;
    cs_n_p5_q <= cs_n_p4_q;
end

always @(posedge clock) begin
    wrdata_en_p1_q <= wrdata_en_in;
    wrdata_en_p2_q <= wrdata_en_p1_q & {4{~reset}};
    wrdata_en_p3_q <= wrdata_en_p2_q & {4{~reset}};
    wrdata_en_p4_q <= wrdata_en_p3_q & {4{~reset}};
    wrdata_en_p5_q <= wrdata_en_p4_q & {4{~reset}};
end

// Gated groups: 0 is CA with parity, 1 + p is phase p's write data. A
// group loads at P1 when the port differs from P1, and at P2 when P1
// differs from P2. That flag follows the data down, so a stage that does
// not load already holds the right value. P5 also loads while a mask is
// applied and in the cycle after.
wire [59:0]  command_p1;
wire [59:0]  command_p2;
wire [59:0]  command_p3;
wire [59:0]  command_p4;
wire [59:0]  command_p5;
wire [319:0] wrdata_p1;
wire [319:0] wrdata_p2;
wire [319:0] wrdata_p3;
wire [319:0] wrdata_p4;
wire [319:0] wrdata_p5;

wire [59:0]  command_mask = {p4_parity_mask, p4_ca_mask};
wire [GROUPS-1:0] group_load_p1;

genvar group;

generate
    for (group = 0; group < GROUPS; group = group + 1) begin : gated_group
        localparam WIDTH = (group == 0) ? 60 : 80;
        localparam BASE = (group == 0) ? 0 : (group - 1) * 80;

        wire [WIDTH-1:0] value_in;
        wire [WIDTH-1:0] mask;
        wire [WIDTH-1:0] force_value;
        wire [WIDTH-1:0] force_zero;
        reg  [WIDTH-1:0] value_p1_q;
        reg  [WIDTH-1:0] value_p2_q;
        reg  [WIDTH-1:0] value_p3_q;
        reg  [WIDTH-1:0] value_p4_q;
        reg  [WIDTH-1:0] value_p5_q;
        reg              changed_p2_q;
        reg              changed_p3_q;
        reg              changed_p4_q;
        reg              injected_q;
        wire [4:0]       stage_clock;

        if (group == 0) begin : command_group
            assign value_in = {parity_in, address_in};
            assign mask = command_mask;
            assign force_value = {4'd0, {56{reset}}};
            assign force_zero = {60{~reset}};
            assign command_p1 = value_p1_q;
            assign command_p2 = value_p2_q;
            assign command_p3 = value_p3_q;
            assign command_p4 = value_p4_q;
            assign command_p5 = value_p5_q;
        end else begin : data_group
            assign value_in = wrdata_in[BASE +: 80];
            assign mask = p4_data_mask[BASE +: 80];
            assign force_value = 80'd0;
            assign force_zero = {80{~reset}};
            assign wrdata_p1[BASE +: 80] = value_p1_q;
            assign wrdata_p2[BASE +: 80] = value_p2_q;
            assign wrdata_p3[BASE +: 80] = value_p3_q;
            assign wrdata_p4[BASE +: 80] = value_p4_q;
            assign wrdata_p5[BASE +: 80] = value_p5_q;
        end

        // The trigger flags a CA or parity mask straight from its fire
        // registers, which is earlier than reducing the mask itself.
        wire masked = (group == 0) ? p4_ca_mask_valid : |mask;
        wire load_p1 = (value_in != value_p1_q) | reset;
        wire load_p2 = (value_p1_q != value_p2_q) | reset;
        wire load_p3 = changed_p2_q | reset;
        wire load_p4 = changed_p3_q | reset;
        wire load_p5 = changed_p4_q | masked | injected_q | reset;

        always @(posedge clock) begin
            changed_p2_q <= load_p2;
            changed_p3_q <= load_p3;
            changed_p4_q <= load_p4;
            injected_q <= masked & ~reset;
        end

        assign group_load_p1[group] = load_p1;

        // P1 has no earlier stage to take a registered flag from, so its
        // enable compares the port with P1. The gate hangs on the trunk,
        // and the enable path starts at the port.
        einj_clock_gate u_gate_p1 (
            .clock       (clock),
            .enable      (load_p1),
            .test_enable (scan_enable),
            .gated_clock (stage_clock[0])
        );

        einj_clock_gate u_gate_p2 (
            .clock       (clock),
            .enable      (load_p2),
            .test_enable (scan_enable),
            .gated_clock (stage_clock[1])
        );

        einj_clock_gate u_gate_p3 (
            .clock       (clock),
            .enable      (load_p3),
            .test_enable (scan_enable),
            .gated_clock (stage_clock[2])
        );

        einj_clock_gate u_gate_p4 (
            .clock       (clock),
            .enable      (load_p4),
            .test_enable (scan_enable),
            .gated_clock (stage_clock[3])
        );

        einj_clock_gate u_gate_p5 (
            .clock       (clock),
            .enable      (load_p5),
            .test_enable (scan_enable),
            .gated_clock (stage_clock[4])
        );

        always @(posedge stage_clock[0])
            value_p1_q <= value_in;

        always @(posedge stage_clock[1])
            value_p2_q <= value_p1_q;

        always @(posedge stage_clock[2])
            value_p3_q <= value_p2_q;

        always @(posedge stage_clock[3])
            value_p4_q <= value_p3_q;

        // Injection, and the reset value, at the D input of P5
        always @(posedge stage_clock[4])
            value_p5_q <= ((value_p4_q ^ mask) & force_zero) | force_value;
    end
endgenerate

// Stage outputs
assign p1_address = command_p1[55:0];
assign p1_parity = command_p1[59:56];
assign p1_cs_n = cs_n_p1_q;
assign p1_wrdata = wrdata_p1;
assign p1_wrdata_en = wrdata_en_p1_q;
assign p2_address = command_p2[55:0];
assign p2_parity = command_p2[59:56];
assign p2_cs_n = cs_n_p2_q;
assign p2_wrdata = wrdata_p2;
assign p2_wrdata_en = wrdata_en_p2_q;
assign p3_address = command_p3[55:0];
assign p3_parity = command_p3[59:56];
assign p3_cs_n = cs_n_p3_q;
assign p3_wrdata = wrdata_p3;
assign p3_wrdata_en = wrdata_en_p3_q;
assign p4_address = command_p4[55:0];
assign p4_parity = command_p4[59:56];
assign p4_cs_n = cs_n_p4_q;
assign p4_wrdata = wrdata_p4;
assign p4_wrdata_en = wrdata_en_p4_q;
assign phy_dfi_address = command_p5[55:0];
assign phy_dfi_parity = command_p5[59:56];
assign phy_dfi_cs_n = cs_n_p5_q;
assign phy_dfi_wrdata = wrdata_p5;
assign phy_dfi_wrdata_en = wrdata_en_p5_q;

// Change flag for the decode's coarse gate. CS_n runs free, so its own
// compare stands in for a group enable.
assign p1_command_change = group_load_p1[0] | (mc_dfi_cs_n != cs_n_p1_q);

endmodule
