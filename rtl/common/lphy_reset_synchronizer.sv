// Reset synchronizer: asserts at once, releases after two clock edges
module lphy_reset_synchronizer (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic stage_first;
  logic stage_second;

  // These two are the only flops with an asynchronous reset, so they stay off the scan chains.
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_first <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_second <= stage_first;
    end
  end

  // Held inactive in shift mode
  assign reset_out_n = stage_second | scan_mode;

endmodule
