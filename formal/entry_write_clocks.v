// Both clocks at one period of two steps, rising together (PHASE 0) or half a period apart (PHASE 1)
module entry_write_clocks #(
  parameter PHASE = 0
) (
  input        rx_rst_n,
  input        core_rst_n,
  input        enable_next,
  input        lane_up_next,
  input        valid_next,
  input [63:0] data_next,
  input [1:0]  marker_next,
  input        hold_next
);

  reg write_clk = 1'b0;
  reg read_clk = PHASE;

  always @($global_clock) begin
    write_clk <= !write_clk;
    read_clk <= !read_clk;
  end

  entry_write_window u_window (
    .write_clk(write_clk),
    .read_clk(read_clk),
    .rx_rst_n(rx_rst_n),
    .core_rst_n(core_rst_n),
    .enable_next(enable_next),
    .lane_up_next(lane_up_next),
    .valid_next(valid_next),
    .data_next(data_next),
    .marker_next(marker_next),
    .hold_next(hold_next)
  );

endmodule
