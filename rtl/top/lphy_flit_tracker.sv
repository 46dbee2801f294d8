// Flit starts of each receive beat, counted from the first beat after alignment.
// At 64 GT/s a 256-byte flit is two beats. At 32 GT/s the beats carry packed 68-byte flits, 17 four-byte words each,
// so a 32-word beat holds one or two flit starts.
module lphy_flit_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat,
  input  logic        beat_first,
  input  logic        rate,
  output logic [31:0] flit_start
);

  logic       second_beat;
  logic [4:0] offset;
  logic       second_now;
  logic [4:0] offset_now;
  logic [4:0] start_index;

  // Offset: words of the current flit that earlier beats carried
  assign second_now = beat_first ? 1'b0 : second_beat;
  assign offset_now = beat_first ? 5'd0 : offset;
  assign start_index = (offset_now == 5'd0) ? 5'd0 : 5'd17 - offset_now;

  always_comb begin
    flit_start = 32'd0;
    if (!rate) begin
      flit_start[0] = !second_now;
    end else begin
      flit_start[start_index] = 1'b1;
      if (start_index <= 5'd14) begin
        flit_start[start_index + 5'd17] = 1'b1;
      end
    end
  end

  // A beat moves the offset on by 32 mod 17 = 15 words.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_beat <= 1'b0;
      offset <= 5'd0;
    end else if (beat) begin
      second_beat <= !second_now;
      offset <= (offset_now >= 5'd2) ? offset_now - 5'd2 : offset_now + 5'd15;
    end
  end

endmodule
