module smr_capture (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         fe_valid,
  input  logic [31:0]  fe_sample,
  input  logic         fe_gate,
  input  logic         fe_sm1_miss,
  input  logic         fe_sm2_found,
  input  logic         cap_arm,
  input  logic         frag_busy,
  output logic         cap_held,
  output logic         cap_active,
  output logic [14:0]  cap_count,
  output logic         hint_valid,
  output logic [14:0]  hint,
  output logic [4:0]   cap_sram_ce,
  output logic         cap_sram_we,
  output logic [7:0]   cap_sram_addr,
  output logic [127:0] cap_sram_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         rb_write,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         rb_read,
  input  logic [9:0]   rb_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  rb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  rb_rdata
);

  localparam logic [14:0] CAPACITY = 15'd20480;

  localparam logic [9:0] ADDRESS_CAPTURE_COUNT = 10'h004;
  localparam logic [9:0] ADDRESS_SM2_HINT      = 10'h005;
  localparam logic [9:0] ADDRESS_REFUSED       = 10'h006;

  logic        valid_q;
  logic [31:0] sample_q;
  logic        gate_q;
  logic        miss_q;
  logic        found_q;
  logic        gate_last;
  logic        miss_seen;
  logic        rise;
  logic        start;
  logic        finish;
  logic        store;
  logic        hint_load;
  logic        write_request;
  logic [14:0] base;
  logic [10:0] word;
  logic [15:0] refused;
  logic [31:0] read_value;
  logic        count_clk;
  logic        hint_clk;
  logic        refused_clk;
  logic        address_clk;
  logic        read_clk;

  // port registers
  always_ff @(posedge clk) begin
    valid_q  <= fe_valid;
    sample_q <= fe_sample;
    gate_q   <= fe_gate;
    miss_q   <= fe_sm1_miss;
    found_q  <= fe_sm2_found;
  end

  // gate edges
  // gate_last leaves reset high, so a gate that is already high starts nothing
  always_ff @(posedge clk) begin
    if (rst) begin
      gate_last <= 1'b1;
    end else begin
      gate_last <= gate_q;
    end
  end

  assign rise   = gate_q && !gate_last;
  assign start  = rise && cap_arm;
  assign finish = cap_active && !gate_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_active <= 1'b0;
      miss_seen  <= 1'b0;
    end else begin
      cap_active <= start || (cap_active && gate_q);
      miss_seen  <= start ? miss_q : (miss_seen || (cap_active && gate_q && miss_q));
    end
  end

  assign cap_held = finish && miss_seen;

  // sample count and hint
  assign base  = start ? 15'd0 : cap_count;
  assign store = valid_q && gate_q && (cap_active || start) && (base != CAPACITY);

  smr_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (rst || start || store),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      cap_count <= '0;
    end else begin
      cap_count <= base + (store ? 15'd4 : 15'd0);
    end
  end

  assign hint_load = store && found_q && (start || !hint_valid);

  smr_clock_gate u_hint_gate (
    .clk       (clk),
    .enable    (rst || start || hint_load),
    .scan_en   (scan_en),
    .gated_clk (hint_clk)
  );

  always_ff @(posedge hint_clk) begin
    if (rst) begin
      hint_valid <= 1'b0;
      hint       <= '0;
    end else begin
      hint_valid <= hint_load;
      hint       <= hint_load ? base : 15'd0;
    end
  end

  // refusals
  smr_clock_gate u_refused_gate (
    .clk       (clk),
    .enable    (rst || (rise && frag_busy && (refused != 16'hffff))),
    .scan_en   (scan_en),
    .gated_clk (refused_clk)
  );

  always_ff @(posedge refused_clk) begin
    if (rst) begin
      refused <= '0;
    end else begin
      refused <= refused + 16'd1;
    end
  end

  // lane packing
  // loading lane 0 clears the others, so the lanes of a last partial word past N read as zero
  for (genvar g = 0; g < 4; g++) begin : g_lane
    logic        lane_clk;
    logic [31:0] lane;

    smr_clock_gate u_lane_gate (
      .clk       (clk),
      .enable    (store && ((base[3:2] == 2'(g)) || (base[3:2] == 2'd0))),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane <= (base[3:2] == 2'(g)) ? sample_q : 32'd0;
    end

    assign cap_sram_wdata[32*g +: 32] = lane;
  end

  // word writes
  assign write_request = (store && (base[3:2] == 2'd3)) || (finish && (cap_count[3:0] != 4'd0));
  assign word          = base[14:4];

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_sram_ce <= '0;
    end else begin
      cap_sram_ce <= write_request ? (5'd1 << word[10:8]) : 5'd0;
    end
  end

  smr_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (write_request),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    cap_sram_addr <= word[7:0];
  end

  assign cap_sram_we = 1'b1;

  // register read
  always_comb begin
    case (rb_addr)
      ADDRESS_CAPTURE_COUNT: read_value = {17'd0, cap_count};
      ADDRESS_SM2_HINT:      read_value = {hint_valid, 16'd0, hint};
      ADDRESS_REFUSED:       read_value = {16'd0, refused};
      default:               read_value = '0;
    endcase
  end

  smr_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (rb_read),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rb_rdata <= read_value;
  end

endmodule
