// Single-port 256x256 SRAM with the BIST multiplexer in front of the macro.
module plb_sram_256x256 (
  input  logic         clk,
  input  logic         bist_sel,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_wbit
);

  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [255:0] ram_wdata;

  // BIST MULTIPLEXER
  assign ram_ce = bist_sel ? bist_ce : ce;
  assign ram_we = bist_sel ? bist_we : we;
  assign ram_addr = bist_sel ? bist_addr : addr;
  assign ram_wdata = bist_sel ? {256{bist_wbit}} : wdata;

  // MACRO
  fakeram7_256x256 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (rdata)
  );

endmodule
