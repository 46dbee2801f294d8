// Late settling of the elastic buffers' write-pointer synchronizers, for the settling simulation only
`timescale 1ns/1fs

package settling_count_pkg;
  int buffers;
  longint late_bits;
endpackage

// Bound into every elastic buffer. A bit of the write pointer that changes at the synchronizer's output is shown
// one read_clk cycle late, while the flag synchronizers keep their two cycles. A real two-flop synchronizer can
// resolve a changing input a cycle late, and each chain does so on its own.
module settling_late_pointer (
  input logic       clk,
  input logic [5:0] stage_first
);
  import settling_count_pkg::*;

  logic [5:0] settled;
  logic [5:0] shown;

  initial begin
    buffers++;
    force u_write_gray_sync.data_out = shown;
  end

  // The value that the second flop takes at this edge is the first flop's before it.
  // A known bit that changes is held at its old value for this cycle, but never for two.
  // The shown value changes in the nonblocking region, as a flop's output does, so that no
  // register that samples it at this edge sees the new value.
  always @(posedge clk) begin
    for (int b = 0; b < 6; b++) begin
      if (!$isunknown({stage_first[b], settled[b]}) && stage_first[b] != settled[b] && shown[b] === settled[b]) begin
        late_bits++;
      end else begin
        shown[b] <= stage_first[b];
      end
    end
    settled = stage_first;
  end

endmodule

module settling_report;
  import settling_count_pkg::*;

  final
    $display("SETTLING %0d write-pointer synchronizers, %0d changed bits held one cycle", buffers, late_bits);

endmodule

bind lphy_elastic_buffer settling_late_pointer u_settling (
  .clk(read_clk),
  .stage_first(u_write_gray_sync.stage_first)
);

bind tb_rugby_lphy settling_report u_settling_report ();
