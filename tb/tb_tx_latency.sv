// Transmit latency of the top at 64 GT/s, x16 and x8, normal and reversed, from the accepting ll_tx edge to the lane pins
`timescale 1ns/1fs

module tb_tx_latency;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int RX_RESET_EDGES = 8;
  localparam int RUN_CYCLES = 1200;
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
  // else. Configuration writes wait for a cycle with ll_tx_cfg_ready high, which at
  // 64 GT/s x16 is an SKP gap. The first two, while the lanes train after reset, set
  // the SKP interval to its least (32 blocks) and retrain, so that the interval holds
  // from that training's SDS and later writes wait 64 cycles at most. The CTRL writes
  // then step through x8, x16 reversed and x8 reversed, scrambled.
  localparam int WRITES = 5;
  localparam int WRITE_EDGE [WRITES] = '{0, 0, 250, 500, 750};
  localparam logic [11:0] WRITE_ADDRESS [WRITES] = '{12'h001, 12'h000, 12'h000, 12'h000, 12'h000};
  localparam logic [31:0] WRITE_DATA [WRITES] = '{32'd32, 32'h108, 32'h009, 32'h00A, 32'h00B};
  localparam string WRITE_NAME [WRITES] = '{"SKP_INTERVAL", "CTRL to retrain", "CTRL to x8",
                                            "CTRL to x16 reversed", "CTRL to x8 reversed"};

  int presented = 0;
  int accepted_edge [MAX_BEATS];
  int writes_done = 0;
  bit write_pending = 0;
  int write_edge [WRITES] = '{-1, -1, -1, -1, -1};

  // Lane settings that the far end follows, taken at the write's edge and used from each
  // lane's next EIEOS on
  bit settings_x8 = 0;
  bit settings_reverse = 0;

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
      write_edge[writes_done] = edge_count;
      if (WRITE_ADDRESS[writes_done] == 12'h000) begin
        settings_x8 = WRITE_DATA[writes_done][0];
        settings_reverse = WRITE_DATA[writes_done][1];
      end
      writes_done++;
    end
    if (released && writes_done < WRITES && edge_count >= WRITE_EDGE[writes_done])
      write_pending = 1;

    #0.2;
    if (write_pending && ll_tx_cfg_ready === 1'b1) begin
      ll_tx_cfg = 1;
      ll_tx_data = {960'd0, 1'b1, 19'd0, WRITE_ADDRESS[writes_done], WRITE_DATA[writes_done]};
    end else begin
      ll_tx_cfg = 0;
      ll_tx_data = beat_data(presented);
    end
  end

  // Far end
  // Each lane is descrambled as the interface's scrambler section gives: the state is
  // loaded with the seed of the lane's logical lane at every EIEOS and steps 64 times per
  // data word. A lane word names its beat and the 64-bit piece of the beat that it
  // carries. Physical lane N carries logical lane l (N, or 15 - N reversed), which is
  // piece l, and in x8 piece l + 8 for the second half of the beat. A lane takes the
  // settings at its EIEOS, and may take any beat as its first data word after one.
  localparam int NORMAL = 0;
  localparam int REVERSED = 1;

  logic [22:0] state [16];
  bit ordered_set [16];
  bit lane_x8 [16];
  bit lane_reverse [16];
  bit fresh [16];
  int last_beat [16];
  bit last_half [16];
  int launched_edge [16][MAX_BEATS];
  int beat_x8 [MAX_BEATS];
  int beat_reverse [MAX_BEATS];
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

  initial begin
    for (int lane = 0; lane < 16; lane++) begin
      state[lane] = 'x;
      lane_x8[lane] = 0;
      lane_reverse[lane] = 0;
      fresh[lane] = 1;
      last_beat[lane] = -1;
      last_half[lane] = 1;
      for (int beat = 0; beat < MAX_BEATS; beat++)
        launched_edge[lane][beat] = -1;
    end
    for (int beat = 0; beat < MAX_BEATS; beat++) begin
      beat_x8[beat] = -1;
      beat_reverse[beat] = -1;
    end
  end

  always @(posedge core_clk) begin
    #0.25;
    if (released)
      for (int lane = 0; lane < 16; lane++) begin
        logic [63:0] word;
        logic [63:0] plain;
        int beat;
        int half;
        int logical;
        int piece;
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
          if (word == EIEOS_WORD) begin
            lane_x8[lane] = settings_x8;
            lane_reverse[lane] = settings_reverse;
            state[lane] = SEED[(settings_reverse ? 15 - lane : lane) % 8];
            fresh[lane] = 1;
          end
        end
        if (ordered_set[lane])
          continue;

        // A beat's second half follows its first on the same lane, and beats follow
        // one another without a gap. Every piece of a beat goes out once, under one
        // setting.
        data_words++;
        plain = descramble(lane, word);
        beat = plain[31:0];
        logical = lane_reverse[lane] ? 15 - lane : lane;
        half = (lane_x8[lane] && plain[47:40] == logical + 8) ? 1 : 0;
        piece = logical + 8 * half;
        if (half == 1)
          in_order = beat == last_beat[lane] && last_half[lane] == 0;
        else
          in_order = fresh[lane] || beat == last_beat[lane] + 1;
        if (plain[63:48] != 16'h7A11 || plain[39:32] != 8'h00 || plain[47:40] != piece || !in_order ||
            beat < 0 || beat >= presented || (lane_x8[lane] && logical >= 8)) begin
          report_error($sformatf("lane %0d edge %0d: word %h, descrambled %h, after beat %0d half %0d", lane,
                                 edge_count, word, plain, last_beat[lane], last_half[lane]));
          continue;
        end
        if (launched_edge[piece][beat] >= 0 || (beat_x8[beat] >= 0 &&
            (beat_x8[beat] != lane_x8[lane] || beat_reverse[beat] != lane_reverse[lane]))) begin
          report_error($sformatf("lane %0d edge %0d: beat %0d piece %0d again, or under other settings", lane,
                                 edge_count, beat, piece));
          continue;
        end
        launched_edge[piece][beat] = edge_count;
        beat_x8[beat] = lane_x8[lane];
        beat_reverse[beat] = lane_reverse[lane];
        fresh[lane] = 0;
        last_beat[lane] = beat;
        last_half[lane] = half;
      end
  end

  // Latency
  // An x16 beat must reach all 16 lanes, and an x8 beat both halves on its 8 lanes.
  // Lanes outside the active set carry nothing, which the checks above see as a piece
  // sent twice or a lane out of order.
  localparam int WIDE = 0;
  localparam int FIRST_HALF = 1;
  localparam int SECOND_HALF = 2;

  int measured_beats [2][3] = '{'{0, 0, 0}, '{0, 0, 0}};
  int smallest [2][3] = '{'{1000, 1000, 1000}, '{1000, 1000, 1000}};
  int largest [2][3] = '{'{0, 0, 0}, '{0, 0, 0}};

  function automatic void add_latency(int order, int figure, int latency, int beat, int piece);
    smallest[order][figure] = latency < smallest[order][figure] ? latency : smallest[order][figure];
    largest[order][figure] = latency > largest[order][figure] ? latency : largest[order][figure];
    if (latency > LIMIT)
      report_error($sformatf("beat %0d piece %0d: %0d cycles", beat, piece, latency));
  endfunction

  function automatic void show(string what, int order, int figure, int specified);
    $display("TX LATENCY %s: %0d beats, cycles %0d to %0d (specification %0d, limit %0d)", what,
             measured_beats[order][figure], smallest[order][figure], largest[order][figure], specified, LIMIT);
  endfunction

  initial begin
    int order;
    bit complete;
    wait (released);
    repeat (RUN_CYCLES) @(posedge core_clk);
    #0.5;

    for (int beat = 0; beat < presented; beat++) begin
      if (edge_count - accepted_edge[beat] <= LIMIT + 1)
        break;
      if (beat_x8[beat] < 0) begin
        report_error($sformatf("beat %0d, accepted at edge %0d, never reached a lane", beat, accepted_edge[beat]));
        continue;
      end
      order = beat_reverse[beat];
      complete = 1;
      for (int piece = 0; piece < 16; piece++)
        if (launched_edge[piece][beat] < 0) begin
          report_error($sformatf("beat %0d, accepted at edge %0d, never sent piece %0d", beat, accepted_edge[beat],
                                 piece));
          complete = 0;
        end
      if (!complete)
        continue;
      for (int piece = 0; piece < 16; piece++) begin
        if (beat_x8[beat])
          add_latency(order, piece < 8 ? FIRST_HALF : SECOND_HALF, launched_edge[piece][beat] - accepted_edge[beat],
                      beat, piece);
        else
          add_latency(order, WIDE, launched_edge[piece][beat] - accepted_edge[beat], beat, piece);
      end
      if (beat_x8[beat]) begin
        measured_beats[order][FIRST_HALF]++;
        measured_beats[order][SECOND_HALF]++;
      end else begin
        measured_beats[order][WIDE]++;
      end
    end

    $display("TX LATENCY %0d beats accepted, %0d data words descrambled; first beat accepted at edge %0d, launched at edge %0d",
             presented, data_words, accepted_edge[0], launched_edge[0][0]);
    for (int write = 0; write < WRITES; write++)
      $display("TX LATENCY write of %s accepted at edge %0d", WRITE_NAME[write], write_edge[write]);
    show("x16", NORMAL, WIDE, SPECIFIED);
    show("x8 first half", NORMAL, FIRST_HALF, SPECIFIED);
    show("x8 second half", NORMAL, SECOND_HALF, SPECIFIED + 1);
    show("x16 reversed", REVERSED, WIDE, SPECIFIED);
    show("x8 reversed first half", REVERSED, FIRST_HALF, SPECIFIED);
    show("x8 reversed second half", REVERSED, SECOND_HALF, SPECIFIED + 1);
    for (order = NORMAL; order <= REVERSED; order++)
      if (measured_beats[order][WIDE] < MIN_BEATS || measured_beats[order][FIRST_HALF] < MIN_BEATS)
        report_error($sformatf("only %0d x16 and %0d x8 beats measured%s", measured_beats[order][WIDE],
                               measured_beats[order][FIRST_HALF], order == REVERSED ? " reversed" : ""));
    if (errors > 0) begin
      $display("TX LATENCY FAIL: %0d errors", errors);
      $error("transmit latency check failed");
    end else begin
      $display("TX LATENCY PASS");
    end
    $finish;
  end

endmodule
