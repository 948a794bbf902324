// Write store and replay data compare. Every original half burst is written
// to five single-port macros, one per x8 device, at slot (burst number mod 128).
// While a check compares, the store is read ahead in the order of the check's
// expected writes, two halves ahead of the data bus, and each replayed half is
// compared lane by lane in the macros' pin channels before the lanes are reduced.
module einj_retry_store (
    input  wire         clock,
    input  wire         sram_clock,
    input  wire         reset,
    input  wire         scan_enable,

    // burst bundle at P3
    input  wire         p3_store_valid,
    input  wire         p3_store_half,
    input  wire [15:0]  p3_store_sequence,
    input  wire [319:0] p3_store_data,

    // burst number of a write whose CRC error is predicted
    input  wire [15:0]  lookup_sequence,
    output wire         lookup_found,
    output wire [9:0]   lookup_number,

    // expected writes of the check, fixed from the cycle after start
    input  wire         start,
    input  wire         active,
    input  wire [9:0]   write_end,
    input  wire [2:0]   crc_known,
    input  wire [4:0]   crc_total,
    input  wire [3:0]   crc_number_valid,
    input  wire [39:0]  crc_number,
    input  wire [9:0]   range_write_start,
    input  wire [9:0]   range_writes,
    input  wire [9:0]   tail_writes,
    input  wire [39:0]  write_run_first,
    input  wire [39:0]  write_run_end,
    input  wire [39:0]  write_run_stored,

    // the first burst that is still to arrive whole, at a build
    output wire [9:0]   stored_from,

    // results, in expected-write order
    output wire [9:0]   data_done,
    output wire         data_fail,
    output wire         data_fail_first,
    output wire [9:0]   data_fail_index,
    output wire [4:0]   data_fail_devices,
    output wire [15:0]  data_fail_sequence,
    output wire         data_skipped,

    // second half of a replay that the check waits for, a cycle after P3
    output wire         replay_arrived,
    output wire [9:0]   replay_index,

    // the macros' chip enable in the next cycle, for the SRAM gate
    output wire         macro_access
);

localparam STORE_DEPTH = 10'd128;

integer index;

// Burst numbers and the CRC lookup ring
reg  [9:0]   burst_count_q;
reg  [15:0]  ring_sequence_q [0:3];
reg  [9:0]   ring_number_q [0:3];
reg  [3:0]   ring_valid_q;
reg  [1:0]   ring_pointer_q;
reg          first_written_q;

reg          found;
reg  [9:0]   found_number;

// Classification at P3: a burst numbered before the check's write end is an
// original and is stored, a later one is a replay while a check compares.
wire         replay;
wire         original;

