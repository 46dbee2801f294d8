// Receive lane against a copy whose typed_valid ignores the lane reset, compared at the lane's outputs
module rx_lane_reset_miter #(
  parameter bit SINGLE_EDGE_RESET = 1'b0
) (
  input  logic        clk,
  input  logic        lane_rst_n,
  input  logic [63:0] phy_data,
  input  logic        phy_valid,
  input  logic        phy_start,
  input  logic        enable_async,
  input  logic [22:0] seed,
  input  logic        scramble
);

  logic        design_enabled;
  logic        design_lane_up;
  logic        design_word_valid;
  logic [63:0] design_word_data;
  logic [1:0]  design_word_marker;
  logic        mutant_enabled;
  logic        mutant_lane_up;
  logic        mutant_word_valid;
  logic [63:0] mutant_word_data;
  logic [1:0]  mutant_word_marker;
  logic        reset_last = 1'b1;
  logic        reset_before = 1'b1;
  logic        reset_seen = 1'b0;

  // Lane reset as the reset synchronizer gives it: low for at least two edges at a time
  // (reset_low_run.sby). The known-fault run lets it last a single edge.
  always_ff @(posedge clk) begin
    reset_last <= lane_rst_n;
    reset_before <= reset_last;
    reset_seen <= reset_seen || !lane_rst_n;
  end

  always_comb begin
    if (!SINGLE_EDGE_RESET) begin
      assume (!(reset_before && !reset_last && lane_rst_n));
    end
  end

  lphy_rx_lane u_design (
    .clk(clk),
    .rst_n(lane_rst_n),
    .phy_data(phy_data),
    .phy_valid(phy_valid),
    .phy_start(phy_start),
    .enable_async(enable_async),
    .seed(seed),
    .scramble(scramble),
    .enabled(design_enabled),
    .lane_up(design_lane_up),
    .word_valid(design_word_valid),
    .word_data(design_word_data),
    .word_marker(design_word_marker)
  );

  lphy_rx_lane_mutant u_mutant (
    .clk(clk),
    .rst_n(lane_rst_n),
    .phy_data(phy_data),
    .phy_valid(phy_valid),
    .phy_start(phy_start),
    .enable_async(enable_async),
    .seed(seed),
    .scramble(scramble),
    .enabled(mutant_enabled),
    .lane_up(mutant_lane_up),
    .word_valid(mutant_word_valid),
    .word_data(mutant_word_data),
    .word_marker(mutant_word_marker)
  );

  // Lane outputs
  // The elastic buffer stores word_data and word_marker only with word_valid, so data
  // is compared only then.
  always_comb begin
    assert (mutant_enabled == design_enabled);
    assert (mutant_lane_up == design_lane_up);
    assert (mutant_word_valid == design_word_valid);
    assert (mutant_word_marker == design_word_marker);
    assert (!design_word_valid || mutant_word_data == design_word_data);
  end

  // A word after a reset, so that the assumption leaves traffic to compare
  always_comb begin
    cover (design_word_valid && reset_seen);
  end

  // Inductive invariant
  // typed_valid differs only after the first edge of a reset, and the descramblers differ
  // only while the lane is down and not armed, so the next EIEOS reloads both. The
  // known-fault run leaves it out, so that it fails at the outputs.
  always_comb begin
    if (!SINGLE_EDGE_RESET) begin
      assert (u_mutant.capture_data == u_design.capture_data);
      assert (u_mutant.capture_valid == u_design.capture_valid);
      assert (u_mutant.capture_start == u_design.capture_start);
      assert (u_mutant.block_kind == u_design.block_kind);
      assert (u_mutant.typed_data == u_design.typed_data);
      assert (u_mutant.typed_kind == u_design.typed_kind);
      assert (u_mutant.armed == u_design.armed);
      assert (u_mutant.marker_pending == u_design.marker_pending);
      assert (u_mutant.u_enable_sync.stage_first == u_design.u_enable_sync.stage_first);
      assert (reset_last || !u_design.capture_valid);
      assert (u_mutant.typed_valid == u_design.typed_valid || (reset_before && !reset_last));
      assert (u_mutant.scrambler_state == u_design.scrambler_state || (!u_design.armed && !u_design.lane_up));
    end
  end

endmodule
