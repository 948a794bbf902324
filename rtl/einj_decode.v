// Command framing and slot decode
//
// We frame commands from CS_n one stage early, on P1, and keep the result
// (starts, ranks, opcodes, parity errors and how each phase's command acts
// on the later phases' banks) in registers that line up with P2. Whether a
// first UI starts a command, and for which rank, also depends on CS_n in its
// second UI, so a first UI in phase 3 is finished on P2 from phase 0 of P1.
// From these and the five-phase window (P2 and phase 0 of P1, which holds the second UI
// of a command that starts in phase 3) we fill slots A and B, two-UI
// commands first. The slot registers (slot_*) carry what the shadow loop and
// the trigger match need ready-made, and they are clocked early for that.
module einj_decode (
    input  wire         clock,
    input  wire         reset,
    input  wire         scan_enable,

    // P1 for framing, P2 and phase 0 of P1 for the fields
    input  wire [55:0]  p1_address,
    input  wire [7:0]   p1_cs_n,
    input  wire [3:0]   p1_parity,
    input  wire [55:0]  p2_address,
    input  wire [7:0]   p2_cs_n,
    input  wire         p1_command_change,

    // Slot registers, valid while the command is at P3
    output wire         p3_slot_a_valid,
    output wire [3:0]   p3_slot_a_code,
    output wire         p3_slot_a_two_ui,
    output wire [1:0]   p3_slot_a_phase,
    output wire         p3_slot_a_rank,
    output wire [5:0]   p3_slot_a_bank,
    output wire [17:0]  p3_slot_a_activate_row,
    output wire [15:0]  p3_slot_a_sequence,
    output wire [63:0]  p3_slot_a_bank_select,
    output wire         p3_slot_a_activate,
    output wire         p3_slot_a_access,
    output wire         p3_slot_a_close_bank,
    output wire [1:0]   p3_slot_a_close_rank,
    output wire [7:0]   p3_slot_a_close_bank_all_groups,
    output wire         p3_slot_a_apply,
    output wire         p3_slot_a_closed_before,
    output wire         p3_slot_b_valid,
    output wire [3:0]   p3_slot_b_code,
    output wire         p3_slot_b_two_ui,
    output wire [1:0]   p3_slot_b_phase,
    output wire         p3_slot_b_rank,
    output wire [5:0]   p3_slot_b_bank,
    output wire [17:0]  p3_slot_b_activate_row,
    output wire [15:0]  p3_slot_b_sequence,
    output wire [63:0]  p3_slot_b_bank_select,
    output wire         p3_slot_b_activate,
    output wire         p3_slot_b_access,
    output wire         p3_slot_b_close_bank,
    output wire [1:0]   p3_slot_b_close_rank,
    output wire [7:0]   p3_slot_b_close_bank_all_groups,
    output wire         p3_slot_b_apply,
    output wire         p3_slot_b_opened_before,
    output wire         p3_slot_b_closed_before,
    output wire         p3_slot_b_row_from_a,

    // Unslotted one-UI starts at P3, first and second in phase order
    output wire [13:0]  p3_unslotted_a_close,
    output wire [1:0]   p3_unslotted_a_position,
    output wire [13:0]  p3_unslotted_b_close,
    output wire [1:0]   p3_unslotted_b_position,

    // Original parity errors at P4
    output wire [1:0]   p4_slot_a_parity_error,
    output wire [1:0]   p4_slot_b_parity_error,
    output wire         p4_unslotted_error_before_a,
    output wire         p4_unslotted_error_before_b,
    output wire         p4_unslotted_error,

    // Slot bundle at P4, command fields
    output wire         p4_slot_a_valid,
    output wire [3:0]   p4_slot_a_code,
    output wire         p4_slot_a_two_ui,
    output wire [1:0]   p4_slot_a_phase,
    output wire         p4_slot_a_rank,
    output wire [5:0]   p4_slot_a_bank,
    output wire [27:0]  p4_slot_a_ca,
    output wire [15:0]  p4_slot_a_sequence,
    output wire [17:0]  p4_slot_a_activate_row,
    output wire         p4_slot_b_valid,
    output wire [3:0]   p4_slot_b_code,
    output wire         p4_slot_b_two_ui,
    output wire [1:0]   p4_slot_b_phase,
    output wire         p4_slot_b_rank,
    output wire [5:0]   p4_slot_b_bank,
    output wire [27:0]  p4_slot_b_ca,
    output wire [15:0]  p4_slot_b_sequence,
    output wire [17:0]  p4_slot_b_activate_row,

    output wire [1:0]   status_rank_held,

    output wire [47:0]  count_add,

    // Events
    output wire         event_unslotted_a_valid,
    output wire [42:0]  event_unslotted_a_payload,
    output wire         event_unslotted_b_valid,
    output wire [42:0]  event_unslotted_b_payload,
    output wire         event_framing_valid,
    output wire [42:0]  event_framing_payload,
    output wire [1:0]   event_framing_extra,

    // Coarse gate, and the slot loads that the later units gate on
    output wire         decode_open,
    output wire         p3_slot_load,
    output wire         p4_slot_load
);

localparam [3:0] CODE_ACT   = 4'd0;
localparam [3:0] CODE_WR    = 4'd1;
localparam [3:0] CODE_RD    = 4'd2;
localparam [3:0] CODE_PREPB = 4'd6;
localparam [3:0] CODE_PREAB = 4'd7;
localparam [3:0] CODE_PRESB = 4'd8;

// Phase pairs (i, j) with i before j, in the order 01 02 03 12 13 23
function integer pair;
    input integer earlier_phase;
    input integer later_phase;
    begin
        pair = earlier_phase * (7 - earlier_phase) / 2 + later_phase - earlier_phase - 1;
    end
endfunction

wire branch_clock;

// Opcodes on P1
wire [15:0] p1_code;

genvar phase_index;

generate
    for (phase_index = 0; phase_index < 4; phase_index = phase_index + 1) begin : p1_opcode
        einj_opcode u_opcode (
            .opcode (p1_address[phase_index*14 +: 5]),
            .bit_10 (p1_address[phase_index*14 + 10]),
            .code   (p1_code[phase_index*4 +: 4])
        );
    end
