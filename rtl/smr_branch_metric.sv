module smr_branch_metric
  import smr_tables_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             rb_write,
  input  logic             rb_read,
  input  logic [9:0]       rb_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      rb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]      rb_rdata,

  input  logic             det_start,
  input  logic             eq_valid,
  input  logic [7:0]       eq_z,
  input  logic             eq_tail,

  output logic             bm_valid,
  output logic [31:0][7:0] bm_metric,
  output logic             bm_flag,
  output logic             bm_tail
);

  localparam logic [9:0] ADDRESS_BM_CFG    = 10'h012;
  localparam logic [9:0] ADDRESS_NP_COEF   = 10'h013;
  localparam logic [4:0] ADDRESS_BM_TARGET = 5'b00001;

  // configuration registers
  logic              config_write;
  logic              config_clk;
  logic [3:0]        metric_shift [4];
  logic [7:0]        erase_threshold;

  assign config_write = rb_write && rb_addr == ADDRESS_BM_CFG;

  smr_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (rst | config_write),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      erase_threshold <= 8'd127;
    end else begin
      erase_threshold <= rb_wdata[15:8];
    end
  end

  // one copy of BMS for every eight branches, kept apart in synthesis
  for (genvar copy = 0; copy < 4; copy++) begin : g_metric_shift
    logic [3:0] value;

    (* keep *)
    always_ff @(posedge config_clk) begin
      if (rst) begin
        value <= 4'd6;
      end else begin
        value <= rb_wdata[3:0];
      end
    end

    assign metric_shift[copy] = value;
  end

  logic              predictor_write;
  logic              predictor_clk;
  logic signed [5:0] p1;
  logic signed [5:0] p2;

  assign predictor_write = rb_write && rb_addr == ADDRESS_NP_COEF;

  smr_clock_gate u_predictor_gate (
    .clk       (clk),
    .enable    (rst | predictor_write),
    .scan_en   (scan_en),
    .gated_clk (predictor_clk)
  );

  always_ff @(posedge predictor_clk) begin
    if (rst) begin
      p1 <= '0;
      p2 <= '0;
    end else begin
      p1 <= rb_wdata[5:0];
      p2 <= rb_wdata[13:8];
    end
  end

  logic signed [7:0] target [32];

  for (genvar b = 0; b < 32; b++) begin : g_target
    logic              target_write;
    logic              target_clk;
    logic signed [7:0] value;

    assign target_write = rb_write && rb_addr == {ADDRESS_BM_TARGET, 5'(b)};

    smr_clock_gate u_target_gate (
      .clk       (clk),
      .enable    (rst | target_write),
      .scan_en   (scan_en),
      .gated_clk (target_clk)
    );

    always_ff @(posedge target_clk) begin
      if (rst) begin
        value <= bm_target_reset(5'(b));
      end else begin
        value <= rb_wdata[7:0];
      end
    end

    assign target[b] = value;
  end

  // register read
  logic [31:0] read_data;
  logic        read_clk;

  always_comb begin
    read_data = '0;
    if (rb_addr == ADDRESS_BM_CFG) begin
      read_data = {16'b0, erase_threshold, 4'b0, metric_shift[0]};
    end else if (rb_addr == ADDRESS_NP_COEF) begin
      read_data = {18'b0, p2, 2'b0, p1};
    end else if (rb_addr[9:5] == ADDRESS_BM_TARGET) begin
      read_data = {24'b0, target[rb_addr[4:0]]};
    end
  end

  smr_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (rst | rb_read),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      rb_rdata <= '0;
    end else begin
      rb_rdata <= read_data;
    end
  end

  // step valid along the stages
  logic product_valid;
  logic prediction_valid;
  logic difference_valid;
  logic square_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid    <= 1'b0;
      prediction_valid <= 1'b0;
      difference_valid <= 1'b0;
      square_valid     <= 1'b0;
      bm_valid         <= 1'b0;
    end else begin
      product_valid    <= eq_valid;
      prediction_valid <= product_valid;
      difference_valid <= prediction_valid;
      square_valid     <= difference_valid;
      bm_valid         <= square_valid;
    end
  end

  // predictor history
  logic              history_clk;
  logic signed [7:0] z_previous;
  logic signed [7:0] z_before;

  smr_clock_gate u_history_gate (
    .clk       (clk),
    .enable    (eq_valid | det_start),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (det_start) begin
      z_previous <= '0;
      z_before   <= '0;
    end else begin
      z_previous <= eq_z;
      z_before   <= z_previous;
    end
  end

  // predictor products and erasure flag
  logic               product_clk;
  logic signed [13:0] p1_product;
  logic signed [13:0] p2_product;
  logic signed [7:0]  product_z;
  logic               product_flag;
  logic               product_tail;
  logic [7:0]         z_magnitude;

  assign z_magnitude = eq_z[7] ? 8'(-eq_z) : eq_z;

  smr_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (eq_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    p1_product   <= p1 * z_previous;
    p2_product   <= p2 * z_before;
    product_z    <= eq_z;
    product_flag <= z_magnitude >= erase_threshold;
    product_tail <= eq_tail;
  end

  // whitened sample
  // z - ((P1 z1 + P2 z2 + 16) >> 5) is taken as (32 z - P1 z1 - P2 z2 + 15) >> 5,
  // which is equal for every input and needs one carry chain instead of two
  logic               prediction_clk;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [15:0] prediction_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [9:0]  whitened [4];
  logic               prediction_flag;
  logic               prediction_tail;

  assign prediction_sum = 16'($signed({product_z, 5'b0})) - 16'(p1_product) - 16'(p2_product) + 16'sd15;

  smr_clock_gate u_prediction_gate (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (prediction_clk)
  );

  // one copy of w for every eight branches, kept apart in synthesis
  for (genvar copy = 0; copy < 4; copy++) begin : g_whitened
    logic signed [9:0] value;

    (* keep *)
    always_ff @(posedge prediction_clk) begin
      value <= prediction_sum[14:5];
    end

    assign whitened[copy] = value;
  end

  always_ff @(posedge prediction_clk) begin
    prediction_flag <= product_flag;
    prediction_tail <= product_tail;
  end

  // distance to the targets
  logic               difference_clk;
  logic signed [10:0] distance [32];
  logic signed [7:0]  difference [32];
  logic [31:0]        difference_over;
  logic               difference_flag;
  logic               difference_tail;

  smr_clock_gate u_difference_gate (
    .clk       (clk),
    .enable    (prediction_valid),
    .scan_en   (scan_en),
    .gated_clk (difference_clk)
  );

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      distance[b] = 11'(whitened[b / 8]) - 11'(target[b]);
    end
  end

  always_ff @(posedge difference_clk) begin
    for (int b = 0; b < 32; b++) begin
      difference[b]      <= distance[b][7:0];
      difference_over[b] <= distance[b] > 11'sd127 || distance[b] < -11'sd127;
    end
    difference_flag <= prediction_flag;
    difference_tail <= prediction_tail;
  end

  // squares
  logic               square_clk;
  logic [31:0]        square_sign;
  logic [6:0]         square_folded [32];
  logic [13:0]        square_full [32];
  logic [13:0]        square [32];
  logic [31:0]        square_over;
  logic               square_flag;
  logic               square_tail;

  smr_clock_gate u_square_gate (
    .clk       (clk),
    .enable    (difference_valid),
    .scan_en   (scan_en),
    .gated_clk (square_clk)
  );

  // d * d is formed from the ones' complement a = d ^ sign as a * a + sign * (2a + 1),
  // so no negation sits ahead of the partial products
  always_comb begin
    for (int b = 0; b < 32; b++) begin
      square_sign[b]   = difference[b][7];
      square_folded[b] = difference[b][6:0] ^ {7{square_sign[b]}};
      square_full[b]   = square_sign[b] ? 14'({square_folded[b], 1'b1}) : 14'd0;
      for (int i = 0; i < 7; i++) begin
        square_full[b] = square_full[b] + (14'(square_folded[b][i]) << (2 * i));
        for (int j = i + 1; j < 7; j++) begin
          square_full[b] = square_full[b] + (14'(square_folded[b][i] & square_folded[b][j]) << (i + j + 1));
        end
      end
    end
  end

  always_ff @(posedge square_clk) begin
    for (int b = 0; b < 32; b++) begin
      square[b] <= square_full[b];
    end
    square_over <= difference_over;
    square_flag <= difference_flag;
    square_tail <= difference_tail;
  end

  // scale and saturate
  logic        metric_clk;
  logic [13:0] scaled [32];

  smr_clock_gate u_metric_gate (
    .clk       (clk),
    .enable    (square_valid),
    .scan_en   (scan_en),
    .gated_clk (metric_clk)
  );

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      scaled[b] = square[b] >> metric_shift[b / 8];
    end
  end

  always_ff @(posedge metric_clk) begin
    for (int b = 0; b < 32; b++) begin
      if (square_over[b] || scaled[b][13:8] != 6'd0) begin
        bm_metric[b] <= 8'd255;
      end else begin
        bm_metric[b] <= scaled[b][7:0];
      end
    end
    bm_flag <= square_flag;
    bm_tail <= square_tail;
  end

endmodule
