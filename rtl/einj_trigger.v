// Trigger table
//
// Each entry compares its fields with both slots at P3. A down-counter of
// the occurrences still to go tells at the same time whether the match
// fires, and both results are registered for P4, where the counters move.
// Among the entries that fire on one slot the lowest wins, and its mask goes
// to P5 and into the slot bundle.
module einj_trigger #(
    parameter TRIGGER_ENTRIES = 16
) (
    input  wire         clock,
    input  wire         reset,
    input  wire         scan_enable,

    // Register bus
    input  wire         register_write,
    input  wire         register_read,
    input  wire [11:0]  register_address,
    input  wire [31:0]  register_write_data,
    input  wire         register_strobe_next,
    output wire [31:0]  trigger_read_data,
    output wire         trigger_address_hit,

    // Slot registers from decode and the shadow read, at P3
    input  wire         p3_slot_a_valid,
    input  wire [3:0]   p3_slot_a_code,
    input  wire [5:0]   p3_slot_a_bank,
    input  wire [17:0]  p3_slot_a_activate_row,
    input  wire [17:0]  p3_slot_a_read_row,
    input  wire         p3_slot_a_read_open,
    input  wire         p3_slot_b_valid,
    input  wire [3:0]   p3_slot_b_code,
    input  wire [5:0]   p3_slot_b_bank,
    input  wire [17:0]  p3_slot_b_activate_row,
    input  wire [17:0]  p3_slot_b_read_row,
    input  wire         p3_slot_b_read_open,
    input  wire         p3_slot_load,

    // Slot fields at P4
    input  wire         p4_slot_a_two_ui,
    input  wire [1:0]   p4_slot_a_phase,
    input  wire [15:0]  p4_slot_a_sequence,
    input  wire         p4_slot_a_dropped,
    input  wire         p4_slot_b_two_ui,
    input  wire [1:0]   p4_slot_b_phase,
    input  wire [15:0]  p4_slot_b_sequence,
    input  wire         p4_slot_b_dropped,

    // Slot bundle at P4, action fields
    output wire         p4_slot_a_fire,
    output wire [1:0]   p4_slot_a_kind,
    output wire [4:0]   p4_slot_a_select,
    output wire [39:0]  p4_slot_a_mask,
    output wire [1:0]   p4_slot_a_parity_flip,
    output wire         p4_slot_b_fire,
    output wire [1:0]   p4_slot_b_kind,
    output wire [4:0]   p4_slot_b_select,
    output wire [39:0]  p4_slot_b_mask,
    output wire [1:0]   p4_slot_b_parity_flip,

    // Masks into P5
    output wire [55:0]  p4_ca_mask,
    output wire [3:0]   p4_parity_mask,
    output wire         p4_ca_mask_valid,

    output wire [47:0]  count_add,

    // Events
    output wire         event_fire_a_valid,
    output wire [42:0]  event_fire_a_payload,
    output wire         event_fire_b_valid,
    output wire [42:0]  event_fire_b_payload,
    output wire         event_fire_lost_a_valid,
    output wire [42:0]  event_fire_lost_a_payload,
    output wire         event_fire_lost_b_valid,
    output wire [42:0]  event_fire_lost_b_payload,
    output wire         event_ca_alias_a_valid,
    output wire [42:0]  event_ca_alias_a_payload,
    output wire         event_ca_alias_b_valid,
    output wire [42:0]  event_ca_alias_b_payload,

    output wire         trigger_open
);



localparam ENTRIES = TRIGGER_ENTRIES;

localparam [1:0] KIND_CA     = 2'd0;
localparam [1:0] KIND_PARITY = 2'd1;
localparam [3:0] CODE_ACT    = 4'd0;
localparam [3:0] CODE_WR     = 4'd1;
localparam [3:0] CODE_RD     = 4'd2;

wire branch_clock;

// Register decode
wire [31:0] write_value = register_write_data & {32{~reset}};
wire        entry_space = (register_address[11:10] == 2'b01) & (register_address[1:0] == 2'b00);
wire [4:0]  entry_index = register_address[9:5];
wire [2:0]  entry_word = register_address[4:2];

