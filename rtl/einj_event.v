// Event records into the trace FIFO
//
// Each source has a one-deep holder that takes an event's payload and the
// 16-bit timestamp of the cycle in which it was found. Holders are
// written into the FIFO one a cycle, oldest first, and lower index first
// among events found in the same cycle; an age matrix keeps that order. An
// event that finds its holder still full, or the FIFO full, is dropped and
// counted, so the DFI path never waits for the trace port. A source that
// finds several events in one cycle offers the first and counts the others
// in extra_drops, and they are dropped with it.
module einj_event #(
    parameter SOURCES = 24,
    parameter [6*SOURCES-1:0] SOURCE_WIDTHS = {SOURCES{6'd43}}
) (
    input  wire                  clock,
    input  wire                  reset,
    input  wire                  scan_enable,

    // Event sources, lower index first. source_open is set in a cycle at
    // whose end a source may change.
    input  wire                  source_open,
    input  wire [SOURCES-1:0]    source_valid,
    input  wire [5*SOURCES-1:0]  source_code,
    input  wire [43*SOURCES-1:0] source_payload,
    input  wire [3:0]            extra_drops,

    output wire [47:0]           count_add,

    // FIFO write port
    output wire                  fifo_write_clock,
    output wire                  fifo_write_enable,
    output wire [6:0]            fifo_write_address,
    output wire [63:0]           fifo_write_data,

    // Pointers and flush handshake with the read side
    output wire [7:0]            write_gray,
    input  wire [7:0]            read_gray,
    output wire                  flush_request,
    output wire                  flush_acknowledge,
    input  wire                  peer_flush_request,
    input  wire                  peer_flush_acknowledge,

    output wire                  event_open
);

localparam DROP_BITS = 10;

wire               clear_pointer;
wire               stopped;
wire [7:0]         read_gray_seen;
wire               age_clock;
wire               record_clock;
wire               branch_clock;
wire               pointer_clock;

reg  [15:0]        timestamp_q;
reg  [SOURCES-1:0] holder_valid_q;
wire [64*SOURCES-1:0] holder_record;
wire [SOURCES*SOURCES-1:0] goes_first;

reg  [7:0]         write_pointer_q;
reg  [7:0]         write_gray_q;
reg  [7:0]         read_pointer_q;
reg                full_q;
reg                record_valid_q;
reg  [6:0]         record_address_q;
reg  [63:0]        record_q;

reg  [SOURCES-1:0] drop_q;
reg  [3:0]         extra_drops_q;
reg  [5:0]         drop_count_q;
reg  [DROP_BITS-1:0] drop_pending_q;

// Flush handshake and read pointer. Ten dfi_clk cycles cover three trc_clk
// and three dfi_clk cycles, the longest the trace side takes to see a
// request and stop.
einj_flush #(
    .SETTLE_CYCLES (10)
) u_flush (
    .clock            (clock),
    .reset            (reset),
    .peer_request     (peer_flush_request),
    .peer_acknowledge (peer_flush_acknowledge),
    .peer_cleared     (read_gray_seen == 8'd0),
    .request          (flush_request),
    .acknowledge      (flush_acknowledge),
    .clear_pointer    (clear_pointer),
    .stopped          (stopped)
);

einj_sync #(
    .WIDTH (8)
) u_read_gray_sync (
    .clock    (clock),
    .data_in  (read_gray),
    .data_out (read_gray_seen)
);

// Timestamp
always @(posedge clock) begin
    if (reset) begin
        timestamp_q <= 16'd0;
    end else begin
        timestamp_q <= timestamp_q + 16'd1;
    end
end

// Oldest holder. The order is total, so some holder is oldest whenever any
// holder is full, and grant_any does not wait for the age compare.
reg  [SOURCES-1:0] oldest;
reg  [SOURCES-1:0] grant;
reg  [SOURCES-1:0] load;
reg  [SOURCES-1:0] drop;
reg  [63:0]        granted_record;
reg                grant_any;
reg  [5:0]         drop_count;
wire               can_write;
integer            i;
integer            j;

assign can_write = !stopped && !full_q;

