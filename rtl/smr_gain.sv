module smr_gain (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               det_start,
  input  logic               step,
  input  logic [7:0]         y,
  input  logic [7:0]         eg,
  input  logic [3:0]         kg,
  output logic [7:0]         u,
  input  logic               rb_write,
  input  logic               rb_read,
  input  logic [9:0]         rb_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        rb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]        rb_rdata
);

  localparam logic [9:0] GAIN_INIT_ADDR = 10'h010;

  logic               pipeline_clk;
  logic               config_clk;
  logic               read_clk;
  logic               config_write;

  logic [11:0]        gain_init;
  logic [19:0]        gain;
  logic signed [13:0] product_high;
  logic signed [7:0]  product_low;
  logic signed [11:0] gain_step;

  logic signed [13:0] product_high_next;
  logic signed [7:0]  product_low_next;
  logic signed [11:0] u_rounded;
  logic signed [7:0]  u_next;
  logic signed [21:0] gain_difference;
  logic [19:0]        gain_next;

  // partial products over the two halves of gm
  // the low product keeps bits 13:6 only, because its lower bits can neither
  // carry into the rounding bit nor reach u
  assign product_high_next = 14'($signed(y)) * 14'($signed({1'b0, gain[19:14]}));
  assign product_low_next = 8'((14'($signed(y)) * 14'($signed({1'b0, gain[13:8]}))) >>> 6);

  // add, round and saturate
  always_comb begin
    u_rounded = 12'((product_high + 14'(product_low) + 14'sd2) >>> 2);
    if (u_rounded[11:7] == 5'b00000 || u_rounded[11:7] == 5'b11111) begin
      u_next = u_rounded[7:0];
    end else if (u_rounded[11]) begin
      u_next = -8'sd128;
    end else begin
      u_next = 8'sd127;
    end
  end

  // gain update
  always_comb begin
    gain_difference = $signed({2'b00, gain}) - 22'(gain_step);
    if (gain_difference[21]) begin
      gain_next = '0;
    end else if (gain_difference[20]) begin
      gain_next = '1;
    end else begin
      gain_next = gain_difference[19:0];
    end
  end

  smr_clock_gate pipeline_gate (
    .clk       (clk),
    .enable    (rst | det_start | step),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  always_ff @(posedge pipeline_clk) begin
    if (rst) begin
      product_high <= '0;
      product_low <= '0;
      u <= '0;
      gain_step <= '0;
      gain <= '0;
    end else if (det_start) begin
      product_high <= '0;
      product_low <= '0;
      u <= '0;
      gain_step <= '0;
      gain <= {gain_init, 8'd0};
    end else begin
      product_high <= product_high_next;
      product_low <= product_low_next;
      u <= u_next;
      gain_step <= $signed({eg, 4'd0}) >>> kg;
      gain <= gain_next;
    end
  end

  // initial gain register
  assign config_write = rb_write & (rb_addr == GAIN_INIT_ADDR);

  smr_clock_gate config_gate (
    .clk       (clk),
    .enable    (rst | config_write),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      gain_init <= 12'd256;
    end else begin
      gain_init <= rb_wdata[11:0];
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
    end else if (rb_addr == GAIN_INIT_ADDR) begin
      rb_rdata <= {20'd0, gain_init};
    end else begin
      rb_rdata <= '0;
    end
  end

endmodule
