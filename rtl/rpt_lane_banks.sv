// Eight line banks of a lane, each driven from its own input registers.
module rpt_lane_banks
  import rpt_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  // WRITE REQUESTS
  input  logic [LINE_ENTRIES-1:0]                  write,
  input  logic [LINE_ENTRIES-1:0][BANK_ADDR_W-1:0] write_address,
  input  logic [LINE_ENTRIES-1:0][ENTRY_W-1:0]     write_data,

  // READ REQUEST
  input  logic                                     read,
  input  logic [BANK_ADDR_W-1:0]                   read_address,
  output logic [LINE_ENTRIES-1:0][ENTRY_W-1:0]     read_data
);

  logic [LINE_ENTRIES-1:0]                  bank_write;
  logic [LINE_ENTRIES-1:0][BANK_ADDR_W-1:0] bank_write_address;
  logic [LINE_ENTRIES-1:0][ENTRY_W-1:0]     bank_write_data;
  logic [LINE_ENTRIES-1:0]                  bank_read;
  logic [LINE_ENTRIES-1:0][BANK_ADDR_W-1:0] bank_read_address;

  // MACRO INPUT REGISTERS
  // Every macro pin leaves a flop, since the macro inputs need hold buffers and 50 ps of setup.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_write <= '0;
    end else begin
      bank_write <= write;
    end
  end

  always_ff @(posedge clk) begin
    bank_write_address <= write_address;
    bank_write_data <= write_data;
  end

  // Each bank has its own copy of the read request. The banks stand in one row that blocks M1 to M4, so a
  // register shared by all eight would route across them. The keep stops synthesis merging the copies.
  for (genvar p = 0; p < LINE_ENTRIES; p++) begin : g_read
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_read[p] <= 1'b0;
      end else begin
        bank_read[p] <= read;
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      bank_read_address[p] <= read_address;
    end
  end

  // BANKS
  for (genvar p = 0; p < LINE_ENTRIES; p++) begin : g_bank
    rpt_bank_ram u_bank (
      .clk          (clk),
      .read         (bank_read[p]),
      .read_address (bank_read_address[p]),
      .read_data    (read_data[p]),
      .write        (bank_write[p]),
      .write_address(bank_write_address[p]),
      .write_data   (bank_write_data[p])
    );
  end

endmodule