always @(*) begin
    for (i = 0; i < SOURCES; i = i + 1) begin
        oldest[i] = holder_valid_q[i];
        for (j = 0; j < SOURCES; j = j + 1) begin
            if (j > i) begin
                oldest[i] = oldest[i] & (!holder_valid_q[j] | goes_first[i*SOURCES+j]);
            end
            if (j < i) begin
                oldest[i] = oldest[i] & (!holder_valid_q[j] | !goes_first[j*SOURCES+i]);
            end
        end
    end
end

always @(*) begin
    grant = oldest & {SOURCES{can_write}};
    grant_any = can_write && (|holder_valid_q);
    granted_record = 64'd0;
    for (i = 0; i < SOURCES; i = i + 1) begin
        if (grant[i]) begin
            granted_record = granted_record | holder_record[64*i +: 64];
        end
    end
end

// Accept or drop. An event found while a flush runs is dropped and counted,
// even with its holder free, because the flush discards what it would join.
always @(*) begin
    for (i = 0; i < SOURCES; i = i + 1) begin
        load[i] = source_valid[i] && (!holder_valid_q[i] || grant[i]) && can_write;
        drop[i] = source_valid[i] && !load[i];
    end
end

always @(*) begin
    drop_count = {2'd0, extra_drops_q};
    for (i = 0; i < SOURCES; i = i + 1) begin
        drop_count = drop_count + {5'd0, drop_q[i]};
    end
end

// Holders
einj_clock_gate u_age_gate (
    .clock       (branch_clock),
    .enable      (reset | (|source_valid)),
    .test_enable (scan_enable),
    .gated_clock (age_clock)
);

always @(posedge branch_clock) begin
    if (reset) begin
        holder_valid_q <= {SOURCES{1'b0}};
    end else begin
        holder_valid_q <= load | (holder_valid_q & ~grant);
    end
end

// A holder keeps only the payload bits that its source defines (its width
// in SOURCE_WIDTHS) and reads the rest as 0. The code is fixed for each
// source, so it is not held either. Each holder has its own clock gate, so
// that the load decision drives one enable and not a mux on every bit.
genvar source;

generate
    for (source = 0; source < SOURCES; source = source + 1) begin : holder
        localparam WIDTH = SOURCE_WIDTHS[6*source +: 6];

        wire             load_clock;
        reg  [15:0]      found_time_q;
        reg  [WIDTH-1:0] payload_q;
        wire [42:0]      payload_full;

        einj_clock_gate u_gate (
            .clock       (branch_clock),
            .enable      (reset | load[source]),
            .test_enable (scan_enable),
            .gated_clock (load_clock)
        );

        always @(posedge load_clock) begin
            found_time_q <= timestamp_q;
            payload_q <= source_payload[43*source +: WIDTH];
        end

        if (WIDTH < 43) begin : narrow
            assign payload_full = {{(43-WIDTH){1'b0}}, payload_q};
        end else begin : full
            assign payload_full = payload_q;
        end

        assign holder_record[64*source +: 64] = {source_code[5*source +: 5], found_time_q, payload_full};
    end
endgenerate

// Age matrix, one bit for each pair i < j, set when i goes first
genvar first;
genvar second;

generate
    for (first = 0; first < SOURCES; first = first + 1) begin : age_row
        for (second = 0; second < SOURCES; second = second + 1) begin : age_column
            if (second > first) begin : pair
                reg first_older_q;

                always @(posedge age_clock) begin
                    if (load[second]) begin
                        first_older_q <= 1'b1;
                    end else if (load[first]) begin
                        first_older_q <= 1'b0;
                    end
                end

                assign goes_first[first*SOURCES+second] = first_older_q;
            end else begin : unused
                assign goes_first[first*SOURCES+second] = 1'b0;
            end
        end
    end
endgenerate

// FIFO write stage. The pointer moves when a record is granted; the write
// and the Gray pointer seen by the read side follow on the next edge, so the
// read side never sees a word before it is written.
einj_clock_gate u_record_gate (
    .clock       (branch_clock),
    .enable      (reset | grant_any),
    .test_enable (scan_enable),
    .gated_clock (record_clock)
);

always @(posedge record_clock) begin
    if (grant_any) begin
        record_q <= granted_record;
        record_address_q <= write_pointer_q[6:0];
    end
end

always @(posedge branch_clock) begin
    record_valid_q <= grant_any;
end

// The pointers are never reset directly: the flush clears them
always @(posedge pointer_clock) begin
    if (clear_pointer) begin
        write_pointer_q <= 8'd0;
        write_gray_q <= 8'd0;
    end else begin
        write_pointer_q <= write_pointer_q + {7'd0, grant_any};
        write_gray_q <= write_pointer_q ^ {1'b0, write_pointer_q[7:1]};
    end
end

// Fill level from a registered copy of the read pointer, so full is late
// to clear but never late to set. Both outcomes of this cycle's grant are
// compared ahead of it, to keep the grant off the subtractor's path.
integer bit_index;
reg  [7:0] read_pointer_seen;
wire [7:0] used;

always @(*) begin
    read_pointer_seen[7] = read_gray_seen[7];
    for (bit_index = 6; bit_index >= 0; bit_index = bit_index - 1) begin
        read_pointer_seen[bit_index] = read_pointer_seen[bit_index+1] ^ read_gray_seen[bit_index];
    end
end

assign used = write_pointer_q - read_pointer_q;

always @(posedge pointer_clock) begin
    read_pointer_q <= read_pointer_seen;
    if (clear_pointer) begin
        full_q <= 1'b0;
    end else if (grant_any) begin
        full_q <= (used == 8'd127);
    end else begin
        full_q <= (used == 8'd128);
    end
end

// Dropped records, counted over two stages, then at most seven a cycle
// into the counter and the rest carried over
wire [2:0]           drop_add;
wire [DROP_BITS-1:0] drop_total;

assign drop_add = (drop_pending_q > 7) ? 3'd7 : drop_pending_q[2:0];
assign drop_total = drop_pending_q - {{(DROP_BITS-3){1'b0}}, drop_add} + {{(DROP_BITS-6){1'b0}}, drop_count_q};

always @(posedge branch_clock) begin
    if (reset) begin
        drop_q <= {SOURCES{1'b0}};
        extra_drops_q <= 4'd0;
        drop_count_q <= 6'd0;
        drop_pending_q <= {DROP_BITS{1'b0}};
    end else begin
        drop_q <= drop;
        extra_drops_q <= extra_drops;
        drop_count_q <= drop_count;
        drop_pending_q <= drop_total;
    end
end

assign count_add = {3'd0, drop_add, 42'd0};

// Coarse gate over the holders, the FIFO write and its clock, and the drop
// count
//
// Nothing here loads without a source valid, a holder full, a write or a
// drop on its way. A source can turn valid only at an edge at which its own
// unit is clocked, which source_open shows a cycle ahead.
reg  branch_open_q;
wire branch_open_d;

assign branch_open_d = reset
    | source_open
    | (|source_valid)
    | (|holder_valid_q)
    | record_valid_q
    | (|drop_q)
    | (|extra_drops_q)
    | (|drop_count_q)
    | (|drop_pending_q);

always @(posedge clock) begin
    branch_open_q <= branch_open_d;
end

einj_branch_gate u_branch_gate (
    .clock       (clock),
    .enable      (branch_open_q),
    .test_enable (scan_enable),
    .gated_clock (branch_clock)
);

// Pointer gate. Its enable is combinational and the gate hangs on the free
// clock, because a flush from the trace side clears the pointers in the
// cycle in which its synchronized request first shows, with no warning a
// cycle ahead. The Gray pointer and the full flag follow a pointer move one
// cycle later, which pointer_moved_q covers.
reg  pointer_moved_q;
wire read_pointer_moves;
wire pointer_load;

assign read_pointer_moves = read_pointer_seen != read_pointer_q;
assign pointer_load       = clear_pointer | grant_any | read_pointer_moves;

always @(posedge clock) begin
    pointer_moved_q <= pointer_load;
end

einj_clock_gate u_pointer_gate (
    .clock       (clock),
    .enable      (reset | pointer_load | pointer_moved_q),
    .test_enable (scan_enable),
    .gated_clock (pointer_clock)
);

assign fifo_write_clock = branch_clock;
assign event_open = branch_open_q;

assign fifo_write_enable = record_valid_q;
assign fifo_write_address = record_address_q;
assign fifo_write_data = record_q;
assign write_gray = write_gray_q;

endmodule
