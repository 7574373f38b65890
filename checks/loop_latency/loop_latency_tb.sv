`timescale 1ns / 1ps

module loop_latency_tb;

  localparam logic [11:0] CTRL   = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;

  localparam logic [31:0] ENABLE = 32'h01;
  localparam logic [31:0] START  = 32'h10;
  localparam logic [2:0]  STATE_HELD = 3'd2;

  localparam real CORE_PERIOD = 1.0;
  localparam real APB_PERIOD  = 5.038;
  localparam real APB_OFFSET  = 1.237;
  localparam int  HEADER_WORDS = 16;
  localparam int  CASE_WORDS = 8192;
  localparam int  APB_WAIT_LIMIT = 40;
  localparam real WATCHDOG_NS = 30000.0;
  localparam int  LATENCY_LIMIT = 14;
  localparam int  ARRIVAL_WINDOW = 64;
  localparam int  TWINS = 5;
  localparam int  FIRST_INJECTION = 300;
  localparam int  INJECTION_SPACING = 40;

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

  logic fe_valid = 1'b0;
  logic [31:0] fe_sample = '0;
  logic fe_gate = 1'b0;
  logic fe_sm1_miss = 1'b0;
  logic fe_sm2_found = 1'b0;
  logic ldpc_ready = 1'b1;

  // the reference and its twins see the same inputs, and only the reference drives the testbench
  smr reference (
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
    .apb_irq      (),
    .fe_valid     (fe_valid),
    .fe_sample    (fe_sample),
    .fe_gate      (fe_gate),
    .fe_sm1_miss  (fe_sm1_miss),
    .fe_sm2_found (fe_sm2_found),
    .ldpc_valid   (),
    .ldpc_ready   (ldpc_ready),
    .ldpc_data    (),
    .ldpc_last    (),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     ()
  );

  string case_name = "workload";
  logic [63:0] case_words [0:CASE_WORDS-1];
  int case_writes = 0;
  int case_groups = 0;
  int case_decisions = 0;
  int hint_group = -1;

  longint core_cycle = 0;
  int steps_seen = 0;
  bit detecting = 1'b0;
  int failures = 0;
  string first_failure = "";

  int latency [TWINS];
  bit measured [TWINS];

  function automatic void fail(input string message);
    if (failures == 0) first_failure = message;
    failures = failures + 1;
    $display("error: %s (core cycle %0d)", message, core_cycle);
  endfunction

  function automatic int injection_step(input int twin_index);
    return FIRST_INJECTION + INJECTION_SPACING * twin_index;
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

  // reference steps since det_start
  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    if (reference.det_start === 1'b1) begin
      detecting = 1'b1;
      steps_seen = 0;
    end else if (detecting && reference.step === 1'b1) begin
      steps_seen = steps_seen + 1;
    end
  end

  // tracking before the first injection
  longint error_magnitude_sum = 0;

  always @(negedge core_clk) begin
    if (detecting && reference.step === 1'b1 && steps_seen >= FIRST_INJECTION - 100 && steps_seen < FIRST_INJECTION) begin
      error_magnitude_sum = error_magnitude_sum + longint'(reference.u_timing_loop.te[10] ? -reference.u_timing_loop.te
                                                                                          : reference.u_timing_loop.te);
      if (steps_seen == FIRST_INJECTION - 1) begin
        $display("reference over steps %0d to %0d: mean |te| %0.2f, integrator %0d",
                 FIRST_INJECTION - 100, FIRST_INJECTION - 1, real'(error_magnitude_sum) / 100.0,
                 reference.u_timing_loop.integrator);
      end
    end
  end

  // twins
  // each twin takes the inverted window of the reference for exactly one step, and the count runs from
  // the edge that samples it to the edge that first loads a tau different from the reference's
  for (genvar i = 0; i < TWINS; i++) begin : twins
    smr twin (
      .core_clk     (core_clk),
      .core_rst_n   (core_rst_n),
      .apb_clk      (apb_clk),
      .apb_rst_n    (apb_rst_n),
      .apb_psel     (apb_psel),
      .apb_penable  (apb_penable),
      .apb_pwrite   (apb_pwrite),
      .apb_paddr    (apb_paddr),
      .apb_pwdata   (apb_pwdata),
      .apb_prdata   (),
      .apb_pready   (),
      .apb_pslverr  (),
      .apb_irq      (),
      .fe_valid     (fe_valid),
      .fe_sample    (fe_sample),
      .fe_gate      (fe_gate),
      .fe_sm1_miss  (fe_sm1_miss),
      .fe_sm2_found (fe_sm2_found),
      .ldpc_valid   (),
      .ldpc_ready   (ldpc_ready),
      .ldpc_data    (),
      .ldpc_last    (),
      .scan_en      (1'b0),
      .test_mode    (1'b0),
      .scan_in      (8'd0),
      .scan_out     ()
    );

    logic [63:0] inverted_window;
    int cycles;

    initial begin
      measured[i] = 1'b0;
      latency[i] = 0;
      wait (detecting);
      forever begin
        @(negedge core_clk);
        if (reference.step === 1'b1 && steps_seen == injection_step(i)) break;
      end
      if (twin.u_interpolator.window !== reference.u_interpolator.window
          || twin.u_timing_loop.tau !== reference.u_timing_loop.tau) begin
        fail($sformatf("twin %0d differs from the reference before its injection", i));
      end
      inverted_window = ~reference.u_interpolator.window;
      force twin.u_interpolator.window = inverted_window;
      @(negedge core_clk);
      release twin.u_interpolator.window;
      cycles = 1;
      while (twin.u_timing_loop.tau === reference.u_timing_loop.tau && cycles < ARRIVAL_WINDOW) begin
        @(negedge core_clk);
        cycles = cycles + 1;
      end
      if (twin.u_timing_loop.tau !== reference.u_timing_loop.tau) begin
        latency[i] = cycles;
        measured[i] = 1'b1;
        $display("step %0d: tau differs %0d cycles after the inverted window (reference %h, twin %h)",
                 injection_step(i), cycles, reference.u_timing_loop.tau, twin.u_timing_loop.tau);
      end else begin
        fail($sformatf("step %0d: tau did not change within %0d cycles of the inverted window",
                       injection_step(i), ARRIVAL_WINDOW));
      end
    end
  end

  // apb master
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited = 0;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    forever begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) break;
      waited = waited + 1;
      if (waited > APB_WAIT_LIMIT) begin
        fail($sformatf("access to %03h got no apb_pready", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    apb_access(1'b1, address, data, read_data, error);
    if (error !== 1'b0) fail($sformatf("write to %03h ended with apb_pslverr", address));
  endtask

  task automatic load_case();
    string path;
    string line;
    logic [63:0] word;
    int file;
    int count = 0;
    void'($value$plusargs("case=%s", case_name));
    path = {"tests/cases/", case_name, ".hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("case file %s is missing", path));
      return;
    end
    while (count < CASE_WORDS && $fgets(line, file) != 0) begin
      if (line.substr(0, 1) != "//" && $sscanf(line, "%h", word) == 1) begin
        case_words[count] = word;
        count = count + 1;
      end
    end
    $fclose(file);
    if (count < HEADER_WORDS || count < HEADER_WORDS + int'(case_words[0]) + int'(case_words[1])) begin
      fail($sformatf("case file %s holds %0d words, fewer than its header needs", path, count));
      return;
    end
    case_writes = int'(case_words[0]);
    case_groups = int'(case_words[1]);
    case_decisions = int'(case_words[7]);
    hint_group = (case_words[10] == '1) ? -1 : int'(case_words[10]);
    if (case_words[3][0] !== 1'b1) fail($sformatf("case %s finds no mark", case_name));
    if (case_decisions < injection_step(TWINS - 1) + ARRIVAL_WINDOW) begin
      fail($sformatf("case %s has %0d decisions, too few for the last injection", case_name, case_decisions));
    end
    $display("case %s: %0d writes, %0d groups, %0d decisions", case_name, case_writes, case_groups, case_decisions);
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", WATCHDOG_NS));
    $display("LOOP LATENCY FAIL: %s", first_failure);
    $finish;
  end

  initial begin
    logic [31:0] status;
    logic error;
    int reads;
    int smallest;

    load_case();
    if (failures != 0) begin
      $display("LOOP LATENCY FAIL: %s", first_failure);
      $finish;
    end

    // resets
    repeat (4) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (40) @(negedge core_clk);
    reads = 0;
    do begin
      apb_access(1'b0, STATUS, '0, status, error);
      reads = reads + 1;
    end while (error !== 1'b0 && reads < 20);

    // configuration and capture
    for (int i = 0; i < case_writes; i++) begin
      apb_write(case_words[HEADER_WORDS + i][43:32], case_words[HEADER_WORDS + i][31:0]);
    end
    apb_write(CTRL, ENABLE);
    @(negedge core_clk);
    fe_gate = 1'b1;
    fe_sm1_miss = 1'b1;
    @(negedge core_clk);
    for (int g = 0; g < case_groups; g++) begin
      fe_valid = 1'b1;
      fe_sample = case_words[HEADER_WORDS + case_writes + g][31:0];
      fe_sm2_found = (g == hint_group);
      @(negedge core_clk);
    end
    fe_valid = 1'b0;
    fe_sm2_found = 1'b0;
    fe_gate = 1'b0;
    fe_sm1_miss = 1'b0;
    @(negedge core_clk);

    reads = 0;
    do begin
      apb_access(1'b0, STATUS, '0, status, error);
      reads = reads + 1;
    end while (status[2:0] !== STATE_HELD && reads < 20);
    if (status[2:0] !== STATE_HELD) fail("the capture was not held");

    // detection
    apb_write(CTRL, ENABLE | START);
    wait (detecting);
    $display("det_start at core cycle %0d", core_cycle);
    repeat (injection_step(TWINS - 1) + ARRIVAL_WINDOW + 4) @(negedge core_clk);

    smallest = 0;
    for (int i = 0; i < TWINS; i++) begin
      if (!measured[i]) begin
        fail($sformatf("no measurement at step %0d", injection_step(i)));
      end else if (smallest == 0 || latency[i] < smallest) begin
        smallest = latency[i];
      end
    end
    $display("FIGURE loop_latency %0d cycles (case %s, smallest of %0d injections)", smallest, case_name, TWINS);
    if (failures == 0 && smallest > LATENCY_LIMIT) begin
      fail($sformatf("loop latency %0d cycles over the limit of %0d", smallest, LATENCY_LIMIT));
    end
    if (failures == 0) begin
      $display("LOOP LATENCY PASS (%0d cycles)", smallest);
    end else begin
      $display("LOOP LATENCY FAIL: %s", first_failure);
    end
    $finish;
  end

endmodule
