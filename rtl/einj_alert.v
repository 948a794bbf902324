// Alert prediction, check and forwarding
//
// Parity is recomputed per command UI and CRC-8 per nibble on what leaves
// for the PHY (P5), so both cover the injected values. Every predicted error
// opens a window of phases that is kept in one of a few tracking slots and
// compared with phy_dfi_alert_n. The alert is also forwarded to the
// controller through two plain registers, on a clock branch that is never
// gated.
module einj_alert #(
    parameter WINDOW_SLOTS = 8
) (
    input  wire         clock,
    input  wire         reset,
    input  wire         scan_enable,

    input  wire         config_alert_enable,
    input  wire [7:0]   config_parity_window_min,
    input  wire [7:0]   config_parity_window_max,
    input  wire [7:0]   config_crc_window_min,
    input  wire [7:0]   config_crc_window_max,

    // Command UIs, from the slot bundle at P4
    input  wire         p3_slot_a_valid,
    input  wire         p3_slot_b_valid,
    input  wire         p4_slot_a_valid,
    input  wire         p4_slot_a_two_ui,
    input  wire [1:0]   p4_slot_a_phase,
    input  wire [15:0]  p4_slot_a_sequence,
    input  wire         p4_slot_b_valid,
    input  wire         p4_slot_b_two_ui,
    input  wire [1:0]   p4_slot_b_phase,
    input  wire [15:0]  p4_slot_b_sequence,
    input  wire         p4_rcd_blocking,
    input  wire         p4_unslotted_error_before_a,
    input  wire         p4_unslotted_error_before_b,

    // Burst tags, from einj_burst
    input  wire         burst_open,
    input  wire [3:0]   p4_burst_data,
    input  wire [3:0]   p4_burst_first,
    input  wire [3:0]   p4_burst_crc,
    input  wire [15:0]  p4_burst_sequence,

    // What leaves for the PHY
    input  wire [55:0]  p5_address,
    input  wire [3:0]   p5_parity,
    input  wire [319:0] p5_wrdata,

    // Alert from the PHY and to the controller
    input  wire [3:0]   phy_dfi_alert_n,
    output wire [3:0]   mc_dfi_alert_n,

    // Alert bundle
    output wire         alert_fall,
    output wire         alert_parity_error,
    output wire [15:0]  alert_parity_sequence,
    output wire         alert_crc_error,
    output wire [15:0]  alert_crc_sequence,

    // Events
    output wire         event_parity_a_valid,
    output wire [42:0]  event_parity_a_payload,
    output wire         event_parity_b_valid,
    output wire [42:0]  event_parity_b_payload,
    output wire         event_crc_valid,
    output wire [42:0]  event_crc_payload,
    output wire         event_alert_ok_valid,
    output wire [42:0]  event_alert_ok_payload,
    output wire         event_alert_missing_valid,
    output wire [42:0]  event_alert_missing_payload,
    output wire         event_alert_unexpected_valid,
    output wire [42:0]  event_alert_unexpected_payload,
    output wire [2:0]   event_extra_drops,

    output wire [47:0]  count_add,

    output wire         alert_open
);

localparam KIND_PARITY = 1'b0;
localparam KIND_CRC    = 1'b1;

integer index;

function [WINDOW_SLOTS-1:0] lowest;
    input [WINDOW_SLOTS-1:0] flags;
    integer bit_index;
    reg     below;
    begin
        below = 1'b0;
        for (bit_index = 0; bit_index < WINDOW_SLOTS; bit_index = bit_index + 1) begin
            lowest[bit_index] = flags[bit_index] & ~below;
            below             = below | flags[bit_index];
        end
    end
endfunction

// Alert forwarding, capture and samples for the compare
reg  [3:0]   capture_q;
reg  [3:0]   forward_q;
reg  [3:0]   low_q;
reg  [3:0]   low_sample_q;
reg          low_last_q;
reg          alert_fall_q;

wire [3:0]   low_before;
wire [3:0]   fall;

wire         branch_clock;

