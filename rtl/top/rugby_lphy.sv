// rugby-lphy top: sixteen lanes of a CXL x16 port between the PHY (south) and the link layer (north).
// Eight lane-pair partitions handle capture, descrambling and launch. The top deskews the receive lanes through one
// SRAM each, maps lanes to the 1024-bit link-layer beats in both directions, schedules the transmit blocks and holds
// the configuration registers. Every top flop runs on the muxed core clock with a synchronous reset.
module rugby_lphy (
  input  logic          core_clk,
  input  logic          core_rst_n,

  // Lane 0
  input  logic          rx_clk_0,
  input  logic          rx_rst_n_0,
  input  logic [63:0]   phy_rx_data_0,
  input  logic [1:0]    phy_rx_hdr_0,
  input  logic          phy_rx_valid_0,
  input  logic          phy_rx_start_0,
  output logic          tx_fclk_0,
  output logic [63:0]   phy_tx_data_0,
  output logic [1:0]    phy_tx_hdr_0,
  output logic          phy_tx_valid_0,
  output logic          phy_tx_start_0,

  // Lane 1
  input  logic          rx_clk_1,
  input  logic          rx_rst_n_1,
  input  logic [63:0]   phy_rx_data_1,
  input  logic [1:0]    phy_rx_hdr_1,
  input  logic          phy_rx_valid_1,
  input  logic          phy_rx_start_1,
  output logic          tx_fclk_1,
  output logic [63:0]   phy_tx_data_1,
  output logic [1:0]    phy_tx_hdr_1,
  output logic          phy_tx_valid_1,
  output logic          phy_tx_start_1,

  // Lane 2
  input  logic          rx_clk_2,
  input  logic          rx_rst_n_2,
  input  logic [63:0]   phy_rx_data_2,
  input  logic [1:0]    phy_rx_hdr_2,
  input  logic          phy_rx_valid_2,
  input  logic          phy_rx_start_2,
  output logic          tx_fclk_2,
  output logic [63:0]   phy_tx_data_2,
  output logic [1:0]    phy_tx_hdr_2,
  output logic          phy_tx_valid_2,
  output logic          phy_tx_start_2,

  // Lane 3
  input  logic          rx_clk_3,
  input  logic          rx_rst_n_3,
  input  logic [63:0]   phy_rx_data_3,
  input  logic [1:0]    phy_rx_hdr_3,
  input  logic          phy_rx_valid_3,
  input  logic          phy_rx_start_3,
  output logic          tx_fclk_3,
  output logic [63:0]   phy_tx_data_3,
  output logic [1:0]    phy_tx_hdr_3,
  output logic          phy_tx_valid_3,
  output logic          phy_tx_start_3,

  // Lane 4
  input  logic          rx_clk_4,
  input  logic          rx_rst_n_4,
  input  logic [63:0]   phy_rx_data_4,
  input  logic [1:0]    phy_rx_hdr_4,
  input  logic          phy_rx_valid_4,
  input  logic          phy_rx_start_4,
  output logic          tx_fclk_4,
  output logic [63:0]   phy_tx_data_4,
  output logic [1:0]    phy_tx_hdr_4,
  output logic          phy_tx_valid_4,
  output logic          phy_tx_start_4,

  // Lane 5
  input  logic          rx_clk_5,
  input  logic          rx_rst_n_5,
  input  logic [63:0]   phy_rx_data_5,
  input  logic [1:0]    phy_rx_hdr_5,
  input  logic          phy_rx_valid_5,
  input  logic          phy_rx_start_5,
  output logic          tx_fclk_5,
  output logic [63:0]   phy_tx_data_5,
  output logic [1:0]    phy_tx_hdr_5,
  output logic          phy_tx_valid_5,
  output logic          phy_tx_start_5,

  // Lane 6
  input  logic          rx_clk_6,
  input  logic          rx_rst_n_6,
  input  logic [63:0]   phy_rx_data_6,
  input  logic [1:0]    phy_rx_hdr_6,
  input  logic          phy_rx_valid_6,
  input  logic          phy_rx_start_6,
  output logic          tx_fclk_6,
  output logic [63:0]   phy_tx_data_6,
  output logic [1:0]    phy_tx_hdr_6,
  output logic          phy_tx_valid_6,
  output logic          phy_tx_start_6,

  // Lane 7
  input  logic          rx_clk_7,
  input  logic          rx_rst_n_7,
  input  logic [63:0]   phy_rx_data_7,
  input  logic [1:0]    phy_rx_hdr_7,
  input  logic          phy_rx_valid_7,
  input  logic          phy_rx_start_7,
  output logic          tx_fclk_7,
  output logic [63:0]   phy_tx_data_7,
  output logic [1:0]    phy_tx_hdr_7,
  output logic          phy_tx_valid_7,
  output logic          phy_tx_start_7,

  // Lane 8
  input  logic          rx_clk_8,
  input  logic          rx_rst_n_8,
  input  logic [63:0]   phy_rx_data_8,
  input  logic [1:0]    phy_rx_hdr_8,
  input  logic          phy_rx_valid_8,
  input  logic          phy_rx_start_8,
  output logic          tx_fclk_8,
  output logic [63:0]   phy_tx_data_8,
  output logic [1:0]    phy_tx_hdr_8,
  output logic          phy_tx_valid_8,
  output logic          phy_tx_start_8,

  // Lane 9
  input  logic          rx_clk_9,
  input  logic          rx_rst_n_9,
  input  logic [63:0]   phy_rx_data_9,
  input  logic [1:0]    phy_rx_hdr_9,
  input  logic          phy_rx_valid_9,
  input  logic          phy_rx_start_9,
  output logic          tx_fclk_9,
  output logic [63:0]   phy_tx_data_9,
  output logic [1:0]    phy_tx_hdr_9,
  output logic          phy_tx_valid_9,
  output logic          phy_tx_start_9,

  // Lane 10
  input  logic          rx_clk_10,
  input  logic          rx_rst_n_10,
  input  logic [63:0]   phy_rx_data_10,
  input  logic [1:0]    phy_rx_hdr_10,
  input  logic          phy_rx_valid_10,
  input  logic          phy_rx_start_10,
  output logic          tx_fclk_10,
  output logic [63:0]   phy_tx_data_10,
  output logic [1:0]    phy_tx_hdr_10,
  output logic          phy_tx_valid_10,
  output logic          phy_tx_start_10,

  // Lane 11
  input  logic          rx_clk_11,
  input  logic          rx_rst_n_11,
  input  logic [63:0]   phy_rx_data_11,
  input  logic [1:0]    phy_rx_hdr_11,
  input  logic          phy_rx_valid_11,
  input  logic          phy_rx_start_11,
  output logic          tx_fclk_11,
  output logic [63:0]   phy_tx_data_11,
  output logic [1:0]    phy_tx_hdr_11,
  output logic          phy_tx_valid_11,
  output logic          phy_tx_start_11,

  // Lane 12
  input  logic          rx_clk_12,
  input  logic          rx_rst_n_12,
  input  logic [63:0]   phy_rx_data_12,
  input  logic [1:0]    phy_rx_hdr_12,
  input  logic          phy_rx_valid_12,
  input  logic          phy_rx_start_12,
  output logic          tx_fclk_12,
  output logic [63:0]   phy_tx_data_12,
  output logic [1:0]    phy_tx_hdr_12,
  output logic          phy_tx_valid_12,
  output logic          phy_tx_start_12,

  // Lane 13
  input  logic          rx_clk_13,
  input  logic          rx_rst_n_13,
  input  logic [63:0]   phy_rx_data_13,
  input  logic [1:0]    phy_rx_hdr_13,
  input  logic          phy_rx_valid_13,
  input  logic          phy_rx_start_13,
  output logic          tx_fclk_13,
  output logic [63:0]   phy_tx_data_13,
  output logic [1:0]    phy_tx_hdr_13,
  output logic          phy_tx_valid_13,
  output logic          phy_tx_start_13,

  // Lane 14
  input  logic          rx_clk_14,
  input  logic          rx_rst_n_14,
  input  logic [63:0]   phy_rx_data_14,
  input  logic [1:0]    phy_rx_hdr_14,
  input  logic          phy_rx_valid_14,
  input  logic          phy_rx_start_14,
  output logic          tx_fclk_14,
  output logic [63:0]   phy_tx_data_14,
  output logic [1:0]    phy_tx_hdr_14,
  output logic          phy_tx_valid_14,
  output logic          phy_tx_start_14,

  // Lane 15
  input  logic          rx_clk_15,
  input  logic          rx_rst_n_15,
  input  logic [63:0]   phy_rx_data_15,
  input  logic [1:0]    phy_rx_hdr_15,
  input  logic          phy_rx_valid_15,
  input  logic          phy_rx_start_15,
  output logic          tx_fclk_15,
  output logic [63:0]   phy_tx_data_15,
  output logic [1:0]    phy_tx_hdr_15,
  output logic          phy_tx_valid_15,
  output logic          phy_tx_start_15,

  // Link layer
  input  logic [1023:0] ll_tx_data,
  input  logic          ll_tx_valid,
  input  logic          ll_tx_cfg,
  output logic          ll_tx_ready,
  output logic          ll_tx_cfg_ready,
  output logic [1023:0] ll_rx_data,
  output logic          ll_rx_valid,
  output logic [31:0]   ll_rx_flit_start,
  output logic          ll_rx_cfg,

  // Test
  input  logic          scan_clk,
  input  logic          scan_mode,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]   scan_out
);

  logic              clock;
  logic              reset_n;
  logic              centre_reset_n;
  logic [15:0]       lane_reset_n;
  logic [15:0]       rx_reset_n;

  // Partition connections by physical lane
  logic [15:0][63:0] lane_tx_data;
  logic [15:0]       lane_tx_valid;
  logic [15:0]       lane_tx_start;
  logic [15:0][1:0]  lane_tx_hdr;
  logic [15:0][1:0]  lane_tx_os;
  logic [15:0][22:0] lane_tx_seed;
  logic [15:0]       lane_tx_scramble;
  logic [15:0][22:0] lane_rx_seed;
  logic [15:0]       lane_rx_scramble;
  logic [15:0]       lane_rx_enable;
  logic [15:0]       lane_rx_hold;
  logic [15:0][63:0] lane_rx_data;
  logic [15:0]       lane_rx_valid;
  logic [15:0][1:0]  lane_rx_marker;
  logic [15:0]       lane_rx_up;
  logic [15:0]       lane_rx_ready;
  logic [15:0]       lane_rx_overflow;
  logic [15:0]       lane_rx_underflow;
  logic [15:0]       lane_rx_out_of_reset;

  // Deskew
  logic [15:0][4:0]  status_words;
  logic [15:0][4:0]  status_marker;
  logic [15:0][3:0]  status_sds;
  logic [15:0]       status_sds_arrived;
  logic [15:0]       status_up;
  logic [15:0]       lane_overflow;
  logic [15:0]       lane_underflow;
  logic [15:0]       lane_enable_next;
  logic              deskew_step;
  logic              deskew_skip_to_sds;
  logic              deskew_skip_to_marker;
  logic              deskew_hold_at_marker;
  logic              deskew_forget;
  logic              deskew_deliver;
  logic              deskew_first;
  logic              deskew_aligned;
  logic              event_deskew;
  logic              event_realign;
  logic [6:0]        skew_read;
  logic [3:0]        read_lane;
  logic [15:0][63:0] ram_read_data;

  // Transmit
  logic              slot_word;
  logic [1:0]        slot_kind;
  logic              slot_first;
  logic              slot_upper;
  logic              slot_width;
  logic              slot_reverse;
  logic              slot_rate;
  logic              slot_scramble;
  logic              event_missing;
  logic [63:0]       input_word;

  // Configuration
  logic              ctrl_width;
  logic              ctrl_reverse;
  logic              ctrl_rate;
  logic              ctrl_scramble;
  logic              setting_width;
  logic              setting_reverse;
  logic              setting_rate;
  logic              setting_scramble;
  logic [11:0]       skp_interval;
  logic [15:0]       lane_disable;
  logic [15:0][22:0] seed;
  logic              retrain;
  logic              drop;
  logic              read_taken;
  logic              response_load;
  logic              response_valid;
  logic [48:0]       response_bits;

  // Core clock and reset
  lphy_clock_mux u_core_clock_mux (
    .clk_func(core_clk),
    .clk_scan(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(clock)
  );

  lphy_reset_synchronizer u_core_reset_synchronizer (
    .clk(clock),
    .reset_in_n(core_rst_n),
    .scan_mode(scan_mode),
    .reset_out_n(reset_n)
  );

  // Reset copies
  // Every other top flop takes its synchronous reset from one of these registers, one over each lane's column and
  // one for the logic in the middle, so that no single net carries the reset across the die to every flop. They
  // release the top one edge after reset_n, which the reset's minimum length covers. The link-layer handshake
  // outputs also take reset_n itself, so that they are low from the first edge of a core reset.
  always_ff @(posedge clock) begin
    centre_reset_n <= reset_n;
    lane_reset_n <= {16{reset_n}};
  end

  assign rx_reset_n = {
    rx_rst_n_15,
    rx_rst_n_14,
    rx_rst_n_13,
    rx_rst_n_12,
    rx_rst_n_11,
    rx_rst_n_10,
    rx_rst_n_9,
    rx_rst_n_8,
    rx_rst_n_7,
    rx_rst_n_6,
    rx_rst_n_5,
    rx_rst_n_4,
    rx_rst_n_3,
    rx_rst_n_2,
    rx_rst_n_1,
    rx_rst_n_0
  };

  // The top's own chains are stitched in layout.
  assign scan_out[31:24] = 8'd0;

  // Transmit
  lphy_transmit_scheduler u_transmit_scheduler (
    .clk(clock),
    .rst_n(centre_reset_n),
    .port_rst_n(reset_n),
    .setting_width(setting_width),
    .setting_reverse(setting_reverse),
    .setting_rate(setting_rate),
    .setting_scramble(setting_scramble),
    .skp_interval(skp_interval),
    .retrain(retrain),
    .ll_tx_valid(ll_tx_valid),
    .ll_tx_cfg(ll_tx_cfg),
    .ll_tx_write(ll_tx_data[63]),
    .read_taken(read_taken),
    .response_sent(ll_rx_cfg),
    .ll_tx_ready(ll_tx_ready),
    .ll_tx_cfg_ready(ll_tx_cfg_ready),
    .slot_word(slot_word),
    .slot_kind(slot_kind),
    .slot_first(slot_first),
    .slot_upper(slot_upper),
    .slot_width(slot_width),
    .slot_reverse(slot_reverse),
    .slot_rate(slot_rate),
    .slot_scramble(slot_scramble),
    .event_missing(event_missing)
  );

  lphy_transmit_map u_transmit_map (
    .clk(clock),
    .rst_n(centre_reset_n),
    .lane_rst_n(lane_reset_n),
    .scan_en(scan_en),
    .ll_tx_data(ll_tx_data),
    .ll_tx_valid(ll_tx_valid),
    .ll_tx_cfg(ll_tx_cfg),
    .ll_tx_ready(ll_tx_ready),
    .slot_word(slot_word),
    .slot_kind(slot_kind),
    .slot_first(slot_first),
    .slot_upper(slot_upper),
    .slot_width(slot_width),
    .slot_reverse(slot_reverse),
    .slot_rate(slot_rate),
    .slot_scramble(slot_scramble),
    .input_word(input_word),
    .tx_data(lane_tx_data),
    .tx_valid(lane_tx_valid),
    .tx_start(lane_tx_start),
    .tx_hdr(lane_tx_hdr),
    .tx_os(lane_tx_os),
    .tx_scramble(lane_tx_scramble)
  );

  // Configuration
  lphy_config u_config (
    .clk(clock),
    .rst_n(centre_reset_n),
    .ll_tx_valid(ll_tx_valid),
    .ll_tx_cfg(ll_tx_cfg),
    .ll_tx_cfg_ready(ll_tx_cfg_ready),
    .input_word(input_word),
    .event_missing(event_missing),
    .event_deskew(event_deskew),
    .event_realign(event_realign),
    .lane_overflow(lane_overflow),
    .lane_underflow(lane_underflow),
    .lane_up(status_up),
    .aligned(deskew_aligned),
    .skew_read(skew_read),
    .read_lane(read_lane),
    .read_taken(read_taken),
    .ctrl_width(ctrl_width),
    .ctrl_reverse(ctrl_reverse),
    .ctrl_rate(ctrl_rate),
    .ctrl_scramble(ctrl_scramble),
    .setting_width(setting_width),
    .setting_reverse(setting_reverse),
    .setting_rate(setting_rate),
    .setting_scramble(setting_scramble),
    .skp_interval(skp_interval),
    .lane_disable(lane_disable),
    .seed(seed),
    .retrain(retrain),
    .drop(drop),
    .response_sent(ll_rx_cfg),
    .response_load(response_load),
    .response_valid(response_valid),
    .response_bits(response_bits)
  );

  // Deskew buffers and lane settings, one set for each physical lane
  for (genvar lane = 0; lane < 16; lane++) begin : gen_lane
    logic        ram_write_enable;
    logic [5:0]  ram_write_address;
    logic [63:0] ram_write_data;
    logic        ram_read_enable;
    logic [5:0]  ram_read_address;

    lphy_deskew_lane u_deskew_lane (
      .clk(clock),
      .rst_n(lane_reset_n[lane]),
      .rx_data(lane_rx_data[lane]),
      .rx_valid(lane_rx_valid[lane]),
      .rx_marker(lane_rx_marker[lane]),
      .rx_up(lane_rx_up[lane]),
      .rx_overflow(lane_rx_overflow[lane]),
      .rx_underflow(lane_rx_underflow[lane]),
      .rx_out_of_reset(lane_rx_out_of_reset[lane]),
      .rx_hold(lane_rx_hold[lane]),
      .active(lane_rx_enable[lane]),
      .step(deskew_step),
      .skip_to_sds(deskew_skip_to_sds),
      .skip_to_marker(deskew_skip_to_marker),
      .hold_at_marker(deskew_hold_at_marker),
      .forget(deskew_forget),
      .status_words(status_words[lane]),
      .status_marker(status_marker[lane]),
      .status_sds(status_sds[lane]),
      .status_sds_arrived(status_sds_arrived[lane]),
      .status_up(status_up[lane]),
      .event_overflow(lane_overflow[lane]),
      .event_underflow(lane_underflow[lane]),
      .ram_write_enable(ram_write_enable),
      .ram_write_address(ram_write_address),
      .ram_write_data(ram_write_data),
      .ram_read_enable(ram_read_enable),
      .ram_read_address(ram_read_address)
    );

    lphy_deskew_ram u_deskew_ram (
      .clk(clock),
      .write_enable(ram_write_enable),
      .write_address(ram_write_address),
      .write_data(ram_write_data),
      .read_enable(ram_read_enable),
      .read_address(ram_read_address),
      .read_data(ram_read_data[lane])
    );

    lphy_lane_settings #(
      .LANE(lane)
    ) u_lane_settings (
      .clk(clock),
      .rst_n(lane_reset_n[lane]),
      .seed_normal(seed[lane]),
      .seed_reversed(seed[15 - lane]),
      .width(ctrl_width),
      .reverse(ctrl_reverse),
      .scramble(ctrl_scramble),
      .disable_lane(lane_disable[lane]),
      .rx_ready(lane_rx_ready[lane]),
      .rx_rst_n(rx_reset_n[lane]),
      .scan_mode(scan_mode),
      .tx_seed(lane_tx_seed[lane]),
      .rx_seed(lane_rx_seed[lane]),
      .rx_scramble(lane_rx_scramble[lane]),
      .rx_enable(lane_rx_enable[lane]),
      .rx_out_of_reset(lane_rx_out_of_reset[lane]),
      .enable_next(lane_enable_next[lane])
    );
  end

  // Receive
  lphy_deskew_control u_deskew_control (
    .clk(clock),
    .rst_n(centre_reset_n),
    .active_next(lane_enable_next),
    .drop(drop),
    .rate(ctrl_rate),
    .status_words(status_words),
    .status_marker(status_marker),
    .status_sds(status_sds),
    .status_sds_arrived(status_sds_arrived),
    .status_up(status_up),
    .status_overflow(lane_overflow),
    .read_lane(read_lane),
    .step(deskew_step),
    .skip_to_sds(deskew_skip_to_sds),
    .skip_to_marker(deskew_skip_to_marker),
    .hold_at_marker(deskew_hold_at_marker),
    .forget(deskew_forget),
    .deliver(deskew_deliver),
    .first(deskew_first),
    .aligned(deskew_aligned),
    .event_deskew(event_deskew),
    .event_realign(event_realign),
    .skew_read(skew_read)
  );

  lphy_receive_map u_receive_map (
    .clk(clock),
    .rst_n(centre_reset_n),
    .port_rst_n(reset_n),
    .lane_rst_n(lane_reset_n),
    .scan_en(scan_en),
    .lane_data(ram_read_data),
    .deliver(deskew_deliver),
    .first(deskew_first),
    .width(ctrl_width),
    .reverse(ctrl_reverse),
    .rate(ctrl_rate),
    .drop(drop),
    .response_load(response_load),
    .response_valid(response_valid),
    .response_bits(response_bits),
    .ll_rx_data(ll_rx_data),
    .ll_rx_valid(ll_rx_valid),
    .ll_rx_flit_start(ll_rx_flit_start),
    .ll_rx_cfg(ll_rx_cfg)
  );

  // Partitions: u_pair_p holds physical lanes 2p and 2p + 1. Scan chains 2p and 2p + 1 are its receive lanes and
  // chain 16 + p its core side.

  lphy_lane_pair u_pair_0 (
    .core_clk(clock),
    .core_rst_n(core_rst_n),
    .scan_clk(clock),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in({scan_in[16], scan_in[1], scan_in[0]}),
    .scan_out({scan_out[16], scan_out[1], scan_out[0]}),
    .tx_data_0(lane_tx_data[0]),
    .tx_valid_0(lane_tx_valid[0]),
    .tx_start_0(lane_tx_start[0]),
    .tx_hdr_0(lane_tx_hdr[0]),
    .tx_os_0(lane_tx_os[0]),
    .tx_seed_0(lane_tx_seed[0]),
    .tx_scramble_0(lane_tx_scramble[0]),
    .tx_data_1(lane_tx_data[1]),
    .tx_valid_1(lane_tx_valid[1]),
    .tx_start_1(lane_tx_start[1]),
    .tx_hdr_1(lane_tx_hdr[1]),
    .tx_os_1(lane_tx_os[1]),
    .tx_seed_1(lane_tx_seed[1]),
    .tx_scramble_1(lane_tx_scramble[1]),
    .rx_seed_0(lane_rx_seed[0]),
    .rx_scramble_0(lane_rx_scramble[0]),
    .rx_enable_0(lane_rx_enable[0]),
    .rx_hold_0(lane_rx_hold[0]),
    .rx_seed_1(lane_rx_seed[1]),
    .rx_scramble_1(lane_rx_scramble[1]),
    .rx_enable_1(lane_rx_enable[1]),
    .rx_hold_1(lane_rx_hold[1]),
    .rx_data_0(lane_rx_data[0]),
    .rx_valid_0(lane_rx_valid[0]),
    .rx_marker_0(lane_rx_marker[0]),
    .rx_up_0(lane_rx_up[0]),
    .rx_ready_0(lane_rx_ready[0]),
    .rx_overflow_0(lane_rx_overflow[0]),
    .rx_underflow_0(lane_rx_underflow[0]),
    .rx_data_1(lane_rx_data[1]),
    .rx_valid_1(lane_rx_valid[1]),
    .rx_marker_1(lane_rx_marker[1]),
    .rx_up_1(lane_rx_up[1]),
    .rx_ready_1(lane_rx_ready[1]),
    .rx_overflow_1(lane_rx_overflow[1]),
    .rx_underflow_1(lane_rx_underflow[1]),
    .rx_clk_0(rx_clk_0),
    .rx_rst_n_0(rx_rst_n_0),
    .phy_rx_data_0(phy_rx_data_0),
    .phy_rx_hdr_0(phy_rx_hdr_0),
    .phy_rx_valid_0(phy_rx_valid_0),
    .phy_rx_start_0(phy_rx_start_0),
    .tx_fclk_0(tx_fclk_0),
    .phy_tx_data_0(phy_tx_data_0),
    .phy_tx_hdr_0(phy_tx_hdr_0),
    .phy_tx_valid_0(phy_tx_valid_0),
    .phy_tx_start_0(phy_tx_start_0),
    .rx_clk_1(rx_clk_1),
    .rx_rst_n_1(rx_rst_n_1),
    .phy_rx_data_1(phy_rx_data_1),
    .phy_rx_hdr_1(phy_rx_hdr_1),
    .phy_rx_valid_1(phy_rx_valid_1),
    .phy_rx_start_1(phy_rx_start_1),
    .tx_fclk_1(tx_fclk_1),
    .phy_tx_data_1(phy_tx_data_1),
    .phy_tx_hdr_1(phy_tx_hdr_1),
    .phy_tx_valid_1(phy_tx_valid_1),
    .phy_tx_start_1(phy_tx_start_1)
  );

  lphy_lane_pair u_pair_1 (
    .core_clk(clock),
    .core_rst_n(core_rst_n),
    .scan_clk(clock),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in({scan_in[17], scan_in[3], scan_in[2]}),
    .scan_out({scan_out[17], scan_out[3], scan_out[2]}),
    .tx_data_0(lane_tx_data[2]),
    .tx_valid_0(lane_tx_valid[2]),
    .tx_start_0(lane_tx_start[2]),
    .tx_hdr_0(lane_tx_hdr[2]),
    .tx_os_0(lane_tx_os[2]),
    .tx_seed_0(lane_tx_seed[2]),
    .tx_scramble_0(lane_tx_scramble[2]),
    .tx_data_1(lane_tx_data[3]),
    .tx_valid_1(lane_tx_valid[3]),
    .tx_start_1(lane_tx_start[3]),
    .tx_hdr_1(lane_tx_hdr[3]),
    .tx_os_1(lane_tx_os[3]),
    .tx_seed_1(lane_tx_seed[3]),
    .tx_scramble_1(lane_tx_scramble[3]),
    .rx_seed_0(lane_rx_seed[2]),
    .rx_scramble_0(lane_rx_scramble[2]),
    .rx_enable_0(lane_rx_enable[2]),
    .rx_hold_0(lane_rx_hold[2]),
    .rx_seed_1(lane_rx_seed[3]),
    .rx_scramble_1(lane_rx_scramble[3]),
    .rx_enable_1(lane_rx_enable[3]),
    .rx_hold_1(lane_rx_hold[3]),
    .rx_data_0(lane_rx_data[2]),
    .rx_valid_0(lane_rx_valid[2]),
    .rx_marker_0(lane_rx_marker[2]),
    .rx_up_0(lane_rx_up[2]),
    .rx_ready_0(lane_rx_ready[2]),
    .rx_overflow_0(lane_rx_overflow[2]),
    .rx_underflow_0(lane_rx_underflow[2]),
    .rx_data_1(lane_rx_data[3]),
    .rx_valid_1(lane_rx_valid[3]),
    .rx_marker_1(lane_rx_marker[3]),
    .rx_up_1(lane_rx_up[3]),
    .rx_ready_1(lane_rx_ready[3]),
    .rx_overflow_1(lane_rx_overflow[3]),
    .rx_underflow_1(lane_rx_underflow[3]),
    .rx_clk_0(rx_clk_2),
    .rx_rst_n_0(rx_rst_n_2),
    .phy_rx_data_0(phy_rx_data_2),
    .phy_rx_hdr_0(phy_rx_hdr_2),
    .phy_rx_valid_0(phy_rx_valid_2),
    .phy_rx_start_0(phy_rx_start_2),
    .tx_fclk_0(tx_fclk_2),
    .phy_tx_data_0(phy_tx_data_2),
    .phy_tx_hdr_0(phy_tx_hdr_2),
    .phy_tx_valid_0(phy_tx_valid_2),
    .phy_tx_start_0(phy_tx_start_2),
    .rx_clk_1(rx_clk_3),
    .rx_rst_n_1(rx_rst_n_3),
    .phy_rx_data_1(phy_rx_data_3),
    .phy_rx_hdr_1(phy_rx_hdr_3),
    .phy_rx_valid_1(phy_rx_valid_3),
    .phy_rx_start_1(phy_rx_start_3),
    .tx_fclk_1(tx_fclk_3),
    .phy_tx_data_1(phy_tx_data_3),
    .phy_tx_hdr_1(phy_tx_hdr_3),
    .phy_tx_valid_1(phy_tx_valid_3),
    .phy_tx_start_1(phy_tx_start_3)
  );

  lphy_lane_pair u_pair_2 (
    .core_clk(clock),
    .core_rst_n(core_rst_n),
    .scan_clk(clock),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in({scan_in[18], scan_in[5], scan_in[4]}),
    .scan_out({scan_out[18], scan_out[5], scan_out[4]}),
    .tx_data_0(lane_tx_data[4]),
    .tx_valid_0(lane_tx_valid[4]),
    .tx_start_0(lane_tx_start[4]),
    .tx_hdr_0(lane_tx_hdr[4]),
    .tx_os_0(lane_tx_os[4]),
    .tx_seed_0(lane_tx_seed[4]),
    .tx_scramble_0(lane_tx_scramble[4]),
    .tx_data_1(lane_tx_data[5]),
    .tx_valid_1(lane_tx_valid[5]),
    .tx_start_1(lane_tx_start[5]),
    .tx_hdr_1(lane_tx_hdr[5]),
    .tx_os_1(lane_tx_os[5]),
    .tx_seed_1(lane_tx_seed[5]),
    .tx_scramble_1(lane_tx_scramble[5]),
    .rx_seed_0(lane_rx_seed[4]),
    .rx_scramble_0(lane_rx_scramble[4]),
    .rx_enable_0(lane_rx_enable[4]),
    .rx_hold_0(lane_rx_hold[4]),
    .rx_seed_1(lane_rx_seed[5]),
    .rx_scramble_1(lane_rx_scramble[5]),
    .rx_enable_1(lane_rx_enable[5]),
    .rx_hold_1(lane_rx_hold[5]),
    .rx_data_0(lane_rx_data[4]),
    .rx_valid_0(lane_rx_valid[4]),
    .rx_marker_0(lane_rx_marker[4]),
    .rx_up_0(lane_rx_up[4]),
    .rx_ready_0(lane_rx_ready[4]),
    .rx_overflow_0(lane_rx_overflow[4]),
    .rx_underflow_0(lane_rx_underflow[4]),
    .rx_data_1(lane_rx_data[5]),
    .rx_valid_1(lane_rx_valid[5]),
    .rx_marker_1(lane_rx_marker[5]),
    .rx_up_1(lane_rx_up[5]),
    .rx_ready_1(lane_rx_ready[5]),
    .rx_overflow_1(lane_rx_overflow[5]),
    .rx_underflow_1(lane_rx_underflow[5]),
    .rx_clk_0(rx_clk_4),
    .rx_rst_n_0(rx_rst_n_4),
    .phy_rx_data_0(phy_rx_data_4),
    .phy_rx_hdr_0(phy_rx_hdr_4),
    .phy_rx_valid_0(phy_rx_valid_4),
    .phy_rx_start_0(phy_rx_start_4),
    .tx_fclk_0(tx_fclk_4),
    .phy_tx_data_0(phy_tx_data_4),
    .phy_tx_hdr_0(phy_tx_hdr_4),
    .phy_tx_valid_0(phy_tx_valid_4),
    .phy_tx_start_0(phy_tx_start_4),
    .rx_clk_1(rx_clk_5),
    .rx_rst_n_1(rx_rst_n_5),
    .phy_rx_data_1(phy_rx_data_5),
    .phy_rx_hdr_1(phy_rx_hdr_5),
    .phy_rx_valid_1(phy_rx_valid_5),
    .phy_rx_start_1(phy_rx_start_5),
    .tx_fclk_1(tx_fclk_5),
    .phy_tx_data_1(phy_tx_data_5),
    .phy_tx_hdr_1(phy_tx_hdr_5),
    .phy_tx_valid_1(phy_tx_valid_5),
    .phy_tx_start_1(phy_tx_start_5)
  );

  lphy_lane_pair u_pair_3 (
    .core_clk(clock),
    .core_rst_n(core_rst_n),
    .scan_clk(clock),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in({scan_in[19], scan_in[7], scan_in[6]}),
    .scan_out({scan_out[19], scan_out[7], scan_out[6]}),
    .tx_data_0(lane_tx_data[6]),
    .tx_valid_0(lane_tx_valid[6]),
    .tx_start_0(lane_tx_start[6]),
    .tx_hdr_0(lane_tx_hdr[6]),
    .tx_os_0(lane_tx_os[6]),
    .tx_seed_0(lane_tx_seed[6]),
    .tx_scramble_0(lane_tx_scramble[6]),
    .tx_data_1(lane_tx_data[7]),
    .tx_valid_1(lane_tx_valid[7]),
    .tx_start_1(lane_tx_start[7]),
    .tx_hdr_1(lane_tx_hdr[7]),
    .tx_os_1(lane_tx_os[7]),
    .tx_seed_1(lane_tx_seed[7]),
    .tx_scramble_1(lane_tx_scramble[7]),
    .rx_seed_0(lane_rx_seed[6]),
    .rx_scramble_0(lane_rx_scramble[6]),
    .rx_enable_0(lane_rx_enable[6]),
    .rx_hold_0(lane_rx_hold[6]),
    .rx_seed_1(lane_rx_seed[7]),
    .rx_scramble_1(lane_rx_scramble[7]),
    .rx_enable_1(lane_rx_enable[7]),
    .rx_hold_1(lane_rx_hold[7]),
    .rx_data_0(lane_rx_data[6]),
    .rx_valid_0(lane_rx_valid[6]),
    .rx_marker_0(lane_rx_marker[6]),
    .rx_up_0(lane_rx_up[6]),
    .rx_ready_0(lane_rx_ready[6]),
    .rx_overflow_0(lane_rx_overflow[6]),
    .rx_underflow_0(lane_rx_underflow[6]),
    .rx_data_1(lane_rx_data[7]),
    .rx_valid_1(lane_rx_valid[7]),
    .rx_marker_1(lane_rx_marker[7]),
    .rx_up_1(lane_rx_up[7]),
    .rx_ready_1(lane_rx_ready[7]),
    .rx_overflow_1(lane_rx_overflow[7]),
    .rx_underflow_1(lane_rx_underflow[7]),
    .rx_clk_0(rx_clk_6),
    .rx_rst_n_0(rx_rst_n_6),
    .phy_rx_data_0(phy_rx_data_6),
    .phy_rx_hdr_0(phy_rx_hdr_6),
    .phy_rx_valid_0(phy_rx_valid_6),
    .phy_rx_start_0(phy_rx_start_6),
    .tx_fclk_0(tx_fclk_6),
    .phy_tx_data_0(phy_tx_data_6),
    .phy_tx_hdr_0(phy_tx_hdr_6),
    .phy_tx_valid_0(phy_tx_valid_6),
    .phy_tx_start_0(phy_tx_start_6),
    .rx_clk_1(rx_clk_7),
    .rx_rst_n_1(rx_rst_n_7),
    .phy_rx_data_1(phy_rx_data_7),
    .phy_rx_hdr_1(phy_rx_hdr_7),
    .phy_rx_valid_1(phy_rx_valid_7),
    .phy_rx_start_1(phy_rx_start_7),
    .tx_fclk_1(tx_fclk_7),
    .phy_tx_data_1(phy_tx_data_7),
    .phy_tx_hdr_1(phy_tx_hdr_7),
    .phy_tx_valid_1(phy_tx_valid_7),
    .phy_tx_start_1(phy_tx_start_7)
  );

  lphy_lane_pair u_pair_4 (
    .core_clk(clock),
    .core_rst_n(core_rst_n),
    .scan_clk(clock),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in({scan_in[20], scan_in[9], scan_in[8]}),
    .scan_out({scan_out[20], scan_out[9], scan_out[8]}),
    .tx_data_0(lane_tx_data[8]),
    .tx_valid_0(lane_tx_valid[8]),
    .tx_start_0(lane_tx_start[8]),
    .tx_hdr_0(lane_tx_hdr[8]),
    .tx_os_0(lane_tx_os[8]),
    .tx_seed_0(lane_tx_seed[8]),
    .tx_scramble_0(lane_tx_scramble[8]),
    .tx_data_1(lane_tx_data[9]),
    .tx_valid_1(lane_tx_valid[9]),
    .tx_start_1(lane_tx_start[9]),
    .tx_hdr_1(lane_tx_hdr[9]),
    .tx_os_1(lane_tx_os[9]),
    .tx_seed_1(lane_tx_seed[9]),
    .tx_scramble_1(lane_tx_scramble[9]),
    .rx_seed_0(lane_rx_seed[8]),
    .rx_scramble_0(lane_rx_scramble[8]),
    .rx_enable_0(lane_rx_enable[8]),
    .rx_hold_0(lane_rx_hold[8]),
    .rx_seed_1(lane_rx_seed[9]),
    .rx_scramble_1(lane_rx_scramble[9]),
    .rx_enable_1(lane_rx_enable[9]),
    .rx_hold_1(lane_rx_hold[9]),
    .rx_data_0(lane_rx_data[8]),
    .rx_valid_0(lane_rx_valid[8]),
    .rx_marker_0(lane_rx_marker[8]),
    .rx_up_0(lane_rx_up[8]),
    .rx_ready_0(lane_rx_ready[8]),
    .rx_overflow_0(lane_rx_overflow[8]),
    .rx_underflow_0(lane_rx_underflow[8]),
    .rx_data_1(lane_rx_data[9]),
    .rx_valid_1(lane_rx_valid[9]),
    .rx_marker_1(lane_rx_marker[9]),
    .rx_up_1(lane_rx_up[9]),
    .rx_ready_1(lane_rx_ready[9]),
    .rx_overflow_1(lane_rx_overflow[9]),
    .rx_underflow_1(lane_rx_underflow[9]),
    .rx_clk_0(rx_clk_8),
    .rx_rst_n_0(rx_rst_n_8),
    .phy_rx_data_0(phy_rx_data_8),
    .phy_rx_hdr_0(phy_rx_hdr_8),
    .phy_rx_valid_0(phy_rx_valid_8),
    .phy_rx_start_0(phy_rx_start_8),
    .tx_fclk_0(tx_fclk_8),
    .phy_tx_data_0(phy_tx_data_8),
    .phy_tx_hdr_0(phy_tx_hdr_8),
    .phy_tx_valid_0(phy_tx_valid_8),
    .phy_tx_start_0(phy_tx_start_8),
    .rx_clk_1(rx_clk_9),
    .rx_rst_n_1(rx_rst_n_9),
    .phy_rx_data_1(phy_rx_data_9),
    .phy_rx_hdr_1(phy_rx_hdr_9),
    .phy_rx_valid_1(phy_rx_valid_9),
    .phy_rx_start_1(phy_rx_start_9),
    .tx_fclk_1(tx_fclk_9),
    .phy_tx_data_1(phy_tx_data_9),
    .phy_tx_hdr_1(phy_tx_hdr_9),
    .phy_tx_valid_1(phy_tx_valid_9),
    .phy_tx_start_1(phy_tx_start_9)
  );

  lphy_lane_pair u_pair_5 (
    .core_clk(clock),
    .core_rst_n(core_rst_n),
    .scan_clk(clock),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in({scan_in[21], scan_in[11], scan_in[10]}),
    .scan_out({scan_out[21], scan_out[11], scan_out[10]}),
    .tx_data_0(lane_tx_data[10]),
    .tx_valid_0(lane_tx_valid[10]),
    .tx_start_0(lane_tx_start[10]),
    .tx_hdr_0(lane_tx_hdr[10]),
    .tx_os_0(lane_tx_os[10]),
    .tx_seed_0(lane_tx_seed[10]),
    .tx_scramble_0(lane_tx_scramble[10]),
    .tx_data_1(lane_tx_data[11]),
    .tx_valid_1(lane_tx_valid[11]),
    .tx_start_1(lane_tx_start[11]),
    .tx_hdr_1(lane_tx_hdr[11]),
    .tx_os_1(lane_tx_os[11]),
    .tx_seed_1(lane_tx_seed[11]),
    .tx_scramble_1(lane_tx_scramble[11]),
    .rx_seed_0(lane_rx_seed[10]),
    .rx_scramble_0(lane_rx_scramble[10]),
    .rx_enable_0(lane_rx_enable[10]),
    .rx_hold_0(lane_rx_hold[10]),
    .rx_seed_1(lane_rx_seed[11]),
    .rx_scramble_1(lane_rx_scramble[11]),
    .rx_enable_1(lane_rx_enable[11]),
    .rx_hold_1(lane_rx_hold[11]),
    .rx_data_0(lane_rx_data[10]),
    .rx_valid_0(lane_rx_valid[10]),
    .rx_marker_0(lane_rx_marker[10]),
    .rx_up_0(lane_rx_up[10]),
    .rx_ready_0(lane_rx_ready[10]),
    .rx_overflow_0(lane_rx_overflow[10]),
    .rx_underflow_0(lane_rx_underflow[10]),
    .rx_data_1(lane_rx_data[11]),
    .rx_valid_1(lane_rx_valid[11]),
    .rx_marker_1(lane_rx_marker[11]),
    .rx_up_1(lane_rx_up[11]),
    .rx_ready_1(lane_rx_ready[11]),
    .rx_overflow_1(lane_rx_overflow[11]),
    .rx_underflow_1(lane_rx_underflow[11]),
    .rx_clk_0(rx_clk_10),
    .rx_rst_n_0(rx_rst_n_10),
    .phy_rx_data_0(phy_rx_data_10),
    .phy_rx_hdr_0(phy_rx_hdr_10),
    .phy_rx_valid_0(phy_rx_valid_10),
    .phy_rx_start_0(phy_rx_start_10),
    .tx_fclk_0(tx_fclk_10),
    .phy_tx_data_0(phy_tx_data_10),
    .phy_tx_hdr_0(phy_tx_hdr_10),
    .phy_tx_valid_0(phy_tx_valid_10),
    .phy_tx_start_0(phy_tx_start_10),
    .rx_clk_1(rx_clk_11),
    .rx_rst_n_1(rx_rst_n_11),
    .phy_rx_data_1(phy_rx_data_11),
    .phy_rx_hdr_1(phy_rx_hdr_11),
    .phy_rx_valid_1(phy_rx_valid_11),
    .phy_rx_start_1(phy_rx_start_11),
    .tx_fclk_1(tx_fclk_11),
    .phy_tx_data_1(phy_tx_data_11),
    .phy_tx_hdr_1(phy_tx_hdr_11),
    .phy_tx_valid_1(phy_tx_valid_11),
    .phy_tx_start_1(phy_tx_start_11)
  );

  lphy_lane_pair u_pair_6 (
    .core_clk(clock),
    .core_rst_n(core_rst_n),
    .scan_clk(clock),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in({scan_in[22], scan_in[13], scan_in[12]}),
    .scan_out({scan_out[22], scan_out[13], scan_out[12]}),
    .tx_data_0(lane_tx_data[12]),
    .tx_valid_0(lane_tx_valid[12]),
    .tx_start_0(lane_tx_start[12]),
    .tx_hdr_0(lane_tx_hdr[12]),
    .tx_os_0(lane_tx_os[12]),
    .tx_seed_0(lane_tx_seed[12]),
    .tx_scramble_0(lane_tx_scramble[12]),
    .tx_data_1(lane_tx_data[13]),
    .tx_valid_1(lane_tx_valid[13]),
    .tx_start_1(lane_tx_start[13]),
    .tx_hdr_1(lane_tx_hdr[13]),
    .tx_os_1(lane_tx_os[13]),
    .tx_seed_1(lane_tx_seed[13]),
    .tx_scramble_1(lane_tx_scramble[13]),
    .rx_seed_0(lane_rx_seed[12]),
    .rx_scramble_0(lane_rx_scramble[12]),
    .rx_enable_0(lane_rx_enable[12]),
    .rx_hold_0(lane_rx_hold[12]),
    .rx_seed_1(lane_rx_seed[13]),
    .rx_scramble_1(lane_rx_scramble[13]),
    .rx_enable_1(lane_rx_enable[13]),
    .rx_hold_1(lane_rx_hold[13]),
    .rx_data_0(lane_rx_data[12]),
    .rx_valid_0(lane_rx_valid[12]),
    .rx_marker_0(lane_rx_marker[12]),
    .rx_up_0(lane_rx_up[12]),
    .rx_ready_0(lane_rx_ready[12]),
    .rx_overflow_0(lane_rx_overflow[12]),
    .rx_underflow_0(lane_rx_underflow[12]),
    .rx_data_1(lane_rx_data[13]),
    .rx_valid_1(lane_rx_valid[13]),
    .rx_marker_1(lane_rx_marker[13]),
    .rx_up_1(lane_rx_up[13]),
    .rx_ready_1(lane_rx_ready[13]),
    .rx_overflow_1(lane_rx_overflow[13]),
    .rx_underflow_1(lane_rx_underflow[13]),
    .rx_clk_0(rx_clk_12),
    .rx_rst_n_0(rx_rst_n_12),
    .phy_rx_data_0(phy_rx_data_12),
    .phy_rx_hdr_0(phy_rx_hdr_12),
    .phy_rx_valid_0(phy_rx_valid_12),
    .phy_rx_start_0(phy_rx_start_12),
    .tx_fclk_0(tx_fclk_12),
    .phy_tx_data_0(phy_tx_data_12),
    .phy_tx_hdr_0(phy_tx_hdr_12),
    .phy_tx_valid_0(phy_tx_valid_12),
    .phy_tx_start_0(phy_tx_start_12),
    .rx_clk_1(rx_clk_13),
    .rx_rst_n_1(rx_rst_n_13),
    .phy_rx_data_1(phy_rx_data_13),
    .phy_rx_hdr_1(phy_rx_hdr_13),
    .phy_rx_valid_1(phy_rx_valid_13),
    .phy_rx_start_1(phy_rx_start_13),
    .tx_fclk_1(tx_fclk_13),
    .phy_tx_data_1(phy_tx_data_13),
    .phy_tx_hdr_1(phy_tx_hdr_13),
    .phy_tx_valid_1(phy_tx_valid_13),
    .phy_tx_start_1(phy_tx_start_13)
  );

  lphy_lane_pair u_pair_7 (
    .core_clk(clock),
    .core_rst_n(core_rst_n),
    .scan_clk(clock),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in({scan_in[23], scan_in[15], scan_in[14]}),
    .scan_out({scan_out[23], scan_out[15], scan_out[14]}),
    .tx_data_0(lane_tx_data[14]),
    .tx_valid_0(lane_tx_valid[14]),
    .tx_start_0(lane_tx_start[14]),
    .tx_hdr_0(lane_tx_hdr[14]),
    .tx_os_0(lane_tx_os[14]),
    .tx_seed_0(lane_tx_seed[14]),
    .tx_scramble_0(lane_tx_scramble[14]),
    .tx_data_1(lane_tx_data[15]),
    .tx_valid_1(lane_tx_valid[15]),
    .tx_start_1(lane_tx_start[15]),
    .tx_hdr_1(lane_tx_hdr[15]),
    .tx_os_1(lane_tx_os[15]),
    .tx_seed_1(lane_tx_seed[15]),
    .tx_scramble_1(lane_tx_scramble[15]),
    .rx_seed_0(lane_rx_seed[14]),
    .rx_scramble_0(lane_rx_scramble[14]),
    .rx_enable_0(lane_rx_enable[14]),
    .rx_hold_0(lane_rx_hold[14]),
    .rx_seed_1(lane_rx_seed[15]),
    .rx_scramble_1(lane_rx_scramble[15]),
    .rx_enable_1(lane_rx_enable[15]),
    .rx_hold_1(lane_rx_hold[15]),
    .rx_data_0(lane_rx_data[14]),
    .rx_valid_0(lane_rx_valid[14]),
    .rx_marker_0(lane_rx_marker[14]),
    .rx_up_0(lane_rx_up[14]),
    .rx_ready_0(lane_rx_ready[14]),
    .rx_overflow_0(lane_rx_overflow[14]),
    .rx_underflow_0(lane_rx_underflow[14]),
    .rx_data_1(lane_rx_data[15]),
    .rx_valid_1(lane_rx_valid[15]),
    .rx_marker_1(lane_rx_marker[15]),
    .rx_up_1(lane_rx_up[15]),
    .rx_ready_1(lane_rx_ready[15]),
    .rx_overflow_1(lane_rx_overflow[15]),
    .rx_underflow_1(lane_rx_underflow[15]),
    .rx_clk_0(rx_clk_14),
    .rx_rst_n_0(rx_rst_n_14),
    .phy_rx_data_0(phy_rx_data_14),
    .phy_rx_hdr_0(phy_rx_hdr_14),
    .phy_rx_valid_0(phy_rx_valid_14),
    .phy_rx_start_0(phy_rx_start_14),
    .tx_fclk_0(tx_fclk_14),
    .phy_tx_data_0(phy_tx_data_14),
    .phy_tx_hdr_0(phy_tx_hdr_14),
    .phy_tx_valid_0(phy_tx_valid_14),
    .phy_tx_start_0(phy_tx_start_14),
    .rx_clk_1(rx_clk_15),
    .rx_rst_n_1(rx_rst_n_15),
    .phy_rx_data_1(phy_rx_data_15),
    .phy_rx_hdr_1(phy_rx_hdr_15),
    .phy_rx_valid_1(phy_rx_valid_15),
    .phy_rx_start_1(phy_rx_start_15),
    .tx_fclk_1(tx_fclk_15),
    .phy_tx_data_1(phy_tx_data_15),
    .phy_tx_hdr_1(phy_tx_hdr_15),
    .phy_tx_valid_1(phy_tx_valid_15),
    .phy_tx_start_1(phy_tx_start_15)
  );

endmodule
