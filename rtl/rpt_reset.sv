// Reset of the top and a registered reset toward each lane.
module rpt_reset
  import rpt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  output logic                 rst_sync_n,
  output logic [NUM_LANES-1:0] lane_rst_n
);

  rpt_reset_sync u_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  // LANE RESET FLOPS
  // Each lane has its own flop so that it can be placed next to that lane's pin.
  always_ff @(posedge clk) begin
    lane_rst_n <= {NUM_LANES{rst_sync_n}};
  end

endmodule