always @(posedge clock) begin
    if (reset) begin
        capture_q <= 4'hF;
        forward_q <= 4'hF;
    end else begin
        capture_q <= phy_dfi_alert_n;
        forward_q <= capture_q;
    end
end

assign mc_dfi_alert_n = forward_q | {4{reset}};

// The compare sees each sample three cycles after the PHY, when the
// windows predicted from the same cycle have reached their slots.
always @(posedge clock) begin
    if (reset) begin
        low_q        <= 4'd0;
        low_sample_q <= 4'd0;
        low_last_q   <= 1'b0;
        alert_fall_q <= 1'b0;
    end else begin
        low_q        <= ~capture_q;
        low_sample_q <= low_q;
        low_last_q   <= low_sample_q[3];
        alert_fall_q <= |(~capture_q & {capture_q[2:0], ~low_q[3]});
    end
end

assign low_before = {low_sample_q[2:0], low_last_q};
assign fall       = low_sample_q & ~low_before;
assign alert_fall = alert_fall_q;

// Parity, one cycle behind P5 so that a second UI in the next cycle is seen
reg  [1:0]   slot_valid_q;
reg  [1:0]   slot_blocking_q;
reg  [1:0]   check_blocking_q;
reg  [1:0]   parity_window_q;
reg  [1:0]   slot_two_ui_q;
reg  [3:0]   slot_phase_q;
reg  [31:0]  slot_sequence_q;
reg  [1:0]   check_valid_q;
reg  [1:0]   check_two_ui_q;
reg  [3:0]   check_phase_q;
reg  [31:0]  check_sequence_q;
reg  [3:0]   bad_q;
reg  [1:0]   parity_error_q;
reg  [31:0]  parity_sequence_q;
reg  [5:0]   parity_reference_q;

wire [3:0]   bad;
wire [1:0]   parity_error;
wire [1:0]   parity_window;
wire [5:0]   parity_reference;

genvar phase;
generate
    for (phase = 0; phase < 4; phase = phase + 1) begin : ui_parity
        assign bad[phase] = (^p5_address[14*phase+13:14*phase]) ^ p5_parity[phase];
    end
endgenerate

// The blocking flag and the UI parities are taken only for a command, so
// they do not follow the shadow and P5 between commands
always @(posedge branch_clock) begin
    if (reset) begin
        slot_valid_q     <= 2'd0;
        check_valid_q    <= 2'd0;
        slot_blocking_q  <= 2'd0;
        check_blocking_q <= 2'd0;
    end else begin
        slot_valid_q     <= {p4_slot_b_valid, p4_slot_a_valid};
        check_valid_q    <= slot_valid_q;
        if (p4_slot_a_valid | p4_slot_b_valid) begin
            slot_blocking_q <= {p4_rcd_blocking | p4_unslotted_error_before_b,
                                p4_rcd_blocking | p4_unslotted_error_before_a};
        end
        check_blocking_q <= slot_blocking_q;
    end
end

always @(posedge branch_clock) begin
    slot_two_ui_q    <= {p4_slot_b_two_ui, p4_slot_a_two_ui};
    slot_phase_q     <= {p4_slot_b_phase, p4_slot_a_phase};
    slot_sequence_q  <= {p4_slot_b_sequence, p4_slot_a_sequence};
    check_two_ui_q   <= slot_two_ui_q;
    check_phase_q    <= slot_phase_q;
    check_sequence_q <= slot_sequence_q;
    if (|slot_valid_q) begin
        bad_q <= bad;
    end
end

genvar slot;
generate
    for (slot = 0; slot < 2; slot = slot + 1) begin : command
        wire [1:0] first_phase;
        wire       first_bad;
        wire       second_bad;

        assign first_phase = check_phase_q[2*slot+1:2*slot];
        assign first_bad   = bad_q[first_phase];
        assign second_bad  = check_two_ui_q[slot] & ((first_phase == 2'd3) ? bad[0] : bad_q[first_phase + 2'd1]);

        // The RCD alerts on the first bad UI of the command
        assign parity_error[slot]                = check_valid_q[slot] & (first_bad | second_bad);
        assign parity_reference[3*slot+2:3*slot] = {1'b0, first_phase} + {2'd0, ~first_bad};
    end
