`timescale 1ns / 1ps

module reset_sim_tb;

  localparam logic [11:0] CTRL          = 12'h000;
  localparam logic [11:0] STATUS        = 12'h004;
  localparam logic [11:0] IRQ_STATUS    = 12'h008;
  localparam logic [11:0] CAPTURE_COUNT = 12'h010;
  localparam logic [11:0] SEARCH_LEN    = 12'h020;

  localparam real CORE_PERIOD = 1.0;
  localparam real APB_PERIOD  = 5.038;
  localparam real APB_OFFSET  = 1.237;
  localparam int  IDLE_CYCLES = 300;
  localparam int  APB_WAIT_LIMIT = 40;
  localparam real WATCHDOG_NS = 60000.0;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_clk = 1'b0;
  logic apb_rst_n = 1'b0;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;

  logic fe_valid = 1'b0;
  logic [31:0] fe_sample = '0;
  logic fe_gate = 1'b0;
  logic fe_sm1_miss = 1'b0;
  logic fe_sm2_found = 1'b0;

  logic ldpc_valid;
  logic ldpc_ready = 1'b1;
  logic [31:0] ldpc_data;
  logic ldpc_last;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  smr dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .fe_valid     (fe_valid),
    .fe_sample    (fe_sample),
    .fe_gate      (fe_gate),
    .fe_sm1_miss  (fe_sm1_miss),
    .fe_sm2_found (fe_sm2_found),
    .ldpc_valid   (ldpc_valid),
    .ldpc_ready   (ldpc_ready),
    .ldpc_data    (ldpc_data),
    .ldpc_last    (ldpc_last),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  bit skip_reset = 1'b0;
  bit core_checking = 1'b0;
  bit apb_checking = 1'b0;
  string phase_name = "power-up";

  longint core_cycle = 0;
  longint core_samples = 0;
  longint apb_samples = 0;
  int unknown_samples = 0;
  int unknown_link_data = 0;
  int unknown_read_data = 0;
  int failures = 0;
  int reads_done = 0;
  int ready_seed = 11;
  string first_failure = "";

  function automatic void fail(input string message);
    if (failures == 0) first_failure = message;
    failures = failures + 1;
    if (failures <= 20) $display("error: %s (%s, core cycle %0d, %0.3f ns)", message, phase_name, core_cycle, $realtime);
  endfunction

  // $isunknown is not used, because Icarus 13 takes it as true inside an if
  function automatic bit unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  // clocks
  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(APB_OFFSET);
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD / 2.0);
      apb_clk = 1'b0;
      #(APB_PERIOD / 2.0);
    end
  end

  // decoder ready
  always @(negedge core_clk) begin
    ldpc_ready = $random(ready_seed);
  end

  // output monitors
  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    if (core_checking) begin
      core_samples = core_samples + 1;
      if (unknown({ldpc_valid, ldpc_last, scan_out})) begin
        unknown_samples = unknown_samples + 1;
        fail($sformatf("unknown core output: ldpc_valid %b ldpc_last %b scan_out %b", ldpc_valid, ldpc_last, scan_out));
      end
      if (ldpc_valid === 1'b1) fail("ldpc_valid high with no fragment started");
      if (ldpc_valid !== 1'b1 && unknown(ldpc_data)) unknown_link_data = unknown_link_data + 1;
    end
  end

  always @(posedge apb_clk) begin
    if (apb_checking) begin
      apb_samples = apb_samples + 1;
      if (unknown({apb_pready, apb_pslverr, apb_irq})) begin
        unknown_samples = unknown_samples + 1;
        fail($sformatf("unknown apb output: apb_pready %b apb_pslverr %b apb_irq %b", apb_pready, apb_pslverr, apb_irq));
      end
      if (apb_pready === 1'b1 && !apb_pwrite && unknown(apb_prdata)) fail("apb_prdata unknown with apb_pready on a read");
      if (apb_pready !== 1'b1 && unknown(apb_prdata)) unknown_read_data = unknown_read_data + 1;
    end
  end

  // the port registers reset at the third edge that sees the pin low, so the first sample is the fourth edge
  task automatic arm_core_check();
    repeat (3) @(posedge core_clk);
    @(negedge core_clk);
    core_checking = 1'b1;
  endtask

  task automatic arm_apb_check();
    repeat (3) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_checking = 1'b1;
  endtask

  // apb master
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int waited = 0;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    apb_pwdata = {20'hC5A39, address};
    @(negedge apb_clk);
    apb_penable = 1'b1;
    forever begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) break;
      waited = waited + 1;
      if (waited > APB_WAIT_LIMIT) begin
        fail($sformatf("read of %03h got no apb_pready within %0d apb_clk cycles", address, APB_WAIT_LIMIT));
        break;
      end
    end
    data = apb_prdata;
    error = apb_pslverr;
    reads_done = reads_done + 1;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic read_status_group(input bit expect_clean);
    logic [11:0] addresses [4] = '{STATUS, IRQ_STATUS, CAPTURE_COUNT, SEARCH_LEN};
    logic [31:0] data;
    logic error;
    foreach (addresses[i]) begin
      apb_read(addresses[i], data, error);
      $display("read %03h: %h, apb_pslverr %b (%s)", addresses[i], data, error, phase_name);
      if (expect_clean && error !== 1'b0) fail($sformatf("read of %03h ended with apb_pslverr", addresses[i]));
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge apb_clk);
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(input int cycles);
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (cycles) @(negedge apb_clk);
    apb_rst_n = 1'b1;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", WATCHDOG_NS));
    $display("RESET SIM FAIL: %s", first_failure);
    $finish;
  end

  initial begin
    logic [31:0] data;
    logic error;

    skip_reset = $test$plusargs("skip_reset");

    // power-up reset
    if (skip_reset) begin
      core_rst_n = 1'b1;
      apb_rst_n = 1'b1;
      $display("both resets are held high from time zero (skip_reset)");
    end
    fork
      arm_core_check();
      arm_apb_check();
      begin
        repeat (4) @(negedge apb_clk);
        if (!skip_reset) apb_rst_n = 1'b1;
      end
      begin
        repeat (12) @(negedge core_clk);
        if (!skip_reset) core_rst_n = 1'b1;
      end
    join

    phase_name = "idle after power-up";
    idle(IDLE_CYCLES);
    phase_name = "reads after power-up";
    read_status_group(1'b1);
    phase_name = "idle after reads";
    idle(IDLE_CYCLES);

    // core reset alone
    phase_name = "core reset alone";
    core_reset_pulse(5);
    apb_read(STATUS, data, error);
    $display("read %03h in the first apb_clk cycle after the core reset: %h, apb_pslverr %b", STATUS, data, error);
    idle(IDLE_CYCLES);
    read_status_group(1'b1);
    phase_name = "core reset across a read";
    fork
      apb_read(CTRL, data, error);
      begin
        repeat (7) @(negedge core_clk);
        core_reset_pulse(3);
      end
    join
    $display("read %03h across the core reset: %h, apb_pslverr %b", CTRL, data, error);
    idle(IDLE_CYCLES);
    read_status_group(1'b1);

    // apb reset alone
    phase_name = "apb reset alone";
    apb_reset_pulse(3);
    apb_read(STATUS, data, error);
    $display("read %03h in the first apb_clk cycle after the apb reset: %h, apb_pslverr %b", STATUS, data, error);
    idle(IDLE_CYCLES);
    phase_name = "apb reset in an access";
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_paddr = STATUS;
    apb_pwrite = 1'b0;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    @(negedge apb_clk);
    apb_reset_pulse(2);
    idle(IDLE_CYCLES);
    read_status_group(1'b1);
    phase_name = "idle at the end";
    idle(IDLE_CYCLES);

    $display("FIGURE reset_sim core_edges %0d apb_edges %0d unknown_control_samples %0d apb_reads %0d",
             core_samples, apb_samples, unknown_samples, reads_done);
    $display("FIGURE reset_sim unknown ldpc_data while not valid %0d, unknown apb_prdata outside apb_pready %0d",
             unknown_link_data, unknown_read_data);
    if (core_samples == 0 || apb_samples == 0) fail("no edge was sampled");
    if (failures == 0) begin
      $display("RESET SIM PASS");
    end else begin
      $display("%0d errors", failures);
      $display("RESET SIM FAIL: %s", first_failure);
    end
    $finish;
  end

endmodule
