// Behavioral model of the two-clock 64x64 register file macro.
module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  logic [63:0] memory [0:63];

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // COLLISION CHECKS
  // Both clocks rise only on clk_core edges and stay high for half a period,
  // so the other clock being high at an edge means both sample at this edge.
  always @(posedge wclk) begin
    assert (!(rclk && ren_in && wen_in && raddr_in == waddr_in))
      else $error("fakeregfile_64x64: read and write of address %0d at one edge", waddr_in);
  end

  always @(posedge rclk) begin
    assert (!(wclk && ren_in && wen_in && raddr_in == waddr_in))
      else $error("fakeregfile_64x64: read and write of address %0d at one edge", raddr_in);
  end

endmodule
