module smr_timing_loop (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               det_start,
  input  logic [31:0]        tau0,
  input  logic               step,
  input  logic [7:0]         eq_z,
  output logic [4:0]         phi,
  output logic [1:0]         advance,
  output logic [7:0]         eg,
  output logic [3:0]         kg,
  output logic               eq_tail,
  input  logic               rb_write,
  input  logic               rb_read,
  input  logic [9:0]         rb_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        rb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]        rb_rdata
);

  localparam logic [9:0] LOOP_CFG_ADDR = 10'h011;
  localparam logic [9:0] LOOP_FREQ_ADDR = 10'h014;

  logic               loop_clk;
  logic               config_clk;
  logic               frequency_clk;
  logic               read_clk;
  logic               config_write;
  logic               frequency_write;

  // the loop gains are held one-hot, so that each shift is one and-or level
  logic [7:0]         kp_select;
  logic [7:0]         ki_select;
  logic [23:0]        loop_freq;

  logic signed [31:0] tau;
  logic [7:0]         tail_line;
  logic [3:0]         steps_entered;
  logic signed [7:0]  z_previous;
  logic signed [2:0]  q_previous;
  logic signed [10:0] te;
  logic signed [15:0] adj;
  logic signed [23:0] integrator;

  logic signed [7:0]  z;
  logic signed [3:0]  q_raw;
  logic signed [2:0]  q;
  logic signed [8:0]  level;
  logic signed [2:0]  q_negated;
  logic signed [10:0] te_next;

  logic               filter_valid;
  logic signed [15:0] integrator_term;
  logic [17:0]        te_proportional;
  logic [17:0]        te_integral;
  logic signed [18:0] adj_sum;
  logic signed [15:0] adj_next;
  logic signed [24:0] integrator_sum;
  logic signed [23:0] integrator_next;

  logic signed [17:0] fraction_difference;
  logic [15:0]        integer_next;

  function automatic logic [2:0] encode(input logic [7:0] select);
    encode = '0;
    for (int s = 0; s < 8; s++) begin
      encode = encode | ({3{select[s]}} & 3'(s));
    end
  endfunction

  // x times a slicer level as a copy of x, 2x or 0, inverted for a negative
  // level, with the carry-in left to the adder
  function automatic logic [10:0] scaled_row(input logic signed [7:0] x, input logic signed [2:0] scale);
    if (scale == 3'sd2 || scale == -3'sd2) begin
      scaled_row = 11'(x) << 1;
    end else if (scale == 3'sd0) begin
      scaled_row = '0;
    end else begin
      scaled_row = 11'(x);
    end
    scaled_row = scaled_row ^ {11{scale[2]}};
  endfunction

  assign z = $signed(eq_z);

  // slicer and errors
  always_comb begin
    q_raw = 4'((9'(z) + 9'sd16) >>> 5);
    if (q_raw > 4'sd2) begin
      q = 3'sd2;
    end else if (q_raw < -4'sd2) begin
      q = -3'sd2;
    end else begin
      q = q_raw[2:0];
    end

    // eg leaves unregistered, because smr_gain registers it scaled by KG
    level = 9'(q) * 9'sd32;
    if (q > 3'sd0) begin
      eg = 8'(9'(z) - level);
    end else if (q < 3'sd0) begin
      eg = 8'(level - 9'(z));
    end else begin
      eg = 8'sd0;
    end

    // te = z q_previous + z_previous (-q)
    q_negated = -q;
    te_next = $signed(scaled_row(z, q_previous) + scaled_row(z_previous, q_negated)
                      + 11'(q_previous[2]) + 11'(q_negated[2]));
  end

  // loop filter
  // the integrator term is held at zero until step 0 reaches this stage,
  // because a preset integrator would otherwise give adj(m) != 0 for m < 0
  always_comb begin
    filter_valid = steps_entered == 4'd9;
    integrator_term = filter_valid ? 16'(integrator >>> 8) : 16'sd0;
    te_proportional = '0;
    te_integral = '0;
    for (int s = 0; s < 8; s++) begin
      te_proportional = te_proportional | ({18{kp_select[s]}} & (18'(te) << s));
      te_integral = te_integral | ({18{ki_select[s]}} & (18'(te) << s));
    end

    adj_sum = 19'($signed(te_proportional)) + 19'(integrator_term);
    if (adj_sum[18:15] == 4'b0000 || (adj_sum[18:15] == 4'b1111 && adj_sum[14:0] != 15'd0)) begin
      adj_next = adj_sum[15:0];
    end else if (adj_sum[18]) begin
      adj_next = -16'sd32767;
    end else begin
      adj_next = 16'sd32767;
    end

    integrator_sum = 25'(integrator) + 25'($signed(te_integral));
    if (integrator_sum[24] == integrator_sum[23]) begin
      integrator_next = integrator_sum[23:0];
    end else if (integrator_sum[24]) begin
      integrator_next = -24'sd8388608;
    end else begin
      integrator_next = 24'sd8388607;
    end
  end

  // phase accumulator
  // the fraction decides between the three integer steps, which are formed
  // ahead from tau alone
  always_comb begin
    fraction_difference = $signed({2'b00, tau[15:0]}) - 18'(adj);
    case (fraction_difference[17:16])
      2'b11: begin
        integer_next = tau[31:16] - 16'd2;
        advance = 2'd2;
      end
      2'b01: begin
        integer_next = tau[31:16];
        advance = 2'd0;
      end
      default: begin
        integer_next = tau[31:16] - 16'd1;
        advance = 2'd1;
      end
    endcase
  end

  assign phi = tau[15:11];
  assign eq_tail = tail_line[7];

  smr_clock_gate loop_gate (
    .clk       (clk),
    .enable    (rst | det_start | step),
    .scan_en   (scan_en),
    .gated_clk (loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    if (rst) begin
      tau <= '0;
      tail_line <= '0;
      steps_entered <= '0;
      z_previous <= '0;
      q_previous <= '0;
      te <= '0;
      adj <= '0;
      integrator <= '0;
    end else if (det_start) begin
      tau <= tau0;
      tail_line <= '0;
      steps_entered <= '0;
      z_previous <= '0;
      q_previous <= '0;
      te <= '0;
      adj <= '0;
      integrator <= loop_freq;
    end else begin
      tau <= {integer_next, fraction_difference[15:0]};
      tail_line <= {tail_line[6:0], tau[31]};
      steps_entered <= filter_valid ? steps_entered : steps_entered + 4'd1;
      z_previous <= z;
      q_previous <= q;
      te <= te_next;
      adj <= adj_next;
      integrator <= integrator_next;
    end
  end

  // loop registers
  assign config_write = rb_write & (rb_addr == LOOP_CFG_ADDR);
  assign frequency_write = rb_write & (rb_addr == LOOP_FREQ_ADDR);

  smr_clock_gate config_gate (
    .clk       (clk),
    .enable    (rst | config_write),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      kp_select <= 8'b0100_0000;
      ki_select <= 8'b1000_0000;
      kg <= 4'd2;
    end else begin
      kp_select <= 8'd1 << rb_wdata[2:0];
      ki_select <= 8'd1 << rb_wdata[6:4];
      kg <= rb_wdata[11:8];
    end
  end

  smr_clock_gate frequency_gate (
    .clk       (clk),
    .enable    (rst | frequency_write),
    .scan_en   (scan_en),
    .gated_clk (frequency_clk)
  );

  always_ff @(posedge frequency_clk) begin
    if (rst) begin
      loop_freq <= '0;
    end else begin
      loop_freq <= rb_wdata[23:0];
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
    end else if (rb_addr == LOOP_CFG_ADDR) begin
      rb_rdata <= {20'd0, kg, 1'b0, encode(ki_select), 1'b0, encode(kp_select)};
    end else if (rb_addr == LOOP_FREQ_ADDR) begin
      rb_rdata <= {8'd0, loop_freq};
    end else begin
      rb_rdata <= '0;
    end
  end

endmodule
