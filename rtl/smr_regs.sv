module smr_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        access_request,
  output logic        access_acknowledge,
  output logic        core_in_reset,
  input  logic [9:0]  access_address,
  input  logic        access_write,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,
  output logic        rb_write,
  output logic        rb_read,
  output logic [9:0]  rb_addr,
  output logic [31:0] rb_wdata,
  input  logic [31:0] capture_rdata,
  input  logic [31:0] search_rdata,
  input  logic [31:0] control_rdata,
  input  logic [31:0] gain_rdata,
  input  logic [31:0] timing_rdata,
  input  logic [31:0] equalizer_rdata,
  input  logic [31:0] metric_rdata,
  input  logic [31:0] writeback_rdata
);

  logic       request_sync;
  logic [3:0] reset_count;
  logic       reset_clk;
  logic       armed;
  logic       execute;
  logic       read_late;
  logic       bus_clk;
  logic       read_clk;

  smr_sync #(.STAGES(3)) u_request_sync (
    .clk (clk),
    .d   (access_request),
    .q   (request_sync)
  );

  // in-reset flag
  smr_clock_gate u_reset_gate (
    .clk       (clk),
    .enable    (rst || core_in_reset),
    .scan_en   (scan_en),
    .gated_clk (reset_clk)
  );

  always_ff @(posedge reset_clk) begin
    if (rst) begin
      core_in_reset <= 1'b1;
      reset_count   <= '0;
    end else begin
      core_in_reset <= (reset_count != 4'd15);
      reset_count   <= reset_count + 4'd1;
    end
  end

  // request detector
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (!core_in_reset && !request_sync) begin
      armed <= 1'b1;
    end
  end

  assign execute = armed && request_sync && !access_acknowledge && !rb_write && !rb_read && !read_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_write           <= 1'b0;
      rb_read            <= 1'b0;
      read_late          <= 1'b0;
      access_acknowledge <= 1'b0;
    end else begin
      rb_write           <= execute && access_write;
      rb_read            <= execute && !access_write;
      read_late          <= rb_read;
      access_acknowledge <= rb_write || read_late || (access_acknowledge && request_sync);
    end
  end

  // bus address and data
  smr_clock_gate u_bus_gate (
    .clk       (clk),
    .enable    (execute),
    .scan_en   (scan_en),
    .gated_clk (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    rb_addr  <= access_address;
    rb_wdata <= access_wdata;
  end

  // read data
  smr_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_late),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    access_rdata <= capture_rdata | search_rdata | control_rdata | gain_rdata | timing_rdata | equalizer_rdata | metric_rdata | writeback_rdata;
  end

endmodule
