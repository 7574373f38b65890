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
  localparam int LOWER_TAPS = EQ_TAPS / 2;

  logic               pipeline_clk;
  logic               read_clk;
  logic [EQ_TAPS-1:0] coef_clk;
  logic [EQ_TAPS-1:0] coef_write;

  logic signed [9:0]  coef [EQ_TAPS];
  logic signed [7:0]  history [1:EQ_TAPS-1];
  logic signed [17:0] product [EQ_TAPS];
  logic signed [20:0] lower_sum;
  logic signed [20:0] upper_sum;
  logic [7:0]         valid_line;

  logic signed [7:0]  tap_input [EQ_TAPS];
  logic signed [17:0] product_next [EQ_TAPS];
  logic signed [20:0] lower_sum_next;
  logic signed [20:0] upper_sum_next;
  logic signed [20:0] e;
  logic               round_up;
  logic signed [13:0] z_rounded;
  logic signed [7:0]  z_next;
  logic [3:0]         read_index;
  logic [31:0]        read_data;

  // products
  always_comb begin
    tap_input[0] = $signed(u);
    for (int j = 1; j < EQ_TAPS; j++) begin
      tap_input[j] = history[j];
    end
    for (int j = 0; j < EQ_TAPS; j++) begin
      product_next[j] = 18'(coef[EQ_TAPS - 1 - j]) * 18'(tap_input[j]);
    end
  end

  // compression into two partial sums
  always_comb begin
    lower_sum_next = '0;
    upper_sum_next = '0;
    for (int j = 0; j < LOWER_TAPS; j++) begin
      lower_sum_next = lower_sum_next + 21'(product[j]);
    end
    for (int j = LOWER_TAPS; j < EQ_TAPS; j++) begin
      upper_sum_next = upper_sum_next + 21'(product[j]);
    end
  end

  // final add, round half away from zero and saturate
  always_comb begin
    e = lower_sum + upper_sum;
    round_up = e[7] & (~e[20] | (e[6:0] != 7'd0));
    z_rounded = 14'($signed(e[20:8])) + $signed({13'd0, round_up});
    if (z_rounded > 14'sd127) begin
      z_next = 8'sd127;
    end else if (z_rounded < -14'sd128) begin
      z_next = -8'sd128;
    end else begin
      z_next = z_rounded[7:0];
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
      for (int j = 0; j < EQ_TAPS; j++) begin
        product[j] <= '0;
      end
      lower_sum <= '0;
      upper_sum <= '0;
      eq_z <= '0;
      valid_line <= '0;
    end else begin
      history[1] <= $signed(u);
      for (int j = 2; j < EQ_TAPS; j++) begin
        history[j] <= history[j - 1];
      end
      for (int j = 0; j < EQ_TAPS; j++) begin
        product[j] <= product_next[j];
      end
      lower_sum <= lower_sum_next;
      upper_sum <= upper_sum_next;
      eq_z <= z_next;
      valid_line <= {valid_line[6:0], 1'b1};
    end
  end

  // coefficient registers
  for (genvar i = 0; i < EQ_TAPS; i++) begin : coefficient
    logic signed [9:0] value;

    assign coef_write[i] = rb_write & (rb_addr == EQ_COEF_ADDR + 10'(i));

    smr_clock_gate coef_gate (
      .clk       (clk),
      .enable    (rst | coef_write[i]),
      .scan_en   (scan_en),
      .gated_clk (coef_clk[i])
    );

    always_ff @(posedge coef_clk[i]) begin
      if (rst) begin
        value <= (i == EQ_TAPS / 2) ? 10'sd256 : 10'sd0;
      end else begin
        value <= rb_wdata[9:0];
      end
    end

    assign coef[i] = value;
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
