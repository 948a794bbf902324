// Retry tracker. Every two-UI command that passes P4 is recorded in the command
// history, and every write burst in the write store. A falling edge of ALERT_n
// opens a check, which collects the predicted errors until the original stream
// ends at a run of idle cycles. The reissued commands are then compared with
// the history and the shadow, and the replayed write data with the store, and
// each check closes with one RETRY_ event.
module einj_retry (
    input  wire         clock,
    input  wire         reset,
    input  wire         scan_enable,

    // slot bundle at P4
    input  wire         p4_slot_a_valid,
    input  wire [3:0]   p4_slot_a_code,
    input  wire         p4_slot_a_two_ui,
    input  wire         p4_slot_a_rank,
    input  wire [27:0]  p4_slot_a_ca,
    input  wire [15:0]  p4_slot_a_sequence,
    input  wire         p4_slot_a_dropped,
    input  wire         p4_slot_a_legal,
    input  wire         p4_slot_b_valid,
    input  wire [3:0]   p4_slot_b_code,
    input  wire         p4_slot_b_two_ui,
    input  wire         p4_slot_b_rank,
    input  wire [27:0]  p4_slot_b_ca,
    input  wire [15:0]  p4_slot_b_sequence,
    input  wire         p4_slot_b_dropped,
    input  wire         p4_slot_b_legal,

    // burst bundle at P3
    input  wire         p3_store_valid,
    input  wire         p3_store_half,
    input  wire [15:0]  p3_store_sequence,
    input  wire [319:0] p3_store_data,

    // alert bundle
    input  wire         alert_fall,
    input  wire         alert_crc_error,
    input  wire [15:0]  alert_crc_sequence,

    // configuration
    input  wire         config_retry_enable,
    input  wire [7:0]   config_retry_gap,

    // one cycle ahead of the inputs above, for the branch gate
    input  wire         p3_slot_a_valid,
    input  wire         p3_slot_b_valid,
    input  wire         queue_head_valid,
    input  wire         queue_next_valid,
    input  wire         host_write,
    input  wire [3:0]   phy_dfi_alert_n,
    output wire         retry_open,

    // to the command path and the registers
    output wire         retry_stream_end,
    output wire         retry_check_open,

    // events
    output wire         event_retry_pass_valid,
    output wire [42:0]  event_retry_pass_payload,
    output wire         event_retry_wrong_valid,
    output wire [42:0]  event_retry_wrong_payload,
    output wire         event_retry_data_valid,
    output wire [42:0]  event_retry_data_payload,
    output wire         event_retry_not_recorded_valid,
    output wire [42:0]  event_retry_not_recorded_payload,
    output wire         event_retry_overlap_valid,
    output wire [42:0]  event_retry_overlap_payload,

    // COUNT[11], COUNT[12] and COUNT[13]
    output wire [2:0]   count_add_retry_pass,
    output wire [2:0]   count_add_retry_fail,
    output wire [2:0]   count_add_retry_other
);

localparam CODE_WR        = 4'd1;
localparam STATE_IDLE     = 2'd0;
localparam STATE_COLLECT  = 2'd1;
localparam STATE_COMPARE  = 2'd2;
localparam OUTCOME_PASS   = 3'd0;
localparam OUTCOME_WRONG  = 3'd1;
localparam OUTCOME_DATA   = 3'd2;
localparam OUTCOME_NOT    = 3'd3;
localparam OUTCOME_OVER   = 3'd4;
localparam FIFO_DEPTH     = 4'd8;
localparam TIMEOUT_LIMIT  = 12'hFFF;
localparam CA_NONE        = 14'h3FFF;
localparam CRC_SETTLE     = 3'd4;

integer index;
integer slot;

// Everything below runs on the branch clock, except the gate enables at the
// end of the module. The macros have a gate of their own.
wire         branch_clock;
wire         sram_clock;

// ---------------------------------------------------------------------------
// Slot stages P5 to P7. Recording and the pending errors use P5, the compare
// uses P7, which leaves the history three cycles to read ahead after the
// stream ends.

reg  [1:0]   p5_valid_q;
reg  [1:0]   p5_two_ui_q;
reg  [1:0]   p5_write_q;
reg  [1:0]   p5_rank_q;
reg  [55:0]  p5_ca_q;
reg  [31:0]  p5_sequence_q;
reg  [1:0]   p5_dropped_q;
reg  [1:0]   p5_legal_q;
reg  [1:0]   p6_valid_q;
reg  [1:0]   p6_two_ui_q;
reg  [1:0]   p6_write_q;
reg  [1:0]   p6_rank_q;
reg  [55:0]  p6_ca_q;
reg  [31:0]  p6_sequence_q;
reg  [1:0]   p6_dropped_q;
reg  [1:0]   p6_legal_q;
reg  [1:0]   p7_valid_q;
reg  [1:0]   p7_two_ui_q;
reg  [1:0]   p7_write_q;
reg  [1:0]   p7_rank_q;
reg  [55:0]  p7_ca_q;
reg  [31:0]  p7_sequence_q;
reg  [1:0]   p7_dropped_q;
reg  [1:0]   p7_legal_q;
reg  [19:0]  p6_write_number_q;
reg  [19:0]  p7_write_number_q;

always @(posedge branch_clock) begin
    if (reset) begin
        p5_valid_q <= 2'b00;
        p6_valid_q <= 2'b00;
        p7_valid_q <= 2'b00;
    end else begin
        p5_valid_q <= {p4_slot_b_valid, p4_slot_a_valid};
        p6_valid_q <= p5_valid_q;
        p7_valid_q <= p6_valid_q;
    end
end

// The slot fields are read only with their valid bits, so they load only
// while P4, P5 or P6 holds a slot.
wire         slot_clock;

einj_clock_gate u_slot_gate (
    .clock       (branch_clock),
    .enable      (p4_slot_a_valid | p4_slot_b_valid | (|p5_valid_q) | (|p6_valid_q) | reset),
    .test_enable (scan_enable),
    .gated_clock (slot_clock)
);

always @(posedge slot_clock) begin
    p5_two_ui_q   <= {p4_slot_b_two_ui, p4_slot_a_two_ui};
    p5_write_q    <= {p4_slot_b_code == CODE_WR, p4_slot_a_code == CODE_WR};
    p5_rank_q     <= {p4_slot_b_rank, p4_slot_a_rank};
    p5_ca_q       <= {p4_slot_b_ca, p4_slot_a_ca};
    p5_sequence_q <= {p4_slot_b_sequence, p4_slot_a_sequence};
    p5_dropped_q  <= {p4_slot_b_dropped, p4_slot_a_dropped};
    p5_legal_q    <= {p4_slot_b_legal, p4_slot_a_legal};
    p6_two_ui_q   <= p5_two_ui_q;
    p6_write_q    <= p5_write_q;
    p6_rank_q     <= p5_rank_q;
    p6_ca_q       <= p5_ca_q;
    p6_sequence_q <= p5_sequence_q;
    p6_dropped_q  <= p5_dropped_q;
    p6_legal_q    <= p5_legal_q;
    p7_two_ui_q   <= p6_two_ui_q;
    p7_write_q    <= p6_write_q;
    p7_rank_q     <= p6_rank_q;
    p7_ca_q       <= p6_ca_q;
    p7_sequence_q <= p6_sequence_q;
    p7_dropped_q  <= p6_dropped_q;
    p7_legal_q    <= p6_legal_q;
end

wire [1:0]   p5_record;
wire [1:0]   p5_new_write;

assign p5_record    = p5_valid_q & p5_two_ui_q;
assign p5_new_write = p5_record & p5_write_q;

// ---------------------------------------------------------------------------
// Sequence and write numbers at P5. Write numbers count every WR in order, as
// the bursts arrive, so write n's burst is burst n.

reg  [15:0]  next_sequence_q;
reg  [9:0]   write_count_q;

wire [15:0]  next_sequence;
wire [9:0]   write_count;

