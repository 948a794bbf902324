// Bank-state shadow
//
// We keep an open flag and an 18-bit row for each of the 64 banks, as the
// DRAM holds them. At P3 we read both slots' banks and apply the cycle's
// commands to the open flags in phase order, before the fire decision at P4
// is known. When P4 finds a dropped command, the open flags are put back in
// the next cycle from a registered copy of the state before it. Rows are
// written only for ACTs that passed P4, one cycle later, and P3 reads them
// through a bypass from the two pending writes.
module einj_shadow (
    input  wire         clock,
    input  wire         reset,
    input  wire         scan_enable,

    // Slot registers from decode, at P3
    input  wire         p3_slot_a_valid,
    input  wire [5:0]   p3_slot_a_bank,
    input  wire [17:0]  p3_slot_a_activate_row,
    input  wire [63:0]  p3_slot_a_bank_select,
    input  wire         p3_slot_a_activate,
    input  wire         p3_slot_a_access,
    input  wire         p3_slot_a_close_bank,
    input  wire [1:0]   p3_slot_a_close_rank,
    input  wire [7:0]   p3_slot_a_close_bank_all_groups,
    input  wire         p3_slot_a_apply,
    input  wire         p3_slot_a_closed_before,
    input  wire         p3_slot_b_valid,
    input  wire [5:0]   p3_slot_b_bank,
    input  wire [63:0]  p3_slot_b_bank_select,
    input  wire         p3_slot_b_activate,
    input  wire         p3_slot_b_access,
    input  wire         p3_slot_b_close_bank,
    input  wire [1:0]   p3_slot_b_close_rank,
    input  wire [7:0]   p3_slot_b_close_bank_all_groups,
    input  wire         p3_slot_b_apply,
    input  wire         p3_slot_b_opened_before,
    input  wire         p3_slot_b_closed_before,
    input  wire         p3_slot_b_row_from_a,
    input  wire [13:0]  p3_unslotted_a_close,
    input  wire [1:0]   p3_unslotted_a_position,
    input  wire [13:0]  p3_unslotted_b_close,
    input  wire [1:0]   p3_unslotted_b_position,

    // State read for the trigger match, at P3
    output wire [17:0]  p3_slot_a_read_row,
    output wire         p3_slot_a_read_open,
    output wire [17:0]  p3_slot_b_read_row,
    output wire         p3_slot_b_read_open,

    // Fire decision inputs at P4
    input  wire         p4_slot_a_valid,
    input  wire [3:0]   p4_slot_a_code,
    input  wire [5:0]   p4_slot_a_bank,
    input  wire [17:0]  p4_slot_a_activate_row,
    input  wire [15:0]  p4_slot_a_sequence,
    input  wire [1:0]   p4_slot_a_parity_error,
    input  wire [1:0]   p4_slot_a_parity_flip,
    input  wire         p4_slot_b_valid,
    input  wire [3:0]   p4_slot_b_code,
    input  wire [5:0]   p4_slot_b_bank,
    input  wire [17:0]  p4_slot_b_activate_row,
    input  wire [15:0]  p4_slot_b_sequence,
    input  wire [1:0]   p4_slot_b_parity_error,
    input  wire [1:0]   p4_slot_b_parity_flip,
    input  wire         p4_unslotted_error_before_a,
    input  wire         p4_unslotted_error_before_b,
    input  wire         p4_unslotted_error,
    input  wire         retry_stream_end,

    // Slot register and P4 copy gate enables from decode
    input  wire         p3_slot_load,
    input  wire         p4_slot_load,

    // Slot bundle at P4, shadow fields
    output wire [17:0]  p4_slot_a_row,
    output wire         p4_slot_a_legal,
    output wire         p4_slot_a_dropped,
    output wire [17:0]  p4_slot_b_row,
    output wire         p4_slot_b_legal,
    output wire         p4_slot_b_dropped,
    output wire         p4_rcd_blocking,

    output wire [47:0]  count_add,

    // Events
    output wire         event_illegal_a_valid,
    output wire [42:0]  event_illegal_a_payload,
    output wire         event_illegal_b_valid,
    output wire [42:0]  event_illegal_b_payload,

    output wire         shadow_open
);


localparam ROW_BITS = 18;

reg  [63:0] open_q;
reg  [63:0] open_before_a_q;
reg  [63:0] open_before_b_q;
reg  [63:0] restore_value_q;
reg         restore_q;
reg         blocking_q;
reg  [17:0] read_row_a_q;
reg  [17:0] read_row_b_q;
reg         legal_a_q;
reg         legal_b_q;
reg         activate_applied_a_q;
reg         activate_applied_b_q;
reg         commit_a_q;
reg         commit_b_q;
reg  [5:0]  commit_bank_a_q;
reg  [5:0]  commit_bank_b_q;
reg  [17:0] commit_row_a_q;
reg  [17:0] commit_row_b_q;

