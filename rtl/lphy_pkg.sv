// Lane words, word codes and scrambler functions of rugby-lphy
package lphy_pkg;

  // Ordered-set words
  localparam logic [63:0] SKP_WORD = 64'hAAAA_AAAA_AAAA_AAAA;
  localparam logic [63:0] EIEOS_WORD = 64'hFF00_FF00_FF00_FF00;
  localparam logic [63:0] SDS_WORD_FIRST = 64'h5555_5555_5555_55E1;
  localparam logic [63:0] SDS_WORD_SECOND = 64'h5555_5555_5555_5555;

  // Transmit word codes (tx_os)
  localparam logic [1:0] OS_DATA = 2'd0;
  localparam logic [1:0] OS_SKP = 2'd1;
  localparam logic [1:0] OS_EIEOS = 2'd2;
  localparam logic [1:0] OS_SDS = 2'd3;

  // Receive markers (rx_marker)
  localparam logic [1:0] MARKER_NONE = 2'd0;
  localparam logic [1:0] MARKER_SDS = 2'd1;
  localparam logic [1:0] MARKER_SKP = 2'd2;

  // Reset seed of a logical lane; lanes l and l + 8 share one
  function automatic logic [22:0] default_seed(input logic [3:0] lane);
    logic [22:0] seed;
    case (lane)
      4'd0, 4'd8: seed = 23'h1DBFBC;
      4'd1, 4'd9: seed = 23'h0607BB;
      4'd2, 4'd10: seed = 23'h1EC760;
      4'd3, 4'd11: seed = 23'h18C0DB;
      4'd4, 4'd12: seed = 23'h010F12;
      4'd5, 4'd13: seed = 23'h19CFC9;
      4'd6, 4'd14: seed = 23'h0277CE;
      default: seed = 23'h1BB807;
    endcase
    return seed;
  endfunction

  // The scrambler is linear, so both functions below are written as the XOR of what each state bit alone
  // gives. The per-bit images fold to constants, which leaves synthesis a shallow XOR tree in place of a chain
  // of 64 steps.

  // Scrambler state after the 64 steps of one data word
  function automatic logic [22:0] scrambler_advance(input logic [22:0] state);
    logic [22:0] next;
    logic [22:0] image;
    logic feedback;
    next = 23'd0;
    for (int position = 0; position < 23; position++) begin
      image = 23'd1 << position;
      for (int step = 0; step < 64; step++) begin
        feedback = image[22] ^ image[20] ^ image[17] ^ image[14] ^ image[6] ^ image[1];
        image = {image[21:0], feedback};
      end
      next = next ^ (image & {23{state[position]}});
    end
    return next;
  endfunction

  // Bits XORed onto a data word: bit k is s[22] after k steps
  function automatic logic [63:0] scrambler_mask(input logic [22:0] state);
    logic [63:0] mask;
    logic [63:0] image;
    logic [22:0] unit;
    logic feedback;
    mask = 64'd0;
    for (int position = 0; position < 23; position++) begin
      unit = 23'd1 << position;
      for (int step = 0; step < 64; step++) begin
        image[step] = unit[22];
        feedback = unit[22] ^ unit[20] ^ unit[17] ^ unit[14] ^ unit[6] ^ unit[1];
        unit = {unit[21:0], feedback};
      end
      mask = mask ^ (image & {64{state[position]}});
    end
    return mask;
  endfunction

endpackage
