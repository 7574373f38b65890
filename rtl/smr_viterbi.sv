module smr_viterbi #(
  parameter int EQ_TAPS = 14
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             det_start,
  input  logic             bm_valid,
  input  logic [31:0][7:0] bm_metric,
  input  logic             bm_flag,

  output logic             vit_valid,
  output logic             vit_decision,
  output logic             vit_flag
);

  // add, compare, select
  logic [9:0]  path_metric [16];
  logic [9:0]  path_metric_next [16];
  logic [9:0]  candidate_zero [16];
  logic [9:0]  candidate_one [16];
  logic [9:0]  candidate_difference [16];
  logic [15:0] decision;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      candidate_zero[s]       = path_metric[2 * (s % 8)] + 10'(bm_metric[2 * s]);
      candidate_one[s]        = path_metric[2 * (s % 8) + 1] + 10'(bm_metric[2 * s + 1]);
      candidate_difference[s] = candidate_zero[s] - candidate_one[s];
      decision[s]             = !candidate_difference[s][9] && candidate_difference[s] != 10'd0;
      path_metric_next[s]     = decision[s] ? candidate_one[s] : candidate_zero[s];
    end
  end

  logic metric_clk;

  smr_clock_gate u_metric_gate (
    .clk       (clk),
    .enable    (bm_valid | det_start),
    .scan_en   (scan_en),
    .gated_clk (metric_clk)
  );

  always_ff @(posedge metric_clk) begin
    for (int s = 0; s < 16; s++) begin
      if (det_start) begin
        path_metric[s] <= '0;
      end else begin
        path_metric[s] <= path_metric_next[s];
      end
    end
  end

  // decision registers
  // every decision bit selects a whole survivor row, so it is held twice, one copy
  // for each half of the row, and keep stops synthesis from merging the copies
  logic        decision_valid;
  logic        decision_clk;
  logic [15:0] decision_low;
  logic [15:0] decision_high;
  logic        decision_flag;

  always_ff @(posedge clk) begin
    if (rst) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= bm_valid;
    end
  end

  smr_clock_gate u_decision_gate (
    .clk       (clk),
    .enable    (bm_valid),
    .scan_en   (scan_en),
    .gated_clk (decision_clk)
  );

  (* keep *)
  always_ff @(posedge decision_clk) begin
    decision_low <= decision;
  end

  (* keep *)
  always_ff @(posedge decision_clk) begin
    decision_high <= decision;
    decision_flag <= bm_flag;
  end

  // register exchange
  // after four steps, bits 3:0 of a row are the bits of its own state, so only
  // bits 30:4 are held and bit 4 takes the decision of the state
  // the rows start from any value, since every starting bit has left through
  // bit 31 before the first output is taken
  logic [30:4] survivor [16];
  logic [30:4] survivor_next [16];
  logic        survivor_clk;
  logic [31:0] flag_line;
  logic        survivor_output;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      survivor_next[s][4] = decision_low[s];
      for (int i = 5; i < 31; i++) begin
        if (i < 18 ? decision_low[s] : decision_high[s]) begin
          survivor_next[s][i] = survivor[2 * (s % 8) + 1][i - 1];
        end else begin
          survivor_next[s][i] = survivor[2 * (s % 8)][i - 1];
        end
      end
    end
  end

  smr_clock_gate u_survivor_gate (
    .clk       (clk),
    .enable    (decision_valid),
    .scan_en   (scan_en),
    .gated_clk (survivor_clk)
  );

  always_ff @(posedge survivor_clk) begin
    for (int s = 0; s < 16; s++) begin
      survivor[s] <= survivor_next[s];
    end
    flag_line <= {flag_line[30:0], decision_flag};
  end

  // detector output
  always_ff @(posedge survivor_clk) begin
    survivor_output <= decision_high[0] ? survivor[1][30] : survivor[0][30];
  end

  assign vit_decision = survivor_output;
  assign vit_flag     = flag_line[31];

  // outputs from step EQ_TAPS - 1 on
  // the output after step k is the decision of step k - 31, and the steps before
  // EQ_TAPS - 1 only fill the equalizer and predictor
  localparam logic [5:0] FIRST_OUTPUT = 6'(EQ_TAPS + 30);

  logic       warm_clk;
  logic [5:0] warm_count;

  smr_clock_gate u_warm_gate (
    .clk       (clk),
    .enable    (rst | det_start | decision_valid),
    .scan_en   (scan_en),
    .gated_clk (warm_clk)
  );

  always_ff @(posedge warm_clk) begin
    if (rst || det_start) begin
      warm_count <= '0;
    end else if (warm_count != FIRST_OUTPUT) begin
      warm_count <= warm_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      vit_valid <= 1'b0;
    end else begin
      vit_valid <= decision_valid && warm_count == FIRST_OUTPUT;
    end
  end

endmodule
