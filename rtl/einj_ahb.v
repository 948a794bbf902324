// AHB-Lite slave on hclk and its bridge to the registers on dfi_clk
//
// An accepted transfer toggles a request flag that crosses to dfi_clk with
// its address and data held beside it. The dfi_clk side makes one register
// access, holds the read data and error, and toggles the acknowledge flag
// back. Each side tells the other that it is in reset through a synchronized
// flag. The hclk side answers ERROR without a request while the DFI domain
// is in reset, and after 64 cycles without an acknowledge, and then discards
// the late acknowledge. An address phase in the two cycles that the reset
// synchronizer still holds the slave after hresetn has risen is caught and
// held with HREADYOUT low until the reset has ended.
module einj_ahb (
    // AHB-Lite slave, hclk domain
    input  wire        ahb_clock,
    input  wire        ahb_reset,
    input  wire        scan_enable,
    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire [31:0] ahb_hrdata,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,

    // Register access, dfi_clk domain
    input  wire        clock,
    input  wire        reset,
    output wire        host_strobe_next,
    output wire        host_write,
    output wire        host_read,
    output wire [11:0] host_address,
    output wire [31:0] host_write_data,
    input  wire [31:0] host_read_data,
    input  wire        host_error
);

localparam STATE_IDLE   = 3'd0;
localparam STATE_ISSUE  = 3'd1;
localparam STATE_WAIT   = 3'd2;
localparam STATE_ERROR  = 3'd3;
localparam STATE_LAST   = 3'd4;
localparam STATE_CAUGHT = 3'd5;
localparam STATE_HELD   = 3'd6;

// hclk side
wire        acknowledge_seen;
wire        dfi_ready_seen;
wire        request_clock;
wire        read_data_clock;

reg         dfi_up_q;

// Kept in this encoding through synthesis. A one-hot recoding drops the
// unused code, and its all-zero state, which a flop can power up in, is then
// left by no transition, not even the reset's.
(* fsm_encoding = "none" *)
reg  [2:0]  state_q;

reg         request_q;
reg         sent_q;
reg         address_ok_q;
reg         size_ok_q;
reg         transfer_write_q;
reg  [11:0] transfer_address_q;
reg         write_q;
reg  [11:0] address_q;
reg  [31:0] write_data_q;
reg  [5:0]  wait_count_q;
reg         readyout_q;
reg         response_q;
reg  [31:0] read_data_q;

// dfi_clk side
wire        request_seen;
wire        ahb_reset_seen;
wire        capture_clock;
wire        answer_clock;

reg         acknowledge_q;
reg         dfi_ready_q;
reg         access_q;
reg         strobe_q;
reg         answer_q;
reg         strobe_write_q;
reg  [11:0] access_address_q;
reg  [31:0] access_data_q;
reg  [31:0] answer_data_q;
reg         answer_error_q;

// Crossings into hclk
einj_sync u_acknowledge_sync (
    .clock    (ahb_clock),
    .data_in  (acknowledge_q),
    .data_out (acknowledge_seen)
);

einj_sync u_dfi_ready_sync (
    .clock    (ahb_clock),
    .data_in  (dfi_ready_q),
    .data_out (dfi_ready_seen)
);

// The DFI domain counts as in reset from hresetn on until it reports
// otherwise, because dfi_clk may still be stopped. The synchronizer itself
// runs through hresetn, so an access in the first cycle after it already
// sees the report.
always @(posedge ahb_clock) begin
    if (ahb_reset) begin
        dfi_up_q <= 1'b0;
    end else begin
        dfi_up_q <= dfi_ready_seen;
    end
end

// Address phase
wire address_phase;
wire accept;
wire catch;
wire outstanding;
wire answered;
wire issue;

assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready && readyout_q;
assign accept = address_phase && !ahb_reset;
assign catch = address_phase && ahb_reset;
assign outstanding = (request_q != acknowledge_seen);
assign answered = sent_q && !outstanding;
assign issue = state_q == STATE_ISSUE && !outstanding && address_ok_q && size_ok_q && dfi_up_q && wait_count_q != 6'd63;

einj_clock_gate u_request_gate (
    .clock       (ahb_clock),
    .enable      (ahb_reset | accept | (state_q == STATE_ISSUE)),
    .test_enable (scan_enable),
    .gated_clock (request_clock)
);

always @(posedge request_clock) begin
    if (accept || catch) begin
        transfer_write_q <= ahb_hwrite;
        transfer_address_q <= ahb_haddr;
        address_ok_q <= (ahb_haddr[1:0] == 2'b00);
        size_ok_q <= (ahb_hsize == 3'b010);
    end else if (ahb_reset && state_q != STATE_CAUGHT) begin
        transfer_write_q <= 1'b0;
        transfer_address_q <= 12'd0;
        address_ok_q <= 1'b0;
        size_ok_q <= 1'b0;
    end
end

// Request fields for the DFI side. They are loaded only at the edge that
// toggles the request and have no reset, because the DFI side may copy them
// at any edge until the acknowledge is back, even after hresetn while
// dfi_clk is stopped.
always @(posedge request_clock) begin
    if (!ahb_reset && issue) begin
        write_q <= transfer_write_q;
        address_q <= transfer_address_q;
        write_data_q <= ahb_hwdata;
    end
end

// Data phase. ISSUE waits for an earlier request that timed out to come
// back before it toggles the request, since a second toggle would cancel
// the first.
//
// The reset output lags the pin by two edges, so an address phase caught
// while it is still high is only known to be real when the reset ends
// within two edges. One caught earlier came while hresetn was low and is
// dropped.
always @(posedge ahb_clock) begin
    if (ahb_reset) begin
        sent_q <= 1'b0;
        wait_count_q <= 6'd0;
        response_q <= 1'b0;
        if (catch) begin
            state_q <= STATE_CAUGHT;
            readyout_q <= 1'b0;
        end else if (state_q == STATE_CAUGHT) begin
            state_q <= STATE_HELD;
            readyout_q <= 1'b0;
        end else begin
            state_q <= STATE_IDLE;
            readyout_q <= 1'b1;
        end
    end else begin
        case (state_q)
            STATE_CAUGHT, STATE_HELD: begin
                state_q <= STATE_ISSUE;
            end
            STATE_IDLE, STATE_LAST: begin
                readyout_q <= 1'b1;
                response_q <= 1'b0;
                wait_count_q <= 6'd0;
                if (accept) begin
                    state_q <= STATE_ISSUE;
                    readyout_q <= 1'b0;
                end else begin
                    state_q <= STATE_IDLE;
                end
            end
            STATE_ISSUE: begin
                wait_count_q <= wait_count_q + 6'd1;
                if (!address_ok_q || !size_ok_q || !dfi_up_q || wait_count_q == 6'd63) begin
                    state_q <= STATE_ERROR;
                    response_q <= 1'b1;
                end else if (!outstanding) begin
                    state_q <= STATE_WAIT;
                    sent_q <= 1'b1;
                end
            end
            STATE_WAIT: begin
                wait_count_q <= wait_count_q + 6'd1;
                if (answered) begin
                    sent_q <= 1'b0;
                    if (answer_error_q) begin
                        state_q <= STATE_ERROR;
                        response_q <= 1'b1;
                    end else begin
                        state_q <= STATE_LAST;
                        readyout_q <= 1'b1;
                    end
                end else if (wait_count_q == 6'd63) begin
                    sent_q <= 1'b0;
                    state_q <= STATE_ERROR;
                    response_q <= 1'b1;
                end
            end
            // ERROR, first cycle; codes that are never used land here too
            default: begin
                state_q <= STATE_LAST;
                readyout_q <= 1'b1;
                response_q <= 1'b1;
            end
        endcase
    end
end

// The request flag keeps its value through hresetn. With dfi_clk stopped the
// DFI side still holds the old flag, and any change would read as a new
// request once the clock runs. It is cleared only while the DFI domain is in
// reset as well, when the DFI side copies it, which gives it a known value
// from power-up.
always @(posedge ahb_clock) begin
    if (ahb_reset) begin
        if (!dfi_ready_seen) begin
            request_q <= 1'b0;
        end
    end else if (issue) begin
        request_q <= !request_q;
    end
end

// Read data is taken from the DFI side's held answer
wire read_data_load;

assign read_data_load = state_q == STATE_WAIT && answered && !answer_error_q;

einj_clock_gate u_read_data_gate (
    .clock       (ahb_clock),
    .enable      (ahb_reset | read_data_load),
    .test_enable (scan_enable),
    .gated_clock (read_data_clock)
);

always @(posedge read_data_clock) begin
    if (ahb_reset) begin
        read_data_q <= 32'd0;
    end else if (read_data_load) begin
        read_data_q <= write_q ? 32'd0 : answer_data_q;
    end
end

assign ahb_hrdata = read_data_q;
assign ahb_hreadyout = readyout_q;
assign ahb_hresp = response_q;

// Crossings into dfi_clk
einj_sync u_request_sync (
    .clock    (clock),
    .data_in  (request_q),
    .data_out (request_seen)
);

einj_sync u_ahb_reset_sync (
    .clock    (clock),
    .data_in  (ahb_reset),
    .data_out (ahb_reset_seen)
);

// One access per request: capture, strobe, then take the answer in the
// cycle after the strobe. While either domain is in reset the request is
// answered at once, with an error, and nothing is accessed.
wire pending;

assign pending = (request_seen != acknowledge_q);

always @(posedge clock) begin
    dfi_ready_q <= !reset;
end

// A reset sets the error answer only together with a toggle of the
// acknowledge, because the hclk side may still be taking the answer before it.
always @(posedge clock) begin
    if (reset || ahb_reset_seen) begin
        acknowledge_q <= request_seen;
        access_q <= 1'b0;
        strobe_q <= 1'b0;
        answer_q <= 1'b0;
        if (pending) begin
            answer_error_q <= 1'b1;
        end
    end else if (answer_q) begin
        acknowledge_q <= !acknowledge_q;
        answer_q <= 1'b0;
        answer_error_q <= host_error;
    end else if (strobe_q) begin
        strobe_q <= 1'b0;
        answer_q <= 1'b1;
    end else if (access_q) begin
        access_q <= 1'b0;
        strobe_q <= 1'b1;
    end else if (pending) begin
        access_q <= 1'b1;
    end
end

// Address and data are held by the hclk side while the request is open.
// The two groups below have gates of their own on the free clock, because
// a request is seen only through its synchronizer, in the cycle in which
// it is captured.
wire capture;

assign capture = pending && !access_q && !strobe_q && !answer_q;

einj_clock_gate u_capture_gate (
    .clock       (clock),
    .enable      (reset | capture),
    .test_enable (scan_enable),
    .gated_clock (capture_clock)
);

always @(posedge capture_clock) begin
    if (capture) begin
        strobe_write_q <= write_q;
        access_address_q <= address_q;
        access_data_q <= write_data_q;
    end
end

einj_clock_gate u_answer_gate (
    .clock       (clock),
    .enable      (reset | answer_q),
    .test_enable (scan_enable),
    .gated_clock (answer_clock)
);

always @(posedge answer_clock) begin
    if (answer_q && !reset && !ahb_reset_seen) begin
        answer_data_q <= host_read_data;
    end
end

assign host_strobe_next = access_q;

assign host_write = strobe_q & strobe_write_q;
assign host_read = strobe_q & !strobe_write_q;
assign host_address = access_address_q;
assign host_write_data = access_data_q;

endmodule
