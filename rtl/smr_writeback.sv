module smr_writeback #(
  parameter int EQ_TAPS = 14
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         rb_write,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         rb_read,
  input  logic [9:0]   rb_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  rb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  rb_rdata,

  input  logic         search_done,
  input  logic         found,
  input  logic         det_start,
  input  logic         bm_valid,
  input  logic         bm_tail,
  input  logic         vit_valid,
  input  logic         vit_decision,
  input  logic         vit_flag,

  output logic [1:0]   wb_sram_ce,
  output logic         wb_sram_we,
  output logic [7:0]   wb_sram_addr,
  output logic [127:0] wb_sram_wdata,

  output logic         wb_done,
  output logic [15:0]  dec_count
);

  localparam logic [9:0] ADDRESS_DECISIONS = 10'h00E;

  // 328 words, so that a fragment at the limit still ends within the cycle budget
  localparam logic [15:0] DECISION_LIMIT = 16'd20992;

  // the run starts EQ_TAPS / 2 samples above the last bit before the mark
  localparam logic [2:0] LEAD = 3'(EQ_TAPS / 2);

  // fragment state
  logic        control_clk;
  logic        active;
  logic        padding;
  logic        tail_seen;
  logic        limited;
  logic [2:0]  pre_roll;
  logic [15:0] decision_steps;
  logic [15:0] decisions_taken;
  logic [5:0]  lane_count;
  logic [8:0]  word_index;
  logic        write_pending;

  logic        take;
  logic        all_taken;
  logic        pad_eight;
  logic        shift;
  logic [6:0]  lane_next;
  logic        finish;

  assign take      = active && !padding && vit_valid && decisions_taken != decision_steps;
  assign all_taken = tail_seen && decisions_taken == decision_steps;
  assign pad_eight = padding && lane_count <= 6'd56;
  assign shift     = take || padding;
  assign lane_next = 7'(lane_count) + (pad_eight ? 7'd8 : 7'd1);
  assign finish    = active && all_taken && lane_count == 6'd0 && !write_pending;

  smr_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (rst | det_start | active),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      active  <= 1'b0;
      padding <= 1'b0;
    end else if (det_start) begin
      active          <= 1'b1;
      padding         <= 1'b0;
      tail_seen       <= 1'b0;
      limited         <= 1'b0;
      pre_roll        <= '0;
      decision_steps  <= '0;
      decisions_taken <= '0;
      lane_count      <= '0;
      word_index      <= 9'd511;
    end else begin
      // the count ends at the step with I(k) < 0, less the lead
      if (bm_valid && !tail_seen) begin
        if (bm_tail) begin
          tail_seen <= 1'b1;
        end else if (pre_roll != LEAD) begin
          pre_roll <= pre_roll + 3'd1;
        end else if (decision_steps == DECISION_LIMIT) begin
          tail_seen <= 1'b1;
          limited   <= 1'b1;
        end else begin
          decision_steps <= decision_steps + 16'd1;
        end
      end

      if (take) begin
        decisions_taken <= decisions_taken + 16'd1;
      end

      if (shift) begin
        lane_count <= lane_next[5:0];
      end

      if (all_taken && lane_count != 6'd0 && !padding) begin
        padding <= 1'b1;
      end else if (shift && lane_next[6]) begin
        padding <= 1'b0;
      end

      if (write_pending) begin
        word_index <= word_index - 9'd1;
      end

      if (finish) begin
        active <= 1'b0;
      end
    end
  end

  // write and done pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
      wb_done       <= 1'b0;
    end else begin
      write_pending <= shift && lane_next[6];
      wb_done       <= finish;
    end
  end

  // lane packing
  // decisions enter at lane 0 and move up, so the first of a word ends in
  // lane 63 and the padding fills the lanes below the last decision
  logic        lane_clk;
  logic [63:0] decision_lanes;
  logic [63:0] flag_lanes;

  smr_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (shift),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (pad_eight) begin
      decision_lanes <= {decision_lanes[55:0], 8'h00};
      flag_lanes     <= {flag_lanes[55:0], 8'hFF};
    end else if (padding) begin
      decision_lanes <= {decision_lanes[62:0], 1'b0};
      flag_lanes     <= {flag_lanes[62:0], 1'b1};
    end else begin
      decision_lanes <= {decision_lanes[62:0], vit_decision};
      flag_lanes     <= {flag_lanes[62:0], vit_flag};
    end
  end

  // memory write
  always_comb begin
    for (int beat = 0; beat < 4; beat++) begin
      wb_sram_wdata[32 * beat +: 16]      = decision_lanes[16 * beat +: 16];
      wb_sram_wdata[32 * beat + 16 +: 16] = flag_lanes[16 * beat +: 16];
    end
  end

  assign wb_sram_ce   = {write_pending && word_index[8], write_pending && !word_index[8]};
  assign wb_sram_we   = write_pending;
  assign wb_sram_addr = word_index[7:0];

  // decision count
  logic no_mark;
  logic count_clk;
  logic count_limited;

  assign no_mark = search_done && !found;

  smr_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (rst | no_mark | finish),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst || no_mark) begin
      dec_count     <= '0;
      count_limited <= 1'b0;
    end else begin
      dec_count     <= decision_steps;
      count_limited <= limited;
    end
  end

  // register read
  logic read_clk;

  smr_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (rst | rb_read),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      rb_rdata <= '0;
    end else if (rb_addr == ADDRESS_DECISIONS) begin
      rb_rdata <= {15'b0, count_limited, dec_count};
    end else begin
      rb_rdata <= '0;
    end
  end

endmodule
