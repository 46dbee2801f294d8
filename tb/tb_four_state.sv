// Four-state reset check of the top: no control output is unknown once reset has acted
`timescale 1ns/1fs

module tb_four_state;

  // Minimum reset lengths of the interface's reset table
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RX_RESET_EDGES = 8;
  localparam int RUN_CYCLES = 1000;
  localparam int TRAFFIC_START_CYCLES = 60;
  localparam int SCAN_CYCLES = 24;
  localparam real SCAN_HALF_PERIOD = 5.0;

  logic core_clk = 0;
  logic core_rst_n = 1;
  logic rx_clk [16];
  logic rx_rst_n [16];
  logic [63:0] phy_rx_data [16];
  logic [1:0] phy_rx_hdr [16];
  logic phy_rx_valid [16];
  logic phy_rx_start [16];
  wire [15:0] tx_fclk;
  wire [63:0] phy_tx_data [16];
  wire [1:0] phy_tx_hdr [16];
  wire [15:0] phy_tx_valid;
  wire [15:0] phy_tx_start;
  logic [1023:0] ll_tx_data;
  logic ll_tx_valid = 0;
  logic ll_tx_cfg = 0;
  wire ll_tx_ready;
  wire ll_tx_cfg_ready;
  wire [1023:0] ll_rx_data;
  wire ll_rx_valid;
  wire [31:0] ll_rx_flit_start;
  wire ll_rx_cfg;
  logic scan_clk = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;

  `include "rugby_lphy_instance.svh"

  // Power-up
  // Every input is known from time 0. The PHY side is idle until the far end starts,
  // and the link layer presents a data beat in every cycle, as it must whenever
  // ll_tx_ready is high.
  initial begin
    for (int lane = 0; lane < 16; lane++) begin
      rx_clk[lane] = 0;
      rx_rst_n[lane] = 1;
      phy_rx_data[lane] = '0;
      phy_rx_hdr[lane] = '0;
      phy_rx_valid[lane] = 0;
      phy_rx_start[lane] = 0;
    end
    for (int word = 0; word < 32; word++)
      ll_tx_data[32 * word +: 32] = 32'hC0DE_0000 + word;
    ll_tx_valid = 1;
  end

  // Far end
  // Once the lanes are out of reset, every lane sends an EIEOS block, an SDS block and
  // then data blocks, 0.2 ns after its own rx_clk edge, so that receive comes up and
  // aligns. Data words never match an ordered set's first word.
  localparam logic [63:0] EIEOS_WORD = 64'hFF00_FF00_FF00_FF00;
  localparam logic [63:0] SDS_FIRST = 64'h5555_5555_5555_55E1;
  localparam logic [63:0] SDS_SECOND = 64'h5555_5555_5555_5555;

  bit traffic_on = 0;

  for (genvar lane = 0; lane < 16; lane++) begin : far_end
    int word_count = 0;
    always @(posedge rx_clk[lane]) begin
      #0.2;
      if (traffic_on) begin
        phy_rx_valid[lane] <= 1;
        phy_rx_start[lane] <= (word_count % 2 == 0);
        phy_rx_hdr[lane] <= (word_count < 4) ? 2'b01 : 2'b10;
        if (word_count < 2)
          phy_rx_data[lane] <= EIEOS_WORD;
        else if (word_count == 2)
          phy_rx_data[lane] <= SDS_FIRST;
        else if (word_count == 3)
          phy_rx_data[lane] <= SDS_SECOND;
        else
          phy_rx_data[lane] <= {16'hDA7A, 8'(lane), 40'(word_count)};
        word_count++;
      end
    end
  end

  // Clocks
  // core_clk at 1.000 ns; rx_clk at 300 ppm either side of it, each lane at its own phase
  initial
    forever #0.5 core_clk = ~core_clk;

  int rx_edges [16];

  for (genvar lane = 0; lane < 16; lane++) begin : rx_clock
    real half_period = (lane % 2 == 0) ? 0.49985 : 0.50015;
    initial begin
      rx_edges[lane] = 0;
      #(0.061 * lane);
      forever begin
        #(half_period);
        rx_clk[lane] = 1;
        rx_edges[lane]++;
        #(half_period);
        rx_clk[lane] = 0;
      end
    end
  end

  // Resets
  // Both are asserted just after power-up, before the first clock edge, and held for
  // their minimum lengths. A receive reset also waits for 8 edges of its own clock.
  int core_reset_cycles = CORE_RESET_CYCLES;
  int core_edges = 0;
  bit core_reset_done = 0;

  always @(posedge core_clk)
    core_edges++;

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    #0.1;
    if (core_reset_cycles > 0)
      core_rst_n = 0;
    for (int lane = 0; lane < 16; lane++)
      rx_rst_n[lane] = 0;
    fork
      begin
        repeat (core_reset_cycles) @(posedge core_clk);
        #0.2 core_rst_n = 1;
        core_reset_done = 1;
      end
      for (int lane = 0; lane < 16; lane++) begin
        automatic int this_lane = lane;
        fork
          begin
            int start_edges;
            start_edges = rx_edges[this_lane];
            wait (core_edges >= CORE_RESET_CYCLES && rx_edges[this_lane] - start_edges >= RX_RESET_EDGES);
            #0.2 rx_rst_n[this_lane] = 1;
          end
        join_none
      end
    join
    wait (core_edges >= TRAFFIC_START_CYCLES);
    traffic_on = 1;
  end

  // Checks
  // Registered outputs are sampled a quarter period after each rising edge, and
  // tx_fclk in both halves of the cycle, from the first edge inside core reset on.
  int unknown_count = 0;
  int low_in_reset_errors = 0;
  int clock_errors = 0;
  int checked_edges = 0;
  int first_unknown_edge = -1;
  int ready_cycles = 0;
  int cfg_ready_cycles = 0;
  int lane_words = 0;
  int rx_valid_cycles = 0;
  int scan_unknown_count = 0;
  int scan_edges = 0;
  int unknown_count_before_scan = 0;

  task automatic count_unknown(string name, logic [63:0] value, int width);
    for (int bit_index = 0; bit_index < width; bit_index++)
      if ($isunknown(value[bit_index])) begin
        unknown_count++;
        if (first_unknown_edge < 0)
          first_unknown_edge = core_edges;
        if (unknown_count <= 20)
          $display("X  edge %0d: %s bit %0d is %b", core_edges, name, bit_index, value[bit_index]);
      end
  endtask

  task automatic check_control_outputs();
    count_unknown("ll_tx_ready", ll_tx_ready, 1);
    count_unknown("ll_tx_cfg_ready", ll_tx_cfg_ready, 1);
    count_unknown("ll_rx_valid", ll_rx_valid, 1);
    count_unknown("ll_rx_cfg", ll_rx_cfg, 1);
    count_unknown("phy_tx_valid", phy_tx_valid, 16);
    count_unknown("phy_tx_start", phy_tx_start, 16);
    for (int lane = 0; lane < 16; lane++)
      count_unknown($sformatf("phy_tx_hdr_%0d", lane), phy_tx_hdr[lane], 2);
    count_unknown("scan_out", scan_out, 32);
  endtask

  initial begin
    @(posedge core_clk);
    repeat (RUN_CYCLES) begin
      #0.25;
      checked_edges++;
      check_control_outputs();
      ready_cycles += (ll_tx_ready === 1'b1);
      rx_valid_cycles += (ll_rx_valid === 1'b1 && ll_rx_cfg === 1'b0);
      cfg_ready_cycles += (ll_tx_cfg_ready === 1'b1);
      for (int lane = 0; lane < 16; lane++)
        lane_words += (phy_tx_valid[lane] === 1'b1);
      count_unknown("tx_fclk, core_clk high", tx_fclk, 16);
      if (tx_fclk !== 16'h0000 && !$isunknown(tx_fclk)) begin
        clock_errors++;
        $display("CLOCK edge %0d: tx_fclk %h while core_clk is high", core_edges, tx_fclk);
      end
      if (!core_reset_done && {ll_tx_ready, ll_tx_cfg_ready, ll_rx_valid, phy_tx_valid} !== '0) begin
        low_in_reset_errors++;
        if (low_in_reset_errors <= 5)
          $display("RESET edge %0d: ll_tx_ready %b, ll_tx_cfg_ready %b, ll_rx_valid %b, phy_tx_valid %h in core reset",
                   core_edges, ll_tx_ready, ll_tx_cfg_ready, ll_rx_valid, phy_tx_valid);
      end
      #0.5;
      count_unknown("tx_fclk, core_clk low", tx_fclk, 16);
      if (tx_fclk !== 16'hFFFF && !$isunknown(tx_fclk)) begin
        clock_errors++;
        $display("CLOCK edge %0d: tx_fclk %h while core_clk is low", core_edges, tx_fclk);
      end
      @(posedge core_clk);
    end

    // Scan mode with unknown receive resets
    // With traffic up, the test pins switch every flop to scan_clk with shift disabled,
    // and every rx_rst_n goes unknown, as a tester may leave them. The resets are held
    // inactive in scan mode, so no control output may follow them. The outputs are
    // sampled a quarter period after each scan_clk edge.
    #0.3;
    scan_mode = 1;
    scan_en = 0;
    for (int lane = 0; lane < 16; lane++)
      rx_rst_n[lane] = 1'bx;
    unknown_count_before_scan = unknown_count;
    repeat (SCAN_CYCLES) begin
      #(SCAN_HALF_PERIOD);
      scan_clk = 1;
      #(SCAN_HALF_PERIOD / 2.0);
      scan_edges++;
      check_control_outputs();
      count_unknown("tx_fclk", tx_fclk, 16);
      #(SCAN_HALF_PERIOD / 2.0);
      scan_clk = 0;
    end
    scan_unknown_count = unknown_count - unknown_count_before_scan;

    $display("FOUR STATE core reset %0d cycles, receive resets %0d cycles and %0d rx_clk edges at least",
             core_reset_cycles, CORE_RESET_CYCLES, RX_RESET_EDGES);
    $display("FOUR STATE ll_tx_ready high in %0d cycles, ll_tx_cfg_ready in %0d, %0d lane words sent",
             ready_cycles, cfg_ready_cycles, lane_words);
    $display("FOUR STATE ll_rx_valid high with a receive beat in %0d cycles", rx_valid_cycles);
    $display("FOUR STATE %0d edges checked, unknown control output bits %0d, outputs not low in core reset %0d, tx_fclk errors %0d",
             checked_edges, unknown_count - scan_unknown_count, low_in_reset_errors, clock_errors);
    $display("FOUR STATE scan mode with rx_rst_n unknown: %0d scan_clk edges checked, unknown control output bits %0d",
             scan_edges, scan_unknown_count);
    if (rx_valid_cycles == 0)
      $display("FOUR STATE receive never came up before the scan window");
    if (unknown_count > 0 || low_in_reset_errors > 0 || clock_errors > 0 || rx_valid_cycles == 0) begin
      $display("FOUR STATE FAIL: first unknown at edge %0d", first_unknown_edge);
      $error("four-state check failed");
    end else begin
      $display("FOUR STATE PASS");
    end
    $finish;
  end

endmodule
