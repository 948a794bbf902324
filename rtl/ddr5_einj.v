// DDR5 command-parity and write-CRC error injector, one subchannel
module ddr5_einj #(
    parameter TRIGGER_ENTRIES = 8
) (
    // DFI, controller side
    input  wire [55:0]  mc_dfi_address,
    input  wire [7:0]   mc_dfi_cs_n,
    input  wire [3:0]   mc_dfi_parity,
    input  wire [319:0] mc_dfi_wrdata,
    input  wire [3:0]   mc_dfi_wrdata_en,
    output wire [3:0]   mc_dfi_alert_n,

    // DFI, PHY side
    output wire [55:0]  phy_dfi_address,
    output wire [7:0]   phy_dfi_cs_n,
    output wire [3:0]   phy_dfi_parity,
    output wire [319:0] phy_dfi_wrdata,
    output wire [3:0]   phy_dfi_wrdata_en,
    input  wire [3:0]   phy_dfi_alert_n,

    input  wire         dfi_clk,
    input  wire         dfi_rst_n,

    // AHB-Lite
    input  wire         hclk,
    input  wire         hresetn,
    input  wire         ahb_hsel,
    input  wire [11:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire [31:0]  ahb_hrdata,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,

    // Trace
    input  wire         trc_clk,
    input  wire         trc_rst_n,
    output wire         trc_valid,
    output wire [63:0]  trc_data,
    input  wire         trc_ready,

    // Scan
    input  wire         scan_clk,
    input  wire         scan_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

// Clock roots
wire dfi_clock;
wire ahb_clock;
wire trace_clock;

einj_clock_mux u_dfi_clock_mux (
    .clock_functional (dfi_clk),
    .clock_scan       (scan_clk),
    .select           (scan_mode),
    .clock_out        (dfi_clock)
);

einj_clock_mux u_ahb_clock_mux (
    .clock_functional (hclk),
    .clock_scan       (scan_clk),
    .select           (scan_mode),
    .clock_out        (ahb_clock)
);

einj_clock_mux u_trace_clock_mux (
    .clock_functional (trc_clk),
    .clock_scan       (scan_clk),
    .select           (scan_mode),
    .clock_out        (trace_clock)
);

// Resets
wire dfi_reset;
wire ahb_reset;
wire trace_reset;

einj_reset_sync u_dfi_reset_sync (
    .clock      (dfi_clock),
    .reset_n_in (dfi_rst_n),
    .test_mode  (scan_mode),
    .reset      (dfi_reset)
);

einj_reset_sync u_ahb_reset_sync (
    .clock      (ahb_clock),
    .reset_n_in (hresetn),
    .test_mode  (scan_mode),
    .reset      (ahb_reset)
);

einj_reset_sync u_trace_reset_sync (
    .clock      (trace_clock),
    .reset_n_in (trc_rst_n),
    .test_mode  (scan_mode),
    .reset      (trace_reset)
);

// Pipe stages
wire [55:0]  p1_address;
wire [7:0]   p1_cs_n;
wire [3:0]   p1_parity;
wire [319:0] p1_wrdata;
wire [3:0]   p1_wrdata_en;
wire [55:0]  p2_address;
wire [7:0]   p2_cs_n;
wire [3:0]   p2_parity;
wire [319:0] p2_wrdata;
wire [3:0]   p2_wrdata_en;
wire [55:0]  p3_address;
wire [7:0]   p3_cs_n;
wire [3:0]   p3_parity;
wire [319:0] p3_wrdata;
wire [3:0]   p3_wrdata_en;
wire [55:0]  p4_address;
wire [7:0]   p4_cs_n;
wire [3:0]   p4_parity;
wire [319:0] p4_wrdata;
wire [3:0]   p4_wrdata_en;

// Change flags and coarse gate enables of the front end
wire         p1_command_change;
wire         p3_slot_load;
wire         p4_slot_load;
wire         decode_open;
wire         shadow_open;
wire         trigger_open;

// Masks into P5
wire [55:0]  p4_ca_mask;
wire         p4_ca_mask_valid;
wire [3:0]   p4_parity_mask;
wire [319:0] p4_data_mask;

// Slots at P3, from decode
wire         p3_slot_a_valid;
wire [3:0]   p3_slot_a_code;
wire         p3_slot_a_two_ui;
wire [1:0]   p3_slot_a_phase;
wire         p3_slot_a_rank;
wire [5:0]   p3_slot_a_bank;
wire [17:0]  p3_slot_a_activate_row;
wire [15:0]  p3_slot_a_sequence;
wire [63:0]  p3_slot_a_bank_select;
wire         p3_slot_a_activate;
wire         p3_slot_a_access;
wire         p3_slot_a_close_bank;
wire [1:0]   p3_slot_a_close_rank;
wire [7:0]   p3_slot_a_close_bank_all_groups;
wire         p3_slot_a_apply;
wire         p3_slot_a_closed_before;
wire         p3_slot_b_valid;
wire [3:0]   p3_slot_b_code;
wire         p3_slot_b_two_ui;
wire [1:0]   p3_slot_b_phase;
wire         p3_slot_b_rank;
wire [5:0]   p3_slot_b_bank;
wire [17:0]  p3_slot_b_activate_row;
wire [15:0]  p3_slot_b_sequence;
wire [63:0]  p3_slot_b_bank_select;
wire         p3_slot_b_activate;
wire         p3_slot_b_access;
wire         p3_slot_b_close_bank;
wire [1:0]   p3_slot_b_close_rank;
wire [7:0]   p3_slot_b_close_bank_all_groups;
wire         p3_slot_b_apply;
wire         p3_slot_b_opened_before;
wire         p3_slot_b_closed_before;
wire         p3_slot_b_row_from_a;
wire [13:0]  p3_unslotted_a_close;
wire [1:0]   p3_unslotted_a_position;
wire [13:0]  p3_unslotted_b_close;
wire [1:0]   p3_unslotted_b_position;

// Shadow read at P3
wire [17:0]  p3_slot_a_read_row;
wire         p3_slot_a_read_open;
wire [17:0]  p3_slot_b_read_row;
wire         p3_slot_b_read_open;

// Original parity errors at P4
wire [1:0]   p4_slot_a_parity_error;
wire [1:0]   p4_slot_b_parity_error;
wire         p4_unslotted_error_before_a;
wire         p4_unslotted_error_before_b;
wire         p4_unslotted_error;

// Slot bundle at P4
wire         p4_slot_a_valid;
wire [3:0]   p4_slot_a_code;
wire         p4_slot_a_two_ui;
wire [1:0]   p4_slot_a_phase;
wire         p4_slot_a_rank;
wire [5:0]   p4_slot_a_bank;
wire [17:0]  p4_slot_a_row;
wire [27:0]  p4_slot_a_ca;
wire [17:0]  p4_slot_a_activate_row;
wire [15:0]  p4_slot_a_sequence;
wire         p4_slot_a_dropped;
wire         p4_slot_a_legal;
wire         p4_slot_a_fire;
wire [1:0]   p4_slot_a_kind;
wire [4:0]   p4_slot_a_select;
wire [39:0]  p4_slot_a_mask;
wire [1:0]   p4_slot_a_parity_flip;
wire         p4_slot_b_valid;
wire [3:0]   p4_slot_b_code;
wire         p4_slot_b_two_ui;
wire [1:0]   p4_slot_b_phase;
wire         p4_slot_b_rank;
wire [5:0]   p4_slot_b_bank;
wire [17:0]  p4_slot_b_row;
wire [27:0]  p4_slot_b_ca;
wire [17:0]  p4_slot_b_activate_row;
wire [15:0]  p4_slot_b_sequence;
wire         p4_slot_b_dropped;
wire         p4_slot_b_legal;
wire         p4_slot_b_fire;
wire [1:0]   p4_slot_b_kind;
wire [4:0]   p4_slot_b_select;
wire [39:0]  p4_slot_b_mask;
wire [1:0]   p4_slot_b_parity_flip;
wire         p4_rcd_blocking;

// Write queue to burst framing
wire         queue_pop;
wire         head_valid;
wire [9:0]   head_offset;
wire         head_crc;
wire         head_check;
wire         head_inject;
wire [4:0]   head_inject_beat;
wire [39:0]  head_mask;
wire [15:0]  head_sequence;
wire         next_valid;
wire [9:0]   next_offset;
wire         next_crc;
wire         next_check;
wire         next_inject;
wire [4:0]   next_inject_beat;
wire [39:0]  next_mask;
wire [15:0]  next_sequence;
wire         after_valid;
wire [9:0]   after_offset;
wire         after_crc;
wire         after_check;
wire         after_inject;
wire [4:0]   after_inject_beat;
wire [39:0]  after_mask;
wire [15:0]  after_sequence;

// Burst bundle and burst tags
wire         p3_store_valid;
wire         p3_store_half;
wire [15:0]  p3_store_sequence;
wire [319:0] p3_store_data;
wire [3:0]   p4_burst_data;
wire [3:0]   p4_burst_first;
wire [3:0]   p4_burst_crc;
wire [15:0]  p4_burst_sequence;

// Alert bundle
wire         alert_fall;
wire         alert_parity_error;
wire [15:0]  alert_parity_sequence;
wire         alert_crc_error;
wire [15:0]  alert_crc_sequence;

// Retry
wire         retry_stream_end;
wire         retry_check_open;
wire         retry_open;

// Configuration and status
wire         config_crc_enable;
wire         config_alert_enable;
wire         config_retry_enable;
wire [7:0]   config_write_latency;
wire [7:0]   config_parity_window_min;
wire [7:0]   config_parity_window_max;
wire [7:0]   config_crc_window_min;
wire [7:0]   config_crc_window_max;
wire [7:0]   config_retry_gap;
wire [1:0]   status_rank_held;

// Register bus
wire         host_write;
wire         host_read;
wire [11:0]  host_address;
wire [31:0]  host_write_data;
wire [31:0]  host_read_data;
wire         host_error;
wire         host_strobe_next;
wire         register_write;
wire         register_read;
wire [11:0]  register_address;
wire [31:0]  register_write_data;
wire [31:0]  trigger_read_data;
wire         trigger_address_hit;

// Counters
wire [47:0]  decode_count_add;
wire [47:0]  shadow_count_add;
wire [47:0]  trigger_count_add;
wire [47:0]  burst_count_add;
wire [47:0]  alert_count_add;
wire [47:0]  event_count_add;
wire [2:0]   count_add_retry_pass;
wire [2:0]   count_add_retry_fail;
wire [2:0]   count_add_retry_other;
wire [47:0]  count_add;

// Events
wire         event_fire_a_valid;
wire [42:0]  event_fire_a_payload;
wire         event_fire_b_valid;
wire [42:0]  event_fire_b_payload;
wire         event_fire_lost_a_valid;
wire [42:0]  event_fire_lost_a_payload;
wire         event_fire_lost_b_valid;
wire [42:0]  event_fire_lost_b_payload;
wire         event_unslotted_a_valid;
wire [42:0]  event_unslotted_a_payload;
wire         event_unslotted_b_valid;
wire [42:0]  event_unslotted_b_payload;
wire         event_framing_valid;
wire [42:0]  event_framing_payload;
wire [1:0]   event_framing_extra;
wire [2:0]   event_alert_extra;
wire [3:0]   event_extra_drops;
wire         event_wren_valid;
wire [42:0]  event_wren_payload;
wire         event_parity_a_valid;
wire [42:0]  event_parity_a_payload;
wire         event_parity_b_valid;
wire [42:0]  event_parity_b_payload;
wire         event_crc_valid;
wire [42:0]  event_crc_payload;
wire         event_alert_ok_valid;
wire [42:0]  event_alert_ok_payload;
wire         event_alert_missing_valid;
wire [42:0]  event_alert_missing_payload;
wire         event_alert_unexpected_valid;
wire [42:0]  event_alert_unexpected_payload;
wire         event_retry_pass_valid;
wire [42:0]  event_retry_pass_payload;
wire         event_retry_wrong_valid;
wire [42:0]  event_retry_wrong_payload;
wire         event_retry_data_valid;
wire [42:0]  event_retry_data_payload;
wire         event_retry_not_recorded_valid;
wire [42:0]  event_retry_not_recorded_payload;
wire         event_retry_overlap_valid;
wire [42:0]  event_retry_overlap_payload;
wire         event_illegal_a_valid;
wire [42:0]  event_illegal_a_payload;
wire         event_illegal_b_valid;
wire [42:0]  event_illegal_b_payload;
wire         event_late_a_valid;
wire [42:0]  event_late_a_payload;
wire         event_late_b_valid;
wire [42:0]  event_late_b_payload;
wire         event_no_crc_a_valid;
wire [42:0]  event_no_crc_a_payload;
wire         event_no_crc_b_valid;
wire [42:0]  event_no_crc_b_payload;
wire         event_ca_alias_a_valid;
wire [42:0]  event_ca_alias_a_payload;
wire         event_ca_alias_b_valid;
wire [42:0]  event_ca_alias_b_payload;

// Branch gates seen by other units
wire         wrinj_open;
wire         burst_open;
wire         alert_open;
wire         event_open;
wire         free_units_open;
wire         event_source_open;
wire         count_source_open;

// Event FIFO crossing
wire         fifo_write_clock;
wire         fifo_write_enable;
wire [6:0]   fifo_write_address;
wire [63:0]  fifo_write_data;
wire         fifo_read_enable;
wire [6:0]   fifo_read_address;
wire [63:0]  fifo_read_data;
wire [7:0]   write_gray;
wire [7:0]   read_gray;
wire         event_flush_request;
wire         event_flush_acknowledge;
wire         trace_flush_request;
wire         trace_flush_acknowledge;

// Pass-through pipeline
einj_pipe u_pipe (
    .clock             (dfi_clock),
    .reset             (dfi_reset),
    .scan_enable       (scan_en),
    .mc_dfi_address    (mc_dfi_address),
    .mc_dfi_cs_n       (mc_dfi_cs_n),
    .mc_dfi_parity     (mc_dfi_parity),
    .mc_dfi_wrdata     (mc_dfi_wrdata),
    .mc_dfi_wrdata_en  (mc_dfi_wrdata_en),
    .p4_ca_mask        (p4_ca_mask),
    .p4_ca_mask_valid  (p4_ca_mask_valid),
    .p4_parity_mask    (p4_parity_mask),
    .p4_data_mask      (p4_data_mask),
    .p1_address        (p1_address),
    .p1_cs_n           (p1_cs_n),
    .p1_parity         (p1_parity),
    .p1_wrdata         (p1_wrdata),
    .p1_wrdata_en      (p1_wrdata_en),
    .p2_address        (p2_address),
    .p2_cs_n           (p2_cs_n),
    .p2_parity         (p2_parity),
    .p2_wrdata         (p2_wrdata),
    .p2_wrdata_en      (p2_wrdata_en),
    .p3_address        (p3_address),
    .p3_cs_n           (p3_cs_n),
    .p3_parity         (p3_parity),
    .p3_wrdata         (p3_wrdata),
    .p3_wrdata_en      (p3_wrdata_en),
    .p4_address        (p4_address),
    .p4_cs_n           (p4_cs_n),
    .p4_parity         (p4_parity),
    .p4_wrdata         (p4_wrdata),
    .p4_wrdata_en      (p4_wrdata_en),
    .phy_dfi_address   (phy_dfi_address),
    .phy_dfi_cs_n      (phy_dfi_cs_n),
    .phy_dfi_parity    (phy_dfi_parity),
    .phy_dfi_wrdata    (phy_dfi_wrdata),
    .phy_dfi_wrdata_en (phy_dfi_wrdata_en),
    .p1_command_change (p1_command_change)
);

// Command framing and decode
einj_decode u_decode (
    .clock                           (dfi_clock),
    .reset                           (dfi_reset),
    .scan_enable                     (scan_en),
    .p1_address                      (p1_address),
    .p1_cs_n                         (p1_cs_n),
    .p1_parity                       (p1_parity),
    .p2_address                      (p2_address),
    .p2_cs_n                         (p2_cs_n),
    .p1_command_change               (p1_command_change),
    .p3_slot_a_valid                 (p3_slot_a_valid),
    .p3_slot_a_code                  (p3_slot_a_code),
    .p3_slot_a_two_ui                (p3_slot_a_two_ui),
    .p3_slot_a_phase                 (p3_slot_a_phase),
    .p3_slot_a_rank                  (p3_slot_a_rank),
    .p3_slot_a_bank                  (p3_slot_a_bank),
    .p3_slot_a_activate_row          (p3_slot_a_activate_row),
    .p3_slot_a_sequence              (p3_slot_a_sequence),
    .p3_slot_a_bank_select           (p3_slot_a_bank_select),
    .p3_slot_a_activate              (p3_slot_a_activate),
    .p3_slot_a_access                (p3_slot_a_access),
    .p3_slot_a_close_bank            (p3_slot_a_close_bank),
    .p3_slot_a_close_rank            (p3_slot_a_close_rank),
    .p3_slot_a_close_bank_all_groups (p3_slot_a_close_bank_all_groups),
    .p3_slot_a_apply                 (p3_slot_a_apply),
    .p3_slot_a_closed_before         (p3_slot_a_closed_before),
    .p3_slot_b_valid                 (p3_slot_b_valid),
    .p3_slot_b_code                  (p3_slot_b_code),
    .p3_slot_b_two_ui                (p3_slot_b_two_ui),
    .p3_slot_b_phase                 (p3_slot_b_phase),
    .p3_slot_b_rank                  (p3_slot_b_rank),
    .p3_slot_b_bank                  (p3_slot_b_bank),
    .p3_slot_b_activate_row          (p3_slot_b_activate_row),
    .p3_slot_b_sequence              (p3_slot_b_sequence),
    .p3_slot_b_bank_select           (p3_slot_b_bank_select),
    .p3_slot_b_activate              (p3_slot_b_activate),
    .p3_slot_b_access                (p3_slot_b_access),
    .p3_slot_b_close_bank            (p3_slot_b_close_bank),
    .p3_slot_b_close_rank            (p3_slot_b_close_rank),
    .p3_slot_b_close_bank_all_groups (p3_slot_b_close_bank_all_groups),
    .p3_slot_b_apply                 (p3_slot_b_apply),
    .p3_slot_b_opened_before         (p3_slot_b_opened_before),
    .p3_slot_b_closed_before         (p3_slot_b_closed_before),
    .p3_slot_b_row_from_a            (p3_slot_b_row_from_a),
    .p3_unslotted_a_close            (p3_unslotted_a_close),
    .p3_unslotted_a_position         (p3_unslotted_a_position),
    .p3_unslotted_b_close            (p3_unslotted_b_close),
    .p3_unslotted_b_position         (p3_unslotted_b_position),
    .p4_slot_a_parity_error          (p4_slot_a_parity_error),
    .p4_slot_b_parity_error          (p4_slot_b_parity_error),
    .p4_unslotted_error_before_a     (p4_unslotted_error_before_a),
    .p4_unslotted_error_before_b     (p4_unslotted_error_before_b),
    .p4_unslotted_error              (p4_unslotted_error),
    .p4_slot_a_valid                 (p4_slot_a_valid),
    .p4_slot_a_code                  (p4_slot_a_code),
    .p4_slot_a_two_ui                (p4_slot_a_two_ui),
    .p4_slot_a_phase                 (p4_slot_a_phase),
    .p4_slot_a_rank                  (p4_slot_a_rank),
    .p4_slot_a_bank                  (p4_slot_a_bank),
    .p4_slot_a_ca                    (p4_slot_a_ca),
    .p4_slot_a_sequence              (p4_slot_a_sequence),
    .p4_slot_a_activate_row          (p4_slot_a_activate_row),
    .p4_slot_b_valid                 (p4_slot_b_valid),
    .p4_slot_b_code                  (p4_slot_b_code),
    .p4_slot_b_two_ui                (p4_slot_b_two_ui),
    .p4_slot_b_phase                 (p4_slot_b_phase),
    .p4_slot_b_rank                  (p4_slot_b_rank),
    .p4_slot_b_bank                  (p4_slot_b_bank),
    .p4_slot_b_ca                    (p4_slot_b_ca),
    .p4_slot_b_sequence              (p4_slot_b_sequence),
    .p4_slot_b_activate_row          (p4_slot_b_activate_row),
    .status_rank_held                (status_rank_held),
    .count_add                       (decode_count_add),
    .event_unslotted_a_valid         (event_unslotted_a_valid),
    .event_unslotted_a_payload       (event_unslotted_a_payload),
    .event_unslotted_b_valid         (event_unslotted_b_valid),
    .event_unslotted_b_payload       (event_unslotted_b_payload),
    .event_framing_valid             (event_framing_valid),
    .event_framing_payload           (event_framing_payload),
    .event_framing_extra             (event_framing_extra),
    .decode_open                     (decode_open),
    .p3_slot_load                    (p3_slot_load),
    .p4_slot_load                    (p4_slot_load)
);

// Bank-state shadow
einj_shadow u_shadow (
    .clock                           (dfi_clock),
    .reset                           (dfi_reset),
    .scan_enable                     (scan_en),
    .p3_slot_a_valid                 (p3_slot_a_valid),
    .p3_slot_a_bank                  (p3_slot_a_bank),
    .p3_slot_a_activate_row          (p3_slot_a_activate_row),
    .p3_slot_a_bank_select           (p3_slot_a_bank_select),
    .p3_slot_a_activate              (p3_slot_a_activate),
    .p3_slot_a_access                (p3_slot_a_access),
    .p3_slot_a_close_bank            (p3_slot_a_close_bank),
    .p3_slot_a_close_rank            (p3_slot_a_close_rank),
    .p3_slot_a_close_bank_all_groups (p3_slot_a_close_bank_all_groups),
    .p3_slot_a_apply                 (p3_slot_a_apply),
    .p3_slot_a_closed_before         (p3_slot_a_closed_before),
    .p3_slot_b_valid                 (p3_slot_b_valid),
    .p3_slot_b_bank                  (p3_slot_b_bank),
    .p3_slot_b_bank_select           (p3_slot_b_bank_select),
    .p3_slot_b_activate              (p3_slot_b_activate),
    .p3_slot_b_access                (p3_slot_b_access),
    .p3_slot_b_close_bank            (p3_slot_b_close_bank),
    .p3_slot_b_close_rank            (p3_slot_b_close_rank),
    .p3_slot_b_close_bank_all_groups (p3_slot_b_close_bank_all_groups),
    .p3_slot_b_apply                 (p3_slot_b_apply),
    .p3_slot_b_opened_before         (p3_slot_b_opened_before),
    .p3_slot_b_closed_before         (p3_slot_b_closed_before),
    .p3_slot_b_row_from_a            (p3_slot_b_row_from_a),
    .p3_unslotted_a_close            (p3_unslotted_a_close),
    .p3_unslotted_a_position         (p3_unslotted_a_position),
    .p3_unslotted_b_close            (p3_unslotted_b_close),
    .p3_unslotted_b_position         (p3_unslotted_b_position),
    .p3_slot_a_read_row              (p3_slot_a_read_row),
    .p3_slot_a_read_open             (p3_slot_a_read_open),
    .p3_slot_b_read_row              (p3_slot_b_read_row),
    .p3_slot_b_read_open             (p3_slot_b_read_open),
    .p4_slot_a_valid                 (p4_slot_a_valid),
    .p4_slot_a_code                  (p4_slot_a_code),
    .p4_slot_a_bank                  (p4_slot_a_bank),
    .p4_slot_a_activate_row          (p4_slot_a_activate_row),
    .p4_slot_a_sequence              (p4_slot_a_sequence),
    .p4_slot_a_parity_error          (p4_slot_a_parity_error),
    .p4_slot_a_parity_flip           (p4_slot_a_parity_flip),
    .p4_slot_b_valid                 (p4_slot_b_valid),
    .p4_slot_b_code                  (p4_slot_b_code),
    .p4_slot_b_bank                  (p4_slot_b_bank),
    .p4_slot_b_activate_row          (p4_slot_b_activate_row),
    .p4_slot_b_sequence              (p4_slot_b_sequence),
    .p4_slot_b_parity_error          (p4_slot_b_parity_error),
    .p4_slot_b_parity_flip           (p4_slot_b_parity_flip),
    .p4_unslotted_error_before_a     (p4_unslotted_error_before_a),
    .p4_unslotted_error_before_b     (p4_unslotted_error_before_b),
    .p4_unslotted_error              (p4_unslotted_error),
    .retry_stream_end                (retry_stream_end),
    .p3_slot_load                    (p3_slot_load),
    .p4_slot_load                    (p4_slot_load),
    .p4_slot_a_row                   (p4_slot_a_row),
    .p4_slot_a_legal                 (p4_slot_a_legal),
    .p4_slot_a_dropped               (p4_slot_a_dropped),
    .p4_slot_b_row                   (p4_slot_b_row),
    .p4_slot_b_legal                 (p4_slot_b_legal),
    .p4_slot_b_dropped               (p4_slot_b_dropped),
    .p4_rcd_blocking                 (p4_rcd_blocking),
    .count_add                       (shadow_count_add),
    .event_illegal_a_valid           (event_illegal_a_valid),
    .event_illegal_a_payload         (event_illegal_a_payload),
    .event_illegal_b_valid           (event_illegal_b_valid),
    .event_illegal_b_payload         (event_illegal_b_payload),
    .shadow_open                     (shadow_open)
);

// Trigger table
einj_trigger #(
    .TRIGGER_ENTRIES (TRIGGER_ENTRIES)
) u_trigger (
    .clock                     (dfi_clock),
    .reset                     (dfi_reset),
    .scan_enable               (scan_en),
    .register_write            (register_write),
    .register_read             (register_read),
    .register_address          (register_address),
    .register_write_data       (register_write_data),
    .register_strobe_next      (host_strobe_next),
    .trigger_read_data         (trigger_read_data),
    .trigger_address_hit       (trigger_address_hit),
    .p3_slot_a_valid           (p3_slot_a_valid),
    .p3_slot_a_code            (p3_slot_a_code),
    .p3_slot_a_bank            (p3_slot_a_bank),
    .p3_slot_a_activate_row    (p3_slot_a_activate_row),
    .p3_slot_a_read_row        (p3_slot_a_read_row),
    .p3_slot_a_read_open       (p3_slot_a_read_open),
    .p3_slot_b_valid           (p3_slot_b_valid),
    .p3_slot_b_code            (p3_slot_b_code),
    .p3_slot_b_bank            (p3_slot_b_bank),
    .p3_slot_b_activate_row    (p3_slot_b_activate_row),
    .p3_slot_b_read_row        (p3_slot_b_read_row),
    .p3_slot_b_read_open       (p3_slot_b_read_open),
    .p3_slot_load              (p3_slot_load),
    .p4_slot_a_two_ui          (p4_slot_a_two_ui),
    .p4_slot_a_phase           (p4_slot_a_phase),
    .p4_slot_a_sequence        (p4_slot_a_sequence),
    .p4_slot_a_dropped         (p4_slot_a_dropped),
    .p4_slot_b_two_ui          (p4_slot_b_two_ui),
    .p4_slot_b_phase           (p4_slot_b_phase),
    .p4_slot_b_sequence        (p4_slot_b_sequence),
    .p4_slot_b_dropped         (p4_slot_b_dropped),
    .p4_slot_a_fire            (p4_slot_a_fire),
    .p4_slot_a_kind            (p4_slot_a_kind),
    .p4_slot_a_select          (p4_slot_a_select),
    .p4_slot_a_mask            (p4_slot_a_mask),
    .p4_slot_a_parity_flip     (p4_slot_a_parity_flip),
    .p4_slot_b_fire            (p4_slot_b_fire),
    .p4_slot_b_kind            (p4_slot_b_kind),
    .p4_slot_b_select          (p4_slot_b_select),
    .p4_slot_b_mask            (p4_slot_b_mask),
    .p4_slot_b_parity_flip     (p4_slot_b_parity_flip),
    .p4_ca_mask                (p4_ca_mask),
    .p4_ca_mask_valid          (p4_ca_mask_valid),
    .p4_parity_mask            (p4_parity_mask),
    .count_add                 (trigger_count_add),
    .event_fire_a_valid        (event_fire_a_valid),
    .event_fire_a_payload      (event_fire_a_payload),
    .event_fire_b_valid        (event_fire_b_valid),
    .event_fire_b_payload      (event_fire_b_payload),
    .event_fire_lost_a_valid   (event_fire_lost_a_valid),
    .event_fire_lost_a_payload (event_fire_lost_a_payload),
    .event_fire_lost_b_valid   (event_fire_lost_b_valid),
    .event_fire_lost_b_payload (event_fire_lost_b_payload),
    .event_ca_alias_a_valid    (event_ca_alias_a_valid),
    .event_ca_alias_a_payload  (event_ca_alias_a_payload),
    .event_ca_alias_b_valid    (event_ca_alias_b_valid),
    .event_ca_alias_b_payload  (event_ca_alias_b_payload),
    .trigger_open              (trigger_open)
);

// Write command queue
einj_wrinj u_wrinj (
    .clock                  (dfi_clock),
    .reset                  (dfi_reset),
    .scan_enable            (scan_en),
    .config_crc_enable      (config_crc_enable),
    .config_write_latency   (config_write_latency),
    .p3_slot_a_valid        (p3_slot_a_valid),
    .p3_slot_a_code         (p3_slot_a_code),
    .p3_slot_b_valid        (p3_slot_b_valid),
    .p3_slot_b_code         (p3_slot_b_code),
    .p4_slot_a_valid        (p4_slot_a_valid),
    .p4_slot_a_code         (p4_slot_a_code),
    .p4_slot_a_phase        (p4_slot_a_phase),
    .p4_slot_a_sequence     (p4_slot_a_sequence),
    .p4_slot_a_dropped      (p4_slot_a_dropped),
    .p4_slot_a_fire         (p4_slot_a_fire),
    .p4_slot_a_kind         (p4_slot_a_kind),
    .p4_slot_a_select       (p4_slot_a_select),
    .p4_slot_a_mask         (p4_slot_a_mask),
    .p4_slot_b_valid        (p4_slot_b_valid),
    .p4_slot_b_code         (p4_slot_b_code),
    .p4_slot_b_phase        (p4_slot_b_phase),
    .p4_slot_b_sequence     (p4_slot_b_sequence),
    .p4_slot_b_dropped      (p4_slot_b_dropped),
    .p4_slot_b_fire         (p4_slot_b_fire),
    .p4_slot_b_kind         (p4_slot_b_kind),
    .p4_slot_b_select       (p4_slot_b_select),
    .p4_slot_b_mask         (p4_slot_b_mask),
    .queue_pop              (queue_pop),
    .head_valid             (head_valid),
    .head_offset            (head_offset),
    .head_crc               (head_crc),
    .head_check             (head_check),
    .head_inject            (head_inject),
    .head_inject_beat       (head_inject_beat),
    .head_mask              (head_mask),
    .head_sequence          (head_sequence),
    .next_valid             (next_valid),
    .next_offset            (next_offset),
    .next_crc               (next_crc),
    .next_check             (next_check),
    .next_inject            (next_inject),
    .next_inject_beat       (next_inject_beat),
    .next_mask              (next_mask),
    .next_sequence          (next_sequence),
    .after_valid            (after_valid),
    .after_offset           (after_offset),
    .after_crc              (after_crc),
    .after_check            (after_check),
    .after_inject           (after_inject),
    .after_inject_beat      (after_inject_beat),
    .after_mask             (after_mask),
    .after_sequence         (after_sequence),
    .event_late_a_valid     (event_late_a_valid),
    .event_late_a_payload   (event_late_a_payload),
    .event_late_b_valid     (event_late_b_valid),
    .event_late_b_payload   (event_late_b_payload),
    .event_no_crc_a_valid   (event_no_crc_a_valid),
    .event_no_crc_a_payload (event_no_crc_a_payload),
    .event_no_crc_b_valid   (event_no_crc_b_valid),
    .event_no_crc_b_payload (event_no_crc_b_payload),
    .wrinj_open             (wrinj_open)
);

// Burst framing and data masks
einj_burst u_burst (
    .clock                (dfi_clock),
    .reset                (dfi_reset),
    .scan_enable          (scan_en),
    .config_write_latency (config_write_latency),
    .wrinj_open           (wrinj_open),
    .queue_pop            (queue_pop),
    .head_valid           (head_valid),
    .head_offset          (head_offset),
    .head_crc             (head_crc),
    .head_check           (head_check),
    .head_inject          (head_inject),
    .head_inject_beat     (head_inject_beat),
    .head_mask            (head_mask),
    .head_sequence        (head_sequence),
    .next_valid           (next_valid),
    .next_offset          (next_offset),
    .next_crc             (next_crc),
    .next_check           (next_check),
    .next_inject          (next_inject),
    .next_inject_beat     (next_inject_beat),
    .next_mask            (next_mask),
    .next_sequence        (next_sequence),
    .after_valid          (after_valid),
    .after_offset         (after_offset),
    .after_crc            (after_crc),
    .after_check          (after_check),
    .after_inject         (after_inject),
    .after_inject_beat    (after_inject_beat),
    .after_mask           (after_mask),
    .after_sequence       (after_sequence),
    .p2_wrdata_en         (p2_wrdata_en),
    .p3_wrdata            (p3_wrdata),
    .p3_wrdata_en         (p3_wrdata_en),
    .p4_wrdata            (p4_wrdata),
    .p4_data_mask         (p4_data_mask),
    .p3_store_valid       (p3_store_valid),
    .p3_store_half        (p3_store_half),
    .p3_store_sequence    (p3_store_sequence),
    .p3_store_data        (p3_store_data),
    .p4_burst_data        (p4_burst_data),
    .p4_burst_first       (p4_burst_first),
    .p4_burst_crc         (p4_burst_crc),
    .p4_burst_sequence    (p4_burst_sequence),
    .event_wren_valid     (event_wren_valid),
    .event_wren_payload   (event_wren_payload),
    .count_add            (burst_count_add),
    .burst_open           (burst_open)
);

// Alert prediction, check and forward. P5 is what leaves for the PHY.
einj_alert u_alert (
    .clock                          (dfi_clock),
    .reset                          (dfi_reset),
    .scan_enable                    (scan_en),
    .config_alert_enable            (config_alert_enable),
    .config_parity_window_min       (config_parity_window_min),
    .config_parity_window_max       (config_parity_window_max),
    .config_crc_window_min          (config_crc_window_min),
    .config_crc_window_max          (config_crc_window_max),
    .p3_slot_a_valid                (p3_slot_a_valid),
    .p3_slot_b_valid                (p3_slot_b_valid),
    .p4_slot_a_valid                (p4_slot_a_valid),
    .p4_slot_a_two_ui               (p4_slot_a_two_ui),
    .p4_slot_a_phase                (p4_slot_a_phase),
    .p4_slot_a_sequence             (p4_slot_a_sequence),
    .p4_slot_b_valid                (p4_slot_b_valid),
    .p4_slot_b_two_ui               (p4_slot_b_two_ui),
    .p4_slot_b_phase                (p4_slot_b_phase),
    .p4_slot_b_sequence             (p4_slot_b_sequence),
    .p4_rcd_blocking                (p4_rcd_blocking),
    .p4_unslotted_error_before_a    (p4_unslotted_error_before_a),
    .p4_unslotted_error_before_b    (p4_unslotted_error_before_b),
    .burst_open                     (burst_open),
    .p4_burst_data                  (p4_burst_data),
    .p4_burst_first                 (p4_burst_first),
    .p4_burst_crc                   (p4_burst_crc),
    .p4_burst_sequence              (p4_burst_sequence),
    .p5_address                     (phy_dfi_address),
    .p5_parity                      (phy_dfi_parity),
    .p5_wrdata                      (phy_dfi_wrdata),
    .phy_dfi_alert_n                (phy_dfi_alert_n),
    .mc_dfi_alert_n                 (mc_dfi_alert_n),
    .alert_fall                     (alert_fall),
    .alert_parity_error             (alert_parity_error),
    .alert_parity_sequence          (alert_parity_sequence),
    .alert_crc_error                (alert_crc_error),
    .alert_crc_sequence             (alert_crc_sequence),
    .event_parity_a_valid           (event_parity_a_valid),
    .event_parity_a_payload         (event_parity_a_payload),
    .event_parity_b_valid           (event_parity_b_valid),
    .event_parity_b_payload         (event_parity_b_payload),
    .event_crc_valid                (event_crc_valid),
    .event_crc_payload              (event_crc_payload),
    .event_alert_ok_valid           (event_alert_ok_valid),
    .event_alert_ok_payload         (event_alert_ok_payload),
    .event_alert_missing_valid      (event_alert_missing_valid),
    .event_alert_missing_payload    (event_alert_missing_payload),
    .event_alert_unexpected_valid   (event_alert_unexpected_valid),
    .event_alert_unexpected_payload (event_alert_unexpected_payload),
    .event_extra_drops              (event_alert_extra),
    .count_add                      (alert_count_add),
    .alert_open                     (alert_open)
);

// Retry tracker with the history and the write store
einj_retry u_retry (
    .clock                            (dfi_clock),
    .reset                            (dfi_reset),
    .scan_enable                      (scan_en),
    .p4_slot_a_valid                  (p4_slot_a_valid),
    .p4_slot_a_code                   (p4_slot_a_code),
    .p4_slot_a_two_ui                 (p4_slot_a_two_ui),
    .p4_slot_a_rank                   (p4_slot_a_rank),
    .p4_slot_a_ca                     (p4_slot_a_ca),
    .p4_slot_a_sequence               (p4_slot_a_sequence),
    .p4_slot_a_dropped                (p4_slot_a_dropped),
    .p4_slot_a_legal                  (p4_slot_a_legal),
    .p4_slot_b_valid                  (p4_slot_b_valid),
    .p4_slot_b_code                   (p4_slot_b_code),
    .p4_slot_b_two_ui                 (p4_slot_b_two_ui),
    .p4_slot_b_rank                   (p4_slot_b_rank),
    .p4_slot_b_ca                     (p4_slot_b_ca),
    .p4_slot_b_sequence               (p4_slot_b_sequence),
    .p4_slot_b_dropped                (p4_slot_b_dropped),
    .p4_slot_b_legal                  (p4_slot_b_legal),
    .p3_store_valid                   (p3_store_valid),
    .p3_store_half                    (p3_store_half),
    .p3_store_sequence                (p3_store_sequence),
    .p3_store_data                    (p3_store_data),
    .alert_fall                       (alert_fall),
    .alert_crc_error                  (alert_crc_error),
    .alert_crc_sequence               (alert_crc_sequence),
    .config_retry_enable              (config_retry_enable),
    .config_retry_gap                 (config_retry_gap),
    .p3_slot_a_valid                  (p3_slot_a_valid),
    .p3_slot_b_valid                  (p3_slot_b_valid),
    .queue_head_valid                 (head_valid),
    .queue_next_valid                 (next_valid),
    .host_write                       (host_write),
    .phy_dfi_alert_n                  (phy_dfi_alert_n),
    .retry_open                       (retry_open),
    .retry_stream_end                 (retry_stream_end),
    .retry_check_open                 (retry_check_open),
    .event_retry_pass_valid           (event_retry_pass_valid),
    .event_retry_pass_payload         (event_retry_pass_payload),
    .event_retry_wrong_valid          (event_retry_wrong_valid),
    .event_retry_wrong_payload        (event_retry_wrong_payload),
    .event_retry_data_valid           (event_retry_data_valid),
    .event_retry_data_payload         (event_retry_data_payload),
    .event_retry_not_recorded_valid   (event_retry_not_recorded_valid),
    .event_retry_not_recorded_payload (event_retry_not_recorded_payload),
    .event_retry_overlap_valid        (event_retry_overlap_valid),
    .event_retry_overlap_payload      (event_retry_overlap_payload),
    .count_add_retry_pass             (count_add_retry_pass),
    .count_add_retry_fail             (count_add_retry_fail),
    .count_add_retry_other            (count_add_retry_other)
);

// Event sources in code order, slot A before slot B
localparam EVENT_SOURCES = 27;

wire [EVENT_SOURCES-1:0]    source_valid;
wire [5*EVENT_SOURCES-1:0]  source_code;
wire [43*EVENT_SOURCES-1:0] source_payload;

assign source_valid = {
    event_ca_alias_b_valid,
    event_ca_alias_a_valid,
    event_no_crc_b_valid,
    event_no_crc_a_valid,
    event_late_b_valid,
    event_late_a_valid,
    event_illegal_b_valid,
    event_illegal_a_valid,
    event_retry_overlap_valid,
    event_retry_not_recorded_valid,
    event_retry_data_valid,
    event_retry_wrong_valid,
    event_retry_pass_valid,
    event_alert_unexpected_valid,
    event_alert_missing_valid,
    event_alert_ok_valid,
    event_crc_valid,
    event_parity_b_valid,
    event_parity_a_valid,
    event_wren_valid,
    event_framing_valid,
    event_unslotted_b_valid,
    event_unslotted_a_valid,
    event_fire_lost_b_valid,
    event_fire_lost_a_valid,
    event_fire_b_valid,
    event_fire_a_valid
};

assign source_code = {
    5'd19,
    5'd19,
    5'd18,
    5'd18,
    5'd17,
    5'd17,
    5'd16,
    5'd16,
    5'd15,
    5'd14,
    5'd13,
    5'd12,
    5'd11,
    5'd10,
    5'd9,
    5'd8,
    5'd7,
    5'd6,
    5'd6,
    5'd5,
    5'd4,
    5'd3,
    5'd3,
    5'd2,
    5'd2,
    5'd1,
    5'd1
};

assign source_payload = {
    event_ca_alias_b_payload,
    event_ca_alias_a_payload,
    event_no_crc_b_payload,
    event_no_crc_a_payload,
    event_late_b_payload,
    event_late_a_payload,
    event_illegal_b_payload,
    event_illegal_a_payload,
    event_retry_overlap_payload,
    event_retry_not_recorded_payload,
    event_retry_data_payload,
    event_retry_wrong_payload,
    event_retry_pass_payload,
    event_alert_unexpected_payload,
    event_alert_missing_payload,
    event_alert_ok_payload,
    event_crc_payload,
    event_parity_b_payload,
    event_parity_a_payload,
    event_wren_payload,
    event_framing_payload,
    event_unslotted_b_payload,
    event_unslotted_a_payload,
    event_fire_lost_b_payload,
    event_fire_lost_a_payload,
    event_fire_b_payload,
    event_fire_a_payload
};

// Payload widths from the event table, in the same order
localparam [6*EVENT_SOURCES-1:0] EVENT_WIDTHS = {
    6'd16,
    6'd16,
    6'd16,
    6'd16,
    6'd16,
    6'd16,
    6'd22,
    6'd22,
    6'd16,
    6'd16,
    6'd21,
    6'd30,
    6'd26,
    6'd2,
    6'd17,
    6'd17,
    6'd26,
    6'd18,
    6'd18,
    6'd9,
    6'd10,
    6'd17,
    6'd17,
    6'd24,
    6'd24,
    6'd24,
    6'd24
};

// Decode, shadow, trigger and retry events and counts change only at an
// edge that their own coarse gates pass
assign free_units_open   = decode_open | shadow_open | trigger_open | retry_open;
assign event_source_open = free_units_open | wrinj_open | burst_open | alert_open;
assign count_source_open = free_units_open | burst_open | alert_open | event_open;

// Event records, FIFO and trace port
assign event_extra_drops = {2'd0, event_framing_extra} + {1'b0, event_alert_extra};

einj_event #(
    .SOURCES       (EVENT_SOURCES),
    .SOURCE_WIDTHS (EVENT_WIDTHS)
) u_event (
    .clock                  (dfi_clock),
    .reset                  (dfi_reset),
    .scan_enable            (scan_en),
    .source_open            (event_source_open),
    .source_valid           (source_valid),
    .source_code            (source_code),
    .source_payload         (source_payload),
    .extra_drops            (event_extra_drops),
    .count_add              (event_count_add),
    .fifo_write_clock       (fifo_write_clock),
    .fifo_write_enable      (fifo_write_enable),
    .fifo_write_address     (fifo_write_address),
    .fifo_write_data        (fifo_write_data),
    .write_gray             (write_gray),
    .read_gray              (read_gray),
    .flush_request          (event_flush_request),
    .flush_acknowledge      (event_flush_acknowledge),
    .peer_flush_request     (trace_flush_request),
    .peer_flush_acknowledge (trace_flush_acknowledge),
    .event_open             (event_open)
);

