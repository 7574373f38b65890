module smr_sram_access (
  input logic       clk,
  input logic [6:0] scan_en,
  input logic [6:0] ce,
  input logic [6:0] we
);

  localparam int SRAMS = 7;

  string names [SRAMS] = '{"s0", "s1", "s2", "s3", "s4", "d0", "d1"};
  longint reads [SRAMS] = '{default: 0};
  longint writes [SRAMS] = '{default: 0};
  longint idle [SRAMS] = '{default: 0};
  longint cycles = 0;
  longint shared_cycles = 0;

  logic [6:0] access;

  assign access = ce & ~scan_en;

  // sampled on the macro's own clock edge
  always @(posedge clk) begin
    cycles++;
    if ($countones(access) >= 2) shared_cycles++;
    for (int i = 0; i < SRAMS; i++) begin
      if (!access[i]) idle[i]++;
      else if (we[i]) writes[i]++;
      else reads[i]++;
    end
  end

  final begin
    $display("sram access window %0.3f", $realtime);
    $display("sram access cycles %0d", cycles);
    for (int i = 0; i < SRAMS; i++) begin
      $display("sram access %s %0d %0d %0d", names[i], reads[i], writes[i], idle[i]);
    end
    $display("sram access shared %0d", shared_cycles);
  end

endmodule

bind smr smr_sram_access u_sram_access (
  .clk     (core_clk),
  .scan_en ({u_sram_d1.scan_en, u_sram_d0.scan_en, u_sram_s4.scan_en, u_sram_s3.scan_en,
             u_sram_s2.scan_en, u_sram_s1.scan_en, u_sram_s0.scan_en}),
  .ce      ({u_sram_d1.ce, u_sram_d0.ce, u_sram_s4.ce, u_sram_s3.ce, u_sram_s2.ce, u_sram_s1.ce, u_sram_s0.ce}),
  .we      ({u_sram_d1.we, u_sram_d0.we, u_sram_s4.we, u_sram_s3.we, u_sram_s2.we, u_sram_s1.we, u_sram_s0.we})
);