assign replay    = p3_store_valid & active & ((burst_count_q - write_end) < 10'd512);
assign original  = p3_store_valid & ~replay;

// A replay is not written, so its ring entry stays invalid and the lookup
// finds no stored copy. Both halves must have been written, because a check
// can open or close between them.
always @(posedge clock) begin
    if (reset) begin
        burst_count_q  <= 10'd0;
        ring_valid_q   <= 4'd0;
        ring_pointer_q <= 2'd0;
    end else if (p3_store_valid & p3_store_half) begin
        burst_count_q                <= burst_count_q + 10'd1;
        ring_valid_q[ring_pointer_q] <= original & first_written_q;
        ring_pointer_q               <= ring_pointer_q + 2'd1;
    end
end

always @(posedge clock) begin
    if (p3_store_valid & ~p3_store_half) begin
        first_written_q <= original;
    end
end

// Whether a slot holds both halves of one original burst, and bits 8 and 7
// of its number. A replay is not written, so a burst that came whole as a
// replay leaves the slot's older burst, and one whose first half came as a
// replay of an open check and whose second half came after its close leaves
// the slot mixed.
wire [127:0] slot_whole;
wire [127:0] slot_tag_low;
wire [127:0] slot_tag_high;

genvar slot_bank;
genvar slot_entry;
generate
    for (slot_bank = 0; slot_bank < 8; slot_bank = slot_bank + 1) begin : g_slot_bank
        wire        hit;
        wire        bank_clock;
        reg  [15:0] whole_q;
        reg  [15:0] tag_low_q;
        reg  [15:0] tag_high_q;

        assign hit = original & (burst_count_q[6:4] == slot_bank);

        einj_clock_gate u_gate (
            .clock       (clock),
            .enable      (hit | reset),
            .test_enable (scan_enable),
            .gated_clock (bank_clock)
        );

        for (slot_entry = 0; slot_entry < 16; slot_entry = slot_entry + 1) begin : g_slot
            always @(posedge bank_clock) begin
                if (reset) begin
                    whole_q[slot_entry] <= 1'b0;
                end else if (hit & (burst_count_q[3:0] == slot_entry)) begin
                    whole_q[slot_entry] <= p3_store_half & first_written_q;
                end
            end

            always @(posedge bank_clock) begin
                if (hit & (burst_count_q[3:0] == slot_entry)) begin
                    tag_low_q[slot_entry]  <= burst_count_q[7];
                    tag_high_q[slot_entry] <= burst_count_q[8];
                end
            end
        end

        assign slot_whole[16*slot_bank +: 16]    = whole_q;
        assign slot_tag_low[16*slot_bank +: 16]  = tag_low_q;
        assign slot_tag_high[16*slot_bank +: 16] = tag_high_q;
    end
endgenerate

function automatic slot_holds;
    input [9:0] number;
    begin
        slot_holds = slot_whole[number[6:0]] & (slot_tag_low[number[6:0]] == number[7])
                   & (slot_tag_high[number[6:0]] == number[8]);
    end
endfunction

// A burst whose first half has arrived is not stored whole by a check that
// starts now.
reg          half_open_q;

always @(posedge clock) begin
    if (reset) begin
        half_open_q <= 1'b0;
    end else if (p3_store_valid) begin
        half_open_q <= ~p3_store_half;
    end
end

assign stored_from = burst_count_q + {9'd0, half_open_q | p3_store_valid};

always @(posedge clock) begin
    if (p3_store_valid & p3_store_half) begin
        ring_sequence_q[ring_pointer_q] <= p3_store_sequence;
        ring_number_q[ring_pointer_q]   <= burst_count_q;
    end
end

always @(*) begin
    found        = 1'b0;
    found_number = 10'd0;
    for (index = 0; index < 4; index = index + 1) begin
        if (ring_valid_q[index] & (ring_sequence_q[index] == lookup_sequence)) begin
            found        = 1'b1;
            found_number = ring_number_q[index];
        end
    end
end

assign lookup_found  = found;
assign lookup_number = found_number;

// Expected writes: the known CRC entries, the CRC entries without a number,
// the writes of the range, then the tail's writes. The tail's writes come in
// up to four runs of consecutive write numbers, each with the first number
// whose burst is stored. A write whose slot has been written again since is
// not compared.
// The section bounds are registered from the cycle after the start. In that
// cycle the read pointer is at the first entry, and no replay can arrive
// before the third cycle, so the first read decides on the counts alone.
reg  [9:0]   tail_base_q;
reg  [9:0]   expected_total_q;
reg  [9:0]   range_offset_q;
reg  [9:0]   range_age_q;
reg          settled_q;

always @(posedge clock) begin
    tail_base_q      <= {5'd0, crc_total} + range_writes;
    expected_total_q <= {5'd0, crc_total} + range_writes + tail_writes;
    range_offset_q   <= range_write_start - {5'd0, crc_total};
    range_age_q      <= write_end - range_write_start + {5'd0, crc_total};
    settled_q        <= active & ~start;
end

// The range's write number and age come from the caller, which forms them
// from registered offsets, and so does the slot's whole flag.
function automatic [10:0] entry_number;
    input [9:0]  entry;
    input [2:0]  known;
    input [4:0]  total;
    input [3:0]  number_valid;
    input [39:0] numbers;
    input [9:0]  range_number;
    input [9:0]  range_age;
    input        range_whole;
    input [9:0]  end_number;
    reg   [9:0]  number;
    reg   [9:0]  age;
    begin
        number = numbers[10*entry[1:0] +: 10];
        age    = end_number - number;
        if (entry < {7'd0, known}) begin
            entry_number = {number_valid[entry[1:0]] & (age <= STORE_DEPTH), number};
        end else if (entry < {5'd0, total}) begin
            entry_number = 11'd0;
        end else begin
            entry_number = {range_whole & (range_age <= STORE_DEPTH), range_number};
        end
    end
endfunction

function automatic [9:0] run_field;
    input [39:0] field;
    input [2:0]  run;
    run_field = run[2] ? 10'd0 : field[10*run[1:0] +: 10];
endfunction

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

// The read and arrival pointers each keep a tail cursor (run and write
// number), which steps with the pointer once it is in the tail.
reg          read_tail_started_q;
reg  [2:0]   read_tail_run_q;
reg  [9:0]   read_tail_number_q;
reg          arrival_tail_started_q;
reg  [2:0]   arrival_tail_run_q;
reg  [9:0]   arrival_tail_number_q;

wire [2:0]   read_tail_run;
wire [9:0]   read_tail_number;
wire [2:0]   arrival_tail_run;
wire [9:0]   arrival_tail_number;

assign read_tail_run       = read_tail_started_q ? read_tail_run_q : 3'd0;
assign read_tail_number    = read_tail_started_q ? read_tail_number_q : write_run_first[9:0];
assign arrival_tail_run    = arrival_tail_started_q ? arrival_tail_run_q : 3'd0;
assign arrival_tail_number = arrival_tail_started_q ? arrival_tail_number_q : write_run_first[9:0];

function automatic [12:0] tail_step;
    input [2:0]  run;
    input [9:0]  number;
    input [39:0] run_first;
    input [39:0] run_end;
    begin
        if (number + 10'd1 != run_field(run_end, run)) begin
            tail_step = {run, number + 10'd1};
        end else begin
            tail_step = {run + 3'd1, run_field(run_first, run + 3'd1)};
        end
    end
endfunction

// Arrival pointer over the expected writes
reg  [9:0]   arrival_q;
reg          lost_q;

wire         arrival_in_tail;
/* verilator lint_off UNUSEDSIGNAL */
wire [10:0]  arrival_number;
/* verilator lint_on UNUSEDSIGNAL */
wire [9:0]   arrival_tail_age;
wire [9:0]   arrival_range_number;
wire         arrival_expected;
wire         arrival_stored;

assign arrival_range_number = arrival_q + range_offset_q;
assign arrival_in_tail  = arrival_q >= tail_base_q;
assign arrival_tail_age = write_end - arrival_tail_number;
assign arrival_number   = arrival_in_tail
                        ? {number_reached(arrival_tail_number, run_field(write_run_stored, arrival_tail_run))
                           & (arrival_tail_age <= STORE_DEPTH), arrival_tail_number}
                        : entry_number(arrival_q, crc_known, crc_total, crc_number_valid, crc_number,
                                       arrival_range_number, range_age_q - arrival_q,
                                       slot_holds(arrival_range_number), write_end);
assign arrival_expected = replay & (arrival_q < expected_total_q);
assign arrival_stored   = arrival_number[10];

// Read-ahead. The staged copy in the lanes and the SRAM output hold the next
// two halves, and each compared half reads the one after them, so the SRAM
// output is never overwritten before it is staged.
reg  [9:0]   read_entry_q;
reg          read_half_q;
reg  [1:0]   prime_q;
reg          pending_valid_q;
reg  [9:0]   pending_entry_q;
reg          pending_half_q;
reg          output_valid_q;
reg  [9:0]   output_entry_q;
reg          output_half_q;
reg          staged_valid_q;
reg  [9:0]   staged_entry_q;
reg          staged_half_q;
reg          capture_q;

wire         read_in_tail;
/* verilator lint_off UNUSEDSIGNAL */
wire [10:0]  read_number;
/* verilator lint_on UNUSEDSIGNAL */
wire [9:0]   read_tail_age;
wire [9:0]   read_range_number;
wire [9:0]   read_range_age;
wire         read_range_whole;
wire         read_more;
wire         read_stored;
wire         read_ready;
wire         read_issue;
wire         prime_issue;
wire         capture;
wire         effective_valid;
wire [9:0]   effective_entry;
wire         effective_half;
wire         staged_match;
wire         consume;

assign read_in_tail = settled_q ? read_entry_q >= tail_base_q : (crc_total == 5'd0) & (range_writes == 10'd0);
assign read_tail_age     = write_end - read_tail_number;
assign read_range_number = settled_q ? read_entry_q + range_offset_q : range_write_start;
assign read_range_age    = settled_q ? range_age_q - read_entry_q : write_end - range_write_start;
assign read_number  = read_in_tail
                    ? {number_reached(read_tail_number, run_field(write_run_stored, read_tail_run))
                       & (read_tail_age <= STORE_DEPTH), read_tail_number}
                    : entry_number(read_entry_q, crc_known, crc_total, crc_number_valid, crc_number,
                                   read_range_number, read_range_age, read_range_whole, write_end);

// Whether the slot's burst is complete, formed for each section and then
// selected, so that the section compare does not feed the subtraction.
wire [9:0]   read_written_crc;
wire [9:0]   read_written_range;
wire [9:0]   read_written_tail;
wire         read_complete;

assign read_written_crc   = burst_count_q - crc_number[10*read_entry_q[1:0] +: 10];
assign read_written_range = burst_count_q - read_range_number;
assign read_written_tail  = burst_count_q - read_tail_number;
// A burst still to arrive counts as whole until it has arrived, because the
// read waits for it.
assign read_range_whole   = slot_holds(read_range_number) | (read_written_range == 10'd0) | read_written_range[9];
assign read_complete      = read_in_tail ? (read_written_tail != 10'd0) & ~read_written_tail[9]
                          : (read_entry_q < {7'd0, crc_known}) ? (read_written_crc != 10'd0) & ~read_written_crc[9]
                          : (read_written_range != 10'd0) & ~read_written_range[9];
assign read_more    = settled_q ? read_entry_q < expected_total_q
                    : (crc_total != 5'd0) | (range_writes != 10'd0) | (tail_writes != 10'd0);
assign read_stored  = read_number[10];

// the slot's burst must be complete, and the macro free of an original
assign read_ready  = read_more & read_stored & ~original & read_complete;
assign prime_issue = active & (prime_q != 2'd2) & read_ready;
assign read_issue  = prime_issue | (consume & read_ready);

// what the staged copy holds in the next cycle
assign capture         = capture_q & output_valid_q;
assign effective_valid = capture ? output_valid_q : staged_valid_q;
assign effective_entry = capture ? output_entry_q : staged_entry_q;
assign effective_half  = capture ? output_half_q  : staged_half_q;

assign staged_match = effective_valid & (effective_entry == arrival_q) & (effective_half == p3_store_half);
assign consume      = arrival_expected & arrival_stored & ~lost_q & staged_match;

always @(posedge clock) begin
    if (reset | start | ~active) begin
        arrival_q       <= 10'd0;
        lost_q          <= 1'b0;
        read_entry_q    <= 10'd0;
        read_half_q     <= 1'b0;
        read_tail_started_q    <= 1'b0;
        arrival_tail_started_q <= 1'b0;
        prime_q         <= 2'd0;
        pending_valid_q <= 1'b0;
        output_valid_q  <= 1'b0;
        staged_valid_q  <= 1'b0;
        capture_q       <= 1'b0;
    end else begin
        // arrivals
        if (arrival_expected & p3_store_half) begin
            arrival_q <= arrival_q + 10'd1;
        end
        if (arrival_expected & p3_store_half & arrival_in_tail) begin
            arrival_tail_started_q                       <= 1'b1;
            {arrival_tail_run_q, arrival_tail_number_q} <= tail_step(arrival_tail_run, arrival_tail_number,
                                                                     write_run_first, write_run_end);
        end
        if (arrival_expected & arrival_stored & ~staged_match) begin
            lost_q <= 1'b1;
        end

        // read pointer over both halves of every stored entry, one skip a cycle
        if (read_more & ~read_stored) begin
            read_entry_q <= read_entry_q + 10'd1;
        end else if (read_issue) begin
            read_half_q <= ~read_half_q;
            if (read_half_q) begin
                read_entry_q <= read_entry_q + 10'd1;
            end
        end
        if (read_in_tail & ((read_more & ~read_stored) | (read_issue & read_half_q))) begin
            read_tail_started_q                   <= 1'b1;
            {read_tail_run_q, read_tail_number_q} <= tail_step(read_tail_run, read_tail_number,
                                                               write_run_first, write_run_end);
        end
        if (prime_issue) begin
            prime_q <= prime_q + 2'd1;
        end

        // the access, then the SRAM output
        pending_valid_q <= read_issue;
        pending_entry_q <= read_entry_q;
        pending_half_q  <= read_half_q;
        if (pending_valid_q) begin
            output_valid_q <= 1'b1;
            output_entry_q <= pending_entry_q;
            output_half_q  <= pending_half_q;
        end else if (capture) begin
            output_valid_q <= 1'b0;
        end

        // the first half is staged when the second is read, later ones when
        // the staged half is compared
        capture_q <= (prime_issue & (prime_q == 2'd1)) | consume;
        staged_valid_q <= effective_valid & ~consume;
        staged_entry_q <= effective_entry;
        staged_half_q  <= effective_half;
    end
end

// Lanes
reg          compare_q;
reg          compare_expected_q;
reg          compare_waited_q;
reg          compare_last_q;
reg  [9:0]   compare_entry_q;
reg  [15:0]  compare_sequence_q;
reg          check_expected_q;
reg          check_last_q;
reg  [9:0]   check_entry_q;
reg  [15:0]  check_sequence_q;
reg          result_fail_q;
reg          result_first_q;
reg  [9:0]   result_entry_q;
reg  [4:0]   result_devices_q;
reg  [15:0]  result_sequence_q;
reg  [4:0]   first_devices_q;
reg          skipped_q;
reg  [9:0]   done_q;

wire [4:0]   lane_mismatch;
wire [6:0]   read_slot;
wire [7:0]   store_address;

assign read_slot     = read_number[6:0];
assign store_address = read_issue ? {read_slot, read_half_q} : {burst_count_q[6:0], p3_store_half};
assign macro_access  = original | read_issue;

genvar device;
genvar beat;
generate
    for (device = 0; device < 5; device = device + 1) begin : g_lane
        wire [63:0] lane_data;
        for (beat = 0; beat < 8; beat = beat + 1) begin : g_beat
            assign lane_data[8*beat +: 8] = p3_store_data[40*beat + 8*device +: 8];
        end
        einj_retry_lane u_lane (
            .clock       (clock),
            .sram_clock  (sram_clock),
            .reset       (reset),
            .scan_enable (scan_enable),
            .load     (p3_store_valid),
            .data_in  (lane_data),
            .access   (macro_access),
            .write    (original),
            .address  (store_address),
            .capture  (capture),
            .compare  (compare_q),
            .mismatch (lane_mismatch[device])
        );
    end
endgenerate

// The lanes compare in the cycle after the arrival and their results are
// reduced in the cycle after that. A differing first half is reported at once,
// so that it can decide an overlap's close in the cycle in which the second
// half's result follows. That result names the failing devices of both halves.
always @(posedge clock) begin
    if (reset | start | ~active) begin
        compare_q          <= 1'b0;
        compare_expected_q <= 1'b0;
        compare_waited_q   <= 1'b0;
        check_expected_q   <= 1'b0;
        first_devices_q    <= 5'd0;
        result_fail_q      <= 1'b0;
        skipped_q          <= 1'b0;
        done_q             <= 10'd0;
    end else begin
        compare_q          <= consume;
        compare_expected_q <= arrival_expected;
        compare_waited_q   <= arrival_expected & ~(arrival_in_tail & ~arrival_stored);
        check_expected_q   <= compare_expected_q;
        result_fail_q      <= check_expected_q & ((|lane_mismatch) | (check_last_q & (|first_devices_q)));
        skipped_q          <= arrival_expected & ~consume;
        if (check_expected_q) begin
            first_devices_q <= check_last_q ? 5'd0 : lane_mismatch;
        end
        if (check_expected_q & check_last_q) begin
            done_q <= check_entry_q + 10'd1;
        end
    end
end

always @(posedge clock) begin
    compare_last_q     <= p3_store_half;
    compare_entry_q    <= arrival_q;
    compare_sequence_q <= p3_store_sequence;
    check_last_q       <= compare_last_q;
    check_entry_q      <= compare_entry_q;
    check_sequence_q   <= compare_sequence_q;
    result_first_q     <= ~check_last_q;
    result_entry_q     <= check_entry_q;
    result_devices_q   <= lane_mismatch | first_devices_q;
    result_sequence_q  <= check_sequence_q;
end

assign data_done          = done_q;
assign data_fail          = result_fail_q;
assign data_fail_first    = result_first_q;
assign data_fail_index    = result_entry_q;
assign data_fail_devices  = result_devices_q;
assign data_fail_sequence = result_sequence_q;
assign data_skipped       = skipped_q;
assign replay_arrived     = compare_waited_q & compare_last_q;
assign replay_index       = compare_entry_q;

endmodule
