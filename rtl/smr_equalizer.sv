module smr_equalizer #(
  parameter int EQ_TAPS = 10
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               det_start,
  input  logic               step,
  input  logic [7:0]         u,
  output logic               eq_valid,
  output logic [7:0]         eq_z,
  input  logic               rb_write,
  input  logic               rb_read,
  input  logic [9:0]         rb_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        rb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]        rb_rdata
);

  localparam logic [9:0] EQ_COEF_ADDR = 10'h040;
  localparam int DIGITS = 5;
  localparam int PAIRS = (EQ_TAPS + 1) / 2;
  localparam int PAIR_TERMS = 2 * (DIGITS + 1);
  localparam int PAIR_SLOTS = 3 * PAIR_TERMS - 4;
  localparam int TERMS = 2 * PAIRS + 1;
  localparam int SLOTS = 3 * TERMS - 4;

  // the sign bit of every row is inverted, which adds 256 x 341 for each tap
  // of a pair, the missing tap of an odd EQ_TAPS included
  localparam logic [20:0] PAIR_OFFSET = 21'(2 * 256 * 341);
  localparam logic [20:0] ROW_OFFSET = 21'(PAIRS) * PAIR_OFFSET;

  logic               pipeline_clk;
  logic               read_clk;
  logic [EQ_TAPS-1:0] coef_clk;
  logic [EQ_TAPS-1:0] coef_write;

  logic signed [9:0]  coef [EQ_TAPS];
  logic [DIGITS-1:0]  coef_one [EQ_TAPS];
  logic [DIGITS-1:0]  coef_two [EQ_TAPS];
  logic [DIGITS-1:0]  coef_negative [EQ_TAPS];
  logic signed [7:0]  history [1:EQ_TAPS-1];
  logic [20:0]        pair_sum [PAIRS];
  logic [20:0]        pair_carry [PAIRS];
  logic [20:0]        partial_sum;
  logic [20:0]        partial_carry;
  logic [7:0]         valid_line;

  logic signed [7:0]  tap_input [2 * PAIRS];
  logic [DIGITS-1:0]  tap_one [2 * PAIRS];
  logic [DIGITS-1:0]  tap_two [2 * PAIRS];
  logic [DIGITS-1:0]  tap_negative [2 * PAIRS];
  logic [8:0]         row;
  logic [20:0]        pair_term [PAIRS][PAIR_SLOTS];
  logic [20:0]        term [SLOTS];
  logic signed [12:0] rounded_down;
  logic signed [12:0] rounded_up;
  logic signed [12:0] z_rounded;
  logic signed [7:0]  z_next;
  logic [3*DIGITS-1:0] write_digits;
  logic [3:0]         read_index;
  logic [31:0]        read_data;

  // radix-4 booth digits of a coefficient, as the one, two and negative bits
  // of every digit
  function automatic logic [3*DIGITS-1:0] booth_recode(input logic [9:0] value);
    logic [10:0] bits;
    bits = {value, 1'b0};
    for (int i = 0; i < DIGITS; i++) begin
      booth_recode[i] = bits[2 * i + 1] ^ bits[2 * i];
      booth_recode[DIGITS + i] = (bits[2 * i + 2] & ~bits[2 * i + 1] & ~bits[2 * i])
                               | (~bits[2 * i + 2] & bits[2 * i + 1] & bits[2 * i]);
      booth_recode[2 * DIGITS + i] = bits[2 * i + 2] & ~(bits[2 * i + 1] & bits[2 * i]);
    end
  endfunction

  // each carry-save adder takes the three oldest terms and appends its sum and
  // carry, which builds a balanced tree for any number of terms
  function automatic logic [20:0] carry_save_sum(input logic [20:0] a, input logic [20:0] b, input logic [20:0] c);
    carry_save_sum = a ^ b ^ c;
  endfunction

  function automatic logic [20:0] carry_save_carry(input logic [20:0] a, input logic [20:0] b, input logic [20:0] c);
    carry_save_carry = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // products, compressed in pairs of taps
  always_comb begin
    tap_input[0] = $signed(u);
    for (int j = 1; j < EQ_TAPS; j++) begin
      tap_input[j] = history[j];
    end
    for (int j = 0; j < EQ_TAPS; j++) begin
      tap_one[j] = coef_one[EQ_TAPS - 1 - j];
      tap_two[j] = coef_two[EQ_TAPS - 1 - j];
      tap_negative[j] = coef_negative[EQ_TAPS - 1 - j];
    end
    for (int j = EQ_TAPS; j < 2 * PAIRS; j++) begin
      tap_input[j] = '0;
      tap_one[j] = '0;
      tap_two[j] = '0;
      tap_negative[j] = '0;
    end

    for (int p = 0; p < PAIRS; p++) begin
      for (int t = 0; t < 2; t++) begin
        for (int i = 0; i < DIGITS; i++) begin
          row = ({9{tap_one[2 * p + t][i]}} & {tap_input[2 * p + t][7], tap_input[2 * p + t]})
              | ({9{tap_two[2 * p + t][i]}} & {tap_input[2 * p + t], 1'b0});
          row = row ^ {9{tap_negative[2 * p + t][i]}};
          pair_term[p][t * (DIGITS + 1) + i] = 21'({~row[8], row[7:0]}) << (2 * i);
        end
        pair_term[p][t * (DIGITS + 1) + DIGITS] = '0;
        for (int i = 0; i < DIGITS; i++) begin
          pair_term[p][t * (DIGITS + 1) + DIGITS][2 * i] = tap_negative[2 * p + t][i];
        end
      end

      for (int n = 0; n < PAIR_TERMS - 2; n++) begin
        pair_term[p][PAIR_TERMS + 2 * n] = carry_save_sum(pair_term[p][3 * n], pair_term[p][3 * n + 1], pair_term[p][3 * n + 2]);
        pair_term[p][PAIR_TERMS + 2 * n + 1] = carry_save_carry(pair_term[p][3 * n], pair_term[p][3 * n + 1], pair_term[p][3 * n + 2]);
      end
    end
  end

  // compression into two partial sums
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      term[2 * p] = pair_sum[p];
      term[2 * p + 1] = pair_carry[p];
    end
    term[TERMS - 1] = 21'd127 - ROW_OFFSET;
    for (int n = 0; n < TERMS - 2; n++) begin
      term[TERMS + 2 * n] = carry_save_sum(term[3 * n], term[3 * n + 1], term[3 * n + 2]);
      term[TERMS + 2 * n + 1] = carry_save_carry(term[3 * n], term[3 * n + 1], term[3 * n + 2]);
    end
  end

  // final add, round half away from zero and saturate
  // the partial sums hold e + 127, and its sign picks e + 127 or e + 128
  always_comb begin
    rounded_down = 13'((partial_sum + partial_carry) >> 8);
    rounded_up = 13'((partial_sum + partial_carry + 21'd1) >> 8);
    z_rounded = rounded_down[12] ? rounded_down : rounded_up;
    if (z_rounded[12:7] == 6'b000000 || z_rounded[12:7] == 6'b111111) begin
      z_next = z_rounded[7:0];
    end else if (z_rounded[12]) begin
      z_next = -8'sd128;
    end else begin
      z_next = 8'sd127;
    end
  end

  assign eq_valid = valid_line[7] & step;

  smr_clock_gate pipeline_gate (
    .clk       (clk),
    .enable    (rst | det_start | step),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  always_ff @(posedge pipeline_clk) begin
    if (rst || det_start) begin
      for (int j = 1; j < EQ_TAPS; j++) begin
        history[j] <= '0;
      end
      // zero sums, with the row offset and the rounding bias
      for (int p = 0; p < PAIRS; p++) begin
        pair_sum[p] <= PAIR_OFFSET;
        pair_carry[p] <= '0;
      end
      partial_sum <= 21'd127;
      partial_carry <= '0;
      eq_z <= '0;
      valid_line <= '0;
    end else begin
      history[1] <= $signed(u);
      for (int j = 2; j < EQ_TAPS; j++) begin
        history[j] <= history[j - 1];
      end
      for (int p = 0; p < PAIRS; p++) begin
        pair_sum[p] <= pair_term[p][PAIR_SLOTS - 2];
        pair_carry[p] <= pair_term[p][PAIR_SLOTS - 1];
      end
      partial_sum <= term[SLOTS - 2];
      partial_carry <= term[SLOTS - 1];
      eq_z <= z_next;
      valid_line <= {valid_line[6:0], 1'b1};
    end
  end

  // coefficient registers
  // the booth digits are recoded on a write, so the products start from flops
  assign write_digits = booth_recode(rb_wdata[9:0]);

  for (genvar i = 0; i < EQ_TAPS; i++) begin : coefficient
    localparam logic [9:0] RESET_VALUE = (i == EQ_TAPS / 2) ? 10'd256 : 10'd0;

    logic signed [9:0] value;
    logic [DIGITS-1:0] one;
    logic [DIGITS-1:0] two;
    logic [DIGITS-1:0] negative;

    assign coef_write[i] = rb_write & (rb_addr == EQ_COEF_ADDR + 10'(i));

    smr_clock_gate coef_gate (
      .clk       (clk),
      .enable    (rst | coef_write[i]),
      .scan_en   (scan_en),
      .gated_clk (coef_clk[i])
    );

    always_ff @(posedge coef_clk[i]) begin
      if (rst) begin
        value <= RESET_VALUE;
        {negative, two, one} <= booth_recode(RESET_VALUE);
      end else begin
        value <= rb_wdata[9:0];
        {negative, two, one} <= write_digits;
      end
    end

    assign coef[i] = value;
    assign coef_one[i] = one;
    assign coef_two[i] = two;
    assign coef_negative[i] = negative;
  end

  // register read
  always_comb begin
    read_index = rb_addr[3:0];
    read_data = '0;
    if (rb_addr[9:4] == EQ_COEF_ADDR[9:4]) begin
      for (int i = 0; i < EQ_TAPS; i++) begin
        if (read_index == 4'(i)) begin
          read_data = {22'd0, coef[i]};
        end
      end
    end
  end

  smr_clock_gate read_gate (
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

endmodule
