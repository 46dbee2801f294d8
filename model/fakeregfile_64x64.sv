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
  // at rclk, so it holds for a design that runs both clocks from one source. Before reset has acted the enables
  // come from flops in any state, and the top's reset reaches the deskew lanes' enable flops one edge after its
  // synchronizer, so one idle edge proves nothing. The check starts after eight edges in a row with both ports
  // idle, which a core reset of its minimum length of 16 cycles gives.
  logic [3:0] idle_edges;

  initial idle_edges = 4'd0;

  always_ff @(posedge rclk) begin
    if (ren_in || wen_in) begin
      if (idle_edges < 4'd8) begin
        idle_edges <= 4'd0;
      end
    end else if (idle_edges < 4'd8) begin
      idle_edges <= idle_edges + 4'd1;
    end
    if (idle_edges == 4'd8 && ren_in && wen_in && raddr_in == waddr_in) begin
      $error("fakeregfile_64x64: read and write of address %0d at one edge", raddr_in);
    end
  end

endmodule
