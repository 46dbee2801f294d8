// Transmit lane map: ll_tx input registers, two crossing registers and a destination register above each partition.
// Every beat is registered under its pins at the accepting edge and moves towards the lanes with the scheduler's slot
// beside it. The first crossing register of physical lane N takes word N, word 15 - N or, in the second slot of an
// x8 block, the beat's upper half, which waits in a clock-gated register behind the input register. Its choice is
// registered for each lane beside the input register, so that the second crossing register and the destination
// register each have a single source. A slot without an accepted beat sends zero data.
module lphy_transmit_map
  import lphy_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [15:0]       lane_rst_n,
  input  logic              scan_en,

  // Link layer
  input  logic [1023:0]     ll_tx_data,
  input  logic              ll_tx_valid,
  input  logic              ll_tx_cfg,
  input  logic              ll_tx_ready,

  // Slot of the current cycle
  input  logic              slot_word,
  input  logic [1:0]        slot_kind,
  input  logic              slot_first,
  input  logic              slot_upper,
  input  logic              slot_width,
  input  logic              slot_reverse,
  input  logic              slot_rate,
  input  logic              slot_scramble,

  // Configuration beats use the low word of the input register
  output logic [63:0]       input_word,

  // Partitions
  output logic [15:0][63:0] tx_data,
  output logic [15:0]       tx_valid,
  output logic [15:0]       tx_start,
  output logic [15:0][1:0]  tx_hdr,
  output logic [15:0][1:0]  tx_os,
  output logic [15:0]       tx_scramble
);

  typedef struct packed {
    logic       word;
    logic [1:0] kind;
    logic       first;
    logic       upper;
    logic       keep;
    logic       width;
    logic       reverse;
    logic       rate;
    logic       scramble;
  } slot_t;

  typedef struct packed {
    logic       word;
    logic [1:0] kind;
    logic       first;
    logic       keep;
    logic       width;
    logic       reverse;
    logic       rate;
    logic       scramble;
  } lane_slot_t;

  logic [15:0][63:0] beat_input;
  logic [15:0][63:0] beat_cross;
  logic [15:0][63:0] beat_middle;
  logic [7:0][63:0]  upper_half;
  slot_t             slot_input;
  lane_slot_t        slot_cross;
  logic              upper_taken;
  logic              upper_load;
  logic [15:0]       route_active;
  logic [15:0]       route_straight;
  logic [15:0]       route_reverse;
  logic [15:0]       route_upper;
  logic [15:0]       lane_active;
  logic [15:0]       lane_word;
  logic [15:0]       lane_data;
  logic [15:0]       lane_keep;
  logic [15:0]       lane_valid;
  logic [15:0]       lane_start;
  logic [15:0][1:0]  lane_hdr;
  logic [15:0][1:0]  lane_os;
  logic [15:0]       lane_scramble;

  // Input registers at the accepting edge
  always_ff @(posedge clk) begin
    beat_input <= ll_tx_data;
  end

  assign input_word = beat_input[0];

  // The acceptance of an x8 beat is kept for its second slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_taken <= 1'b0;
      slot_input <= '0;
    end else begin
      if (ll_tx_ready && slot_width) begin
        upper_taken <= ll_tx_valid && !ll_tx_cfg;
      end
      slot_input.word <= slot_word;
      slot_input.kind <= slot_kind;
      slot_input.first <= slot_first;
      slot_input.upper <= slot_upper;
      slot_input.keep <= ll_tx_ready ? ll_tx_valid && !ll_tx_cfg : slot_upper && upper_taken;
      slot_input.width <= slot_width;
      slot_input.reverse <= slot_reverse;
      slot_input.rate <= slot_rate;
      slot_input.scramble <= slot_scramble;
    end
  end

  // Lane map of the slot, one register for each lane, loaded with the input register
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      route_active[lane] = !slot_width || (slot_reverse ? lane >= 8 : lane < 8);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_straight <= 16'd0;
      route_reverse <= 16'd0;
      route_upper <= 16'd0;
    end else begin
      route_straight <= route_active & {16{!slot_upper && !slot_reverse}};
      route_reverse <= route_active & {16{!slot_upper && slot_reverse}};
      route_upper <= route_active & {16{slot_upper}};
    end
  end

  // Upper half of an x8 beat, loaded from the input register in its first slot
  assign upper_load = slot_input.word && slot_input.kind == OS_DATA && slot_input.width && !slot_input.upper;

  for (genvar word = 0; word < 8; word++) begin : gen_upper
    logic upper_clk;

    lphy_clock_gate u_gate (
      .clk(clk),
      .enable(upper_load),
      .scan_en(scan_en),
      .clk_gated(upper_clk)
    );

    always_ff @(posedge upper_clk) begin
      upper_half[word] <= beat_input[8 + word];
    end
  end

  // First crossing register: the lane map
  // Lane N < 8 takes its x8 second half from word 8 + N, lane N >= 8 from word 23 - N.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_cross <= '0;
    end else begin
      slot_cross.word <= slot_input.word;
      slot_cross.kind <= slot_input.kind;
      slot_cross.first <= slot_input.first;
      slot_cross.keep <= slot_input.keep;
      slot_cross.width <= slot_input.width;
      slot_cross.reverse <= slot_input.reverse;
      slot_cross.rate <= slot_input.rate;
      slot_cross.scramble <= slot_input.scramble;
    end
  end

  for (genvar lane = 0; lane < 16; lane++) begin : gen_cross
    localparam int UPPER = (lane < 8) ? lane : 15 - lane;

    always_ff @(posedge clk) begin
      beat_cross[lane] <= ({64{route_straight[lane]}} & beat_input[lane])
                        | ({64{route_reverse[lane]}} & beat_input[15 - lane])
                        | ({64{route_upper[lane]}} & upper_half[UPPER]);
    end
  end

  // Second crossing register, with each lane's slot
  always_ff @(posedge clk) begin
    beat_middle <= beat_cross;
  end

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      lane_active[lane] = !slot_cross.width || (slot_cross.reverse ? lane >= 8 : lane < 8);
    end
  end

  assign lane_word = {16{slot_cross.word}} & lane_active;
  assign lane_data = lane_word & {16{slot_cross.kind == OS_DATA && slot_cross.keep}};

  for (genvar lane = 0; lane < 16; lane++) begin : gen_slot
    always_ff @(posedge clk) begin
      if (!lane_rst_n[lane]) begin
        lane_keep[lane] <= 1'b0;
        lane_valid[lane] <= 1'b0;
        lane_start[lane] <= 1'b0;
        lane_hdr[lane] <= 2'd0;
        lane_os[lane] <= OS_DATA;
      end else begin
        lane_keep[lane] <= lane_data[lane];
        lane_valid[lane] <= lane_word[lane];
        lane_start[lane] <= lane_word[lane] && slot_cross.first;
        if (lane_word[lane] && slot_cross.first && slot_cross.rate) begin
          lane_hdr[lane] <= (slot_cross.kind == OS_DATA) ? 2'b10 : 2'b01;
        end else begin
          lane_hdr[lane] <= 2'd0;
        end
        lane_os[lane] <= lane_word[lane] ? slot_cross.kind : OS_DATA;
      end
      lane_scramble[lane] <= slot_cross.scramble;
    end
  end

  // Destination registers
  for (genvar lane = 0; lane < 16; lane++) begin : gen_lane
    always_ff @(posedge clk) begin
      tx_data[lane] <= {64{lane_keep[lane]}} & beat_middle[lane];
    end
  end

  for (genvar lane = 0; lane < 16; lane++) begin : gen_flags
    always_ff @(posedge clk) begin
      if (!lane_rst_n[lane]) begin
        tx_valid[lane] <= 1'b0;
        tx_start[lane] <= 1'b0;
        tx_hdr[lane] <= 2'd0;
        tx_os[lane] <= OS_DATA;
      end else begin
        tx_valid[lane] <= lane_valid[lane];
        tx_start[lane] <= lane_start[lane];
        tx_hdr[lane] <= lane_hdr[lane];
        tx_os[lane] <= lane_os[lane];
      end
      tx_scramble[lane] <= lane_scramble[lane];
    end
  end

endmodule
