// Splitter memory, the active splitter set and the sequencing of configuration operations.
module rpt_splitters
  import rpt_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                split_write,
  input  logic [JOB_W-1:0]                    split_job,
  input  logic [1:0]                          split_row,
  input  logic [BEAT_W-1:0]                   beat_data,
  output logic                                split_write_last,

  input  logic                                config_valid,
  input  logic [1:0]                          config_op,
  input  logic [JOB_W-1:0]                    config_job,
  output logic                                config_done,
  output logic                                op_done,

  output logic                                command_valid,
  output logic [1:0]                          command_op,
  output logic [KEY_W-1:0]                    command_data,
  output logic [RANGE_W-1:0]                  command_index,
  input  logic                                command_sent,

  input  logic                                credits_home,
  input  logic                                lanes_empty,
  input  logic                                merge_empty,

  output logic [NUM_SPLITTERS-1:0][KEY_W-1:0] splitters,
  output logic [JOB_W-1:0]                    active_job
);

  localparam int ADDR_W = JOB_W + RANGE_W;

  typedef enum logic [2:0] {
    IDLE,
    FLUSH,
    DRAIN,
    LOAD,
    SEND,
    SETTLE
  } state_t;

  state_t             state;
  logic [RANGE_W-1:0] index;
  logic [2:0]         split_word;
  logic               ram_enable;
  logic [ADDR_W-1:0]  ram_address;
  logic [KEY_W-1:0]   ram_read_data;
  logic               capture_valid;
  logic               drained;
  logic               shift;
  logic               splitter_clk;

  // SPLITTER WRITE
  // The beat stays in the input skid buffer while its eight words are written, one per
  // cycle, and is taken with the last one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_word <= '0;
    end else if (split_write) begin
      split_word <= split_word + 1'b1;
    end
  end

  assign split_write_last = split_write && (split_word == 3'd7);

  // SPLITTER MEMORY
  // The input is stopped during a splitter write and during a job select, so the two
  // never meet on the port.
  assign ram_enable = split_write || (state == LOAD);
  assign ram_address = split_write ? {split_job, split_row, split_word} : {config_job, index};

  rpt_splitter_ram u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (split_write),
    .address    (ram_address),
    .write_data (beat_data[split_word*KEY_W +: KEY_W]),
    .read_data  (ram_read_data)
  );

  // OPERATION SEQUENCE
  assign drained = credits_home && lanes_empty && merge_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      index <= '0;
      active_job <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (config_valid) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (command_sent) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (config_op == OP_FLUSH) begin
            if (credits_home) begin
              state <= IDLE;
            end
          end else if (drained) begin
            state <= LOAD;
            index <= '0;
            active_job <= config_job;
          end
        end
        LOAD: begin
          index <= index + 1'b1;
          if (index == RANGE_W'(NUM_SPLITTERS - 1)) begin
            state <= SEND;
            index <= '0;
          end
        end
        SEND: begin
          if (command_sent) begin
            index <= index + 1'b1;
            if (index == RANGE_W'(NUM_SPLITTERS - 1)) begin
              state <= SETTLE;
              index <= '0;
            end
          end
        end
        SETTLE: begin
          if (credits_home) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign config_done = ((state == DRAIN) && (config_op == OP_FLUSH) && credits_home) || ((state == SETTLE) && credits_home);
  assign op_done = config_done || split_write_last;

  // SLICE COMMANDS
  // Commands are sent from the first register while the set rotates by one, so after
  // the last one every register holds its own splitter again.
  assign command_valid = (state == FLUSH) || ((state == SEND) && !capture_valid);
  assign command_op = (state == FLUSH) ? SL_FLUSH_ALL : SL_SPLITTER;
  assign command_data = splitters[0];
  assign command_index = index;

  // ACTIVE SPLITTERS
  // The words of a job enter at the last register and shift toward the first, so word i
  // ends in register i after the last read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= (state == LOAD);
    end
  end

  assign shift = capture_valid || ((state == SEND) && command_sent);

  rpt_clock_gate u_gate_splitters (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (splitter_clk)
  );

  always_ff @(posedge splitter_clk) begin
    splitters[NUM_SPLITTERS-1] <= capture_valid ? ram_read_data : splitters[0];
    for (int i = 0; i < NUM_SPLITTERS - 1; i++) begin
      splitters[i] <= splitters[i+1];
    end
  end

endmodule
