module smr_search (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         search_start,
  input  logic [14:0]  cap_count,
  input  logic         hint_valid,
  input  logic [14:0]  hint,
  output logic [4:0]   srch_sram_ce,
  output logic [7:0]   srch_sram_addr,
  input  logic [127:0] s_rdata0,
  input  logic [127:0] s_rdata1,
  input  logic [127:0] s_rdata2,
  input  logic [127:0] s_rdata3,
  input  logic [127:0] s_rdata4,
  output logic         search_done,
  output logic         found,
  output logic [14:0]  pos,
  output logic [4:0]   phase,
  input  logic         rb_write,
  input  logic         rb_read,
  input  logic [9:0]   rb_addr,
  input  logic [31:0]  rb_wdata,
  output logic [31:0]  rb_rdata
);

  localparam int MARK_LENGTH = 30;

  localparam logic [9:0] ADDRESS_SEARCH_LEN    = 10'h008;
  localparam logic [9:0] ADDRESS_SEARCH_THRESH = 10'h009;
  localparam logic [9:0] ADDRESS_MARK          = 10'h00a;
  localparam logic [9:0] ADDRESS_MARK_POS      = 10'h00b;
  localparam logic [9:0] ADDRESS_MARK_PHASE    = 10'h00c;
  localparam logic [9:0] ADDRESS_MARK_PEAK     = 10'h00d;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    SCAN,
    FLUSH,
    PREPARE,
    DIVIDE,
    FINISH
  } state_t;

  state_t state;

  logic [10:0]        search_length;
  logic signed [12:0] threshold;
  logic [29:0]        mark;
  logic signed [12:0] mark_peak;
  logic               length_clk;
  logic               threshold_clk;
  logic               mark_clk;

  logic signed [15:0] top_limit;
  logic signed [15:0] top_hint;
  logic signed [15:0] top_next;
  logic signed [15:0] top;
  logic [10:0]        length_next;
  logic [10:0]        length_limited;
  logic               window_empty;
  logic signed [15:0] below_bottom;
  logic [2:0][3:0]    zero_part_next;
  logic [2:0][3:0]    zero_part;
  logic [4:0]         zero_count;
  logic               setup_clk;

  logic signed [15:0] index;
  logic signed [15:0] fetch_index;
  logic signed [15:0] full_index;
  logic signed [15:0] last_index;
  logic               first_fetch;
  logic [1:0]         prime_count;
  logic               window_full;
  logic               fetch;
  logic [4:0]         fetch_bank;
  logic               scan_clk;
  logic               limit_clk;
  logic               fetch_clk;

  logic [4:0]         bank_late;
  logic [127:0]       word;
  logic [127:0]       read_word;
  logic               word_clk;

  logic               push;
  logic               full_now;
  logic               at_top_neighbour;
  logic               at_last;
  logic               index_in_range;
  logic [7:0]         sample;
  logic [7:0]         window [MARK_LENGTH];
  logic               window_clk;

  logic               tap_valid;
  logic               tap_candidate;
  logic               tap_last;
  logic               pair_valid;
  logic               pair_candidate;
  logic               pair_last;
  logic               quad_valid;
  logic               quad_candidate;
  logic               quad_last;
  logic               sum_valid;
  logic               sum_candidate;
  logic               sum_last;
  logic signed [8:0]  pair [15];
  logic signed [10:0] quad [4];
  logic signed [12:0] correlation;
  logic               adder_clk;

  logic signed [15:0] out_position;
  logic               have_peak;
  logic               need_lower;
  logic               new_peak;
  logic signed [12:0] peak;
  logic [14:0]        peak_position;
  logic signed [12:0] upper;
  logic signed [12:0] lower;
  logic signed [12:0] previous;
  logic               track_clk;
  logic               peak_clk;
  logic               lower_clk;

  logic signed [13:0] difference;
  logic [12:0]        magnitude_reversed;
  logic signed [14:0] denominator_half;
  logic               numerator_negative;
  logic               denominator_positive;
  logic [17:0]        remainder;
  logic [19:0]        divisor;
  logic [5:0]         quotient;
  logic [2:0]         step;
  logic signed [20:0] trial;
  logic               prepare_clk;
  logic               divide_clk;

  logic [4:0]         quotient_limited;
  logic [4:0]         phase_result;
  logic               peak_found;
  logic               result_clk;

  logic [31:0]        read_value;
  logic               read_clk;

  // configuration
  smr_clock_gate u_length_gate (
    .clk       (clk),
    .enable    (rst || (rb_write && (rb_addr == ADDRESS_SEARCH_LEN))),
    .scan_en   (scan_en),
    .gated_clk (length_clk)
  );

  always_ff @(posedge length_clk) begin
    if (rst) begin
      search_length <= 11'd1024;
    end else begin
      search_length <= rb_wdata[10:0];
    end
  end

  smr_clock_gate u_threshold_gate (
    .clk       (clk),
    .enable    (rst || (rb_write && (rb_addr == ADDRESS_SEARCH_THRESH))),
    .scan_en   (scan_en),
    .gated_clk (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (rst) begin
      threshold <= '0;
    end else begin
      threshold <= rb_wdata[12:0];
    end
  end

  smr_clock_gate u_mark_gate (
    .clk       (clk),
    .enable    (rst || (rb_write && (rb_addr == ADDRESS_MARK))),
    .scan_en   (scan_en),
    .gated_clk (mark_clk)
  );

  always_ff @(posedge mark_clk) begin
    if (rst) begin
      mark <= '0;
    end else begin
      mark <= rb_wdata[29:0];
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (search_start) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          if (window_empty) begin
            state <= FINISH;
          end else begin
            state <= SCAN;
          end
        end
        SCAN: begin
          if (at_last) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (sum_last) begin
            state <= PREPARE;
          end
        end
        PREPARE: begin
          state <= DIVIDE;
        end
        DIVIDE: begin
          if (step == 3'd5) begin
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // window top and length
  // the hint names the first sample of its group, and the window may start at the group's last
  assign top_limit = $signed({1'b0, cap_count}) - 16'sd30;
  assign top_hint  = $signed({1'b0, hint}) + 16'sd3;

  always_comb begin
    if (hint_valid && (top_hint < top_limit)) begin
      top_next = top_hint;
    end else begin
      top_next = top_limit;
    end
  end

  assign length_next = (search_length > 11'd1024) ? 11'd1024 : search_length;

  smr_clock_gate u_setup_gate (
    .clk       (clk),
    .enable    (search_start),
    .scan_en   (scan_en),
    .gated_clk (setup_clk)
  );

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      zero_part_next[k] = '0;
      for (int j = 0; j < 10; j++) begin
        zero_part_next[k] = zero_part_next[k] + {3'd0, !mark[10*k+j]};
      end
    end
  end

  always_ff @(posedge setup_clk) begin
    top            <= top_next;
    length_limited <= length_next;
    window_empty   <= (top_limit < 0) || (length_next == 11'd0);
    zero_part      <= zero_part_next;
  end

  // bottom - 1, or -1 when the window reaches sample 0
  assign below_bottom = top - $signed({5'd0, length_limited});

  smr_clock_gate u_limit_gate (
    .clk       (clk),
    .enable    (state == SETUP),
    .scan_en   (scan_en),
    .gated_clk (limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    full_index <= top + 16'sd1;
    last_index <= (below_bottom < -16'sd1) ? -16'sd1 : below_bottom;
    zero_count <= {1'b0, zero_part[0]} + {1'b0, zero_part[1]} + {1'b0, zero_part[2]};
  end

  // scan position
  // the stream starts three samples above the top neighbour window so that the first word is read in time
  smr_clock_gate u_scan_gate (
    .clk       (clk),
    .enable    ((state == SETUP) || (state == SCAN)),
    .scan_en   (scan_en),
    .gated_clk (scan_clk)
  );

  always_ff @(posedge scan_clk) begin
    if (state == SETUP) begin
      index       <= top + 16'sd33;
      fetch_index <= top + 16'sd30;
      first_fetch <= 1'b1;
      prime_count <= '0;
      window_full <= 1'b0;
    end else begin
      index       <= index - 16'sd1;
      fetch_index <= fetch_index - 16'sd1;
      first_fetch <= 1'b0;
      prime_count <= prime_count + {1'b0, (prime_count != 2'd3)};
      window_full <= full_now;
    end
  end

  // word reads
  assign fetch = (state == SCAN)
               && (first_fetch || (fetch_index[3:0] == 4'hf))
               && !fetch_index[15]
               && ({fetch_index[14:4], 4'd0} < cap_count);

  assign fetch_bank = 5'd1 << fetch_index[14:12];

  always_ff @(posedge clk) begin
    if (rst) begin
      srch_sram_ce <= '0;
      bank_late    <= '0;
    end else begin
      srch_sram_ce <= fetch ? fetch_bank : 5'd0;
      bank_late    <= srch_sram_ce;
    end
  end

  smr_clock_gate u_fetch_gate (
    .clk       (clk),
    .enable    (fetch),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    srch_sram_addr <= fetch_index[11:4];
  end

  assign read_word = ({128{bank_late[0]}} & s_rdata0)
                   | ({128{bank_late[1]}} & s_rdata1)
                   | ({128{bank_late[2]}} & s_rdata2)
                   | ({128{bank_late[3]}} & s_rdata3)
                   | ({128{bank_late[4]}} & s_rdata4);

  smr_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (|bank_late),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= read_word;
  end

  // sample window
  assign push             = (state == SCAN) && (prime_count == 2'd3);
  assign at_top_neighbour = (index == full_index);
  assign full_now         = window_full || at_top_neighbour;
  assign at_last          = push && (index == last_index);
  assign index_in_range   = !index[15] && (index < $signed({1'b0, cap_count}));
  assign sample           = index_in_range ? word[8*index[3:0] +: 8] : 8'd0;

  smr_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window[0] <= sample;
    for (int j = 1; j < MARK_LENGTH; j++) begin
      window[j] <= window[j-1];
    end
  end

  // correlator tags
  always_ff @(posedge clk) begin
    if (rst) begin
      tap_valid      <= 1'b0;
      tap_candidate  <= 1'b0;
      tap_last       <= 1'b0;
      pair_valid     <= 1'b0;
      pair_candidate <= 1'b0;
      pair_last      <= 1'b0;
      quad_valid     <= 1'b0;
      quad_candidate <= 1'b0;
      quad_last      <= 1'b0;
      sum_valid      <= 1'b0;
      sum_candidate  <= 1'b0;
      sum_last       <= 1'b0;
    end else begin
      tap_valid      <= push && full_now;
      tap_candidate  <= push && window_full && !at_last;
      tap_last       <= at_last;
      pair_valid     <= tap_valid;
      pair_candidate <= tap_candidate;
      pair_last      <= tap_last;
      quad_valid     <= pair_valid;
      quad_candidate <= pair_candidate;
      quad_last      <= pair_last;
      sum_valid      <= quad_valid;
      sum_candidate  <= quad_candidate;
      sum_last       <= quad_last;
    end
  end

  // correlator sum
  // a -1 tap adds the complement of the sample, and the missing ones come back with zero_count
  smr_clock_gate u_adder_gate (
    .clk       (clk),
    .enable    ((state == SCAN) || (state == FLUSH)),
    .scan_en   (scan_en),
    .gated_clk (adder_clk)
  );

  always_ff @(posedge adder_clk) begin
    for (int i = 0; i < 15; i++) begin
      pair[i] <= $signed(mark[2*i] ? window[2*i] : ~window[2*i])
               + $signed(mark[2*i+1] ? window[2*i+1] : ~window[2*i+1]);
    end

    quad[0] <= 11'(pair[0]) + 11'(pair[1]) + 11'(pair[2]) + 11'(pair[3]);
    quad[1] <= 11'(pair[4]) + 11'(pair[5]) + 11'(pair[6]) + 11'(pair[7]);
    quad[2] <= 11'(pair[8]) + 11'(pair[9]) + 11'(pair[10]) + 11'(pair[11]);
    quad[3] <= 11'(pair[12]) + 11'(pair[13]) + 11'(pair[14]) + $signed({6'd0, zero_count});

    correlation <= 13'(quad[0]) + 13'(quad[1]) + 13'(quad[2]) + 13'(quad[3]);
  end

  // peak and neighbours
  assign new_peak = sum_candidate && (!have_peak || (correlation > peak));

  smr_clock_gate u_track_gate (
    .clk       (clk),
    .enable    (rst || (state == SETUP) || sum_valid),
    .scan_en   (scan_en),
    .gated_clk (track_clk)
  );

  always_ff @(posedge track_clk) begin
    if (rst || (state == SETUP)) begin
      out_position <= top + 16'sd1;
      previous     <= '0;
      have_peak    <= 1'b0;
      need_lower   <= 1'b0;
    end else begin
      out_position <= out_position - 16'sd1;
      previous     <= correlation;
      have_peak    <= have_peak || new_peak;
      need_lower   <= new_peak;
    end
  end

  smr_clock_gate u_peak_gate (
    .clk       (clk),
    .enable    (new_peak),
    .scan_en   (scan_en),
    .gated_clk (peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    peak          <= correlation;
    peak_position <= out_position[14:0];
    upper         <= previous;
  end

  smr_clock_gate u_lower_gate (
    .clk       (clk),
    .enable    (sum_valid && need_lower),
    .scan_en   (scan_en),
    .gated_clk (lower_clk)
  );

  always_ff @(posedge lower_clk) begin
    lower <= correlation;
  end

  // phase division
  assign difference          = upper - lower;
  assign magnitude_reversed  = 13'(lower - upper);
  assign denominator_half    = $signed({peak[12], peak, 1'b0}) - 15'(lower) - 15'(upper);
  assign trial               = $signed({3'd0, remainder}) - $signed({1'b0, divisor});

  smr_clock_gate u_prepare_gate (
    .clk       (clk),
    .enable    (state == PREPARE),
    .scan_en   (scan_en),
    .gated_clk (prepare_clk)
  );

  always_ff @(posedge prepare_clk) begin
    numerator_negative   <= difference[13];
    denominator_positive <= (denominator_half > 0);
  end

  smr_clock_gate u_divide_gate (
    .clk       (clk),
    .enable    ((state == PREPARE) || (state == DIVIDE)),
    .scan_en   (scan_en),
    .gated_clk (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    if (state == PREPARE) begin
      remainder <= {(difference[13] ? magnitude_reversed : difference[12:0]), 5'd0};
      divisor   <= {denominator_half[13:0], 6'd0};
      quotient  <= '0;
      step      <= '0;
    end else begin
      remainder <= trial[20] ? remainder : trial[17:0];
      divisor   <= divisor >> 1;
      quotient <= {quotient[4:0], !trial[20]};
      step     <= step + 3'd1;
    end
  end

  // results
  assign quotient_limited = (quotient > 6'd16) ? 5'd16 : quotient[4:0];

  always_comb begin
    if (!denominator_positive) begin
      phase_result = 5'd0;
    end else if (numerator_negative) begin
      phase_result = -quotient_limited;
    end else if (quotient_limited == 5'd16) begin
      phase_result = 5'd15;
    end else begin
      phase_result = quotient_limited;
    end
  end

  // a search without a mark reports zeros
  assign peak_found = !window_empty && (peak >= threshold);

  smr_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (rst || (state == FINISH)),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (rst || !peak_found) begin
      pos       <= '0;
      phase     <= '0;
      mark_peak <= '0;
    end else begin
      pos       <= peak_position;
      phase     <= phase_result;
      mark_peak <= peak;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      search_done <= 1'b0;
      found       <= 1'b0;
    end else begin
      search_done <= (state == FINISH);
      found       <= (state == FINISH) && peak_found;
    end
  end

  // register read
  always_comb begin
    case (rb_addr)
      ADDRESS_SEARCH_LEN:    read_value = {21'd0, search_length};
      ADDRESS_SEARCH_THRESH: read_value = {19'd0, threshold};
      ADDRESS_MARK:          read_value = {2'd0, mark};
      ADDRESS_MARK_POS:      read_value = {17'd0, pos};
      ADDRESS_MARK_PHASE:    read_value = {27'd0, phase};
      ADDRESS_MARK_PEAK:     read_value = {19'd0, mark_peak};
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
