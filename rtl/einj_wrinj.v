// Write command queue
//
// Each WR that leaves P4 is queued in order with the data or CRC mask it
// fired, its sequence number and the phase at which its burst reaches P3.
// The three oldest entries sit in head, next and after registers whose phase
// offsets advance by four a cycle, so einj_burst frames from flops and not
// through the read mux. Only the first WR of a cycle is queued, because a second one
// within four phases already breaks tCCD, and a WR left out passes unchanged
// with LATE in place of any data or CRC injection it carries.
module einj_wrinj (
    input  wire        clock,
    input  wire        reset,
    input  wire        scan_enable,

    input  wire        config_crc_enable,
    input  wire [7:0]  config_write_latency,

    // Slot kinds at P3, a cycle ahead of the bundle
    input  wire        p3_slot_a_valid,
    input  wire [3:0]  p3_slot_a_code,
    input  wire        p3_slot_b_valid,
    input  wire [3:0]  p3_slot_b_code,

    // Slot bundle at P4
    input  wire        p4_slot_a_valid,
    input  wire [3:0]  p4_slot_a_code,
    input  wire [1:0]  p4_slot_a_phase,
    input  wire [15:0] p4_slot_a_sequence,
    input  wire        p4_slot_a_dropped,
    input  wire        p4_slot_a_fire,
    input  wire [1:0]  p4_slot_a_kind,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [4:0]  p4_slot_a_select,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [39:0] p4_slot_a_mask,
    input  wire        p4_slot_b_valid,
    input  wire [3:0]  p4_slot_b_code,
    input  wire [1:0]  p4_slot_b_phase,
    input  wire [15:0] p4_slot_b_sequence,
    input  wire        p4_slot_b_dropped,
    input  wire        p4_slot_b_fire,
    input  wire [1:0]  p4_slot_b_kind,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [4:0]  p4_slot_b_select,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [39:0] p4_slot_b_mask,

    // Oldest three entries, to einj_burst
    input  wire        queue_pop,
    output wire        head_valid,
    output wire [9:0]  head_offset,
    output wire        head_crc,
    output wire        head_check,
    output wire        head_inject,
    output wire [4:0]  head_inject_beat,
    output wire [39:0] head_mask,
    output wire [15:0] head_sequence,
    output wire        next_valid,
    output wire [9:0]  next_offset,
    output wire        next_crc,
    output wire        next_check,
    output wire        next_inject,
    output wire [4:0]  next_inject_beat,
    output wire [39:0] next_mask,
    output wire [15:0] next_sequence,
    output wire        after_valid,
    output wire [9:0]  after_offset,
    output wire        after_crc,
    output wire        after_check,
    output wire        after_inject,
    output wire [4:0]  after_inject_beat,
    output wire [39:0] after_mask,
    output wire [15:0] after_sequence,

    // Events
    output wire        event_late_a_valid,
    output wire [42:0] event_late_a_payload,
    output wire        event_late_b_valid,
    output wire [42:0] event_late_b_payload,
    output wire        event_no_crc_a_valid,
    output wire [42:0] event_no_crc_a_payload,
    output wire        event_no_crc_b_valid,
    output wire [42:0] event_no_crc_b_payload,

    output wire        wrinj_open
);

// Head, next, after and 15 entries hold one WR every eight phases up to WL 141
localparam FIFO_DEPTH = 15;
localparam CAPACITY   = FIFO_DEPTH + 3;
localparam ENTRY_BITS = 74;

// Entry layout: start or offset in [9:0]
localparam CRC_BIT    = 10;
localparam CHECK_BIT  = 11;
localparam INJECT_BIT = 12;

wire [ENTRY_BITS-1:0] fifo_head;
wire [1:0]            phase_in;
wire [4:0]            beat_in;
wire [9:0]            start_in;
wire [9:0]            offset_fifo;
wire [9:0]            time_now;
wire [9:0]            time_next;

