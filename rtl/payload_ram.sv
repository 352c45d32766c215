// Payload RAM

module payload_ram (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        we,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata,
  input  logic        re,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata
);

  fakeregfile_32x46 u_macro (
    .rdata_out (rdata),
    .raddr_in  (raddr),
    .ren_in    (re),
    .wdata_in  (wdata),
    .waddr_in  (waddr),
    .wen_in    (we),
    .wmask_in  ({46{1'b1}}),
    .rclk      (rclk),
    .wclk      (wclk)
  );

endmodule
