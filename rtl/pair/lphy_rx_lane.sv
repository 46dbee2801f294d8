// Receive lane on its own rx_clk: captures the PHY's words, types each block by its first word and descrambles data words.
// EIEOS reloads the descrambler and takes the lane down, and the SDS after it brings the lane up again.
// Data words of an up lane go on to the elastic buffer, and the first after an SDS or an SKP ordered set carries that marker.
// SKP words and every word of a lane that is down, in reset or disabled are dropped here.
module lphy_rx_lane
  import lphy_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] phy_data,
  input  logic        phy_valid,
  input  logic        phy_start,
  input  logic        enable_async,
  input  logic [22:0] seed,
  input  logic        scramble,
  output logic        enabled,
  output logic        lane_up,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic [1:0]  word_marker
);

  logic [63:0] capture_data;
  logic        capture_valid;
  logic        capture_start;
  logic [1:0]  first_kind;
  logic [1:0]  capture_kind;
  logic [1:0]  block_kind;
  logic [63:0] typed_data;
  logic [1:0]  typed_kind;
  logic        typed_valid;
  logic        typed_data_word;
  logic        typed_skp;
  logic        typed_eieos;
  logic        typed_sds;
  logic [22:0] scrambler_state;
  logic [63:0] scrambler_bits;
  logic        armed;
  logic [1:0]  marker_pending;

  // Lane disable
  lphy_synchronizer u_enable_sync (
    .clk(clk),
    .data_in(enable_async),
    .data_out(enabled)
  );

  // Capture at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= phy_valid;
    end
    capture_data <= phy_data;
    capture_start <= phy_start;
  end

  // Block type from the first word
  always_comb begin
    if (capture_data == SKP_WORD) begin
      first_kind = OS_SKP;
    end else if (capture_data == EIEOS_WORD) begin
      first_kind = OS_EIEOS;
    end else if (capture_data == SDS_WORD_FIRST) begin
      first_kind = OS_SDS;
    end else begin
      first_kind = OS_DATA;
    end
  end

  assign capture_kind = capture_start ? first_kind : block_kind;

  // Typed word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_kind <= OS_SKP;
      typed_valid <= 1'b0;
    end else begin
      if (capture_valid) begin
        block_kind <= capture_kind;
      end
      typed_valid <= capture_valid;
    end
    typed_kind <= capture_kind;
    typed_data <= capture_data;
  end

  assign typed_data_word = typed_valid && typed_kind == OS_DATA;
  assign typed_skp = typed_valid && typed_kind == OS_SKP;
  assign typed_eieos = typed_valid && typed_kind == OS_EIEOS;
  assign typed_sds = typed_valid && typed_kind == OS_SDS;

  // Descrambler
  // The seed crosses from core_clk as a static setting, so it is loaded only while the lane is enabled.
  always_ff @(posedge clk) begin
    if (typed_eieos && enabled) begin
      scrambler_state <= seed;
    end else if (typed_data_word) begin
      scrambler_state <= scrambler_advance(scrambler_state);
    end
  end

  assign scrambler_bits = scramble ? scrambler_mask(scrambler_state) : 64'd0;

  // Lane state
  always_ff @(posedge clk) begin
    if (!rst_n || !enabled) begin
      lane_up <= 1'b0;
      armed <= 1'b0;
    end else if (typed_eieos) begin
      lane_up <= 1'b0;
      armed <= 1'b1;
    end else if (typed_sds && armed) begin
      lane_up <= 1'b1;
      armed <= 1'b0;
    end
  end

  // Marker for the next data word; an SKP ordered set never replaces a pending SDS marker
  always_ff @(posedge clk) begin
    if (!rst_n || typed_eieos) begin
      marker_pending <= MARKER_NONE;
    end else if (typed_sds && armed) begin
      marker_pending <= MARKER_SDS;
    end else if (typed_skp && marker_pending != MARKER_SDS) begin
      marker_pending <= MARKER_SKP;
    end else if (typed_data_word) begin
      marker_pending <= MARKER_NONE;
    end
  end

  // Words to the elastic buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= typed_data_word && lane_up;
    end
    word_data <= typed_data ^ scrambler_bits;
    word_marker <= marker_pending;
  end

endmodule
