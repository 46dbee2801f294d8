// Transmit scheduler: decides one cycle ahead what every active lane carries in each core_clk cycle.
// Lane words come in blocks of two: data, SKP, EIEOS or SDS, with idle cycles between words at 32 GT/s. After core
// reset, RETRAIN and a change of WIDTH, REVERSE, RATE or SCRAMBLE the next block is an EIEOS, whose start also takes
// the new settings, then an SDS; an SKP ordered set follows every SKP_INTERVAL data blocks. ll_tx_ready is high for
// slots that need a beat, and ll_tx_cfg_ready whenever it is low, no read is pending and the core is out of reset.
module lphy_transmit_scheduler
  import lphy_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  // Settings as they hold from the next edge on
  input  logic        setting_width,
  input  logic        setting_reverse,
  input  logic        setting_rate,
  input  logic        setting_scramble,
  input  logic [11:0] skp_interval,
  input  logic        retrain,

  // Link layer
  input  logic        ll_tx_valid,
  input  logic        ll_tx_cfg,
  input  logic        ll_tx_write,
  input  logic        read_taken,
  input  logic        response_sent,
  output logic        ll_tx_ready,
  output logic        ll_tx_cfg_ready,

  // Slot of the current cycle
  output logic        slot_word,
  output logic [1:0]  slot_kind,
  output logic        slot_first,
  output logic        slot_upper,
  output logic        slot_width,
  output logic        slot_reverse,
  output logic        slot_rate,
  output logic        slot_scramble,
  output logic        event_missing
);

  localparam logic [1:0] SEQUENCE_DATA = 2'd0;
  localparam logic [1:0] SEQUENCE_EIEOS = 2'd1;
  localparam logic [1:0] SEQUENCE_SDS = 2'd2;

  logic [6:0]  pace;
  logic        block_open;
  logic [1:0]  sequence_state;
  logic        train_pending;
  logic [11:0] data_blocks;
  logic [11:0] interval;
  logic        train_request;
  logic        train_start;
  logic        width_next;
  logic        reverse_next;
  logic        rate_next;
  logic        scramble_next;
  logic [1:0]  sequence_start;
  logic [1:0]  sequence_next;
  logic        word_next;
  logic        block_next;
  logic [1:0]  kind_next;
  logic [11:0] data_blocks_next;
  logic        interval_load;
  logic        ready_next;
  logic        upper_next;
  logic        config_offer;
  logic        read_held;
  logic        config_free;
  logic        config_idle;
  logic        read_pending;

  // Training takes the settings at a block boundary
  assign train_request = train_pending || retrain;
  assign train_start = !block_open && train_request;
  assign width_next = train_start ? setting_width : slot_width;
  assign reverse_next = train_start ? setting_reverse : slot_reverse;
  assign rate_next = train_start ? setting_rate : slot_rate;
  assign scramble_next = train_start ? setting_scramble : slot_scramble;
  assign sequence_start = train_start ? SEQUENCE_EIEOS : sequence_state;

  // 32 GT/s pacing: cycle c carries a word when (32 c mod 65) < 32, and pace holds that value for the next cycle
  assign word_next = !rate_next || pace < 7'd32;
  assign block_next = word_next && !block_open;

  // Kind of the next block
  always_comb begin
    kind_next = slot_kind;
    sequence_next = sequence_start;
    data_blocks_next = data_blocks;
    interval_load = 1'b0;
    if (block_next) begin
      case (sequence_start)
        SEQUENCE_EIEOS: begin
          kind_next = OS_EIEOS;
          sequence_next = SEQUENCE_SDS;
        end
        SEQUENCE_SDS: begin
          kind_next = OS_SDS;
          sequence_next = SEQUENCE_DATA;
          data_blocks_next = 12'd0;
          interval_load = 1'b1;
        end
        default: begin
          if (data_blocks >= interval) begin
            kind_next = OS_SKP;
            data_blocks_next = 12'd0;
            interval_load = 1'b1;
          end else begin
            kind_next = OS_DATA;
            data_blocks_next = data_blocks + 12'd1;
          end
        end
      endcase
    end
  end

  // x16 takes a beat for each data word, x8 one for each data block, split over its two words.
  assign ready_next = word_next && kind_next == OS_DATA && (!width_next || block_next);
  assign upper_next = word_next && kind_next == OS_DATA && width_next && !block_next;

  // One read outstanding: from its acceptance until its response has been on ll_rx
  // ll_tx_write enters above lane 0, about 700 um from the ready register under its pin here, with 470 ps left of
  // the cycle. Only ll_tx_cfg_ready takes it from the pin, in its final gate, and only for the cycle after the read;
  // from then on the read is known from the input register (read_taken) and kept in read_pending.
  assign config_offer = ll_tx_valid && ll_tx_cfg && ll_tx_cfg_ready;
  assign read_held = (read_pending && !response_sent) || read_taken;
  assign config_free = !ready_next && !read_held;
  assign config_idle = config_free && !config_offer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pace <= 7'd0;
      block_open <= 1'b0;
      sequence_state <= SEQUENCE_DATA;
      train_pending <= 1'b1;
      data_blocks <= 12'd0;
      interval <= 12'd370;
      slot_word <= 1'b0;
      slot_kind <= OS_DATA;
      slot_first <= 1'b0;
      slot_upper <= 1'b0;
      slot_width <= 1'b0;
      slot_reverse <= 1'b0;
      slot_rate <= 1'b0;
      slot_scramble <= 1'b1;
      read_pending <= 1'b0;
      event_missing <= 1'b0;
    end else begin
      pace <= (pace >= 7'd33) ? pace - 7'd33 : pace + 7'd32;
      if (word_next) begin
        block_open <= !block_open;
      end
      sequence_state <= sequence_next;
      train_pending <= train_request && !train_start;
      data_blocks <= data_blocks_next;
      if (interval_load) begin
        interval <= (skp_interval < 12'd32) ? 12'd32 : skp_interval;
      end
      slot_word <= word_next;
      slot_kind <= kind_next;
      slot_first <= block_next;
      slot_upper <= upper_next;
      slot_width <= width_next;
      slot_reverse <= reverse_next;
      slot_rate <= rate_next;
      slot_scramble <= scramble_next;
      read_pending <= read_held;
      event_missing <= ll_tx_ready && !(ll_tx_valid && !ll_tx_cfg);
    end
  end

  // Ready registers
  // These also take the reset synchronizer's own output, so that they are low from the first edge of a core reset,
  // one edge before the rest of the top.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      ll_tx_ready <= 1'b0;
      ll_tx_cfg_ready <= 1'b0;
    end else begin
      ll_tx_ready <= ready_next;
      ll_tx_cfg_ready <= config_idle || (config_free && ll_tx_write);
    end
  end

endmodule