assign trigger_address_hit = entry_space & ({27'd0, entry_index} < ENTRIES);

// Field match of one entry against one slot
function slot_matches;
    input        valid;
    input [3:0]  code;
    input        rank;
    input [4:0]  group_bank;
    input [17:0] activate_row;
    input [17:0] read_row;
    input        read_open;
    input [16:0] match;
    input [17:0] row;
    input [17:0] row_care;
    input        write_only;
    reg          activate;
    reg          access;
    reg  [17:0]  slot_row;
    begin
        activate = code == CODE_ACT;
        access = (code == CODE_WR) | (code == CODE_RD);
        slot_row = activate ? activate_row : read_row;
        slot_matches = valid
            & (~match[4] | (code == match[3:0]))
            & (~match[6] | (rank == match[5]))
            & (((group_bank ^ match[11:7]) & match[16:12]) == 5'd0)
            & (((slot_row ^ row) & row_care) == 18'd0)
            & (~|row_care | activate | (access & read_open))
            & (~write_only | (code == CODE_WR));
    end
endfunction

// Entries
reg  [ENTRIES-1:0]    match_a_q;
reg  [ENTRIES-1:0]    match_b_q;
reg  [ENTRIES-1:0]    fire_a_q;
reg  [ENTRIES-1:0]    fire_b_q;
wire [ENTRIES-1:0]    match_a;
wire [ENTRIES-1:0]    match_b;
wire [ENTRIES-1:0]    fire_a;
wire [ENTRIES-1:0]    fire_b;
wire [ENTRIES-1:0]    flips_parity;
wire [2*ENTRIES-1:0]  entry_kind;
wire [5*ENTRIES-1:0]  entry_select;
wire [40*ENTRIES-1:0] entry_mask;
wire [256*ENTRIES-1:0] entry_words;

genvar entry;

generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : table_entry
        localparam [4:0] INDEX = entry;

        wire selected = register_write & entry_space & (entry_index == INDEX);
        wire write_match = selected & (entry_word == 3'd0);
        wire write_row = selected & (entry_word == 3'd1);
        wire write_row_care = selected & (entry_word == 3'd2);
        wire write_occurrence = selected & (entry_word == 3'd3);
        wire write_action = selected & (entry_word == 3'd4);
        wire write_mask_low = selected & (entry_word == 3'd5);
        wire write_mask_high = selected & (entry_word == 3'd6);

        wire        match_clock;
        wire        row_clock;
        wire        row_care_clock;
        wire        occurrence_clock;
        wire        mask_clock;
        wire        state_clock;
        reg  [16:0] match_q;
        reg  [17:0] row_q;
        reg  [17:0] row_care_q;
        reg  [15:0] occurrence_q;
        reg  [6:0]  action_q;
        reg  [31:0] mask_low_q;
        reg  [7:0]  mask_high_q;
        reg         armed_q;
        reg         fired_q;
        reg  [15:0] count_q;
        reg  [15:0] remaining_q;

        // Configuration, written straight from the bus and zero during reset
        einj_clock_gate u_match_gate (
            .clock       (branch_clock),
            .enable      (write_match | reset),
            .test_enable (scan_enable),
            .gated_clock (match_clock)
        );

        einj_clock_gate u_row_gate (
            .clock       (branch_clock),
            .enable      (write_row | reset),
            .test_enable (scan_enable),
            .gated_clock (row_clock)
        );

        einj_clock_gate u_row_care_gate (
            .clock       (branch_clock),
            .enable      (write_row_care | reset),
            .test_enable (scan_enable),
            .gated_clock (row_care_clock)
        );

        einj_clock_gate u_occurrence_gate (
            .clock       (branch_clock),
            .enable      (write_occurrence | reset),
            .test_enable (scan_enable),
            .gated_clock (occurrence_clock)
        );

        einj_clock_gate u_mask_gate (
            .clock       (branch_clock),
            .enable      (write_mask_low | reset),
            .test_enable (scan_enable),
            .gated_clock (mask_clock)
        );

        always @(posedge match_clock)
            match_q <= write_value[16:0];

        always @(posedge row_clock)
            row_q <= write_value[17:0];

        always @(posedge row_care_clock)
            row_care_q <= write_value[17:0];

        always @(posedge occurrence_clock)
            occurrence_q <= write_value[15:0];

        always @(posedge mask_clock)
            mask_low_q <= write_value;

        always @(posedge branch_clock) begin
            if (write_action | reset)
                action_q <= {write_value[8:4], write_value[1:0]};
            if (write_mask_high | reset)
                mask_high_q <= write_value[7:0];
        end

        wire [1:0]  kind = action_q[1:0];
        wire [39:0] mask = {mask_high_q, mask_low_q};

        // A decision that takes the ARM of this cycle's ACTION write takes
        // its kind too
        wire        write_only = write_action ? write_value[1] : kind[1];

        assign entry_kind[entry*2 +: 2] = kind;
        assign entry_select[entry*5 +: 5] = action_q[6:2];
        assign entry_mask[entry*40 +: 40] = mask;
        assign flips_parity[entry] = (kind == KIND_PARITY) | ((kind == KIND_CA) & ^mask[13:0]);

        // Field match at P3
        assign match_a[entry] = slot_matches(p3_slot_a_valid, p3_slot_a_code, p3_slot_a_bank[5], p3_slot_a_bank[4:0],
            p3_slot_a_activate_row, p3_slot_a_read_row, p3_slot_a_read_open, match_q, row_q, row_care_q, write_only);
        assign match_b[entry] = slot_matches(p3_slot_b_valid, p3_slot_b_code, p3_slot_b_bank[5], p3_slot_b_bank[4:0],
            p3_slot_b_activate_row, p3_slot_b_read_row, p3_slot_b_read_open, match_q, row_q, row_care_q, write_only);

        // Count and fire. The fire decision for the command now at P3 is
        // taken here from the counter's next state and registered, so that
        // P4 starts from flops. The counter itself moves at P4.
        wire       count_a = armed_q & match_a_q[entry];
        wire       count_b = armed_q & match_b_q[entry] & ~fire_a_q[entry];
        wire [1:0] increment = {1'b0, count_a} + {1'b0, count_b};
        wire       fired = fire_a_q[entry] | fire_b_q[entry];
        wire       arm = write_action & write_value[31];
        wire       disarm = write_action & ~write_value[31];

        // ENTRY.COUNT is taken when the entry is armed
        wire [15:0] occurrence_effective = (occurrence_q == 16'd0) ? 16'd1 : occurrence_q;

        wire armed_next = arm | (armed_q & ~disarm & ~fired);
        wire one_to_go_next = arm ? (occurrence_effective == 16'd1) : (remaining_q == {14'd0, increment} + 16'd1);
        wire two_to_go_next = arm ? (occurrence_effective == 16'd2) : (remaining_q == {14'd0, increment} + 16'd2);

        assign fire_a[entry] = match_a[entry] & armed_next & one_to_go_next;
        assign fire_b[entry] = match_b[entry] & armed_next & ~fire_a[entry] & (match_a[entry] ? two_to_go_next : one_to_go_next);

        einj_clock_gate u_state_gate (
            .clock       (branch_clock),
            .enable      (count_a | count_b | write_action | reset),
            .test_enable (scan_enable),
            .gated_clock (state_clock)
        );

        // An ARM write in the cycle the entry fires wins, with a count of 0
        always @(posedge state_clock) begin
            if (reset) begin
                armed_q <= 1'b0;
                fired_q <= 1'b0;
                count_q <= 16'd0;
                remaining_q <= 16'd0;
            end else begin
                armed_q <= armed_next;
                fired_q <= ~arm & (fired_q | fired);
                count_q <= arm ? 16'd0 : count_q + {14'd0, increment};
                remaining_q <= arm ? occurrence_effective : remaining_q - {14'd0, increment};
            end
        end

        assign entry_words[entry*256 +: 256] = {
            15'd0, fired_q, count_q,
            24'd0, mask_high_q,
            mask_low_q,
            armed_q, 22'd0, action_q[6:2], 2'd0, action_q[1:0],
            16'd0, occurrence_q,
            14'd0, row_care_q,
            14'd0, row_q,
            15'd0, match_q
        };
    end
endgenerate

always @(posedge branch_clock) begin
    if (reset) begin
        match_a_q <= {ENTRIES{1'b0}};
        match_b_q <= {ENTRIES{1'b0}};
        fire_a_q <= {ENTRIES{1'b0}};
        fire_b_q <= {ENTRIES{1'b0}};
    end else begin
        match_a_q <= match_a;
        match_b_q <= match_b;
        fire_a_q <= fire_a;
        fire_b_q <= fire_b;
    end
end

// Priority, lowest entry first
function [ENTRIES-1:0] lower_entries;
    input integer entry_number;
    integer       bit_number;
    begin
        for (bit_number = 0; bit_number < ENTRIES; bit_number = bit_number + 1)
            lower_entries[bit_number] = bit_number < entry_number;
    end
endfunction

reg  [ENTRIES-1:0] win_a;
reg  [ENTRIES-1:0] win_b;
reg  [ENTRIES-1:0] lost_a;
reg  [ENTRIES-1:0] lost_b;
reg  [1:0]         kind_a;
reg  [1:0]         kind_b;
reg  [4:0]         select_a;
reg  [4:0]         select_b;
reg  [39:0]        mask_a;
reg  [39:0]        mask_b;
reg                flip_a;
reg                flip_b;
reg  [4:0]         winner_a;
reg  [4:0]         winner_b;
reg  [4:0]         loser_a;
reg  [4:0]         loser_b;
reg  [1:0]         loser_kind_a;
reg  [1:0]         loser_kind_b;
integer            index;

// Each entry looks at every lower entry at once, which keeps the priority
// two gates deep instead of a chain through all entries.
always @* begin
    for (index = 0; index < ENTRIES; index = index + 1) begin
        win_a[index] = fire_a_q[index] & ~|(fire_a_q & lower_entries(index));
        win_b[index] = fire_b_q[index] & ~|(fire_b_q & lower_entries(index));
    end
    lost_a = fire_a_q & ~win_a;
    lost_b = fire_b_q & ~win_b;

    kind_a = 2'd0;
    kind_b = 2'd0;
    select_a = 5'd0;
    select_b = 5'd0;
    mask_a = 40'd0;
    mask_b = 40'd0;
    flip_a = 1'b0;
    flip_b = 1'b0;
    winner_a = 5'd0;
    winner_b = 5'd0;
    for (index = 0; index < ENTRIES; index = index + 1) begin
        kind_a = kind_a | ({2{win_a[index]}} & entry_kind[index*2 +: 2]);
        kind_b = kind_b | ({2{win_b[index]}} & entry_kind[index*2 +: 2]);
        select_a = select_a | ({5{win_a[index]}} & entry_select[index*5 +: 5]);
        select_b = select_b | ({5{win_b[index]}} & entry_select[index*5 +: 5]);
        mask_a = mask_a | ({40{win_a[index]}} & entry_mask[index*40 +: 40]);
        mask_b = mask_b | ({40{win_b[index]}} & entry_mask[index*40 +: 40]);
        flip_a = flip_a | (win_a[index] & flips_parity[index]);
        flip_b = flip_b | (win_b[index] & flips_parity[index]);
        winner_a = winner_a | ({5{win_a[index]}} & index[4:0]);
        winner_b = winner_b | ({5{win_b[index]}} & index[4:0]);
    end
end

// Only the lowest losing entry of a slot is reported
reg  [ENTRIES-1:0] first_lost_a;
reg  [ENTRIES-1:0] first_lost_b;
integer            lost_index;

always @* begin
    loser_a = 5'd0;
    loser_b = 5'd0;
    loser_kind_a = 2'd0;
    loser_kind_b = 2'd0;
    for (lost_index = 0; lost_index < ENTRIES; lost_index = lost_index + 1) begin
        first_lost_a[lost_index] = lost_a[lost_index] & ~|(lost_a & lower_entries(lost_index));
        first_lost_b[lost_index] = lost_b[lost_index] & ~|(lost_b & lower_entries(lost_index));
        loser_a = loser_a | ({5{first_lost_a[lost_index]}} & lost_index[4:0]);
        loser_b = loser_b | ({5{first_lost_b[lost_index]}} & lost_index[4:0]);
        loser_kind_a = loser_kind_a | ({2{first_lost_a[lost_index]}} & entry_kind[lost_index*2 +: 2]);
        loser_kind_b = loser_kind_b | ({2{first_lost_b[lost_index]}} & entry_kind[lost_index*2 +: 2]);
    end
end

wire fire_any_a = |fire_a_q;
wire fire_any_b = |fire_b_q;

// A one-UI command always takes its mask in its own UI
wire second_ui_a = p4_slot_a_two_ui & select_a[0];
wire second_ui_b = p4_slot_b_two_ui & select_b[0];

assign p4_slot_a_fire = fire_any_a;
assign p4_slot_a_kind = kind_a;
assign p4_slot_a_select = select_a;
assign p4_slot_a_mask = mask_a;
assign p4_slot_a_parity_flip = {flip_a & second_ui_a, flip_a & ~second_ui_a};
assign p4_slot_b_fire = fire_any_b;
assign p4_slot_b_kind = kind_b;
assign p4_slot_b_select = select_b;
assign p4_slot_b_mask = mask_b;
assign p4_slot_b_parity_flip = {flip_b & second_ui_b, flip_b & ~second_ui_b};

// CA and parity masks by phase. A second UI past phase 3 takes its mask in
// phase 0 of the next cycle.
wire [2:0] target_a = {1'b0, p4_slot_a_phase} + {2'd0, second_ui_a};
wire [2:0] target_b = {1'b0, p4_slot_b_phase} + {2'd0, second_ui_b};
wire       ca_a = fire_any_a & (kind_a == KIND_CA);
wire       ca_b = fire_any_b & (kind_b == KIND_CA);
wire       parity_a = fire_any_a & (kind_a == KIND_PARITY);
wire       parity_b = fire_any_b & (kind_b == KIND_PARITY);

reg  [13:0] carry_ca_q;
reg         carry_parity_q;
reg         carry_valid_q;
reg  [69:0] ca_mask;
reg  [4:0]  parity_mask;
integer     phase;

always @* begin
    for (phase = 0; phase < 5; phase = phase + 1) begin
        ca_mask[phase*14 +: 14] = ({14{ca_a & (target_a == phase[2:0])}} & mask_a[13:0]) | ({14{ca_b & (target_b == phase[2:0])}} & mask_b[13:0]);
        parity_mask[phase] = (parity_a & (target_a == phase[2:0])) | (parity_b & (target_b == phase[2:0]));
    end
end

always @(posedge branch_clock) begin
    if (reset) begin
        carry_ca_q <= 14'd0;
        carry_parity_q <= 1'b0;
        carry_valid_q <= 1'b0;
    end else begin
        carry_ca_q <= ca_mask[69:56];
        carry_parity_q <= parity_mask[4];
        carry_valid_q <= ((ca_a | parity_a) & target_a[2]) | ((ca_b | parity_b) & target_b[2]);
    end
end

assign p4_ca_mask = ca_mask[55:0] | {42'd0, carry_ca_q};
assign p4_parity_mask = parity_mask[3:0] | {3'd0, carry_parity_q};
assign p4_ca_mask_valid = fire_any_a | fire_any_b | carry_valid_q;

// Events and count
assign event_fire_a_valid = fire_any_a;
assign event_fire_a_payload = {19'd0, 1'b0, kind_a, winner_a, p4_slot_a_sequence};
assign event_fire_b_valid = fire_any_b;
assign event_fire_b_payload = {19'd0, 1'b1, kind_b, winner_b, p4_slot_b_sequence};
assign event_fire_lost_a_valid = |lost_a;
assign event_fire_lost_a_payload = {19'd0, 1'b0, loser_kind_a, loser_a, p4_slot_a_sequence};
assign event_fire_lost_b_valid = |lost_b;
assign event_fire_lost_b_payload = {19'd0, 1'b1, loser_kind_b, loser_b, p4_slot_b_sequence};

// The DRAM sees another command when a CA mask keeps the parity right
assign event_ca_alias_a_valid = ca_a & (|mask_a[13:0]) & ~p4_slot_a_dropped;
assign event_ca_alias_a_payload = {27'd0, p4_slot_a_sequence};
assign event_ca_alias_b_valid = ca_b & (|mask_b[13:0]) & ~p4_slot_b_dropped;
assign event_ca_alias_b_payload = {27'd0, p4_slot_b_sequence};

assign count_add = {33'd0, 1'b0, fire_any_a & fire_any_b, fire_any_a ^ fire_any_b, 12'd0};

// Register read, one cycle later
reg  [255:0] read_words;
reg  [31:0]  read_data_q;
integer      read_index;

always @* begin
    read_words = 256'd0;
    for (read_index = 0; read_index < ENTRIES; read_index = read_index + 1)
        read_words = read_words | ({256{entry_index == read_index[4:0]}} & entry_words[read_index*256 +: 256]);
end

always @(posedge branch_clock) begin
    if (register_read)
        read_data_q <= read_words[entry_word*32 +: 32];
end

assign trigger_read_data = read_data_q;

// Coarse gate. The table moves only on a register strobe, which the
// lookahead flags a cycle ahead, on a slot at P3, and on a fire that sets
// a carried mask and clears a cycle later. The entry registers, the
// counters and the P4 fields act on other flops only through a slot, so
// with every term low nothing moves at the coming edge, the trigger sits
// at a fixed point and the edge after it can be skipped.
reg  branch_open_q;

always @(posedge clock)
    branch_open_q <= reset
        | register_strobe_next
        | p3_slot_load
        | (|match_a_q)
        | (|match_b_q);

einj_branch_gate u_branch_gate (
    .clock       (clock),
    .enable      (branch_open_q),
    .test_enable (scan_enable),
    .gated_clock (branch_clock)
);

assign trigger_open = branch_open_q;

endmodule
