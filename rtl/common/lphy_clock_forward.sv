// Forwarded transmit clock: the launch clock inverted, then delayed like a launch flop
module lphy_clock_forward (
  input  logic clk,
  output logic clk_forward
);

  logic clk_inverted;
  logic clk_delayed;

  // The inverter and two buffers add about 62 ps to the rising edge at the slow corner (RVT), against 66 ps
  // of clock-to-output for DFFHQNx1, so the forwarded edge keeps its place in the middle of the data eye.
  // The flow must keep these three cells as they are.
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
    .Y(clk_forward)
  );

endmodule
