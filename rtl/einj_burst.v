// Write burst framing, injection mask and write-store alignment
//
// Bursts are framed at P3 from the three oldest queued writes and their phase
// offsets, never from wrdata_en, because a sustained stream holds wrdata_en
// high. Each phase of P3 is given to at most one burst (a newer burst takes a
// phase from an older one it overlaps), and wrdata_en is checked against
// that schedule. The injection mask, the aligned half bursts for the write
// store and the per-phase tags for the CRC predictor are registered from it.
module einj_burst (
    input  wire         clock,
    input  wire         reset,
    input  wire         scan_enable,

    input  wire [7:0]   config_write_latency,

    // Oldest three queued writes, from einj_wrinj
    input  wire         wrinj_open,
    output wire         queue_pop,
    input  wire         head_valid,
    input  wire [9:0]   head_offset,
    input  wire         head_crc,
    input  wire         head_check,
    input  wire         head_inject,
    input  wire [4:0]   head_inject_beat,
    input  wire [39:0]  head_mask,
    input  wire [15:0]  head_sequence,
    input  wire         next_valid,
    input  wire [9:0]   next_offset,
    input  wire         next_crc,
    input  wire         next_check,
    input  wire         next_inject,
    input  wire [4:0]   next_inject_beat,
    input  wire [39:0]  next_mask,
    input  wire [15:0]  next_sequence,
    input  wire         after_valid,
    input  wire [9:0]   after_offset,
    input  wire         after_crc,
    input  wire         after_check,
    input  wire         after_inject,
    input  wire [4:0]   after_inject_beat,
    input  wire [39:0]  after_mask,
    input  wire [15:0]  after_sequence,

    // Pipe stages
    input  wire [3:0]   p2_wrdata_en,
    input  wire [319:0] p3_wrdata,
    input  wire [3:0]   p3_wrdata_en,
    // Phase 0 of P4 never belongs to a half that ends in P3
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [319:0] p4_wrdata,
    /* verilator lint_on UNUSEDSIGNAL */

    // Mask into P5
    output wire [319:0] p4_data_mask,

    // Burst bundle to the write store
    output wire         p3_store_valid,
    output wire         p3_store_half,
    output wire [15:0]  p3_store_sequence,
    output wire [319:0] p3_store_data,

    // Per-phase tags for the CRC predictor
    output wire [3:0]   p4_burst_data,
    output wire [3:0]   p4_burst_first,
    output wire [3:0]   p4_burst_crc,
    output wire [15:0]  p4_burst_sequence,

    output wire         event_wren_valid,
    output wire [42:0]  event_wren_payload,
    output wire [47:0]  count_add,

    output wire         burst_open
);

wire [3:0]   head_last;
wire [3:0]   next_last;
wire [3:0]   after_last;
wire [9:0]   head_done_offset;
wire         head_done;
wire         next_started;

wire [3:0]   take_head;
wire [3:0]   take_next;
wire [3:0]   take_after;
wire [15:0]  pair;
wire [3:0]   owned;
wire [3:0]   owner_check;
wire [3:0]   overlap_start;
wire [3:0]   half_end;
wire [1:0]   half_end_phase;
wire         half_end_next;
wire         half_end_after;
wire [7:0]   hit_head;
wire [7:0]   hit_next;
wire [7:0]   hit_after;

wire         check_enable;
wire [3:0]   wren_mismatch;
wire [2:0]   wren_count;
wire [3:0]   crc_phase;
wire [15:0]  crc_sequence;

wire [559:0] window;
reg  [319:0] store_data_d;
wire         store_clock;

reg  [6:0]   settle_q;
reg  [7:0]   hit_head_q;
reg  [7:0]   hit_next_q;
reg  [7:0]   hit_after_q;
reg  [39:0]  head_mask_q;
reg  [39:0]  next_mask_q;
reg  [39:0]  after_mask_q;
wire         mask_clock;
reg          store_valid_q;
reg          store_half_q;
reg  [15:0]  store_sequence_q;
reg  [319:0] store_data_q;
reg  [3:0]   burst_data_q;
reg  [3:0]   burst_first_q;
reg  [3:0]   burst_crc_q;
reg  [15:0]  burst_sequence_q;
reg          wren_valid_q;
reg  [8:0]   wren_payload_q;
reg  [2:0]   wren_count_q;

wire         branch_open_d;
reg          branch_open_q;
wire         branch_clock;

// Coarse gate
//
// Every flop here follows the queue's head and next entries, the write
// enables at P3 and the settle count, so with those still an edge would load
// the values already held. The queue's own gate is open a cycle ahead of any
// move of its entries and in every cycle in which one is queued, and P2
// shows the enables.
assign branch_open_d = reset | wrinj_open | (|p2_wrdata_en) | (|p3_wrdata_en) | ~&settle_q;

