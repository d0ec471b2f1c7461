// Slice FIFO, credit return, empty flag and splitter copies of a lane.
module rpt_lane_ingress
  import rpt_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // SLICE LINK
  input  logic                                sl_valid,
  input  logic [1:0]                          sl_op,
  input  logic [63:0]                         sl_data,
  input  logic [ROW_W-1:0]                    sl_row,
  output logic                                sl_credit,
  output logic                                sl_empty,

  // LANE STATE
  input  logic                                hold,
  input  logic                                pipeline_busy,
  input  logic                                fill_empty,
  input  logic                                drain_idle,

  // FIFO HEAD
  output logic                                command_valid,
  output logic [1:0]                          command_op,
  output logic [63:0]                         command_data,
  output logic [ROW_W-1:0]                    command_row,
  output logic [NUM_SPLITTERS-1:0][KEY_W-1:0] splitters
);

  // The head register holds the eighth command, so the compare stage starts from flops.
  localparam int STORE_DEPTH = SLICE_CREDITS - 1;
  localparam int INDEX_W = $clog2(STORE_DEPTH);
  localparam int COUNT_W = $clog2(STORE_DEPTH + 1);

  logic [INDEX_W-1:0]     write_index;
  logic [INDEX_W-1:0]     read_index;
  logic [COUNT_W-1:0]     store_count;
  logic                   store_valid;
  logic                   head_valid;
  logic                   head_free;
  logic                   refill;
  logic                   bypass;
  logic                   pop;
  logic                   splitter_load;

  logic [STORE_DEPTH-1:0] entry_clk;
  logic [1:0]             entry_op   [STORE_DEPTH];
  logic [63:0]            entry_data [STORE_DEPTH];
  logic [ROW_W-1:0]       entry_row  [STORE_DEPTH];

  function automatic logic [INDEX_W-1:0] next_index(logic [INDEX_W-1:0] index);
    return (index == INDEX_W'(STORE_DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  // FIFO STORAGE
  // Every arriving command is written at the write index, and the index only moves when the command
  // stays in the storage. This keeps the stall out of the gate enables.
  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_entry
    logic [1:0]       op;
    logic [63:0]      data;
    logic [ROW_W-1:0] row;

    rpt_clock_gate u_gate (
      .clk        (clk),
      .enable     (sl_valid && write_index == INDEX_W'(i)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      op <= sl_op;
      data <= sl_data;
      row <= sl_row;
    end

    assign entry_op[i] = op;
    assign entry_data[i] = data;
    assign entry_row[i] = row;
  end

  // HEAD REGISTER
  assign store_valid = store_count != '0;
  assign pop = head_valid && !hold;
  assign head_free = !head_valid || pop;
  assign refill = head_free && store_valid;
  assign bypass = head_free && !store_valid && sl_valid;

  always_ff @(posedge clk) begin
    if (refill) begin
      command_op <= entry_op[read_index];
      command_data <= entry_data[read_index];
      command_row <= entry_row[read_index];
    end else if (bypass) begin
      command_op <= sl_op;
      command_data <= sl_data;
      command_row <= sl_row;
    end
  end

  // A splitter load ends at the head register, so only the other commands go on to classify.
  assign command_valid = head_valid && command_op != SL_SPLITTER;

  // POINTERS AND CREDIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      write_index <= '0;
      read_index <= '0;
      store_count <= '0;
      sl_credit <= 1'b0;
      sl_empty <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= store_valid || sl_valid;
      end
      if (sl_valid && !bypass) begin
        write_index <= next_index(write_index);
      end
      if (refill) begin
        read_index <= next_index(read_index);
      end
      store_count <= store_count + COUNT_W'(sl_valid && !bypass) - COUNT_W'(refill);
      sl_credit <= pop;
      sl_empty <= !head_valid && !store_valid && !pipeline_busy && fill_empty && drain_idle;
    end
  end

  // SPLITTER REGISTERS
  // One gate per register keeps the splitter flops free of load multiplexers. The opcode is decoded
  // outside the loop, since Icarus reads a package constant in a port expression inside a generate
  // block as zero.
  assign splitter_load = pop && command_op == SL_SPLITTER;

  for (genvar i = 0; i < NUM_SPLITTERS; i++) begin : g_splitter
    logic             splitter_clk;

    rpt_clock_gate u_gate (
      .clk        (clk),
      .enable     (splitter_load && command_row[RANGE_W-1:0] == RANGE_W'(i)),
      .test_enable(scan_en),
      .gated_clk  (splitter_clk)
    );

    logic [KEY_W-1:0] value;

    always_ff @(posedge splitter_clk) begin
      value <= command_data[KEY_W-1:0];
    end

    assign splitters[i] = value;
  end

endmodule