endgenerate

// Framing of one phase. The state is {second UI, rank 1 held, rank 0
// held}, and the result is {CS_n low of an unheld rank, next state}. A
// two-UI opcode makes the next phase its second UI when one rank is low,
// or both for a WR, RD or MRR, whose second UI then picks the rank. A held
// rank is released by CS_n high once CS_n has been low since the hold
// began, and an SRE holds its rank. CS_n of a held rank is left out,
// because a rank in self-refresh keeps it low while the other rank works.
function [4:0] frame_phase;
    input [2:0] state;
    input [1:0] seen_low;
    input [1:0] cs_n;
    input       two_ui;
    input       non_target;
    input       self_refresh;
    reg   [1:0] low;
    reg         single;
    reg         both;
    reg   [1:0] held;
    begin
        low = ~cs_n & ~state[1:0];
        single = ~state[2] & (low[0] ^ low[1]);
        both = ~state[2] & low[0] & low[1];
        held = (state[1:0] & ~(seen_low & cs_n)) | (low & {2{single & self_refresh}});
        frame_phase = {low, two_ui & (single | (both & non_target)), held};
    end
endfunction

// Outcome of a first UI once the CS_n of the next phase is known. The
// result is {framing error, cancelled, rank, start}. CS_n low in the
// second UI of a WR, RD or MRR asks that rank for non-target termination.
// The same rank low in the second UI of any other two-UI command cancels
// it in the DRAM, but it still starts.
function [3:0] resolve_start;
    input       single;
    input       both;
    input       two_ui;
    input       non_target;
    input [1:0] low;
    input [1:0] next_low;
    reg         terminable;
    reg         same_rank_low;
    begin
        terminable = two_ui & non_target;
        same_rank_low = |(low & next_low);
        resolve_start = {
            both & ~(terminable & |next_low),
            single & two_ui & ~non_target & same_rank_low,
            single ? low[1] : next_low[0],
            (single & ~(terminable & same_rank_low)) | (both & terminable & (next_low[0] ^ next_low[1]))
        };
    end
endfunction

// A second UI with CS_n low is a framing error, except for the rank that
// a WR, RD or MRR terminates
function second_ui_error;
    input       second_ui;
    input [1:0] low;
    input [1:0] first_low;
    input       first_non_target;
    begin
        second_ui_error = second_ui & (|(low & ~first_low) | (~first_non_target & |(low & first_low)));
    end
endfunction

// First-UI classes on P1
wire [3:0]  opcode_two_ui;
wire [3:0]  opcode_non_target;
wire [3:0]  opcode_self_refresh;
wire [3:0]  parity_error;

