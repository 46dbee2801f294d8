// Configuration registers, written and read by configuration beats on ll_tx.
// A beat accepted at one edge sits in the low word of the transmit input register for a cycle, and a write takes
// effect at the next edge. A read passes three register stages and waits as a response until the receive port sends
// it. A write that changes CTRL or LANE_DISABLE is decoded from the input register in the cycle before it takes
// effect, so that transmit retrains and receive drops its beats from that edge on. Nothing here reads the ll_tx
// pins, which sit far from this logic at the west end.
module lphy_config (
  input  logic              clk,
  input  logic              rst_n,

  // Link layer, at the pins and in the input register; a beat leaves bits 62:44 unused
  input  logic              ll_tx_valid,
  input  logic              ll_tx_cfg,
  input  logic              ll_tx_cfg_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]       input_word,
  /* verilator lint_on UNUSEDSIGNAL */

  // Events and status
  input  logic              event_missing,
  input  logic              event_deskew,
  input  logic              event_realign,
  input  logic [15:0]       lane_overflow,
  input  logic [15:0]       lane_underflow,
  input  logic [15:0]       lane_up,
  input  logic              aligned,
  input  logic [6:0]        skew_read,
  output logic [3:0]        read_lane,

  // A read in the input register
  output logic              read_taken,

  // Settings
  output logic              ctrl_width,
  output logic              ctrl_reverse,
  output logic              ctrl_rate,
  output logic              ctrl_scramble,
  output logic              setting_width,
  output logic              setting_reverse,
  output logic              setting_rate,
  output logic              setting_scramble,
  output logic [11:0]       skp_interval,
  output logic [15:0]       lane_disable,
  output logic [15:0][22:0] seed,
  output logic              retrain,
  output logic              drop,

  // Read response
  input  logic              response_sent,
  output logic              response_load,
  output logic              response_valid,
  output logic [48:0]       response_bits
);

  import lphy_pkg::default_seed;

  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_SKP_INTERVAL = 12'h001;
  localparam logic [11:0] ADDRESS_LANE_DISABLE = 12'h002;
  localparam logic [11:0] ADDRESS_STATUS = 12'h003;
  localparam logic [11:0] ADDRESS_EB_OVERFLOW = 12'h004;
  localparam logic [11:0] ADDRESS_EB_UNDERFLOW = 12'h005;
  localparam logic [11:0] ADDRESS_LANE_STATUS = 12'h006;
  localparam logic [11:0] ADDRESS_MISSING = 12'h007;

  logic        beat_taken;
  logic        beat_write;
  logic [11:0] beat_address;
  logic [22:0] beat_data;
  logic        write_ctrl;
  logic        write_skp_interval;
  logic        write_lane_disable;
  logic        write_status;
  logic        write_eb_overflow;
  logic        write_eb_underflow;
  logic        write_missing;
  logic        write_seed;
  logic [3:0]  ctrl;
  logic [3:0]  ctrl_after;
  logic [15:0] lane_disable_after;
  logic [3:0]  ctrl_copy;
  logic [15:0] lane_disable_copy;
  logic        ctrl_differs;
  logic        disable_differs;
  logic [2:0]  status;
  logic [15:0] eb_overflow;
  logic [15:0] eb_underflow;
  logic [15:0] missing;
  logic        missing_full;
  logic [15:0] overflow_seen;
  logic [15:0] underflow_seen;
  logic [15:0] up_seen;
  logic        aligned_seen;
  logic        read_first;
  logic [11:0] address_first;
  logic        read_second;
  logic [11:0] address_second;
  logic [31:0] value_register;
  logic [22:0] value_seed;
  logic [31:0] value;
  logic        value_known;

  // Beat in the input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_taken <= 1'b0;
    end else begin
      beat_taken <= ll_tx_valid && ll_tx_cfg && ll_tx_cfg_ready;
    end
  end

  assign beat_write = input_word[63];
  assign beat_address = input_word[43:32];
  assign beat_data = input_word[22:0];
  assign read_lane = beat_address[3:0];
  assign read_taken = beat_taken && !beat_write;

  assign write_ctrl = beat_taken && beat_write && beat_address == ADDRESS_CTRL;
  assign write_skp_interval = beat_taken && beat_write && beat_address == ADDRESS_SKP_INTERVAL;
  assign write_lane_disable = beat_taken && beat_write && beat_address == ADDRESS_LANE_DISABLE;
  assign write_status = beat_taken && beat_write && beat_address == ADDRESS_STATUS;
  assign write_eb_overflow = beat_taken && beat_write && beat_address == ADDRESS_EB_OVERFLOW;
  assign write_eb_underflow = beat_taken && beat_write && beat_address == ADDRESS_EB_UNDERFLOW;
  assign write_missing = beat_taken && beat_write && beat_address == ADDRESS_MISSING;
  assign write_seed = beat_taken && beat_write && beat_address[11:4] == 8'h01;

  // Values from the next edge on
  assign ctrl_after = write_ctrl ? beat_data[3:0] : ctrl;
  assign lane_disable_after = write_lane_disable ? beat_data[15:0] : lane_disable;

  assign setting_width = ctrl_after[0];
  assign setting_reverse = ctrl_after[1];
  assign setting_rate = ctrl_after[2];
  assign setting_scramble = ctrl_after[3];

  // Changes that retrain transmit and drop receive alignment, in the cycle before the write takes effect
  // The input register sits under its pins at the west end, so the beat is compared there, against copies of CTRL
  // and LANE_DISABLE kept beside it, and only the two results cross to the middle of the die.
  assign ctrl_differs = beat_write && beat_address == ADDRESS_CTRL && (beat_data[8] || beat_data[3:0] != ctrl_copy);
  assign disable_differs = beat_write && beat_address == ADDRESS_LANE_DISABLE && beat_data[15:0] != lane_disable_copy;
  assign retrain = beat_taken && ctrl_differs;
  assign drop = beat_taken && (ctrl_differs || disable_differs);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_copy <= 4'b1000;
      lane_disable_copy <= 16'd0;
    end else begin
      if (write_ctrl) begin
        ctrl_copy <= beat_data[3:0];
      end
      if (write_lane_disable) begin
        lane_disable_copy <= beat_data[15:0];
      end
    end
  end

  // Read-write registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl <= 4'b1000;
      skp_interval <= 12'd370;
      lane_disable <= 16'd0;
    end else begin
      ctrl <= ctrl_after;
      if (write_skp_interval) begin
        skp_interval <= beat_data[11:0];
      end
      lane_disable <= lane_disable_after;
    end
  end

  assign ctrl_width = ctrl[0];
  assign ctrl_reverse = ctrl[1];
  assign ctrl_rate = ctrl[2];
  assign ctrl_scramble = ctrl[3];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 16; lane++) begin
      if (!rst_n) begin
        seed[lane] <= default_seed(4'(lane));
      end else if (write_seed && beat_address[3:0] == 4'(lane)) begin
        seed[lane] <= beat_data[22:0];
      end
    end
  end

  // Lane events, two stages from the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_seen <= 16'd0;
      underflow_seen <= 16'd0;
      up_seen <= 16'd0;
      aligned_seen <= 1'b0;
    end else begin
      overflow_seen <= lane_overflow;
      underflow_seen <= lane_underflow & {16{aligned}};
      up_seen <= lane_up;
      aligned_seen <= aligned;
    end
  end

  // Status, W1C: an event in the cycle of the write keeps its bit set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= 3'd0;
      eb_overflow <= 16'd0;
      eb_underflow <= 16'd0;
    end else begin
      status <= (status & ~({3{write_status}} & beat_data[2:0])) | {event_realign, event_missing, event_deskew};
      eb_overflow <= (eb_overflow & ~({16{write_eb_overflow}} & beat_data[15:0])) | overflow_seen;
      eb_underflow <= (eb_underflow & ~({16{write_eb_underflow}} & beat_data[15:0])) | underflow_seen;
    end
  end

  // Missing beats, saturating; a write clears the count, and a missing beat in the same cycle counts as the first.
  // The saturation is kept in a flag of its own, beside the incrementer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      missing <= 16'd0;
      missing_full <= 1'b0;
    end else if (write_missing) begin
      missing <= {15'd0, event_missing};
      missing_full <= 1'b0;
    end else if (event_missing && !missing_full) begin
      missing <= missing + 16'd1;
      missing_full <= missing == 16'hFFFE;
    end
  end

  // Read, first stage: the address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_first <= 1'b0;
    end else begin
      read_first <= read_taken;
    end
    address_first <= beat_address;
  end


  // Read, second stage: the register, seed and skew groups
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_second <= 1'b0;
    end else begin
      read_second <= read_first;
    end
    address_second <= address_first;
    value_seed <= seed[address_first[3:0]];
    case (address_first[2:0])
      ADDRESS_CTRL[2:0]: value_register <= {28'd0, ctrl};
      ADDRESS_SKP_INTERVAL[2:0]: value_register <= {20'd0, skp_interval};
      ADDRESS_LANE_DISABLE[2:0]: value_register <= {16'd0, lane_disable};
      ADDRESS_STATUS[2:0]: value_register <= {29'd0, status};
      ADDRESS_EB_OVERFLOW[2:0]: value_register <= {16'd0, eb_overflow};
      ADDRESS_EB_UNDERFLOW[2:0]: value_register <= {16'd0, eb_underflow};
      ADDRESS_LANE_STATUS[2:0]: value_register <= {15'd0, aligned_seen, up_seen};
      default: value_register <= {16'd0, missing};
    endcase
  end

  // Read, third stage: the response
  always_comb begin
    value_known = 1'b1;
    case (address_second[11:4])
      8'h00: begin
        value_known = address_second[3] == 1'b0;
        value = value_known ? value_register : 32'd0;
      end
      8'h01: value = {9'd0, value_seed};
      8'h02: value = {25'd0, skew_read};
      default: begin
        value_known = 1'b0;
        value = 32'd0;
      end
    endcase
  end

  assign response_load = read_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_bits <= 49'd0;
    end else if (read_second) begin
      response_valid <= 1'b1;
      response_bits <= {!value_known, 4'd0, address_second, value};
    end else if (response_sent) begin
      response_valid <= 1'b0;
    end
  end

endmodule