einj_rf_128x64 u_fifo (
    .write_clock   (fifo_write_clock),
    .write_enable  (fifo_write_enable),
    .write_address (fifo_write_address),
    .write_data    (fifo_write_data),
    .read_clock    (trace_clock),
    .read_enable   (fifo_read_enable),
    .read_address  (fifo_read_address),
    .read_data     (fifo_read_data)
);

einj_trace u_trace (
    .clock                  (trace_clock),
    .reset                  (trace_reset),
    .scan_enable            (scan_en),
    .fifo_read_enable       (fifo_read_enable),
    .fifo_read_address      (fifo_read_address),
    .fifo_read_data         (fifo_read_data),
    .write_gray             (write_gray),
    .read_gray              (read_gray),
    .flush_request          (trace_flush_request),
    .flush_acknowledge      (trace_flush_acknowledge),
    .peer_flush_request     (event_flush_request),
    .peer_flush_acknowledge (event_flush_acknowledge),
    .trc_valid              (trc_valid),
    .trc_data               (trc_data),
    .trc_ready              (trc_ready)
);

// AHB-Lite slave and registers
einj_ahb u_ahb (
    .ahb_clock       (ahb_clock),
    .ahb_reset       (ahb_reset),
    .scan_enable     (scan_en),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .clock           (dfi_clock),
    .reset           (dfi_reset),
    .host_strobe_next (host_strobe_next),
    .host_write      (host_write),
    .host_read       (host_read),
    .host_address    (host_address),
    .host_write_data (host_write_data),
    .host_read_data  (host_read_data),
    .host_error      (host_error)
);