endgenerate

// The RCD already drops a command while it blocks, after an unslotted start
// with bad parity earlier in the cycle, and slot B after a bad slot A, so
// such an error is counted and reported but opens no window
assign parity_window = parity_error & {~parity_error[0], 1'b1} & ~check_blocking_q;

always @(posedge branch_clock) begin
    if (reset) begin
        parity_error_q  <= 2'd0;
        parity_window_q <= 2'd0;
    end else begin
        parity_error_q  <= parity_error;
        parity_window_q <= parity_window;
    end
end

always @(posedge branch_clock) begin
    parity_sequence_q  <= check_sequence_q;
    parity_reference_q <= parity_reference;
end

// Write CRC, ten nibbles of five devices. Phases before the CRC phase of
// this cycle close the ending burst, phases from a first beat on open the
// next one.
reg  [3:0]   tag_next_q;
reg  [3:0]   tag_last_q;
reg  [3:0]   tag_crc_q;
reg          tag_keep_q;
reg  [15:0]  tag_sequence_q;
reg  [79:0]  remainder_q;
reg  [9:0]   failing_q;
reg          crc_check_q;
reg  [15:0]  crc_check_sequence_q;
reg  [1:0]   crc_phase_q;
reg          crc_error_q;
reg  [9:0]   crc_failing_q;
reg  [15:0]  crc_sequence_q;
reg  [1:0]   crc_reference_q;

wire [3:0]   after_first;
wire [3:0]   after_last_first;
wire [3:0]   before_crc;
wire [3:0]   phase_next;
wire [3:0]   phase_last;
wire         keep;
wire [79:0]  remainder_next;
wire [9:0]   failing;
wire [1:0]   crc_phase;
wire         remainder_clock;
wire         result_clock;

always @(posedge branch_clock) begin
    if (reset) begin
        tag_next_q  <= 4'd0;
        tag_last_q  <= 4'd0;
        tag_crc_q   <= 4'd0;
        tag_keep_q  <= 1'b0;
        crc_check_q <= 1'b0;
        crc_error_q <= 1'b0;
    end else begin
        tag_next_q  <= phase_next;
        tag_last_q  <= phase_last;
        tag_crc_q   <= p4_burst_crc;
        tag_keep_q  <= keep;
        crc_check_q <= |tag_crc_q;
        crc_error_q <= crc_check_q & (|failing_q);
    end
end

always @(posedge branch_clock) begin
    tag_sequence_q <= p4_burst_sequence;
end

// Phase masks are decoded from the tags a cycle ahead, at P4. With two
// first beats in a cycle the later burst cuts the earlier one, so the next
// remainder starts at the last first beat.
assign after_first      = {|p4_burst_first[3:0], |p4_burst_first[2:0], |p4_burst_first[1:0], p4_burst_first[0]};
assign after_last_first = {1'b1, ~p4_burst_first[3], ~(|p4_burst_first[3:2]), ~(|p4_burst_first[3:1])};
assign before_crc       = {1'b0, p4_burst_crc[3], |p4_burst_crc[3:2], |p4_burst_crc[3:1]};
assign phase_next       = p4_burst_data & ((|p4_burst_first) ? after_last_first : {4{~(|p4_burst_crc)}});
assign phase_last       = p4_burst_data & before_crc & ~after_first;
assign keep             = ~(|p4_burst_first) & ~(|p4_burst_crc);

genvar nibble;
generate
    for (nibble = 0; nibble < 10; nibble = nibble + 1) begin : crc_nibble
        wire [31:0] beats;
        wire [7:0]  syndrome;

        genvar beat;
        for (beat = 0; beat < 8; beat = beat + 1) begin : lanes
            assign beats[4*beat+3:4*beat] = p5_wrdata[40*beat+4*nibble+3:40*beat+4*nibble];
        end

        einj_crc8_nibble u_crc (
            .remainder_in  (remainder_q[8*nibble+7:8*nibble]),
            .beats         (beats),
            .keep          (tag_keep_q),
            .phase_next    (tag_next_q),
            .phase_last    (tag_last_q),
            .phase_crc     (tag_crc_q),
            .remainder_out (remainder_next[8*nibble+7:8*nibble]),
            .syndrome      (syndrome)
        );

        assign failing[nibble] = |syndrome;
    end
endgenerate

einj_clock_gate u_remainder_gate (
    .clock       (branch_clock),
    .enable      ((|tag_next_q) | reset),
    .test_enable (scan_enable),
    .gated_clock (remainder_clock)
);

always @(posedge remainder_clock) begin
    remainder_q <= remainder_next;
end

einj_clock_gate u_result_gate (
    .clock       (branch_clock),
    .enable      ((|tag_crc_q) | reset),
    .test_enable (scan_enable),
    .gated_clock (result_clock)
);

assign crc_phase = tag_crc_q[0] ? 2'd0 : (tag_crc_q[1] ? 2'd1 : (tag_crc_q[2] ? 2'd2 : 2'd3));

always @(posedge result_clock) begin
    failing_q            <= failing;
    crc_check_sequence_q <= tag_sequence_q;
    crc_phase_q          <= crc_phase;
end

always @(posedge branch_clock) begin
    crc_failing_q   <= failing_q;
    crc_sequence_q  <= crc_check_sequence_q;
    crc_reference_q <= crc_phase_q;
end

// Predictions out
assign event_parity_a_valid   = parity_error_q[0];
assign event_parity_a_payload = {25'd0, parity_reference_q[1:0], parity_sequence_q[15:0]};
assign event_parity_b_valid   = parity_error_q[1];
assign event_parity_b_payload = {25'd0, parity_reference_q[4:3], parity_sequence_q[31:16]};
assign event_crc_valid        = crc_error_q;
assign event_crc_payload      = {17'd0, crc_failing_q, crc_sequence_q};

assign alert_parity_error    = |parity_error_q;
assign alert_parity_sequence = parity_error_q[0] ? parity_sequence_q[15:0] : parity_sequence_q[31:16];
assign alert_crc_error       = crc_error_q;
assign alert_crc_sequence    = crc_sequence_q;

// Window slots. Up to three windows open a cycle (two parity, one CRC),
// each in the lowest free slot. A window that finds no free slot cannot be
// checked, so it is reported at once as ALERT_MISSING. Each slot counts its window's edges down in phases from phase 0 of
// the sample under compare, which is the cycle in which the reference phase
// left for the PHY.
wire [2:0]   request;
wire [2:0]   request_kind;
wire [47:0]  request_sequence;
wire [29:0]  request_open;
wire [29:0]  request_close;
wire [WINDOW_SLOTS-1:0] free0;
wire [WINDOW_SLOTS-1:0] free1;
wire [WINDOW_SLOTS-1:0] free2;
wire [WINDOW_SLOTS-1:0] grant0;
wire [WINDOW_SLOTS-1:0] grant1;
wire [WINDOW_SLOTS-1:0] grant2;
wire [WINDOW_SLOTS-1:0] allocate;
wire [2:0]   untracked;

reg  [WINDOW_SLOTS-1:0] slot_busy_q;
reg  [WINDOW_SLOTS-1:0] slot_seen_q;
reg  [WINDOW_SLOTS-1:0] slot_ended_q;
reg  [WINDOW_SLOTS-1:0] slot_ok_q;
reg  [WINDOW_SLOTS-1:0] slot_missing_q;

assign request          = {crc_error_q, parity_window_q} & {3{config_alert_enable}};
assign request_kind     = {KIND_CRC, KIND_PARITY, KIND_PARITY};
assign request_sequence = {crc_sequence_q, parity_sequence_q};
assign request_open     = {{8'd0, crc_reference_q} + {2'd0, config_crc_window_min},
                           {7'd0, parity_reference_q[5:3]} + {2'd0, config_parity_window_min},
                           {7'd0, parity_reference_q[2:0]} + {2'd0, config_parity_window_min}};
assign request_close    = {{8'd0, crc_reference_q} + {2'd0, config_crc_window_max},
                           {7'd0, parity_reference_q[5:3]} + {2'd0, config_parity_window_max},
                           {7'd0, parity_reference_q[2:0]} + {2'd0, config_parity_window_max}};

// The three lowest free slots come from flops only, so the requests
// just pick among them
assign free0 = lowest(~slot_busy_q);
assign free1 = lowest(~slot_busy_q & ~free0);
assign free2 = lowest(~slot_busy_q & ~free0 & ~free1);

assign grant0    = request[0] ? free0 : {WINDOW_SLOTS{1'b0}};
assign grant1    = request[1] ? (request[0] ? free1 : free0) : {WINDOW_SLOTS{1'b0}};
assign grant2    = request[2] ? ((request[0] & request[1]) ? free2 : ((request[0] | request[1]) ? free1 : free0)) : {WINDOW_SLOTS{1'b0}};
assign allocate  = grant0 | grant1 | grant2;
assign untracked = request & ~{(request[0] & request[1]) ? (|free2) : ((request[0] | request[1]) ? (|free1) : (|free0)),
                                request[0] ? (|free1) : (|free0),
                                |free0};

// Compare each slot with the sample of the same cycle
wire [4*WINDOW_SLOTS-1:0] in_window;
wire [WINDOW_SLOTS-1:0] active;
wire [WINDOW_SLOTS-1:0] ending;
wire [WINDOW_SLOTS-1:0] low_inside;
wire [WINDOW_SLOTS-1:0] satisfied;
wire [WINDOW_SLOTS-1:0] missed;
wire [WINDOW_SLOTS-1:0] ok_grant;
wire [WINDOW_SLOTS-1:0] missing_grant;
wire [WINDOW_SLOTS-1:0] release_slot;
wire [3:0]   covered;
wire [3:0]   unexpected;
wire [WINDOW_SLOTS-1:0] slot_kind;
wire [16*WINDOW_SLOTS-1:0] slot_sequence;

genvar window;
generate
    for (window = 0; window < WINDOW_SLOTS; window = window + 1) begin : slots
        wire       field_clock;
        wire       count_clock;
        reg        kind_q;
        reg [15:0] sequence_q;
        reg [9:0]  open_q;
        reg [9:0]  close_q;

        einj_clock_gate u_field_gate (
            .clock       (branch_clock),
            .enable      (allocate[window] | reset),
            .test_enable (scan_enable),
            .gated_clock (field_clock)
        );

        einj_clock_gate u_count_gate (
            .clock       (branch_clock),
            .enable      (allocate[window] | active[window] | reset),
            .test_enable (scan_enable),
            .gated_clock (count_clock)
        );

        always @(posedge field_clock) begin
            if (grant0[window]) begin
                kind_q     <= request_kind[0];
                sequence_q <= request_sequence[15:0];
            end else if (grant1[window]) begin
                kind_q     <= request_kind[1];
                sequence_q <= request_sequence[31:16];
            end else begin
                kind_q     <= request_kind[2];
                sequence_q <= request_sequence[47:32];
            end
        end

        always @(posedge count_clock) begin
            if (grant0[window]) begin
                open_q  <= request_open[9:0];
                close_q <= request_close[9:0];
            end else if (grant1[window]) begin
                open_q  <= request_open[19:10];
                close_q <= request_close[19:10];
            end else if (grant2[window]) begin
                open_q  <= request_open[29:20];
                close_q <= request_close[29:20];
            end else begin
                open_q  <= {open_q[9:2] - 8'd1, open_q[1:0]};
                close_q <= {close_q[9:2] - 8'd1, close_q[1:0]};
            end
        end

        assign active[window] = slot_busy_q[window] & ~slot_ended_q[window];

        genvar sample;
        for (sample = 0; sample < 4; sample = sample + 1) begin : phases
            wire opened;
            wire unclosed;

            assign opened = open_q[9] | ((open_q[9:2] == 8'd0) & (open_q[1:0] <= sample));

            if (sample == 0) begin : first
                assign unclosed = ~close_q[9];
            end else begin : later
                assign unclosed = ~close_q[9] & ((close_q[9:2] != 8'd0) | (close_q[1:0] >= sample));
            end

            assign in_window[4*window+sample] = active[window] & opened & unclosed;
        end

        // The window has no phase left after this cycle
        assign ending[window] = active[window] & (close_q[9] | (close_q[9:2] == 8'd0));

        assign low_inside[window] = |(in_window[4*window+3:4*window] & low_sample_q);
        assign satisfied[window]  = active[window] & low_inside[window] & ~slot_seen_q[window];
        assign missed[window]     = ending[window] & ~slot_seen_q[window] & ~low_inside[window];
        assign release_slot[window] = slot_busy_q[window] & slot_ended_q[window] & ~slot_ok_q[window] & ~slot_missing_q[window];

        assign slot_kind[window] = kind_q;
        assign slot_sequence[16*window+15:16*window] = sequence_q;
    end
endgenerate

assign ok_grant      = lowest(slot_ok_q);
assign missing_grant = lowest(slot_missing_q) & {WINDOW_SLOTS{~(|untracked)}};

always @(posedge clock) begin
    if (reset) begin
        slot_busy_q    <= {WINDOW_SLOTS{1'b0}};
        slot_seen_q    <= {WINDOW_SLOTS{1'b0}};
        slot_ended_q   <= {WINDOW_SLOTS{1'b0}};
        slot_ok_q      <= {WINDOW_SLOTS{1'b0}};
        slot_missing_q <= {WINDOW_SLOTS{1'b0}};
    end else begin
        slot_busy_q    <= (slot_busy_q & ~release_slot) | allocate;
        slot_seen_q    <= (slot_seen_q | satisfied) & ~allocate;
        slot_ended_q   <= (slot_ended_q | ending) & ~allocate;
        slot_ok_q      <= ((slot_ok_q & ~ok_grant) | satisfied) & ~allocate;
        slot_missing_q <= ((slot_missing_q & ~missing_grant) | missed) & ~allocate;
    end
end

// Falling edges outside every window
generate
    for (phase = 0; phase < 4; phase = phase + 1) begin : coverage
        wire [WINDOW_SLOTS-1:0] column;

        for (window = 0; window < WINDOW_SLOTS; window = window + 1) begin : rows
            assign column[window] = in_window[4*window+phase];
        end

        assign covered[phase] = |column;
    end
endgenerate

assign unexpected = fall & ~covered & {4{config_alert_enable}};

// Reports, one of each kind a cycle
reg          ok_valid_q;
reg  [16:0]  ok_payload_q;
reg          missing_valid_q;
reg  [16:0]  missing_payload_q;
reg          unexpected_valid_q;
reg  [1:0]   unexpected_phase_q;
reg  [2:0]   count_alerts_q;
reg  [2:0]   count_missing_q;
reg  [2:0]   count_unexpected_q;
wire [2:0]   count_parity;

reg          ok_kind;
reg  [15:0]  ok_sequence;
reg          missing_kind;
reg  [15:0]  missing_sequence;

always @(*) begin
    ok_kind          = 1'b0;
    ok_sequence      = 16'd0;
    missing_kind     = 1'b0;
    missing_sequence = 16'd0;
    for (index = 0; index < WINDOW_SLOTS; index = index + 1) begin
        ok_kind          = ok_kind | (slot_kind[index] & ok_grant[index]);
        ok_sequence      = ok_sequence | (slot_sequence[16*index +: 16] & {16{ok_grant[index]}});
        missing_kind     = missing_kind | (slot_kind[index] & missing_grant[index]);
        missing_sequence = missing_sequence | (slot_sequence[16*index +: 16] & {16{missing_grant[index]}});
    end
    if (untracked[0]) begin
        missing_kind     = request_kind[0];
        missing_sequence = request_sequence[15:0];
    end else if (untracked[1]) begin
        missing_kind     = request_kind[1];
        missing_sequence = request_sequence[31:16];
    end else if (untracked[2]) begin
        missing_kind     = request_kind[2];
        missing_sequence = request_sequence[47:32];
    end
end

always @(posedge branch_clock) begin
    if (reset) begin
        ok_valid_q         <= 1'b0;
        missing_valid_q    <= 1'b0;
        unexpected_valid_q <= 1'b0;
        count_alerts_q     <= 3'd0;
        count_missing_q    <= 3'd0;
        count_unexpected_q <= 3'd0;
    end else begin
        ok_valid_q         <= |ok_grant;
        missing_valid_q    <= (|missing_grant) | (|untracked);
        unexpected_valid_q <= |unexpected;
        count_alerts_q     <= {2'd0, fall[0]} + {2'd0, fall[1]} + {2'd0, fall[2]} + {2'd0, fall[3]};
        count_missing_q    <= {2'd0, |missing_grant} + {2'd0, untracked[0]} + {2'd0, untracked[1]} + {2'd0, untracked[2]};
        count_unexpected_q <= {2'd0, unexpected[0]} + {2'd0, unexpected[1]} + {2'd0, unexpected[2]} + {2'd0, unexpected[3]};
    end
end

always @(posedge branch_clock) begin
    ok_payload_q       <= {ok_sequence, ok_kind};
    missing_payload_q  <= {missing_sequence, missing_kind};
    unexpected_phase_q <= unexpected[0] ? 2'd0 : (unexpected[1] ? 2'd1 : (unexpected[2] ? 2'd2 : 2'd3));
end

assign event_alert_ok_valid           = ok_valid_q;
assign event_alert_ok_payload         = {26'd0, ok_payload_q};
assign event_alert_missing_valid      = missing_valid_q;
assign event_alert_missing_payload    = {26'd0, missing_payload_q};
assign event_alert_unexpected_valid   = unexpected_valid_q;
assign event_alert_unexpected_payload = {41'd0, unexpected_phase_q};

// A second unexpected fall or untracked window in one cycle has no record
assign event_extra_drops = (count_unexpected_q - {2'd0, unexpected_valid_q}) + (count_missing_q - {2'd0, missing_valid_q});

// COUNT[5] to COUNT[9]
assign count_parity = {2'd0, parity_error_q[1]} + {2'd0, parity_error_q[0]};
assign count_add    = {18'd0, count_unexpected_q, count_missing_q, count_alerts_q, {2'd0, crc_error_q}, count_parity, 15'd0};

// Coarse gate over the parity and CRC pipelines, the window fields and the
// reports, while capture, forward, compare and the window flags stay free
//
// The branch reads the slot bundle, the burst tags, the alert samples and
// the window flags, and each activity term below shows one of them about to
// move or a leaf group about to load. Every other flop is at most four
// register stages behind such a term, so after three cycles of hangover an
// edge would load only the values the branch holds.
reg  [2:0]   hangover_q;
reg          branch_open_q;
wire         activity;

assign activity = reset
    | p3_slot_a_valid
    | p3_slot_b_valid
    | p4_slot_a_valid
    | p4_slot_b_valid
    | burst_open
    | (|tag_next_q)
    | (|tag_crc_q)
    | (|allocate)
    | (|low_q)
    | (|low_sample_q)
    | low_last_q
    | (|slot_busy_q);

always @(posedge clock) begin
    hangover_q    <= {hangover_q[1:0], activity};
    branch_open_q <= activity | (|hangover_q);
end

einj_branch_gate u_branch_gate (
    .clock       (clock),
    .enable      (branch_open_q),
    .test_enable (scan_enable),
    .gated_clock (branch_clock)
);

assign alert_open = branch_open_q;

endmodule
