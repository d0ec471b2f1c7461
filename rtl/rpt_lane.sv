// Lane of Enza-RPT: classifies two keys per cycle and packs them into lines of their ranges.
module rpt_lane
  import rpt_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // SLICE LINK
  input  logic                        sl_valid,
  input  logic [1:0]                  sl_op,
  input  logic [63:0]                 sl_data,
  input  logic [ROW_W-1:0]            sl_row,
  output logic                        sl_credit,
  output logic                        sl_empty,

  // LINE LINK
  output logic                        ln_valid,
  output logic                        ln_token,
  output logic [RANGE_W-1:0]          ln_range,
  output logic [7:0]                  ln_mask,
  output logic [LINE_W-1:0]           ln_data,
  input  logic                        ln_credit,

  // SCAN
  input  logic                        scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);

  // RESET
  // The lane reset is registered once at the port, so that the port drives a single flop and the
  // lane's synchronous resets fan out from there.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  logic                                     hold;
  logic                                     pipeline_busy;
  logic                                     classify_busy;
  logic                                     fill_empty;
  logic                                     drain_idle;

  logic                                     command_valid;
  logic [1:0]                               command_op;
  logic [63:0]                              command_data;
  logic [ROW_W-1:0]                         command_row;
  logic [NUM_SPLITTERS-1:0][KEY_W-1:0]      splitters;

  logic                                     classified_valid;
  logic [1:0]                               classified_op;
  logic [NUM_RANGES-1:0]                    select_even;
  logic [NUM_RANGES-1:0]                    select_odd;
  logic [RANGE_W-1:0]                       range_even;
  logic [RANGE_W-1:0]                       range_odd;
  logic                                     same_range;
  logic [ENTRY_W-1:0]                       entry_even;
  logic [ENTRY_W-1:0]                       entry_odd;
  logic [1:0]                               next_command_op;
  logic [NUM_RANGES-1:0]                    next_select_even;
  logic [NUM_RANGES-1:0]                    next_select_odd;
  logic                                     next_same_range;

  logic [LINE_ENTRIES-1:0]                  bank_write;
  logic [LINE_ENTRIES-1:0][BANK_ADDR_W-1:0] bank_write_address;
  logic [LINE_ENTRIES-1:0][ENTRY_W-1:0]     bank_write_data;
  logic                                     bank_read;
  logic [BANK_ADDR_W-1:0]                   bank_read_address;
  logic [LINE_ENTRIES-1:0][ENTRY_W-1:0]     bank_read_data;

  logic                                     first_push;
  logic                                     first_token;
  logic [RANGE_W-1:0]                       first_range;
  logic [SLOT_W-1:0]                        first_slot;
  logic [LINE_ENTRIES-1:0]                  first_mask;
  logic                                     second_push;
  logic                                     second_token;
  logic [RANGE_W-1:0]                       second_range;
  logic [SLOT_W-1:0]                        second_slot;
  logic [LINE_ENTRIES-1:0]                  second_mask;
  logic                                     token_full;

  logic                                     release_valid;
  logic [RANGE_W-1:0]                       release_range;
  logic [SLOT_W-1:0]                        release_slot;

  assign pipeline_busy = classify_busy || hold;

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // UNITS
  rpt_lane_ingress u_ingress (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .sl_valid     (sl_valid),
    .sl_op        (sl_op),
    .sl_data      (sl_data),
    .sl_row       (sl_row),
    .sl_credit    (sl_credit),
    .sl_empty     (sl_empty),
    .hold         (hold),
    .pipeline_busy(pipeline_busy),
    .fill_empty   (fill_empty),
    .drain_idle   (drain_idle),
    .command_valid(command_valid),
    .command_op   (command_op),
    .command_data (command_data),
    .command_row  (command_row),
    .splitters    (splitters)
  );

  rpt_lane_classify u_classify (
    .clk             (clk),
    .rst_n           (reset_n),
    .hold            (hold),
    .busy            (classify_busy),
    .command_valid   (command_valid),
    .command_op      (command_op),
    .command_data    (command_data),
    .command_row     (command_row),
    .splitters       (splitters),
    .classified_valid(classified_valid),
    .classified_op   (classified_op),
    .select_even     (select_even),
    .select_odd      (select_odd),
    .range_even      (range_even),
    .range_odd       (range_odd),
    .same_range      (same_range),
    .entry_even      (entry_even),
    .entry_odd       (entry_odd),
    .next_op         (next_command_op),
    .next_select_even(next_select_even),
    .next_select_odd (next_select_odd),
    .next_same_range (next_same_range)
  );

  rpt_lane_alloc u_alloc (
    .clk               (clk),
    .rst_n             (reset_n),
    .command_valid     (classified_valid),
    .command_op        (classified_op),
    .select_even       (select_even),
    .select_odd        (select_odd),
    .range_even        (range_even),
    .range_odd         (range_odd),
    .same_range        (same_range),
    .entry_even        (entry_even),
    .entry_odd         (entry_odd),
    .next_command_op   (next_command_op),
    .next_select_even  (next_select_even),
    .next_select_odd   (next_select_odd),
    .next_same_range   (next_same_range),
    .hold              (hold),
    .fill_empty        (fill_empty),
    .bank_write        (bank_write),
    .bank_write_address(bank_write_address),
    .bank_write_data   (bank_write_data),
    .token_full        (token_full),
    .first_push        (first_push),
    .first_token       (first_token),
    .first_range       (first_range),
    .first_slot        (first_slot),
    .first_mask        (first_mask),
    .second_push       (second_push),
    .second_token      (second_token),
    .second_range      (second_range),
    .second_slot       (second_slot),
    .second_mask       (second_mask),
    .release_valid     (release_valid),
    .release_range     (release_range),
    .release_slot      (release_slot)
  );

  rpt_lane_banks u_banks (
    .clk          (clk),
    .rst_n        (reset_n),
    .write        (bank_write),
    .write_address(bank_write_address),
    .write_data   (bank_write_data),
    .read         (bank_read),
    .read_address (bank_read_address),
    .read_data    (bank_read_data)
  );

  rpt_lane_drain u_drain (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .drain_idle       (drain_idle),
    .first_push       (first_push),
    .first_token      (first_token),
    .first_range      (first_range),
    .first_slot       (first_slot),
    .first_mask       (first_mask),
    .second_push      (second_push),
    .second_token     (second_token),
    .second_range     (second_range),
    .second_slot      (second_slot),
    .second_mask      (second_mask),
    .token_full       (token_full),
    .bank_read        (bank_read),
    .bank_read_address(bank_read_address),
    .bank_read_data   (bank_read_data),
    .release_valid    (release_valid),
    .release_range    (release_range),
    .release_slot     (release_slot),
    .ln_valid         (ln_valid),
    .ln_token         (ln_token),
    .ln_range         (ln_range),
    .ln_mask          (ln_mask),
    .ln_data          (ln_data),
    .ln_credit        (ln_credit)
  );

endmodule