// Every counter has exactly one source unit, so the fields are merged by OR
assign count_add = decode_count_add
    | shadow_count_add
    | trigger_count_add
    | burst_count_add
    | alert_count_add
    | event_count_add
    | {6'd0, count_add_retry_other, count_add_retry_fail, count_add_retry_pass, 33'd0};

einj_regs #(
    .TRIGGER_ENTRIES (TRIGGER_ENTRIES)
) u_regs (
    .clock                    (dfi_clock),
    .reset                    (dfi_reset),
    .scan_enable              (scan_en),
    .host_strobe_next         (host_strobe_next),
    .host_write               (host_write),
    .host_read                (host_read),
    .host_address             (host_address),
    .host_write_data          (host_write_data),
    .host_read_data           (host_read_data),
    .host_error               (host_error),
    .count_open               (count_source_open),
    .count_add                (count_add),
    .rank_held                (status_rank_held),
    .rcd_blocking             (p4_rcd_blocking),
    .retry_check_open         (retry_check_open),
    .config_crc_enable        (config_crc_enable),
    .config_alert_enable      (config_alert_enable),
    .config_retry_enable      (config_retry_enable),
    .config_write_latency     (config_write_latency),
    .config_parity_window_min (config_parity_window_min),
    .config_parity_window_max (config_parity_window_max),
    .config_crc_window_min    (config_crc_window_min),
    .config_crc_window_max    (config_crc_window_max),
    .config_retry_gap         (config_retry_gap),
    .register_write           (register_write),
    .register_read            (register_read),
    .register_address         (register_address),
    .register_write_data      (register_write_data),
    .trigger_read_data        (trigger_read_data),
    .trigger_address_hit      (trigger_address_hit)
);

// Scan chains are stitched in the layout, and scan_in is connected there
assign scan_out = 16'd0;

endmodule
