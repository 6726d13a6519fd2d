// Simulation model of the fakeregfile_64x64 macro, written from its LEF and Liberty pins
module fakeregfile_64x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:63];

  // masked write, mask bit 1 writes the bit
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // rdata_out keeps its last value while ren_in is low
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  // The bitmap control never reads a row that is being marked, so a read and a
  // write of one row on the same edge is reported as an error. The read still
  // returns the old row. The check is armed at the first edge without a write,
  // which every reset gives, because before a synchronous reset acts the
  // enables follow whatever state the registers started in.
  reg armed = 1'b0;

  always @(posedge rclk) begin
    if (!wen_in) begin
      armed <= 1'b1;
    end
    if (armed && ren_in && wen_in && raddr_in == waddr_in) begin
      $error("fakeregfile_64x64: read and write of row %0d on the same edge", raddr_in);
    end
  end

endmodule
