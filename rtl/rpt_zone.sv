// Zone-map memories, their written bits and the read stage of the block lookup.
module rpt_zone
  import rpt_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               lookup,
  input  logic               zone_write,
  input  logic [BLOCK_W-1:0] beat_block,
  input  logic [ZONE_W-1:0]  beat_data,

  output logic               read_valid,
  output logic               read_written,
  output logic               read_bank,
  output logic [1:0]         read_entry,
  output logic [ZONE_W-1:0]  bank0_data,
  output logic [ZONE_W-1:0]  bank1_data
);

  localparam int WORD_W = ZONE_ADDR_W + 1;

  logic [WORD_W-1:0]      write_word;
  logic [WORD_W-1:0]      lookup_word;
  logic [ZONE_ADDR_W-1:0] address;
  logic [1:0]             enable;
  logic [2*ZONE_WORDS-1:0] written;

  // PORT SHARING
  // Writes and lookups come from the oldest input beat, one per cycle, so the single
  // port serves them in stream order.
  assign write_word = beat_block[WORD_W-1:0];
  assign lookup_word = beat_block[BLOCK_W-1:2];
  assign address = zone_write ? write_word[ZONE_ADDR_W-1:0] : lookup_word[ZONE_ADDR_W-1:0];
  assign enable[0] = (lookup && !lookup_word[WORD_W-1]) || (zone_write && !write_word[WORD_W-1]);
  assign enable[1] = (lookup && lookup_word[WORD_W-1]) || (zone_write && write_word[WORD_W-1]);

  rpt_zone_ram u_ram0 (
    .clk        (clk),
    .enable     (enable[0]),
    .write      (zone_write),
    .address    (address),
    .write_data (beat_data),
    .read_data  (bank0_data)
  );

  rpt_zone_ram u_ram1 (
    .clk        (clk),
    .enable     (enable[1]),
    .write      (zone_write),
    .address    (address),
    .write_data (beat_data),
    .read_data  (bank1_data)
  );

  // WRITTEN BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else if (zone_write) begin
      written[write_word] <= 1'b1;
    end
  end

  // READ STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= lookup;
    end
  end

  always_ff @(posedge clk) begin
    read_written <= written[lookup_word];
    read_bank <= lookup_word[WORD_W-1];
    read_entry <= beat_block[1:0];
  end

endmodule
