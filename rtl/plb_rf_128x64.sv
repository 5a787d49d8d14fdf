// Two-port 128x64 register file with bit write mask and the BIST multiplexer.
module plb_rf_128x64 (
  input  logic        clk,
  input  logic        bist_sel,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wbit
);

  logic        bist_low;
  logic        ram_ren;
  logic        ram_wen;
  logic [6:0]  ram_raddr;
  logic [6:0]  ram_waddr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_wmask;

  // BIST MULTIPLEXER
  // The BIST steps over 256 words, so the upper half is left alone.
  assign bist_low = bist_ce && !bist_addr[7];
  assign ram_ren = bist_sel ? bist_low && !bist_we : ren;
  assign ram_wen = bist_sel ? bist_low && bist_we : wen;
  assign ram_raddr = bist_sel ? bist_addr[6:0] : raddr;
  assign ram_waddr = bist_sel ? bist_addr[6:0] : waddr;
  assign ram_wdata = bist_sel ? {64{bist_wbit}} : wdata;
  assign ram_wmask = bist_sel ? {64{1'b1}} : wmask;

  // MACRO
  fakeregfile_128x64 u_ram (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ram_ren),
    .raddr_in  (ram_raddr),
    .rdata_out (rdata),
    .wen_in    (ram_wen),
    .waddr_in  (ram_waddr),
    .wdata_in  (ram_wdata),
    .wmask_in  (ram_wmask)
  );

endmodule
