// Simulation model of the 64 x 64 two-clock register-file macro, with the pins of its LEF and Liberty views
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];

  // Write, bit by bit under the mask
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Registered read
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // The macro gives no defined result for a read and a write of one address at one edge. The check samples
  // at rclk, so it holds for a design that runs both clocks from one source. It starts after the first edge
  // with both ports idle, because before reset has acted the enables come from flops in any state.
  logic checking;

  initial checking = 1'b0;

  always_ff @(posedge rclk) begin
    if (!ren_in && !wen_in) begin
      checking <= 1'b1;
    end
    if (checking && ren_in && wen_in && raddr_in == waddr_in) begin
      $error("fakeregfile_64x64: read and write of address %0d at one edge", raddr_in);
    end
  end

endmodule
