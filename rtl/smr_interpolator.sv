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

  localparam int DIGITS = 5;

  // the sign bit of every row is inverted, which adds 256 x 341 for each tap
  localparam logic [17:0] PAIR_OFFSET = 18'(2 * 256 * 341);

  logic               pipeline_clk;

  logic [8:0]         tap_row [8][DIGITS];
  logic [DIGITS-1:0]  tap_negative [8];
  logic signed [17:0] pair_sum [4];

  logic signed [7:0]  sample;
  logic [8:0]         coef;
  logic [10:0]        coef_bits;
  logic [2:0]         digit;
  logic [8:0]         row_next [8][DIGITS];
  logic [DIGITS-1:0]  negative_next [8];
  logic [8:0]         row;
  logic [17:0]        pair_sum_next [4];
  logic signed [12:0] y_rounded;
  logic signed [7:0]  y_next;

  // radix-4 booth digit of three coefficient bits, as {negative, two, one}
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    booth_digit[0] = bits[1] ^ bits[0];
    booth_digit[1] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    booth_digit[2] = bits[2] & ~(bits[1] & bits[0]);
  endfunction

  // rows of the products
  // each booth digit of the coefficient selects the sample, twice the sample or
  // zero, inverted when the digit is negative
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      sample = window[8 * j +: 8];
      coef = interp_coef(phi, 3'(j));
      coef_bits = {coef[8], coef, 1'b0};
      for (int i = 0; i < DIGITS; i++) begin
        digit = booth_digit(coef_bits[2 * i +: 3]);
        row_next[j][i] = ({9{digit[0]}} & {sample[7], sample}) | ({9{digit[1]}} & {sample, 1'b0});
        row_next[j][i] = row_next[j][i] ^ {9{digit[2]}};
        negative_next[j][i] = digit[2];
      end
    end
  end

  // products, summed in pairs
  // tap j shares its tree with tap j + 4, so that each tree takes one of the
  // large centre coefficients
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_sum_next[p] = -PAIR_OFFSET;
      for (int half = 0; half < 2; half++) begin
        for (int i = 0; i < DIGITS; i++) begin
          row = tap_row[p + 4 * half][i];
          pair_sum_next[p] = pair_sum_next[p] + (18'({~row[8], row[7:0]}) << (2 * i));
          pair_sum_next[p] = pair_sum_next[p] + (18'(tap_negative[p + 4 * half][i]) << (2 * i));
        end
      end
    end
  end

  // sum, round and saturate
  always_comb begin
    y_rounded = 13'((20'(pair_sum[0]) + 20'(pair_sum[1]) + 20'(pair_sum[2]) + 20'(pair_sum[3]) + 20'sd64) >>> 7);
    if (y_rounded[12:7] == 6'b000000 || y_rounded[12:7] == 6'b111111) begin
      y_next = y_rounded[7:0];
    end else if (y_rounded[12]) begin
      y_next = -8'sd128;
    end else begin
      y_next = 8'sd127;
    end
  end

  smr_clock_gate pipeline_gate (
    .clk       (clk),
    .enable    (rst | det_start | step),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  always_ff @(posedge pipeline_clk) begin
    if (rst || det_start) begin
      for (int j = 0; j < 8; j++) begin
        for (int i = 0; i < DIGITS; i++) begin
          tap_row[j][i] <= '0;
        end
        tap_negative[j] <= '0;
      end
      for (int p = 0; p < 4; p++) begin
        pair_sum[p] <= '0;
      end
      y <= '0;
    end else begin
      for (int j = 0; j < 8; j++) begin
        for (int i = 0; i < DIGITS; i++) begin
          tap_row[j][i] <= row_next[j][i];
        end
        tap_negative[j] <= negative_next[j];
      end
      for (int p = 0; p < 4; p++) begin
        pair_sum[p] <= pair_sum_next[p];
      end
      y <= y_next;
    end
  end

endmodule
