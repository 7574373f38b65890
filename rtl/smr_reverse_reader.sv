module smr_reverse_reader (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         det_start,
  input  logic         det_run,
  input  logic [15:0]  start_index,
  input  logic [14:0]  cap_count,
  input  logic [1:0]   advance,
  output logic         step,
  output logic [63:0]  window,
  output logic [4:0]   rd_sram_ce,
  output logic [7:0]   rd_sram_addr,
  input  logic [127:0] s_rdata0,
  input  logic [127:0] s_rdata1,
  input  logic [127:0] s_rdata2,
  input  logic [127:0] s_rdata3,
  input  logic [127:0] s_rdata4
);

  // the window takes eight slots and the samples below it up to six more
  localparam int SLOTS = 14;

  logic               queue_clk;
  logic               position_clk;
  logic               fetch_clk;
  logic               upper_clk;
  logic               lower_clk;

  logic [7:0]         queue [SLOTS];
  logic [3:0]         queue_fill;
  logic [1:0]         pending_shift;
  logic               ready;
  logic signed [16:0] fetch_position;

  logic [1:0]         prefetch_count;
  logic signed [12:0] fetch_word;
  logic               words_ready;
  logic               request_valid;
  logic               request_final;
  logic [15:0]        request_mask;
  logic               arrival_valid;
  logic               arrival_final;
  logic [4:0]         arrival_select;
  logic [15:0]        arrival_mask;
  logic [127:0]       upper_word;
  logic [127:0]       lower_word;

  logic signed [16:0] start_position;
  logic [7:0]         padded [SLOTS + 2];
  logic [7:0]         view [SLOTS];
  logic [3:0]         fill;
  logic               append;
  logic               crossing;
  logic               request;
  logic [3:0]         lane;
  logic [255:0]       word_pair;
  logic [4:0]         next_index;
  logic [4:0]         after_index;
  logic [7:0]         next_sample;
  logic [7:0]         after_sample;
  logic [7:0]         filled [SLOTS];
  logic               below_limit;
  logic               at_limit;
  logic [15:0]        lane_mask;
  logic [127:0]       arrival_data;
  logic [127:0]       arrival_word;

  assign start_position = 17'($signed(start_index)) + 17'sd4;

  assign step = det_run & ready;

  // the queue takes the shift of a step one cycle late, and the view applies
  // a pending shift, so the integer step of the phase update only reaches a
  // two-bit register
  always_comb begin
    for (int m = 0; m < SLOTS; m++) begin
      padded[m] = queue[m];
    end
    padded[SLOTS] = '0;
    padded[SLOTS + 1] = '0;

    for (int m = 0; m < SLOTS; m++) begin
      case (pending_shift)
        2'd0: view[m] = padded[m];
        2'd1: view[m] = padded[m + 1];
        default: view[m] = padded[m + 2];
      endcase
    end
    fill = queue_fill - {2'd0, pending_shift};
  end

  assign append = words_ready & (fill <= 4'd12);
  assign lane = fetch_position[3:0];
  assign crossing = append & (lane <= 4'd1);
  assign request = (prefetch_count != 2'd0) | crossing;

  // samples at the fetch position
  assign word_pair = {upper_word, lower_word};
  assign next_index = {1'b1, lane};
  assign after_index = {1'b0, lane} + 5'd15;
  assign next_sample = word_pair[{next_index, 3'd0} +: 8];
  assign after_sample = word_pair[{after_index, 3'd0} +: 8];

  // append below the valid samples
  always_comb begin
    for (int m = 0; m < SLOTS; m++) begin
      if (4'(m) < fill) begin
        filled[m] = view[m];
      end else if (4'(m) == fill) begin
        filled[m] = next_sample;
      end else begin
        filled[m] = after_sample;
      end
    end
  end

  // view[0] holds x[I + 4], the top of the window
  for (genvar j = 0; j < 8; j++) begin : taps
    assign window[8 * j +: 8] = view[7 - j];
  end

  smr_clock_gate queue_gate (
    .clk       (clk),
    .enable    (rst | det_start | append | step),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (rst) begin
      queue_fill <= '0;
      pending_shift <= '0;
      ready <= 1'b0;
      fetch_position <= '0;
    end else if (det_start) begin
      queue_fill <= '0;
      pending_shift <= '0;
      ready <= 1'b0;
      fetch_position <= start_position;
    end else begin
      queue_fill <= fill + (append ? 4'd2 : 4'd0);
      pending_shift <= step ? advance : 2'd0;
      ready <= ready | (append & (fill >= 4'd8));
      fetch_position <= fetch_position - (append ? 17'sd2 : 17'sd0);
    end
  end

  always_ff @(posedge queue_clk) begin
    for (int m = 0; m < SLOTS; m++) begin
      queue[m] <= filled[m];
    end
  end

  // word addresses
  // two words are fetched after a start, then one each time the fetch
  // position leaves the upper word
  smr_clock_gate position_gate (
    .clk       (clk),
    .enable    (rst | det_start | request),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (rst) begin
      prefetch_count <= '0;
      fetch_word <= '0;
    end else if (det_start) begin
      prefetch_count <= 2'd2;
      fetch_word <= start_position[16:4];
    end else begin
      prefetch_count <= (prefetch_count == 2'd0) ? 2'd0 : prefetch_count - 2'd1;
      fetch_word <= fetch_word - 13'sd1;
    end
  end

  // lanes inside the capture
  always_comb begin
    below_limit = ~fetch_word[12] & (fetch_word[11:0] < {1'b0, cap_count[14:4]});
    at_limit = ~fetch_word[12] & (fetch_word[11:0] == {1'b0, cap_count[14:4]});
    for (int l = 0; l < 16; l++) begin
      lane_mask[l] = below_limit | (at_limit & (4'(l) < cap_count[3:0]));
    end
  end

  // read and arrival
  smr_clock_gate fetch_gate (
    .clk       (clk),
    .enable    (rst | det_start | request | request_valid | arrival_valid),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (rst || det_start) begin
      rd_sram_ce <= '0;
      rd_sram_addr <= '0;
      request_valid <= 1'b0;
      request_final <= 1'b0;
      arrival_valid <= 1'b0;
      arrival_final <= 1'b0;
      arrival_select <= '0;
      words_ready <= 1'b0;
    end else begin
      rd_sram_ce <= (request && lane_mask != 16'd0) ? 5'd1 << fetch_word[10:8] : 5'd0;
      rd_sram_addr <= fetch_word[7:0];
      request_valid <= request;
      request_final <= request & (prefetch_count == 2'd1);
      arrival_valid <= request_valid;
      arrival_final <= request_final;
      arrival_select <= rd_sram_ce;
      words_ready <= words_ready | (arrival_valid & arrival_final);
    end
  end

  always_ff @(posedge fetch_clk) begin
    request_mask <= lane_mask;
    arrival_mask <= request_mask;
  end

  // word registers
  always_comb begin
    arrival_data = ({128{arrival_select[0]}} & s_rdata0)
                 | ({128{arrival_select[1]}} & s_rdata1)
                 | ({128{arrival_select[2]}} & s_rdata2)
                 | ({128{arrival_select[3]}} & s_rdata3)
                 | ({128{arrival_select[4]}} & s_rdata4);
    for (int l = 0; l < 16; l++) begin
      arrival_word[8 * l +: 8] = arrival_data[8 * l +: 8] & {8{arrival_mask[l]}};
    end
  end

  smr_clock_gate upper_gate (
    .clk       (clk),
    .enable    (crossing | (arrival_valid & arrival_final)),
    .scan_en   (scan_en),
    .gated_clk (upper_clk)
  );

  smr_clock_gate lower_gate (
    .clk       (clk),
    .enable    (arrival_valid),
    .scan_en   (scan_en),
    .gated_clk (lower_clk)
  );

  always_ff @(posedge upper_clk) begin
    upper_word <= lower_word;
  end

  always_ff @(posedge lower_clk) begin
    lower_word <= arrival_word;
  end

endmodule
