// Lane-pair partition: two physical lanes, receive and transmit, placed eight times in the top.
// Each receive lane runs on its own rx_clk up to its elastic buffer, whose read side and both transmit lanes run on core_clk.
// Every clock domain has its own reset synchronizer, and each rx_clk is switched to scan_clk in shift mode before any use.
module lphy_lane_pair #(
  parameter int EB_DEPTH = 24
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]  scan_out,

  // Transmit from the top
  input  logic [63:0] tx_data_0,
  input  logic        tx_valid_0,
  input  logic        tx_start_0,
  input  logic [1:0]  tx_hdr_0,
  input  logic [1:0]  tx_os_0,
  input  logic [22:0] tx_seed_0,
  input  logic        tx_scramble_0,
  input  logic [63:0] tx_data_1,
  input  logic        tx_valid_1,
  input  logic        tx_start_1,
  input  logic [1:0]  tx_hdr_1,
  input  logic [1:0]  tx_os_1,
  input  logic [22:0] tx_seed_1,
  input  logic        tx_scramble_1,

  // Receive settings from the top
  input  logic [22:0] rx_seed_0,
  input  logic        rx_scramble_0,
  input  logic        rx_enable_0,
  input  logic        rx_hold_0,
  input  logic [22:0] rx_seed_1,
  input  logic        rx_scramble_1,
  input  logic        rx_enable_1,
  input  logic        rx_hold_1,

  // Receive to the top
  output logic [63:0] rx_data_0,
  output logic        rx_valid_0,
  output logic [1:0]  rx_marker_0,
  output logic        rx_up_0,
  output logic        rx_ready_0,
  output logic        rx_overflow_0,
  output logic        rx_underflow_0,
  output logic [63:0] rx_data_1,
  output logic        rx_valid_1,
  output logic [1:0]  rx_marker_1,
  output logic        rx_up_1,
  output logic        rx_ready_1,
  output logic        rx_overflow_1,
  output logic        rx_underflow_1,

  // PHY, lane 0
  input  logic        rx_clk_0,
  input  logic        rx_rst_n_0,
  input  logic [63:0] phy_rx_data_0,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  phy_rx_hdr_0,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        phy_rx_valid_0,
  input  logic        phy_rx_start_0,
  output logic        tx_fclk_0,
  output logic [63:0] phy_tx_data_0,
  output logic [1:0]  phy_tx_hdr_0,
  output logic        phy_tx_valid_0,
  output logic        phy_tx_start_0,

  // PHY, lane 1
  input  logic        rx_clk_1,
  input  logic        rx_rst_n_1,
  input  logic [63:0] phy_rx_data_1,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  phy_rx_hdr_1,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        phy_rx_valid_1,
  input  logic        phy_rx_start_1,
  output logic        tx_fclk_1,
  output logic [63:0] phy_tx_data_1,
  output logic [1:0]  phy_tx_hdr_1,
  output logic        phy_tx_valid_1,
  output logic        phy_tx_start_1
);

  logic        core_reset_n;
  logic        lane_clk_0;
  logic        lane_clk_1;
  logic        lane_reset_n_0;
  logic        lane_reset_n_1;
  logic        enabled_0;
  logic        enabled_1;
  logic        lane_up_0;
  logic        lane_up_1;
  logic        word_valid_0;
  logic        word_valid_1;
  logic [63:0] word_data_0;
  logic [63:0] word_data_1;
  logic [1:0]  word_marker_0;
  logic [1:0]  word_marker_1;

  // Scan chains are stitched in layout. The receive rules type blocks by their first word, so the sync
  // headers from the PHY are not read.
  assign scan_out = 3'd0;

  // Clocks and resets
  lphy_clock_mux u_rx_clk_mux_0 (
    .clk_func(rx_clk_0),
    .clk_scan(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(lane_clk_0)
  );

  lphy_clock_mux u_rx_clk_mux_1 (
    .clk_func(rx_clk_1),
    .clk_scan(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(lane_clk_1)
  );

  lphy_reset_synchronizer u_core_reset (
    .clk(core_clk),
    .reset_in_n(core_rst_n),
    .scan_mode(scan_mode),
    .reset_out_n(core_reset_n)
  );

  lphy_reset_synchronizer u_rx_reset_0 (
    .clk(lane_clk_0),
    .reset_in_n(rx_rst_n_0),
    .scan_mode(scan_mode),
    .reset_out_n(lane_reset_n_0)
  );

  lphy_reset_synchronizer u_rx_reset_1 (
    .clk(lane_clk_1),
    .reset_in_n(rx_rst_n_1),
    .scan_mode(scan_mode),
    .reset_out_n(lane_reset_n_1)
  );

  // Lane 0 receive
  lphy_rx_lane u_rx_lane_0 (
    .clk(lane_clk_0),
    .rst_n(lane_reset_n_0),
    .phy_data(phy_rx_data_0),
    .phy_valid(phy_rx_valid_0),
    .phy_start(phy_rx_start_0),
    .enable_async(rx_enable_0),
    .seed(rx_seed_0),
    .scramble(rx_scramble_0),
    .enabled(enabled_0),
    .lane_up(lane_up_0),
    .word_valid(word_valid_0),
    .word_data(word_data_0),
    .word_marker(word_marker_0)
  );

  lphy_elastic_buffer #(
    .DEPTH(EB_DEPTH)
  ) u_buffer_0 (
    .write_clk(lane_clk_0),
    .write_rst_n(lane_reset_n_0),
    .write_enabled(enabled_0),
    .lane_up(lane_up_0),
    .in_valid(word_valid_0),
    .in_data(word_data_0),
    .in_marker(word_marker_0),
    .read_clk(core_clk),
    .read_rst_n(core_reset_n),
    .scan_en(scan_en),
    .hold(rx_hold_0),
    .out_valid(rx_valid_0),
    .out_data(rx_data_0),
    .out_marker(rx_marker_0),
    .out_up(rx_up_0),
    .out_ready(rx_ready_0),
    .out_overflow(rx_overflow_0),
    .out_underflow(rx_underflow_0)
  );

  // Lane 1 receive
  lphy_rx_lane u_rx_lane_1 (
    .clk(lane_clk_1),
    .rst_n(lane_reset_n_1),
    .phy_data(phy_rx_data_1),
    .phy_valid(phy_rx_valid_1),
    .phy_start(phy_rx_start_1),
    .enable_async(rx_enable_1),
    .seed(rx_seed_1),
    .scramble(rx_scramble_1),
    .enabled(enabled_1),
    .lane_up(lane_up_1),
    .word_valid(word_valid_1),
    .word_data(word_data_1),
    .word_marker(word_marker_1)
  );

  lphy_elastic_buffer #(
    .DEPTH(EB_DEPTH)
  ) u_buffer_1 (
    .write_clk(lane_clk_1),
    .write_rst_n(lane_reset_n_1),
    .write_enabled(enabled_1),
    .lane_up(lane_up_1),
    .in_valid(word_valid_1),
    .in_data(word_data_1),
    .in_marker(word_marker_1),
    .read_clk(core_clk),
    .read_rst_n(core_reset_n),
    .scan_en(scan_en),
    .hold(rx_hold_1),
    .out_valid(rx_valid_1),
    .out_data(rx_data_1),
    .out_marker(rx_marker_1),
    .out_up(rx_up_1),
    .out_ready(rx_ready_1),
    .out_overflow(rx_overflow_1),
    .out_underflow(rx_underflow_1)
  );

  // Lane 0 transmit
  lphy_tx_lane u_tx_lane_0 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .data(tx_data_0),
    .valid(tx_valid_0),
    .start(tx_start_0),
    .hdr(tx_hdr_0),
    .os(tx_os_0),
    .seed(tx_seed_0),
    .scramble(tx_scramble_0),
    .phy_data(phy_tx_data_0),
    .phy_hdr(phy_tx_hdr_0),
    .phy_valid(phy_tx_valid_0),
    .phy_start(phy_tx_start_0)
  );

  lphy_clock_forward u_clock_forward_0 (
    .clk(core_clk),
    .clk_forward(tx_fclk_0)
  );

  // Lane 1 transmit
  lphy_tx_lane u_tx_lane_1 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .data(tx_data_1),
    .valid(tx_valid_1),
    .start(tx_start_1),
    .hdr(tx_hdr_1),
    .os(tx_os_1),
    .seed(tx_seed_1),
    .scramble(tx_scramble_1),
    .phy_data(phy_tx_data_1),
    .phy_hdr(phy_tx_hdr_1),
    .phy_valid(phy_tx_valid_1),
    .phy_start(phy_tx_start_1)
  );

  lphy_clock_forward u_clock_forward_1 (
    .clk(core_clk),
    .clk_forward(tx_fclk_1)
  );

endmodule
