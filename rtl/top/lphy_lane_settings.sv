// Settings of one physical lane for its partition.
// The seed of the logical lane that REVERSE assigns to this lane is picked in a middle register, which also drives
// the partition's transmit seed. Receive keeps its own copy of seed and scramble enable, which follows only while
// the lane's receive side is stopped (rx_ready low) and either disabled or in reset, because the partition reads
// it without a synchronizer. The deskew control keeps its own copy of the receive enable, loaded from the middle
// register at the same edge as this one. The synchronized receive reset also goes to the deskew lane, since the
// partition's lane status cannot fall while rx_clk is stopped.
module lphy_lane_settings
  import lphy_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [22:0] seed_normal,
  input  logic [22:0] seed_reversed,
  input  logic        width,
  input  logic        reverse,
  input  logic        scramble,
  input  logic        disable_lane,
  input  logic        rx_ready,
  input  logic        rx_rst_n,
  input  logic        scan_mode,
  output logic [22:0] tx_seed,
  output logic [22:0] rx_seed,
  output logic        rx_scramble,
  output logic        rx_enable,
  output logic        rx_out_of_reset,
  output logic        enable_next
);

  localparam logic [22:0] SEED_RESET = default_seed(4'(LANE));
  localparam logic NORMAL_X8 = LANE < 8;

  logic [22:0] seed_pick;
  logic        scramble_pick;
  logic        enable_pick;
  logic        rx_reset_copy_n;
  logic        rx_running_reset_n;
  logic        rx_stopped;

  // Middle registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_pick <= SEED_RESET;
      scramble_pick <= 1'b1;
      enable_pick <= 1'b0;
    end else begin
      seed_pick <= reverse ? seed_reversed : seed_normal;
      scramble_pick <= scramble;
      enable_pick <= !disable_lane && (!width || (reverse ? !NORMAL_X8 : NORMAL_X8));
    end
  end

  assign tx_seed = seed_pick;
  assign enable_next = enable_pick;

  // Receive enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_enable <= 1'b0;
    end else begin
      rx_enable <= enable_pick;
    end
  end

  // Receive copy
  lphy_synchronizer u_rx_reset_sync (
    .clk(clk),
    .data_in(rx_rst_n),
    .data_out(rx_reset_copy_n)
  );

  // Held inactive in scan mode, like the reset synchronizers
  assign rx_running_reset_n = rx_reset_copy_n | scan_mode;

  assign rx_stopped = !rx_ready && (!rx_enable || !rx_running_reset_n);
  assign rx_out_of_reset = rx_running_reset_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_seed <= SEED_RESET;
      rx_scramble <= 1'b1;
    end else if (rx_stopped) begin
      rx_seed <= seed_pick;
      rx_scramble <= scramble_pick;
    end
  end

endmodule
