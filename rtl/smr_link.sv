module smr_link (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         wb_done,
  input  logic [15:0]  dec_count,

  output logic [1:0]   lk_sram_ce,
  output logic [7:0]   lk_sram_addr,
  input  logic [127:0] d_rdata0,
  input  logic [127:0] d_rdata1,

  input  logic         ldpc_ready,
  output logic         ldpc_valid,
  output logic [31:0]  ldpc_data,
  output logic         ldpc_last,

  output logic         link_done
);

  // ready at the port
  logic ready_registered;

  always_ff @(posedge clk) begin
    ready_registered <= ldpc_ready;
  end

  // skid state
  // a beat pushed while the port stalls waits in the skid register, and whether
  // it is still there follows from the registered ready one cycle later
  logic skid_held;
  logic skid_valid;
  logic accept;

  assign skid_valid = skid_held && !ready_registered;
  assign accept     = !skid_valid;

  // word source
  logic         start;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]  last_decision;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         control_clk;
  logic         active;
  logic [9:0]   read_word;
  logic [1:0]   beat;
  logic         read_pending;
  logic         read_bank;
  logic         word_valid;
  logic [127:0] word;

  logic         source_valid;
  logic [127:0] source_word;
  logic [31:0]  source_beat;
  logic         source_last;
  logic         push;
  logic         word_end;
  logic         issue;

  assign start         = wb_done && dec_count != 16'd0;
  assign last_decision = dec_count - 16'd1;

  // the read data is taken straight from the macro in the cycle after the
  // read, so a word follows the previous one without a gap
  assign source_valid = read_pending || word_valid;
  assign source_word  = !read_pending ? word : read_bank ? d_rdata1 : d_rdata0;
  assign source_beat  = source_word[32 * beat +: 32];
  assign source_last  = read_word[9] && beat == 2'd3;
  assign push         = source_valid && accept;
  assign word_end     = push && beat == 2'd3;
  assign issue        = active && !read_word[9] && (!source_valid || word_end);

  smr_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (rst | start | active),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      active       <= 1'b0;
      read_pending <= 1'b0;
      word_valid   <= 1'b0;
    end else if (start) begin
      active       <= 1'b1;
      read_word    <= {1'b0, ~last_decision[14:6]};
      beat         <= ~last_decision[5:4];
      read_pending <= 1'b0;
      word_valid   <= 1'b0;
    end else begin
      read_pending <= issue;
      word_valid   <= source_valid && !word_end;

      if (issue) begin
        read_word <= read_word + 10'd1;
        read_bank <= read_word[8];
      end

      if (push) begin
        beat <= beat + 2'd1;
      end

      if (word_end && read_word[9]) begin
        active <= 1'b0;
      end
    end
  end

  assign lk_sram_ce   = {issue && read_word[8], issue && !read_word[8]};
  assign lk_sram_addr = read_word[7:0];

  // word register
  logic word_clk;

  smr_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= source_word;
  end

  // skid register
  logic        skid_clk;
  logic [31:0] skid_data;
  logic        skid_last;

  smr_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= source_beat;
    skid_last <= source_last;
  end

  // port registers
  // these run on the free clock and are the only logic that sees the ready pin
  logic output_free;

  assign output_free = !ldpc_valid || ldpc_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      ldpc_valid <= 1'b0;
      ldpc_data  <= '0;
      ldpc_last  <= 1'b0;
      skid_held  <= 1'b0;
    end else begin
      if (output_free) begin
        ldpc_valid <= skid_valid || push;
        ldpc_data  <= skid_valid ? skid_data : source_beat;
        ldpc_last  <= skid_valid ? skid_last : push && source_last;
      end
      skid_held <= ldpc_valid && (skid_valid || push);
    end
  end

  // completion
  logic last_on_port;
  logic empty_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_on_port <= 1'b0;
      empty_done   <= 1'b0;
    end else begin
      last_on_port <= ldpc_valid && ldpc_last;
      empty_done   <= wb_done && dec_count == 16'd0;
    end
  end

  assign link_done = (ready_registered && last_on_port) || empty_done;

endmodule
