// Known fault for the SRAM model's collision check: a read and a write of one address at
// one edge after ten idle edges, which the model must report
module sram_collision;

  logic        clock = 1'b0;
  logic        read_enable = 1'b0;
  logic        write_enable = 1'b0;
  logic [63:0] read_data;

  always #0.5 clock = !clock;

  fakeregfile_64x64 u_macro (
    .rclk(clock),
    .wclk(clock),
    .ren_in(read_enable),
    .wen_in(write_enable),
    .raddr_in(6'd21),
    .waddr_in(6'd21),
    .wdata_in(64'd0),
    .wmask_in({64{1'b1}}),
    .rdata_out(read_data)
  );

  initial begin
    repeat (10) @(negedge clock);
    read_enable = 1'b1;
    write_enable = 1'b1;
    @(negedge clock);
    read_enable = 1'b0;
    write_enable = 1'b0;
    repeat (2) @(negedge clock);
    $display("SRAM COLLISION not reported");
    $finish;
  end

endmodule
