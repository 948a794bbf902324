// Trace port on trc_clk, reading the event FIFO
//
// A record is read from the FIFO into the macro's output, which holds it,
// and moves from there into the output register that drives trc_data. The
// write side sees a word as free only once its record has been taken, so
// the FIFO with this read stage holds exactly 128 records. The output
// register is cleared only by this domain's reset, so the record on offer
// stays there while a flush empties the FIFO behind it.
module einj_trace (
    input  wire        clock,
    input  wire        reset,
    input  wire        scan_enable,

    // FIFO read port
    output wire        fifo_read_enable,
    output wire [6:0]  fifo_read_address,
    input  wire [63:0] fifo_read_data,

    // Pointers and flush handshake with the write side
    input  wire [7:0]  write_gray,
    output wire [7:0]  read_gray,
    output wire        flush_request,
    output wire        flush_acknowledge,
    input  wire        peer_flush_request,
    input  wire        peer_flush_acknowledge,

    // Trace port
    output wire        trc_valid,
    output wire [63:0] trc_data,
    input  wire        trc_ready
);

wire       clear_pointer;
wire       stopped;
wire [7:0] write_gray_seen;
wire       data_clock;
wire       branch_clock;

reg  [7:0]  read_pointer_q;
reg  [7:0]  taken_pointer_q;
reg  [7:0]  read_gray_q;
reg         fetched_q;
reg         valid_q;
reg         counted_q;
reg  [63:0] data_q;

// Flush handshake and write pointer. Five trc_clk cycles cover three
// dfi_clk and three trc_clk cycles, the longest the event side takes to see
// a request and stop.
einj_flush #(
    .SETTLE_CYCLES (5)
) u_flush (
    .clock            (clock),
    .reset            (reset),
    .peer_request     (peer_flush_request),
    .peer_acknowledge (peer_flush_acknowledge),
    .peer_cleared     (write_gray_seen == 8'd0),
    .request          (flush_request),
    .acknowledge      (flush_acknowledge),
    .clear_pointer    (clear_pointer),
    .stopped          (stopped)
);

einj_sync #(
    .WIDTH (8)
) u_write_gray_sync (
    .clock    (clock),
    .data_in  (write_gray),
    .data_out (write_gray_seen)
);

// Read, move and take
wire [7:0] read_pointer_gray;
wire       empty;
wire       move;
wire       fetch;
wire       take;

assign read_pointer_gray = read_pointer_q ^ {1'b0, read_pointer_q[7:1]};
assign empty = (read_pointer_gray == write_gray_seen);
assign move = fetched_q && !clear_pointer && (!valid_q || trc_ready);
assign fetch = !stopped && !empty && (!fetched_q || move);
assign take = valid_q && trc_ready;

// Branch gate over the pointers, the read stage and the output register.
// Its enable is combinational from this domain's flops, unlike the dfi_clk
// branches, because a new record and a flush request both arrive through
// synchronizers and must act in the cycle in which they show. Each term is
// a load condition of the flops below, so the gate is open at every edge
// that changes one of them, and trc_clk's period leaves room for the path.
wire [7:0] taken_gray;
wire       branch_enable;

assign taken_gray = taken_pointer_q ^ {1'b0, taken_pointer_q[7:1]};
assign branch_enable = reset | clear_pointer | fetch | fetched_q | valid_q | (read_gray_q != taken_gray);

einj_branch_gate u_branch_gate (
    .clock       (clock),
    .enable      (branch_enable),
    .test_enable (scan_enable),
    .gated_clock (branch_clock)
);

// The pointers are never reset directly: the flush clears them. A record
// still on offer after a flush no longer counts against the FIFO.
always @(posedge branch_clock) begin
    if (clear_pointer) begin
        read_pointer_q <= 8'd0;
        taken_pointer_q <= 8'd0;
        read_gray_q <= 8'd0;
    end else begin
        read_pointer_q <= read_pointer_q + {7'd0, fetch};
        taken_pointer_q <= taken_pointer_q + {7'd0, take && counted_q};
        read_gray_q <= taken_gray;
    end
end

always @(posedge branch_clock) begin
    if (reset || clear_pointer) begin
        fetched_q <= 1'b0;
    end else if (fetch) begin
        fetched_q <= 1'b1;
    end else if (move) begin
        fetched_q <= 1'b0;
    end
end

always @(posedge branch_clock) begin
    if (reset || clear_pointer) begin
        counted_q <= 1'b0;
    end else if (move) begin
        counted_q <= 1'b1;
    end else if (take) begin
        counted_q <= 1'b0;
    end
end

// Output register
always @(posedge branch_clock) begin
    if (reset) begin
        valid_q <= 1'b0;
    end else if (move) begin
        valid_q <= 1'b1;
    end else if (trc_ready) begin
        valid_q <= 1'b0;
    end
end

einj_clock_gate u_data_gate (
    .clock       (branch_clock),
    .enable      (reset | move),
    .test_enable (scan_enable),
    .gated_clock (data_clock)
);

always @(posedge data_clock) begin
    if (reset) begin
        data_q <= 64'd0;
    end else if (move) begin
        data_q <= fifo_read_data;
    end
end

assign fifo_read_enable = fetch;
assign fifo_read_address = read_pointer_q[6:0];
assign read_gray = read_gray_q;
assign trc_valid = valid_q;
assign trc_data = data_q;

endmodule
