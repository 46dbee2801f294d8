// Reset synchronizer output as its clock's flops sample it
module reset_low_run (
  input  logic clk,
  input  logic reset_in_n
);

  logic reset_out_n;
  logic sample_last = 1'b1;
  logic sample_before = 1'b1;
  logic sample_earlier = 1'b1;

  lphy_reset_synchronizer u_reset (
    .clk(clk),
    .reset_in_n(reset_in_n),
    .scan_mode(1'b0),
    .reset_out_n(reset_out_n)
  );

  always_ff @(posedge clk) begin
    sample_last <= reset_out_n;
    sample_before <= sample_last;
    sample_earlier <= sample_before;
  end

  // A reset is seen low at two edges at least, however short its input pulse
  always_comb begin
    assert (!(sample_earlier && !sample_before && sample_last));
  end

endmodule
