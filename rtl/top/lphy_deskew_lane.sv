// Write side and pointers of one lane's deskew buffer.
// Each word from the partition is registered and written into the lane's SRAM one cycle later, while its marker flag
// goes straight into a flop beside the SRAM, so that the SRAM's 64 bits carry data alone. The read pointer advances
// on the lockstep steps of the deskew control, except a step at which the control asks the lanes at a marker to wait
// there, and on the lane's own discards while the control asks it to skip to its latest SDS marker or to its next
// marker. The lane reports how many words it holds and which of the next four carry
// a marker or its latest SDS marker. The hold to the elastic buffer keeps the SRAM from ever holding more than 63
// words.
module lphy_deskew_lane
  import lphy_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Partition
  input  logic [63:0] rx_data,
  input  logic        rx_valid,
  input  logic [1:0]  rx_marker,
  input  logic        rx_up,
  input  logic        rx_overflow,
  input  logic        rx_underflow,
  input  logic        rx_out_of_reset,
  output logic        rx_hold,

  // Deskew control
  input  logic        active,
  input  logic        step,
  input  logic        skip_to_sds,
  input  logic        skip_to_marker,
  input  logic        hold_at_marker,
  input  logic        forget,
  output logic [4:0]  status_words,
  output logic [4:0]  status_marker,
  output logic [3:0]  status_sds,
  output logic        status_sds_arrived,
  output logic        status_up,
  output logic        event_overflow,
  output logic        event_underflow,

  // SRAM
  output logic        ram_write_enable,
  output logic [5:0]  ram_write_address,
  output logic [63:0] ram_write_data,
  output logic        ram_read_enable,
  output logic [5:0]  ram_read_address
);

  logic        step_taken;
  logic        hold_taken;
  logic        sds_skip_taken;
  logic        marker_skip_taken;
  logic        forget_taken;
  logic        discard;
  logic        flush;
  logic        advance;
  logic        capture;
  logic        capture_sds;
  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic [5:0]  write_next;
  logic [5:0]  read_stepped;
  logic [5:0]  read_next;
  logic [63:0] flags;
  logic [5:0]  sds_address;
  logic        sds_valid;
  logic [5:0]  sds_address_next;
  logic        sds_valid_next;
  logic        sds_consumed;
  logic [5:0]  held_now;
  logic [5:0]  held_next;
  logic [6:0]  hold_now;
  logic [6:0]  hold_next;
  logic        hold_full;
  logic [5:0]  count_reaches;
  logic [5:0]  sds_distance;
  logic [4:0]  sds_at;
  logic        sds_live;
  logic [5:0]  window_pointer;
  logic [3:0]  capture_pair;
  logic [4:0]  window_pair;
  logic [127:0] flags_twice;
  logic [7:0]  window_stored;
  logic [7:0]  window;
  logic [4:0]  window_held;
  logic [4:0]  window_moved;

  // Commands from the deskew control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_taken <= 1'b0;
      hold_taken <= 1'b0;
      sds_skip_taken <= 1'b0;
      marker_skip_taken <= 1'b0;
      forget_taken <= 1'b0;
    end else begin
      step_taken <= step && active;
      hold_taken <= hold_at_marker;
      sds_skip_taken <= skip_to_sds;
      marker_skip_taken <= skip_to_marker;
      forget_taken <= forget;
    end
  end

  // Words of a lane outside the active set are dropped, and its buffer is kept empty.
  assign capture = rx_valid && active;
  assign capture_sds = capture && rx_marker == MARKER_SDS;
  assign write_next = write_pointer + {5'd0, capture};
  assign read_stepped = read_pointer + {5'd0, advance};
  assign read_next = (active && !flush) ? read_stepped : write_pointer;

  // Marker flags
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 64; entry++) begin
      if (capture && write_pointer == 6'(entry)) begin
        flags[entry] <= rx_marker != MARKER_NONE;
      end
    end
  end

  // Latest SDS marker; an older one left in the buffer counts as a plain marker
  // The marker is dropped once the lane has gone down or into reset, since it belongs to the training before.
  assign sds_consumed = advance && sds_valid && read_pointer == sds_address;

  always_comb begin
    sds_address_next = sds_address;
    sds_valid_next = sds_valid;
    if (capture_sds) begin
      sds_address_next = write_pointer;
      sds_valid_next = 1'b1;
    end else if (forget_taken || sds_consumed || !active || !status_up) begin
      sds_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      window_pointer <= 6'd0;
      sds_valid <= 1'b0;
    end else begin
      write_pointer <= write_next;
      read_pointer <= read_next;
      window_pointer <= read_next;
      sds_valid <= sds_valid_next;
    end
    sds_address <= sds_address_next;
  end

  // SRAM write, one cycle behind the pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_write_enable <= 1'b0;
    end else begin
      ram_write_enable <= capture;
    end
    ram_write_address <= write_pointer;
    ram_write_data <= rx_data;
  end

  assign ram_read_enable = step_taken;
  assign ram_read_address = read_pointer;

  // Status after this cycle's capture and step or discard
  // The window of flags is read through a copy of the read pointer, from the even entry below it, with the word
  // captured now put in beside them. Counts, distances and the window are taken from the read pointer as it stands,
  // and this cycle's advance, which comes last, only chooses between neighbouring results. The capture, which comes
  // late from the partition's output register, likewise only chooses between counts taken with and without it. The
  // control has three steps in flight when it reads this status, and looks one word further for a realignment, so
  // the window is five words long.
  assign held_now = write_pointer - read_pointer;
  assign held_next = held_now + 6'd1;
  assign sds_distance = sds_address - read_pointer;
  assign sds_live = capture_sds || (sds_valid && !forget_taken && active);
  assign window_pair = window_pointer[5:1];
  assign flags_twice = {flags, flags};
  assign window_stored = flags_twice[{1'b0, window_pair, 1'b0} +: 8];
  assign capture_pair[0] = capture && write_pointer[5:1] == window_pair;
  assign capture_pair[1] = capture && write_pointer[5:1] == window_pair + 5'd1;
  assign capture_pair[2] = capture && write_pointer[5:1] == window_pair + 5'd2;
  assign capture_pair[3] = capture && write_pointer[5:1] == window_pair + 5'd3;

  always_comb begin
    for (int reach = 0; reach < 6; reach++) begin
      count_reaches[reach] = capture ? held_next > 6'(reach) : held_now > 6'(reach);
    end
    for (int reach = 0; reach < 5; reach++) begin
      sds_at[reach] = capture_sds ? held_now == 6'(reach) : sds_distance == 6'(reach);
    end
  end

  // Discards
  // Under either skip the control sends no steps, and a lane discards one word a cycle until its head is the target.
  // The head's word, flag and SDS mark are position 0 of the status registered in the last cycle, which also tells
  // whether the lane waits at a step sent with hold_at_marker.
  assign discard = active && status_words[0]
                && ((sds_skip_taken && !status_sds[0]) || (marker_skip_taken && !status_marker[0]));
  assign advance = (step_taken && !(hold_taken && status_words[0] && status_marker[0])) || discard;

  // A lane that skips to its SDS marker without holding one empties its buffer at once, keeping only the word
  // captured now, which may carry the next SDS marker. Discarding one word a cycle would only keep pace with the
  // writes, and a buffer left near full would hold the elastic buffer until it drops that marker.
  assign flush = active && sds_skip_taken && !sds_valid;

  always_comb begin
    for (int offset = 0; offset < 8; offset++) begin
      if (capture_pair[offset / 2] && write_pointer[0] == offset[0]) begin
        window[offset] = rx_marker != MARKER_NONE;
      end else begin
        window[offset] = window_stored[offset];
      end
    end
  end

  assign window_held = window_pointer[0] ? window[5:1] : window[4:0];
  assign window_moved = window_pointer[0] ? window[6:2] : window[5:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_words <= 5'd0;
      status_sds <= 4'd0;
      status_sds_arrived <= 1'b0;
      status_up <= 1'b0;
    end else begin
      if (flush) begin
        status_words <= {4'd0, capture};
        status_sds <= {3'd0, capture_sds};
      end else begin
        status_words <= {5{active}} & (advance ? count_reaches[5:1] : count_reaches[4:0]);
        status_sds <= {4{sds_live}} & (advance ? sds_at[4:1] : sds_at[3:0]);
      end
      status_sds_arrived <= capture_sds;
      // rx_up cannot fall while rx_clk is stopped, so the receive reset itself also takes the lane down.
      status_up <= rx_up && rx_out_of_reset;
    end
    if (flush) begin
      status_marker <= {4'd0, capture && rx_marker != MARKER_NONE};
    end else begin
      status_marker <= advance ? window_moved : window_held;
    end
  end

  // Hold to the elastic buffer
  // From the buffer's read to the SRAM write a word passes the partition's output register and this lane's write
  // register, so three words can be in flight. The count after this cycle's capture and advance counts the SRAM and
  // both registers, but not the word that the buffer may read in this cycle while the hold is low. The buffer may read
  // in the next cycle only if that count + (hold low) + 1 <= 63, so the hold goes high at count + (hold low) >= 63.
  assign hold_now = {1'b0, held_now} + {6'd0, !rx_hold};
  assign hold_next = {1'b0, held_next} + {6'd0, !rx_hold};
  assign hold_full = capture ? (advance ? hold_next >= 7'd64 : hold_next >= 7'd63)
                             : (advance ? hold_now >= 7'd64 : hold_now >= 7'd63);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_hold <= 1'b0;
    end else begin
      rx_hold <= active && !flush && hold_full;
    end
  end

  // Buffer events toward the registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_overflow <= 1'b0;
      event_underflow <= 1'b0;
    end else begin
      event_overflow <= rx_overflow;
      event_underflow <= rx_underflow;
    end
  end

endmodule
