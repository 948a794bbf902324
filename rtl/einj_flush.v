// Event FIFO flush handshake, one instance on each side of the FIFO
//
// The side in reset holds its pointer and raises request for as long as it
// is in reset. The other side stops, clears its own pointer and raises
// acknowledge for as long as it sees the request. The requester clears its
// pointer once it sees the acknowledge, and drops the request after its
// reset has ended, at least one cycle after the clear. Each side can request
// and acknowledge at once, so resets on both sides together also finish.
module einj_flush #(
    parameter SETTLE_CYCLES = 10
) (
    input  wire clock,
    input  wire reset,
    input  wire peer_request,
    input  wire peer_acknowledge,
    input  wire peer_cleared,
    output wire request,
    output wire acknowledge,
    output wire clear_pointer,
    output wire stopped
);

wire peer_request_seen;
wire peer_acknowledge_seen;
wire settled;
wire accepted;

reg                     request_q;
reg [SETTLE_CYCLES-1:0] request_age_q;
reg                     acknowledged_q;
reg                     acknowledge_q;
reg                     hold_q;

// Handshake synchronizers
einj_sync u_request_sync (
    .clock    (clock),
    .data_in  (peer_request),
    .data_out (peer_request_seen)
);

einj_sync u_acknowledge_sync (
    .clock    (clock),
    .data_in  (peer_acknowledge),
    .data_out (peer_acknowledge_seen)
);

// Requester
always @(posedge clock) begin
    if (reset) begin
        request_q <= 1'b1;
    end else if (acknowledged_q) begin
        request_q <= 1'b0;
    end
end

// An acknowledge counts only after the request has been up for longer than
// the peer needs to see it. An acknowledge still high from an earlier flush
// then no longer matters, because the peer has stopped again by that time.
//
// It also needs the peer's pointer seen at zero, which the peer clears in the
// same cycle as it acknowledges. A peer whose clock has not run since power-up
// can show a high acknowledge beside a pointer that was never cleared, and
// the flush must then wait for that clock rather than read unwritten words.
always @(posedge clock) begin
    request_age_q <= {request_age_q[SETTLE_CYCLES-2:0], request_q};
end

assign settled = &request_age_q;
assign accepted = request_q & settled & peer_acknowledge_seen & peer_cleared;

always @(posedge clock) begin
    acknowledged_q <= accepted;
end

// Acknowledger, stopped for one more cycle after the request falls
always @(posedge clock) begin
    acknowledge_q <= peer_request_seen;
    hold_q <= peer_request_seen;
end

assign request = request_q;
assign acknowledge = acknowledge_q;
assign clear_pointer = accepted | peer_request_seen;
assign stopped = reset | request_q | peer_request_seen | hold_q;

endmodule