wire                  latency_ok;
wire                  write_a;
wire                  write_b;
wire                  inject_a;
wire                  inject_b;
wire                  no_crc_a;
wire                  no_crc_b;
wire                  candidate;
wire                  accept;
wire                  accept_a;
wire                  accept_b;
wire [ENTRY_BITS-1:0] entry_in;
wire [9:0]            offset_in;
wire [4:0]            position;
wire                  pop;
wire                  fifo_read;
wire                  fifo_write;

wire                  head_from_in;
wire                  next_from_in;
wire                  after_from_in;
wire                  head_load;
wire                  next_load;
wire                  after_load;
wire [ENTRY_BITS-1:0] head_d;
wire [ENTRY_BITS-1:0] next_d;
wire [ENTRY_BITS-1:0] after_d;
wire                  head_clock;
wire                  next_clock;
wire                  after_clock;

reg  [7:0]            cycle_q;
reg                   head_valid_q;
reg                   next_valid_q;
reg                   after_valid_q;
reg  [9:0]            head_offset_q;
reg  [9:0]            next_offset_q;
reg  [9:0]            after_offset_q;
reg  [ENTRY_BITS-1:10] head_q;
reg  [ENTRY_BITS-1:10] next_q;
reg  [ENTRY_BITS-1:10] after_q;
reg  [4:0]            fifo_count_q;
reg  [4:0]            occupancy_q;
reg  [FIFO_DEPTH-1:0] read_select_q;
reg  [3:0]            write_pointer_q;
wire [ENTRY_BITS*FIFO_DEPTH-1:0] fifo_entries;
reg  [ENTRY_BITS-1:0] read_mux;

reg                   late_a_q;
reg                   late_b_q;
reg                   no_crc_a_q;
reg                   no_crc_b_q;
reg  [15:0]           sequence_a_q;
reg  [15:0]           sequence_b_q;

wire                  write_at_p3;
wire                  branch_open_d;
reg                   branch_open_q;
wire                  branch_clock;

// Coarse gate
//
// With no WR at P4 and the queue empty, only the time base and the head and
// next offsets would move, and nothing reads them before a WR reloads the
// head from its own latency. The enable register sees the WR at P3, so the
// branch is open at every edge at which a WR is taken or an entry is queued.
assign write_at_p3   = (p3_slot_a_valid & (p3_slot_a_code == 4'd1)) | (p3_slot_b_valid & (p3_slot_b_code == 4'd1));
assign branch_open_d = reset | write_at_p3 | candidate | head_valid_q;

always @(posedge clock) begin
    branch_open_q <= branch_open_d;
end

einj_branch_gate u_branch_gate (
    .clock       (clock),
    .enable      (branch_open_q),
    .test_enable (scan_enable),
    .gated_clock (branch_clock)
);

assign wrinj_open = branch_open_q;

