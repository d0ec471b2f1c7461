// Range of both keys of a lane command, found in two register stages.
module rpt_lane_classify
  import rpt_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                hold,
  output logic                                busy,

  // FIFO HEAD
  input  logic                                command_valid,
  input  logic [1:0]                          command_op,
  input  logic [63:0]                         command_data,
  input  logic [ROW_W-1:0]                    command_row,
  input  logic [NUM_SPLITTERS-1:0][KEY_W-1:0] splitters,

  // CLASSIFIED COMMAND
  output logic                                classified_valid,
  output logic [1:0]                          classified_op,
  output logic [NUM_RANGES-1:0]               select_even,
  output logic [NUM_RANGES-1:0]               select_odd,
  output logic [RANGE_W-1:0]                  range_even,
  output logic [RANGE_W-1:0]                  range_odd,
  output logic                                same_range,
  output logic [ENTRY_W-1:0]                  entry_even,
  output logic [ENTRY_W-1:0]                  entry_odd,

  // NEXT CLASSIFIED COMMAND, LOADED WHILE HOLD IS LOW
  output logic [1:0]                          next_op,
  output logic [NUM_RANGES-1:0]               next_select_even,
  output logic [NUM_RANGES-1:0]               next_select_odd,
  output logic                                next_same_range
);

  logic                     compare_valid;
  logic [1:0]               compare_op;
  logic [KEY_W-1:0]         compare_key_even;
  logic [KEY_W-1:0]         compare_key_odd;
  logic [ROW_W-1:0]         compare_row;
  logic [NUM_SPLITTERS-1:0] splitter_le_even;     // splitter i at or below the even key
  logic [NUM_SPLITTERS-1:0] splitter_le_odd;

  logic [RANGE_W-1:0]       count_even;
  logic [RANGE_W-1:0]       count_odd;
  logic [RANGE_W-1:0]       next_range_even;
  logic [RANGE_W-1:0]       next_range_odd;

  logic [KEY_W-1:0]         key_even;
  logic [KEY_W-1:0]         key_odd;
  logic [ROW_W-1:0]         row_even;
  logic [ROW_W-1:0]         row_odd;

  // Balanced adder tree, since a chain of increments is too deep for one cycle.
  function automatic logic [RANGE_W-1:0] count_ones(logic [NUM_SPLITTERS-1:0] bits);
    logic [31:0]       padded;
    logic [15:0][1:0]  sum2;
    logic [7:0][2:0]   sum4;
    logic [3:0][3:0]   sum8;
    logic [1:0][4:0]   sum16;
    padded = 32'(bits);
    for (int i = 0; i < 16; i++) begin
      sum2[i] = {1'b0, padded[2*i]} + {1'b0, padded[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      sum4[i] = {1'b0, sum2[2*i]} + {1'b0, sum2[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      sum8[i] = {1'b0, sum4[2*i]} + {1'b0, sum4[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      sum16[i] = {1'b0, sum8[2*i]} + {1'b0, sum8[2*i+1]};
    end
    return RANGE_W'(sum16[0] + sum16[1]);
  endfunction

  function automatic logic [NUM_RANGES-1:0] decode(logic [RANGE_W-1:0] range);
    for (int r = 0; r < NUM_RANGES; r++) begin
      decode[r] = range == RANGE_W'(r);
    end
  endfunction

  // COMPARE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else if (!hold) begin
      compare_valid <= command_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      compare_op <= command_op;
      compare_key_even <= command_data[KEY_W-1:0];
      compare_key_odd <= command_data[2*KEY_W-1:KEY_W];
      compare_row <= command_row;
      for (int i = 0; i < NUM_SPLITTERS; i++) begin
        splitter_le_even[i] <= (splitters[i] <= command_data[KEY_W-1:0]);
        splitter_le_odd[i] <= (splitters[i] <= command_data[2*KEY_W-1:KEY_W]);
      end
    end
  end

  // RANGE STAGE
  // A range flush carries its range in the low row bits.
  assign count_even = count_ones(splitter_le_even);
  assign count_odd = count_ones(splitter_le_odd);
  assign next_range_even = (compare_op == SL_KEYS) ? count_even : compare_row[RANGE_W-1:0];
  assign next_range_odd = (compare_op == SL_KEYS) ? count_odd : compare_row[RANGE_W-1:0];
  assign next_op = compare_op;
  assign next_select_even = decode(next_range_even);
  assign next_select_odd = decode(next_range_odd);
  assign next_same_range = next_range_even == next_range_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      classified_valid <= 1'b0;
    end else if (!hold) begin
      classified_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      classified_op <= compare_op;
      range_even <= next_range_even;
      range_odd <= next_range_odd;
      same_range <= next_same_range;
      select_even <= next_select_even;
      select_odd <= next_select_odd;
      key_even <= compare_key_even;
      key_odd <= compare_key_odd;
      row_even <= compare_row;
      row_odd <= compare_row + 1'b1;
    end
  end

  // ENTRIES
  assign entry_even = {key_even, {(ENTRY_W - KEY_W - ROW_W){1'b0}}, row_even};
  assign entry_odd = {key_odd, {(ENTRY_W - KEY_W - ROW_W){1'b0}}, row_odd};

  assign busy = compare_valid || classified_valid;

endmodule
