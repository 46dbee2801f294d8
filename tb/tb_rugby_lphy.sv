// Self-checking testbench of rugby_lphy
`timescale 1ns/1fs

module tb_rugby_lphy;
  import lphy_reference_pkg::*;

  localparam int LINK_STREAM = 1;
  localparam int FAR_STREAM = 2;
  localparam int HISTORY = 1024;

  // Clocks, resets and pins

  real core_period = 1.0;
  logic core_clk = 0;
  logic core_rst_n = 1;
  logic rx_clk [16];
  logic rx_rst_n [16];
  logic [63:0] phy_rx_data [16];
  logic [1:0] phy_rx_hdr [16];
  logic phy_rx_valid [16];
  logic phy_rx_start [16];
  wire [15:0] tx_fclk;
  wire [15:0][63:0] phy_tx_data;
  wire [15:0][1:0] phy_tx_hdr;
  wire [15:0] phy_tx_valid;
  wire [15:0] phy_tx_start;
  logic [1023:0] ll_tx_data = '0;
  logic ll_tx_valid = 0;
  logic ll_tx_cfg = 0;
  wire ll_tx_ready;
  wire ll_tx_cfg_ready;
  wire [1023:0] ll_rx_data;
  wire ll_rx_valid;
  wire [31:0] ll_rx_flit_start;
  wire ll_rx_cfg;
  logic scan_mode = 0;
  logic scan_reset = 0;
  logic stray_clk = 0;
  wire scan_clk = scan_mode && core_clk;
  logic scan_en = 0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;

  rugby_lphy dut (
    .core_clk(scan_mode ? stray_clk : core_clk),
    .core_rst_n(core_rst_n && !scan_reset),
    .rx_clk_0(scan_mode ? stray_clk : rx_clk[0]),
    .rx_rst_n_0(rx_rst_n[0]),
    .phy_rx_data_0(phy_rx_data[0]),
    .phy_rx_hdr_0(phy_rx_hdr[0]),
    .phy_rx_valid_0(phy_rx_valid[0]),
    .phy_rx_start_0(phy_rx_start[0]),
    .rx_clk_1(scan_mode ? stray_clk : rx_clk[1]),
    .rx_rst_n_1(rx_rst_n[1]),
    .phy_rx_data_1(phy_rx_data[1]),
    .phy_rx_hdr_1(phy_rx_hdr[1]),
    .phy_rx_valid_1(phy_rx_valid[1]),
    .phy_rx_start_1(phy_rx_start[1]),
    .rx_clk_2(scan_mode ? stray_clk : rx_clk[2]),
    .rx_rst_n_2(rx_rst_n[2]),
    .phy_rx_data_2(phy_rx_data[2]),
    .phy_rx_hdr_2(phy_rx_hdr[2]),
    .phy_rx_valid_2(phy_rx_valid[2]),
    .phy_rx_start_2(phy_rx_start[2]),
    .rx_clk_3(scan_mode ? stray_clk : rx_clk[3]),
    .rx_rst_n_3(rx_rst_n[3]),
    .phy_rx_data_3(phy_rx_data[3]),
    .phy_rx_hdr_3(phy_rx_hdr[3]),
    .phy_rx_valid_3(phy_rx_valid[3]),
    .phy_rx_start_3(phy_rx_start[3]),
    .rx_clk_4(scan_mode ? stray_clk : rx_clk[4]),
    .rx_rst_n_4(rx_rst_n[4]),
    .phy_rx_data_4(phy_rx_data[4]),
    .phy_rx_hdr_4(phy_rx_hdr[4]),
    .phy_rx_valid_4(phy_rx_valid[4]),
    .phy_rx_start_4(phy_rx_start[4]),
    .rx_clk_5(scan_mode ? stray_clk : rx_clk[5]),
    .rx_rst_n_5(rx_rst_n[5]),
    .phy_rx_data_5(phy_rx_data[5]),
    .phy_rx_hdr_5(phy_rx_hdr[5]),
    .phy_rx_valid_5(phy_rx_valid[5]),
    .phy_rx_start_5(phy_rx_start[5]),
    .rx_clk_6(scan_mode ? stray_clk : rx_clk[6]),
    .rx_rst_n_6(rx_rst_n[6]),
    .phy_rx_data_6(phy_rx_data[6]),
    .phy_rx_hdr_6(phy_rx_hdr[6]),
    .phy_rx_valid_6(phy_rx_valid[6]),
    .phy_rx_start_6(phy_rx_start[6]),
    .rx_clk_7(scan_mode ? stray_clk : rx_clk[7]),
    .rx_rst_n_7(rx_rst_n[7]),
    .phy_rx_data_7(phy_rx_data[7]),
    .phy_rx_hdr_7(phy_rx_hdr[7]),
    .phy_rx_valid_7(phy_rx_valid[7]),
    .phy_rx_start_7(phy_rx_start[7]),
    .rx_clk_8(scan_mode ? stray_clk : rx_clk[8]),
    .rx_rst_n_8(rx_rst_n[8]),
    .phy_rx_data_8(phy_rx_data[8]),
    .phy_rx_hdr_8(phy_rx_hdr[8]),
    .phy_rx_valid_8(phy_rx_valid[8]),
    .phy_rx_start_8(phy_rx_start[8]),
    .rx_clk_9(scan_mode ? stray_clk : rx_clk[9]),
    .rx_rst_n_9(rx_rst_n[9]),
    .phy_rx_data_9(phy_rx_data[9]),
    .phy_rx_hdr_9(phy_rx_hdr[9]),
    .phy_rx_valid_9(phy_rx_valid[9]),
    .phy_rx_start_9(phy_rx_start[9]),
    .rx_clk_10(scan_mode ? stray_clk : rx_clk[10]),
    .rx_rst_n_10(rx_rst_n[10]),
    .phy_rx_data_10(phy_rx_data[10]),
    .phy_rx_hdr_10(phy_rx_hdr[10]),
    .phy_rx_valid_10(phy_rx_valid[10]),
    .phy_rx_start_10(phy_rx_start[10]),
    .rx_clk_11(scan_mode ? stray_clk : rx_clk[11]),
    .rx_rst_n_11(rx_rst_n[11]),
    .phy_rx_data_11(phy_rx_data[11]),
    .phy_rx_hdr_11(phy_rx_hdr[11]),
    .phy_rx_valid_11(phy_rx_valid[11]),
    .phy_rx_start_11(phy_rx_start[11]),
    .rx_clk_12(scan_mode ? stray_clk : rx_clk[12]),
    .rx_rst_n_12(rx_rst_n[12]),
    .phy_rx_data_12(phy_rx_data[12]),
    .phy_rx_hdr_12(phy_rx_hdr[12]),
    .phy_rx_valid_12(phy_rx_valid[12]),
    .phy_rx_start_12(phy_rx_start[12]),
    .rx_clk_13(scan_mode ? stray_clk : rx_clk[13]),
    .rx_rst_n_13(rx_rst_n[13]),
    .phy_rx_data_13(phy_rx_data[13]),
    .phy_rx_hdr_13(phy_rx_hdr[13]),
    .phy_rx_valid_13(phy_rx_valid[13]),
    .phy_rx_start_13(phy_rx_start[13]),
    .rx_clk_14(scan_mode ? stray_clk : rx_clk[14]),
    .rx_rst_n_14(rx_rst_n[14]),
    .phy_rx_data_14(phy_rx_data[14]),
    .phy_rx_hdr_14(phy_rx_hdr[14]),
    .phy_rx_valid_14(phy_rx_valid[14]),
    .phy_rx_start_14(phy_rx_start[14]),
    .rx_clk_15(scan_mode ? stray_clk : rx_clk[15]),
    .rx_rst_n_15(rx_rst_n[15]),
    .phy_rx_data_15(phy_rx_data[15]),
    .phy_rx_hdr_15(phy_rx_hdr[15]),
    .phy_rx_valid_15(phy_rx_valid[15]),
    .phy_rx_start_15(phy_rx_start[15]),
    .tx_fclk_0(tx_fclk[0]),
    .phy_tx_data_0(phy_tx_data[0]),
    .phy_tx_hdr_0(phy_tx_hdr[0]),
    .phy_tx_valid_0(phy_tx_valid[0]),
    .phy_tx_start_0(phy_tx_start[0]),
    .tx_fclk_1(tx_fclk[1]),
    .phy_tx_data_1(phy_tx_data[1]),
    .phy_tx_hdr_1(phy_tx_hdr[1]),
    .phy_tx_valid_1(phy_tx_valid[1]),
    .phy_tx_start_1(phy_tx_start[1]),
    .tx_fclk_2(tx_fclk[2]),
    .phy_tx_data_2(phy_tx_data[2]),
    .phy_tx_hdr_2(phy_tx_hdr[2]),
    .phy_tx_valid_2(phy_tx_valid[2]),
    .phy_tx_start_2(phy_tx_start[2]),
    .tx_fclk_3(tx_fclk[3]),
    .phy_tx_data_3(phy_tx_data[3]),
    .phy_tx_hdr_3(phy_tx_hdr[3]),
    .phy_tx_valid_3(phy_tx_valid[3]),
    .phy_tx_start_3(phy_tx_start[3]),
    .tx_fclk_4(tx_fclk[4]),
    .phy_tx_data_4(phy_tx_data[4]),
    .phy_tx_hdr_4(phy_tx_hdr[4]),
    .phy_tx_valid_4(phy_tx_valid[4]),
    .phy_tx_start_4(phy_tx_start[4]),
    .tx_fclk_5(tx_fclk[5]),
    .phy_tx_data_5(phy_tx_data[5]),
    .phy_tx_hdr_5(phy_tx_hdr[5]),
    .phy_tx_valid_5(phy_tx_valid[5]),
    .phy_tx_start_5(phy_tx_start[5]),
    .tx_fclk_6(tx_fclk[6]),
    .phy_tx_data_6(phy_tx_data[6]),
    .phy_tx_hdr_6(phy_tx_hdr[6]),
    .phy_tx_valid_6(phy_tx_valid[6]),
    .phy_tx_start_6(phy_tx_start[6]),
    .tx_fclk_7(tx_fclk[7]),
    .phy_tx_data_7(phy_tx_data[7]),
    .phy_tx_hdr_7(phy_tx_hdr[7]),
    .phy_tx_valid_7(phy_tx_valid[7]),
    .phy_tx_start_7(phy_tx_start[7]),
    .tx_fclk_8(tx_fclk[8]),
    .phy_tx_data_8(phy_tx_data[8]),
    .phy_tx_hdr_8(phy_tx_hdr[8]),
    .phy_tx_valid_8(phy_tx_valid[8]),
    .phy_tx_start_8(phy_tx_start[8]),
    .tx_fclk_9(tx_fclk[9]),
    .phy_tx_data_9(phy_tx_data[9]),
    .phy_tx_hdr_9(phy_tx_hdr[9]),
    .phy_tx_valid_9(phy_tx_valid[9]),
    .phy_tx_start_9(phy_tx_start[9]),
    .tx_fclk_10(tx_fclk[10]),
    .phy_tx_data_10(phy_tx_data[10]),
    .phy_tx_hdr_10(phy_tx_hdr[10]),
    .phy_tx_valid_10(phy_tx_valid[10]),
    .phy_tx_start_10(phy_tx_start[10]),
    .tx_fclk_11(tx_fclk[11]),
    .phy_tx_data_11(phy_tx_data[11]),
    .phy_tx_hdr_11(phy_tx_hdr[11]),
    .phy_tx_valid_11(phy_tx_valid[11]),
    .phy_tx_start_11(phy_tx_start[11]),
    .tx_fclk_12(tx_fclk[12]),
    .phy_tx_data_12(phy_tx_data[12]),
    .phy_tx_hdr_12(phy_tx_hdr[12]),
    .phy_tx_valid_12(phy_tx_valid[12]),
    .phy_tx_start_12(phy_tx_start[12]),
    .tx_fclk_13(tx_fclk[13]),
    .phy_tx_data_13(phy_tx_data[13]),
    .phy_tx_hdr_13(phy_tx_hdr[13]),
    .phy_tx_valid_13(phy_tx_valid[13]),
    .phy_tx_start_13(phy_tx_start[13]),
    .tx_fclk_14(tx_fclk[14]),
    .phy_tx_data_14(phy_tx_data[14]),
    .phy_tx_hdr_14(phy_tx_hdr[14]),
    .phy_tx_valid_14(phy_tx_valid[14]),
    .phy_tx_start_14(phy_tx_start[14]),
    .tx_fclk_15(tx_fclk[15]),
    .phy_tx_data_15(phy_tx_data[15]),
    .phy_tx_hdr_15(phy_tx_hdr[15]),
    .phy_tx_valid_15(phy_tx_valid[15]),
    .phy_tx_start_15(phy_tx_start[15]),
    .ll_tx_data(ll_tx_data),
    .ll_tx_valid(ll_tx_valid),
    .ll_tx_cfg(ll_tx_cfg),
    .ll_tx_ready(ll_tx_ready),
    .ll_tx_cfg_ready(ll_tx_cfg_ready),
    .ll_rx_data(ll_rx_data),
    .ll_rx_valid(ll_rx_valid),
    .ll_rx_flit_start(ll_rx_flit_start),
    .ll_rx_cfg(ll_rx_cfg),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );


  // Models

  lphy_registers registers;
  far_end_tx far_tx;
  far_end_rx far_rx;
  rx_scoreboard scoreboard;
  bit models_ready = 0;

  string test_name = "";
  string test_list [$];
  string test_part = "";
  longint trace_from = -1;
  longint trace_to = -1;
  int seed_value = 1;
  real watchdog_us = 30.0;

  // Core clock and edge history

  longint cycle = 0;
  bit reset_at [HISTORY];

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // In shift mode the functional clock pins carry a clock of their own, which no flop may follow
  initial begin
    forever begin
      wait (scan_mode);
      #0.37;
      stray_clk = ~stray_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    reset_at[cycle % HISTORY] = (core_rst_n !== 1'b1);
  end

  // Receive clocks

  // Lanes share the edges of a few clock groups, so that the simulator sees few time slots: every slot costs
  // an evaluation of all the design's clock triggers. A group drives its lanes' words 0.12 to 0.40 ns after
  // its rising edge and lowers the clock with them, since the design uses rising edges only. A stopped lane
  // shows no edges, while its far end keeps its pace.
  localparam int GROUPS = 4;
  int clock_group [16];
  logic [15:0] group_lanes [GROUPS];
  real group_period [GROUPS];
  real group_edge [GROUPS];
  real group_delay [GROUPS];
  bit rx_stopped [16];
  longint rx_edges_seen [16];

  // A lane asked to stop at a data word stops once an edge has taken the first data word after an SDS
  bit stop_at_data [16];
  bit sds_taken [16];

  function automatic void watch_for_data(int n);
    if (phy_rx_valid[n] !== 1'b1 || phy_rx_start[n] !== 1'b1)
      return;
    if (phy_rx_data[n] == SDS_FIRST) begin
      sds_taken[n] = 1;
    end else if (phy_rx_data[n] == EIEOS_WORD) begin
      sds_taken[n] = 0;
    end else if (sds_taken[n] && phy_rx_data[n] != SKP_WORD) begin
      rx_stopped[n] = 1;
      stop_at_data[n] = 0;
      sds_taken[n] = 0;
    end
  endfunction

  // A channel fault on one lane: from its data word fault_word of the current epoch, the channel loses
  // fault_lose words, or repeats that word once. The far end's SKP lengths must not make up for it, so the
  // lane's count of words sent is corrected, as a retimer before the fault would not see it.
  int fault_lane = -1;
  longint fault_word = 0;
  int fault_lose = 0;
  bit fault_repeat = 0;
  bit repeat_due = 0;
  lane_slot_t repeated;

  function automatic lane_slot_t lane_slot(int n, real now);
    lane_slot_t slot;
    int l;
    longint sent_before;
    if (n != fault_lane)
      return far_tx.next_slot(n, now);
    l = far_tx.logical_of_physical(n);
    if (repeat_due) begin
      repeat_due = 0;
      fault_lane = -1;
      far_tx.emitted[l]++;
      return repeated;
    end
    sent_before = far_tx.lane_sent[l];
    slot = far_tx.next_slot(n, now);
    if (far_tx.lane_sent[l] != sent_before + 1 || sent_before != fault_word)
      return slot;
    if (fault_repeat) begin
      repeated = slot;
      repeat_due = 1;
      return slot;
    end
    for (int k = 0; k < fault_lose; k++) begin
      if (far_tx.rate32)
        far_tx.pace[l]--;
      slot = far_tx.next_slot(n, now);
      far_tx.emitted[l]--;
    end
    fault_lane = -1;
    return slot;
  endfunction

  for (genvar g = 0; g < GROUPS; g++) begin : clock
    real edge_time;
    logic [15:0] members;
    lane_slot_t slot;

    initial begin
      wait (models_ready);
      forever begin
        wait (group_lanes[g] != 16'h0);
        if (group_edge[g] > $realtime)
          #(group_edge[g] - $realtime);
        if (group_edge[g] <= $realtime + 1.0e-6) begin
          edge_time = $realtime;
          members = group_lanes[g];
          for (int n = 0; n < 16; n++)
            if (members[n] && !rx_stopped[n]) begin
              rx_clk[n] = 1;
              rx_edges_seen[n]++;
              if (stop_at_data[n])
                watch_for_data(n);
            end
          group_edge[g] = group_edge[g] + group_period[g];
          #(group_delay[g]);
          for (int n = 0; n < 16; n++)
            if (members[n]) begin
              slot = lane_slot(n, edge_time);
              phy_rx_valid[n] = slot.valid;
              phy_rx_start[n] = slot.start;
              phy_rx_hdr[n] = slot.hdr;
              phy_rx_data[n] = slot.data;
              rx_clk[n] = 0;
            end
        end
      end
    end
  end

  // Transmit lanes at the far end

  bit tx_checking = 0;

  // Words launched at a core_clk edge are stable until the next one, so they are taken with the link layer's
  // own sample. tx_fclk is core_clk inverted; its high phase is looked at once in 32 cycles.
  function automatic void capture_lanes(longint launch);
    if (!tx_checking)
      return;
    if (tx_fclk !== 16'h0000)
      report_error($sformatf("tx_fclk %h while core_clk is high", tx_fclk));
    if (launch >= trace_from && launch <= trace_to)
      $display("TRACE lane0 edge %0d: valid %b start %b hdr %b data %h | lane15 valid %b data %h", launch,
               phy_tx_valid[0], phy_tx_start[0], phy_tx_hdr[0], phy_tx_data[0], phy_tx_valid[15], phy_tx_data[15]);
    for (int n = 0; n < 16; n++) begin
      if (reset_at[launch % HISTORY]) begin
        if (phy_tx_valid[n] !== 1'b0 || phy_tx_start[n] !== 1'b0 || phy_tx_hdr[n] !== 2'b00)
          report_error($sformatf("lane %0d during core reset (edge %0d): phy_tx_valid %b start %b hdr %b", n, launch,
                       phy_tx_valid[n], phy_tx_start[n], phy_tx_hdr[n]));
      end else begin
        far_rx.capture(n, launch, phy_tx_valid[n], phy_tx_start[n], phy_tx_hdr[n], phy_tx_data[n]);
      end
    end
  endfunction

  initial begin
    wait (models_ready);
    forever begin
      repeat (32) @(posedge core_clk);
      @(negedge core_clk);
      #(core_period * 0.05);
      if (tx_checking && tx_fclk !== 16'hFFFF)
        report_error($sformatf("tx_fclk %h while core_clk is low", tx_fclk));
    end
  end

  // Link layer: configuration requests

  typedef struct {
    bit write;
    int address;
    logic [31:0] data;
    bit explicit;
    logic [31:0] expect_value;
    logic [31:0] care;
    real center;
    real tolerance;
    int miss;
  } config_item_t;

  typedef struct {
    int address;
    longint accepted;
    bit explicit;
    logic [31:0] expect_value;
    logic [31:0] care;
    real center;
    real tolerance;
    longint first_free;
  } pending_read_t;

  // A planned missing beat: the data slot just before the accepting edge, or just after it
  localparam int MISS_NONE = 0;
  localparam int MISS_BEFORE = 1;
  localparam int MISS_AFTER = 2;

  config_item_t config_queue [$];
  pending_read_t reads [$];
  logic [31:0] last_value [int];
  longint responses = 0;
  longint response_latency_min = 1000;
  longint response_latency_max = 0;

  // The specification gives a response's earliest cycle only; the bench takes it as ready four edges after
  // the accepting one, and from then on it must take the first cycle without a receive beat
  localparam int RESPONSE_READY = 4;

  // Latest response edge after the accepting one: 64 GT/s x16 with every lane 300 ppm fast, one-word SKP
  // ordered sets every 1,600 data blocks and 69 words left on the latest lane by a realignment
  localparam longint RESPONSE_BOUND = 5_644_873;

  // Link layer: state of the current cycle

  bit shown_valid = 0;
  bit shown_cfg = 0;
  bit shown_beat = 0;
  bit shown_item = 0;
  bit shown_ready = 0;
  bit shown_cfg_ready = 0;
  bit previous_ready = 0;
  longint tx_next = 0;
  bit link_checking = 0;
  bit core_in_reset = 0;
  bit core_up = 0;
  bit up_late_reported = 0;
  longint release_edge = 0;
  bit held_mode = 0;
  bit garbage_mode = 0;
  int drop_beats = 0;
  int drop_spacing = 0;
  int drop_wait = 0;
  bit second_slot = 0;
  bit miss_armed = 0;
  bit miss_next = 0;
  longint miss_edge = -1;
  longint item_edge = -1;

  // A settings write takes effect at the edge after its acceptance, and the ready signals are registered,
  // so beats accepted up to two edges after the write were granted under the old settings and go first
  bit retrain_waiting = 0;
  longint retrain_due = 0;
  bit retrain_changes_lanes = 0;
  logic [31:0] scheduler_ctrl = 32'h008;
  logic [31:0] retrain_ctrl = 32'h008;

  // Status predictions

  // Missing beats are kept by edge. A write to MISSING at edge w takes effect at w + 1 and so clears the
  // beats missed up to w; the one missed at w + 1 is the first of the new count. STATUS.MISSING alike.
  longint missing_edges [$];
  longint missing_cleared = -1;
  longint missing_flag_cleared = -1;
  longint missing_total = 0;
  int deskew_state = 0;
  bit overflow_possible = 0;
  int realign_state = 0;

  // A read sees every event at least this many edges before its acceptance, and none more than
  // RESPONSE_READY edges after it
  localparam int EVENT_LAG = 8;

  // Receive loss tracking

  typedef struct {
    longint at;
    int epoch;
    longint sent;
  } sent_snapshot_t;

  sent_snapshot_t snapshots [$];
  longint last_interrupt = 0;
  bit loss_check = 1;
  bit rx_unjudged = 0;
  localparam int LOSS_SLACK = 200;

  // Data beats seen at ll_rx by epoch, against which the scoreboard's count shows beats that were skipped,
  // and the edge that loaded the current far-end epoch's first beat
  longint epoch_beats_seen [int];
  longint first_beat_edge = -1;

  // SKEW_N reads kept for a check across an alignment
  typedef struct {
    int lane;
    longint accepted;
    logic [31:0] value;
  } skew_read_t;

  skew_read_t skew_reads [$];
  bit skew_recording = 0;

  // Figures

  bit measuring = 0;
  longint rx_run_length = 0;
  longint rx_run_flits = 0;
  longint rx_run_first = 0;
  longint rx_run_last = 0;
  longint rx_best_length = 0;
  real rx_best_cycles = 0.0;
  longint tx_run_length = 0;
  longint tx_run_beats = 0;
  longint tx_best_length = 0;
  real tx_best_cycles = 0.0;

  function automatic void interrupt_receive(longint at, int drain);
    scoreboard.interrupt(at, drain);
    if (at + drain > last_interrupt)
      last_interrupt = at + drain;
  endfunction

  // Garbage beats come from a pool, which is far cheaper than drawing 1024 random bits a cycle
  logic [1023:0] garbage_pool [64];

  function automatic logic [1023:0] random_beat();
    return garbage_pool[$urandom_range(63)];
  endfunction

  // Missing-beat count and flag as a read accepted at edge at may see them, from the fewest to the most
  function automatic int missed_between(longint after, longint upto);
    int count;
    count = 0;
    foreach (missing_edges[i])
      if (missing_edges[i] > after && missing_edges[i] <= upto)
        count++;
    return count;
  endfunction

  typedef struct packed {
    logic [31:0] value;
    logic [31:0] care;
  } prediction_t;

  // Value and meaningful bits of a register read accepted at edge at, from the software state and the
  // status that the test has declared
  function automatic prediction_t predict(int address, longint at);
    logic [31:0] value;
    logic [31:0] care;
    prediction_t result;
    care = 32'hFFFF_FFFF;
    if (!registers.exists(address)) begin
      result.value = 0;
      result.care = care;
      return result;
    end
    value = registers.value(address) & registers.readable_mask(address);
    case (address)
      ADDR_STATUS: begin
        value = 0;
        value[0] = (deskew_state == 1);
        care[0] = (deskew_state != 2);
        value[2] = (realign_state == 1);
        care[2] = (realign_state != 2);
      end
      ADDR_EB_OVERFLOW: begin
        value = 0;
        if (overflow_possible)
          care[15:0] = 0;
      end
      ADDR_EB_UNDERFLOW: begin
        value = 0;
        care[15:0] = 0;
      end
      ADDR_LANE_STATUS: begin
        value = 0;
        care[16:0] = 0;
      end
      default: begin
        if (address >= ADDR_SKEW && address < ADDR_SKEW + 16) begin
          value = 0;
          care[6:0] = 0;
        end
      end
    endcase
    result.value = value;
    result.care = care;
    return result;
  endfunction

  // The missing-beat parts, once every edge that the read may have seen has passed
  function automatic void predict_missing(int address, longint at, ref logic [31:0] value, ref logic [31:0] care);
    int fewest;
    int most;
    if (address == ADDR_MISSING) begin
      fewest = missed_between(missing_cleared, at - EVENT_LAG);
      most = missed_between(missing_cleared, at + RESPONSE_READY);
      if (fewest > 16'hFFFF)
        fewest = 16'hFFFF;
      if (most > 16'hFFFF)
        most = 16'hFFFF;
      value[15:0] = 16'(fewest);
      if (fewest != most)
        care[15:0] = 0;
    end
    if (address == ADDR_STATUS) begin
      fewest = missed_between(missing_flag_cleared, at - EVENT_LAG);
      most = missed_between(missing_flag_cleared, at + RESPONSE_READY);
      value[1] = (fewest > 0);
      care[1] = ((fewest > 0) == (most > 0));
    end
  endfunction

  function automatic void apply_write(config_item_t item, longint at);
    logic [31:0] previous;
    logic [31:0] changed;
    case (item.address)
      ADDR_CTRL: begin
        previous = registers.ctrl;
        registers.write(ADDR_CTRL, item.data);
        changed = (previous ^ registers.ctrl) & 32'hF;
        if (changed != 0 || item.data[8]) begin
          if (retrain_waiting)
            far_rx.add(ENTRY_RETRAIN, retrain_due - 2, at, retrain_changes_lanes, retrain_ctrl[3:0]);
          retrain_waiting = 1;
          retrain_due = at + 2;
          retrain_changes_lanes = (changed != 0);
          interrupt_receive(at, 8);
        end
        retrain_ctrl = registers.ctrl;
      end
      ADDR_SKP_INTERVAL: begin
        registers.write(ADDR_SKP_INTERVAL, item.data);
        far_rx.note_interval(at, int'(item.data[11:0]));
      end
      ADDR_LANE_DISABLE: begin
        previous = registers.lane_disable;
        registers.write(ADDR_LANE_DISABLE, item.data);
        if (((previous ^ registers.lane_disable) & 32'(active_mask(registers.x8(), registers.reverse()))) != 0)
          interrupt_receive(at, 24);
      end
      ADDR_STATUS: begin
        if (item.data[0])
          deskew_state = 0;
        if (item.data[1])
          missing_flag_cleared = at;
        if (item.data[2])
          realign_state = 0;
      end
      ADDR_MISSING: begin
        missing_cleared = at;
      end
      default: begin
        if (item.address >= ADDR_SEED && item.address < ADDR_SEED + 16)
          far_rx.note_seed(item.address - ADDR_SEED, registers.seed[item.address - ADDR_SEED], at);
        registers.write(item.address, item.data);
      end
    endcase
  endfunction

  function automatic void accept_config(longint at);
    config_item_t item;
    pending_read_t read;
    prediction_t guess;
    if (at >= trace_from && at <= trace_to && config_queue.size() > 0)
      $display("TRACE config edge %0d: %s 0x%03h data %h", at, config_queue[0].write ? "write" : "read",
               config_queue[0].address, config_queue[0].data);
    if (!shown_item || config_queue.size() == 0) begin
      report_error($sformatf("a configuration beat that was not offered was accepted at edge %0d", at));
      return;
    end
    item = config_queue.pop_front();
    item_edge = at;
    if (item.miss == MISS_AFTER)
      miss_next = 1;
    if (item.write) begin
      apply_write(item, at);
      return;
    end
    read.address = item.address;
    read.accepted = at;
    read.explicit = item.explicit;
    read.center = item.center;
    read.tolerance = item.tolerance;
    read.first_free = -1;
    if (item.explicit) begin
      read.expect_value = item.expect_value;
      read.care = item.care;
    end else begin
      guess = predict(item.address, at);
      read.expect_value = guess.value;
      read.care = guess.care;
    end
    reads.push_back(read);
  endfunction

  function automatic void check_response(longint at);
    pending_read_t read;
    logic [1023:0] other;
    logic [31:0] value;
    logic [31:0] wanted;
    logic [31:0] care;
    bit exists;
    if (reads.size() == 0) begin
      report_error($sformatf("read response at cycle %0d with no read outstanding", at));
      return;
    end
    read = reads.pop_front();
    exists = registers.exists(read.address);
    if (at >= trace_from && at <= trace_to)
      $display("TRACE response edge %0d: 0x%03h = %h", at, read.address, ll_rx_data[31:0]);
    value = ll_rx_data[31:0];
    last_value[read.address] = value;
    if ($isunknown(value))
      report_error($sformatf("read of 0x%03h accepted at edge %0d returned %h", read.address, read.accepted, value));
    if (skew_recording && read.address >= ADDR_SKEW && read.address < ADDR_SKEW + 16) begin
      skew_read_t entry;
      entry.lane = read.address - ADDR_SKEW;
      entry.accepted = read.accepted;
      entry.value = value;
      skew_reads.push_back(entry);
    end
    wanted = read.expect_value;
    care = read.care;
    if (!read.explicit)
      predict_missing(read.address, read.accepted, wanted, care);
    if (read.tolerance > 0.0) begin
      real seen;
      seen = real'(int'(value & care));
      if (seen > read.center + read.tolerance || seen < read.center - read.tolerance)
        report_error($sformatf("read of 0x%03h returned %0d, expected %0.2f within %0.2f", read.address, int'(seen),
                     read.center, read.tolerance));
    end else if ((value & care) !== (wanted & care)) begin
      report_error($sformatf("read of 0x%03h accepted at edge %0d returned %h, expected %h (bits %h)", read.address,
                   read.accepted, value, wanted & care, care));
    end
    if (ll_rx_data[43:32] !== 12'(read.address))
      report_error($sformatf("read response carries address 0x%03h, expected 0x%03h", ll_rx_data[43:32], read.address));
    if (ll_rx_data[48] !== !exists)
      report_error($sformatf("read response of 0x%03h has bit 48 = %b", read.address, ll_rx_data[48]));
    other = ll_rx_data;
    other[31:0] = '0;
    other[43:32] = '0;
    other[48] = 1'b0;
    if (other !== '0)
      report_error($sformatf("read response of 0x%03h has stray bits set", read.address));
    if (ll_rx_flit_start !== 32'h0)
      report_error($sformatf("read response with ll_rx_flit_start %h", ll_rx_flit_start));
    if (read.first_free >= 0 && read.first_free < at)
      report_error($sformatf("read response of 0x%03h waited past the free receive cycle %0d (sent at %0d)",
                   read.address, read.first_free, at));
    if (at - read.accepted < response_latency_min)
      response_latency_min = at - read.accepted;
    if (at - read.accepted > response_latency_max)
      response_latency_max = at - read.accepted;
    responses++;
  endfunction

  function automatic void note_receive_figures(longint at, bit beat);
    if (beat) begin
      if (rx_run_length == 0)
        rx_run_flits = 0;
      rx_run_length++;
      if (ll_rx_flit_start[0]) begin
        if (rx_run_flits == 0)
          rx_run_first = at;
        rx_run_last = at;
        rx_run_flits++;
      end
    end else if (rx_run_length > 0) begin
      if (measuring && rx_run_flits > 2 && rx_run_length > rx_best_length) begin
        rx_best_length = rx_run_length;
        rx_best_cycles = real'(rx_run_last - rx_run_first) / real'(rx_run_flits - 1);
      end
      rx_run_length = 0;
    end
  endfunction

  function automatic void note_transmit_figures(bit ready, bit accepted);
    if (ready) begin
      tx_run_length++;
      if (accepted)
        tx_run_beats++;
    end else if (tx_run_length > 0) begin
      if (measuring && tx_run_beats > 4 && tx_run_length > tx_best_length) begin
        tx_best_length = tx_run_length;
        tx_best_cycles = 2.0 * real'(tx_run_length) / real'(tx_run_beats);
      end
      tx_run_length = 0;
      tx_run_beats = 0;
    end
  endfunction

  function automatic void check_losses(longint at);
    if (at % 32 == 0) begin
      sent_snapshot_t snapshot;
      snapshot.at = at;
      snapshot.epoch = far_tx.epoch;
      snapshot.sent = far_tx.beats_sent(far_tx.epoch);
      snapshots.push_back(snapshot);
    end
    while (snapshots.size() > 0 && snapshots[0].at + LOSS_SLACK <= at) begin
      sent_snapshot_t snapshot;
      snapshot = snapshots.pop_front();
      if (loss_check && far_tx.epoch == snapshot.epoch && last_interrupt < snapshot.at - LOSS_SLACK
          && scoreboard.epoch_live(snapshot.epoch) && scoreboard.delivered(snapshot.epoch) < snapshot.sent)
        report_error($sformatf("receive behind: epoch %0d had %0d beats at the pins by cycle %0d, %0d delivered by cycle %0d",
                     snapshot.epoch, snapshot.sent, snapshot.at, scoreboard.delivered(snapshot.epoch), at));
    end
  endfunction

  function automatic longint beats_seen(int e);
    return epoch_beats_seen.exists(e) ? epoch_beats_seen[e] : 0;
  endfunction

  // Beats of epoch e that the scoreboard counted past without seeing them at ll_rx
  function automatic longint skipped_beats(int e);
    return scoreboard.delivered(e) - beats_seen(e);
  endfunction

  // Receive port in one cycle: a beat, a read response or nothing, with every other output as the
  // specification has it
  function automatic void check_receive_port(longint at);
    if (ll_rx_valid === 1'b1) begin
      if (ll_rx_cfg === 1'b1) begin
        check_response(at);
        note_receive_figures(at, 0);
      end else begin
        if (ll_rx_cfg !== 1'b0)
          report_error("ll_rx_cfg unknown");
        if (!rx_unjudged) begin
          longint delivered_before;
          delivered_before = scoreboard.delivered(far_tx.epoch);
          scoreboard.deliver(at, ll_rx_data, ll_rx_flit_start);
          if (delivered_before == 0 && scoreboard.delivered(far_tx.epoch) == 1)
            first_beat_edge = at;
          if (scoreboard.current >= 0)
            epoch_beats_seen[scoreboard.current] = beats_seen(scoreboard.current) + 1;
        end
        note_receive_figures(at, 1);
      end
      return;
    end
    if (ll_rx_valid !== 1'b0)
      report_error("ll_rx_valid unknown");
    if (ll_rx_cfg !== 1'b0)
      report_error($sformatf("ll_rx_cfg %b in cycle %0d without a beat", ll_rx_cfg, at));
    for (int i = 0; i < reads.size(); i++)
      if (reads[i].first_free < 0 && at >= reads[i].accepted + RESPONSE_READY)
        reads[i].first_free = at;
    note_receive_figures(at, 0);
  endfunction

  // One core_clk cycle of the link layer: what edge `cycle` accepted, what the outputs show now, and
  // what to present for the next edge
  function automatic void link_cycle();
    longint at;
    bit in_reset;
    bit ready_now;
    bit cfg_ready_now;
    bit accepted;
    at = cycle;
    in_reset = reset_at[at % HISTORY];
    accepted = 0;
    capture_lanes(at);

    if (in_reset) begin
      if (!core_in_reset) begin
        core_in_reset = 1;
        link_checking = 1;
        tx_checking = 1;
        core_up = 0;
        up_late_reported = 0;
        far_rx.add(ENTRY_RESET, 0, at, 1, 4'b1000);
        far_rx.core_reset(far_rx.entry_end());
        far_rx.note_interval(at, SKP_INTERVAL_RESET);
        registers.reset();
        retrain_waiting = 0;
        scheduler_ctrl = 32'h008;
        retrain_ctrl = 32'h008;
        reads.delete();
        missing_edges.delete();
        missing_cleared = at;
        missing_flag_cleared = at;
        deskew_state = 0;
        realign_state = 0;
        miss_armed = 0;
        miss_next = 0;
      end
      interrupt_receive(at, 0);
    end else if (link_checking) begin
      if (core_in_reset) begin
        core_in_reset = 0;
        release_edge = at;
      end
      if (shown_valid && !shown_cfg && shown_ready) begin
        if (!shown_beat)
          report_error($sformatf("a data beat that was not offered was accepted at edge %0d", at));
        far_rx.add(ENTRY_DATA, tx_next, at, 0, 4'h0);
        tx_next++;
        accepted = 1;
      end else if (shown_ready) begin
        far_rx.add(ENTRY_ZERO, 0, at, 0, 4'h0);
        missing_edges.push_back(at);
        missing_total++;
        while (missing_edges.size() > 0 && missing_edges[0] < at - 64 && missing_edges[0] <= missing_cleared
               && missing_edges[0] <= missing_flag_cleared)
          void'(missing_edges.pop_front());
      end
      if (retrain_waiting && at >= retrain_due) begin
        far_rx.add(ENTRY_RETRAIN, retrain_due - 2, at, retrain_changes_lanes, retrain_ctrl[3:0]);
        retrain_waiting = 0;
      end
      if (at >= retrain_due)
        scheduler_ctrl = retrain_ctrl;
      if (shown_valid && shown_cfg && shown_cfg_ready)
        accept_config(at);
      note_transmit_figures(shown_ready, accepted);
    end

    ready_now = (ll_tx_ready === 1'b1);
    cfg_ready_now = (ll_tx_cfg_ready === 1'b1);
    if (link_checking) begin
      if (in_reset) begin
        if (ll_tx_ready !== 1'b0 || ll_tx_cfg_ready !== 1'b0 || ll_rx_valid !== 1'b0 || ll_rx_cfg !== 1'b0)
          report_error($sformatf("cycle %0d in core reset: ll_tx_ready %b ll_tx_cfg_ready %b ll_rx_valid %b ll_rx_cfg %b",
                       at, ll_tx_ready, ll_tx_cfg_ready, ll_rx_valid, ll_rx_cfg));
      end else begin
        if (ll_tx_ready !== 1'b0 && ll_tx_ready !== 1'b1)
          report_error($sformatf("ll_tx_ready unknown at cycle %0d", at));
        if (ll_tx_cfg_ready !== 1'b0 && ll_tx_cfg_ready !== 1'b1)
          report_error($sformatf("ll_tx_cfg_ready unknown at cycle %0d", at));
        if (ready_now && cfg_ready_now)
          report_error($sformatf("ll_tx_ready and ll_tx_cfg_ready both high at cycle %0d", at));
        if (scheduler_ctrl[0] && ready_now && previous_ready)
          report_error($sformatf("ll_tx_ready high in consecutive cycles in x8 at cycle %0d", at));
        if (!core_up) begin
          if (cfg_ready_now) begin
            core_up = 1;
          end else if (at - release_edge > 6 && !up_late_reported) begin
            report_error($sformatf("ll_tx_cfg_ready still low %0d cycles after core reset", at - release_edge));
            up_late_reported = 1;
            core_up = 1;
          end
        end
        if (core_up && cfg_ready_now != (!ready_now && reads.size() == 0))
          report_error($sformatf("ll_tx_cfg_ready %b at cycle %0d with ll_tx_ready %b and %0d reads outstanding",
                       cfg_ready_now, at, ready_now, reads.size()));
        check_receive_port(at);
        for (int i = 0; i < reads.size(); i++)
          if (at - reads[i].accepted == RESPONSE_BOUND + 1)
            report_error($sformatf("no response to the read of 0x%03h after %0d cycles", reads[i].address,
                         RESPONSE_BOUND));
        check_losses(at);
      end
    end
    previous_ready = ready_now;
    if (at >= trace_from && at <= trace_to)
      $display("TRACE link edge %0d: accepted %b shown %b/%b ready %b cfg_ready %b reads %0d rx_valid %b rx_cfg %b queue %0d",
               at, accepted, shown_valid, shown_cfg, ready_now, cfg_ready_now, reads.size(), ll_rx_valid, ll_rx_cfg,
               config_queue.size());
    present(at, in_reset, ready_now, cfg_ready_now);
  endfunction

  // What to present for the next edge
  function automatic void present(longint at, bit in_reset, bit ready_now, bit cfg_ready_now);
    bit front_miss;
    bit try_drop;
    bit gap_before;
    gap_before = shown_cfg_ready;
    shown_ready = ready_now;
    shown_cfg_ready = cfg_ready_now;
    shown_beat = 0;
    shown_item = 0;
    // A beat dropped for a write that follows must be the last before a gap, which shows only a cycle
    // ahead, so the drops come at random until one is
    front_miss = (config_queue.size() > 0 && config_queue[0].miss == MISS_BEFORE);
    try_drop = front_miss && !miss_armed && $urandom_range(1);
    if (drop_wait > 0)
      drop_wait--;
    if (!ready_now)
      miss_next = 0;

    if (garbage_mode || (in_reset && config_queue.size() == 0)) begin
      shown_valid = 1'($urandom());
      shown_cfg = 1'($urandom());
      ll_tx_data = random_beat();
    end else if (!in_reset && ready_now && (miss_next || try_drop || (drop_beats > 0 && drop_wait == 0))) begin
      if (miss_next) begin
        miss_next = 0;
      end else if (try_drop) begin
        miss_armed = 1;
        miss_edge = at + 1;
      end else begin
        drop_beats--;
        drop_wait = drop_spacing;
      end
      shown_valid = 0;
      shown_cfg = 1'($urandom());
      ll_tx_data = random_beat();
    end else if (!in_reset && ready_now) begin
      miss_armed = 0;
      show_beat();
    end else if (config_queue.size() > 0 && (cfg_ready_now || in_reset || !core_up)
                 && (!front_miss || (miss_armed && miss_edge == at)) && (!second_slot || gap_before)) begin
      show_item();
    end else if (held_mode && config_queue.size() == 0 && !in_reset) begin
      show_beat();
    end else begin
      if (front_miss && miss_armed && miss_edge != at)
        miss_armed = 0;
      shown_valid = 0;
      shown_cfg = 1'($urandom());
      ll_tx_data = random_beat();
    end
    ll_tx_valid = shown_valid;
    ll_tx_cfg = shown_cfg;
  endfunction

  function automatic void show_beat();
    shown_valid = 1;
    shown_cfg = 0;
    shown_beat = 1;
    ll_tx_data = beat_value(LINK_STREAM, 0, tx_next);
  endfunction

  function automatic void show_item();
    config_item_t item;
    logic [1023:0] beat;
    item = config_queue[0];
    beat = random_beat();
    beat[63:0] = config_word(item.write, item.address, item.write ? item.data : $urandom());
    shown_valid = 1;
    shown_cfg = 1;
    shown_item = 1;
    ll_tx_data = beat;
  endfunction

  initial begin
    wait (models_ready);
    forever begin
      @(posedge core_clk);
      #(core_period * 0.4);
      link_cycle();
    end
  end

  // Test steps

  int subtest_errors = 0;
  string subtest_name = "";
  int subtest_count = 0;

  function automatic string choose(bit condition, string yes, string no);
    return condition ? yes : no;
  endfunction

  task automatic subtest(string name);
    subtest_name = name;
    subtest_errors = error_count;
  endtask

  task automatic subtest_done();
    subtest_count++;
    $display("SUBTEST %s %s (%0d errors, cycle %0d)", subtest_name, error_count == subtest_errors ? "PASS" : "FAIL",
             error_count - subtest_errors, cycle);
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic to_phase(real fraction);
    @(posedge core_clk);
    #(core_period * fraction);
  endtask

  function automatic real random_fraction();
    return real'($urandom_range(999)) / 1000.0;
  endfunction

  function automatic void queue_access(bit write, int address, logic [31:0] data, bit explicit,
                                       logic [31:0] value, logic [31:0] care, real center, real tolerance, int miss);
    config_item_t item;
    item.write = write;
    item.address = address;
    item.data = data;
    item.explicit = explicit;
    item.expect_value = value;
    item.care = care;
    item.center = center;
    item.tolerance = tolerance;
    item.miss = miss;
    config_queue.push_back(item);
  endfunction

  function automatic void queue_write(int address, logic [31:0] data);
    queue_access(1, address, data, 0, 0, 0, 0.0, 0.0, MISS_NONE);
  endfunction

  function automatic void queue_read(int address);
    queue_access(0, address, 0, 0, 0, 0, 0.0, 0.0, MISS_NONE);
  endfunction

  function automatic void queue_expect(int address, logic [31:0] value, logic [31:0] care);
    queue_access(0, address, 0, 1, value, care, 0.0, 0.0, MISS_NONE);
  endfunction

  function automatic void queue_near(int address, real center, real tolerance);
    queue_access(0, address, 0, 1, 0, 32'hFFFF_FFFF, center, tolerance, MISS_NONE);
  endfunction

  // A write with a missing data beat in the slot just before or just after its accepting edge
  function automatic void queue_write_missing(int address, logic [31:0] data, int miss);
    queue_access(1, address, data, 0, 0, 0, 0.0, 0.0, miss);
  endfunction

  // Beats wait for an SKP gap of the bench's own intervals, and a read outstanding is left to its bound
  task automatic config_wait();
    int waited;
    waited = 0;
    while (config_queue.size() > 0 && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 4000) begin
      report_error($sformatf("%0d configuration accesses still waiting after 4000 cycles", config_queue.size()));
      config_queue.delete();
    end
    while (reads.size() > 0 && cycle - reads[0].accepted <= RESPONSE_BOUND + 1)
      @(posedge core_clk);
  endtask

  // Receive clocks

  function automatic real next_core_edge(real after);
    real count;
    count = $floor(after / core_period - 0.5) + 1.0;
    return (count + 0.5) * core_period;
  endfunction

  // Group g runs at ppm, with its rising edges phase ns after core_clk's
  task automatic set_group(int g, real ppm, real phase);
    group_period[g] = core_period / (1.0 + ppm * 1.0e-6);
    group_edge[g] = next_core_edge($realtime + 3.0) + phase;
    group_delay[g] = 0.12 + 0.28 * random_fraction();
  endtask

  function automatic void place_lanes(logic [15:0] lanes, int g);
    for (int n = 0; n < 16; n++)
      if (lanes[n])
        clock_group[n] = g;
    for (int k = 0; k < GROUPS; k++)
      for (int n = 0; n < 16; n++)
        group_lanes[k][n] = (clock_group[n] == k);
  endfunction

  // The lanes spread over count groups, each at its own ppm and phase
  task automatic random_clocks(int ppm_low, int ppm_high, int count);
    int first;
    for (int g = 0; g < count; g++)
      set_group(g, real'(ppm_low + int'($urandom_range(ppm_high - ppm_low))), random_fraction());
    first = $urandom_range(count - 1);
    for (int n = 0; n < 16; n++)
      place_lanes(16'h1 << n, (n + first) % count);
  endtask

  task automatic random_delays(int most_ns);
    for (int l = 0; l < 16; l++)
      far_tx.delay_ns[l] = real'($urandom_range(most_ns * 100)) / 100.0;
  endtask

  // Far end

  task automatic far_retrain();
    int waited;
    waited = 0;
    while (!far_tx.retrain()) begin
      @(posedge core_clk);
      waited++;
      if (waited == 2000) begin
        report_error("far end never ready to retrain");
        return;
      end
    end
    scoreboard.open_epoch(far_tx.epoch, far_tx.rate32);
  endtask

  task automatic far_stop();
    int waited;
    far_tx.restart_at(1.0e30);
    waited = 0;
    while (!far_tx.all_idle() && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  task automatic far_start(real gap);
    far_tx.start_epoch_at($realtime + gap);
    scoreboard.open_epoch(far_tx.epoch, far_tx.rate32);
  endtask

  task automatic wait_receive(int e, longint beats, int limit, output bit ok);
    int waited;
    waited = 0;
    while (scoreboard.delivered(e) < beats && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    ok = scoreboard.delivered(e) >= beats;
  endtask

  task automatic expect_receive(longint beats, int limit);
    bit ok;
    wait_receive(far_tx.epoch, beats, limit, ok);
    if (!ok)
      report_error($sformatf("receive did not come up on the far end's epoch %0d: %0d beats after %0d cycles",
                   far_tx.epoch, scoreboard.delivered(far_tx.epoch), limit));
  endtask

  // Expect receive back after a reset, either from a far-end retrain started now or from one already under
  // way. A retrain that starts 16 or more cycles after the reset ended must bring receive back; one that
  // starts sooner may be missed by a lane, which then needs the next one. DESKEW and EB_OVERFLOW may be set
  // on the way, and are cleared afterwards.
  task automatic recover(int after_release, bit start_retrain);
    bit ok;
    deskew_state = 2;
    overflow_possible = 1;
    if (after_release < 16)
      loss_check = 0;
    if (start_retrain)
      far_retrain();
    wait_receive(far_tx.epoch, 16, (after_release < 16) ? 300 : 600, ok);
    if (!ok && after_release < 16) begin
      interrupt_receive(cycle, 0);
      loss_check = 1;
      far_retrain();
      wait_receive(far_tx.epoch, 16, 600, ok);
    end
    loss_check = 1;
    if (!ok)
      report_error($sformatf("receive did not recover on the far end's epoch %0d (%0d beats), retrain %0d cycles after the reset",
                   far_tx.epoch, scoreboard.delivered(far_tx.epoch), after_release));
    queue_write(ADDR_STATUS, STATUS_DESKEW);
    queue_write(ADDR_EB_OVERFLOW, 32'hFFFF);
    config_wait();
    overflow_possible = 0;
  endtask

  // Bring-up

  typedef struct {
    bit x8;
    bit reverse;
    bit rate32;
    bit scramble;
    int dut_interval;
    int far_interval;
    int jitter;
    bit unique_seeds;
    bit expect_receive;
    bit aligned_start;
  } setup_t;

  function automatic setup_t default_setup();
    setup_t setup;
    setup.x8 = 0;
    setup.reverse = 0;
    setup.rate32 = 0;
    setup.scramble = 1;
    setup.dut_interval = 32;
    setup.far_interval = 48;
    setup.jitter = 0;
    setup.unique_seeds = 0;
    setup.expect_receive = 1;
    setup.aligned_start = 0;
    return setup;
  endfunction

  task automatic wait_rx_edges(logic [15:0] lanes, longint since [16], int count);
    int waited;
    waited = 0;
    for (int n = 0; n < 16; n++)
      while (lanes[n] && rx_edges_seen[n] < since[n] + count && waited < 1000) begin
        @(posedge core_clk);
        waited++;
      end
  endtask

  task automatic wait_stop(int n);
    int waited;
    waited = 0;
    while (!rx_stopped[n] && waited < 300) begin
      @(posedge core_clk);
      waited++;
    end
    if (!rx_stopped[n]) begin
      report_error($sformatf("bench: lane %0d never took a data word after an SDS", n));
      stop_at_data[n] = 0;
    end
  endtask

  task automatic wait_core_up();
    int waited;
    waited = 0;
    while (!(core_up && !core_in_reset) && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  // Both resets at their least length, then the settings, then the lanes out of reset and the far end started
  task automatic bring_up(setup_t setup);
    logic [31:0] control;
    longint since [16];

    far_tx.restart_at(1.0e30);
    to_phase(0.1 + 0.8 * random_fraction());
    core_rst_n = 0;
    for (int n = 0; n < 16; n++) begin
      rx_rst_n[n] = 0;
      since[n] = rx_edges_seen[n];
    end
    cycles(16);
    wait_rx_edges(16'hFFFF, since, 8);

    // The first access retrains with the settings, so that the SKP interval written next takes effect at
    // that training's SDS, not after 370 blocks
    control = CTRL_RETRAIN;
    control[0] = setup.x8;
    control[1] = setup.reverse;
    control[2] = setup.rate32;
    control[3] = setup.scramble;
    queue_write(ADDR_CTRL, control);
    queue_write(ADDR_SKP_INTERVAL, setup.dut_interval);
    far_tx.x8 = setup.x8;
    far_tx.wired_reversed = setup.reverse;
    far_tx.rate32 = setup.rate32;
    far_tx.scramble = setup.scramble;
    far_tx.skp_interval = setup.far_interval;
    far_tx.skp_jitter = setup.jitter;
    for (int l = 0; l < 16; l++) begin
      far_tx.seed[l] = default_seed(l);
      if (setup.unique_seeds) begin
        far_tx.seed[l] = 23'($urandom()) | 23'h1;
        queue_write(ADDR_SEED + l, 32'(far_tx.seed[l]));
      end
    end
    queue_read(ADDR_CTRL);
    #(core_period * (0.05 + 0.9 * random_fraction()));
    core_rst_n = 1;
    wait_core_up();
    config_wait();

    // The last write takes effect at the next edge; the lanes leave reset after it
    cycles(2);

    for (int n = 0; n < 16; n++) begin
      if ($urandom_range(3) == 0)
        #(core_period * random_fraction());
      rx_rst_n[n] = 1;
    end
    cycles(16);
    if (setup.aligned_start)
      far_start(next_core_edge($realtime + 2.0) - 0.04 - $realtime);
    else
      far_start(2.0);
    if (setup.expect_receive)
      expect_receive(8, 600);
  endtask

  // End of a subtest: transmit drained at the pins, and no overflow or deskew error
  task automatic settle();
    cycles(40);
    if (!far_rx.drained(cycle - 30))
      report_error("transmit: beats accepted 30 cycles ago have not left on every lane");
    queue_read(ADDR_EB_OVERFLOW);
    queue_read(ADDR_STATUS);
    config_wait();
  endtask

  function automatic logic [31:0] lane_status_up(bit x8, bit reverse);
    return {15'h0, 1'b1, active_mask(x8, reverse)};
  endfunction

  // Every lane up and receive aligned
  function automatic void expect_up(bit x8, bit reverse);
    queue_expect(ADDR_LANE_STATUS, lane_status_up(x8, reverse), {15'h0, 1'b1, active_mask(x8, reverse)});
  endfunction

  // Words by which lane n's alignment marker follows the earliest active lane's at the pins, counted in
  // paced words at 32 GT/s. Every far-end lane of a fresh epoch sends its marker the same number of its own
  // edges after its first word, so the lanes' first edges give the difference.
  function automatic real pin_skew(int n);
    real earliest;
    earliest = 1.0e30;
    for (int l = 0; l < 16; l++)
      if (far_tx.logical_active(l) && far_tx.base[l] < earliest)
        earliest = far_tx.base[l];
    return (far_tx.base[far_tx.logical_of_physical(n)] - earliest) / core_period * (far_tx.rate32 ? 32.0 / 65.0 : 1.0);
  endfunction

  // SKEW of some lanes against the pins. The crossing into core_clk adds up to a cycle between lanes on
  // different receive clocks, and nothing between lanes on one clock, away from core_clk's edges; at
  // 32 GT/s the count may be one paced word off, and a cycle of crossing is half a word.
  task automatic expect_skew(logic [15:0] lanes, bit one_clock);
    real tolerance;
    if (far_tx.rate32)
      tolerance = one_clock ? 1.0 : 1.5;
    else
      tolerance = one_clock ? 0.5 : 1.0;
    for (int n = 0; n < 16; n++)
      if (lanes[n])
        queue_near(ADDR_SKEW + n, pin_skew(n), tolerance);
  endtask

  // A configuration write whose accepting edge has a missing data beat just before or after it; the
  // write is tried again, a few times, where the slots do not allow it
  task automatic write_around_miss(int address, logic [31:0] data, int miss);
    bit placed;
    placed = 0;
    for (int attempt = 0; attempt < 4 && !placed; attempt++) begin
      queue_write_missing(address, data, miss);
      config_wait();
      cycles(2);
      foreach (missing_edges[i])
        if (missing_edges[i] == item_edge + ((miss == MISS_AFTER) ? 1 : -1))
          placed = 1;
    end
    if (!placed)
      report_error($sformatf("bench: no missing beat could be placed %s the write of 0x%03h", miss == MISS_AFTER ? "after" : "before",
                   address));
  endtask

  // Tests

  task automatic test_workload();
    setup_t setup;
    setup = default_setup();
    setup.dut_interval = SKP_INTERVAL_RESET;
    setup.far_interval = SKP_INTERVAL_RESET;
    subtest("workload_bring_up");
    random_clocks(20, 300, 2);
    random_delays(6);
    bring_up(setup);
    subtest_done();

    subtest("workload_traffic");
    measuring = 1;
    far_rx.clear_figures();
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    cycles(300);
    expect_up(0, 0);
    cycles(600);
    queue_read(ADDR_MISSING);
    cycles(600);
    config_wait();
    measuring = 0;
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    settle();
    if (rx_best_length < 200)
      report_error($sformatf("longest receive window only %0d beats", rx_best_length));
    if (tx_best_length < 200)
      report_error($sformatf("longest transmit window only %0d cycles", tx_best_length));
    if (rx_best_cycles > 2.0 || tx_best_cycles > 2.0)
      report_error("throughput below one 256-byte flit per two cycles");
    $display("FIGURE rx_flit_cycles %0.3f", rx_best_cycles);
    $display("FIGURE tx_flit_cycles %0.3f", tx_best_cycles);
    $display("FIGURE tx_latency_cycles %0d", far_rx.latency_max);
    $display("NOTE windows: receive %0d beats, transmit %0d cycles; latency %0d to %0d; %0d lane words, %0d SKP and %0d EIEOS checked",
             rx_best_length, tx_best_length, far_rx.latency_min, far_rx.latency_max, far_rx.words_checked, far_rx.skp_seen,
             far_rx.eieos_seen);
    subtest_done();
  endtask

  // Retraining writes while beats flow, each placed differently against the slots, with the far end
  // retraining once at the end
  task automatic retrain_writes(logic [31:0] control, int count);
    for (int i = 0; i < count; i++) begin
      cycles(10 + $urandom_range(30));
      case (i % 4)
        0: queue_write(ADDR_CTRL, control);
        1: begin
          second_slot = 1;
          queue_write(ADDR_CTRL, control);
        end
        2: queue_write_missing(ADDR_CTRL, control, MISS_AFTER);
        default: queue_write_missing(ADDR_CTRL, control, MISS_BEFORE);
      endcase
      config_wait();
      second_slot = 0;
    end
  endtask

  task automatic test_flit68();
    setup_t setup;
    int lengths [5];
    setup = default_setup();
    setup.rate32 = 1;
    setup.jitter = 2;
    setup.far_interval = 24;
    setup.dut_interval = 40;

    subtest("flit68_x16_first_flit");
    random_clocks(-300, 300, 2);
    random_delays(10);
    bring_up(setup);
    cycles(700);
    queue_read(ADDR_STATUS);
    expect_up(0, 0);
    settle();
    for (int k = 1; k <= 4; k++) begin
      lengths[k] = 0;
      for (int l = 0; l < 16; l++)
        lengths[k] += far_tx.skp_lengths[l][k];
      if (lengths[k] == 0)
        report_error($sformatf("no SKP ordered set of %0d words was sent", k));
    end
    $display("NOTE SKP lengths sent: %0d of 1 word, %0d of 2, %0d of 3, %0d of 4; %0d beats received",
             lengths[1], lengths[2], lengths[3], lengths[4], scoreboard.delivered_total);
    subtest_done();

    // Beats around each write: those up to two edges after it, and one that completes a block, go first
    subtest("flit68_retrain_cutoff");
    far_rx.clear_figures();
    retrain_writes(CTRL_RATE | CTRL_SCRAMBLE | CTRL_RETRAIN, 6);
    $display("NOTE %0d EIEOS, %0d lane blocks completed after the cutoff", far_rx.eieos_seen, far_rx.blocks_completed);
    cycles(10);
    far_retrain();
    expect_receive(40, 600);
    cycles(200);
    settle();
    subtest_done();

    // The pacing phase holds across the rate changes
    subtest("flit68_rate_change_in_traffic");
    queue_write(ADDR_CTRL, CTRL_SCRAMBLE);
    config_wait();
    far_stop();
    far_tx.rate32 = 0;
    far_start(5.0);
    expect_receive(40, 600);
    far_rx.clear_figures();
    retrain_writes(CTRL_SCRAMBLE | CTRL_RETRAIN, 4);
    $display("NOTE %0d EIEOS, %0d lane blocks completed after the cutoff", far_rx.eieos_seen, far_rx.blocks_completed);
    far_retrain();
    expect_receive(40, 600);
    cycles(100);
    queue_write(ADDR_CTRL, CTRL_SCRAMBLE | CTRL_RATE);
    config_wait();
    far_stop();
    far_tx.rate32 = 1;
    far_start(5.0);
    expect_receive(40, 600);
    cycles(300);
    settle();
    subtest_done();
  endtask

  task automatic test_reversed();
    setup_t setup;
    setup = default_setup();
    setup.reverse = 1;
    setup.unique_seeds = 1;

    subtest("reversed_x16_unreversed_far_end");
    random_clocks(-300, 300, 2);
    random_delays(10);
    bring_up(setup);
    cycles(300);
    expect_up(0, 0);
    expect_skew(16'h8001, 0);
    settle();
    subtest_done();

    // Seeds change as software would: lanes off, new seeds, a wait for the channel to empty, lanes on,
    // both ends retrain
    subtest("reversed_seed_change");
    queue_write(ADDR_LANE_DISABLE, 32'hFFFF);
    config_wait();
    for (int l = 0; l < 16; l++) begin
      far_tx.seed[l] = 23'($urandom()) | 23'h2;
      queue_write(ADDR_SEED + l, 32'(far_tx.seed[l]));
    end
    config_wait();
    cycles(150);
    queue_write(ADDR_LANE_DISABLE, 32'h0);
    queue_write(ADDR_CTRL, CTRL_SCRAMBLE | CTRL_REVERSE | CTRL_RETRAIN);
    config_wait();
    cycles(20);
    far_retrain();
    expect_receive(40, 600);
    cycles(200);
    expect_up(0, 0);
    settle();
    subtest_done();

    // Seeds written while the lanes run do not reach them, so a far-end retrain with the seeds that the lanes
    // already hold still delivers every byte
    subtest("reversed_seed_write_in_traffic");
    for (int l = 0; l < 16; l++)
      queue_write(ADDR_SEED + l, $urandom() | 32'h8);
    config_wait();
    cycles(30);
    far_retrain();
    expect_receive(40, 600);
    cycles(100);
    expect_up(0, 0);
    settle();
    subtest_done();
  endtask

  task automatic test_x8();
    setup_t setup;
    for (int variant = 0; variant < 3; variant++) begin
      setup = default_setup();
      setup.x8 = 1;
      setup.reverse = (variant == 1);
      setup.rate32 = (variant == 2);
      subtest(choose(variant == 2, "x8_back_to_back_32gt", choose(setup.reverse, "x8_reversed_back_to_back", "x8_back_to_back")));
      random_clocks(-300, 300, 2);
      random_delays(10);
      far_tx.chaos_inactive = 1;
      bring_up(setup);
      far_rx.clear_figures();
      cycles(400);
      expect_up(1, setup.reverse);
      settle();
      if (far_rx.latency_min != 5 || far_rx.latency_max != 5)
        report_error($sformatf("first halves left %0d to %0d cycles after acceptance", far_rx.latency_min, far_rx.latency_max));
      if (!setup.rate32 && (far_rx.latency_second_max != 6 || far_rx.latency_second_min != 6))
        report_error($sformatf("second halves left %0d to %0d cycles after acceptance", far_rx.latency_second_min,
                     far_rx.latency_second_max));
      if (setup.rate32 && (far_rx.latency_second_min != 7 || far_rx.latency_second_max > 8))
        report_error($sformatf("second halves left %0d to %0d cycles after acceptance at 32 GT/s", far_rx.latency_second_min,
                     far_rx.latency_second_max));
      $display("NOTE x8 latency: first half %0d, second half %0d to %0d", far_rx.latency_max, far_rx.latency_second_min,
               far_rx.latency_second_max);
      far_tx.chaos_inactive = 0;
      subtest_done();
    end

    // One active lane disabled during traffic stops receive; enabled again, it comes back with a retrain
    subtest("x8_lane_disable_in_traffic");
    begin
      int lane;
      lane = $urandom_range(7);
      queue_write(ADDR_LANE_DISABLE, 32'h1 << lane);
      config_wait();
      cycles(30);
      queue_expect(ADDR_LANE_STATUS, {16'h0, 16'hFF & ~(16'h1 << lane)}, 32'h1FFFF);
      config_wait();
      cycles(60);
      if (scoreboard.delivered(far_tx.epoch) > far_tx.beats_sent(far_tx.epoch))
        report_error("bench: delivered count ahead of the pins");
      queue_write(ADDR_LANE_DISABLE, 32'h0);
      config_wait();
      cycles(20);
      recover(20, 1);
      expect_up(1, 0);
      settle();
    end
    subtest_done();
  endtask

  task automatic test_tx_gaps();
    setup_t setup;
    longint missing_before;
    setup = default_setup();

    subtest("tx_gaps_config_at_64");
    random_clocks(0, 300, 1);
    random_delays(8);
    bring_up(setup);
    missing_before = missing_total;
    for (int i = 0; i < 12; i++) begin
      case (i % 4)
        0: queue_write(ADDR_SEED + i % 16, $urandom());
        1: queue_read(ADDR_SEED + (i - 1) % 16);
        2: queue_write(ADDR_SKP_INTERVAL, 34 + $urandom_range(12));
        default: queue_read(ADDR_SKP_INTERVAL);
      endcase
    end
    config_wait();
    if (missing_total != missing_before)
      report_error("a data slot went without a beat while configuration beats waited");

    // Intervals below 32 act as 32
    queue_write(ADDR_SKP_INTERVAL, 5);
    config_wait();
    cycles(150);
    queue_write(ADDR_SKP_INTERVAL, 32);
    settle();
    subtest_done();

    subtest("tx_gaps_missing_beats");
    drop_spacing = 37;
    drop_beats = 3;
    cycles(150);
    if (missing_total != missing_before + 3)
      report_error($sformatf("bench dropped %0d beats, meant 3", missing_total - missing_before));
    queue_read(ADDR_MISSING);
    queue_read(ADDR_STATUS);
    queue_write(ADDR_STATUS, STATUS_MISSING);
    queue_read(ADDR_STATUS);
    queue_read(ADDR_MISSING);
    queue_write(ADDR_MISSING, 32'h1234);
    queue_read(ADDR_MISSING);
    config_wait();
    drop_spacing = 5;
    drop_beats = 2;
    cycles(30);
    queue_read(ADDR_MISSING);
    settle();
    subtest_done();

    subtest("tx_gaps_config_and_skp_at_32");
    setup.rate32 = 1;
    setup.dut_interval = 33;
    bring_up(setup);
    for (int i = 0; i < 12; i++) begin
      if (i % 2 == 0)
        queue_write(ADDR_SEED + i % 16, $urandom());
      else
        queue_read(ADDR_SEED + (i - 1) % 16);
    end
    config_wait();
    held_mode = 1;
    cycles(200);
    held_mode = 0;
    queue_read(ADDR_MISSING);
    config_wait();
    subtest_done();

    // A missing beat in the slot after a clearing write's edge counts afresh; one in the slot before is cleared
    subtest("tx_gaps_missing_beside_writes");
    for (int i = 0; i < 4; i++) begin
      write_around_miss(i < 2 ? ADDR_MISSING : ADDR_STATUS, i < 2 ? 32'h0 : STATUS_MISSING, i % 2 ? MISS_BEFORE : MISS_AFTER);
      cycles(EVENT_LAG + 2);
      queue_read(ADDR_MISSING);
      queue_read(ADDR_STATUS);
      config_wait();
    end
    settle();
    subtest_done();
  endtask

  task automatic skew_case(int late, real late_delay);
    setup_t setup;
    int early;
    early = 15 - late;
    setup = default_setup();
    setup.aligned_start = 1;
    set_group(0, 1.0, -0.03);
    set_group(1, -1.0, 0.03);
    set_group(2, real'(int'($urandom_range(4)) - 2), random_fraction());
    place_lanes(16'hFFFF, 2);
    place_lanes(16'h1 << early, 0);
    place_lanes(16'h1 << late, 1);
    for (int n = 0; n < 16; n++)
      far_tx.delay_ns[n] = real'($urandom_range(int'(late_delay)));
    far_tx.delay_ns[early] = 0.0;
    far_tx.delay_ns[late] = late_delay;
    setup.expect_receive = (late_delay <= 64.0);
    bring_up(setup);
  endtask

  // Every lane on one receive clock, so the crossings into core_clk are equal and the early lanes have
  // delivered exactly the pin skew less one in words, after the marker word, when the late lane's marker arrives
  task automatic skew_one_clock(int late, int words, bit expect_align);
    setup_t setup;
    setup = default_setup();
    setup.aligned_start = 1;
    setup.expect_receive = expect_align;
    set_group(0, 0.0, 0.1 + 0.8 * random_fraction());
    place_lanes(16'hFFFF, 0);
    for (int n = 0; n < 16; n++)
      far_tx.delay_ns[n] = 0.0;
    far_tx.delay_ns[late] = real'(words);
    overflow_possible = !expect_align;
    loss_check = expect_align;
    bring_up(setup);
    deskew_state = expect_align ? 0 : 1;
    cycles(200);
    if (expect_align) begin
      expect_up(0, 0);
      expect_skew((16'h1 << late) | (16'h1 << $urandom_range(15)), 1);
      config_wait();

      // A retrain in traffic: the early lanes' markers now arrive behind the words that they hold for the
      // skew, and the same limit holds
      far_retrain();
      expect_receive(40, 600);
      cycles(100);
      expect_up(0, 0);
    end else if (scoreboard.delivered(far_tx.epoch) != 0) begin
      report_error($sformatf("receive delivered %0d beats with %0d words of skew on one clock",
                   scoreboard.delivered(far_tx.epoch), words));
    end
    queue_read(ADDR_STATUS);
    config_wait();
    if (!expect_align) begin
      queue_write(ADDR_STATUS, STATUS_DESKEW);
      queue_write(ADDR_EB_OVERFLOW, 32'hFFFF);
      config_wait();
      far_stop();
    end
    deskew_state = 0;
    overflow_possible = 0;
    loss_check = 1;
  endtask

  task automatic test_skew();
    for (int way = 0; way < 2; way++) begin
      int late;
      late = way ? 0 : 15;
      subtest(choose(way, "skew_64ns_lane0_late", "skew_64ns_lane15_late"));
      skew_case(late, 64.0);
      cycles(200);
      expect_skew((16'h1 << late) | (16'h1 << (15 - late)) | (16'h1 << $urandom_range(15)), 0);
      queue_read(ADDR_STATUS);
      settle();
      subtest_done();
    end

    // The limit itself: a marker 68 words after the early lane's still aligns, and one 69 words after
    // sets DESKEW with nothing delivered, at every phase of the word clock
    for (int i = 0; i < 4; i++) begin
      int late;
      late = (i == 0) ? 15 : ((i == 1) ? 0 : $urandom_range(1, 14));
      subtest($sformatf("skew_%0d_words_one_clock_lane%0d_late", (i < 3) ? 68 : 69, late));
      skew_one_clock(late, (i < 3) ? 68 : 69, i < 3);
      subtest_done();
    end

    subtest("skew_beyond_capacity");
    deskew_state = 2;
    overflow_possible = 1;
    loss_check = 0;
    skew_case(15, 100.0);
    cycles(400);
    if (scoreboard.delivered(far_tx.epoch) != 0)
      report_error("receive delivered beats with 100 ns of skew");
    deskew_state = 1;
    queue_read(ADDR_STATUS);
    config_wait();
    far_stop();
    random_delays(20);
    interrupt_receive(cycle, 0);
    loss_check = 1;
    far_start(5.0);
    expect_receive(40, 600);
    cycles(100);
    queue_write(ADDR_STATUS, STATUS_DESKEW);
    queue_write(ADDR_EB_OVERFLOW, 32'hFFFF);
    config_wait();
    overflow_possible = 0;
    settle();
    subtest_done();
  endtask

  task automatic test_sds_align();
    setup_t setup;
    string name;
    for (int variant = 0; variant < 4; variant++) begin
      setup = default_setup();
      setup.rate32 = variant[0];
      setup.x8 = variant[1];
      setup.reverse = (variant == 3);
      setup.scramble = (variant != 3);
      setup.far_interval = SKP_INTERVAL_RESET;
      name = choose(setup.rate32, "sds_align_32gt", "sds_align_64gt");
      name = {name, choose(setup.x8, "_x8", "_x16")};
      if (setup.reverse)
        name = {name, "_reversed_unscrambled"};
      subtest(name);
      set_group(0, real'(int'($urandom_range(600)) - 300), 0.2 + 0.6 * random_fraction());
      place_lanes(16'hFFFF, 0);
      random_delays(40);
      bring_up(setup);
      far_rx.clear_figures();
      cycles(150);
      for (int l = 0; l < 16; l++)
        for (int k = 1; k <= 4; k++)
          if (far_tx.skp_lengths[l][k] != 0)
            report_error("an SKP was sent before the end of the check");

      // Receive is full until the first SKP, so the far end stops before the reads
      far_stop();
      expect_up(setup.x8, setup.reverse);
      if (setup.x8 || setup.rate32)
        expect_skew(active_mask(setup.x8, setup.reverse), 1);
      else
        expect_skew(16'h8001 | (16'h1 << $urandom_range(15)) | 16'h0180, 1);
      settle();
      if (setup.x8)
        $display("NOTE transmit latency: first half %0d to %0d, second half %0d to %0d cycles", far_rx.latency_min,
                 far_rx.latency_max, far_rx.latency_second_min, far_rx.latency_second_max);
      subtest_done();
    end

    // Some lanes leave out the block before an SKP, so their markers come early. Fewer than half wait at
    // their markers, and the other lanes' words of those two beats still go out. Half or more are taken to
    // be in step, and the other lanes discard those two beats. Last, one lane leaves out 30 blocks and waits
    // 60 words, within the deskew's capacity.
    subtest("realign_after_lane_slips");
    setup = default_setup();
    random_clocks(0, 300, 2);
    random_delays(10);
    bring_up(setup);
    for (int i = 0; i < 4; i++) begin
      longint skipped;
      bit lanes_wait;
      int words;
      cycles(60);
      far_tx.slipped = 0;
      far_tx.slip_lanes = 16'($urandom()) & ~(16'h1 << $urandom_range(15));
      if (far_tx.slip_lanes == 0 || i == 3)
        far_tx.slip_lanes = 16'h1 << $urandom_range(15);
      far_tx.slip_blocks = (i == 3) ? 30 : 1;
      words = 2 * far_tx.slip_blocks;
      while (far_tx.slipped != far_tx.slip_lanes)
        @(posedge core_clk);
      lanes_wait = ($countones(far_tx.slip_lanes) < 8);
      skipped = skipped_beats(far_tx.epoch);
      scoreboard.allow_gap(far_tx.epoch, far_tx.slip_word, far_tx.slip_word + words, lanes_wait ? far_tx.slip_lanes : 16'h0);
      $display("NOTE logical lanes %h left out beats %0d to %0d, %s", far_tx.slip_lanes, far_tx.slip_word,
               far_tx.slip_word + words - 1, choose(lanes_wait, "and wait", "and the others discard"));
      far_tx.slip_lanes = 0;
      far_tx.slip_blocks = 1;
      realign_state = 2;
      cycles(150);
      if (scoreboard.delivered(far_tx.epoch) <= far_tx.slip_word + words)
        report_error("receive did not continue after the slipped lanes' SKP markers");
      if (skipped_beats(far_tx.epoch) - skipped != (lanes_wait ? 0 : words))
        report_error($sformatf("%0d beats left out at the realignment, expected %0d", skipped_beats(far_tx.epoch) - skipped,
                     lanes_wait ? 0 : words));
      realign_state = 1;
      queue_read(ADDR_STATUS);
      queue_write(ADDR_STATUS, STATUS_REALIGN);
      queue_read(ADDR_STATUS);
      config_wait();
    end
    settle();
    subtest_done();

    // One lane leaves out 72 words before an SKP, so it is alone at its marker and waits there while the other
    // lanes deliver, with its own bytes undefined. The wait passes the deskew's capacity before the other
    // lanes reach their markers, so DESKEW is set and nothing more is delivered until the next SDS. The far
    // end then retrains with the lanes still 72 words apart. The slipped lane leads, and its elastic buffer
    // still holds the words that it took in while held, which delay its SDS marker, so that training either
    // aligns or times out again. Only the leading lane's buffer may overflow on the way. A retrain 90 cycles
    // after the slip (the runs with seeds 1 and 3) can have it overflow in the cycles in which the deskew
    // aligns. Beats delivered from that alignment must be whole and in order, and receive must then stop
    // with DESKEW set.
    subtest("realign_beyond_capacity");
    begin
      longint slip;
      int slip_epoch;
      logic [15:0] leading;
      longint retrain_beats;
      longint skipped;
      int retrain_wait = 120;
      int waits [$];
      void'($value$plusargs("retrain_wait=%d", retrain_wait));
      waits.push_back(retrain_wait);
      if (retrain_wait != 120)
        waits.push_back(120);
      foreach (waits[i]) begin
        cycles(60);
        far_tx.slipped = 0;
        far_tx.slip_blocks = 36;
        far_tx.slip_lanes = 16'h1 << $urandom_range(15);
        while (far_tx.slipped != far_tx.slip_lanes)
          @(posedge core_clk);
        slip = far_tx.slip_word;
        slip_epoch = far_tx.epoch;
        leading = far_tx.slip_lanes;
        skipped = skipped_beats(slip_epoch);
        scoreboard.allow_gap(slip_epoch, slip, slip + 72, leading);
        far_tx.slip_lanes = 0;
        far_tx.slip_blocks = 1;
        loss_check = 0;
        realign_state = 2;
        deskew_state = 2;
        overflow_possible = 1;
        cycles(waits[i]);
        far_retrain();
        cycles(300);
        if (scoreboard.delivered(slip_epoch) >= slip + 72)
          report_error($sformatf("receive reached beat %0d, the other lanes' markers, after the slipped lane waited beyond the deskew's capacity",
                       scoreboard.delivered(slip_epoch) - 1));
        if (skipped_beats(slip_epoch) != skipped)
          report_error($sformatf("%0d beats left out after the slip at beat %0d", skipped_beats(slip_epoch) - skipped, slip));

        // The wait passes 56 words, well inside 64 ns, before it can end with DESKEW
        if (scoreboard.delivered(slip_epoch) < slip + 56)
          report_error($sformatf("only %0d beats delivered while the slipped lane waited at its marker",
                       scoreboard.delivered(slip_epoch) - slip));
        retrain_beats = scoreboard.delivered(far_tx.epoch);
        cycles(100);
        queue_expect(ADDR_STATUS, STATUS_DESKEW, STATUS_DESKEW);
        queue_expect(ADDR_EB_OVERFLOW, 0, 32'hFFFF & ~32'(leading));
        config_wait();
        $display("NOTE retrain %0d cycles after the slip: lanes %h slipped at beat %0d; %0d beats delivered after it; %0d beats of the retrain delivered%s, EB_OVERFLOW %h",
                 waits[i], leading, slip, scoreboard.delivered(slip_epoch) - slip, scoreboard.delivered(far_tx.epoch),
                 (scoreboard.delivered(far_tx.epoch) == retrain_beats) ? " before a stop" : "",
                 last_value[ADDR_EB_OVERFLOW]);

        // The slip left the lanes 72 words apart, so the far end starts afresh
        far_stop();
        queue_write(ADDR_STATUS, STATUS_DESKEW | STATUS_REALIGN);
        queue_write(ADDR_EB_OVERFLOW, 32'hFFFF);
        config_wait();
        deskew_state = 0;
        realign_state = 0;
        overflow_possible = 0;
        interrupt_receive(cycle, 0);
        far_start(5.0);
        expect_receive(40, 600);
        loss_check = 1;
        settle();
      end
    end
    subtest_done();

    // Data blocks between an EIEOS and its SDS are dropped, and every lane is down until the SDS
    subtest("sds_after_data_blocks");
    far_tx.training_gap = 100;
    far_retrain();
    cycles(30);
    queue_expect(ADDR_LANE_STATUS, 0, 32'h1FFFF);
    config_wait();
    if (scoreboard.delivered(far_tx.epoch) != 0)
      report_error("beats delivered before the SDS");
    far_tx.training_gap = 0;
    expect_receive(40, 800);
    expect_up(0, 0);
    settle();
    subtest_done();
  endtask

  // One lane's channel loses words, or repeats one, between two SKP ordered sets, with scrambling off so
  // that the lane's words are right again from its next marker. The far end sends an SKP ordered set every
  // 64 data blocks, so the marker after the fault is lane word 384. The lane's bytes are undefined from the
  // fault to that marker, every other lane keeps every word, and no beat is left out or repeated.
  task automatic lane_fault_case(bit x8, bit rate32, int lane, int lose, bit repeat_word);
    setup_t setup;
    int epoch;
    int logical;
    longint first_wrong;
    longint marker;
    logic [15:0] pieces;
    bit ok;
    setup = default_setup();
    setup.x8 = x8;
    setup.rate32 = rate32;
    setup.scramble = 0;
    setup.far_interval = 64;
    subtest($sformatf("lane%0d_%s_%s_%s", lane, choose(repeat_word, "repeats_a_word", choose(lose == 1, "loses_a_word", "loses_a_block")),
            choose(rate32, "32gt", "64gt"), choose(x8, "x8", "x16")));
    set_group(0, 0.0, 0.1 + 0.8 * random_fraction());
    place_lanes(16'hFFFF, 0);
    random_delays(8);
    bring_up(setup);
    epoch = far_tx.epoch;
    logical = far_tx.logical_of_physical(lane);

    // Lost words take the lane's later words into beats from the fault on; a repeated word does so from
    // the word after it
    fault_word = repeat_word ? 315 : 314;
    fault_lose = lose;
    fault_repeat = repeat_word;
    fault_lane = lane;
    first_wrong = repeat_word ? fault_word + 1 : fault_word;
    marker = 384;
    if (x8) begin
      first_wrong = first_wrong / 2;
      marker = marker / 2;
      pieces = (16'h1 << logical) | (16'h1 << (logical + 8));
    end else begin
      pieces = 16'h1 << logical;
    end
    scoreboard.allow_gap(epoch, first_wrong, marker, pieces);
    realign_state = 2;
    wait_receive(epoch, marker + 64, 3000, ok);
    if (fault_lane >= 0 || repeat_due)
      report_error("bench: the channel fault was never placed");
    fault_lane = -1;
    repeat_due = 0;
    if (!ok)
      report_error($sformatf("receive stopped at beat %0d after the channel fault", scoreboard.delivered(epoch)));
    if (skipped_beats(epoch) != 0)
      report_error($sformatf("%0d beats left out around the channel fault", skipped_beats(epoch)));
    realign_state = 1;
    queue_read(ADDR_STATUS);
    queue_write(ADDR_STATUS, STATUS_REALIGN);
    queue_read(ADDR_STATUS);
    settle();
    realign_state = 0;
    subtest_done();
  endtask

  task automatic test_lane_slip();
    lane_fault_case(0, 0, 6, 1, 0);
    lane_fault_case(0, 1, 6, 1, 0);
    lane_fault_case(1, 0, $urandom_range(7), 1, 0);
    lane_fault_case(0, 0, $urandom_range(15), 2, 0);
    lane_fault_case(1, 0, $urandom_range(7), 2, 0);
    lane_fault_case(0, 0, $urandom_range(15), 0, 1);
  endtask

  // Reads of random active lanes' SKEW_N in every cycle in which a configuration beat can be taken
  bit skew_storm = 0;
  logic [15:0] storm_lanes = 16'hFFFF;

  initial begin
    int n;
    wait (models_ready);
    forever begin
      @(posedge core_clk);
      if (skew_storm && config_queue.size() == 0) begin
        do
          n = $urandom_range(15);
        while (!storm_lanes[n]);
        queue_read(ADDR_SKEW + n);
      end
    end
  end

  // The far end trains again and again with new random skews of up to 40 words, while the link layer reads
  // SKEW_N. Every read returns one alignment's values: the previous alignment's for every lane up to the
  // first read that sees the new one, the new ones from then on, and the new ones for every read accepted at
  // or after the edge that loads the alignment's first beat. The new values are those that reads settle to,
  // and they are held to the injected skew.
  task automatic skew_reads_case(bit x8, bit rate32, int alignments);
    setup_t setup;
    logic [6:0] previous [16];
    logic [6:0] settled [16];
    logic [15:0] lanes;
    int window;
    bit ok;
    setup = default_setup();
    setup.x8 = x8;
    setup.rate32 = rate32;
    setup.expect_receive = 0;
    subtest($sformatf("skew_reads_across_alignments_%s_%s", choose(rate32, "32gt", "64gt"), choose(x8, "x8", "x16")));
    lanes = active_mask(x8, 0);
    storm_lanes = lanes;
    random_clocks(0, 300, 2);
    random_delays(40);
    for (int n = 0; n < 16; n++)
      previous[n] = 0;
    first_beat_edge = -1;
    window = 0;
    bring_up(setup);
    for (int i = 0; i < alignments; i++) begin
      longint first_new;
      skew_reads.delete();
      skew_recording = 1;
      skew_storm = 1;
      if (i > 0) begin
        far_stop();
        interrupt_receive(cycle, 100);
        random_delays(40);
        first_beat_edge = -1;
        far_start(5.0);
      end
      wait_receive(far_tx.epoch, 1, 600, ok);
      if (!ok)
        report_error($sformatf("receive did not come up for alignment %0d", i));
      cycles(60);
      skew_storm = 0;
      config_wait();
      skew_recording = 0;

      // Settled values
      for (int n = 0; n < 16; n++)
        if (lanes[n])
          queue_read(ADDR_SKEW + n);
      config_wait();
      for (int n = 0; n < 16; n++)
        if (lanes[n]) begin
          real tolerance;
          settled[n] = last_value[ADDR_SKEW + n][6:0];
          tolerance = rate32 ? 1.5 : 1.0;
          if (real'(settled[n]) > pin_skew(n) + tolerance || real'(settled[n]) < pin_skew(n) - tolerance)
            report_error($sformatf("alignment %0d: SKEW_%0d reads %0d, the pins give %0.2f", i, n, settled[n], pin_skew(n)));
        end

      first_new = -1;
      foreach (skew_reads[k]) begin
        logic [6:0] value;
        value = skew_reads[k].value[6:0];
        if (skew_reads[k].accepted < first_beat_edge && skew_reads[k].accepted >= first_beat_edge - 8)
          window++;
        if (value !== previous[skew_reads[k].lane] && value !== settled[skew_reads[k].lane])
          report_error($sformatf("alignment %0d: read of SKEW_%0d accepted at edge %0d (%0d edges from the first beat) returned %0d; the previous alignment gave %0d and this one %0d",
                       i, skew_reads[k].lane, skew_reads[k].accepted, skew_reads[k].accepted - first_beat_edge, value,
                       previous[skew_reads[k].lane], settled[skew_reads[k].lane]));
        else if (value !== previous[skew_reads[k].lane] && first_new < 0)
          first_new = skew_reads[k].accepted;
      end
      foreach (skew_reads[k]) begin
        logic [6:0] value;
        value = skew_reads[k].value[6:0];
        if (value !== settled[skew_reads[k].lane]
            && ((first_new >= 0 && skew_reads[k].accepted > first_new) || skew_reads[k].accepted >= first_beat_edge))
          report_error($sformatf("alignment %0d: read of SKEW_%0d accepted at edge %0d returned %0d of the previous alignment, after %s",
                       i, skew_reads[k].lane, skew_reads[k].accepted, value,
                       (skew_reads[k].accepted >= first_beat_edge) ? $sformatf("the first beat at edge %0d", first_beat_edge)
                                                                   : $sformatf("a read at edge %0d saw the new one", first_new)));
      end
      for (int n = 0; n < 16; n++)
        previous[n] = settled[n];
    end
    $display("NOTE %0d SKEW_N reads accepted in the 8 edges before an alignment's first beat", window);
    far_stop();
    interrupt_receive(cycle, 100);
    settle();
    subtest_done();
  endtask

  task automatic test_skew_reads();
    skew_reads_case(1, 0, 16);
    skew_reads_case(1, 1, 3);
    skew_reads_case(0, 1, 3);
  endtask

  // Registers that the specification lets software write, with the bits that hold
  task automatic write_patterns(int address, logic [31:0] mask);
    logic [31:0] patterns [4];
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    foreach (patterns[i]) begin
      queue_write(address, patterns[i]);
      queue_expect(address, patterns[i] & mask, 32'hFFFF_FFFF);
    end
  endtask

  // A register that software cannot set keeps its value through a write of ones
  task automatic write_ignored(int address, logic [31:0] ones);
    logic [31:0] earlier;
    queue_read(address);
    config_wait();
    earlier = last_value.exists(address) ? last_value[address] : 32'h0;
    queue_write(address, ones);
    queue_expect(address, earlier, 32'hFFFF_FFFF);
    config_wait();
  endtask

  task automatic test_cfg_reads();
    setup_t setup;
    int addresses [$];
    longint since [16];
    logic [31:0] value;

    // Every register right after both resets: CTRL is written first, to x8, so that reads find gaps
    subtest("cfg_reset_values");
    random_clocks(-300, 300, 2);
    random_delays(8);
    far_tx.restart_at(1.0e30);
    to_phase(random_fraction());
    core_rst_n = 0;
    for (int n = 0; n < 16; n++) begin
      rx_rst_n[n] = 0;
      since[n] = rx_edges_seen[n];
    end
    cycles(16);
    wait_rx_edges(16'hFFFF, since, 8);

    queue_write(ADDR_CTRL, CTRL_WIDTH | CTRL_SCRAMBLE | CTRL_RETRAIN);
    for (int a = 0; a < 'h30; a++) begin
      value = 0;
      case (a)
        ADDR_CTRL: value = CTRL_WIDTH | CTRL_SCRAMBLE;
        ADDR_SKP_INTERVAL: value = SKP_INTERVAL_RESET;
        default: if (a >= ADDR_SEED && a < ADDR_SEED + 16) value = 32'(default_seed(a - ADDR_SEED));
      endcase
      queue_expect(a, value, 32'hFFFF_FFFF);
    end
    queue_expect('h7FF, 0, 32'hFFFF_FFFF);
    #(core_period * random_fraction());
    core_rst_n = 1;
    wait_core_up();
    config_wait();
    cycles(2);
    for (int n = 0; n < 16; n++)
      rx_rst_n[n] = 1;
    far_tx.x8 = 1;
    far_tx.wired_reversed = 0;
    far_tx.rate32 = 0;
    far_tx.scramble = 1;
    far_tx.skp_interval = 48;
    far_tx.skp_jitter = 0;
    for (int l = 0; l < 16; l++)
      far_tx.seed[l] = default_seed(l);
    cycles(16);
    far_start(2.0);
    expect_receive(8, 600);
    subtest_done();

    subtest("cfg_register_writes");
    write_patterns(ADDR_SKP_INTERVAL, 32'hFFF);
    queue_write(ADDR_SKP_INTERVAL, 36);
    for (int l = 0; l < 16; l++) begin
      write_patterns(ADDR_SEED + l, 32'h7F_FFFF);
      queue_write(ADDR_SEED + l, 32'(default_seed(l)));
    end
    queue_write(ADDR_MISSING, 32'hFFFF_FFFF);
    queue_read(ADDR_MISSING);
    config_wait();
    write_ignored(ADDR_STATUS, 32'h0);
    write_ignored(ADDR_EB_OVERFLOW, 32'h0);
    write_ignored(ADDR_LANE_STATUS, 32'hFFFF_FFFF);
    write_ignored(ADDR_SKEW + $urandom_range(7), 32'hFFFF_FFFF);
    write_ignored('h00A, 32'hFFFF_FFFF);
    write_ignored('h030, 32'hFFFF_FFFF);
    queue_write(ADDR_CTRL, 32'hFFFF_FEF9);
    queue_read(ADDR_CTRL);
    queue_write(ADDR_CTRL, CTRL_WIDTH | CTRL_REVERSE | CTRL_RATE | CTRL_SCRAMBLE);
    queue_read(ADDR_CTRL);
    queue_write(ADDR_CTRL, CTRL_WIDTH | CTRL_SCRAMBLE);
    queue_read(ADDR_CTRL);
    config_wait();
    cycles(20);
    far_retrain();
    expect_receive(16, 600);
    queue_write(ADDR_LANE_DISABLE, 32'hFFFF_FFFF);
    queue_read(ADDR_LANE_DISABLE);
    queue_write(ADDR_EB_UNDERFLOW, 32'hFFFF);
    config_wait();
    cycles(30);
    queue_expect(ADDR_EB_UNDERFLOW, 0, 32'hFFFF_FFFF);
    queue_expect(ADDR_LANE_STATUS, 0, 32'hFFFF_FFFF);
    write_patterns(ADDR_LANE_DISABLE, 32'hFFFF);
    queue_write(ADDR_LANE_DISABLE, 32'h0);
    config_wait();
    cycles(20);
    far_retrain();
    expect_receive(16, 600);
    settle();
    subtest_done();

    subtest("cfg_register_map");
    for (int a = 0; a < 'h30; a++)
      queue_read(a);
    queue_read('h0FF);
    queue_read('h800);
    queue_read('hFFF);
    config_wait();
    subtest_done();

    subtest("cfg_sixteen_reads_at_full_receive");
    setup = default_setup();
    setup.far_interval = 32;
    random_clocks(-300, 300, 2);
    bring_up(setup);
    addresses = '{ADDR_CTRL, ADDR_SKP_INTERVAL, ADDR_SEED + 0, ADDR_SEED + 7, ADDR_LANE_DISABLE, ADDR_STATUS,
                  ADDR_SEED + 9, ADDR_MISSING, ADDR_SEED + 15, ADDR_EB_OVERFLOW, 'h0FE, ADDR_SEED + 4, ADDR_CTRL,
                  ADDR_SEED + 12, ADDR_SKP_INTERVAL, ADDR_SEED + 1};
    foreach (addresses[i])
      queue_read(addresses[i]);
    response_latency_min = 1000;
    response_latency_max = 0;
    config_wait();
    $display("NOTE %0d read responses so far, the last sixteen %0d to %0d cycles after acceptance", responses,
             response_latency_min, response_latency_max);
    settle();
    subtest_done();
  endtask

  task automatic test_rx_reset();
    setup_t setup;
    setup = default_setup();
    subtest("rx_reset_bring_up");
    random_clocks(-300, 300, 2);
    random_delays(8);
    bring_up(setup);
    settle();
    subtest_done();
    for (int n = 0; n < 16; n++) begin
      bit stop;
      bit reseed;
      int delay;
      longint fall;
      longint since [16];

      // The upper lanes run at 32 GT/s, where gaps come every other cycle and a read lands four edges after the fall
      if (n == 8) begin
        subtest("rx_reset_to_32gt");
        queue_write(ADDR_CTRL, CTRL_RATE | CTRL_SCRAMBLE);
        config_wait();
        far_stop();
        far_tx.rate32 = 1;
        far_start(5.0);
        expect_receive(16, 600);
        subtest_done();
      end
      stop = (n % 4 == 3);
      reseed = (n % 4 == 1);
      delay = (n % 3 == 0) ? 0 : 16 + int'($urandom_range(24));
      subtest($sformatf("rx_reset_lane%0d%s%s", n, choose(stop, "_clock_stopped", ""), choose(reseed, "_new_seed", "")));
      cycles(30 + $urandom_range(30));
      to_phase(random_fraction());
      if (stop) begin
        rx_stopped[n] = 1;
        #(0.7 * core_period);
      end
      rx_rst_n[n] = 0;
      fall = cycle;
      interrupt_receive(cycle, 24);
      deskew_state = 2;
      since[n] = rx_edges_seen[n];
      cycles(3);
      queue_expect(ADDR_LANE_STATUS, 32'hFFFF & ~(32'h1 << n), 32'hFFFF);
      config_wait();
      if (n >= 8 && item_edge > fall + 6)
        report_error($sformatf("bench: LANE_STATUS read %0d edges after the reset, meant 4 to 6", item_edge - fall));
      if (reseed) begin
        far_tx.seed[n] = 23'($urandom()) | 23'h4;
        queue_write(ADDR_SEED + n, 32'(far_tx.seed[n]));
      end
      config_wait();
      while (cycle < fall + 16)
        @(posedge core_clk);
      if (stop) begin
        while (cycle < fall + 25)
          @(posedge core_clk);
        queue_expect(ADDR_LANE_STATUS, 32'hFFFF & ~(32'h1 << n), 32'h1FFFF);
        config_wait();
        rx_stopped[n] = 0;
        since[n] = rx_edges_seen[n];
      end
      wait_rx_edges(16'h1 << n, since, 8);
      #(core_period * random_fraction());
      rx_rst_n[n] = 1;
      interrupt_receive(cycle, 24);
      if (delay > 0) begin
        while (cycle < fall + 25)
          @(posedge core_clk);
        queue_expect(ADDR_LANE_STATUS, 32'hFFFF & ~(32'h1 << n), 32'h1FFFF);
        config_wait();
        while (cycle < fall + 16 + delay)
          @(posedge core_clk);
      end
      recover(delay, 1);
      expect_up(0, 0);
      config_wait();
      subtest_done();
    end
    subtest("rx_reset_end");
    settle();
    subtest_done();
  endtask

  task automatic core_reset_pulse(logic [15:0] stop, int restart_after, bit first_access);
    to_phase(0.05 + 0.9 * random_fraction());
    for (int n = 0; n < 16; n++)
      if (stop[n])
        rx_stopped[n] = 1;
    core_rst_n = 0;
    cycles(1);
    if (first_access) begin
      queue_write(ADDR_CTRL, CTRL_SCRAMBLE | CTRL_RETRAIN);
      queue_write(ADDR_SKP_INTERVAL, 32);
      queue_read(ADDR_CTRL);
      queue_read(ADDR_SEED + $urandom_range(15));
      queue_read(ADDR_LANE_DISABLE);
    end
    cycles(15);
    #(core_period * (0.05 + 0.9 * random_fraction()));
    core_rst_n = 1;
    fork
      begin
        cycles(restart_after);
        for (int n = 0; n < 16; n++)
          rx_stopped[n] = 0;
      end
    join_none
  endtask

  task automatic test_core_reset();
    setup_t setup;
    setup = default_setup();
    subtest("core_reset_bring_up");
    random_clocks(-300, 300, 2);
    random_delays(8);
    bring_up(setup);
    settle();
    subtest_done();
    for (int i = 0; i < 6; i++) begin
      logic [15:0] stop;
      int restart;
      int delay;
      stop = (i % 2 == 1) ? 16'(1 << $urandom_range(15)) | 16'(1 << $urandom_range(15)) : 16'h0;
      restart = $urandom_range(30);

      // A lane whose clock is still stopped cannot see the far end's retrain, so it starts after the restart
      delay = (i % 3 == 0) ? 0 : restart + 16 + int'($urandom_range(24));
      subtest($sformatf("core_reset_%0d%s", i, choose(stop != 0, "_rx_clock_stopped", "")));
      cycles(60 + $urandom_range(60));
      core_reset_pulse(stop, restart, 1);
      cycles(delay);
      recover(delay, 1);
      expect_up(0, 0);
      config_wait();
      cycles(30);
      if (!far_rx.drained(cycle - 30))
        report_error("transmit: beats accepted 30 cycles ago have not left on every lane");
      subtest_done();
    end

    // Receive settings other than the reset values before a core reset: the reset brings every register back
    // to its reset value, and the lanes then descramble with those seeds and that scramble enable
    for (int i = 0; i < 2; i++) begin
      setup = default_setup();
      setup.unique_seeds = (i == 0);
      setup.scramble = (i == 0);
      subtest(choose(i == 0, "core_reset_after_own_seeds", "core_reset_after_scrambling_off"));
      random_clocks(-300, 300, 2);
      bring_up(setup);
      cycles(100 + $urandom_range(60));
      core_reset_pulse(16'h0, 0, 0);
      for (int l = 0; l < 16; l++)
        far_tx.seed[l] = default_seed(l);
      far_tx.scramble = 1;
      cycles(20);
      recover(20, 1);
      expect_up(0, 0);
      config_wait();
      cycles(100);
      subtest_done();
    end

    // Lane 1 stops just after taking the first data word after an SDS, and the core is reset before its clock
    // runs again. That word and its marker come from before the reset and must never reach the deskew. The
    // lane's far end runs 24 ns behind the others, so a stale marker would meet the other lanes' new markers
    // before the retrain takes lane 1 down.
    begin
      int restart;
      int delay;
      subtest("core_reset_sds_word_held");
      far_stop();
      for (int l = 0; l < 16; l++)
        far_tx.delay_ns[l] = 0.0;
      far_tx.delay_ns[1] = 24.0;
      far_start(2.0);
      expect_receive(8, 600);
      cycles(20 + $urandom_range(40));
      far_retrain();
      stop_at_data[1] = 1;
      wait_stop(1);
      restart = 6 + $urandom_range(14);
      core_reset_pulse(16'h0002, restart, 1);
      delay = restart + 16 + int'($urandom_range(24));
      cycles(delay);
      recover(delay, 1);
      expect_up(0, 0);
      config_wait();
      subtest_done();
    end

    subtest("core_reset_end");
    settle();
    subtest_done();
  endtask

  // Releases land just before and after the edges of core_clk and of both receive clock groups
  task automatic test_reset_sweep();
    setup_t setup;
    longint since [16];
    real releases [9];
    int kinds [9];
    setup = default_setup();
    releases = '{0.98, 0.02, 0.50, 0.02, 0.04, 0.52, 0.98, 0.04, 0.50};
    kinds = '{0, 0, 0, 1, 1, 1, 2, 2, 2};

    // Random start: no reset yet, garbage on every input
    garbage_mode = 1;
    far_tx.chaos = 1;
    set_group(0, 0.0, 0.03);
    set_group(1, 0.0, 0.51);
    for (int n = 0; n < 16; n++)
      place_lanes(16'h1 << n, n % 2);
    random_delays(8);
    cycles(40);
    garbage_mode = 0;
    far_tx.chaos = 0;
    subtest("reset_sweep_first_bring_up");
    bring_up(setup);
    subtest_done();

    for (int i = 0; i < 9; i++) begin
      int kind;
      string kind_name;
      logic [15:0] lanes;
      int delay;
      kind = kinds[i];
      lanes = (kind == 0) ? 16'h0 : ((i % 2 == 1) ? 16'hFFFF : 16'($urandom()) | 16'h3);
      delay = (i % 4 == 3) ? 0 : 16 + int'($urandom_range(24));
      kind_name = choose(kind == 0, "core", choose(kind == 1, "rx", "core_and_rx"));
      subtest($sformatf("reset_sweep_%0d_%s_release_%0.2f", i, kind_name, releases[i]));
      cycles(40 + $urandom_range(40));
      to_phase(random_fraction());
      if (kind != 0 && i % 2 == 0) begin
        far_tx.chaos = 1;
        far_tx.restart_at(1.0e30);
      end
      if (kind != 1)
        core_rst_n = 0;
      for (int n = 0; n < 16; n++)
        if (lanes[n]) begin
          if (kind == 2 && $urandom_range(1))
            #(core_period * random_fraction());
          rx_rst_n[n] = 0;
          since[n] = rx_edges_seen[n];
        end
      interrupt_receive(cycle, 24);
      if (kind != 1) begin
        cycles(1);
        queue_write(ADDR_CTRL, CTRL_SCRAMBLE | CTRL_RETRAIN);
        queue_write(ADDR_SKP_INTERVAL, 32);
        queue_read(ADDR_CTRL);
        queue_read(ADDR_SEED + $urandom_range(15));
        queue_read(ADDR_LANE_DISABLE);
        cycles(15);
      end else begin
        cycles(16);
      end
      wait_rx_edges(lanes, since, 8);
      @(posedge core_clk);
      #(core_period * releases[i]);
      core_rst_n = 1;
      for (int n = 0; n < 16; n++)
        if (lanes[n])
          rx_rst_n[n] = 1;
      interrupt_receive(cycle, 24);
      far_tx.chaos = 0;
      if (delay > 0)
        config_wait();
      cycles(delay);
      if (far_tx.all_idle() || !far_tx.retrain()) begin
        far_stop();
        deskew_state = 2;
        far_start(2.0);
        expect_receive(16, 600);
        queue_write(ADDR_STATUS, STATUS_DESKEW);
      end else begin
        scoreboard.open_epoch(far_tx.epoch, far_tx.rate32);
        recover(delay, 0);
      end
      cycles(40);
      config_wait();
      if (!far_rx.drained(cycle - 30))
        report_error("transmit: beats accepted 30 cycles ago have not left on every lane");
      subtest_done();
    end

    // In shift mode every flop runs on scan_clk and the synchronized resets are held inactive. Here scan_clk
    // runs in step with core_clk while the core and receive clock pins carry an unrelated clock, so the link
    // must run on exactly as before, through a core reset too. Each switch is made in core_clk's low phase,
    // after the receive edges, which come 0.1 ns after core_clk's, so that no lane word is taken twice or lost.
    subtest("reset_sweep_scan_clock");
    set_group(0, 0.0, 0.1);
    place_lanes(16'hFFFF, 0);
    random_delays(8);
    bring_up(setup);
    cycles(60);
    for (int i = 0; i < 2; i++) begin
      to_phase(0.7);
      scan_mode = 1;
      cycles(40);
      if (i == 1) begin
        to_phase(random_fraction());
        scan_reset = 1;
        cycles(40);
        scan_reset = 0;
        cycles(4);
      end
      expect_up(0, 0);
      config_wait();
      to_phase(0.7);
      scan_mode = 0;
      cycles(60);
    end
    settle();
    subtest_done();

    subtest("reset_sweep_end");
    settle();
    subtest_done();
  endtask

  task automatic test_ppm();
    setup_t setup;
    int full_epoch;
    logic [15:0] lanes;
    logic [15:0] fast;
    logic [15:0] paused;
    longint stopped_at;
    for (int variant = 0; variant < 4; variant++) begin
      setup = default_setup();
      setup.far_interval = 32;
      setup.jitter = -1;
      setup.rate32 = (variant == 3);
      case (variant)
        0: subtest("ppm_all_lanes_plus_300");
        1: subtest("ppm_all_lanes_minus_300");
        2: subtest("ppm_lanes_at_both_limits");
        default: subtest("ppm_lanes_at_both_limits_32gt");
      endcase

      // Edges start 0.07 ns from core_clk's and drift across them during the subtest
      set_group(0, (variant == 1) ? -300.0 : 300.0, (variant == 1) ? -0.07 : 0.07);
      set_group(1, -300.0, -0.07);
      for (int n = 0; n < 16; n++)
        place_lanes(16'h1 << n, (variant >= 2) ? n % 2 : 0);
      random_delays(8);
      bring_up(setup);
      cycles(500);
      settle();
      subtest_done();
    end

    // Lanes whose far end runs a quarter fast, outside the clock's 300 ppm on purpose, write more words than
    // the read side can take at one a cycle, so their elastic buffers fill and drop words. Half the lanes
    // do so, then the other half. Receive beats are not judged meanwhile, since the specification gives
    // nothing for clocks out of range.
    subtest("ppm_eb_overflow_fast_lanes");
    setup = default_setup();
    random_clocks(0, 300, 1);
    random_delays(4);
    bring_up(setup);
    lanes = 16'($urandom());
    for (int half = 0; half < 2; half++) begin
      fast = half ? ~lanes : lanes;
      far_stop();
      queue_write(ADDR_EB_OVERFLOW, 32'hFFFF);
      config_wait();
      set_group(1, 250000.0, random_fraction());
      place_lanes(fast, 1);
      deskew_state = 2;
      realign_state = 2;
      overflow_possible = 1;
      loss_check = 0;
      rx_unjudged = 1;
      far_tx.skp_interval = 1000;
      far_start(5.0);
      cycles(500);

      // Receive has no gap until the first SKP, so the far end stops before the read
      far_stop();
      queue_expect(ADDR_EB_OVERFLOW, 32'(fast), 32'hFFFF_FFFF);
      config_wait();
      place_lanes(16'hFFFF, 0);
    end
    rx_unjudged = 0;
    interrupt_receive(cycle, 0);
    far_tx.skp_interval = 32;
    far_start(5.0);
    expect_receive(16, 600);
    loss_check = 1;
    queue_write(ADDR_EB_OVERFLOW, 32'hFFFF);
    queue_write(ADDR_STATUS, STATUS_DESKEW | STATUS_REALIGN);
    config_wait();
    overflow_possible = 0;
    deskew_state = 0;
    realign_state = 0;
    cycles(100);
    settle();
    subtest_done();

    // Lane 1 overflows and then has its clock stopped in a receive reset, possibly with an overflow report in
    // flight. The report gives one pulse at most, so a clear well after the last dropped word holds. The far
    // end retrains after each reset, since lane 1 overflows again only once it is up.
    subtest("ppm_eb_overflow_clock_stopped");
    far_stop();
    set_group(1, 250000.0, random_fraction());
    place_lanes(16'h0002, 1);
    deskew_state = 2;
    realign_state = 2;
    overflow_possible = 1;
    loss_check = 0;
    rx_unjudged = 1;
    far_tx.skp_interval = 1000;
    far_start(5.0);
    cycles(200);
    for (int attempt = 0; attempt < 10; attempt++) begin
      longint since [16];
      cycles($urandom_range(5, 11));
      to_phase(random_fraction());
      rx_stopped[1] = 1;
      #(0.7 * core_period);
      rx_rst_n[1] = 0;
      interrupt_receive(cycle, 24);
      cycles(40);
      queue_write(ADDR_EB_OVERFLOW, 32'h0002);
      config_wait();
      cycles(40);
      queue_expect(ADDR_EB_OVERFLOW, 0, 32'h0002);
      config_wait();
      rx_stopped[1] = 0;
      since[1] = rx_edges_seen[1];
      wait_rx_edges(16'h0002, since, 8);
      rx_rst_n[1] = 1;
      cycles(20);
      far_retrain();
      cycles(400);
    end
    far_stop();
    place_lanes(16'hFFFF, 0);
    rx_unjudged = 0;
    interrupt_receive(cycle, 0);
    far_tx.skp_interval = 32;
    far_start(5.0);
    expect_receive(16, 600);
    loss_check = 1;
    queue_write(ADDR_EB_OVERFLOW, 32'hFFFF);
    queue_write(ADDR_STATUS, STATUS_DESKEW | STATUS_REALIGN);
    config_wait();
    overflow_possible = 0;
    deskew_state = 0;
    realign_state = 0;
    cycles(60);
    settle();
    subtest_done();

    // Lanes whose far end pauses run their buffers empty while up, aligned and not held
    subtest("ppm_eb_underflow_paused_lanes");
    lanes = 16'($urandom());
    realign_state = 2;
    for (int half = 0; half < 2; half++) begin
      queue_write(ADDR_EB_UNDERFLOW, 32'hFFFF);
      config_wait();
      paused = half ? ~lanes : lanes;
      for (int n = 0; n < 16; n++)
        if (paused[n]) begin
          far_tx.pause_left[far_tx.logical_of_physical(n)] = 24;
          far_tx.pause_lanes[far_tx.logical_of_physical(n)] = 1;
        end
      for (int l = 0; l < 16; l++)
        while (far_tx.pause_left[l] > 0)
          @(posedge core_clk);
      cycles(20);
      queue_expect(ADDR_EB_UNDERFLOW, 32'(paused), 32'(paused));
      config_wait();
      far_tx.pause_lanes = 0;
      cycles(60);
    end
    queue_write(ADDR_STATUS, STATUS_REALIGN);
    config_wait();
    realign_state = 0;
    settle();
    subtest_done();

    // Every lane on one clock a twentieth fast, with no delays between lanes, so every buffer fills and drops
    // the same words. The first overflow on an active lane while aligned sets DESKEW and stops receive until
    // the next SDS. The beats before the stop must be whole and in order, with none skipped, so that a beat
    // holding or following a lost word fails the scoreboard.
    subtest("ppm_eb_full_on_every_lane");
    setup = default_setup();
    setup.jitter = -1;
    setup.far_interval = 1000;
    set_group(0, 50000.0, 0.1 + 0.8 * random_fraction());
    place_lanes(16'hFFFF, 0);
    for (int n = 0; n < 16; n++)
      far_tx.delay_ns[n] = 0.0;
    deskew_state = 2;
    realign_state = 2;
    overflow_possible = 1;
    loss_check = 0;
    bring_up(setup);
    full_epoch = far_tx.epoch;

    // Cleared before the first overflow, so that the read below sees the overflow's own DESKEW
    queue_write(ADDR_STATUS, STATUS_DESKEW | STATUS_REALIGN);
    config_wait();
    cycles(1000);
    stopped_at = scoreboard.delivered(full_epoch);
    cycles(500);
    $display("NOTE %0d beats delivered before the first overflow stopped receive, %0d sent", stopped_at,
             far_tx.beats_sent(full_epoch));
    if (scoreboard.delivered(full_epoch) != stopped_at)
      report_error($sformatf("full buffers: %0d beats delivered after receive should have stopped",
                   scoreboard.delivered(full_epoch) - stopped_at));
    if (stopped_at == 0 || stopped_at + 100 > far_tx.beats_sent(full_epoch))
      report_error($sformatf("full buffers: receive did not stop at the overflow (%0d of %0d beats delivered)",
                   stopped_at, far_tx.beats_sent(full_epoch)));
    far_stop();
    deskew_state = 1;
    queue_expect(ADDR_EB_OVERFLOW, 32'hFFFF, 32'hFFFF_FFFF);
    queue_expect(ADDR_STATUS, STATUS_DESKEW, STATUS_DESKEW);
    queue_expect(ADDR_LANE_STATUS, 0, 32'h1_0000);
    config_wait();

    // A far-end retrain at the usual rate brings receive back
    set_group(0, 0.0, 0.1 + 0.8 * random_fraction());
    interrupt_receive(cycle, 0);
    far_tx.skp_interval = 32;
    far_start(5.0);
    expect_receive(16, 600);
    loss_check = 1;
    queue_write(ADDR_EB_OVERFLOW, 32'hFFFF);
    queue_write(ADDR_STATUS, STATUS_DESKEW | STATUS_REALIGN);
    config_wait();
    overflow_possible = 0;
    deskew_state = 0;
    realign_state = 0;
    cycles(60);
    expect_up(0, 0);
    settle();
    subtest_done();
  endtask

  task automatic test_eb_held();
    setup_t setup;
    logic [15:0] held;
    longint stop_word;
    bit stopping;

    // A lane that the deskew holds counts no underflow, even with its elastic buffer empty. Every lane runs on
    // one clock at the core's rate, with no SKP ordered set in the window, so no buffer runs dry while words
    // flow. All lanes stop after the same data word and receive stalls, except a few held lanes, which go on
    // for exactly the 63 words that the deskew takes before it holds them and then stop too. The held lanes
    // end with every word in the deskew, so their buffers are empty while held.
    subtest("eb_held_lanes_no_underflow");
    setup = default_setup();
    setup.far_interval = 1500;
    setup.jitter = -1;
    set_group(0, 0.0, 0.1 + 0.8 * random_fraction());
    place_lanes(16'hFFFF, 0);
    random_delays(8);
    bring_up(setup);
    held = 16'h0003 | (16'h1 << $urandom_range(2, 15));
    queue_write(ADDR_EB_UNDERFLOW, 32'hFFFF);
    config_wait();
    stop_word = 0;
    for (int l = 0; l < 16; l++)
      if (far_tx.lane_sent[l] > stop_word)
        stop_word = far_tx.lane_sent[l];
    stop_word = (stop_word + 100) & ~longint'(1);
    for (int n = 0; n < 16; n++) begin
      far_tx.pause_word[far_tx.logical_of_physical(n)] = held[n] ? stop_word + 63 : stop_word;
      far_tx.pause_left[far_tx.logical_of_physical(n)] = 300;
    end
    stopping = 1;
    while (stopping) begin
      @(posedge core_clk);
      stopping = 0;
      for (int l = 0; l < 16; l++)
        if (far_tx.lane_sent[l] < far_tx.pause_word[l])
          stopping = 1;
    end
    cycles(40);
    queue_expect(ADDR_EB_UNDERFLOW, 32'(~held), 32'hFFFF);
    expect_up(0, 0);
    config_wait();
    if (scoreboard.delivered(far_tx.epoch) != stop_word)
      report_error($sformatf("receive delivered %0d beats in the stall, expected %0d", scoreboard.delivered(far_tx.epoch),
                   stop_word));
    for (int l = 0; l < 16; l++)
      for (int k = 1; k <= 4; k++)
        if (far_tx.skp_lengths[l][k] != 0)
          report_error("an SKP was sent before the end of the check");
    for (int l = 0; l < 16; l++) begin
      while (far_tx.pause_left[l] > 0)
        @(posedge core_clk);
      far_tx.pause_word[l] = -1;
    end
    expect_receive(stop_word + 200, 1000);

    // Receive is full until the first SKP, so the far end stops before the reads
    far_stop();
    settle();
    subtest_done();

    // Lane 1 goes on alone while receive stalls, so the deskew holds it, its elastic buffer fills and drops
    // words, and the overflow ends the alignment. Its clock then stops in a receive reset, with an overflow
    // report possibly in flight. The report gives one pulse at most, so a clear 40 cycles later holds. The
    // stall makes the drops come at the same words every time, and the stop moves by three words a try.
    subtest("eb_held_lane_overflow_clock_stopped");
    for (int attempt = 0; attempt < 9; attempt++) begin
      longint since [16];
      interrupt_receive(cycle, 0);
      loss_check = 1;
      far_start(5.0);
      expect_receive(16, 600);
      deskew_state = 2;
      overflow_possible = 1;
      loss_check = 0;
      stop_word = 0;
      for (int l = 0; l < 16; l++)
        if (far_tx.lane_sent[l] > stop_word)
          stop_word = far_tx.lane_sent[l];
      stop_word = (stop_word + 40) & ~longint'(1);
      for (int n = 0; n < 16; n++)
        if (n != 1) begin
          far_tx.pause_word[far_tx.logical_of_physical(n)] = stop_word;
          far_tx.pause_left[far_tx.logical_of_physical(n)] = 1000;
        end
      while (far_tx.lane_sent[far_tx.logical_of_physical(1)] < stop_word + 88 + 3 * attempt)
        @(posedge core_clk);
      rx_rst_n[1] = 0;
      rx_stopped[1] = 1;
      interrupt_receive(cycle, 24);
      cycles(40);
      queue_write(ADDR_EB_OVERFLOW, 32'h0002);
      config_wait();
      cycles(40);
      queue_expect(ADDR_EB_OVERFLOW, 0, 32'h0002);
      config_wait();
      rx_stopped[1] = 0;
      since[1] = rx_edges_seen[1];
      wait_rx_edges(16'h0002, since, 8);
      rx_rst_n[1] = 1;
      cycles(20);
      far_stop();
      for (int l = 0; l < 16; l++) begin
        far_tx.pause_word[l] = -1;
        far_tx.pause_left[l] = 0;
      end
      queue_write(ADDR_EB_OVERFLOW, 32'hFFFF);
      queue_write(ADDR_STATUS, STATUS_DESKEW);
      config_wait();
      deskew_state = 0;
      overflow_possible = 0;
    end
    interrupt_receive(cycle, 0);
    loss_check = 1;
    far_start(5.0);
    expect_receive(16, 600);
    far_stop();
    settle();
    subtest_done();
  endtask

  // Run control

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed_value));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($urandom(seed_value));
    build_scrambler_tables();
    for (int i = 0; i < 64; i++)
      for (int k = 0; k < 32; k++)
        garbage_pool[i][32 * k +: 32] = $urandom();
    registers = new();
    far_tx = new(FAR_STREAM);
    far_rx = new(registers, LINK_STREAM);
    scoreboard = new(FAR_STREAM);
    for (int n = 0; n < 16; n++) begin
      rx_stopped[n] = 0;
      stop_at_data[n] = 0;
      sds_taken[n] = 0;
      rx_edges_seen[n] = 0;
      clock_group[n] = 0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_period[g] = core_period;
      group_edge[g] = 0.31 + 0.17 * g;
      group_delay[g] = 0.2;
    end
    place_lanes(16'hFFFF, 0);
    models_ready = 1;
    $display("NOTE test %s, seed %0d, core_clk period %0.3f ns", test_name, seed_value, core_period);

    // Several tests can share a run, named with commas between them
    foreach (test_name[i])
      if (test_name[i] == ",") begin
        test_list.push_back(test_part);
        test_part = "";
      end else begin
        test_part = {test_part, test_name.substr(i, i)};
      end
    test_list.push_back(test_part);
    foreach (test_list[t])
      case (test_list[t])
        "workload": test_workload();
        "flit68": test_flit68();
        "reversed": test_reversed();
        "x8": test_x8();
        "tx_gaps": test_tx_gaps();
        "skew": test_skew();
        "sds_align": test_sds_align();
        "lane_slip": test_lane_slip();
        "skew_reads": test_skew_reads();
        "cfg_reads": test_cfg_reads();
        "rx_reset": test_rx_reset();
        "core_reset": test_core_reset();
        "reset_sweep": test_reset_sweep();
        "ppm": test_ppm();
        "eb_held": test_eb_held();
        default: report_error($sformatf("unknown test '%s'", test_list[t]));
      endcase
    if (subtest_count == 0)
      report_error("no subtest ran");
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(watchdog_us * 1000.0);
    report_error("watchdog: the test did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
