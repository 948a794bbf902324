// Registers and event counters on dfi_clk
//
// An access from the AHB bridge is a one-cycle strobe. Read data and the
// error flag follow in the next cycle, from this unit's own registers or
// from the trigger table, which decodes the entry registers itself. The
// counters add the units' count_add one cycle after it arrives.
module einj_regs #(
    parameter TRIGGER_ENTRIES = 16
) (
    input  wire        clock,
    input  wire        reset,
    input  wire        scan_enable,

    // Access from the AHB bridge; read data and error the cycle after.
    // host_strobe_next is set in the cycle before a strobe.
    input  wire        host_strobe_next,
    input  wire        host_write,
    input  wire        host_read,
    input  wire [11:0] host_address,
    input  wire [31:0] host_write_data,
    output wire [31:0] host_read_data,
    output wire        host_error,

    // Counters and status. count_open is set in a cycle at whose end
    // count_add may change.
    input  wire        count_open,
    input  wire [47:0] count_add,
    input  wire [1:0]  rank_held,
    input  wire        rcd_blocking,
    input  wire        retry_check_open,

    // Configuration
    output wire        config_crc_enable,
    output wire        config_alert_enable,
    output wire        config_retry_enable,
    output wire [7:0]  config_write_latency,
    output wire [7:0]  config_parity_window_min,
    output wire [7:0]  config_parity_window_max,
    output wire [7:0]  config_crc_window_min,
    output wire [7:0]  config_crc_window_max,
    output wire [7:0]  config_retry_gap,

    // Register bus to the trigger table
    output wire        register_write,
    output wire        register_read,
    output wire [11:0] register_address,
    output wire [31:0] register_write_data,
    input  wire [31:0] trigger_read_data,
    input  wire        trigger_address_hit
);

localparam [11:0] ADDRESS_ID          = 12'h000;
localparam [11:0] ADDRESS_CONFIG      = 12'h004;
localparam [11:0] ADDRESS_CTRL        = 12'h008;
localparam [11:0] ADDRESS_WRLAT       = 12'h00C;
localparam [11:0] ADDRESS_PAR_WINDOW  = 12'h010;
localparam [11:0] ADDRESS_CRC_WINDOW  = 12'h014;
localparam [11:0] ADDRESS_RETRY_GAP   = 12'h018;
localparam [11:0] ADDRESS_STATUS      = 12'h01C;
localparam [11:0] ADDRESS_COUNT_CLEAR = 12'h020;
localparam [31:0] ID_VALUE            = 32'h45494E4A;

wire config_clock;
wire branch_clock;

reg  [2:0]   control_q;
reg  [7:0]   write_latency_q;
reg  [15:0]  parity_window_q;
reg  [15:0]  crc_window_q;
reg  [7:0]   retry_gap_q;
reg  [47:0]  count_add_q;
wire [511:0] counter_q;
reg  [31:0]  read_data_q;
reg          error_q;
reg          trigger_selected_q;

// Address decode
wire entry_space;
wire counter_space;
wire own_hit;
wire read_only;
wire entry_status;
wire write_config;
wire clear_counters;

assign entry_space = host_address[11:10] != 2'b00;
assign counter_space = host_address[11:6] == 6'b000001 && host_address[1:0] == 2'b00;
assign entry_status = entry_space && host_address[4:0] == 5'h1C;
assign own_hit = counter_space
    || host_address == ADDRESS_ID
    || host_address == ADDRESS_CONFIG
    || host_address == ADDRESS_CTRL
    || host_address == ADDRESS_WRLAT
    || host_address == ADDRESS_PAR_WINDOW
    || host_address == ADDRESS_CRC_WINDOW
    || host_address == ADDRESS_RETRY_GAP
    || host_address == ADDRESS_STATUS
    || host_address == ADDRESS_COUNT_CLEAR;
assign read_only = counter_space
    || host_address == ADDRESS_ID
    || host_address == ADDRESS_CONFIG
    || host_address == ADDRESS_STATUS
    || entry_status;
assign write_config = host_write && !reset;
assign clear_counters = host_write && host_address == ADDRESS_COUNT_CLEAR;

// Coarse gate
//
// Configuration, read data and error load only on a strobe, which the
// bridge shows a cycle ahead, and count_add_q follows count_add, which can
// move only at an edge that count_open marks a cycle ahead. The counters add
// only while count_add_q is not zero, which keeps the branch open by itself
// once it shows, and count_open_q covers the edge at which it first shows.
reg  branch_open_q;
reg  count_open_q;
wire branch_open_d;

assign branch_open_d = reset | host_strobe_next | count_open | count_open_q | (|count_add_q);

