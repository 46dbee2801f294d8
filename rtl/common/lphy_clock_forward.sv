// Forwarded transmit clock: the launch clock inverted, then delayed like a launch flop
module lphy_clock_forward (
  input  logic clk,
  output logic clk_forward
);

  logic clk_inverted;
  logic clk_delayed;
  logic clk_delayed_more;
  logic clk_delayed_most;

  // The inverter and four buffers add about 104 ps to the rising edge at the slow corner (RVT). That matches a
  // launch scan flop (about 85 ps to QN) and the inverter that restores Q, so the forwarded edge keeps its place
  // in the middle of the data eye. The flow must keep these five cells as they are.
  INVx1_ASAP7_75t_R u_invert (
    .A(clk),
    .Y(clk_inverted)
  );

  BUFx2_ASAP7_75t_R u_delay_first (
    .A(clk_inverted),
    .Y(clk_delayed)
  );

  BUFx2_ASAP7_75t_R u_delay_second (
    .A(clk_delayed),
    .Y(clk_delayed_more)
  );

  BUFx2_ASAP7_75t_R u_delay_third (
    .A(clk_delayed_more),
    .Y(clk_delayed_most)
  );

  BUFx2_ASAP7_75t_R u_delay_fourth (
    .A(clk_delayed_most),
    .Y(clk_forward)
  );

endmodule
