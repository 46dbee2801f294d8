// Transmit latency of the top at 64 GT/s, x16 and then x8, from the accepting ll_tx edge to the lane pins
`timescale 1ns/1fs

module tb_tx_latency;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int RX_RESET_EDGES = 8;
  localparam int RUN_CYCLES = 1100;
  localparam int WRITE_EDGE = 120;
  localparam int MIN_BEATS = 64;
  localparam int LIMIT = 8;
  localparam int SPECIFIED = 5;
  localparam int MAX_BEATS = 2048;

  // Ordered-set first words, and the reset seeds of logical lanes l and l + 8
  localparam logic [63:0] SKP_WORD = 64'hAAAA_AAAA_AAAA_AAAA;
  localparam logic [63:0] EIEOS_WORD = 64'hFF00_FF00_FF00_FF00;
  localparam logic [63:0] SDS_WORD = 64'h5555_5555_5555_55E1;
  localparam logic [22:0] SEED [8] = '{23'h1DBFBC, 23'h0607BB, 23'h1EC760, 23'h18C0DB,
                                      23'h010F12, 23'h19CFC9, 23'h0277CE, 23'h1BB807};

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

  int errors = 0;

  function automatic void report_error(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // Beats
  // Lane word l of beat b carries a marker, l and b, so every word at a lane pin
  // names its beat once descrambled.
  function automatic logic [63:0] beat_word(int beat, int lane);
    return {16'h7A11, 8'(lane), 8'h00, 32'(beat)};
  endfunction

  function automatic logic [1023:0] beat_data(int beat);
    logic [1023:0] data;
    for (int lane = 0; lane < 16; lane++)
      data[64 * lane +: 64] = beat_word(beat, lane);
    return data;
  endfunction

  // Clocks and resets
  initial
    forever #0.5 core_clk = ~core_clk;

  int rx_edges [16];

  for (genvar lane = 0; lane < 16; lane++) begin : rx_clock
    initial begin
      rx_clk[lane] = 0;
      rx_edges[lane] = 0;
      #(0.061 * lane);
      forever begin
        #0.5;
        rx_clk[lane] = 1;
        rx_edges[lane]++;
        #0.5;
        rx_clk[lane] = 0;
      end
    end
  end

  int edge_count = 0;
  bit released = 0;

  initial begin
    for (int lane = 0; lane < 16; lane++) begin
      rx_rst_n[lane] = 1;
      phy_rx_data[lane] = '0;
      phy_rx_hdr[lane] = '0;
      phy_rx_valid[lane] = 0;
      phy_rx_start[lane] = 0;
    end
    ll_tx_data = beat_data(0);
    ll_tx_valid = 1;
    #0.1;
    core_rst_n = 0;
    for (int lane = 0; lane < 16; lane++)
      rx_rst_n[lane] = 0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    wait (rx_edges[15] >= RX_RESET_EDGES + 2);
    #0.2;
    core_rst_n = 1;
    for (int lane = 0; lane < 16; lane++)
      rx_rst_n[lane] = 1;
    released = 1;
  end

  // Link layer
  // A data beat is presented whenever ll_tx_ready may be high, and the next one after
  // each accepted beat, as the link layer sends its own idle flits when it has nothing
  // else. Once the x16 beats are measured, a write of CTRL (x8, scrambled) waits for a
  // cycle with ll_tx_cfg_ready high, which at 64 GT/s x16 is an SKP gap.
  localparam logic [63:0] WRITE_X8 = {1'b1, 19'd0, 12'h000, 32'h0000_0009};

  int presented = 0;
  int accepted_edge [MAX_BEATS];
  bit write_pending = 0;
  int write_edge = -1;

  always @(posedge core_clk) begin
    edge_count++;
    if (released && $isunknown({ll_tx_ready, ll_tx_cfg_ready}))
      report_error($sformatf("ll_tx_ready %b, ll_tx_cfg_ready %b", ll_tx_ready, ll_tx_cfg_ready));
    if (ll_tx_valid && !ll_tx_cfg && ll_tx_ready === 1'b1) begin
      if (presented == MAX_BEATS)
        $fatal(1, "more beats than the bench holds");
      accepted_edge[presented] = edge_count;
      presented++;
    end
    if (ll_tx_valid && ll_tx_cfg && ll_tx_cfg_ready === 1'b1) begin
      write_pending = 0;
      write_edge = edge_count;
    end
    if (released && edge_count == WRITE_EDGE)
      write_pending = 1;

    #0.2;
    if (write_pending && ll_tx_cfg_ready === 1'b1) begin
      ll_tx_cfg = 1;
      ll_tx_data = {960'd0, WRITE_X8};
    end else begin
      ll_tx_cfg = 0;
      ll_tx_data = beat_data(presented);
    end
  end

  // Far end
  // Each lane is descrambled as the interface's scrambler section gives: the state is
  // loaded with the lane's seed at every EIEOS and steps 64 times per data word. A lane
  // word names its beat and the logical lane it was sent for, which in x8 is the lane
  // itself for the first half of a beat and the lane + 8 for the second.
  logic [22:0] state [16];
  bit ordered_set [16];
  int last_beat [16];
  bit last_half [16];
  int launched_edge [16][MAX_BEATS][2];
  int data_words = 0;

  function automatic logic [63:0] descramble(int lane, logic [63:0] word);
    logic [63:0] plain;
    logic feedback;
    for (int k = 0; k < 64; k++) begin
      plain[k] = word[k] ^ state[lane][22];
      feedback = state[lane][22] ^ state[lane][20] ^ state[lane][17] ^ state[lane][14] ^ state[lane][6] ^ state[lane][1];
      state[lane] = {state[lane][21:0], feedback};
    end
    return plain;
  endfunction

  initial
    for (int lane = 0; lane < 16; lane++) begin
      state[lane] = 'x;
      last_beat[lane] = -1;
      last_half[lane] = 1;
      for (int beat = 0; beat < MAX_BEATS; beat++)
        launched_edge[lane][beat] = '{-1, -1};
    end

  always @(posedge core_clk) begin
    #0.25;
    if (released)
      for (int lane = 0; lane < 16; lane++) begin
        logic [63:0] word;
        logic [63:0] plain;
        int beat;
        int half;
        bit in_order;
        if ($isunknown(phy_tx_valid[lane])) begin
          report_error($sformatf("lane %0d: phy_tx_valid unknown", lane));
          continue;
        end
        if (!phy_tx_valid[lane])
          continue;
        word = phy_tx_data[lane];
        if ($isunknown({word, phy_tx_start[lane]})) begin
          report_error($sformatf("lane %0d: unknown word %h, start %b", lane, word, phy_tx_start[lane]));
          continue;
        end
        if (phy_tx_start[lane]) begin
          ordered_set[lane] = word inside {SKP_WORD, EIEOS_WORD, SDS_WORD};
          if (word == EIEOS_WORD)
            state[lane] = SEED[lane % 8];
        end
        if (ordered_set[lane])
          continue;

        // A beat's second half follows its first on the same lane, and beats follow
        // one another without a gap.
        data_words++;
        plain = descramble(lane, word);
        beat = plain[31:0];
        half = plain[47:40] == lane + 8 ? 1 : 0;
        if (half == 1)
          in_order = lane < 8 && beat == last_beat[lane] && last_half[lane] == 0;
        else
          in_order = beat == last_beat[lane] + 1;
        if (plain[63:48] != 16'h7A11 || plain[39:32] != 8'h00 || (half == 0 && plain[47:40] != lane) ||
            !in_order || beat >= presented) begin
          report_error($sformatf("lane %0d edge %0d: word %h, descrambled %h, after beat %0d half %0d", lane,
                                 edge_count, word, plain, last_beat[lane], last_half[lane]));
          continue;
        end
        launched_edge[lane][beat][half] = edge_count;
        last_beat[lane] = beat;
        last_half[lane] = half;
      end
  end

  // Latency
  // A beat is x8 when lane 0 sent its second half. An x16 beat must reach all 16 lanes,
  // an x8 beat both halves on lanes 0 to 7 and nothing on lanes 8 to 15.
  localparam int WIDE = 0;
  localparam int FIRST_HALF = 1;
  localparam int SECOND_HALF = 2;

  int measured_beats [3] = '{0, 0, 0};
  int smallest [3] = '{1000, 1000, 1000};
  int largest [3] = '{0, 0, 0};

  function automatic void add_latency(int figure, int latency, int beat, int lane);
    smallest[figure] = latency < smallest[figure] ? latency : smallest[figure];
    largest[figure] = latency > largest[figure] ? latency : largest[figure];
    if (latency > LIMIT)
      report_error($sformatf("beat %0d on lane %0d: %0d cycles", beat, lane, latency));
  endfunction

  function automatic void show(string what, int figure, int specified);
    $display("TX LATENCY %s: %0d beats, cycles %0d to %0d (specification %0d, limit %0d)", what,
             measured_beats[figure], smallest[figure], largest[figure], specified, LIMIT);
  endfunction

  initial begin
    bit x8;
    bit complete;
    wait (released);
    repeat (RUN_CYCLES) @(posedge core_clk);
    #0.5;

    for (int beat = 0; beat < presented; beat++) begin
      if (edge_count - accepted_edge[beat] <= LIMIT + 1)
        break;
      x8 = launched_edge[0][beat][1] >= 0;
      complete = 1;
      for (int lane = 0; lane < 16; lane++) begin
        if (x8 && lane >= 8) begin
          if (launched_edge[lane][beat][0] >= 0)
            report_error($sformatf("x8 beat %0d reached lane %0d", beat, lane));
          continue;
        end
        if (launched_edge[lane][beat][0] < 0 || (x8 && launched_edge[lane][beat][1] < 0)) begin
          report_error($sformatf("beat %0d, accepted at edge %0d, never reached lane %0d", beat, accepted_edge[beat],
                                 lane));
          complete = 0;
          continue;
        end
        if (x8) begin
          add_latency(FIRST_HALF, launched_edge[lane][beat][0] - accepted_edge[beat], beat, lane);
          add_latency(SECOND_HALF, launched_edge[lane][beat][1] - accepted_edge[beat], beat, lane);
        end else begin
          add_latency(WIDE, launched_edge[lane][beat][0] - accepted_edge[beat], beat, lane);
        end
      end
      if (complete && x8) begin
        measured_beats[FIRST_HALF]++;
        measured_beats[SECOND_HALF]++;
      end else if (complete) begin
        measured_beats[WIDE]++;
      end
    end

    $display("TX LATENCY %0d beats accepted, %0d data words descrambled; first beat accepted at edge %0d, launched at edge %0d",
             presented, data_words, accepted_edge[0], launched_edge[0][0][0]);
    $display("TX LATENCY write of CTRL to x8 accepted at edge %0d", write_edge);
    show("x16", WIDE, SPECIFIED);
    show("x8 first half", FIRST_HALF, SPECIFIED);
    show("x8 second half", SECOND_HALF, SPECIFIED + 1);
    if (measured_beats[WIDE] < MIN_BEATS || measured_beats[FIRST_HALF] < MIN_BEATS)
      report_error($sformatf("only %0d x16 and %0d x8 beats measured", measured_beats[WIDE],
                             measured_beats[FIRST_HALF]));
    if (errors > 0) begin
      $display("TX LATENCY FAIL: %0d errors", errors);
      $error("transmit latency check failed");
    end else begin
      $display("TX LATENCY PASS");
    end
    $finish;
  end

endmodule
