// Receive lane map and link-layer receive port.
// The words that the deskew reads from the sixteen SRAMs are registered beside each SRAM, then mapped from physical to
// logical lanes in the crossing register, which also takes the first half of an x8 beat from the gather register.
// The crossing register leads to the ll_rx output registers, and a read response fills the first cycle without a
// receive beat.
// Flit starts are found one stage ahead of the output and a response is chosen a cycle ahead, so that the output
// registers along the north edge load from registers alone. A configuration change drops, at the ll_rx_valid register,
// every beat still in this pipeline and the one more that the deskew delivers before it sees the change.
module lphy_receive_map (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic [15:0]       lane_rst_n,
  input  logic              scan_en,

  // Deskew
  input  logic [15:0][63:0] lane_data,
  input  logic              deliver,
  input  logic              first,

  // Settings
  input  logic              width,
  input  logic              reverse,
  input  logic              rate,
  input  logic              drop,

  // Read response
  input  logic              response_load,
  input  logic              response_valid,
  input  logic [48:0]       response_bits,

  // Link layer
  output logic [1023:0]     ll_rx_data,
  output logic              ll_rx_valid,
  output logic [31:0]       ll_rx_flit_start,
  output logic              ll_rx_cfg
);

  logic              second_pending;
  logic              first_pending;
  logic              step_second;
  logic              beat_complete;
  logic              load_straight;
  logic              load_reverse;
  logic              load_gather;
  logic              load_gather_reverse;
  logic              gather_reverse_next;
  logic              route_straight;
  logic              route_reverse;
  logic              route_gather;
  logic              route_gather_reverse;
  logic              route_gather_load;
  logic              route_gather_reverse_next;
  logic              beat_load;
  logic              beat_first;
  logic              gather_load;
  logic              kill;
  logic [4:0]        drop_history;
  logic [15:0]       select_straight;
  logic [15:0]       select_reverse;
  logic [15:0]       select_gather;
  logic [15:0]       select_gather_reverse;
  logic              gather_enable;
  logic              gather_reverse;
  logic              load_stage;
  logic              load_live;
  logic              first_live;
  logic              zap;
  logic              first_stage;
  logic [7:0][63:0]  gather;
  logic [15:0][63:0] lane_held;
  logic [15:0][63:0] cross_mapped;
  logic [1023:0]     cross_beat;
  logic              first_loaded;
  logic              first_start;
  logic              second_valid;
  logic              beat_out;
  logic [31:0]       flit_start;
  logic [31:0]       flit_second;
  logic [1:0]        insert;
  logic [1:0]        inserted;
  logic [1:0]        insert_next;

  // x8 pairing from the alignment step, and the lane map's choice for this step
  assign step_second = !first && second_pending;
  assign beat_complete = deliver && (!width || step_second);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
      first_pending <= 1'b0;
      load_straight <= 1'b0;
      load_reverse <= 1'b0;
      load_gather <= 1'b0;
      load_gather_reverse <= 1'b0;
      beat_load <= 1'b0;
      beat_first <= 1'b0;
      gather_load <= 1'b0;
    end else begin
      if (deliver) begin
        second_pending <= first || !second_pending;
      end
      if (first) begin
        first_pending <= 1'b1;
      end else if (deliver && step_second) begin
        first_pending <= 1'b0;
      end
      load_straight <= beat_complete && !width && !reverse;
      load_reverse <= beat_complete && !width && reverse;
      load_gather <= beat_complete && width && !reverse;
      load_gather_reverse <= beat_complete && width && reverse;
      beat_load <= beat_complete;
      beat_first <= width ? deliver && step_second && first_pending : first;
      gather_load <= deliver && width && !step_second;
    end
    gather_reverse_next <= reverse;
  end

  // Beats in flight when a configuration change arrives are dropped
  // The deskew delivers for one more cycle after the change, and that beat reaches the output five cycles later.
  assign kill = drop || |drop_history;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_history <= 5'd0;
    end else begin
      drop_history <= {drop_history[3:0], drop};
    end
  end

  // Beat flags of the SRAM read stage, and the lane map's choice one cycle later, for the words held beside the SRAMs
  // A beat that an earlier change already drops is given no lane map, so that its crossing register is zero and a
  // response can take its output cycle. The change's own cycle and the two after it are too late for that.
  assign zap = drop || |drop_history[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_stage <= 1'b0;
      load_live <= 1'b0;
      first_stage <= 1'b0;
      route_straight <= 1'b0;
      route_reverse <= 1'b0;
      route_gather <= 1'b0;
      route_gather_reverse <= 1'b0;
      route_gather_load <= 1'b0;
    end else begin
      load_stage <= beat_load;
      load_live <= beat_load && !zap;
      first_stage <= beat_first;
      route_straight <= load_straight && !zap;
      route_reverse <= load_reverse && !zap;
      route_gather <= load_gather && !zap;
      route_gather_reverse <= load_gather_reverse && !zap;
      route_gather_load <= gather_load;
    end
    route_gather_reverse_next <= gather_reverse_next;
  end

  // Select registers, one set for each 64-bit word of the beat, aligned with the held words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_straight <= 16'd0;
      select_reverse <= 16'd0;
      select_gather <= 16'd0;
      select_gather_reverse <= 16'd0;
      gather_enable <= 1'b0;
    end else begin
      select_straight <= {16{route_straight}};
      select_reverse <= {16{route_reverse}};
      select_gather <= {16{route_gather}};
      select_gather_reverse <= {16{route_gather_reverse}};
      gather_enable <= route_gather_load;
    end
    gather_reverse <= route_gather_reverse_next;
  end

  // SRAM read data, held beside each SRAM
  always_ff @(posedge clk) begin
    lane_held <= lane_data;
  end

  // Gather register for the first half of an x8 beat
  for (genvar word = 0; word < 8; word++) begin : gen_gather
    logic gather_clk;

    lphy_clock_gate u_gate (
      .clk(clk),
      .enable(gather_enable),
      .scan_en(scan_en),
      .clk_gated(gather_clk)
    );

    always_ff @(posedge gather_clk) begin
      gather[word] <= gather_reverse ? lane_held[15 - word] : lane_held[word];
    end
  end

  // Crossing register: the lane map
  // Word w < 8 takes lane w, lane 15 - w or the gathered first half. Word w >= 8 takes lane w, lane 15 - w,
  // or in x8 the second half from lane w - 8 (normal) or lane 23 - w (reversed).
  for (genvar word = 0; word < 16; word++) begin : gen_cross
    if (word < 8) begin : gen_low
      always_ff @(posedge clk) begin
        cross_mapped[word] <= ({64{select_straight[word]}} & lane_held[word])
                            | ({64{select_reverse[word]}} & lane_held[15 - word])
                            | ({64{select_gather[word] || select_gather_reverse[word]}} & gather[word]);
      end
    end else begin : gen_high
      always_ff @(posedge clk) begin
        cross_mapped[word] <= ({64{select_straight[word]}} & lane_held[word])
                            | ({64{select_reverse[word]}} & lane_held[15 - word])
                            | ({64{select_gather[word]}} & lane_held[word - 8])
                            | ({64{select_gather_reverse[word]}} & lane_held[23 - word]);
      end
    end
  end

  // Beat flags; loaded tells that the held words are a beat's, even one that is dropped at the output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_loaded <= 1'b0;
      first_live <= 1'b0;
      first_start <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_loaded <= load_stage;
      first_live <= load_live;
      first_start <= first_stage;
      second_valid <= first_loaded;
    end
  end

  assign beat_out = second_valid && !kill;

  // Flit starts of the beat in the first crossing register
  // A beat that is dropped at the output still moved the count, which does not matter, since the next beat
  // delivered is the first of a new alignment.
  lphy_flit_tracker u_flit_tracker (
    .clk(clk),
    .rst_n(rst_n),
    .beat(first_loaded),
    .beat_first(first_start),
    .rate(rate),
    .flit_start(flit_start)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_second <= 32'd0;
    end else begin
      flit_second <= first_live ? flit_start : 32'd0;
    end
  end

  // Read responses
  // A response goes out only over an empty crossing register, whose data are then zero. The choice is made a cycle
  // ahead in two equal copies, one for the control outputs in the middle of the north edge and one for bits 48:0 at
  // its west end. Each copy keeps its own record of the response that it sent last cycle, which for the first copy
  // is ll_rx_cfg itself.
  assign inserted[0] = ll_rx_cfg;

  always_comb begin
    for (int copy = 0; copy < 2; copy++) begin
      insert_next[copy] = (response_load || (response_valid && !inserted[copy])) && !first_live && !insert[copy];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert <= 2'd0;
      inserted[1] <= 1'b0;
    end else begin
      insert <= insert_next;
      inserted[1] <= insert[1];
    end
  end

  // Output registers
  // ll_rx_valid and ll_rx_cfg also take the reset synchronizer's own output, so that they are low from the first
  // edge of a core reset, one edge before the rest of the top.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      ll_rx_valid <= 1'b0;
      ll_rx_cfg <= 1'b0;
    end else begin
      ll_rx_valid <= beat_out || insert[0];
      ll_rx_cfg <= insert[0];
    end
  end

  for (genvar lane = 0; lane < 16; lane++) begin : gen_flit_output
    always_ff @(posedge clk) begin
      if (!lane_rst_n[lane]) begin
        ll_rx_flit_start[2 * lane +: 2] <= 2'd0;
      end else begin
        ll_rx_flit_start[2 * lane +: 2] <= flit_second[2 * lane +: 2];
      end
    end
  end

  assign cross_beat = cross_mapped;

  always_ff @(posedge clk) begin
    ll_rx_data[1023:49] <= cross_beat[1023:49];
    ll_rx_data[48:0] <= cross_beat[48:0] | ({49{insert[1]}} & response_bits);
  end

endmodule