always @(posedge clock) begin
    count_open_q  <= count_open;
    branch_open_q <= branch_open_d;
end

einj_branch_gate u_branch_gate (
    .clock       (clock),
    .enable      (branch_open_q),
    .test_enable (scan_enable),
    .gated_clock (branch_clock)
);

// Configuration registers
einj_clock_gate u_config_gate (
    .clock       (branch_clock),
    .enable      (reset | host_write),
    .test_enable (scan_enable),
    .gated_clock (config_clock)
);

always @(posedge config_clock) begin
    if (reset) begin
        control_q <= 3'd0;
        write_latency_q <= 8'd16;
        parity_window_q <= {8'd40, 8'd4};
        crc_window_q <= {8'd40, 8'd4};
        retry_gap_q <= 8'd8;
    end else if (write_config) begin
        if (host_address == ADDRESS_CTRL) begin
            control_q <= host_write_data[2:0];
        end
        if (host_address == ADDRESS_WRLAT) begin
            write_latency_q <= host_write_data[7:0];
        end
        if (host_address == ADDRESS_PAR_WINDOW) begin
            parity_window_q <= host_write_data[15:0];
        end
        if (host_address == ADDRESS_CRC_WINDOW) begin
            crc_window_q <= host_write_data[15:0];
        end
        if (host_address == ADDRESS_RETRY_GAP) begin
            retry_gap_q <= host_write_data[7:0];
        end
    end
end

// Counters, each behind its own gate. A clear drops the counts already
// registered, and counts that arrive in the cycle of the clear are kept.
always @(posedge branch_clock) begin
    if (reset) begin
        count_add_q <= 48'd0;
    end else begin
        count_add_q <= count_add;
    end
end

genvar counter;

generate
    for (counter = 0; counter < 16; counter = counter + 1) begin : counters
        wire        counter_clock;
        reg  [31:0] value_q;

        einj_clock_gate u_gate (
            .clock       (branch_clock),
            .enable      (reset | clear_counters | (|count_add_q[3*counter +: 3])),
            .test_enable (scan_enable),
            .gated_clock (counter_clock)
        );

        always @(posedge counter_clock) begin
            if (reset || clear_counters) begin
                value_q <= 32'd0;
            end else begin
                value_q <= value_q + {29'd0, count_add_q[3*counter +: 3]};
            end
        end

        assign counter_q[32*counter +: 32] = value_q;
    end
endgenerate

// Read data and error, one cycle after the strobe
reg [31:0] own_read_data;

always @(*) begin
    case (host_address)
        ADDRESS_ID:         own_read_data = ID_VALUE;
        ADDRESS_CONFIG:     own_read_data = TRIGGER_ENTRIES;
        ADDRESS_CTRL:       own_read_data = {29'd0, control_q};
        ADDRESS_WRLAT:      own_read_data = {24'd0, write_latency_q};
        ADDRESS_PAR_WINDOW: own_read_data = {16'd0, parity_window_q};
        ADDRESS_CRC_WINDOW: own_read_data = {16'd0, crc_window_q};
        ADDRESS_RETRY_GAP:  own_read_data = {24'd0, retry_gap_q};
        ADDRESS_STATUS:     own_read_data = {28'd0, retry_check_open, rcd_blocking, rank_held};
        default:            own_read_data = counter_space ? counter_q[32*host_address[5:2] +: 32] : 32'd0;
    endcase
end

always @(posedge branch_clock) begin
    if (reset) begin
        read_data_q <= 32'd0;
        error_q <= 1'b0;
        trigger_selected_q <= 1'b0;
    end else if (host_read || host_write) begin
        read_data_q <= host_read ? own_read_data : 32'd0;
        error_q <= !(own_hit || (entry_space && trigger_address_hit)) || (host_write && read_only);
        trigger_selected_q <= host_read && entry_space;
    end
end

assign host_read_data = trigger_selected_q ? trigger_read_data : read_data_q;
assign host_error = error_q;

// Register bus. Writes to an entry's STATUS stop here with an error.
assign register_write = host_write && entry_space && !entry_status;
assign register_read = host_read && entry_space;
assign register_address = host_address;
assign register_write_data = host_write_data;

assign config_crc_enable = control_q[0];
assign config_alert_enable = control_q[1];
assign config_retry_enable = control_q[2];
assign config_write_latency = write_latency_q;
assign config_parity_window_min = parity_window_q[7:0];
assign config_parity_window_max = parity_window_q[15:8];
assign config_crc_window_min = crc_window_q[7:0];
assign config_crc_window_max = crc_window_q[15:8];
assign config_retry_gap = retry_gap_q;

endmodule
