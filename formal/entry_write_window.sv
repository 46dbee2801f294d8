// Elastic buffer of a lane, in func mode, with its inputs launched as the lane and the top launch them
module entry_write_window #(
  parameter int ENTRY = 17
) (
  input  logic        write_clk,
  input  logic        read_clk,
  input  logic        rx_rst_n,
  input  logic        core_rst_n,
  input  logic        enable_next,
  input  logic        lane_up_next,
  input  logic        valid_next,
  input  logic [63:0] data_next,
  input  logic [1:0]  marker_next,
  input  logic        hold_next
);

  logic        write_rst_n;
  logic        read_rst_n;
  logic        write_enabled;
  logic        lane_up;
  logic        in_valid;
  logic [63:0] in_data;
  logic [1:0]  in_marker;
  logic        hold;
  logic        out_valid;
  logic [63:0] out_data;
  logic [1:0]  out_marker;
  logic        out_up;
  logic        out_ready;
  logic        out_overflow;
  logic        out_underflow;

  lphy_reset_synchronizer u_write_reset (
    .clk(write_clk),
    .reset_in_n(rx_rst_n),
    .scan_mode(1'b0),
    .reset_out_n(write_rst_n)
  );

  lphy_reset_synchronizer u_read_reset (
    .clk(read_clk),
    .reset_in_n(core_rst_n),
    .scan_mode(1'b0),
    .reset_out_n(read_rst_n)
  );

  // Write-side inputs come from flops of the receive lane, and hold from a top register.
  always_ff @(posedge write_clk) begin
    write_enabled <= enable_next;
    lane_up <= lane_up_next;
    in_valid <= valid_next;
    in_data <= data_next;
    in_marker <= marker_next;
  end

  always_ff @(posedge read_clk) begin
    hold <= hold_next;
  end

  lphy_elastic_buffer #(
    .DEPTH(24)
  ) u_buffer (
    .write_clk(write_clk),
    .write_rst_n(write_rst_n),
    .write_enabled(write_enabled),
    .lane_up(lane_up),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_marker(in_marker),
    .read_clk(read_clk),
    .read_rst_n(read_rst_n),
    .scan_en(1'b0),
    .hold(hold),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_marker(out_marker),
    .out_up(out_up),
    .out_ready(out_ready),
    .out_overflow(out_overflow),
    .out_underflow(out_underflow)
  );

  // The read side never stands ready to take the entry while its write is selected.
  always_comb begin
    assert (!(u_buffer.read_take && u_buffer.read_index == 5'(ENTRY) && u_buffer.write_select[ENTRY]));
  end

endmodule