assign next_sequence = p5_record[1] ? p5_sequence_q[31:16] + 16'd1
                     : (p5_record[0] ? p5_sequence_q[15:0] + 16'd1 : next_sequence_q);
assign write_count   = write_count_q + {9'd0, p5_new_write[0]} + {9'd0, p5_new_write[1]};

always @(posedge branch_clock) begin
    if (reset) begin
        next_sequence_q <= 16'd0;
        write_count_q   <= 10'd0;
    end else begin
        next_sequence_q <= next_sequence;
        write_count_q   <= write_count;
    end
end

// each slot's write number, for the writes of a tail
always @(posedge slot_clock) begin
    p6_write_number_q <= {write_count_q + {9'd0, p5_new_write[0]}, write_count_q};
    p7_write_number_q <= p6_write_number_q;
end

// Whether each of the last 1024 two-UI commands was a WR, whether recorded
// or not. An entry without a record takes its class from here, because the
// write store pairs replays with the expected writes in list order. The
// longest list that the register ranges allow holds about 650 commands.
// A list built from new drops takes a copy of the register in the cycle after
// its build, and its range reads the copy for as long as the list lives.
// Every carry keeps a part of the old range, whose head lies further back
// with each reissue, so the live register alone can't hold a carried range.
localparam CLASS_DEPTH = 16'd1024;

wire [19:0]  class_read_index;
wire [1:0]   class_read;
reg          list_copy_q;
reg  [15:0]  class_reference_q;

einj_retry_class #(
    .LIST_COPY   (1)
) u_class (
    .clock       (clock),
    .scan_enable (scan_enable),
    .write_valid (p5_record),
    .write_index ({p5_sequence_q[25:16], p5_sequence_q[9:0]}),
    .write_class (p5_write_q),
    .copy        (list_copy_q),
    .read_index  (class_read_index),
    .read_class  (class_read)
);

// ---------------------------------------------------------------------------
// End of the original stream: the first run of RETRY_GAP cycles without a
// command at P4 after an alert. Runs shorter than 4 would leave commands of
// the old stream in P5 to P7, so the gap is at least 4.

reg          gap_armed_q;
reg  [7:0]   idle_count_q;
reg          gap_reached_q;

wire [7:0]   gap;
wire         p4_idle;
wire         stream_end;
reg  [7:0]   idle_count;

assign gap     = (config_retry_gap < 8'd4) ? 8'd4 : config_retry_gap;
assign p4_idle = ~p4_slot_a_valid & ~p4_slot_b_valid;

// The end is a few gates from the P4 valid flops, because the command path
// uses it in the shadow loop in the same cycle.
assign stream_end = gap_armed_q & gap_reached_q & p4_idle;

always @(*) begin
    if (alert_fall & (~gap_armed_q | stream_end)) begin
        idle_count = 8'd0;
    end else if (~p4_idle) begin
        idle_count = 8'd0;
    end else if (idle_count_q != 8'hFF) begin
        idle_count = idle_count_q + 8'd1;
    end else begin
        idle_count = idle_count_q;
    end
end

always @(posedge branch_clock) begin
    if (reset) begin
        gap_armed_q   <= 1'b0;
        idle_count_q  <= 8'd0;
        gap_reached_q <= 1'b0;
    end else begin
        gap_armed_q   <= (gap_armed_q & ~stream_end) | alert_fall;
        idle_count_q  <= idle_count;
        gap_reached_q <= idle_count >= gap - 8'd1;
    end
end

assign retry_stream_end = stream_end;

// ---------------------------------------------------------------------------
// Check state

reg  [1:0]   state_q;
reg          overlapped_q;
reg          spoiled_q;

wire         comparing;
wire         recording;
wire         close;
wire [2:0]   outcome;
wire         carry;
wire         build;
wire         data_found;
wire         data_decides;
wire         wrong_decides;
wire         list_complete;

assign comparing = state_q == STATE_COMPARE;
assign recording = config_retry_enable & ~comparing;

// ---------------------------------------------------------------------------
// Command history, even and odd sequence numbers in two macros. The record
// holds the sequence, both UIs of CA, the rank and whether it is a WR.

reg  [1:0]   history_access_q;
reg  [1:0]   history_write_q;
reg  [15:0]  history_address_q;
reg  [127:0] history_data_q;
reg  [15:0]  last_recorded_q;
reg  [9:0]   window_count_q;

wire [63:0]  record_a;
wire [63:0]  record_b;
wire [127:0] history_read_data;
wire [1:0]   record_even;
wire [1:0]   record_odd;
wire [9:0]   window_next;

assign record_a    = {18'd0, p5_write_q[0], p5_rank_q[0], p5_ca_q[27:0], p5_sequence_q[15:0]};
assign record_b    = {18'd0, p5_write_q[1], p5_rank_q[1], p5_ca_q[55:28], p5_sequence_q[31:16]};
assign record_even = p5_record & ~{p5_sequence_q[16], p5_sequence_q[0]} & {2{recording}};
assign record_odd  = p5_record & {p5_sequence_q[16], p5_sequence_q[0]} & {2{recording}};
assign window_next = window_count_q + {9'd0, p5_record[0]} + {9'd0, p5_record[1]};

// reader requests, filled in below
reg  [1:0]   read_access;
reg  [15:0]  read_address;

always @(posedge branch_clock) begin
    if (reset) begin
        history_access_q <= 2'b00;
        history_write_q  <= 2'b00;
    end else begin
        history_access_q[0] <= (|record_even) | read_access[0];
        history_access_q[1] <= (|record_odd) | read_access[1];
        history_write_q[0]  <= |record_even;
        history_write_q[1]  <= |record_odd;
    end
end

always @(posedge branch_clock) begin
    if (|record_even) begin
        history_address_q[7:0] <= record_even[1] ? p5_sequence_q[24:17] : p5_sequence_q[8:1];
    end else if (read_access[0]) begin
        history_address_q[7:0] <= read_address[7:0];
    end
    if (|record_odd) begin
        history_address_q[15:8] <= record_odd[1] ? p5_sequence_q[24:17] : p5_sequence_q[8:1];
    end else if (read_access[1]) begin
        history_address_q[15:8] <= read_address[15:8];
    end
end

// record data only moves when a command is recorded
wire         record_clock;

einj_clock_gate u_record_gate (
    .clock       (branch_clock),
    .enable      ((|record_even) | (|record_odd) | reset),
    .test_enable (scan_enable),
    .gated_clock (record_clock)
);

always @(posedge record_clock) begin
    if (|record_even) begin
        history_data_q[63:0] <= record_even[1] ? record_b : record_a;
    end
    if (|record_odd) begin
        history_data_q[127:64] <= record_odd[1] ? record_b : record_a;
    end
end

einj_sram_256x64 u_history0 (
    .clock        (sram_clock),
    .chip_enable  (history_access_q[0]),
    .write_enable (history_write_q[0]),
    .address      (history_address_q[7:0]),
    .write_data   (history_data_q[63:0]),
    .read_data    (history_read_data[63:0])
);

einj_sram_256x64 u_history1 (
    .clock        (sram_clock),
    .chip_enable  (history_access_q[1]),
    .write_enable (history_write_q[1]),
    .address      (history_address_q[15:8]),
    .write_data   (history_data_q[127:64]),
    .read_data    (history_read_data[127:64])
);

// The window holds the sequences recorded since recording last started, up
// to the 512 that the macros keep. It stands still while a check reads it or
// RETRY_EN is clear, because an open check still needs it, and starts again
// when recording does.
reg          window_restart_q;

always @(posedge branch_clock) begin
    if (reset) begin
        window_count_q   <= 10'd0;
        window_restart_q <= 1'b0;
    end else if (build | ~config_retry_enable) begin
        window_restart_q <= 1'b1;
    end else if (recording & (window_restart_q | (|p5_record))) begin
        window_restart_q <= 1'b0;
        if (|p5_record) begin
            last_recorded_q <= next_sequence - 16'd1;
        end
        if (window_restart_q) begin
            window_count_q <= {8'd0, p5_record[0] & p5_record[1], p5_record[0] ^ p5_record[1]};
        end else begin
            window_count_q <= (window_next > 10'd512) ? 10'd512 : window_next;
        end
    end
end

// ---------------------------------------------------------------------------
// Errors predicted since the last stream end: the first dropped command, and
// the writes whose CRC error is predicted, with their burst numbers.

reg          pending_drop_q;
reg  [15:0]  pending_drop_sequence_q;
reg  [9:0]   pending_drop_write_q;
reg  [2:0]   pending_crc_count_q;
reg  [4:0]   pending_crc_unknown_q;
reg  [63:0]  pending_crc_sequence_q;
reg  [39:0]  pending_crc_number_q;
integer      pending_slot;
reg  [3:0]   pending_crc_number_valid_q;

wire         first_drop;
wire [15:0]  first_drop_sequence;
wire [9:0]   first_drop_write;
wire         lookup_found;
wire [9:0]   lookup_number;

assign first_drop          = |(p5_valid_q & p5_dropped_q);
assign first_drop_sequence = (p5_valid_q[0] & p5_dropped_q[0]) ? next_sequence_q
                           : (p5_record[0] ? p5_sequence_q[15:0] + 16'd1 : next_sequence_q);
assign first_drop_write    = (p5_valid_q[0] & p5_dropped_q[0]) ? write_count_q
                           : write_count_q + {9'd0, p5_new_write[0]};

// The CRC errors go through their next state, because the list built at a
// stream end also takes an error that is predicted in that cycle.
reg  [2:0]   pending_crc_count;
reg  [4:0]   pending_crc_unknown;
reg  [63:0]  pending_crc_sequence;
reg  [39:0]  pending_crc_number;
reg  [3:0]   pending_crc_number_valid;

always @(*) begin
    pending_crc_count        = pending_crc_count_q;
    pending_crc_unknown      = pending_crc_unknown_q;
    pending_crc_sequence     = pending_crc_sequence_q;
    pending_crc_number       = pending_crc_number_q;
    pending_crc_number_valid = pending_crc_number_valid_q;
    pending_slot             = 0;
    if (alert_crc_error) begin
        if (pending_crc_count_q == 3'd4) begin
            pending_crc_unknown = pending_crc_unknown_q + {4'd0, ~&pending_crc_unknown_q};
        end else begin
            pending_crc_count = pending_crc_count_q + 3'd1;

            // Multi-bit writes at a computed index are unrolled here and in the
            // history reader. Yosys writes them out as a part-select with a
            // negative base, which Verilator reads as zero.
            for (pending_slot = 0; pending_slot < 4; pending_slot = pending_slot + 1) begin
                if (pending_crc_count_q[1:0] == pending_slot[1:0]) begin
                    pending_crc_sequence[16*pending_slot +: 16] = alert_crc_sequence;
                    pending_crc_number[10*pending_slot +: 10]   = lookup_number;
                    pending_crc_number_valid[pending_slot]      = lookup_found;
                end
            end
        end
    end
end

always @(posedge branch_clock) begin
    if (reset | stream_end) begin
        pending_drop_q             <= 1'b0;
        pending_crc_count_q        <= 3'd0;
        pending_crc_unknown_q      <= 5'd0;
        pending_crc_number_valid_q <= 4'd0;
    end else begin
        if (first_drop & ~pending_drop_q) begin
            pending_drop_q          <= 1'b1;
            pending_drop_sequence_q <= first_drop_sequence;
            pending_drop_write_q    <= first_drop_write;
        end
        pending_crc_count_q        <= pending_crc_count;
        pending_crc_unknown_q      <= pending_crc_unknown;
        pending_crc_number_valid_q <= pending_crc_number_valid;
    end
end

always @(posedge branch_clock) begin
    pending_crc_sequence_q <= pending_crc_sequence;
    pending_crc_number_q   <= pending_crc_number;
end

// A dropped one-UI command with no two-UI command after it leaves the range
// empty. The flag is formed a cycle ahead, which holds because P5 is empty in
// the cycle before a stream end.
reg          pending_range_empty_q;

always @(posedge branch_clock) begin
    pending_range_empty_q <= next_sequence_q == pending_drop_sequence_q;
end

// ---------------------------------------------------------------------------
// The check's expected list, in this order: CRC entries with a known sequence,
// CRC entries beyond the four kept, the range of sequences from the first
// dropped command, and a tail of dropped commands that were never recorded.

reg  [2:0]   crc_known_q;
reg  [4:0]   crc_total_q;
reg  [63:0]  crc_sequence_q;
reg  [39:0]  crc_number_q;
reg  [3:0]   crc_number_valid_q;
reg  [15:0]  range_start_q;
reg  [15:0]  range_count_q;
reg  [9:0]   range_write_start_q;
reg  [9:0]   range_write_end_q;
reg  [9:0]   range_write_count_q;
reg  [9:0]   tail_writes_q;
reg  [63:0]  run_start_q;
reg  [63:0]  run_count_q;
reg  [3:0]   run_unknown_q;
reg  [3:0]   run_taken_q;
reg  [3:0]   run_several_q;
reg  [39:0]  write_run_first_q;
reg  [39:0]  write_run_end_q;
reg  [39:0]  write_run_stored_q;
reg  [3:0]   write_run_valid_q;
reg  [9:0]   write_end_q;
reg  [15:0]  first_sequence_q;

// The tail is kept as up to four runs of sequences, each a first sequence and
// a length. Every carry keeps the runs from the carry position and adds the
// commands dropped beyond the old list as a new run. A fifth run is joined to
// the fourth, and the joined run's entries name sequence 0, as CRC entries
// beyond the four kept do.
localparam RUNS_WIDTH = 140;

/* verilator lint_off UNUSEDSIGNAL */

function automatic [15:0] run_start;
    input [RUNS_WIDTH-1:0] runs;
    input [2:0]            run;
    run_start = run[2] ? 16'd0 : runs[16*run[1:0] +: 16];
endfunction

function automatic [15:0] run_count;
    input [RUNS_WIDTH-1:0] runs;
    input [2:0]            run;
    run_count = run[2] ? 16'd0 : runs[64 + 16*run[1:0] +: 16];
endfunction

function automatic run_unknown;
    input [RUNS_WIDTH-1:0] runs;
    input [2:0]            run;
    reg   [3:0]            unknown;
    begin
        unknown     = runs[131:128];
        run_unknown = ~run[2] & unknown[run[1:0]];
    end
endfunction

// a run holds an entry, or more than one, kept as flags with the list
function automatic run_taken;
    input [RUNS_WIDTH-1:0] runs;
    input [2:0]            run;
    reg   [3:0]            taken;
    begin
        taken     = runs[135:132];
        run_taken = ~run[2] & taken[run[1:0]];
    end
endfunction

function automatic run_several;
    input [RUNS_WIDTH-1:0] runs;
    input [2:0]            run;
    reg   [3:0]            several;
    begin
        several     = runs[139:136];
        run_several = ~run[2] & several[run[1:0]];
    end
endfunction
/* verilator lint_on UNUSEDSIGNAL */

// a write number at or after another, both within 512 of each other
/* verilator lint_off UNUSEDSIGNAL */
function automatic number_reached;
    input [9:0] number;
    input [9:0] from;
    reg   [9:0] distance;
    begin
        distance       = number - from;
        number_reached = ~distance[9];
    end
endfunction
/* verilator lint_on UNUSEDSIGNAL */

// A cursor walks the list section by section. It holds what is left of the
// CRC part (and of its known entries), of the range and of the tail's current
// run, the sequences of the next range and tail entries, the tail run and the
// index of the next CRC entry. The reader and the compare each keep one, so
// neither needs position arithmetic against the section bounds.
localparam CURSOR_WIDTH = 78;

reg          settle_q;

// The cursor functions are automatic because they are called both from the
// clocked cursor updates and from the list build. A static function's inputs
// would be one variable written from two blocks, which synthesis reads as
// conflicting drivers.

// field accessors, each reading part of the cursor
/* verilator lint_off UNUSEDSIGNAL */
function automatic [2:0] cursor_known;
    input [CURSOR_WIDTH-1:0] cursor;
    cursor_known = cursor[2:0];
endfunction

function automatic [4:0] cursor_crc;
    input [CURSOR_WIDTH-1:0] cursor;
    cursor_crc = cursor[7:3];
endfunction

function automatic [15:0] cursor_range;
    input [CURSOR_WIDTH-1:0] cursor;
    cursor_range = cursor[23:8];
endfunction

function automatic [15:0] cursor_range_next;
    input [CURSOR_WIDTH-1:0] cursor;
    cursor_range_next = cursor[39:24];
endfunction

function automatic [15:0] cursor_tail;
    input [CURSOR_WIDTH-1:0] cursor;
    cursor_tail = cursor[55:40];
endfunction

function automatic [15:0] cursor_tail_next;
    input [CURSOR_WIDTH-1:0] cursor;
    cursor_tail_next = cursor[71:56];
endfunction

function automatic [2:0] cursor_index;
    input [CURSOR_WIDTH-1:0] cursor;
    cursor_index = cursor[74:72];
endfunction

function automatic [2:0] cursor_run;
    input [CURSOR_WIDTH-1:0] cursor;
    cursor_run = cursor[77:75];
endfunction

/* verilator lint_on UNUSEDSIGNAL */

function automatic [CURSOR_WIDTH-1:0] cursor_pack;
    input [2:0]  known;
    input [4:0]  crc;
    input [15:0] range;
    input [15:0] range_next;
    input [34:0] tail;
    input [2:0]  crc_index;
    cursor_pack = {tail[34:32], crc_index, tail[15:0], tail[31:16], range_next, range, crc, known};
endfunction

// Tail position as {run, length left in the run, next sequence}. A run that
// ends moves the position to the next run, whose length is 0 past the last.
function automatic [34:0] tail_position;
    input [CURSOR_WIDTH-1:0] cursor;
    tail_position = {cursor_run(cursor), cursor_tail(cursor), cursor_tail_next(cursor)};
endfunction

function automatic [34:0] tail_one;
    input [CURSOR_WIDTH-1:0] cursor;
    input [RUNS_WIDTH-1:0]   runs;
    reg   [2:0] run;
    begin
        run = cursor_run(cursor);
        if (cursor_tail(cursor) > 16'd1) begin
            tail_one = {run, cursor_tail(cursor) - 16'd1, cursor_tail_next(cursor) + 16'd1};
        end else begin
            tail_one = {run + 3'd1, run_count(runs, run + 3'd1), run_start(runs, run + 3'd1)};
        end
    end
endfunction

function automatic [34:0] tail_two;
    input [CURSOR_WIDTH-1:0] cursor;
    input [RUNS_WIDTH-1:0]   runs;
    reg   [2:0] run;
    begin
        run = cursor_run(cursor);
        if (cursor_tail(cursor) > 16'd2) begin
            tail_two = {run, cursor_tail(cursor) - 16'd2, cursor_tail_next(cursor) + 16'd2};
        end else if (cursor_tail(cursor) == 16'd2) begin
            tail_two = {run + 3'd1, run_count(runs, run + 3'd1), run_start(runs, run + 3'd1)};
        end else if (run_several(runs, run + 3'd1)) begin
            tail_two = {run + 3'd1, run_count(runs, run + 3'd1) - 16'd1, run_start(runs, run + 3'd1) + 16'd1};
        end else begin
            tail_two = {run + 3'd2, run_count(runs, run + 3'd2), run_start(runs, run + 3'd2)};
        end
    end
endfunction

// one entry on
function automatic [CURSOR_WIDTH-1:0] cursor_one;
    input [CURSOR_WIDTH-1:0] cursor;
    input [RUNS_WIDTH-1:0]   runs;
    reg   [2:0]  known;
    reg   [4:0]  crc;
    reg   [15:0] range;
    reg   [15:0] range_next;
    reg   [34:0] tail;
    begin
        known      = (cursor_known(cursor) == 3'd0) ? 3'd0 : cursor_known(cursor) - 3'd1;
        crc        = cursor_crc(cursor);
        range      = cursor_range(cursor);
        range_next = cursor_range_next(cursor);
        tail       = tail_position(cursor);
        if (crc != 5'd0) begin
            crc = crc - 5'd1;
        end else if (range != 16'd0) begin
            range      = range - 16'd1;
            range_next = range_next + 16'd1;
        end else if (cursor_tail(cursor) != 16'd0) begin
            tail = tail_one(cursor, runs);
        end
        cursor_one = cursor_pack(known, crc, range, range_next, tail, cursor_index(cursor) + 3'd1);
    end
endfunction

// two entries on, written out so that no increment follows another
function automatic [CURSOR_WIDTH-1:0] cursor_two;
    input [CURSOR_WIDTH-1:0] cursor;
    input [RUNS_WIDTH-1:0]   runs;
    reg   [2:0]  known;
    reg   [4:0]  crc;
    reg   [15:0] range;
    reg   [15:0] range_next;
    reg   [34:0] tail;
    begin
        known      = (cursor_known(cursor) <= 3'd1) ? 3'd0 : cursor_known(cursor) - 3'd2;
        crc        = cursor_crc(cursor);
        range      = cursor_range(cursor);
        range_next = cursor_range_next(cursor);
        tail       = tail_position(cursor);
        if (crc > 5'd1) begin
            crc = crc - 5'd2;
        end else if ((crc == 5'd1) & (range != 16'd0)) begin
            crc        = 5'd0;
            range      = range - 16'd1;
            range_next = range_next + 16'd1;
        end else if (crc == 5'd1) begin
            crc  = 5'd0;
            tail = tail_one(cursor, runs);
        end else if (range > 16'd1) begin
            range      = range - 16'd2;
            range_next = range_next + 16'd2;
        end else if (range == 16'd1) begin
            range      = 16'd0;
            range_next = range_next + 16'd1;
            tail       = tail_one(cursor, runs);
        end else begin
            tail = tail_two(cursor, runs);
        end
        cursor_two = cursor_pack(known, crc, range, range_next, tail, cursor_index(cursor) + 3'd2);
    end
endfunction

function automatic cursor_first_in;
    input [CURSOR_WIDTH-1:0] cursor;
    cursor_first_in = (cursor_crc(cursor) != 5'd0) | (cursor_range(cursor) != 16'd0)
                    | (cursor_tail(cursor) != 16'd0);
endfunction

function automatic cursor_second_in;
    input [CURSOR_WIDTH-1:0] cursor;
    input [RUNS_WIDTH-1:0]   runs;
    reg   [1:0] crc;
    reg   [1:0] range;
    reg   [1:0] tail;
    begin
        crc   = (cursor_crc(cursor) > 5'd1) ? 2'd2 : {1'b0, cursor_crc(cursor) != 5'd0};
        range = (cursor_range(cursor) > 16'd1) ? 2'd2 : {1'b0, cursor_range(cursor) != 16'd0};
        if (cursor_tail(cursor) > 16'd1) begin
            tail = 2'd2;
        end else if (cursor_tail(cursor) == 16'd1) begin
            tail = run_taken(runs, cursor_run(cursor) + 3'd1) ? 2'd2 : 2'd1;
        end else begin
            tail = 2'd0;
        end
        cursor_second_in = ({1'b0, crc} + {1'b0, range} + {1'b0, tail}) > 3'd1;
    end
endfunction

function automatic cursor_first_record;
    input [CURSOR_WIDTH-1:0] cursor;
    cursor_first_record = (cursor_known(cursor) != 3'd0)
                        | ((cursor_crc(cursor) == 5'd0) & (cursor_range(cursor) != 16'd0));
endfunction

function automatic cursor_second_record;
    input [CURSOR_WIDTH-1:0] cursor;
    cursor_second_record = (cursor_known(cursor) > 3'd1)
                         | ((cursor_crc(cursor) == 5'd1) & (cursor_range(cursor) != 16'd0))
                         | ((cursor_crc(cursor) == 5'd0) & (cursor_range(cursor) > 16'd1));
endfunction

function automatic cursor_first_tail;
    input [CURSOR_WIDTH-1:0] cursor;
    cursor_first_tail = (cursor_crc(cursor) == 5'd0) & (cursor_range(cursor) == 16'd0);
endfunction

function automatic cursor_second_tail;
    input [CURSOR_WIDTH-1:0] cursor;
    cursor_second_tail = ((cursor_crc(cursor) == 5'd0) & (cursor_range(cursor) <= 16'd1))
                       | ((cursor_crc(cursor) == 5'd1) & (cursor_range(cursor) == 16'd0));
endfunction

function automatic [15:0] cursor_first_sequence;
    input [CURSOR_WIDTH-1:0] cursor;
    input [63:0]             crc_sequences;
    input [RUNS_WIDTH-1:0]   runs;
    reg   [1:0]              first;
    begin
        first = cursor[73:72];
        if (cursor_known(cursor) != 3'd0) begin
            cursor_first_sequence = crc_sequences[16*first +: 16];
        end else if (cursor_crc(cursor) != 5'd0) begin
            cursor_first_sequence = 16'd0;
        end else if (cursor_range(cursor) != 16'd0) begin
            cursor_first_sequence = cursor_range_next(cursor);
        end else if (run_unknown(runs, cursor_run(cursor))) begin
            cursor_first_sequence = 16'd0;
        end else begin
            cursor_first_sequence = cursor_tail_next(cursor);
        end
    end
endfunction

function automatic [15:0] cursor_second_sequence;
    input [CURSOR_WIDTH-1:0] cursor;
    input [63:0]             crc_sequences;
    input [RUNS_WIDTH-1:0]   runs;
    reg   [1:0]              second;
    reg   [2:0]              run;
    begin
        second = cursor[73:72] + 2'd1;
        run    = cursor_run(cursor);
        if (cursor_known(cursor) > 3'd1) begin
            cursor_second_sequence = crc_sequences[16*second +: 16];
        end else if (cursor_crc(cursor) > 5'd1) begin
            cursor_second_sequence = 16'd0;
        end else if ((cursor_crc(cursor) == 5'd1) & (cursor_range(cursor) != 16'd0)) begin
            cursor_second_sequence = cursor_range_next(cursor);
        end else if ((cursor_crc(cursor) == 5'd0) & (cursor_range(cursor) > 16'd1)) begin
            cursor_second_sequence = cursor_range_next(cursor) + 16'd1;
        end else if ((cursor_crc(cursor) == 5'd0) & (cursor_range(cursor) == 16'd0)) begin
            if (cursor_tail(cursor) > 16'd1) begin
                cursor_second_sequence = run_unknown(runs, run) ? 16'd0 : cursor_tail_next(cursor) + 16'd1;
            end else begin
                cursor_second_sequence = run_unknown(runs, run + 3'd1) ? 16'd0 : run_start(runs, run + 3'd1);
            end
        end else begin
            cursor_second_sequence = run_unknown(runs, run) ? 16'd0 : cursor_tail_next(cursor);
        end
    end
endfunction

// ---------------------------------------------------------------------------
// Compare position and the facts an overlap hands on

reg  [CURSOR_WIDTH-1:0] compare_cursor_q;
reg  [9:0]   range_writes_q;
reg  [9:0]   matched_writes_q;
reg  [2:0]   tail_write_run_q;
reg  [9:0]   tail_write_number_q;
reg  [9:0]   tail_writes_matched_q;
reg  [9:0]   waited_writes_q;
reg  [9:0]   failed_waited_q;
reg  [2:0]   dropped_tail_write_run_q;
reg  [9:0]   dropped_tail_write_number_q;
reg  [9:0]   dropped_tail_writes_q;
reg  [9:0]   checked_q;
reg          dropped_seen_q;
reg  [CURSOR_WIDTH-1:0] dropped_cursor_q;
reg  [9:0]   dropped_range_writes_q;
reg          beyond_q;
reg  [15:0]  beyond_sequence_q;
reg  [15:0]  beyond_count_q;
reg  [9:0]   beyond_write_q;
reg          unrecorded_q;
reg  [15:0]  unrecorded_sequence_q;
reg          failed_q;
reg  [15:0]  failed_sequence_q;
reg  [13:0]  failed_ca_q;
reg  [9:0]   failed_writes_q;
reg          data_failed_q;
reg          data_failed_first_q;
reg  [9:0]   data_failed_index_q;
reg  [4:0]   data_failed_devices_q;
reg  [15:0]  data_failed_sequence_q;
reg  [11:0]  timeout_q;
reg          timed_out_q;
reg          unpaired_q;
reg  [9:0]   pair_limit_q;

// Every command dropped after a list was complete is numbered in a ring that
// keeps its class. A tail's entries carry consecutive numbers, from the
// list's tail start on, also across a joined run.
localparam TAIL_CLASS_DEPTH = 16'd1024;

wire [19:0]  tail_class_read_index;
wire [1:0]   tail_class_read;
reg  [15:0]  append_q;
reg  [15:0]  beyond_ordinal_q;
reg  [15:0]  compare_ordinal_q;
reg  [15:0]  dropped_ordinal_q;

// Carry: from the first dropped reissue if there was one, else from the
// compare position. A dropped reissue is always behind the position, because
// it was taken.
wire [RUNS_WIDTH-1:0]   tail_runs;
wire [CURSOR_WIDTH-1:0] carry_cursor;
wire [9:0]   carry_range_writes;
wire [2:0]   carry_tail_write_run;
wire [9:0]   carry_tail_write_number;
wire [9:0]   carry_tail_writes;
wire [2:0]   carry_known;
wire [4:0]   carry_crc;
wire [4:0]   carry_unknown;
wire [2:0]   carry_index;

assign carry_cursor       = dropped_seen_q ? dropped_cursor_q : compare_cursor_q;
assign carry_range_writes = dropped_seen_q ? dropped_range_writes_q : range_writes_q;
assign carry_tail_write_run    = dropped_seen_q ? dropped_tail_write_run_q : tail_write_run_q;
assign carry_tail_write_number = dropped_seen_q ? dropped_tail_write_number_q : tail_write_number_q;
assign carry_tail_writes       = dropped_seen_q ? dropped_tail_writes_q : tail_writes_matched_q;
assign tail_runs          = {run_several_q, run_taken_q, run_unknown_q, run_count_q, run_start_q};
assign carry_known        = cursor_known(carry_cursor);
assign carry_crc          = cursor_crc(carry_cursor);
assign carry_unknown      = carry_crc - {2'd0, carry_known};
assign carry_index        = cursor_index(carry_cursor);

wire [15:0]  carry_ordinal;
wire [15:0]  build_tail_ordinal;

assign carry_ordinal      = dropped_seen_q ? dropped_ordinal_q : compare_ordinal_q;
assign build_tail_ordinal = (carry & (cursor_tail(carry_cursor) != 16'd0)) ? carry_ordinal
                          : (beyond_q ? beyond_ordinal_q : append_q);

// new list at a stream end: carried CRC entries, then the pending ones
reg  [2:0]   build_known;
reg  [4:0]   build_total;
reg  [63:0]  build_sequence;
reg  [39:0]  build_number;
reg  [3:0]   build_number_valid;
reg  [15:0]  build_range_start;
reg  [15:0]  build_range_count;
reg  [9:0]   build_range_write_start;
reg  [9:0]   build_range_write_end;
reg  [RUNS_WIDTH-1:0] build_runs;
reg  [9:0]   build_range_write_count;
reg  [9:0]   build_tail_writes;
reg  [39:0]  build_write_first;
reg  [39:0]  build_write_end;
reg  [39:0]  build_write_stored;
reg  [3:0]   build_write_valid;
reg  [3:0]   source;
reg  [3:0]   extra;
reg  [6:0]   crc_sum;
reg  [2:0]   run_source;
reg          run_free;
reg          write_run_free;
reg  [9:0]   new_writes;
reg  [9:0]   new_stored;

wire [9:0]   stored_from;

always @(*) begin
    build_sequence          = 64'd0;
    build_number            = 40'd0;
    build_number_valid      = 4'd0;
    build_known             = 3'd0;
    build_total             = 5'd0;
    build_range_start       = 16'd0;
    build_range_count       = 16'd0;
    build_range_write_start = 10'd0;
    build_range_write_end   = 10'd0;
    build_runs              = {RUNS_WIDTH{1'b0}};
    build_tail_writes       = 10'd0;
    build_range_write_count = 10'd0;
    build_write_first       = 40'd0;
    build_write_end         = 40'd0;
    build_write_stored      = 40'd0;
    build_write_valid       = 4'd0;
    source                  = 4'd0;
    extra                   = 4'd0;
    crc_sum                 = 7'd0;
    run_source              = 3'd0;
    run_free                = 1'b0;
    write_run_free          = 1'b0;
    new_writes              = 10'd0;
    new_stored              = 10'd0;
    index                   = 0;
    if (carry) begin
        // carried known entries, shifted to the front
        for (index = 0; index < 4; index = index + 1) begin
            source = index[3:0] + {1'b0, carry_index};
            if (index < carry_known) begin
                build_sequence[16*index +: 16]  = crc_sequence_q[16*source[1:0] +: 16];
                build_number[10*index +: 10]    = crc_number_q[10*source[1:0] +: 10];
                build_number_valid[index]       = crc_number_valid_q[source[1:0]];
            end
        end

        // pending entries follow when nothing unknown comes before them
        if (carry_unknown == 5'd0) begin
            for (index = 0; index < 4; index = index + 1) begin
                source = index[3:0] - {1'b0, carry_known};
                if ((index >= carry_known) & (source < {1'b0, pending_crc_count})) begin
                    build_sequence[16*index +: 16] = pending_crc_sequence[16*source[1:0] +: 16];
                    build_number[10*index +: 10]   = pending_crc_number[10*source[1:0] +: 10];
                    build_number_valid[index]      = pending_crc_number_valid[source[1:0]];
                end
            end
            build_known = ({1'b0, carry_known} + {1'b0, pending_crc_count} > 4'd4) ? 3'd4
                        : carry_known + pending_crc_count;
            extra       = {1'b0, carry_known} + {1'b0, pending_crc_count} - {1'b0, build_known};
        end else begin
            build_known = carry_known;
            extra       = {1'b0, pending_crc_count};
        end
        crc_sum     = {4'd0, build_known} + {2'd0, carry_unknown} + {3'd0, extra} + {2'd0, pending_crc_unknown};
        build_total = (crc_sum[6:5] != 2'd0) ? 5'd31 : crc_sum[4:0];

        build_range_start       = cursor_range_next(carry_cursor);
        build_range_count       = cursor_range(carry_cursor);
        build_range_write_start = range_write_start_q + carry_range_writes;
        build_range_write_end   = range_write_end_q;

        // tail runs from the carry position, the current one as far as it is left
        for (index = 0; index < 4; index = index + 1) begin
            run_source = cursor_run(carry_cursor) + index[2:0];
            if (index == 0) begin
                build_runs[16*index +: 16]      = cursor_tail_next(carry_cursor);
                build_runs[64 + 16*index +: 16] = cursor_tail(carry_cursor);
            end else begin
                build_runs[16*index +: 16]      = run_start(tail_runs, run_source);
                build_runs[64 + 16*index +: 16] = run_count(tail_runs, run_source);
            end
            build_runs[128 + index] = run_unknown(tail_runs, run_source);
            if ((build_runs[64 + 16*index +: 16] == 16'd0) & ~run_free) begin
                run_free = 1'b1;
                if (beyond_q) begin
                    build_runs[16*index +: 16]      = beyond_sequence_q;
                    build_runs[64 + 16*index +: 16] = beyond_count_q;
                    build_runs[128 + index]         = 1'b0;
                end
            end
        end

        // then the commands dropped beyond the old list, which join the fourth
        // run when all four are taken (the tail then starts at run 0)
        if (beyond_q & ~run_free) begin
            build_runs[112 +: 16] = run_count_q[63:48] + beyond_count_q;
            build_runs[131]       = 1'b1;
        end

        // Tail writes as runs of write numbers: from the carry position's write
        // in its run, then the runs after it
        for (index = 0; index < 4; index = index + 1) begin
            run_source = carry_tail_write_run + index[2:0];
            if (~run_source[2] & write_run_valid_q[run_source[1:0]]) begin
                build_write_valid[index]         = 1'b1;
                build_write_first[10*index +: 10] = (index == 0) ? carry_tail_write_number
                                                  : write_run_first_q[10*run_source[1:0] +: 10];
                build_write_end[10*index +: 10]   = write_run_end_q[10*run_source[1:0] +: 10];
                build_write_stored[10*index +: 10] = ((index == 0) & number_reached(carry_tail_write_number,
                                                        write_run_stored_q[10*run_source[1:0] +: 10]))
                                                   ? carry_tail_write_number
                                                   : write_run_stored_q[10*run_source[1:0] +: 10];
            end
        end

        // The beyond writes whose first half arrived by this cycle were replays
        // and have no stored copy. A fifth run joins the fourth with none stored.
        new_writes = beyond_q ? write_count_q - beyond_write_q : 10'd0;
        if (number_reached(beyond_write_q, stored_from)) begin
            new_stored = beyond_write_q;
        end else if (number_reached(stored_from, write_count_q)) begin
            new_stored = write_count_q;
        end else begin
            new_stored = stored_from;
        end
        for (index = 0; index < 4; index = index + 1) begin
            if (~build_write_valid[index] & ~write_run_free) begin
                write_run_free = 1'b1;
                if (new_writes != 10'd0) begin
                    build_write_valid[index]          = 1'b1;
                    build_write_first[10*index +: 10]  = beyond_write_q;
                    build_write_end[10*index +: 10]    = write_count_q;
                    build_write_stored[10*index +: 10] = new_stored;
                end
            end
        end
        if ((new_writes != 10'd0) & ~write_run_free) begin
            build_write_end[30 +: 10]    = write_run_end_q[30 +: 10] + new_writes;
            build_write_stored[30 +: 10] = write_run_end_q[30 +: 10] + new_writes;
        end
        build_tail_writes       = tail_writes_q - carry_tail_writes + new_writes;
        build_range_write_count = range_write_count_q - carry_range_writes;
    end else begin
        build_sequence     = pending_crc_sequence;
        build_number       = pending_crc_number;
        build_number_valid = pending_crc_number_valid;
        build_known        = pending_crc_count;
        crc_sum            = {4'd0, pending_crc_count} + {2'd0, pending_crc_unknown};
        build_total        = (crc_sum[6:5] != 2'd0) ? 5'd31 : crc_sum[4:0];
        if (pending_drop_q) begin
            build_range_start       = pending_drop_sequence_q;
            build_range_count       = next_sequence_q - pending_drop_sequence_q;
            build_range_write_start = pending_drop_write_q;
        end else begin
            build_range_start       = next_sequence_q;
            build_range_count       = 16'd0;
            build_range_write_start = write_count_q;
        end
        build_range_write_end   = write_count_q;
        build_range_write_count = pending_drop_q ? write_count_q - pending_drop_write_q : 10'd0;
    end
end

// a check with nothing to compare, also after an overlap that carries nothing
wire         nothing_predicted;

assign nothing_predicted = (carry ? ~cursor_first_in(carry_cursor) & ~beyond_q
                                   : ~pending_drop_q | pending_range_empty_q)
                         & (pending_crc_count == 3'd0) & (pending_crc_unknown == 5'd0);


// ---------------------------------------------------------------------------
// State transitions

wire         open_check;
wire         overlap_end;

assign open_check  = alert_fall & config_retry_enable & (state_q == STATE_IDLE);
assign overlap_end = stream_end & comparing;
assign carry       = overlap_end;
assign build       = stream_end & ((state_q == STATE_COLLECT) | (comparing & overlapped_q));

always @(posedge branch_clock) begin
    if (reset) begin
        state_q      <= STATE_IDLE;
        overlapped_q <= 1'b0;
        spoiled_q    <= 1'b0;
    end else begin
        if (build) begin
            state_q <= STATE_COMPARE;
        end else if (close & (overlapped_q | (alert_fall & config_retry_enable))) begin
            state_q <= STATE_COLLECT;
        end else if (close) begin
            state_q <= STATE_IDLE;
        end else if (open_check) begin
            state_q <= STATE_COLLECT;
        end

        // an alert in a compare, or in its stream-end cycle, overlaps it
        if (build) begin
            overlapped_q <= alert_fall;
        end else if (close) begin
            overlapped_q <= 1'b0;
        end else if (comparing & alert_fall) begin
            overlapped_q <= 1'b1;
        end

        // an error predicted while comparing keeps the check from passing
        if (build | close) begin
            spoiled_q <= 1'b0;
        end else if (comparing & ((|(p7_valid_q & p7_dropped_q)) | alert_crc_error)) begin
            spoiled_q <= 1'b1;
        end
    end
end

always @(posedge branch_clock) begin
    if (build) begin
        crc_known_q         <= build_known;
        crc_total_q         <= build_total;
        crc_sequence_q      <= build_sequence;
        crc_number_q        <= build_number;
        crc_number_valid_q  <= build_number_valid;
        range_start_q       <= build_range_start;
        range_count_q       <= build_range_count;
        range_write_start_q <= build_range_write_start;
        range_write_end_q   <= build_range_write_end;
        range_write_count_q <= build_range_write_count;
        tail_writes_q       <= build_tail_writes;
        run_start_q         <= build_runs[63:0];
        run_count_q         <= build_runs[127:64];
        run_unknown_q       <= build_runs[131:128];
        run_taken_q         <= {build_runs[112 +: 16] != 16'd0, build_runs[96 +: 16] != 16'd0,
                                build_runs[80 +: 16] != 16'd0, build_runs[64 +: 16] != 16'd0};
        run_several_q       <= {build_runs[112 +: 16] > 16'd1, build_runs[96 +: 16] > 16'd1,
                                build_runs[80 +: 16] > 16'd1, build_runs[64 +: 16] > 16'd1};
        write_run_first_q   <= build_write_first;
        write_run_end_q     <= build_write_end;
        write_run_stored_q  <= build_write_stored;
        write_run_valid_q   <= build_write_valid;
        write_end_q         <= write_count_q;
    end
end

assign retry_check_open = state_q != STATE_IDLE;

// The class copy is taken a cycle after a build from new drops. P5 is empty
// in the build cycle and the one after it, so the copy holds every class of
// the range.
always @(posedge branch_clock) begin
    if (reset) begin
        list_copy_q <= 1'b0;
    end else begin
        list_copy_q <= build & ~carry;
    end
end

always @(posedge branch_clock) begin
    if (reset) begin
        class_reference_q <= 16'd0;
    end else if (build & ~carry) begin
        class_reference_q <= next_sequence_q;
    end
end

// ---------------------------------------------------------------------------
// History reader: up to two entries a cycle in list order, into a FIFO of
// eight. Entries that have no record pass as markers.

reg  [CURSOR_WIDTH-1:0] read_cursor_q;
reg  [1:0]   stage1_valid_q;
reg  [1:0]   stage1_marker_q;
reg  [1:0]   stage1_macro_q;
reg  [31:0]  stage1_sequence_q;
reg  [1:0]   stage2_valid_q;
reg  [1:0]   stage2_marker_q;
reg  [1:0]   stage2_macro_q;
reg  [31:0]  stage2_sequence_q;
reg  [15:0]  read_ordinal_q;
reg  [1:0]   stage1_tail_q;
reg  [31:0]  stage1_ordinal_q;
reg  [3:0]   stage2_class_q;
reg  [29:0]  fifo_q [0:7];
reg  [2:0]   fifo_read_q;
reg  [2:0]   fifo_write_q;
reg  [3:0]   fifo_count_q;

wire [CURSOR_WIDTH-1:0] read_cursor;
wire         first_in_list;
wire         second_in_list;
wire         first_record;
wire         second_record;
wire [15:0]  first_sequence;
wire [15:0]  second_sequence;
wire [3:0]   in_flight;
wire         read_room;
wire         read_room_single;
wire         take_first;
wire         take_second;
wire [1:0]   consumed;

assign read_cursor     = read_cursor_q;
assign first_in_list   = cursor_first_in(read_cursor);
assign second_in_list  = cursor_second_in(read_cursor, tail_runs);
assign first_record    = cursor_first_record(read_cursor);
assign second_record   = cursor_second_record(read_cursor);
assign first_sequence  = cursor_first_sequence(read_cursor, crc_sequence_q, tail_runs);
assign second_sequence = cursor_second_sequence(read_cursor, crc_sequence_q, tail_runs);
assign in_flight       = {2'd0, stage1_valid_q[0]} + {2'd0, stage1_valid_q[1]}
                       + {2'd0, stage2_valid_q[0]} + {2'd0, stage2_valid_q[1]};
assign read_room        = fifo_count_q + in_flight <= FIFO_DEPTH - 4'd2;
assign read_room_single = fifo_count_q + in_flight <= FIFO_DEPTH - 4'd1;

// Two records a cycle only from different macros. A read in a build cycle is
// dropped with the stage valids, which keeps the build off this path. A single
// entry is taken when only one place is free, because waiting for two would
// leave the compare one entry short two cycles later.
assign take_first  = comparing & read_room_single & first_in_list;
assign take_second = take_first & read_room & second_in_list
                   & ~(first_record & second_record & (first_sequence[0] == second_sequence[0]));

always @(*) begin
    read_access  = 2'b00;
    read_address = 16'd0;
    if (take_first & first_record) begin
        read_access[first_sequence[0]] = 1'b1;
        if (first_sequence[0]) begin
            read_address[15:8] = first_sequence[8:1];
        end else begin
            read_address[7:0] = first_sequence[8:1];
        end
    end
    if (take_second & second_record) begin
        read_access[second_sequence[0]] = 1'b1;
        if (second_sequence[0]) begin
            read_address[15:8] = second_sequence[8:1];
        end else begin
            read_address[7:0] = second_sequence[8:1];
        end
    end
end

always @(posedge branch_clock) begin
    if (reset | build | ~comparing) begin
        stage1_valid_q  <= 2'b00;
        stage2_valid_q  <= 2'b00;
    end else begin
        stage1_valid_q  <= {take_second, take_first};
        stage2_valid_q  <= stage1_valid_q;
    end
end

// Both cursors are loaded with the list in the cycle that builds it, from the
// same logic as the list, so that the reader can start in the next cycle.
wire [CURSOR_WIDTH-1:0] build_cursor;

assign build_cursor = cursor_pack(build_known, build_total, build_range_count, build_range_start,
                                  {3'd0, build_runs[79:64], build_runs[15:0]}, 3'd0);

always @(posedge branch_clock) begin
    if (build) begin
        read_cursor_q <= build_cursor;
    end else if (take_second) begin
        read_cursor_q <= cursor_two(read_cursor, tail_runs);
    end else if (take_first) begin
        read_cursor_q <= cursor_one(read_cursor, tail_runs);
    end else begin
        read_cursor_q <= read_cursor;
    end
end

// tail numbers of the entries read
wire         first_tail;
wire         second_tail;

assign first_tail  = cursor_first_tail(read_cursor);
assign second_tail = cursor_second_tail(read_cursor);

always @(posedge branch_clock) begin
    if (build) begin
        read_ordinal_q <= build_tail_ordinal;
    end else begin
        read_ordinal_q <= read_ordinal_q + {15'd0, take_first & first_tail} + {15'd0, take_second & second_tail};
    end
end

// Class of each entry read, kept while its command is still in the ring or
// in the class copy of its list. A number older than the ring or a sequence
// more than 1024 before the list's build has no class.
genvar class_slot;
generate
    for (class_slot = 0; class_slot < 2; class_slot = class_slot + 1) begin : g_class
        wire [15:0] ordinal;
        wire [15:0] sequence_number;
        wire [15:0] age;
        wire [15:0] distance;

        assign ordinal         = stage1_ordinal_q[16*class_slot +: 16];
        assign sequence_number = stage1_sequence_q[16*class_slot +: 16];
        assign age             = append_q - ordinal;
        assign distance        = class_reference_q - sequence_number;

        assign tail_class_read_index[10*class_slot +: 10] = ordinal[9:0];
        assign class_read_index[10*class_slot +: 10]      = sequence_number[9:0];

        always @(posedge branch_clock) begin
            if (stage1_tail_q[class_slot]) begin
                stage2_class_q[2*class_slot]     <= tail_class_read[class_slot];
                stage2_class_q[2*class_slot + 1] <= (age != 16'd0) & (age <= TAIL_CLASS_DEPTH);
            end else begin
                stage2_class_q[2*class_slot]     <= class_read[class_slot];
                stage2_class_q[2*class_slot + 1] <= (distance != 16'd0) & (distance <= CLASS_DEPTH);
            end
        end
    end
endgenerate

always @(posedge branch_clock) begin
    stage1_tail_q     <= {second_tail, first_tail};
    stage1_ordinal_q  <= {read_ordinal_q + {15'd0, first_tail}, read_ordinal_q};
    stage1_marker_q   <= {~second_record, ~first_record};
    stage1_macro_q    <= {second_sequence[0], first_sequence[0]};
    stage1_sequence_q <= {second_sequence, first_sequence};
    stage2_marker_q   <= stage1_marker_q;
    stage2_macro_q    <= stage1_macro_q;
    stage2_sequence_q <= stage1_sequence_q;
end

// A record counts when it carries the expected sequence and lies in the window.
// An entry without one carries its class where the CA would be.
reg  [29:0]  returned [0:1];
reg  [44:0]  returned_record;
reg  [15:0]  returned_age;

always @(*) begin
    for (slot = 0; slot < 2; slot = slot + 1) begin
        returned_record = history_read_data[64*stage2_macro_q[slot] +: 45];
        returned_age    = last_recorded_q - stage2_sequence_q[16*slot +: 16];
        returned[slot]  = {returned_record[43:16], returned_record[44], 1'b0};
        if (~stage2_marker_q[slot] & (returned_record[15:0] == stage2_sequence_q[16*slot +: 16])
            & (returned_age < {6'd0, window_count_q})) begin
            returned[slot][0] = 1'b1;
        end else begin
            returned[slot][2:1] = stage2_class_q[2*slot +: 2];
        end
    end
end

always @(posedge branch_clock) begin
    if (stage2_valid_q[0]) begin
        fifo_q[fifo_write_q] <= returned[0];
    end
    if (stage2_valid_q[1]) begin
        fifo_q[fifo_write_q + {2'd0, stage2_valid_q[0]}] <= returned[1];
    end
end

always @(posedge branch_clock) begin
    if (reset | build | ~comparing) begin
        fifo_read_q  <= 3'd0;
        fifo_write_q <= 3'd0;
        fifo_count_q <= 4'd0;
    end else begin
        fifo_write_q <= fifo_write_q + {2'd0, stage2_valid_q[0]} + {2'd0, stage2_valid_q[1]};
        fifo_read_q  <= fifo_read_q + {1'b0, consumed};
        fifo_count_q <= fifo_count_q + {3'd0, stage2_valid_q[0]} + {3'd0, stage2_valid_q[1]} - {2'd0, consumed};
    end
end

// The two entries at the read pointer are kept in registers. The next ones are
// read from the FIFO, or from its inputs in this cycle, for every possible
// advance, so the compare result only selects among them.
reg  [29:0]  head_q;
reg  [29:0]  second_q;

wire [2:0]   fifo_write_second;
wire [119:0] fifo_ahead;

assign fifo_write_second = fifo_write_q + {2'd0, stage2_valid_q[0]};

genvar ahead;
generate
    for (ahead = 0; ahead < 4; ahead = ahead + 1) begin : g_ahead
        wire [2:0] slot_read;

        assign slot_read = fifo_read_q + ahead[2:0];
        assign fifo_ahead[30*ahead +: 30] = (stage2_valid_q[1] & (slot_read == fifo_write_second)) ? returned[1]
                                          : ((stage2_valid_q[0] & (slot_read == fifo_write_q)) ? returned[0]
                                          : fifo_q[slot_read]);
    end
endgenerate

always @(posedge branch_clock) begin
    head_q   <= consumed[1] ? fifo_ahead[60 +: 30] : (consumed[0] ? fifo_ahead[30 +: 30] : fifo_ahead[0 +: 30]);
    second_q <= consumed[1] ? fifo_ahead[90 +: 30] : (consumed[0] ? fifo_ahead[60 +: 30] : fifo_ahead[30 +: 30]);
end

// ---------------------------------------------------------------------------
// Compare at P7. In the CRC part only WRs are compared, because the retry of
// a write may have to open its bank again; elsewhere every two-UI command.
// An entry without a record takes any command of its class.


// the list's first sequence, for the PASS and OVERLAP payloads
wire [15:0]  list_first_sequence;

assign list_first_sequence = ~settle_q ? first_sequence_q
                           : ((crc_known_q != 3'd0) ? crc_sequence_q[15:0]
                           : ((range_count_q != 16'd0) ? range_start_q
                           : ((run_count_q[15:0] != 16'd0) & ~run_unknown_q[0] ? run_start_q[15:0] : 16'd0)));

wire [29:0]  head;
wire [29:0]  second;
wire         head_ready;
wire         second_ready;
wire [CURSOR_WIDTH-1:0] compare_one;
wire [CURSOR_WIDTH-1:0] compare_two;
wire         a_entry_crc;
wire         a_in_range;
wire         a_considered;
wire         a_match;
wire         a_ok;
wire         b_use_second;
wire         b_marker;
wire         b_entry_crc;
wire         b_in_list;
wire         b_in_range;
wire         b_considered;
wire         b_match_head;
wire         b_match_second;
wire         b_ok;
wire         a_take;
wire         b_take;
wire         a_fail;
wire         b_fail;
wire         list_done;
wire         compare_live;
wire [15:0]  a_sequence;
wire [15:0]  second_entry_sequence;
wire [15:0]  b_sequence;

assign head            = head_q;
assign second          = second_q;
assign head_ready      = fifo_count_q != 4'd0;
assign second_ready    = fifo_count_q > 4'd1;
assign compare_one     = cursor_one(compare_cursor_q, tail_runs);
assign compare_two     = cursor_two(compare_cursor_q, tail_runs);
assign list_done       = ~cursor_first_in(compare_cursor_q);
// No term for the build here: P7 is empty in a stream-end cycle, because the
// three P4 cycles before it were idle.
assign compare_live    = comparing & ~failed_q;

assign a_entry_crc  = cursor_crc(compare_cursor_q) != 5'd0;
assign a_in_range   = cursor_range(compare_cursor_q) != 16'd0;
assign a_considered = compare_live & p7_valid_q[0] & ~list_done
                    & (a_entry_crc ? p7_write_q[0] : p7_two_ui_q[0]);
assign a_match      = ~head[0] | (head[29:1] == {p7_ca_q[27:0], p7_rank_q[0]});
assign a_ok         = head_ready & a_match & (p7_legal_q[0] | p7_dropped_q[0]);
assign a_take       = a_considered & a_ok;
assign a_fail       = a_considered & ~a_ok;

// slot B against both candidates, selected by slot A's result
assign b_match_head   = ~head[0] | (head[29:1] == {p7_ca_q[55:28], p7_rank_q[1]});
assign b_match_second = ~second[0] | (second[29:1] == {p7_ca_q[55:28], p7_rank_q[1]});

assign b_use_second = a_take;
assign b_marker     = b_use_second ? ~second[0] : ~head[0];
assign b_entry_crc  = b_use_second ? (cursor_crc(compare_cursor_q) > 5'd1) : a_entry_crc;
assign b_in_list    = b_use_second ? cursor_second_in(compare_cursor_q, tail_runs) : ~list_done;
assign b_in_range   = b_use_second ? cursor_range(compare_one) != 16'd0 : a_in_range;
assign b_considered = compare_live & ~a_fail & p7_valid_q[1] & b_in_list
                    & (b_entry_crc ? p7_write_q[1] : p7_two_ui_q[1]);
assign b_ok         = (b_use_second ? second_ready & b_match_second : head_ready & b_match_head)
                    & (p7_legal_q[1] | p7_dropped_q[1]);
assign b_take       = b_considered & b_ok;
assign b_fail       = b_considered & ~b_ok;

assign consumed              = {1'b0, a_take} + {1'b0, b_take};
assign a_sequence            = cursor_first_sequence(compare_cursor_q, crc_sequence_q, tail_runs);
assign second_entry_sequence = cursor_second_sequence(compare_cursor_q, crc_sequence_q, tail_runs);
assign b_sequence            = b_use_second ? second_entry_sequence : a_sequence;

// writes that the data compare counts: every matched WR, in list order. In
// the CRC part only WRs are considered. The range and tail cursors step with
// the entries that stand for a WR, so a carry hands on the right writes.
wire         a_entry_write;
wire         b_entry_write;
wire         a_write_entry;
wire         b_write_entry;
wire         a_range_write;
wire         b_range_write;
wire         a_tail_write;
wire         b_tail_write;
wire         a_unrecorded;
wire         b_unrecorded;

// An entry without a record taken by the other class, or with no class kept,
// ends the pairing of replays with stored copies. The replays of WRs matched
// before it are still compared.
wire [2:0]   b_class;
wire         a_unpair;
wire         b_unpair;
wire         a_tail_take;
wire         b_tail_take;

assign b_class       = b_use_second ? second[2:0] : head[2:0];
assign a_entry_write = (head[0] | ~head[2]) ? p7_write_q[0] : head[1];
assign b_entry_write = (b_class[0] | ~b_class[2]) ? p7_write_q[1] : b_class[1];
assign a_range_write = a_take & ~a_entry_crc & a_in_range & a_entry_write;
assign b_range_write = b_take & ~b_entry_crc & b_in_range & b_entry_write;
assign a_write_entry = a_take & p7_write_q[0];
assign b_write_entry = b_take & p7_write_q[1];
assign a_tail_write  = a_take & ~a_entry_crc & ~a_in_range & a_entry_write;
assign b_tail_write  = b_take & ~b_entry_crc & ~b_in_range & b_entry_write;
assign a_unrecorded  = a_take & ~head[0];
assign b_unrecorded  = b_take & b_marker;

assign a_unpair    = a_take & ~head[0] & ~a_entry_crc & (~head[2] | (head[1] ^ p7_write_q[0]));
assign b_unpair    = b_take & ~b_class[0] & ~b_entry_crc & (~b_class[2] | (b_class[1] ^ p7_write_q[1]));
assign a_tail_take = a_take & ~a_entry_crc & ~a_in_range;
assign b_tail_take = b_take & ~b_entry_crc & ~b_in_range;

// a dropped reissue, matched or beyond the list
wire         a_dropped_take;
wire         b_dropped_take;
wire         a_beyond;
wire         b_beyond;

assign a_dropped_take = a_take & p7_dropped_q[0];
assign b_dropped_take = b_take & p7_dropped_q[1];
assign a_beyond       = compare_live & p7_valid_q[0] & p7_two_ui_q[0] & p7_dropped_q[0] & list_done;
assign b_beyond       = compare_live & p7_valid_q[1] & p7_two_ui_q[1] & p7_dropped_q[1]
                      & ~b_in_list & ~a_fail;

// Counters advance by 0, 1 or 2. Each sum is formed ahead of the compare
// result, which then only selects.
wire [9:0]   range_writes_one;
wire [9:0]   range_writes_two;
wire [9:0]   matched_writes_one;
wire [9:0]   matched_writes_two;
wire [9:0]   checked_one;
wire [9:0]   checked_two;
wire [1:0]   range_write_count;
wire [1:0]   write_entry_count;

assign range_writes_one   = range_writes_q + 10'd1;
assign range_writes_two   = range_writes_q + 10'd2;
assign matched_writes_one = matched_writes_q + 10'd1;
assign matched_writes_two = matched_writes_q + 10'd2;
assign checked_one        = checked_q + 10'd1;
assign checked_two        = checked_q + 10'd2;
assign range_write_count  = {1'b0, a_range_write} + {1'b0, b_range_write};
assign write_entry_count  = {1'b0, a_write_entry} + {1'b0, b_write_entry};

function automatic [9:0] advance_count;
    input [1:0] count;
    input [9:0] zero;
    input [9:0] one;
    input [9:0] two;
    begin
        advance_count = count[1] ? two : (count[0] ? one : zero);
    end
endfunction

// data results from the write store
wire [9:0]   data_done;
wire         data_fail;
wire         data_fail_first;
wire [9:0]   data_fail_index;
wire [4:0]   data_fail_devices;
wire [15:0]  data_fail_sequence;
wire         data_skipped;
wire         data_fail_paired;

assign data_fail_paired = data_fail & (~unpaired_q | (data_fail_index < pair_limit_q));

wire [9:0]   range_writes_next;
wire [9:0]   matched_writes_next;
wire [9:0]   checked_next;
wire [CURSOR_WIDTH-1:0] compare_next;

assign range_writes_next   = advance_count(range_write_count, range_writes_q, range_writes_one, range_writes_two);
assign matched_writes_next = advance_count(write_entry_count, matched_writes_q, matched_writes_one, matched_writes_two);

// The next tail write's run and number, one and two tail writes on
function automatic [9:0] run_field_first;
    input [39:0] run_first;
    input [2:0]  run;
    run_field_first = run[2] ? 10'd0 : run_first[10*run[1:0] +: 10];
endfunction

function automatic [12:0] write_step;
    input [2:0]  run;
    input [9:0]  number;
    input [39:0] run_first;
    input [39:0] run_end;
    reg   [2:0]  next_run;
    begin
        next_run = run + 3'd1;
        if (number + 10'd1 != (run[2] ? 10'd0 : run_end[10*run[1:0] +: 10])) begin
            write_step = {run, number + 10'd1};
        end else begin
            write_step = {next_run, next_run[2] ? 10'd0 : run_first[10*next_run[1:0] +: 10]};
        end
    end
endfunction

function automatic [12:0] write_step_two;
    input [2:0]  run;
    input [9:0]  number;
    input [39:0] run_first;
    input [39:0] run_end;
    reg   [2:0]  next_run;
    reg   [9:0]  run_end_now;
    reg   [9:0]  next_first;
    reg   [9:0]  next_end;
    begin
        next_run    = run + 3'd1;
        run_end_now = run[2] ? 10'd0 : run_end[10*run[1:0] +: 10];
        next_first  = next_run[2] ? 10'd0 : run_first[10*next_run[1:0] +: 10];
        next_end    = next_run[2] ? 10'd0 : run_end[10*next_run[1:0] +: 10];
        if ((number + 10'd1 != run_end_now) & (number + 10'd2 != run_end_now)) begin
            write_step_two = {run, number + 10'd2};
        end else if (number + 10'd2 == run_end_now) begin
            write_step_two = {next_run, next_first};
        end else if (next_first + 10'd1 != next_end) begin
            write_step_two = {next_run, next_first + 10'd1};
        end else begin
            write_step_two = {run + 3'd2, run_field_first(run_first, run + 3'd2)};
        end
    end
endfunction

wire [12:0]  tail_write_one;
wire [12:0]  tail_write_two;
wire [1:0]   tail_write_count;

assign tail_write_one   = write_step(tail_write_run_q, tail_write_number_q, write_run_first_q, write_run_end_q);
assign tail_write_two   = write_step_two(tail_write_run_q, tail_write_number_q, write_run_first_q, write_run_end_q);
assign tail_write_count = {1'b0, a_tail_write} + {1'b0, b_tail_write};

// The close waits for the replays of every matched write but a tail write
// without a stored copy. The cursor gives the stored copy of the next two
// tail writes.
function automatic tail_write_stored;
    input [2:0]  run;
    input [9:0]  number;
    input [39:0] run_stored;
    input [9:0]  end_number;
    reg   [9:0]  age;
    begin
        age               = end_number - number;
        tail_write_stored = ~run[2] & number_reached(number, run_stored[10*run[1:0] +: 10]) & (age <= 10'd128);
    end
endfunction

wire         tail_write_now_stored;
wire         tail_write_one_stored;
wire         a_waited;
wire         b_waited;
wire [9:0]   waited_writes_next;

assign tail_write_now_stored = tail_write_stored(tail_write_run_q, tail_write_number_q, write_run_stored_q, write_end_q);
assign tail_write_one_stored = tail_write_stored(tail_write_one[12:10], tail_write_one[9:0], write_run_stored_q,
                                                 write_end_q);
assign a_waited              = a_write_entry & ~unpaired_q & ~a_unpair & (~a_tail_write | tail_write_now_stored);
assign b_waited              = b_write_entry & ~unpaired_q & ~a_unpair & ~b_unpair
                             & (~b_tail_write | (a_tail_write ? tail_write_one_stored : tail_write_now_stored));
assign waited_writes_next    = b_waited ? matched_writes_next : (a_waited ? matched_writes_one : waited_writes_q);

always @(posedge branch_clock) begin
    if (build) begin
        tail_write_run_q    <= 3'd0;
        tail_write_number_q <= build_write_first[9:0];
    end else if (tail_write_count[1]) begin
        {tail_write_run_q, tail_write_number_q} <= tail_write_two;
    end else if (tail_write_count[0]) begin
        {tail_write_run_q, tail_write_number_q} <= tail_write_one;
    end
end
assign checked_next        = advance_count(consumed, checked_q, checked_one, checked_two);
assign compare_next        = consumed[1] ? compare_two : (consumed[0] ? compare_one : compare_cursor_q);

always @(posedge branch_clock) begin
    if (reset) begin
        settle_q <= 1'b0;
    end else begin
        settle_q <= build;
    end
end

always @(posedge branch_clock) begin
    if (settle_q) begin
        first_sequence_q <= list_first_sequence;
    end
    if (build) begin
        compare_cursor_q  <= build_cursor;
        compare_ordinal_q <= build_tail_ordinal;
    end else if (comparing) begin
        compare_cursor_q  <= compare_next;
        compare_ordinal_q <= compare_ordinal_q + {15'd0, a_tail_take} + {15'd0, b_tail_take};
    end
end

always @(posedge branch_clock) begin
    if (reset | build | ~comparing) begin
        range_writes_q   <= 10'd0;
        matched_writes_q <= 10'd0;
        tail_writes_matched_q <= 10'd0;
        waited_writes_q       <= 10'd0;
        checked_q        <= 10'd0;
        dropped_seen_q   <= 1'b0;
        beyond_q         <= 1'b0;
        failed_q         <= 1'b0;
        timed_out_q      <= 1'b0;
        data_failed_q    <= 1'b0;
        unpaired_q       <= 1'b0;
    end else begin
        range_writes_q   <= range_writes_next;
        matched_writes_q <= matched_writes_next;
        tail_writes_matched_q <= tail_writes_matched_q + {8'd0, tail_write_count};
        waited_writes_q       <= waited_writes_next;
        if (checked_q != 10'h3FF) begin
            checked_q <= checked_next;
        end

        if (~dropped_seen_q & (a_dropped_take | b_dropped_take)) begin
            dropped_seen_q         <= 1'b1;
            dropped_cursor_q       <= (a_dropped_take | ~b_use_second) ? compare_cursor_q : compare_one;
            dropped_range_writes_q <= (a_dropped_take | ~a_range_write) ? range_writes_q : range_writes_one;
            dropped_tail_writes_q  <= (a_dropped_take | ~a_tail_write) ? tail_writes_matched_q : tail_writes_matched_q + 10'd1;
            dropped_ordinal_q      <= (a_dropped_take | ~a_tail_take) ? compare_ordinal_q : compare_ordinal_q + 16'd1;
            {dropped_tail_write_run_q, dropped_tail_write_number_q}
                                   <= (a_dropped_take | ~a_tail_write) ? {tail_write_run_q, tail_write_number_q}
                                                                       : tail_write_one;
        end
        if (~unpaired_q & (a_unpair | b_unpair)) begin
            unpaired_q   <= 1'b1;
            pair_limit_q <= (a_unpair | ~a_write_entry) ? matched_writes_q : matched_writes_one;
        end
        if (~beyond_q & (a_beyond | b_beyond)) begin
            beyond_q          <= 1'b1;
            beyond_ordinal_q  <= append_q;
            beyond_sequence_q <= a_beyond ? p7_sequence_q[15:0] : p7_sequence_q[31:16];
            beyond_write_q    <= a_beyond ? p7_write_number_q[9:0] : p7_write_number_q[19:10];
        end

        if (a_fail | b_fail) begin
            failed_q          <= 1'b1;
            failed_sequence_q <= a_fail ? a_sequence : b_sequence;
            failed_ca_q       <= a_fail ? p7_ca_q[13:0] : p7_ca_q[41:28];
            failed_writes_q   <= a_write_entry ? matched_writes_one : matched_writes_q;
            failed_waited_q   <= a_waited ? matched_writes_one : waited_writes_q;
        end else if (timeout_q == TIMEOUT_LIMIT) begin
            failed_q          <= 1'b1;
            timed_out_q       <= 1'b1;
            failed_sequence_q <= list_done ? list_first_sequence : a_sequence;
            failed_ca_q       <= CA_NONE;
            failed_writes_q   <= matched_writes_q;
            failed_waited_q   <= waited_writes_q;
        end

        // a first half's failure is completed by its second half's result
        if (data_fail_paired & (~data_failed_q | data_failed_first_q)) begin
            data_failed_q          <= 1'b1;
            data_failed_first_q    <= data_fail_first;
            data_failed_index_q    <= data_fail_index;
            data_failed_devices_q  <= data_fail_devices;
            data_failed_sequence_q <= data_fail_sequence;
        end
    end
end

// The new tail's length at an overlap is taken from this register. It is
// formed a cycle ahead, which holds because the next sequence does not move in
// the cycle before a stream end (P5 is then empty). It need not clear with the
// flag, because no stream end follows a build or a reset by one cycle.
wire         beyond_capture;
wire [15:0]  beyond_from_a;
wire [15:0]  beyond_from_b;
wire [15:0]  beyond_from_held;

assign beyond_capture   = ~beyond_q & (a_beyond | b_beyond);
reg  [31:0]  beyond_distance_q;

assign beyond_from_a    = beyond_distance_q[15:0];
assign beyond_from_b    = beyond_distance_q[31:16];
assign beyond_from_held = next_sequence_q - beyond_sequence_q;

// distances of the P7 slots from the next sequence, formed at P6
always @(posedge branch_clock) begin
    beyond_distance_q <= {next_sequence - p6_sequence_q[31:16], next_sequence - p6_sequence_q[15:0]};
end

always @(posedge branch_clock) begin
    if (~(beyond_q | beyond_capture)) begin
        beyond_count_q <= 16'd0;
    end else if (beyond_capture) begin
        beyond_count_q <= a_beyond ? beyond_from_a : beyond_from_b;
    end else begin
        beyond_count_q <= beyond_from_held;
    end
end

// the class of every command from the first one dropped beyond the list
wire         a_append;
wire         b_append;

assign a_append = comparing & p7_valid_q[0] & p7_two_ui_q[0] & (beyond_q | a_beyond);
assign b_append = comparing & p7_valid_q[1] & p7_two_ui_q[1] & (beyond_q | a_beyond | b_beyond);

always @(posedge branch_clock) begin
    if (reset) begin
        append_q <= 16'd0;
    end else begin
        append_q <= append_q + {15'd0, a_append} + {15'd0, b_append};
    end
end

// The ring is written a cycle later, because drops beyond a list are rare.
// No list reads an entry that recent.
reg  [1:0]   append_write_q;
reg  [1:0]   append_class_q;
reg  [9:0]   append_slot_q;

wire [9:0]   append_second_slot;

always @(posedge branch_clock) begin
    if (reset) begin
        append_write_q <= 2'b00;
    end else begin
        append_write_q <= {b_append, a_append};
    end
    append_class_q <= p7_write_q;
    append_slot_q  <= append_q[9:0];
end

assign append_second_slot = append_slot_q + {9'd0, append_write_q[0]};

einj_retry_class u_tail_class (
    .clock       (clock),
    .scan_enable (scan_enable),
    .write_valid (append_write_q),
    .write_index ({append_second_slot, append_slot_q}),
    .write_class (append_class_q),
    .copy        (1'b0),
    .read_index  (tail_class_read_index),
    .read_class  (tail_class_read)
);

// Unrecorded entries, and replayed data that could not be compared. A check
// with nothing predicted has nothing recorded to compare.
always @(posedge branch_clock) begin
    if (reset) begin
        unrecorded_q <= 1'b0;
    end else if (build) begin
        unrecorded_q          <= nothing_predicted;
        unrecorded_sequence_q <= next_sequence_q;
    end else if (comparing & ~unrecorded_q & (a_unrecorded | b_unrecorded | data_skipped)) begin
        unrecorded_q          <= 1'b1;
        unrecorded_sequence_q <= a_unrecorded ? a_sequence : (b_unrecorded ? b_sequence : list_first_sequence);
    end
end

// A burst's CRC error comes three or four cycles after its second half at P3,
// later than its data compare. The branch gate stays open until then for
// every burst, and a pass waits as long for the check's own replays only,
// because later bursts are new traffic.
reg  [2:0]   crc_settle_q;
reg  [2:0]   replay_settle_q;

wire         replay_arrived;
wire [9:0]   replay_index;

always @(posedge branch_clock) begin
    if (reset) begin
        crc_settle_q <= 3'd0;
    end else if (p3_store_valid & p3_store_half) begin
        crc_settle_q <= CRC_SETTLE;
    end else if (crc_settle_q != 3'd0) begin
        crc_settle_q <= crc_settle_q - 3'd1;
    end
end

always @(posedge branch_clock) begin
    if (reset) begin
        replay_settle_q <= 3'd0;
    end else if (replay_arrived & (~unpaired_q | (replay_index < pair_limit_q))) begin
        replay_settle_q <= CRC_SETTLE - 3'd1;
    end else if (replay_settle_q != 3'd0) begin
        replay_settle_q <= replay_settle_q - 3'd1;
    end
end

// no matched command and no burst for 4095 cycles ends the check
always @(posedge branch_clock) begin
    if (reset | build | ~comparing | (|consumed) | p3_store_valid) begin
        timeout_q <= 12'd0;
    end else if (timeout_q != TIMEOUT_LIMIT) begin
        timeout_q <= timeout_q + 12'd1;
    end
end

// ---------------------------------------------------------------------------
// Write store

wire         store_access;

einj_retry_store u_store (
    .clock              (branch_clock),
    .sram_clock         (sram_clock),
    .reset              (reset),
    .scan_enable        (scan_enable),
    .p3_store_valid     (p3_store_valid),
    .p3_store_half      (p3_store_half),
    .p3_store_sequence  (p3_store_sequence),
    .p3_store_data      (p3_store_data),
    .lookup_sequence    (alert_crc_sequence),
    .lookup_found       (lookup_found),
    .lookup_number      (lookup_number),
    .start              (build),
    .active             (comparing),
    .write_end          (write_end_q),
    .crc_known          (crc_known_q),
    .crc_total          (crc_total_q),
    .crc_number_valid   (crc_number_valid_q),
    .crc_number         (crc_number_q),
    .range_write_start  (range_write_start_q),
    .range_writes       (range_write_count_q),
    .tail_writes        (tail_writes_q),
    .write_run_first    (write_run_first_q),
    .write_run_end      (write_run_end_q),
    .write_run_stored   (write_run_stored_q),
    .stored_from        (stored_from),
    .data_done          (data_done),
    .data_fail          (data_fail),
    .data_fail_first    (data_fail_first),
    .data_fail_index    (data_fail_index),
    .data_fail_devices  (data_fail_devices),
    .data_fail_sequence (data_fail_sequence),
    .data_skipped       (data_skipped),
    .replay_arrived     (replay_arrived),
    .replay_index       (replay_index),
    .macro_access       (store_access)
);

// ---------------------------------------------------------------------------
// Close. The earliest failure in list order decides: a replayed write's data
// counts at the position of its WR, so a data failure wins over a later wrong
// command, and a wrong command waits for the data of the writes before it.
// A failure found in a first half decides an overlap's close at once, and
// any other close waits for the second half to name all failing devices. The
// store gives a write's last result in the cycle that its done count covers
// the write, so a wrong command also waits while a result is in flight.

assign data_found    = data_failed_q & (data_failed_index_q < (failed_q ? failed_writes_q : matched_writes_q));
assign data_decides  = data_found & ~data_failed_first_q;
assign wrong_decides = failed_q & ~data_found & ~data_fail_paired & (timed_out_q | (data_done >= failed_waited_q));
assign list_complete = ~failed_q & list_done & (data_done >= waited_writes_q) & ~spoiled_q & ~overlapped_q
                     & (replay_settle_q == 3'd0);

// An overlapped check waits for the new stream end with its failure, because
// the next check carries from the failed entry. Only the timeout closes it early.
assign close = comparing & ~build & (data_decides | wrong_decides) & (~overlapped_q | timed_out_q)
             | comparing & ~build & list_complete
             | overlap_end;

assign outcome = data_found ? OUTCOME_DATA
               : (failed_q ? OUTCOME_WRONG
               : (overlap_end ? OUTCOME_OVER
               : (unrecorded_q ? OUTCOME_NOT : OUTCOME_PASS)));

// The store gives a write's second half in the first cycle in which its
// first-half failure is held. An overlap's stream end in that cycle takes the
// second half's devices from the store, because the new check's build clears
// the store's stages at the end of the cycle.
wire         second_half_now;
wire [4:0]   data_close_devices;

assign second_half_now    = data_failed_first_q & data_fail_paired & ~data_fail_first & (data_fail_index == data_failed_index_q);
assign data_close_devices = data_failed_devices_q | (data_fail_devices & {5{second_half_now}});

// events and counters, one cycle after the close
reg  [4:0]   event_q;
reg  [42:0]  payload_q;

always @(posedge branch_clock) begin
    if (reset) begin
        event_q <= 5'd0;
    end else begin
        event_q <= 5'd0;
        if (close) begin
            event_q[outcome] <= 1'b1;
        end
    end
end

always @(posedge branch_clock) begin
    if (close) begin
        case (outcome)
            OUTCOME_PASS:  payload_q <= {17'd0, checked_q, list_first_sequence};
            OUTCOME_WRONG: payload_q <= {13'd0, failed_ca_q, failed_sequence_q};
            OUTCOME_DATA:  payload_q <= {22'd0, data_close_devices, data_failed_sequence_q};
            OUTCOME_NOT:   payload_q <= {27'd0, unrecorded_sequence_q};
            default:       payload_q <= {27'd0, list_first_sequence};
        endcase
    end
end

assign event_retry_pass_valid           = event_q[OUTCOME_PASS];
assign event_retry_pass_payload         = payload_q;
assign event_retry_wrong_valid          = event_q[OUTCOME_WRONG];
assign event_retry_wrong_payload        = payload_q;
assign event_retry_data_valid           = event_q[OUTCOME_DATA];
assign event_retry_data_payload         = payload_q;
assign event_retry_not_recorded_valid   = event_q[OUTCOME_NOT];
assign event_retry_not_recorded_payload = payload_q;
assign event_retry_overlap_valid        = event_q[OUTCOME_OVER];
assign event_retry_overlap_payload      = payload_q;

assign count_add_retry_pass  = {2'd0, event_q[OUTCOME_PASS]};
assign count_add_retry_fail  = {2'd0, event_q[OUTCOME_WRONG] | event_q[OUTCOME_DATA]};
assign count_add_retry_other = {2'd0, event_q[OUTCOME_NOT] | event_q[OUTCOME_OVER]};

// ---------------------------------------------------------------------------
// Branch and SRAM gates, both on the free clock. Each enable is a register,
// because the gates sit near the root and see the clock well before the flops.
//
// The branch opens at an edge whenever the unit's state or one of its inputs
// changed at the edge before. When neither changed, every flop already holds
// what it would load, so a closed edge loses nothing. The activity term holds
// the load conditions of the flops that have one, and the inputs a cycle ahead
// (the slot valids from P3, the write queue for the half bursts, ALERT_n as
// captured, host writes for the configuration). The slot fields, the store
// bundle and the CRC sequence are read only with their valids. A CRC error
// comes three or four cycles after its burst's second half, inside the CRC
// settle count. Flops that load every cycle lie at most three registers behind
// a covered flop or input, and each hangover stage covers one of them.
reg          alert_low_q;
reg  [2:0]   activity_q;
reg          branch_open_q;
reg          sram_open_q;

wire         load_now;
wire         upstream;
wire         activity;

// ALERT_n sampled as the alert capture samples it, a cycle ahead of its fall
always @(posedge clock) begin
    alert_low_q <= ~&phy_dfi_alert_n;
end

assign load_now = p4_slot_a_valid | p4_slot_b_valid | (|p5_valid_q) | (|p6_valid_q) | (|p7_valid_q)
                | p3_store_valid | (crc_settle_q != 3'd0) | alert_fall | alert_crc_error
                | (idle_count_q != 8'hFF) | gap_armed_q | (state_q != STATE_IDLE);
assign upstream = p3_slot_a_valid | p3_slot_b_valid | queue_head_valid | queue_next_valid
                | alert_low_q | host_write;
assign activity = reset | load_now | upstream;

always @(posedge clock) begin
    activity_q    <= {activity_q[1:0], activity};
    branch_open_q <= activity | (|activity_q);
end

einj_branch_gate u_branch_gate (
    .clock       (clock),
    .enable      (branch_open_q),
    .test_enable (scan_enable),
    .gated_clock (branch_clock)
);

assign retry_open = branch_open_q;

// The macros only need an edge when a chip enable is set, so the SRAM gate
// takes the next value of all seven.
always @(posedge clock) begin
    sram_open_q <= reset | (|record_even) | (|record_odd) | (|read_access) | store_access;
end

einj_branch_gate u_sram_gate (
    .clock       (clock),
    .enable      (sram_open_q),
    .test_enable (scan_enable),
    .gated_clock (sram_clock)
);

endmodule
