// Receive lane map and link-layer receive port.
// The words that the deskew reads from the sixteen SRAMs are mapped from physical to logical lanes in the first
// crossing register, which also takes the first half of an x8 beat from the gather register. A second crossing
// register leads to the ll_rx output registers, where flit starts are added and a read response fills the first
// cycle without a receive beat. A configuration change drops every beat still in this pipeline.
module lphy_receive_map (
  input  logic              clk,
  input  logic              rst_n,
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
  logic              beat_load;
  logic              beat_first;
  logic              gather_load;
  logic              kill;
  logic [1:0]        drop_history;
  logic [15:0]       select_straight;
  logic [15:0]       select_reverse;
  logic [15:0]       select_gather;
  logic [15:0]       select_gather_reverse;
  logic              gather_enable;
  logic              gather_reverse;
  logic              load_stage;
  logic              first_stage;
  logic [7:0][63:0]  gather;
  logic [15:0][63:0] cross_first;
  logic [15:0][63:0] cross_second;
  logic [1023:0]     cross_beat;
  logic              first_loaded;
  logic              first_valid;
  logic              first_start;
  logic              second_loaded;
  logic              second_valid;
  logic              second_start;
  logic              beat_out;
  logic              response_insert;
  logic [31:0]       flit_start;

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
  assign kill = drop || |drop_history;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_history <= 2'd0;
    end else begin
      drop_history <= {drop_history[0], drop};
    end
  end

  // Select registers, one set for each 64-bit word of the beat, aligned with the SRAM read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_straight <= 16'd0;
      select_reverse <= 16'd0;
      select_gather <= 16'd0;
      select_gather_reverse <= 16'd0;
      gather_enable <= 1'b0;
      load_stage <= 1'b0;
      first_stage <= 1'b0;
    end else begin
      select_straight <= {16{load_straight}};
      select_reverse <= {16{load_reverse}};
      select_gather <= {16{load_gather}};
      select_gather_reverse <= {16{load_gather_reverse}};
      gather_enable <= gather_load;
      load_stage <= beat_load;
      first_stage <= beat_first;
    end
    gather_reverse <= gather_reverse_next;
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
      gather[word] <= gather_reverse ? lane_data[15 - word] : lane_data[word];
    end
  end

  // First crossing register: the lane map
  // Word w < 8 takes lane w, lane 15 - w or the gathered first half. Word w >= 8 takes lane w, lane 15 - w,
  // or in x8 the second half from lane w - 8 (normal) or lane 23 - w (reversed).
  for (genvar word = 0; word < 16; word++) begin : gen_cross
    if (word < 8) begin : gen_low
      always_ff @(posedge clk) begin
        cross_first[word] <= ({64{select_straight[word]}} & lane_data[word])
                           | ({64{select_reverse[word]}} & lane_data[15 - word])
                           | ({64{select_gather[word] || select_gather_reverse[word]}} & gather[word]);
      end
    end else begin : gen_high
      always_ff @(posedge clk) begin
        cross_first[word] <= ({64{select_straight[word]}} & lane_data[word])
                           | ({64{select_reverse[word]}} & lane_data[15 - word])
                           | ({64{select_gather[word]}} & lane_data[word - 8])
                           | ({64{select_gather_reverse[word]}} & lane_data[23 - word]);
      end
    end
  end

  // Second crossing register
  always_ff @(posedge clk) begin
    cross_second <= cross_first;
  end

  // Beat flags; loaded tells that a crossing register holds a beat's data, even one that was dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_loaded <= 1'b0;
      first_valid <= 1'b0;
      first_start <= 1'b0;
      second_loaded <= 1'b0;
      second_valid <= 1'b0;
      second_start <= 1'b0;
    end else begin
      first_loaded <= load_stage;
      first_valid <= load_stage && !kill;
      first_start <= first_stage;
      second_loaded <= first_loaded;
      second_valid <= first_valid && !kill;
      second_start <= first_start;
    end
  end

  // Flit starts
  assign beat_out = second_valid && !kill;

  lphy_flit_tracker u_flit_tracker (
    .clk(clk),
    .rst_n(rst_n),
    .beat(beat_out),
    .beat_first(second_start),
    .rate(rate),
    .flit_start(flit_start)
  );

  // A response goes out only over an empty crossing register, whose data are then zero.
  assign response_insert = response_valid && !second_loaded && !ll_rx_cfg;

  // Output registers
  assign cross_beat = cross_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ll_rx_valid <= 1'b0;
      ll_rx_cfg <= 1'b0;
      ll_rx_flit_start <= 32'd0;
    end else begin
      ll_rx_valid <= beat_out || response_insert;
      ll_rx_cfg <= response_insert;
      ll_rx_flit_start <= beat_out ? flit_start : 32'd0;
    end
    ll_rx_data[1023:49] <= cross_beat[1023:49];
    ll_rx_data[48:0] <= cross_beat[48:0] | ({49{response_insert}} & response_bits);
  end

endmodule
