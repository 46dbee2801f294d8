// Deskew SRAM for the scan shift bench: pins only, read data held at 0
// The SRAMs are not scanned. In shift their enables and addresses follow whatever the
// chains carry, so the simulation model's read-write collision check would fire.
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

  assign rdata_out = '0;

endmodule
