module smr_sram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // the macro is not on a chain, so shift must not write it
  logic access;

  assign access = ce & ~scan_en;

  // the macro's view draws the same energy on every clock edge whatever its chip enable, so it is
  // clocked only when accessed, and never in shift
  logic ram_clk;

  smr_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (access),
    .scan_en   (1'b0),
    .gated_clk (ram_clk)
  );

  fakeram_256x128 u_ram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (ram_clk),
    .ce_in   (access)
  );

endmodule