always @(posedge clock) begin
    branch_open_q <= branch_open_d;
end

einj_branch_gate u_branch_gate (
    .clock       (clock),
    .enable      (branch_open_q),
    .test_enable (scan_enable),
    .gated_clock (branch_clock)
);

assign burst_open = branch_open_q;

// Phase ownership at P3. The first phase that a newer burst takes from an
// older one flags the overlap in the WREN payload. The older burst's CRC
// phase is never reached, so its CRC is not checked.
//
// With one queued WR a cycle, two starts are at least one phase apart, and a
// cycle with two starts is followed by one with at most one. A cycle holds
// at most a running burst and two new ones, or a cut burst still at the head,
// the running burst and one new one, and the after entry covers the third in
// both cases.
assign head_last  = head_crc ? 4'd8 : 4'd7;
assign next_last  = next_crc ? 4'd8 : 4'd7;
assign after_last = after_crc ? 4'd8 : 4'd7;

genvar phase;
generate
    for (phase = 0; phase < 4; phase = phase + 1) begin : framing
        wire [9:0] head_position;
        wire [9:0] next_position;
        wire [9:0] after_position;
        wire       head_in;
        wire       next_in;
        wire       after_in;

        assign head_position  = head_offset + phase;
        assign next_position  = next_offset + phase;
        assign after_position = after_offset + phase;
        assign head_in        = head_valid & (head_position[9:4] == 6'd0) & (head_position[3:0] <= head_last);
        assign next_in        = next_valid & (next_position[9:4] == 6'd0) & (next_position[3:0] <= next_last);
        assign after_in       = after_valid & (after_position[9:4] == 6'd0) & (after_position[3:0] <= after_last);

        // A newer burst takes the phase from an older one it overlaps
        assign take_after[phase]    = after_in;
        assign take_next[phase]     = next_in & ~after_in;
        assign take_head[phase]     = head_in & ~next_in & ~after_in;
        assign owned[phase]         = head_in | next_in | after_in;
        assign pair[4*phase+3:4*phase] = after_in ? after_position[3:0] : (next_in ? next_position[3:0] : head_position[3:0]);
        assign owner_check[phase]   = after_in ? after_check : (next_in ? next_check : (head_in & head_check));
        assign half_end[phase]      = owned[phase] & (pair[4*phase+1:4*phase] == 2'd3) & ~pair[4*phase+3];
        assign crc_phase[phase]     = owner_check[phase] & (pair[4*phase+3:4*phase] == 4'd8);
        assign overlap_start[phase] = (head_in & next_in & (next_position[3:0] == 4'd0)) |
                                      ((head_in | next_in) & after_in & (after_position[3:0] == 4'd0));

        // Each burst's own position, to keep the owner mux off the mask gate enable
        assign hit_head[2*phase]    = take_head[phase] & head_inject & (head_inject_beat == {head_position[3:0], 1'b0});
        assign hit_head[2*phase+1]  = take_head[phase] & head_inject & (head_inject_beat == {head_position[3:0], 1'b1});
        assign hit_next[2*phase]    = take_next[phase] & next_inject & (next_inject_beat == {next_position[3:0], 1'b0});
        assign hit_next[2*phase+1]  = take_next[phase] & next_inject & (next_inject_beat == {next_position[3:0], 1'b1});
        assign hit_after[2*phase]   = take_after[phase] & after_inject & (after_inject_beat == {after_position[3:0], 1'b0});
        assign hit_after[2*phase+1] = take_after[phase] & after_inject & (after_inject_beat == {after_position[3:0], 1'b1});
    end
endgenerate

// Retire the head once its last phase has passed or the next burst has begun
assign head_done_offset  = head_offset + 10'd3;
assign head_done         = ~head_done_offset[9] & (head_done_offset[8:0] >= {5'd0, head_last});
assign next_started      = next_valid & (~next_offset[9] | (next_offset >= 10'h3FD));
assign queue_pop         = head_valid & (head_done | next_started);

// Injection mask. We register which beats take the head's, the next or the
// after write's mask, and the three masks, because the queue may move on
// before the beats reach P4.
einj_clock_gate u_mask_gate (
    .clock       (branch_clock),
    .enable      ((|hit_head) | (|hit_next) | (|hit_after) | reset),
    .test_enable (scan_enable),
    .gated_clock (mask_clock)
);

always @(posedge mask_clock) begin
    head_mask_q  <= head_mask;
    next_mask_q  <= next_mask;
    after_mask_q <= after_mask;
end

always @(posedge branch_clock) begin
    if (reset) begin
        hit_head_q  <= 8'd0;
        hit_next_q  <= 8'd0;
        hit_after_q <= 8'd0;
    end else begin
        hit_head_q  <= hit_head;
        hit_next_q  <= hit_next & ~hit_head;
        hit_after_q <= hit_after;
    end
end

genvar beat;
generate
    for (beat = 0; beat < 8; beat = beat + 1) begin : mask_beats
        assign p4_data_mask[40*beat+39:40*beat] = (head_mask_q & {40{hit_head_q[beat]}}) |
                                                  (next_mask_q & {40{hit_next_q[beat]}}) |
                                                  (after_mask_q & {40{hit_after_q[beat]}});
    end
endgenerate

// wrdata_en against the schedule, after the bursts of writes from before the reset
assign check_enable  = (settle_q > {1'b0, config_write_latency[7:2]} + 7'd3) & (config_write_latency >= 8'd8);
assign wren_mismatch = (owned ^ p3_wrdata_en) & {4{check_enable}};
assign wren_count    = {2'd0, wren_mismatch[0]} + {2'd0, wren_mismatch[1]} + {2'd0, wren_mismatch[2]} + {2'd0, wren_mismatch[3]};

always @(posedge branch_clock) begin
    if (reset) begin
        settle_q     <= 7'd0;
        wren_valid_q <= 1'b0;
        wren_count_q <= 3'd0;
    end else begin
        settle_q     <= settle_q + {6'd0, ~&settle_q};
        wren_valid_q <= (|wren_mismatch) | (|overlap_start);
        wren_count_q <= wren_count;
    end
end

always @(posedge branch_clock) begin
    wren_payload_q <= {|overlap_start, p3_wrdata_en, owned};
end

assign event_wren_valid   = wren_valid_q;
assign event_wren_payload = {34'd0, wren_payload_q};
assign count_add          = {15'd0, wren_count_q, 30'd0};

// Half bursts for the write store. The bundle is registered, so it is valid
// in the cycle after the half's last beat was in P3.
assign half_end_phase = half_end[0] ? 2'd0 : (half_end[1] ? 2'd1 : (half_end[2] ? 2'd2 : 2'd3));
assign half_end_next  = take_next[half_end_phase];
assign half_end_after = take_after[half_end_phase];

// A half that ends in phase e of P3 takes phases e+1 to 3 of P4 and 0 to e of P3
assign window = {p3_wrdata, p4_wrdata[319:80]};

always @(*) begin
    case (half_end_phase)
        2'd0:    store_data_d = window[319:0];
        2'd1:    store_data_d = window[399:80];
        2'd2:    store_data_d = window[479:160];
        default: store_data_d = window[559:240];
    endcase
end

einj_clock_gate u_store_gate (
    .clock       (branch_clock),
    .enable      ((|half_end) | reset),
    .test_enable (scan_enable),
    .gated_clock (store_clock)
);

always @(posedge store_clock) begin
    store_data_q     <= store_data_d;
    store_half_q     <= pair[4*half_end_phase+2];
    store_sequence_q <= half_end_after ? after_sequence : (half_end_next ? next_sequence : head_sequence);
end

always @(posedge branch_clock) begin
    if (reset)
        store_valid_q <= 1'b0;
    else
        store_valid_q <= |half_end;
end

assign p3_store_valid    = store_valid_q;
assign p3_store_half     = store_half_q;
assign p3_store_sequence = store_sequence_q;
assign p3_store_data     = store_data_q;

// Tags for the CRC predictor, at most one CRC phase a cycle
assign crc_sequence = (|(crc_phase & take_after)) ? after_sequence :
                      ((|(crc_phase & take_next)) ? next_sequence : head_sequence);

always @(posedge branch_clock) begin
    if (reset) begin
        burst_data_q  <= 4'd0;
        burst_first_q <= 4'd0;
        burst_crc_q   <= 4'd0;
    end else begin
        burst_data_q  <= owner_check & {~pair[15], ~pair[11], ~pair[7], ~pair[3]};
        burst_first_q <= owner_check & {pair[15:12] == 4'd0, pair[11:8] == 4'd0, pair[7:4] == 4'd0, pair[3:0] == 4'd0};
        burst_crc_q   <= crc_phase;
    end
end

always @(posedge branch_clock) begin
    burst_sequence_q <= crc_sequence;
end

assign p4_burst_data     = burst_data_q;
assign p4_burst_first    = burst_first_q;
assign p4_burst_crc      = burst_crc_q;
assign p4_burst_sequence = burst_sequence_q;

endmodule
