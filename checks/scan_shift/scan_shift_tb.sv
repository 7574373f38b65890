`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam int WALK = 64;
  localparam int MARGIN = 64;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wire apb_irq;
  wire apb_pready;
  wire apb_pslverr;
  wire [31:0] apb_prdata;
  wire ldpc_valid;
  wire ldpc_last;
  wire [31:0] ldpc_data;

  smr dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'd0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .fe_valid     (1'b0),
    .fe_sample    (32'd0),
    .fe_gate      (1'b0),
    .fe_sm1_miss  (1'b0),
    .fe_sm2_found (1'b0),
    .ldpc_valid   (ldpc_valid),
    .ldpc_ready   (1'b0),
    .ldpc_data    (ldpc_data),
    .ldpc_last    (ldpc_last),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // both clocks at the 10 ns shift period, in phase
  always #5 begin
    core_clk = ~core_clk;
    apb_clk = ~apb_clk;
  end

  int length [CHAINS];
  logic inverted [CHAINS];
  logic [MAX_CYCLES-1:0] pattern [CHAINS];
  logic [MAX_CYCLES-1:0] observed [CHAINS];

  function automatic logic [MAX_CYCLES-1:0] window(int first, int last);
    return ({MAX_CYCLES{1'b1}} << first) & ~({MAX_CYCLES{1'b1}} << (last + 1));
  endfunction

  function automatic string sense(logic invert);
    if (invert) begin
      return "inverted";
    end
    return "true";
  endfunction

  // bit j of observed is scan_out after j clock edges, so it holds input bit j - lag
  function automatic bit follows(int chain, int source, int lag, logic invert, int cycles);
    logic [MAX_CYCLES-1:0] difference;
    difference = (observed[chain] ^ (pattern[source] << lag) ^ {MAX_CYCLES{invert}}) & window(lag, cycles);
    return difference === '0;
  endfunction

  initial begin
    string chain_file;
    int file;
    int index;
    int longest;
    int cycles;
    int failures;
    logic [31:0] state;

    // chain lengths and inversions from the database
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SIMULATION FAIL: no +chains file given");
      $finish;
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("SIMULATION FAIL: cannot open %s", chain_file);
      $finish;
    end
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int fields;
      int bit_value;
      fields = $fscanf(file, "%d %d %d\n", index, length[c], bit_value);
      if (fields != 3 || index != c || length[c] < 1) begin
        $display("SIMULATION FAIL: line %0d of %s is not chain %0d", c + 1, chain_file, c);
        $finish;
      end
      inverted[c] = bit_value[0];
      if (length[c] > longest) begin
        longest = length[c];
      end
    end
    $fclose(file);

    // a 0011 walk, then a pseudo-random tail that outlasts the longest chain
    cycles = WALK + 2 * longest + MARGIN;
    if (cycles >= MAX_CYCLES) begin
      $display("SIMULATION FAIL: %0d shift cycles do not fit in %0d", cycles, MAX_CYCLES);
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      pattern[c] = '0;
      observed[c] = 'x;
      state = 32'h9e3779b9 * (c + 1);
      for (int j = 0; j < cycles; j++) begin
        if (j < WALK) begin
          pattern[c][j] = j[1];
        end else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          pattern[c][j] = state[31];
        end
      end
    end

    // shift
    for (int c = 0; c < CHAINS; c++) begin
      scan_in[c] = pattern[c][0];
    end
    for (int j = 1; j <= cycles; j++) begin
      @(negedge core_clk);
      for (int c = 0; c < CHAINS; c++) begin
        observed[c][j] = scan_out[c];
        scan_in[c] = pattern[c][j];
      end
    end

    // compare
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int wrong;
      int unknown;
      int first_wrong;
      string found;
      bit located;
      logic expected;

      located = 1'b0;
      wrong = 0;
      unknown = 0;
      first_wrong = 0;
      for (int j = length[c]; j <= cycles; j++) begin
        expected = pattern[c][j - length[c]] ^ inverted[c];
        if (observed[c][j] !== expected) begin
          if (observed[c][j] !== 1'b0 && observed[c][j] !== 1'b1) begin
            unknown++;
          end
          if (wrong == 0) begin
            first_wrong = j;
          end
          wrong++;
        end
      end
      if (wrong == 0) begin
        $display("chain %0d: PASS, %0d bits after %0d cycles, %s", c, cycles - length[c] + 1,
                 length[c], sense(inverted[c]));
        continue;
      end

      // look for the input and delay that the output does follow
      found = "follows no scan_in at any delay";
      for (int source = 0; source < CHAINS; source++) begin
        for (int lag = 1; lag <= cycles - WALK - MARGIN; lag++) begin
          for (int invert = 0; invert < 2; invert++) begin
            if (!located && follows(c, source, lag, invert[0], cycles)) begin
              found = $sformatf("matches scan_in[%0d] after %0d cycles, %s", source, lag, sense(invert[0]));
              located = 1'b1;
            end
          end
        end
      end
      $display("chain %0d: FAIL, %0d of %0d bits wrong (%0d unknown), first after %0d cycles, expected %0d cycles %s, %s",
               c, wrong, cycles - length[c] + 1, unknown, first_wrong, length[c], sense(inverted[c]), found);
      failures++;
    end

    if (failures == 0) begin
      $display("SIMULATION PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $display("SIMULATION FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
