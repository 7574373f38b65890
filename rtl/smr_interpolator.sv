module smr_interpolator
  import smr_tables_pkg::interp_coef;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               det_start,
  input  logic               step,
  input  logic [63:0]        window,
  input  logic [4:0]         phi,
  output logic [7:0]         y
);

  logic               pipeline_clk;

  logic signed [7:0]  tap_sample [8];
  logic signed [8:0]  tap_coef [8];
  logic signed [16:0] product [8];

  logic signed [16:0] product_next [8];
  logic signed [19:0] sum;
  logic signed [12:0] y_rounded;
  logic signed [7:0]  y_next;

  // products
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      product_next[j] = 17'(tap_sample[j]) * 17'(tap_coef[j]);
    end
  end

  // sum, round and saturate
  always_comb begin
    sum = 20'sd64;
    for (int j = 0; j < 8; j++) begin
      sum = sum + 20'(product[j]);
    end

    y_rounded = sum[19:7];
    if (y_rounded > 13'sd127) begin
      y_next = 8'sd127;
    end else if (y_rounded < -13'sd128) begin
      y_next = -8'sd128;
    end else begin
      y_next = y_rounded[7:0];
    end
  end

  smr_clock_gate pipeline_gate (
    .clk       (clk),
    .enable    (rst | det_start | step),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  // phase select and pipeline registers
  always_ff @(posedge pipeline_clk) begin
    if (rst || det_start) begin
      for (int j = 0; j < 8; j++) begin
        tap_sample[j] <= '0;
        tap_coef[j] <= '0;
        product[j] <= '0;
      end
      y <= '0;
    end else begin
      for (int j = 0; j < 8; j++) begin
        tap_sample[j] <= window[8 * j +: 8];
        tap_coef[j] <= interp_coef(phi, 3'(j));
        product[j] <= product_next[j];
      end
      y <= y_next;
    end
  end

endmodule