// Time base in phases of P3
assign time_now  = {cycle_q, 2'b00};
assign time_next = time_now + 10'd4;

// Writes and their injections
assign latency_ok = config_write_latency >= 8'd8;
assign write_a    = p4_slot_a_valid & (p4_slot_a_code == 4'd1);
assign write_b    = p4_slot_b_valid & (p4_slot_b_code == 4'd1);
// Below WL 8 every data or CRC fire gives LATE, NO_CRC included
assign no_crc_a   = write_a & p4_slot_a_fire & (p4_slot_a_kind == 2'd3) & ~config_crc_enable & latency_ok;
assign no_crc_b   = write_b & p4_slot_b_fire & (p4_slot_b_kind == 2'd3) & ~config_crc_enable & latency_ok;
assign inject_a   = write_a & p4_slot_a_fire & p4_slot_a_kind[1] & ~no_crc_a;
assign inject_b   = write_b & p4_slot_b_fire & p4_slot_b_kind[1] & ~no_crc_b;

// The first WR of the cycle. Its first beat reaches P3 at phase p + WL - 4
// after phase 0 of this cycle. WL is taken here, so a new WL applies to
// later writes only.
assign phase_in  = write_a ? p4_slot_a_phase : p4_slot_b_phase;
assign start_in  = time_now + {8'd0, phase_in} + {2'd0, config_write_latency} - 10'd4;
assign offset_in = time_next - start_in;

assign beat_in = write_a ? (p4_slot_a_kind[0] ? {4'b1000, p4_slot_a_select[0]} : {1'b0, p4_slot_a_select[3:0]}) :
                           (p4_slot_b_kind[0] ? {4'b1000, p4_slot_b_select[0]} : {1'b0, p4_slot_b_select[3:0]});

assign entry_in = {(write_a ? p4_slot_a_sequence : p4_slot_b_sequence),
                   (write_a ? p4_slot_a_mask : p4_slot_b_mask),
                   beat_in,
                   (write_a ? inject_a : inject_b),
                   config_crc_enable & ~(write_a ? p4_slot_a_dropped : p4_slot_b_dropped),
                   config_crc_enable,
                   start_in};

// Queue positions: 0 head, 1 next, 2 after, 3 and up the FIFO. The entry count
// is kept in its own register to keep the adder off the accept path.
assign candidate = write_a | write_b;
assign pop       = queue_pop & head_valid_q;
assign position  = occupancy_q - {4'd0, pop};
assign accept    = candidate & latency_ok & (position < CAPACITY);
assign accept_a  = accept & write_a;
assign accept_b  = accept & ~write_a;

assign fifo_read    = pop & (fifo_count_q != 5'd0);
assign fifo_write   = accept & (position >= 5'd3);
assign fifo_head    = read_mux;
assign offset_fifo  = time_next - fifo_head[9:0];

// The read pointer is one-hot to keep the FIFO head off the decode
integer slot;

always @(*) begin
    read_mux = {ENTRY_BITS{1'b0}};
    for (slot = 0; slot < FIFO_DEPTH; slot = slot + 1) begin
        read_mux = read_mux | (fifo_entries[ENTRY_BITS*slot +: ENTRY_BITS] & {ENTRY_BITS{read_select_q[slot]}});
    end
end

// Head, next and after registers
assign head_from_in  = accept & (position == 5'd0);
assign next_from_in  = accept & (position == 5'd1);
assign after_from_in = accept & (position == 5'd2);
assign head_load     = pop | head_from_in;
assign next_load     = pop | next_from_in;
assign after_load    = pop | after_from_in;

assign head_d  = next_valid_q           ? {next_q, next_offset_q + 10'd4} :
                                          {entry_in[ENTRY_BITS-1:10], offset_in};
assign next_d  = after_valid_q          ? {after_q, after_offset_q + 10'd4} :
                                          {entry_in[ENTRY_BITS-1:10], offset_in};
assign after_d = (fifo_count_q != 5'd0) ? {fifo_head[ENTRY_BITS-1:10], offset_fifo} :
                                          {entry_in[ENTRY_BITS-1:10], offset_in};

always @(posedge branch_clock) begin
    if (reset) begin
        cycle_q         <= 8'd0;
        head_valid_q    <= 1'b0;
        next_valid_q    <= 1'b0;
        after_valid_q   <= 1'b0;
        fifo_count_q    <= 5'd0;
        occupancy_q     <= 5'd0;
        read_select_q   <= {{FIFO_DEPTH-1{1'b0}}, 1'b1};
        write_pointer_q <= 4'd0;
    end else begin
        cycle_q         <= cycle_q + 8'd1;
        head_valid_q    <= (head_valid_q & ~pop) | (pop & next_valid_q) | head_from_in;
        next_valid_q    <= (next_valid_q & ~pop) | (pop & after_valid_q) | next_from_in;
        after_valid_q   <= (after_valid_q & ~pop) | fifo_read | after_from_in;
        fifo_count_q    <= fifo_count_q - {4'd0, fifo_read} + {4'd0, fifo_write};
        occupancy_q     <= position + {4'd0, accept};
        read_select_q   <= fifo_read ? {read_select_q[FIFO_DEPTH-2:0], read_select_q[FIFO_DEPTH-1]} : read_select_q;
        if (fifo_write)
            write_pointer_q <= (write_pointer_q == FIFO_DEPTH - 1) ? 4'd0 : write_pointer_q + 4'd1;
    end
end

// Offsets advance by a cycle of phases unless loaded
always @(posedge branch_clock) begin
    head_offset_q  <= head_load ? head_d[9:0] : head_offset_q + 10'd4;
    next_offset_q  <= next_load ? next_d[9:0] : next_offset_q + 10'd4;
    after_offset_q <= after_load ? after_d[9:0] : after_offset_q + 10'd4;
end

einj_clock_gate u_head_gate (
    .clock       (branch_clock),
    .enable      (head_load | reset),
    .test_enable (scan_enable),
    .gated_clock (head_clock)
);

einj_clock_gate u_next_gate (
    .clock       (branch_clock),
    .enable      (next_load | reset),
    .test_enable (scan_enable),
    .gated_clock (next_clock)
);

einj_clock_gate u_after_gate (
    .clock       (branch_clock),
    .enable      (after_load | reset),
    .test_enable (scan_enable),
    .gated_clock (after_clock)
);

always @(posedge head_clock) begin
    head_q <= head_d[ENTRY_BITS-1:10];
end

always @(posedge next_clock) begin
    next_q <= next_d[ENTRY_BITS-1:10];
end

always @(posedge after_clock) begin
    after_q <= after_d[ENTRY_BITS-1:10];
end

// FIFO storage, one gate per entry
genvar index;
generate
    for (index = 0; index < FIFO_DEPTH; index = index + 1) begin : storage
        wire                  take;
        wire                  entry_clock;
        reg  [ENTRY_BITS-1:0] entry_q;

        assign take = fifo_write & (write_pointer_q == index);

        einj_clock_gate u_gate (
            .clock       (branch_clock),
            .enable      (take | reset),
            .test_enable (scan_enable),
            .gated_clock (entry_clock)
        );

        always @(posedge entry_clock) begin
            entry_q <= entry_in;
        end

        assign fifo_entries[ENTRY_BITS*index +: ENTRY_BITS] = entry_q;
    end
endgenerate

// LATE and NO_CRC
always @(posedge branch_clock) begin
    if (reset) begin
        late_a_q   <= 1'b0;
        late_b_q   <= 1'b0;
        no_crc_a_q <= 1'b0;
        no_crc_b_q <= 1'b0;
    end else begin
        late_a_q   <= inject_a & ~accept_a;
        late_b_q   <= inject_b & ~accept_b;
        no_crc_a_q <= no_crc_a;
        no_crc_b_q <= no_crc_b;
    end
end

always @(posedge branch_clock) begin
    sequence_a_q <= p4_slot_a_sequence;
    sequence_b_q <= p4_slot_b_sequence;
end

assign event_late_a_valid     = late_a_q;
assign event_late_a_payload   = {27'd0, sequence_a_q};
assign event_late_b_valid     = late_b_q;
assign event_late_b_payload   = {27'd0, sequence_b_q};
assign event_no_crc_a_valid   = no_crc_a_q;
assign event_no_crc_a_payload = {27'd0, sequence_a_q};
assign event_no_crc_b_valid   = no_crc_b_q;
assign event_no_crc_b_payload = {27'd0, sequence_b_q};

// To einj_burst
assign head_valid       = head_valid_q;
assign head_offset      = head_offset_q;
assign head_crc         = head_q[CRC_BIT];
assign head_check       = head_q[CHECK_BIT];
assign head_inject      = head_q[INJECT_BIT];
assign head_inject_beat = head_q[17:13];
assign head_mask        = head_q[57:18];
assign head_sequence    = head_q[73:58];
assign next_valid       = next_valid_q;
assign next_offset      = next_offset_q;
assign next_crc         = next_q[CRC_BIT];
assign next_check       = next_q[CHECK_BIT];
assign next_inject      = next_q[INJECT_BIT];
assign next_inject_beat = next_q[17:13];
assign next_mask        = next_q[57:18];
assign next_sequence    = next_q[73:58];
assign after_valid       = after_valid_q;
assign after_offset      = after_offset_q;
assign after_crc         = after_q[CRC_BIT];
assign after_check       = after_q[CHECK_BIT];
assign after_inject      = after_q[INJECT_BIT];
assign after_inject_beat = after_q[17:13];
assign after_mask        = after_q[57:18];
assign after_sequence    = after_q[73:58];

endmodule
