// Known fault for the transmit latency check: the top with four more register stages on every lane
// output, so that a beat leaves 9 cycles after it is accepted
`define LATE_LANE_PORTS(n) \
  input  logic        rx_clk_``n, \
  input  logic        rx_rst_n_``n, \
  input  logic [63:0] phy_rx_data_``n, \
  input  logic [1:0]  phy_rx_hdr_``n, \
  input  logic        phy_rx_valid_``n, \
  input  logic        phy_rx_start_``n, \
  output logic        tx_fclk_``n, \
  output logic [63:0] phy_tx_data_``n, \
  output logic [1:0]  phy_tx_hdr_``n, \
  output logic        phy_tx_valid_``n, \
  output logic        phy_tx_start_``n,

`define LATE_LANE_EARLY(n) \
    .phy_tx_data_``n(early_data[n]), \
    .phy_tx_hdr_``n(early_hdr[n]), \
    .phy_tx_valid_``n(early_valid[n]), \
    .phy_tx_start_``n(early_start[n]),

`define LATE_LANE_OUTPUTS(n) \
  assign phy_tx_data_``n = late_data[STAGES - 1][n]; \
  assign phy_tx_hdr_``n = late_hdr[STAGES - 1][n]; \
  assign phy_tx_valid_``n = late_valid[STAGES - 1][n]; \
  assign phy_tx_start_``n = late_start[STAGES - 1][n];

module rugby_lphy_late_launch (
  `LATE_LANE_PORTS(0)
  `LATE_LANE_PORTS(1)
  `LATE_LANE_PORTS(2)
  `LATE_LANE_PORTS(3)
  `LATE_LANE_PORTS(4)
  `LATE_LANE_PORTS(5)
  `LATE_LANE_PORTS(6)
  `LATE_LANE_PORTS(7)
  `LATE_LANE_PORTS(8)
  `LATE_LANE_PORTS(9)
  `LATE_LANE_PORTS(10)
  `LATE_LANE_PORTS(11)
  `LATE_LANE_PORTS(12)
  `LATE_LANE_PORTS(13)
  `LATE_LANE_PORTS(14)
  `LATE_LANE_PORTS(15)
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic [1023:0] ll_tx_data,
  input  logic          ll_tx_valid,
  input  logic          ll_tx_cfg,
  output logic          ll_tx_ready,
  output logic          ll_tx_cfg_ready,
  output logic [1023:0] ll_rx_data,
  output logic          ll_rx_valid,
  output logic [31:0]   ll_rx_flit_start,
  output logic          ll_rx_cfg,
  input  logic          scan_clk,
  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [31:0]   scan_in,
  output logic [31:0]   scan_out
);

  localparam int STAGES = 4;

  logic [63:0] early_data [16];
  logic [1:0]  early_hdr [16];
  logic        early_valid [16];
  logic        early_start [16];
  logic [63:0] late_data [STAGES][16];
  logic [1:0]  late_hdr [STAGES][16];
  logic        late_valid [STAGES][16];
  logic        late_start [STAGES][16];

  rugby_lphy u_design (
    `LATE_LANE_EARLY(0)
    `LATE_LANE_EARLY(1)
    `LATE_LANE_EARLY(2)
    `LATE_LANE_EARLY(3)
    `LATE_LANE_EARLY(4)
    `LATE_LANE_EARLY(5)
    `LATE_LANE_EARLY(6)
    `LATE_LANE_EARLY(7)
    `LATE_LANE_EARLY(8)
    `LATE_LANE_EARLY(9)
    `LATE_LANE_EARLY(10)
    `LATE_LANE_EARLY(11)
    `LATE_LANE_EARLY(12)
    `LATE_LANE_EARLY(13)
    `LATE_LANE_EARLY(14)
    `LATE_LANE_EARLY(15)
    .*
  );

  always_ff @(posedge core_clk) begin
    late_data[0] <= early_data;
    late_hdr[0] <= early_hdr;
    late_valid[0] <= early_valid;
    late_start[0] <= early_start;
    for (int stage = 1; stage < STAGES; stage++) begin
      late_data[stage] <= late_data[stage - 1];
      late_hdr[stage] <= late_hdr[stage - 1];
      late_valid[stage] <= late_valid[stage - 1];
      late_start[stage] <= late_start[stage - 1];
    end
  end

  `LATE_LANE_OUTPUTS(0)
  `LATE_LANE_OUTPUTS(1)
  `LATE_LANE_OUTPUTS(2)
  `LATE_LANE_OUTPUTS(3)
  `LATE_LANE_OUTPUTS(4)
  `LATE_LANE_OUTPUTS(5)
  `LATE_LANE_OUTPUTS(6)
  `LATE_LANE_OUTPUTS(7)
  `LATE_LANE_OUTPUTS(8)
  `LATE_LANE_OUTPUTS(9)
  `LATE_LANE_OUTPUTS(10)
  `LATE_LANE_OUTPUTS(11)
  `LATE_LANE_OUTPUTS(12)
  `LATE_LANE_OUTPUTS(13)
  `LATE_LANE_OUTPUTS(14)
  `LATE_LANE_OUTPUTS(15)

endmodule
