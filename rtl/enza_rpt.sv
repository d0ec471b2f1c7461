// Top level of Enza-RPT with its shared units and four lanes.
module enza_rpt
  import rpt_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [BEAT_W-1:0]       in_data,
  input  logic                    in_first,
  input  logic                    in_last,
  input  logic                    in_cfg,
  input  logic [BLOCK_W-1:0]      in_block,

  output logic                    out_line_valid,
  input  logic                    out_line_ready,
  output logic [LINE_W-1:0]       out_line_data,
  output logic [LINE_ENTRIES-1:0] out_line_mask,
  output logic [RANGE_W-1:0]      out_line_range,
  output logic [JOB_W-1:0]        out_line_job,

  output logic                    out_desc_valid,
  input  logic                    out_desc_ready,
  output logic [DESC_W-1:0]       out_desc_data,

  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  // RESET
  logic                 rst_sync_n;
  logic [NUM_LANES-1:0] lane_rst_n;

  // INPUT BEAT
  logic [BEAT_W-1:0]    beat_data;
  logic                 beat_first;
  logic                 beat_last;
  logic                 beat_cfg;
  logic [BLOCK_W-1:0]   beat_block;
  logic                 lookup;
  logic                 zone_write;
  logic                 split_write;
  logic                 split_write_last;
  logic                 queue_push;
  logic                 queue_room;
  logic                 op_done;

  // LOOKUP
  logic                 read_valid;
  logic                 read_written;
  logic                 read_bank;
  logic [1:0]           read_entry;
  logic [ZONE_W-1:0]    bank0_data;
  logic [ZONE_W-1:0]    bank1_data;
  logic                 decision_valid;
  logic                 decision_bypass;
  logic [RANGE_W-1:0]   decision_range;
  logic                 decision_pop;

  // CONFIGURATION
  logic                 config_valid;
  logic [1:0]           config_op;
  logic [JOB_W-1:0]     config_job;
  logic                 config_done;
  logic                 command_valid;
  logic [1:0]           command_op;
  logic [KEY_W-1:0]     command_data;
  logic [RANGE_W-1:0]   command_index;
  logic                 command_sent;
  logic                 credits_home;
  logic                 lanes_empty;
  logic                 merge_empty;
  logic [NUM_SPLITTERS-1:0][KEY_W-1:0] splitters;
  logic [JOB_W-1:0]     active_job;

  // DESCRIPTORS
  logic                 desc_push;
  logic [DESC_FIELDS_W-1:0] desc_data;
  logic                 desc_room;

  // LANE LINKS
  logic [NUM_LANES-1:0]                   sl_valid;
  logic [NUM_LANES-1:0][1:0]              sl_op;
  logic [NUM_LANES-1:0][2*KEY_W-1:0]      sl_data;
  logic [NUM_LANES-1:0][ROW_W-1:0]        sl_row;
  logic [NUM_LANES-1:0]                   sl_credit;
  logic [NUM_LANES-1:0]                   sl_empty;
  logic [NUM_LANES-1:0]                   ln_valid;
  logic [NUM_LANES-1:0]                   ln_token;
  logic [NUM_LANES-1:0][RANGE_W-1:0]      ln_range;
  logic [NUM_LANES-1:0][LINE_ENTRIES-1:0] ln_mask;
  logic [NUM_LANES-1:0][LINE_W-1:0]       ln_data;
  logic [NUM_LANES-1:0]                   ln_credit;

  // UNITS
  rpt_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n),
    .lane_rst_n (lane_rst_n)
  );

  rpt_ingress u_ingress (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .in_first         (in_first),
    .in_last          (in_last),
    .in_cfg           (in_cfg),
    .in_block         (in_block),
    .beat_data        (beat_data),
    .beat_first       (beat_first),
    .beat_last        (beat_last),
    .beat_cfg         (beat_cfg),
    .beat_block       (beat_block),
    .queue_room       (queue_room),
    .split_write_last (split_write_last),
    .op_done          (op_done),
    .lookup           (lookup),
    .zone_write       (zone_write),
    .split_write      (split_write),
    .queue_push       (queue_push)
  );

  rpt_zone u_zone (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .lookup       (lookup),
    .zone_write   (zone_write),
    .beat_block   (beat_block),
    .beat_data    (beat_data),
    .read_valid   (read_valid),
    .read_written (read_written),
    .read_bank    (read_bank),
    .read_entry   (read_entry),
    .bank0_data   (bank0_data),
    .bank1_data   (bank1_data)
  );

  rpt_splitters u_splitters (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .split_write      (split_write),
    .split_job        (beat_block[7:5]),
    .split_row        (beat_block[1:0]),
    .beat_data        (beat_data),
    .split_write_last (split_write_last),
    .config_valid     (config_valid),
    .config_op        (config_op),
    .config_job       (config_job),
    .config_done      (config_done),
    .op_done          (op_done),
    .command_valid    (command_valid),
    .command_op       (command_op),
    .command_data     (command_data),
    .command_index    (command_index),
    .command_sent     (command_sent),
    .credits_home     (credits_home),
    .lanes_empty      (lanes_empty),
    .merge_empty      (merge_empty),
    .splitters        (splitters),
    .active_job       (active_job)
  );

  rpt_decide u_decide (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .read_valid      (read_valid),
    .read_written    (read_written),
    .read_bank       (read_bank),
    .read_entry      (read_entry),
    .bank0_data      (bank0_data),
    .bank1_data      (bank1_data),
    .splitters       (splitters),
    .decision_valid  (decision_valid),
    .decision_bypass (decision_bypass),
    .decision_range  (decision_range),
    .decision_pop    (decision_pop)
  );

  rpt_slicer u_slicer (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .queue_push      (queue_push),
    .beat_data       (beat_data),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_cfg        (beat_cfg),
    .beat_block      (beat_block),
    .queue_room      (queue_room),
    .decision_valid  (decision_valid),
    .decision_bypass (decision_bypass),
    .decision_range  (decision_range),
    .decision_pop    (decision_pop),
    .config_valid    (config_valid),
    .config_op       (config_op),
    .config_job      (config_job),
    .config_done     (config_done),
    .command_valid   (command_valid),
    .command_op      (command_op),
    .command_data    (command_data),
    .command_index   (command_index),
    .command_sent    (command_sent),
    .credits_home    (credits_home),
    .lanes_empty     (lanes_empty),
    .active_job      (active_job),
    .desc_push       (desc_push),
    .desc_data       (desc_data),
    .desc_room       (desc_room),
    .sl_valid        (sl_valid),
    .sl_op           (sl_op),
    .sl_data         (sl_data),
    .sl_row          (sl_row),
    .sl_credit       (sl_credit),
    .sl_empty        (sl_empty)
  );

  rpt_merge u_merge (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .ln_valid       (ln_valid),
    .ln_token       (ln_token),
    .ln_range       (ln_range),
    .ln_mask        (ln_mask),
    .ln_data        (ln_data),
    .ln_credit      (ln_credit),
    .desc_push      (desc_push),
    .desc_data      (desc_data),
    .desc_room      (desc_room),
    .active_job     (active_job),
    .merge_empty    (merge_empty),
    .out_line_valid (out_line_valid),
    .out_line_ready (out_line_ready),
    .out_line_data  (out_line_data),
    .out_line_mask  (out_line_mask),
    .out_line_range (out_line_range),
    .out_line_job   (out_line_job),
    .out_desc_valid (out_desc_valid),
    .out_desc_ready (out_desc_ready),
    .out_desc_data  (out_desc_data)
  );

  // LANES
  rpt_lane u_lane0 (
    .clk       (clk),
    .rst_n     (lane_rst_n[0]),
    .sl_valid  (sl_valid[0]),
    .sl_op     (sl_op[0]),
    .sl_data   (sl_data[0]),
    .sl_row    (sl_row[0]),
    .sl_credit (sl_credit[0]),
    .sl_empty  (sl_empty[0]),
    .ln_valid  (ln_valid[0]),
    .ln_token  (ln_token[0]),
    .ln_range  (ln_range[0]),
    .ln_mask   (ln_mask[0]),
    .ln_data   (ln_data[0]),
    .ln_credit (ln_credit[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[TOP_SCAN_CHAINS + 0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out  (scan_out[TOP_SCAN_CHAINS + 0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  rpt_lane u_lane1 (
    .clk       (clk),
    .rst_n     (lane_rst_n[1]),
    .sl_valid  (sl_valid[1]),
    .sl_op     (sl_op[1]),
    .sl_data   (sl_data[1]),
    .sl_row    (sl_row[1]),
    .sl_credit (sl_credit[1]),
    .sl_empty  (sl_empty[1]),
    .ln_valid  (ln_valid[1]),
    .ln_token  (ln_token[1]),
    .ln_range  (ln_range[1]),
    .ln_mask   (ln_mask[1]),
    .ln_data   (ln_data[1]),
    .ln_credit (ln_credit[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[TOP_SCAN_CHAINS + 1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out  (scan_out[TOP_SCAN_CHAINS + 1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  rpt_lane u_lane2 (
    .clk       (clk),
    .rst_n     (lane_rst_n[2]),
    .sl_valid  (sl_valid[2]),
    .sl_op     (sl_op[2]),
    .sl_data   (sl_data[2]),
    .sl_row    (sl_row[2]),
    .sl_credit (sl_credit[2]),
    .sl_empty  (sl_empty[2]),
    .ln_valid  (ln_valid[2]),
    .ln_token  (ln_token[2]),
    .ln_range  (ln_range[2]),
    .ln_mask   (ln_mask[2]),
    .ln_data   (ln_data[2]),
    .ln_credit (ln_credit[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[TOP_SCAN_CHAINS + 2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out  (scan_out[TOP_SCAN_CHAINS + 2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  rpt_lane u_lane3 (
    .clk       (clk),
    .rst_n     (lane_rst_n[3]),
    .sl_valid  (sl_valid[3]),
    .sl_op     (sl_op[3]),
    .sl_data   (sl_data[3]),
    .sl_row    (sl_row[3]),
    .sl_credit (sl_credit[3]),
    .sl_empty  (sl_empty[3]),
    .ln_valid  (ln_valid[3]),
    .ln_token  (ln_token[3]),
    .ln_range  (ln_range[3]),
    .ln_mask   (ln_mask[3]),
    .ln_data   (ln_data[3]),
    .ln_credit (ln_credit[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[TOP_SCAN_CHAINS + 3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out  (scan_out[TOP_SCAN_CHAINS + 3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  // TOP SCAN CHAINS
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

endmodule
