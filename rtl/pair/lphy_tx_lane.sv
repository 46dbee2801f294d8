// Transmit lane on core_clk: registers the top's lane slot at the partition edge and launches it from the flops at the pins.
// Ordered-set slots get their pattern here, and data slots are scrambled with the lane's 23-bit state.
// The state and the scramble enable are loaded from the top at every EIEOS word sent, and the state steps 64 times for every data word.
module lphy_tx_lane
  import lphy_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] data,
  input  logic        valid,
  input  logic        start,
  input  logic [1:0]  hdr,
  input  logic [1:0]  os,
  input  logic [22:0] seed,
  input  logic        scramble,
  output logic [63:0] phy_data,
  output logic [1:0]  phy_hdr,
  output logic        phy_valid,
  output logic        phy_start
);

  logic [63:0] slot_data;
  logic        slot_valid;
  logic        slot_start;
  logic [1:0]  slot_hdr;
  logic [1:0]  slot_os;
  logic [22:0] slot_seed;
  logic        slot_scramble;
  logic        slot_data_word;
  logic        slot_eieos;
  logic [22:0] scrambler_state;
  logic        scrambler_on;
  logic [63:0] scrambler_bits;
  logic [63:0] launch_word;

  // Partition input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_start <= 1'b0;
      slot_hdr <= 2'd0;
    end else begin
      slot_valid <= valid;
      slot_start <= start;
      slot_hdr <= hdr;
    end
    slot_data <= data;
    slot_os <= os;
    slot_seed <= seed;
    slot_scramble <= scramble;
  end

  assign slot_data_word = slot_valid && slot_os == OS_DATA;
  assign slot_eieos = slot_valid && slot_os == OS_EIEOS;

  // Scrambler
  always_ff @(posedge clk) begin
    if (slot_eieos) begin
      scrambler_state <= slot_seed;
      scrambler_on <= slot_scramble;
    end else if (slot_data_word) begin
      scrambler_state <= scrambler_advance(scrambler_state);
    end
  end

  assign scrambler_bits = scrambler_on ? scrambler_mask(scrambler_state) : 64'd0;

  // Pattern or scrambled data
  always_comb begin
    case (slot_os)
      OS_SKP: launch_word = SKP_WORD;
      OS_EIEOS: launch_word = EIEOS_WORD;
      OS_SDS: launch_word = slot_start ? SDS_WORD_FIRST : SDS_WORD_SECOND;
      default: launch_word = slot_data ^ scrambler_bits;
    endcase
  end

  // Launch registers at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_valid <= 1'b0;
      phy_start <= 1'b0;
      phy_hdr <= 2'd0;
    end else begin
      phy_valid <= slot_valid;
      phy_start <= slot_start;
      phy_hdr <= slot_hdr;
    end
    phy_data <= launch_word;
  end

endmodule
