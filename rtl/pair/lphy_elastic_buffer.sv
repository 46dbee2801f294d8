// Elastic buffer from a lane's rx_clk into core_clk, with flop entries behind clock gates.
// The write side stores each word that it is given, and the read side takes one a cycle while the buffer is not empty and not held.
// Both pointers count over the middle 2 * DEPTH codes of a 6-bit Gray sequence, so every step, the wrap included, changes one bit.
// After a reset or disable of either side the write side stops, the read side loads the synchronized write pointer, and writing resumes only on the read side's grant.
module lphy_elastic_buffer
  import lphy_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_enabled,
  input  logic        lane_up,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic [1:0]  in_marker,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        scan_en,
  input  logic        hold,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [1:0]  out_marker,
  output logic        out_up,
  output logic        out_ready,
  output logic        out_overflow,
  output logic        out_underflow
);

  localparam int WORD_WIDTH = 66;
  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam logic [5:0] POINTER_FIRST = 6'(32 - DEPTH);
  localparam logic [5:0] POINTER_LAST = 6'(31 + DEPTH);
  localparam logic [5:0] POINTER_SPAN = 6'(DEPTH);
  localparam logic [INDEX_WIDTH-1:0] INDEX_LAST = INDEX_WIDTH'(DEPTH - 1);

  function automatic logic [5:0] gray_of(input logic [5:0] count);
    return count ^ (count >> 1);
  endfunction

  function automatic logic [5:0] count_of(input logic [5:0] gray);
    logic [5:0] count;
    count[5] = gray[5];
    for (int position = 4; position >= 0; position--) begin
      count[position] = count[position + 1] ^ gray[position];
    end
    return count;
  endfunction

  function automatic logic [5:0] pointer_step(input logic [5:0] pointer);
    return (pointer == POINTER_LAST) ? POINTER_FIRST : pointer + 6'd1;
  endfunction

  function automatic logic [INDEX_WIDTH-1:0] index_step(input logic [INDEX_WIDTH-1:0] index);
    return (index == INDEX_LAST) ? '0 : index + 1'b1;
  endfunction

  // The code DEPTH steps away, where the read pointer stands when the buffer is full
  function automatic logic [5:0] pointer_opposite(input logic [5:0] pointer);
    return (pointer >= POINTER_FIRST + POINTER_SPAN) ? pointer - POINTER_SPAN : pointer + POINTER_SPAN;
  endfunction

  // Entry of a pointer: its offset from the first code, modulo DEPTH
  function automatic logic [INDEX_WIDTH-1:0] index_of(input logic [5:0] pointer);
    logic [5:0] offset;
    offset = pointer - POINTER_FIRST;
    if (offset >= POINTER_SPAN) begin
      offset = offset - POINTER_SPAN;
    end
    return offset[INDEX_WIDTH-1:0];
  endfunction

  logic                                 write_open;
  logic                                 write_running;
  logic                                 write_clear;
  logic [5:0]                           write_pointer;
  logic [5:0]                           write_gray;
  logic [5:0]                           write_opposite_gray;
  logic [INDEX_WIDTH-1:0]               write_index;
  logic [5:0]                           read_gray_at_write;
  logic                                 write_full;
  logic                                 write_accept;
  logic                                 write_drop;
  logic                                 grant_at_write;
  logic [DEPTH-1:0]                     write_select;
  logic [DEPTH-1:0][WORD_WIDTH-1:0]     entry_words;
  logic [5:0]                           write_gray_at_read;
  logic                                 open_at_read;
  logic                                 running_at_read;
  logic                                 read_grant;
  logic                                 read_settled;
  logic                                 read_load;
  logic                                 read_live;
  logic                                 read_empty;
  logic                                 read_take;
  logic [5:0]                           read_pointer;
  logic [5:0]                           read_gray;
  logic [INDEX_WIDTH-1:0]               read_index;
  logic [WORD_WIDTH-1:0]                read_word;
  logic                                 read_data_clk;

  // Write side handshake
  // write_open tells the read side that the write pointer is settled; write_running allows writes.
  always_ff @(posedge write_clk) begin
    if (!write_rst_n || !write_enabled) begin
      write_open <= 1'b0;
      write_running <= 1'b0;
    end else if (!write_open) begin
      write_open <= !grant_at_write;
    end else begin
      write_running <= grant_at_write;
    end
  end

  // The pointer is cleared only once the read side has withdrawn its grant, so that it never jumps under a reading side.
  assign write_clear = !write_open && !grant_at_write;

  // Full when the synchronized read pointer stands DEPTH steps from the write pointer
  assign write_full = read_gray_at_write == write_opposite_gray;
  assign write_accept = in_valid && write_running && !write_full;
  assign write_drop = in_valid && write_running && write_full;

  // Write pointer
  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer <= POINTER_FIRST;
      write_gray <= gray_of(POINTER_FIRST);
      write_opposite_gray <= gray_of(pointer_opposite(POINTER_FIRST));
      write_index <= '0;
    end else if (write_accept) begin
      write_pointer <= pointer_step(write_pointer);
      write_gray <= gray_of(pointer_step(write_pointer));
      write_opposite_gray <= gray_of(pointer_opposite(pointer_step(write_pointer)));
      write_index <= index_step(write_index);
    end
  end

  // Entries
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      write_select[entry] = write_accept && write_index == INDEX_WIDTH'(entry);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                  entry_clk;
    logic [WORD_WIDTH-1:0] word;

    lphy_clock_gate u_gate (
      .clk(write_clk),
      .enable(write_select[entry]),
      .scan_en(scan_en),
      .clk_gated(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {in_marker, in_data};
    end

    assign entry_words[entry] = word;
  end

  // Crossings
  lphy_synchronizer #(
    .WIDTH(6)
  ) u_write_gray_sync (
    .clk(read_clk),
    .data_in(write_gray),
    .data_out(write_gray_at_read)
  );

  lphy_synchronizer u_write_open_sync (
    .clk(read_clk),
    .data_in(write_open),
    .data_out(open_at_read)
  );

  lphy_synchronizer u_write_running_sync (
    .clk(read_clk),
    .data_in(write_running),
    .data_out(running_at_read)
  );

  lphy_synchronizer u_lane_up_sync (
    .clk(read_clk),
    .data_in(lane_up),
    .data_out(out_up)
  );

  lphy_synchronizer #(
    .WIDTH(6)
  ) u_read_gray_sync (
    .clk(write_clk),
    .data_in(read_gray),
    .data_out(read_gray_at_write)
  );

  lphy_synchronizer u_grant_sync (
    .clk(write_clk),
    .data_in(read_grant),
    .data_out(grant_at_write)
  );

  lphy_event_crossing u_overflow (
    .source_clk(write_clk),
    .source_rst_n(write_rst_n),
    .source_event(write_drop),
    .target_clk(read_clk),
    .target_rst_n(read_rst_n),
    .target_pulse(out_overflow)
  );

  // Read side handshake
  // The pointer is loaded one cycle after the write side is seen open and stopped. Its bits may arrive one cycle
  // after the flags that name them, since each synchronizer settles on its own.
  assign read_load = read_rst_n && open_at_read && !read_grant && read_settled && !running_at_read;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n || !open_at_read) begin
      read_grant <= 1'b0;
      read_settled <= 1'b0;
    end else if (!read_grant) begin
      read_settled <= !running_at_read;
      read_grant <= read_load;
    end
  end

  assign read_live = read_grant && open_at_read && running_at_read;
  assign read_empty = read_gray == write_gray_at_read;
  assign read_take = read_live && !read_empty && !hold;

  // Read pointer
  always_ff @(posedge read_clk) begin
    if (read_load) begin
      read_pointer <= count_of(write_gray_at_read);
      read_gray <= write_gray_at_read;
      read_index <= index_of(count_of(write_gray_at_read));
    end else if (read_take) begin
      read_pointer <= pointer_step(read_pointer);
      read_gray <= gray_of(pointer_step(read_pointer));
      read_index <= index_step(read_index);
    end
  end

  // Read registers
  // An index past the last entry, which no reset state reaches, reads zeros.
  always_comb begin
    read_word = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_index == INDEX_WIDTH'(entry)) begin
        read_word = entry_words[entry];
      end
    end
  end

  lphy_clock_gate u_read_gate (
    .clk(read_clk),
    .enable(read_take),
    .scan_en(scan_en),
    .clk_gated(read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    out_data <= read_word[63:0];
  end

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      out_valid <= 1'b0;
      out_marker <= MARKER_NONE;
      out_ready <= 1'b0;
      out_underflow <= 1'b0;
    end else begin
      out_valid <= read_take;
      out_marker <= read_take ? read_word[65:64] : MARKER_NONE;
      out_ready <= read_live;
      out_underflow <= out_up && !hold && (read_empty || !read_live);
    end
  end

endmodule
