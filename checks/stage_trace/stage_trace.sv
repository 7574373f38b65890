module smr_stage_trace;

  localparam int HEADER_WORDS = 8;
  localparam int TRACE_WORDS = 65536;
  localparam int POINTS = 24;
  localparam int SHIFT_LIMIT = 3;
  localparam logic [15:0] OVER = 16'h7FFF;
  localparam logic [15:0] NOT_COMPARED = 16'hFFFF;
  localparam logic [20:0] PAIR_OFFSET = 21'(2 * 256 * 341);
  localparam logic [17:0] INTERPOLATOR_PAIR_OFFSET = 18'(2 * 256 * 341);

  // same order as STAGE_POINTS in model/trace.py
  string point_name [POINTS] = '{"window", "phi", "tau", "rows", "pairs", "y", "gain", "product", "u", "eq_pairs",
                                 "eq_partial", "z", "te", "gain_step", "predictor", "adj", "integrator", "w",
                                 "distance", "square", "bm", "bm_flag", "pm", "dec"};
  int point_words [POINTS] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 8, 8, 4, 1, 4, 1};
  int point_offset [POINTS];
  int point_first [POINTS];

  string directory = "";
  logic [63:0] expected [0:TRACE_WORDS-1];
  logic [63:0] observed [0:TRACE_WORDS-1];
  int words_per_cycle = 0;
  int trace_cycles = 0;
  int fill_cycles = 0;
  int trace_steps = 0;
  int eq_taps = 0;

  bit active = 1'b0;
  int cycle = 0;
  string traced_case = "";

  function automatic void stage_fail(input string message);
    smr_tb.fail({"stage trace: ", message, smr_tb.context_text()});
  endfunction

  function automatic logic [63:0] signed_word(input longint value);
    return 64'(value);
  endfunction

  // sums of the redundant forms, as the next stage of the RTL reads them
  function automatic longint interpolator_rows();
    longint total = 0;
    logic [17:0] pair;
    logic [8:0] row;
    for (int p = 0; p < 4; p++) begin
      pair = -INTERPOLATOR_PAIR_OFFSET;
      for (int half = 0; half < 2; half++) begin
        for (int i = 0; i < 5; i++) begin
          row = smr_tb.dut.u_interpolator.tap_row[p + 4 * half][i];
          pair = pair + (18'({~row[8], row[7:0]}) << (2 * i));
          pair = pair + (18'(smr_tb.dut.u_interpolator.tap_negative[p + 4 * half][i]) << (2 * i));
        end
      end
      total = total + longint'($signed(pair));
    end
    return total;
  endfunction

  function automatic longint interpolator_pairs();
    longint total = 0;
    for (int p = 0; p < 4; p++) total = total + longint'(smr_tb.dut.u_interpolator.pair_sum[p]);
    return total;
  endfunction

  function automatic longint gain_product();
    longint high = longint'(smr_tb.dut.u_gain.product_high);
    longint low = longint'(smr_tb.dut.u_gain.product_low);
    return (high + low + 2) >>> 2;
  endfunction

  function automatic longint equalizer_pairs();
    logic [20:0] total = '0;
    for (int p = 0; p < (eq_taps + 1) / 2; p++) begin
      total = total + smr_tb.dut.u_equalizer.pair_sum[p] + smr_tb.dut.u_equalizer.pair_carry[p];
    end
    total = total - 21'((eq_taps + 1) / 2) * PAIR_OFFSET;
    return longint'($signed(total));
  endfunction

  function automatic longint equalizer_partial();
    logic [20:0] total = smr_tb.dut.u_equalizer.partial_sum + smr_tb.dut.u_equalizer.partial_carry - 21'd127;
    return longint'($signed(total));
  endfunction

  // rtl words of one point in the present cycle
  function automatic void read_point(input int point, ref logic [63:0] words [8]);
    logic [15:0] lane;
    for (int i = 0; i < 8; i++) words[i] = '0;
    case (point_name[point])
      "window": words[0] = 64'(smr_tb.dut.u_interpolator.window);
      "phi": words[0] = 64'(smr_tb.dut.u_interpolator.phi);
      "tau": words[0] = signed_word(longint'(smr_tb.dut.u_timing_loop.tau));
      "rows": words[0] = signed_word(interpolator_rows());
      "pairs": words[0] = signed_word(interpolator_pairs());
      "y": words[0] = signed_word(longint'($signed(smr_tb.dut.u_interpolator.y)));
      "gain": words[0] = 64'(smr_tb.dut.u_gain.gain);
      "product": words[0] = signed_word(gain_product());
      "u": words[0] = signed_word(longint'($signed(smr_tb.dut.u_gain.u)));
      "eq_pairs": words[0] = signed_word(equalizer_pairs());
      "eq_partial": words[0] = signed_word(equalizer_partial());
      "z": words[0] = signed_word(longint'($signed(smr_tb.dut.u_equalizer.eq_z)));
      "te": words[0] = signed_word(longint'(smr_tb.dut.u_timing_loop.te));
      "gain_step": words[0] = signed_word(longint'(smr_tb.dut.u_gain.gain_step));
      "predictor": begin
        words[0][15:0] = 16'(smr_tb.dut.u_branch_metric.p1_product);
        words[0][31:16] = 16'(smr_tb.dut.u_branch_metric.p2_product);
        words[0][39:32] = smr_tb.dut.u_branch_metric.product_z;
        words[0][40] = smr_tb.dut.u_branch_metric.product_flag;
      end
      "adj": words[0] = signed_word(longint'(smr_tb.dut.u_timing_loop.adj));
      "integrator": words[0] = signed_word(longint'(smr_tb.dut.u_timing_loop.integrator));
      "w": words[0] = signed_word(longint'(smr_tb.dut.u_branch_metric.whitened[0]));
      "distance": begin
        for (int b = 0; b < 32; b++) begin
          lane = smr_tb.dut.u_branch_metric.difference_over[b] ? OVER
               : 16'($signed(smr_tb.dut.u_branch_metric.difference[b]));
          words[b / 4][16 * (b % 4) +: 16] = lane;
        end
      end
      "square": begin
        for (int b = 0; b < 32; b++) words[b / 4][16 * (b % 4) +: 16] = 16'(smr_tb.dut.u_branch_metric.square[b]);
      end
      "bm": begin
        for (int b = 0; b < 32; b++) words[b / 8][8 * (b % 8) +: 8] = smr_tb.dut.u_branch_metric.bm_metric[b];
      end
      "bm_flag": words[0] = 64'(smr_tb.dut.u_branch_metric.bm_flag);
      "pm": begin
        for (int s = 0; s < 16; s++) words[s / 4][16 * (s % 4) +: 16] = 16'(smr_tb.dut.u_viterbi.path_metric[s]);
      end
      "dec": words[0] = 64'(smr_tb.dut.u_viterbi.decision_low);
      default: ;
    endcase
  endfunction

  // squares of out-of-range distances are not compared
  function automatic bit word_matches(input int point, input logic [63:0] model, input logic [63:0] rtl);
    if (point_name[point] != "square") return model === rtl;
    for (int lane = 0; lane < 4; lane++) begin
      if (model[16 * lane +: 16] != NOT_COMPARED && model[16 * lane +: 16] !== rtl[16 * lane +: 16]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int model_index(input int line, input int point, input int word);
    return HEADER_WORDS + line * words_per_cycle + 1 + point_first[point] + word;
  endfunction

  function automatic bit point_held(input int line, input int point);
    if (line < 0 || line >= trace_cycles) return 1'b0;
    return expected[HEADER_WORDS + line * words_per_cycle][point];
  endfunction

  function automatic bit load_trace(input string name);
    string path = {directory, "/", name, ".stages.hex"};
    int file = $fopen(path, "r");
    if (file == 0) return 1'b0;
    $fclose(file);
    for (int i = 0; i < TRACE_WORDS; i++) expected[i] = '0;
    $readmemh(path, expected);
    trace_cycles = int'(expected[0]);
    words_per_cycle = int'(expected[1]);
    fill_cycles = int'(expected[2]);
    trace_steps = int'(expected[3]);
    eq_taps = int'(expected[4]);
    for (int point = 0; point < POINTS; point++) point_offset[point] = int'(expected[5 + point / 16][4 * (point % 16) +: 4]);
    if (words_per_cycle != point_first[POINTS - 1] + point_words[POINTS - 1] + 1) begin
      stage_fail($sformatf("%s has %0d words a cycle, the monitor reads %0d", path, words_per_cycle,
                           point_first[POINTS - 1] + point_words[POINTS - 1] + 1));
    end
    if (eq_taps != smr_tb.EQ_TAPS) stage_fail($sformatf("%s is for EQ_TAPS %0d, the bench has %0d", path, eq_taps, smr_tb.EQ_TAPS));
    if (HEADER_WORDS + trace_cycles * words_per_cycle > TRACE_WORDS) stage_fail($sformatf("%s is too long", path));
    return 1'b1;
  endfunction

  // the offset at which each point matches the model over the whole fragment
  task automatic report_offsets();
    for (int point = 0; point < POINTS; point++) begin
      string found = "";
      for (int shift = -SHIFT_LIMIT; shift <= SHIFT_LIMIT; shift++) begin
        bit agrees = 1'b1;
        int compared = 0;
        for (int line = 0; line < trace_cycles && agrees; line++) begin
          if (!point_held(line - shift, point)) continue;
          for (int word = 0; word < point_words[point]; word++) begin
            if (!word_matches(point, expected[model_index(line - shift, point, word)],
                              observed[line * words_per_cycle + point_first[point] + word])) agrees = 1'b0;
          end
          compared = compared + 1;
        end
        if (agrees && compared > 0) found = {found, $sformatf(" k + %0d", point_offset[point] + shift)};
      end
      $display("stage trace %s: %s matches the model at%s", traced_case, point_name[point],
               found == "" ? " no offset" : found);
    end
  endtask

  initial begin
    point_first[0] = 0;
    for (int point = 1; point < POINTS; point++) point_first[point] = point_first[point - 1] + point_words[point - 1];
    if (!$value$plusargs("stage_trace=%s", directory)) smr_tb.fail("stage trace: no +stage_trace=DIRECTORY given");
  end

  // registers are read at the falling edge, where cycle c after det_start shows what its rising edge loaded
  always @(negedge smr_tb.core_clk) begin
    logic [63:0] words [8];
    int line;
    int step;
    if (smr_tb.dut.det_start === 1'b1) begin
      active = load_trace(smr_tb.case_name);
      traced_case = smr_tb.case_name;
      cycle = 0;
    end else if (active) begin
      cycle = cycle + 1;
      line = cycle - fill_cycles;
      if (line >= 0 && line < trace_cycles) begin
        if (point_held(line, 0) && smr_tb.dut.u_reverse_reader.step !== 1'b1) begin
          stage_fail($sformatf("no step in cycle %0d after det_start, where step %0d should enter the interpolator",
                               cycle, line));
        end
        if (smr_tb.dut.u_branch_metric.whitened[1] !== smr_tb.dut.u_branch_metric.whitened[0]
            || smr_tb.dut.u_branch_metric.whitened[2] !== smr_tb.dut.u_branch_metric.whitened[0]
            || smr_tb.dut.u_branch_metric.whitened[3] !== smr_tb.dut.u_branch_metric.whitened[0]
            || smr_tb.dut.u_viterbi.decision_high !== smr_tb.dut.u_viterbi.decision_low) begin
          stage_fail($sformatf("copies of w or of the decisions differ in cycle %0d after det_start", cycle));
        end
        for (int point = 0; point < POINTS; point++) begin
          read_point(point, words);
          for (int word = 0; word < point_words[point]; word++) begin
            observed[line * words_per_cycle + point_first[point] + word] = words[word];
          end
          if (!point_held(line, point)) continue;
          step = line - point_offset[point];
          for (int word = 0; word < point_words[point]; word++) begin
            if (!word_matches(point, expected[model_index(line, point, word)], words[word])) begin
              stage_fail($sformatf("%s of step %0d in cycle %0d after det_start (k + %0d) reads %h, the model gives %h",
                                   point_name[point], step, cycle, point_offset[point], words[word],
                                   expected[model_index(line, point, word)]));
            end
          end
        end
      end
      if (line == trace_cycles - 1) begin
        active = 1'b0;
        $display("stage trace %s: %0d points held the model's values for %0d steps in cycles %0d to %0d after det_start",
                 traced_case, POINTS, trace_steps, fill_cycles, fill_cycles + trace_cycles - 1);
        report_offsets();
      end
    end
  end

endmodule

bind smr_tb smr_stage_trace stage_trace ();