wire branch_clock;

wire [64*ROW_BITS-1:0] row_flat;

// Open flags after last cycle's repair. The reads select after the
// reduction, so that restore_q does not fan out ahead of them.
wire [63:0] open_base = restore_q ? restore_value_q : open_q;

// Read both banks
reg         state_open_a;
reg         state_open_b;
reg  [17:0] state_row_a;
reg  [17:0] state_row_b;
integer     read_bank;

always @* begin
    state_open_a = restore_q ? |(restore_value_q & p3_slot_a_bank_select) : |(open_q & p3_slot_a_bank_select);
    state_open_b = restore_q ? |(restore_value_q & p3_slot_b_bank_select) : |(open_q & p3_slot_b_bank_select);
    state_row_a = {ROW_BITS{1'b0}};
    state_row_b = {ROW_BITS{1'b0}};
    for (read_bank = 0; read_bank < 64; read_bank = read_bank + 1) begin
        state_row_a = state_row_a | ({ROW_BITS{p3_slot_a_bank_select[read_bank]}} & row_flat[read_bank*ROW_BITS +: ROW_BITS]);
        state_row_b = state_row_b | ({ROW_BITS{p3_slot_b_bank_select[read_bank]}} & row_flat[read_bank*ROW_BITS +: ROW_BITS]);
    end
end

// Row bypass, newest first: slot A of this cycle (for B), the ACTs at P4
// unless P4 is blocked, and the committed ACTs waiting to be written
wire pending_a = activate_applied_a_q & ~blocking_q;
wire pending_b = activate_applied_b_q & ~blocking_q;

function [17:0] bypass_row;
    input [5:0]  bank;
    input [17:0] state_row;
    input        pending_a_valid;
    input        pending_b_valid;
    input [5:0]  pending_a_bank;
    input [5:0]  pending_b_bank;
    input [17:0] pending_a_row;
    input [17:0] pending_b_row;
    input        commit_a_valid;
    input        commit_b_valid;
    input [5:0]  commit_a_bank;
    input [5:0]  commit_b_bank;
    input [17:0] commit_a_row;
    input [17:0] commit_b_row;
    begin
        if (pending_b_valid & (pending_b_bank == bank))
            bypass_row = pending_b_row;
        else if (pending_a_valid & (pending_a_bank == bank))
            bypass_row = pending_a_row;
        else if (commit_b_valid & (commit_b_bank == bank))
            bypass_row = commit_b_row;
        else if (commit_a_valid & (commit_a_bank == bank))
            bypass_row = commit_a_row;
        else
            bypass_row = state_row;
    end
endfunction

wire [17:0] row_before_a = bypass_row(p3_slot_a_bank, state_row_a,
    pending_a, pending_b, p4_slot_a_bank, p4_slot_b_bank, p4_slot_a_activate_row, p4_slot_b_activate_row,
    commit_a_q, commit_b_q, commit_bank_a_q, commit_bank_b_q, commit_row_a_q, commit_row_b_q);
wire [17:0] row_before_b = bypass_row(p3_slot_b_bank, state_row_b,
    pending_a, pending_b, p4_slot_a_bank, p4_slot_b_bank, p4_slot_a_activate_row, p4_slot_b_activate_row,
    commit_a_q, commit_b_q, commit_bank_a_q, commit_bank_b_q, commit_row_a_q, commit_row_b_q);

assign p3_slot_a_read_open = state_open_a & ~p3_slot_a_closed_before;
assign p3_slot_a_read_row = row_before_a;
assign p3_slot_b_read_open = p3_slot_b_opened_before | (state_open_b & ~p3_slot_b_closed_before);
assign p3_slot_b_read_row = p3_slot_b_row_from_a ? p3_slot_a_activate_row : row_before_b;

// Legal against the state before each slot
wire legal_a = p3_slot_a_activate ? ~p3_slot_a_read_open : (~p3_slot_a_access | p3_slot_a_read_open);
wire legal_b = p3_slot_b_activate ? ~p3_slot_b_read_open : (~p3_slot_b_access | p3_slot_b_read_open);

// Effects of this cycle's commands on the open flags, in phase order
wire apply_a = p3_slot_a_valid & p3_slot_a_apply;
wire apply_b = p3_slot_b_valid & p3_slot_b_apply;

reg  [63:0] before_a;
reg  [63:0] before_b;
reg  [63:0] after_all;
reg         unslotted_a_hit;
reg         unslotted_b_hit;
reg         close_0;
reg         close_1;
reg         close_2;
reg         open_a;
reg         shut_a;
reg         open_b;
reg         shut_b;
reg         state_1;
reg         state_2;
reg         state_3;
reg         state_4;
integer     bank;
integer     rank;
integer     group;
integer     bank_in_group;

always @* begin
    for (bank = 0; bank < 64; bank = bank + 1) begin
        rank = bank / 32;
        group = (bank / 4) % 8;
        bank_in_group = bank % 4;

        unslotted_a_hit = p3_unslotted_a_close[12 + rank] & p3_unslotted_a_close[4 + group] & p3_unslotted_a_close[bank_in_group];
        unslotted_b_hit = p3_unslotted_b_close[12 + rank] & p3_unslotted_b_close[4 + group] & p3_unslotted_b_close[bank_in_group];
        close_0 = (unslotted_a_hit & (p3_unslotted_a_position == 2'd0)) | (unslotted_b_hit & (p3_unslotted_b_position == 2'd0));
        close_1 = (unslotted_a_hit & (p3_unslotted_a_position == 2'd1)) | (unslotted_b_hit & (p3_unslotted_b_position == 2'd1));
        close_2 = (unslotted_a_hit & (p3_unslotted_a_position == 2'd2)) | (unslotted_b_hit & (p3_unslotted_b_position == 2'd2));

        open_a = apply_a & p3_slot_a_activate & p3_slot_a_bank_select[bank];
        shut_a = apply_a & ((p3_slot_a_close_bank & p3_slot_a_bank_select[bank]) | p3_slot_a_close_rank[rank] | p3_slot_a_close_bank_all_groups[rank*4 + bank_in_group]);
        open_b = apply_b & p3_slot_b_activate & p3_slot_b_bank_select[bank];
        shut_b = apply_b & ((p3_slot_b_close_bank & p3_slot_b_bank_select[bank]) | p3_slot_b_close_rank[rank] | p3_slot_b_close_bank_all_groups[rank*4 + bank_in_group]);

        state_1 = open_base[bank] & ~close_0;
        state_2 = open_a | (state_1 & ~shut_a);
        state_3 = state_2 & ~close_1;
        state_4 = open_b | (state_3 & ~shut_b);

        before_a[bank] = state_1;
        before_b[bank] = state_3;
        after_all[bank] = state_4 & ~close_2;
    end
end

// Parity as the RCD sees it
wire error_a = |(p4_slot_a_parity_error ^ p4_slot_a_parity_flip);
wire error_b = |(p4_slot_b_parity_error ^ p4_slot_b_parity_flip);
wire error_any = error_a | error_b | p4_unslotted_error;

wire dropped_a = blocking_q | p4_unslotted_error_before_a | error_a;
wire dropped_b = dropped_a | p4_unslotted_error_before_b | error_b;

// The RCD ignores everything after a dropped command until the original
// stream ends. Commands at P3 are applied unless P4 is already blocked. A
// drop that P4 finds now undoes them in the next cycle together with the
// dropped command itself.
wire apply = ~(blocking_q & ~retry_stream_end);
wire blocking_next = error_any | (blocking_q & ~retry_stream_end);
wire restore = error_any & ~blocking_q;

// State before the first dropped command. An unslotted start with bad
// parity was never applied, so the state now is the one to keep.
wire restore_from_a = ~p4_unslotted_error_before_a & error_a;
wire restore_from_b = ~p4_unslotted_error_before_b & ~error_a & error_b;

always @(posedge branch_clock) begin
    if (reset) begin
        restore_q <= 1'b0;
        blocking_q <= 1'b0;
    end else begin
        restore_q <= restore;
        blocking_q <= blocking_next;
    end
end

// Open flags change only with a command at P3 or a repair
wire open_clock;
wire restore_value_clock;

einj_clock_gate u_open_gate (
    .clock       (branch_clock),
    .enable      (p3_slot_a_valid | restore_q | reset),
    .test_enable (scan_enable),
    .gated_clock (open_clock)
);

always @(posedge open_clock) begin
    if (reset)
        open_q <= 64'd0;
    else
        open_q <= apply ? after_all : open_base;
end

einj_clock_gate u_restore_value_gate (
    .clock       (branch_clock),
    .enable      (p4_slot_a_valid | reset),
    .test_enable (scan_enable),
    .gated_clock (restore_value_clock)
);

always @(posedge restore_value_clock) begin
    if (restore_from_a)
        restore_value_q <= open_before_a_q;
    else if (restore_from_b)
        restore_value_q <= open_before_b_q;
    else
        restore_value_q <= open_base;
end

// State before each slot, for one cycle
wire snapshot_clock;

einj_clock_gate u_snapshot_gate (
    .clock       (branch_clock),
    .enable      (p3_slot_a_valid | reset),
    .test_enable (scan_enable),
    .gated_clock (snapshot_clock)
);

always @(posedge snapshot_clock) begin
    open_before_a_q <= before_a;
    open_before_b_q <= before_b;
end

// ACTs wait at P4 for the fire decision and are written a cycle later
always @(posedge branch_clock) begin
    if (reset) begin
        activate_applied_a_q <= 1'b0;
        activate_applied_b_q <= 1'b0;
        commit_a_q <= 1'b0;
        commit_b_q <= 1'b0;
    end else begin
        activate_applied_a_q <= apply & apply_a & p3_slot_a_activate;
        activate_applied_b_q <= apply & apply_b & p3_slot_b_activate;
        commit_a_q <= activate_applied_a_q & ~dropped_a;
        commit_b_q <= activate_applied_b_q & ~dropped_b;
    end
end

always @(posedge branch_clock) begin
    commit_bank_a_q <= p4_slot_a_bank;
    commit_bank_b_q <= p4_slot_b_bank;
    commit_row_a_q <= p4_slot_a_activate_row & {ROW_BITS{~reset}};
    commit_row_b_q <= p4_slot_b_activate_row;
end

// Rows, one gated group per bank. B is the later of two ACTs to one bank.
genvar index;

generate
    for (index = 0; index < 64; index = index + 1) begin : row_bank
        localparam [5:0] BANK = index;

        wire        write_a = commit_a_q & (commit_bank_a_q == BANK);
        wire        write_b = commit_b_q & (commit_bank_b_q == BANK);
        wire        row_clock;
        reg  [17:0] row_q;

        einj_clock_gate u_gate (
            .clock       (branch_clock),
            .enable      (write_a | write_b | reset),
            .test_enable (scan_enable),
            .gated_clock (row_clock)
        );

        always @(posedge row_clock)
            row_q <= write_b ? commit_row_b_q : commit_row_a_q;

        assign row_flat[index*ROW_BITS +: ROW_BITS] = row_q;
    end
endgenerate

// P4 registers
always @(posedge branch_clock) begin
    read_row_a_q <= p3_slot_a_read_row;
    read_row_b_q <= p3_slot_b_read_row;
    legal_a_q <= legal_a;
    legal_b_q <= legal_b;
end

// Slot bundle at P4
wire activate_at_p4_a = p4_slot_a_code == 4'd0;
wire activate_at_p4_b = p4_slot_b_code == 4'd0;

assign p4_slot_a_row = activate_at_p4_a ? p4_slot_a_activate_row : read_row_a_q;
assign p4_slot_b_row = activate_at_p4_b ? p4_slot_b_activate_row : read_row_b_q;
assign p4_slot_a_legal = legal_a_q;
assign p4_slot_b_legal = legal_b_q;
assign p4_slot_a_dropped = dropped_a;
assign p4_slot_b_dropped = dropped_b;
assign p4_rcd_blocking = blocking_q;

// A dropped command never reaches the DRAM, so it is not reported
wire illegal_a = p4_slot_a_valid & ~legal_a_q & ~dropped_a;
wire illegal_b = p4_slot_b_valid & ~legal_b_q & ~dropped_b;

assign event_illegal_a_valid = illegal_a;
assign event_illegal_a_payload = {21'd0, p4_slot_a_bank, p4_slot_a_sequence};
assign event_illegal_b_valid = illegal_b;
assign event_illegal_b_payload = {21'd0, p4_slot_b_bank, p4_slot_b_sequence};

assign count_add = {1'b0, illegal_a & illegal_b, illegal_a ^ illegal_b, 45'd0};

// Coarse gate. The shadow's flops move only with a slot at P2, P3 or P4, a
// pending ACT, a repair or an RCD block, while the trigger's parity flips
// and the stream end from the retry tracker only act with a slot at P4 or
// during a block. The P4 registers, the commit copies and the rows after a
// commit feed nothing but those flops and the outputs. With every term low
// nothing moves at the coming edge, so the shadow sits at a fixed point and
// the edge after it can be skipped.
reg  branch_open_q;

always @(posedge clock)
    branch_open_q <= reset
        | p3_slot_load
        | p4_slot_load
        | restore_q
        | blocking_q
        | activate_applied_a_q
        | activate_applied_b_q
        | commit_a_q
        | commit_b_q;

einj_branch_gate u_branch_gate (
    .clock       (clock),
    .enable      (branch_open_q),
    .test_enable (scan_enable),
    .gated_clock (branch_clock)
);

assign shadow_open = branch_open_q;

endmodule
