module fakeregfile_64x64 (
  output reg [64-1:0] rdata_out,
  input      [6-1:0] raddr_in,
  input               ren_in,
  input      [64-1:0] wdata_in,
  input      [6-1:0] waddr_in,
  input               wen_in,
  input      [64-1:0] wmask_in,
  input               rclk,
  input               wclk
);

  reg [64-1:0] mem [0:64-1];

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