generate
    for (phase_index = 0; phase_index < 4; phase_index = phase_index + 1) begin : p1_phase
        assign opcode_two_ui[phase_index] = ~p1_address[phase_index*14 + 1];
        assign opcode_non_target[phase_index] = (p1_address[phase_index*14 +: 3] == 3'b101) & (p1_address[phase_index*14 + 3] | p1_address[phase_index*14 + 4]);
        assign opcode_self_refresh[phase_index] = (p1_address[phase_index*14 +: 5] == 5'b10111) & ~p1_address[phase_index*14 + 10];
        assign parity_error[phase_index] = ^p1_address[phase_index*14 +: 14] ^ p1_parity[phase_index];
    end
endgenerate

// Framing on P1. Phases 2 and 3 are framed for each of the eight states
// they can start from, and the state after phase 1 picks one, which halves
// the chain through the phases.
reg  [1:0]  held_q;
reg  [1:0]  seen_low_q;
reg         second_ui_q;

wire [4:0]  frame_0 = frame_phase({second_ui_q, held_q}, seen_low_q, p1_cs_n[1:0], opcode_two_ui[0], opcode_non_target[0], opcode_self_refresh[0]);
wire [1:0]  seen_low_1 = held_q & ~p1_cs_n[1:0];
wire [4:0]  frame_1 = frame_phase(frame_0[2:0], seen_low_1, p1_cs_n[3:2], opcode_two_ui[1], opcode_non_target[1], opcode_self_refresh[1]);
wire [1:0]  seen_low_2 = frame_0[1:0] & ~p1_cs_n[3:2];
wire [39:0] frame_2_guess;
wire [39:0] frame_3_guess;

genvar guess;

generate
    for (guess = 0; guess < 8; guess = guess + 1) begin : state_guess
        localparam [2:0] STATE = guess;

        assign frame_2_guess[guess*5 +: 5] = frame_phase(STATE, seen_low_2, p1_cs_n[5:4], opcode_two_ui[2], opcode_non_target[2], opcode_self_refresh[2]);
        assign frame_3_guess[guess*5 +: 5] = frame_phase(frame_2_guess[guess*5 +: 3], STATE[1:0] & ~p1_cs_n[5:4], p1_cs_n[7:6], opcode_two_ui[3], opcode_non_target[3], opcode_self_refresh[3]);
    end
endgenerate

reg  [4:0]  frame_2;
reg  [4:0]  frame_3;
integer     state_index;

always @* begin
    frame_2 = 5'd0;
    frame_3 = 5'd0;
    for (state_index = 0; state_index < 8; state_index = state_index + 1) begin
        frame_2 = frame_2 | ({5{frame_1[2:0] == state_index[2:0]}} & frame_2_guess[state_index*5 +: 5]);
        frame_3 = frame_3 | ({5{frame_1[2:0] == state_index[2:0]}} & frame_3_guess[state_index*5 +: 5]);
    end
end

// Phase outcomes on P1. Phase 3 needs the CS_n of the next cycle's phase
// 0, so it is finished on P2.
wire [3:0]  second_ui = {frame_2[2], frame_1[2], frame_0[2], second_ui_q};
wire [7:0]  low = {frame_3[4:3], frame_2[4:3], frame_1[4:3], frame_0[4:3]};
wire [3:0]  single;
wire [3:0]  both;
wire [11:0] outcome;
wire [3:0]  second_ui_framing;

reg  [1:0]  frame_low_3_q;
reg         frame_non_target_3_q;

generate
    for (phase_index = 0; phase_index < 4; phase_index = phase_index + 1) begin : p1_outcome
        assign single[phase_index] = ~second_ui[phase_index] & (low[phase_index*2] ^ low[phase_index*2 + 1]);
        assign both[phase_index] = ~second_ui[phase_index] & low[phase_index*2] & low[phase_index*2 + 1];

        if (phase_index < 3) begin : early
            assign outcome[phase_index*4 +: 4] = resolve_start(single[phase_index], both[phase_index],
                opcode_two_ui[phase_index], opcode_non_target[phase_index],
                low[phase_index*2 +: 2], low[phase_index*2 + 2 +: 2]);
        end
    end
endgenerate

assign second_ui_framing[0] = second_ui_error(second_ui[0], low[1:0], frame_low_3_q, frame_non_target_3_q);
assign second_ui_framing[1] = second_ui_error(second_ui[1], low[3:2], low[1:0], opcode_non_target[0]);
assign second_ui_framing[2] = second_ui_error(second_ui[2], low[5:4], low[3:2], opcode_non_target[1]);
assign second_ui_framing[3] = second_ui_error(second_ui[3], low[7:6], low[5:4], opcode_non_target[2]);

wire [2:0]  start = {outcome[8], outcome[4], outcome[0]};
wire [2:0]  start_rank = {outcome[9], outcome[5], outcome[1]};
wire [2:0]  cancelled = {outcome[10], outcome[6], outcome[2]};
wire [3:0]  framing = {1'b0, outcome[11], outcome[7], outcome[3]} | second_ui_framing;

// How a command in phase i acts on the bank of a command in phase j, if
// both are for the same rank. Ranks are compared on P2.
reg  [5:0]  opens;
reg  [5:0]  closes;
reg  [10:6] first_ca;
reg  [10:6] later_ca;
reg  [3:0]  first_code;
reg         same_bank;
reg         auto_precharge;
integer     first;
integer     later;

always @* begin
    for (first = 0; first < 3; first = first + 1) begin
        for (later = first + 1; later < 4; later = later + 1) begin
            first_ca = p1_address[first*14 + 6 +: 5];
            later_ca = p1_address[later*14 + 6 +: 5];
            first_code = p1_code[first*4 +: 4];
            same_bank = first_ca[10:6] == later_ca[10:6];
            auto_precharge = ((first_code == CODE_WR) | (first_code == CODE_RD)) & ~p1_address[first*14 + 24];
            opens[pair(first, later)] = (first_code == CODE_ACT) & ~cancelled[first] & same_bank;
            closes[pair(first, later)] = ((first_code == CODE_PREPB) & same_bank)
                | (first_code == CODE_PREAB)
                | ((first_code == CODE_PRESB) & (first_ca[7:6] == later_ca[7:6]))
                | (auto_precharge & same_bank);
        end
    end
end

// Frame registers, lined up with P2
reg  [2:0]  frame_start_q;
reg  [2:0]  frame_rank_q;
reg  [2:0]  frame_cancelled_q;
reg  [3:0]  frame_framing_q;
reg         frame_single_3_q;
reg         frame_both_3_q;
reg  [3:0]  frame_two_ui_q;
reg  [3:0]  frame_parity_error_q;
reg  [15:0] frame_code_q;
reg  [5:0]  frame_opens_q;
reg  [5:0]  frame_closes_q;

// After reset both ranks are held until their CS_n is seen high, because
// either may be in self-refresh
always @(posedge branch_clock) begin
    if (reset) begin
        held_q <= 2'b11;
        seen_low_q <= 2'b11;
        second_ui_q <= 1'b0;
        frame_start_q <= 3'd0;
        frame_framing_q <= 4'd0;
        frame_single_3_q <= 1'b0;
        frame_both_3_q <= 1'b0;
    end else begin
        held_q <= frame_3[1:0];
        seen_low_q <= frame_2[1:0] & ~p1_cs_n[7:6];
        second_ui_q <= frame_3[2];
        frame_start_q <= start;
        frame_framing_q <= framing;
        frame_single_3_q <= single[3];
        frame_both_3_q <= both[3];
    end
end

always @(posedge branch_clock) begin
    frame_rank_q <= start_rank;
    frame_cancelled_q <= cancelled;
    frame_low_3_q <= low[7:6];
    frame_non_target_3_q <= opcode_non_target[3];
    frame_two_ui_q <= opcode_two_ui;
    frame_parity_error_q <= parity_error;
    frame_code_q <= p1_code;
    frame_opens_q <= opens;
    frame_closes_q <= closes;
end

// Phase 3 finished on P2 from the CS_n of phase 0 on P1
wire [3:0]  outcome_3 = resolve_start(frame_single_3_q, frame_both_3_q, frame_two_ui_q[3], frame_non_target_3_q,
    frame_low_3_q, frame_0[4:3]);

wire [3:0]  start_p2 = {outcome_3[0], frame_start_q};
wire [3:0]  rank_p2 = {outcome_3[1], frame_rank_q};
wire [3:0]  cancelled_p2 = {outcome_3[2], frame_cancelled_q};
wire [3:0]  framing_p2 = {outcome_3[3], 3'd0} | frame_framing_q;
wire [3:0]  two_ui_p2 = start_p2 & frame_two_ui_q;

reg  [5:0]  opens_p2;
reg  [5:0]  closes_p2;
integer     pair_first;
integer     pair_second;

always @* begin
    for (pair_first = 0; pair_first < 3; pair_first = pair_first + 1) begin
        for (pair_second = pair_first + 1; pair_second < 4; pair_second = pair_second + 1) begin
            opens_p2[pair(pair_first, pair_second)] = frame_opens_q[pair(pair_first, pair_second)] & (rank_p2[pair_first] == rank_p2[pair_second]);
            closes_p2[pair(pair_first, pair_second)] = frame_closes_q[pair(pair_first, pair_second)] & (rank_p2[pair_first] == rank_p2[pair_second]);
        end
    end
end

// Window on P2, phase 4 is phase 0 of P1
wire [69:0] window_ca = {p1_address[13:0], p2_address};
wire [4:0]  window_error = {^p1_address[13:0] ^ p1_parity[0], frame_parity_error_q};

// Slots, two-UI starts first
function [3:0] lower_phases;
    input integer phase_limit;
    integer       bit_number;
    begin
        for (bit_number = 0; bit_number < 4; bit_number = bit_number + 1)
            lower_phases[bit_number] = bit_number < phase_limit;
    end
endfunction

reg  [3:0]  chosen;
reg  [3:0]  unslotted;
reg         two_ui_any;
reg         two_ui_many;
reg  [3:0]  one_ui;
reg         ones_before_none;
reg         ones_before_one;
reg  [3:0]  slot_a_at;
reg  [3:0]  slot_b_at;
reg  [3:0]  unslotted_a_at;
reg  [3:0]  unslotted_b_at;
reg  [2:0]  two_ui_count;
reg  [2:0]  command_count;
reg  [2:0]  framing_count;
reg  [1:0]  write_count;
reg  [2:0]  unslotted_count;
integer     count_phase;

always @* begin
    two_ui_count = 3'd0;
    command_count = 3'd0;
    framing_count = 3'd0;
    write_count = 2'd0;
    for (count_phase = 0; count_phase < 4; count_phase = count_phase + 1) begin
        two_ui_count = two_ui_count + {2'd0, two_ui_p2[count_phase]};
        command_count = command_count + {2'd0, start_p2[count_phase]};
        framing_count = framing_count + {2'd0, framing_p2[count_phase]};
        write_count = write_count + {1'b0, start_p2[count_phase] & (frame_code_q[count_phase*4 +: 4] == CODE_WR)};
    end

    // A one-UI start gets a slot while fewer than two are taken before it
    two_ui_any = |two_ui_p2;
    two_ui_many = (two_ui_p2[0] & |two_ui_p2[3:1]) | (two_ui_p2[1] & |two_ui_p2[3:2]) | (two_ui_p2[2] & two_ui_p2[3]);
    one_ui = start_p2 & ~two_ui_p2;
    for (count_phase = 0; count_phase < 4; count_phase = count_phase + 1) begin
        ones_before_none = ~|(one_ui & lower_phases(count_phase));
        ones_before_one = ~|(one_ui & lower_phases(count_phase) & (one_ui & lower_phases(count_phase)) - 4'd1);
        chosen[count_phase] = two_ui_p2[count_phase]
            | (one_ui[count_phase] & ~two_ui_many & (two_ui_any ? ones_before_none : ones_before_one));
    end
    unslotted = start_p2 & ~chosen;

    // At most two starts are chosen and at most two are left
    for (count_phase = 0; count_phase < 4; count_phase = count_phase + 1) begin
        slot_a_at[count_phase] = chosen[count_phase] & ~|(chosen & lower_phases(count_phase));
        unslotted_a_at[count_phase] = unslotted[count_phase] & ~|(unslotted & lower_phases(count_phase));
    end
    slot_b_at = chosen & ~slot_a_at;
    unslotted_b_at = unslotted & ~unslotted_a_at;
    unslotted_count = {1'b0, |unslotted_b_at, |unslotted_a_at & ~|unslotted_b_at};
end

// The RCD drops everything after an unslotted start with bad parity
wire [3:0]  unslotted_bad = (unslotted_a_at | unslotted_b_at) & frame_parity_error_q;
wire [3:0]  error_before = {|unslotted_bad[2:0], |unslotted_bad[1:0], unslotted_bad[0], 1'b0};
wire        error_seen = |unslotted_bad;

wire slot_a_found = |slot_a_at;
wire slot_b_found = |slot_b_at;
wire unslotted_a_found = |unslotted_a_at;
wire unslotted_b_found = |unslotted_b_at;

// Fields of the start in a one-hot phase
function [13:0] pick_ui;
    input [3:0]  at;
    input [55:0] phases;
    integer      index;
    begin
        pick_ui = 14'd0;
        for (index = 0; index < 4; index = index + 1)
            pick_ui = pick_ui | ({14{at[index]}} & phases[index*14 +: 14]);
    end
endfunction

function [3:0] pick_code;
    input [3:0]  at;
    input [15:0] codes;
    integer      index;
    begin
        pick_code = 4'd0;
        for (index = 0; index < 4; index = index + 1)
            pick_code = pick_code | ({4{at[index]}} & codes[index*4 +: 4]);
    end
endfunction

function [1:0] phase_number;
    input [3:1] at;
    begin
        phase_number = {at[3] | at[2], at[3] | at[1]};
    end
endfunction

wire [1:0]  slot_a_phase = phase_number(slot_a_at[3:1]);
wire [3:0]  slot_a_code = pick_code(slot_a_at, frame_code_q);
wire        slot_a_rank = |(slot_a_at & rank_p2);
wire        slot_a_two_ui = |(slot_a_at & two_ui_p2);
wire [13:0] slot_a_first_ui = pick_ui(slot_a_at, window_ca[55:0]);
wire [13:0] slot_a_second_ui = pick_ui(slot_a_at, window_ca[69:14]);
wire [1:0]  slot_a_parity_error = {slot_a_two_ui & |(slot_a_at & window_error[4:1]), |(slot_a_at & window_error[3:0])};
wire [1:0]  slot_b_phase = phase_number(slot_b_at[3:1]);
wire [3:0]  slot_b_code = pick_code(slot_b_at, frame_code_q);
wire        slot_b_rank = |(slot_b_at & rank_p2);
wire        slot_b_two_ui = |(slot_b_at & two_ui_p2);
wire [13:0] slot_b_first_ui = pick_ui(slot_b_at, window_ca[55:0]);
wire [13:0] slot_b_second_ui = pick_ui(slot_b_at, window_ca[69:14]);
wire [1:0]  slot_b_parity_error = {slot_b_two_ui & |(slot_b_at & window_error[4:1]), |(slot_b_at & window_error[3:0])};
wire [1:0]  unslotted_a_phase = phase_number(unslotted_a_at[3:1]);
wire [3:0]  unslotted_a_code = pick_code(unslotted_a_at, frame_code_q);
wire        unslotted_a_rank = |(unslotted_a_at & rank_p2);
wire [13:0] unslotted_a_ui = pick_ui(unslotted_a_at, window_ca[55:0]);
wire [1:0]  unslotted_b_phase = phase_number(unslotted_b_at[3:1]);
wire [3:0]  unslotted_b_code = pick_code(unslotted_b_at, frame_code_q);
wire        unslotted_b_rank = |(unslotted_b_at & rank_p2);
wire [13:0] unslotted_b_ui = pick_ui(unslotted_b_at, window_ca[55:0]);

// Slot fields
wire [5:0]  slot_a_bank;
wire [63:0] slot_a_bank_select;
wire        slot_a_activate;
wire        slot_a_access;
wire        slot_a_close_bank;
wire [1:0]  slot_a_close_rank;
wire [7:0]  slot_a_close_bank_all_groups;
wire [5:0]  slot_b_bank;
wire [63:0] slot_b_bank_select;
wire        slot_b_activate;
wire        slot_b_access;
wire        slot_b_close_bank;
wire [1:0]  slot_b_close_rank;
wire [7:0]  slot_b_close_bank_all_groups;

// A cancelled command keeps its slot but has no bank effect
wire slot_a_cancelled = |(slot_a_at & cancelled_p2);
wire slot_b_cancelled = |(slot_b_at & cancelled_p2);

einj_command_fields u_slot_a_fields (
    .valid                 (slot_a_found & ~slot_a_cancelled),
    .code                  (slot_a_code),
    .rank                  (slot_a_rank),
    .address               (slot_a_first_ui[10:6]),
    .second_ui_bit_10      (slot_a_second_ui[10]),
    .bank                  (slot_a_bank),
    .bank_select           (slot_a_bank_select),
    .activate              (slot_a_activate),
    .access                (slot_a_access),
    .close_bank            (slot_a_close_bank),
    .close_rank            (slot_a_close_rank),
    .close_bank_all_groups (slot_a_close_bank_all_groups)
);

einj_command_fields u_slot_b_fields (
    .valid                 (slot_b_found & ~slot_b_cancelled),
    .code                  (slot_b_code),
    .rank                  (slot_b_rank),
    .address               (slot_b_first_ui[10:6]),
    .second_ui_bit_10      (slot_b_second_ui[10]),
    .bank                  (slot_b_bank),
    .bank_select           (slot_b_bank_select),
    .activate              (slot_b_activate),
    .access                (slot_b_access),
    .close_bank            (slot_b_close_bank),
    .close_rank            (slot_b_close_rank),
    .close_bank_all_groups (slot_b_close_bank_all_groups)
);

wire slot_a_apply = ~|(slot_a_at & error_before);
wire slot_b_apply = ~|(slot_b_at & error_before);

// Unslotted starts close banks by rank, bank group and bank selects
wire        unslotted_a_apply = unslotted_a_found & ~|(unslotted_a_at & (error_before | frame_parity_error_q));
wire        unslotted_b_apply = unslotted_b_found & ~|(unslotted_b_at & (error_before | frame_parity_error_q));
wire [13:0] unslotted_a_close;
wire [13:0] unslotted_b_close;

einj_close_select u_unslotted_a_close (
    .valid        (unslotted_a_apply),
    .code         (unslotted_a_code),
    .rank         (unslotted_a_rank),
    .address      (unslotted_a_ui[10:6]),
    .close_select (unslotted_a_close)
);

einj_close_select u_unslotted_b_close (
    .valid        (unslotted_b_apply),
    .code         (unslotted_b_code),
    .rank         (unslotted_b_rank),
    .address      (unslotted_b_ui[10:6]),
    .close_select (unslotted_b_close)
);

// Where each unslotted start falls: 0 before A, 1 between A and B, 2 after B
wire [3:0] before_a = {1'b0, slot_a_at[3], |slot_a_at[3:2], |slot_a_at[3:1]};
wire [3:0] before_b = {1'b0, slot_b_at[3], |slot_b_at[3:2], |slot_b_at[3:1]};

wire [1:0] unslotted_a_position = |(unslotted_a_at & before_a) ? 2'd0 : |(unslotted_a_at & before_b) ? 2'd1 : 2'd2;
wire [1:0] unslotted_b_position = |(unslotted_b_at & before_a) ? 2'd0 : |(unslotted_b_at & before_b) ? 2'd1 : 2'd2;

// Bypass bits for the shadow, from the phase pairs
reg  a_opens_b;
reg  a_closes_b;
reg  unslotted_closes_a;
reg  unslotted_closes_b_early;
reg  unslotted_closes_b_late;
reg  unslotted_at;
integer     earlier;
integer     pair_later;

always @* begin
    a_opens_b = 1'b0;
    a_closes_b = 1'b0;
    unslotted_closes_a = 1'b0;
    unslotted_closes_b_early = 1'b0;
    unslotted_closes_b_late = 1'b0;
    for (earlier = 0; earlier < 3; earlier = earlier + 1) begin
        for (pair_later = earlier + 1; pair_later < 4; pair_later = pair_later + 1) begin
            unslotted_at = (unslotted_a_at[earlier] & unslotted_a_apply) | (unslotted_b_at[earlier] & unslotted_b_apply);
            a_opens_b = a_opens_b | (slot_a_at[earlier] & slot_b_at[pair_later] & opens_p2[pair(earlier, pair_later)]);
            a_closes_b = a_closes_b | (slot_a_at[earlier] & slot_b_at[pair_later] & closes_p2[pair(earlier, pair_later)]);
            unslotted_closes_a = unslotted_closes_a | (unslotted_at & slot_a_at[pair_later] & closes_p2[pair(earlier, pair_later)]);
            unslotted_closes_b_early = unslotted_closes_b_early | (unslotted_at & before_a[earlier] & slot_b_at[pair_later] & closes_p2[pair(earlier, pair_later)]);
            unslotted_closes_b_late = unslotted_closes_b_late | (unslotted_at & ~before_a[earlier] & slot_b_at[pair_later] & closes_p2[pair(earlier, pair_later)]);
        end
    end
    a_opens_b = a_opens_b & slot_a_apply;
    a_closes_b = a_closes_b & slot_a_apply;
end

wire slot_a_closed_before = unslotted_closes_a;
wire slot_b_opened_before = a_opens_b & ~unslotted_closes_b_late;
wire slot_b_closed_before = unslotted_closes_b_late | (~a_opens_b & (a_closes_b | unslotted_closes_b_early));

// Sequence numbers of two-UI commands, in phase order
reg  [15:0] sequence_q;
reg  [15:0] sequence_next_q;

wire [15:0] slot_a_sequence = slot_a_two_ui ? sequence_q : 16'd0;
wire [15:0] slot_b_sequence = slot_b_two_ui ? (slot_a_two_ui ? sequence_next_q : sequence_q) : 16'd0;
wire [15:0] sequence_advanced = sequence_q + {13'd0, two_ui_count};

always @(posedge branch_clock) begin
    if (reset) begin
        sequence_q <= 16'd0;
        sequence_next_q <= 16'd1;
    end else begin
        sequence_q <= sequence_advanced;
        sequence_next_q <= sequence_advanced + 16'd1;
    end
end

wire unslotted_error_before_a = |(slot_a_at & error_before);
wire unslotted_error_before_b = |(slot_b_at & error_before);
wire unslotted_error = error_seen;

// Slot registers
reg         slot_a_valid_q;
reg  [3:0]  slot_a_code_q;
reg         slot_a_two_ui_q;
reg  [1:0]  slot_a_phase_q;
reg         slot_a_rank_q;
reg  [5:0]  slot_a_bank_q;
reg  [27:0] slot_a_ca_q;
reg  [15:0] slot_a_sequence_q;
reg  [63:0] slot_a_bank_select_q;
reg         slot_a_activate_q;
reg         slot_a_access_q;
reg         slot_a_close_bank_q;
reg  [1:0]  slot_a_close_rank_q;
reg  [7:0]  slot_a_close_bank_all_groups_q;
reg         slot_a_apply_q;
reg         slot_a_closed_before_q;
reg  [1:0]  slot_a_parity_error_q;
reg         slot_b_valid_q;
reg  [3:0]  slot_b_code_q;
reg         slot_b_two_ui_q;
reg  [1:0]  slot_b_phase_q;
reg         slot_b_rank_q;
reg  [5:0]  slot_b_bank_q;
reg  [27:0] slot_b_ca_q;
reg  [15:0] slot_b_sequence_q;
reg  [63:0] slot_b_bank_select_q;
reg         slot_b_activate_q;
reg         slot_b_access_q;
reg         slot_b_close_bank_q;
reg  [1:0]  slot_b_close_rank_q;
reg  [7:0]  slot_b_close_bank_all_groups_q;
reg         slot_b_apply_q;
reg         slot_b_opened_before_q;
reg         slot_b_closed_before_q;
reg         slot_b_row_from_a_q;
reg  [1:0]  slot_b_parity_error_q;
reg  [13:0] slot_unslotted_a_close_q;
reg  [1:0]  slot_unslotted_a_position_q;
reg  [13:0] slot_unslotted_b_close_q;
reg  [1:0]  slot_unslotted_b_position_q;
reg         slot_unslotted_error_before_a_q;
reg         slot_unslotted_error_before_b_q;
reg         slot_unslotted_error_q;

// The slot registers load while a start is decoded and once more to clear
wire slot_clock;

assign p3_slot_load = slot_a_found | slot_a_valid_q | reset;

einj_clock_gate u_slot_gate (
    .clock       (branch_clock),
    .enable      (p3_slot_load),
    .test_enable (scan_enable),
    .gated_clock (slot_clock)
);

always @(posedge slot_clock) begin
    if (reset) begin
        slot_a_valid_q <= 1'b0;
        slot_a_activate_q <= 1'b0;
        slot_a_access_q <= 1'b0;
        slot_a_close_bank_q <= 1'b0;
        slot_a_close_rank_q <= 2'd0;
        slot_a_close_bank_all_groups_q <= 8'd0;
        slot_a_parity_error_q <= 2'd0;
        slot_b_valid_q <= 1'b0;
        slot_b_activate_q <= 1'b0;
        slot_b_access_q <= 1'b0;
        slot_b_close_bank_q <= 1'b0;
        slot_b_close_rank_q <= 2'd0;
        slot_b_close_bank_all_groups_q <= 8'd0;
        slot_b_parity_error_q <= 2'd0;
        slot_unslotted_a_close_q <= 14'd0;
        slot_unslotted_b_close_q <= 14'd0;
        slot_unslotted_error_before_a_q <= 1'b0;
        slot_unslotted_error_before_b_q <= 1'b0;
        slot_unslotted_error_q <= 1'b0;
    end else begin
        slot_a_valid_q <= slot_a_found;
        slot_a_activate_q <= slot_a_activate;
        slot_a_access_q <= slot_a_access;
        slot_a_close_bank_q <= slot_a_close_bank;
        slot_a_close_rank_q <= slot_a_close_rank;
        slot_a_close_bank_all_groups_q <= slot_a_close_bank_all_groups;
        slot_a_parity_error_q <= slot_a_parity_error & {2{slot_a_found}};
        slot_b_valid_q <= slot_b_found;
        slot_b_activate_q <= slot_b_activate;
        slot_b_access_q <= slot_b_access;
        slot_b_close_bank_q <= slot_b_close_bank;
        slot_b_close_rank_q <= slot_b_close_rank;
        slot_b_close_bank_all_groups_q <= slot_b_close_bank_all_groups;
        slot_b_parity_error_q <= slot_b_parity_error & {2{slot_b_found}};
        slot_unslotted_a_close_q <= unslotted_a_close;
        slot_unslotted_b_close_q <= unslotted_b_close;
        slot_unslotted_error_before_a_q <= unslotted_error_before_a;
        slot_unslotted_error_before_b_q <= unslotted_error_before_b;
        slot_unslotted_error_q <= unslotted_error;
    end
end

always @(posedge slot_clock) begin
    slot_a_code_q <= slot_a_code;
    slot_a_two_ui_q <= slot_a_two_ui;
    slot_a_phase_q <= slot_a_phase;
    slot_a_rank_q <= slot_a_rank;
    slot_a_bank_q <= slot_a_bank;
    slot_a_ca_q <= {slot_a_second_ui, slot_a_first_ui};
    slot_a_sequence_q <= slot_a_sequence;
    slot_a_bank_select_q <= slot_a_bank_select;
    slot_a_apply_q <= slot_a_apply;
    slot_a_closed_before_q <= slot_a_closed_before;
    slot_b_code_q <= slot_b_code;
    slot_b_two_ui_q <= slot_b_two_ui;
    slot_b_phase_q <= slot_b_phase;
    slot_b_rank_q <= slot_b_rank;
    slot_b_bank_q <= slot_b_bank;
    slot_b_ca_q <= {slot_b_second_ui, slot_b_first_ui};
    slot_b_sequence_q <= slot_b_sequence;
    slot_b_bank_select_q <= slot_b_bank_select;
    slot_b_apply_q <= slot_b_apply;
    slot_b_opened_before_q <= slot_b_opened_before;
    slot_b_closed_before_q <= slot_b_closed_before;
    slot_b_row_from_a_q <= a_opens_b;
    slot_unslotted_a_position_q <= unslotted_a_position;
    slot_unslotted_b_position_q <= unslotted_b_position;
end

assign p3_slot_a_valid = slot_a_valid_q;
assign p3_slot_a_code = slot_a_code_q;
assign p3_slot_a_two_ui = slot_a_two_ui_q;
assign p3_slot_a_phase = slot_a_phase_q;
assign p3_slot_a_rank = slot_a_rank_q;
assign p3_slot_a_bank = slot_a_bank_q;
assign p3_slot_a_activate_row = {slot_a_ca_q[27:14], slot_a_ca_q[5:2]};
assign p3_slot_a_sequence = slot_a_sequence_q;
assign p3_slot_a_bank_select = slot_a_bank_select_q;
assign p3_slot_a_activate = slot_a_activate_q;
assign p3_slot_a_access = slot_a_access_q;
assign p3_slot_a_close_bank = slot_a_close_bank_q;
assign p3_slot_a_close_rank = slot_a_close_rank_q;
assign p3_slot_a_close_bank_all_groups = slot_a_close_bank_all_groups_q;
assign p3_slot_a_apply = slot_a_apply_q;
assign p3_slot_a_closed_before = slot_a_closed_before_q;
assign p3_slot_b_valid = slot_b_valid_q;
assign p3_slot_b_code = slot_b_code_q;
assign p3_slot_b_two_ui = slot_b_two_ui_q;
assign p3_slot_b_phase = slot_b_phase_q;
assign p3_slot_b_rank = slot_b_rank_q;
assign p3_slot_b_bank = slot_b_bank_q;
assign p3_slot_b_activate_row = {slot_b_ca_q[27:14], slot_b_ca_q[5:2]};
assign p3_slot_b_sequence = slot_b_sequence_q;
assign p3_slot_b_bank_select = slot_b_bank_select_q;
assign p3_slot_b_activate = slot_b_activate_q;
assign p3_slot_b_access = slot_b_access_q;
assign p3_slot_b_close_bank = slot_b_close_bank_q;
assign p3_slot_b_close_rank = slot_b_close_rank_q;
assign p3_slot_b_close_bank_all_groups = slot_b_close_bank_all_groups_q;
assign p3_slot_b_apply = slot_b_apply_q;
assign p3_slot_b_opened_before = slot_b_opened_before_q;
assign p3_slot_b_closed_before = slot_b_closed_before_q;
assign p3_slot_b_row_from_a = slot_b_row_from_a_q;
assign p3_unslotted_a_close = slot_unslotted_a_close_q;
assign p3_unslotted_a_position = slot_unslotted_a_position_q;
assign p3_unslotted_b_close = slot_unslotted_b_close_q;
assign p3_unslotted_b_position = slot_unslotted_b_position_q;

// Counts and events at P3
reg  [11:0] count_q;
reg         unslotted_a_event_q;
reg  [16:0] unslotted_a_payload_q;
reg         unslotted_b_event_q;
reg  [16:0] unslotted_b_payload_q;
reg         framing_event_q;
reg  [9:0]  framing_payload_q;

wire [1:0] first_framing = framing_p2[0] ? 2'd0 : framing_p2[1] ? 2'd1 : framing_p2[2] ? 2'd2 : 2'd3;

always @(posedge branch_clock) begin
    if (reset) begin
        count_q <= 12'd0;
        unslotted_a_event_q <= 1'b0;
        unslotted_b_event_q <= 1'b0;
        framing_event_q <= 1'b0;
    end else begin
        count_q <= {framing_count, unslotted_count, 1'b0, write_count, command_count};
        unslotted_a_event_q <= unslotted_a_found;
        unslotted_b_event_q <= unslotted_b_found;
        framing_event_q <= |framing_p2;
    end
end

always @(posedge branch_clock) begin
    unslotted_a_payload_q <= {unslotted_a_ui, unslotted_a_rank, unslotted_a_phase};
    unslotted_b_payload_q <= {unslotted_b_ui, unslotted_b_rank, unslotted_b_phase};
    framing_payload_q <= {p2_cs_n, first_framing};
end

assign count_add = {36'd0, count_q};
assign event_unslotted_a_valid = unslotted_a_event_q;
assign event_unslotted_a_payload = {26'd0, unslotted_a_payload_q};
assign event_unslotted_b_valid = unslotted_b_event_q;
assign event_unslotted_b_payload = {26'd0, unslotted_b_payload_q};
assign event_framing_valid = framing_event_q;
assign event_framing_payload = {33'd0, framing_payload_q};

// Framing errors after the first of a cycle
wire [2:0] framing_extra = count_q[11:9] - {2'd0, framing_event_q};

assign event_framing_extra = framing_extra[1:0];
assign status_rank_held = held_q;

// Copies at P4
reg         p4_slot_a_valid_q;
reg  [3:0]  p4_slot_a_code_q;
reg         p4_slot_a_two_ui_q;
reg  [1:0]  p4_slot_a_phase_q;
reg         p4_slot_a_rank_q;
reg  [5:0]  p4_slot_a_bank_q;
reg  [27:0] p4_slot_a_ca_q;
reg  [15:0] p4_slot_a_sequence_q;
reg  [1:0]  p4_slot_a_parity_error_q;
reg         p4_slot_b_valid_q;
reg  [3:0]  p4_slot_b_code_q;
reg         p4_slot_b_two_ui_q;
reg  [1:0]  p4_slot_b_phase_q;
reg         p4_slot_b_rank_q;
reg  [5:0]  p4_slot_b_bank_q;
reg  [27:0] p4_slot_b_ca_q;
reg  [15:0] p4_slot_b_sequence_q;
reg  [1:0]  p4_slot_b_parity_error_q;
reg         p4_unslotted_error_before_a_q;
reg         p4_unslotted_error_before_b_q;
reg         p4_unslotted_error_q;

wire p4_clock;

assign p4_slot_load = slot_a_valid_q | p4_slot_a_valid_q | reset;

einj_clock_gate u_p4_gate (
    .clock       (branch_clock),
    .enable      (p4_slot_load),
    .test_enable (scan_enable),
    .gated_clock (p4_clock)
);

always @(posedge p4_clock) begin
    if (reset) begin
        p4_slot_a_valid_q <= 1'b0;
        p4_slot_b_valid_q <= 1'b0;
        p4_slot_a_parity_error_q <= 2'd0;
        p4_slot_b_parity_error_q <= 2'd0;
        p4_unslotted_error_before_a_q <= 1'b0;
        p4_unslotted_error_before_b_q <= 1'b0;
        p4_unslotted_error_q <= 1'b0;
    end else begin
        p4_slot_a_valid_q <= slot_a_valid_q;
        p4_slot_b_valid_q <= slot_b_valid_q;
        p4_slot_a_parity_error_q <= slot_a_parity_error_q;
        p4_slot_b_parity_error_q <= slot_b_parity_error_q;
        p4_unslotted_error_before_a_q <= slot_unslotted_error_before_a_q;
        p4_unslotted_error_before_b_q <= slot_unslotted_error_before_b_q;
        p4_unslotted_error_q <= slot_unslotted_error_q;
    end
end

always @(posedge p4_clock) begin
    p4_slot_a_code_q <= slot_a_code_q;
    p4_slot_a_two_ui_q <= slot_a_two_ui_q;
    p4_slot_a_phase_q <= slot_a_phase_q;
    p4_slot_a_rank_q <= slot_a_rank_q;
    p4_slot_a_bank_q <= slot_a_bank_q;
    p4_slot_a_ca_q <= slot_a_ca_q;
    p4_slot_a_sequence_q <= slot_a_sequence_q;
    p4_slot_b_code_q <= slot_b_code_q;
    p4_slot_b_two_ui_q <= slot_b_two_ui_q;
    p4_slot_b_phase_q <= slot_b_phase_q;
    p4_slot_b_rank_q <= slot_b_rank_q;
    p4_slot_b_bank_q <= slot_b_bank_q;
    p4_slot_b_ca_q <= slot_b_ca_q;
    p4_slot_b_sequence_q <= slot_b_sequence_q;
end

assign p4_slot_a_valid = p4_slot_a_valid_q;
assign p4_slot_a_code = p4_slot_a_code_q;
assign p4_slot_a_two_ui = p4_slot_a_two_ui_q;
assign p4_slot_a_phase = p4_slot_a_phase_q;
assign p4_slot_a_rank = p4_slot_a_rank_q;
assign p4_slot_a_bank = p4_slot_a_bank_q;
assign p4_slot_a_ca = p4_slot_a_ca_q;
assign p4_slot_a_sequence = p4_slot_a_sequence_q;
assign p4_slot_a_activate_row = {p4_slot_a_ca_q[27:14], p4_slot_a_ca_q[5:2]};
assign p4_slot_a_parity_error = p4_slot_a_parity_error_q;
assign p4_slot_b_valid = p4_slot_b_valid_q;
assign p4_slot_b_code = p4_slot_b_code_q;
assign p4_slot_b_two_ui = p4_slot_b_two_ui_q;
assign p4_slot_b_phase = p4_slot_b_phase_q;
assign p4_slot_b_rank = p4_slot_b_rank_q;
assign p4_slot_b_bank = p4_slot_b_bank_q;
assign p4_slot_b_ca = p4_slot_b_ca_q;
assign p4_slot_b_sequence = p4_slot_b_sequence_q;
assign p4_slot_b_activate_row = {p4_slot_b_ca_q[27:14], p4_slot_b_ca_q[5:2]};
assign p4_slot_b_parity_error = p4_slot_b_parity_error_q;
assign p4_unslotted_error_before_a = p4_unslotted_error_before_a_q;
assign p4_unslotted_error_before_b = p4_unslotted_error_before_b_q;
assign p4_unslotted_error = p4_unslotted_error_q;

// Coarse gate. The decode's flops and inputs can only move at the coming
// edge through P1, the framing state or the slot registers, and the frame
// registers, which load every cycle, follow one cycle after P1 or the
// framing state. That cycle is also when P2 moves. The count, event and
// payload registers feed nothing inside the decode, so they need no term
// of their own. With every term low nothing moves at the coming edge, so
// the decode sits at a fixed point and the edge after it can be skipped.
reg  branch_open_q;
reg  frame_inputs_changed_q;

wire framing_change = {frame_3[2:0], frame_2[1:0] & ~p1_cs_n[7:6]} != {second_ui_q, held_q, seen_low_q};
wire frame_inputs_change = reset | p1_command_change | framing_change;

always @(posedge clock) begin
    frame_inputs_changed_q <= frame_inputs_change;
    branch_open_q <= frame_inputs_change | frame_inputs_changed_q | p3_slot_load;
end

einj_branch_gate u_branch_gate (
    .clock       (clock),
    .enable      (branch_open_q),
    .test_enable (scan_enable),
    .gated_clock (branch_clock)
);

assign decode_open = branch_open_q;

endmodule
