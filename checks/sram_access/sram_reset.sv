module smr_sram_reset (
  input logic       clk,
  input logic       rst,
  input logic [6:0] scan_en,
  input logic [6:0] ce
);

  longint entries = 0;
  longint first_accesses = 0;
  longint late_accesses = 0;

  logic [6:0] access;

  // the power-up reset counts as held, so that only a reset after it is an entry
  logic rst_last = 1'b1;

  assign access = ce & ~scan_en;

  // sampled as the registers and the macro clock gates see it
  always @(posedge clk) begin
    if (rst && !rst_last) begin
      entries++;
      first_accesses += $countones(access);
    end
    if (rst && rst_last) late_accesses += $countones(access);
    rst_last <= rst;
  end

  final begin
    $display("sram reset entries %0d", entries);
    $display("sram reset first %0d", first_accesses);
    $display("sram reset late %0d", late_accesses);
  end

endmodule

bind smr smr_sram_reset u_sram_reset (
  .clk     (core_clk),
  .rst     (core_rst),
  .scan_en ({u_sram_d1.scan_en, u_sram_d0.scan_en, u_sram_s4.scan_en, u_sram_s3.scan_en,
             u_sram_s2.scan_en, u_sram_s1.scan_en, u_sram_s0.scan_en}),
  .ce      ({u_sram_d1.ce, u_sram_d0.ce, u_sram_s4.ce, u_sram_s3.ce, u_sram_s2.ce, u_sram_s1.ce, u_sram_s0.ce})
);
