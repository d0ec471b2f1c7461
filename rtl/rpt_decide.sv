// Range decision of a block from its zone map and the active splitters.
module rpt_decide
  import rpt_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             read_valid,
  input  logic                             read_written,
  input  logic                             read_bank,
  input  logic [1:0]                       read_entry,
  input  logic [ZONE_W-1:0]                bank0_data,
  input  logic [ZONE_W-1:0]                bank1_data,

  input  logic [NUM_SPLITTERS-1:0][KEY_W-1:0] splitters,

  output logic                             decision_valid,
  output logic                             decision_bypass,
  output logic [RANGE_W-1:0]               decision_range,
  input  logic                             decision_pop
);

  localparam int QUEUE_W = $clog2(BEAT_QUEUE_DEPTH);

  logic [ENTRY_W-1:0]       entry;

  logic                     entry_valid;
  logic                     entry_written;
  logic [KEY_W-1:0]         entry_min;
  logic [KEY_W-1:0]         entry_max;

  logic                     compare_valid;
  logic                     compare_written;
  logic [NUM_SPLITTERS-1:0] min_above;
  logic [NUM_SPLITTERS-1:0] max_above;

  logic [RANGE_W-1:0]       min_range;
  logic                     bypass;

  logic [BEAT_QUEUE_DEPTH-1:0] queue_bypass;
  logic [BEAT_QUEUE_DEPTH-1:0][RANGE_W-1:0] queue_range;
  logic [QUEUE_W-1:0]       write_pointer;
  logic [QUEUE_W-1:0]       read_pointer;
  logic [QUEUE_W:0]         count;

  // ENTRY REGISTER
  // Loaded on every cycle, so the word of every read is captured in the cycle after it
  // whatever the stall further on.
  always_comb begin
    entry = '0;
    for (int e = 0; e < 4; e++) begin
      entry = entry | ({ENTRY_W{!read_bank && (read_entry == 2'(e))}} & bank0_data[e*ENTRY_W +: ENTRY_W]);
      entry = entry | ({ENTRY_W{read_bank && (read_entry == 2'(e))}} & bank1_data[e*ENTRY_W +: ENTRY_W]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_written <= read_written;
    entry_min <= entry[KEY_W-1:0];
    entry_max <= entry[ENTRY_W-1:KEY_W];
  end

  // COMPARISONS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_written <= entry_written;
    for (int i = 0; i < NUM_SPLITTERS; i++) begin
      min_above[i] <= splitters[i] <= entry_min;
      max_above[i] <= splitters[i] <= entry_max;
    end
  end

  // DECISION
  // The two sets of splitters at or below min and max are nested, so their counts are
  // equal exactly when the vectors are equal.
  always_comb begin
    min_range = '0;
    for (int i = 0; i < NUM_SPLITTERS; i++) begin
      min_range = min_range + RANGE_W'(min_above[i]);
    end
  end

  assign bypass = compare_written && (min_above == max_above);

  // DECISION QUEUE
  // A lookup is issued only with a first beat that the slicer has room for, and each
  // decision leaves with its first beat, so the queue, as deep as the beat queue, has
  // room for every read in flight.
  always_ff @(posedge clk) begin
    if (compare_valid) begin
      queue_bypass[write_pointer] <= bypass;
      queue_range[write_pointer] <= min_range;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (compare_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (decision_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (QUEUE_W+1)'(compare_valid) - (QUEUE_W+1)'(decision_pop);
    end
  end

  assign decision_valid = (count != '0);
  assign decision_bypass = queue_bypass[read_pointer];
  assign decision_range = queue_range[read_pointer];

endmodule
