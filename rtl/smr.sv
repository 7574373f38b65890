module smr #(
  parameter int EQ_TAPS = 14
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,
  input  logic        fe_valid,
  input  logic [31:0] fe_sample,
  input  logic        fe_gate,
  input  logic        fe_sm1_miss,
  input  logic        fe_sm2_found,
  output logic        ldpc_valid,
  input  logic        ldpc_ready,
  output logic [31:0] ldpc_data,
  output logic        ldpc_last,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic               core_rst;
  logic               apb_rst;

  logic               access_request;
  logic               access_acknowledge;
  logic               core_in_reset;
  logic [9:0]         access_address;
  logic               access_write;
  logic [31:0]        access_wdata;
  logic [31:0]        access_rdata;
  logic               irq_level;

  logic               rb_write;
  logic               rb_read;
  logic [9:0]         rb_addr;
  logic [31:0]        rb_wdata;
  logic [31:0]        capture_rdata;
  logic [31:0]        search_rdata;
  logic [31:0]        control_rdata;
  logic [31:0]        gain_rdata;
  logic [31:0]        timing_rdata;
  logic [31:0]        equalizer_rdata;
  logic [31:0]        metric_rdata;
  logic [31:0]        writeback_rdata;

  logic               cap_arm;
  logic               frag_busy;
  logic               cap_held;
  logic               cap_active;
  logic [14:0]        cap_count;
  logic               hint_valid;
  logic [14:0]        hint;
  logic               search_start;
  logic               search_done;
  logic               found;
  logic [14:0]        pos;
  logic [4:0]         phase;
  logic               det_start;
  logic [31:0]        tau0;
  logic               det_run;
  logic               wb_done;
  logic [15:0]        dec_count;
  logic               link_done;

  logic               step;
  logic [63:0]        window;
  logic [4:0]         phi;
  logic [1:0]         advance;
  logic signed [7:0]  y;
  logic signed [7:0]  u;
  logic signed [7:0]  eg;
  logic [3:0]         kg;
  logic               eq_valid;
  logic signed [7:0]  eq_z;
  logic               eq_tail;
  logic               bm_valid;
  logic [31:0][7:0]   bm_metric;
  logic               bm_flag;
  logic               bm_tail;
  logic               vit_valid;
  logic               vit_decision;
  logic               vit_flag;

  logic [4:0]         cap_sram_ce;
  logic               cap_sram_we;
  logic [7:0]         cap_sram_addr;
  logic [127:0]       cap_sram_wdata;
  logic [4:0]         srch_sram_ce;
  logic [7:0]         srch_sram_addr;
  logic [4:0]         rd_sram_ce;
  logic [7:0]         rd_sram_addr;
  logic [1:0]         wb_sram_ce;
  logic               wb_sram_we;
  logic [7:0]         wb_sram_addr;
  logic [127:0]       wb_sram_wdata;
  logic [1:0]         lk_sram_ce;
  logic [7:0]         lk_sram_addr;
  logic [4:0]         s_ce;
  logic [7:0]         s_addr [5];
  logic [127:0]       s_rdata [5];
  logic [1:0]         d_ce;
  logic [7:0]         d_addr [2];
  logic [127:0]       d_rdata [2];

  // resets
  smr_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  smr_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n_pin (apb_rst_n),
    .test_mode (test_mode),
    .rst       (apb_rst)
  );

  // register access
  smr_apb_bridge u_apb_bridge (
    .clk                (apb_clk),
    .rst                (apb_rst),
    .scan_en            (scan_en),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .apb_irq            (apb_irq),
    .access_request     (access_request),
    .access_acknowledge (access_acknowledge),
    .core_in_reset      (core_in_reset),
    .core_interrupt     (irq_level),
    .access_address     (access_address),
    .access_write       (access_write),
    .access_wdata       (access_wdata),
    .access_rdata       (access_rdata)
  );

  smr_regs u_regs (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .access_request     (access_request),
    .access_acknowledge (access_acknowledge),
    .core_in_reset      (core_in_reset),
    .access_address     (access_address),
    .access_write       (access_write),
    .access_wdata       (access_wdata),
    .access_rdata       (access_rdata),
    .rb_write           (rb_write),
    .rb_read            (rb_read),
    .rb_addr            (rb_addr),
    .rb_wdata           (rb_wdata),
    .capture_rdata      (capture_rdata),
    .search_rdata       (search_rdata),
    .control_rdata      (control_rdata),
    .gain_rdata         (gain_rdata),
    .timing_rdata       (timing_rdata),
    .equalizer_rdata    (equalizer_rdata),
    .metric_rdata       (metric_rdata),
    .writeback_rdata    (writeback_rdata)
  );

  // fragment sequence
  smr_control #(
    .EQ_TAPS (EQ_TAPS)
  ) u_control (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .cap_held     (cap_held),
    .cap_active   (cap_active),
    .cap_arm      (cap_arm),
    .frag_busy    (frag_busy),
    .search_start (search_start),
    .search_done  (search_done),
    .found        (found),
    .pos          (pos),
    .phase        (phase),
    .det_start    (det_start),
    .tau0         (tau0),
    .det_run      (det_run),
    .wb_done      (wb_done),
    .link_done    (link_done),
    .irq_level    (irq_level),
    .rb_write     (rb_write),
    .rb_read      (rb_read),
    .rb_addr      (rb_addr),
    .rb_wdata     (rb_wdata),
    .rb_rdata     (control_rdata)
  );

  // capture and search
  smr_capture u_capture (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .fe_valid       (fe_valid),
    .fe_sample      (fe_sample),
    .fe_gate        (fe_gate),
    .fe_sm1_miss    (fe_sm1_miss),
    .fe_sm2_found   (fe_sm2_found),
    .cap_arm        (cap_arm),
    .frag_busy      (frag_busy),
    .cap_held       (cap_held),
    .cap_active     (cap_active),
    .cap_count      (cap_count),
    .hint_valid     (hint_valid),
    .hint           (hint),
    .cap_sram_ce    (cap_sram_ce),
    .cap_sram_we    (cap_sram_we),
    .cap_sram_addr  (cap_sram_addr),
    .cap_sram_wdata (cap_sram_wdata),
    .rb_write       (rb_write),
    .rb_read        (rb_read),
    .rb_addr        (rb_addr),
    .rb_wdata       (rb_wdata),
    .rb_rdata       (capture_rdata)
  );

  smr_search u_search (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .search_start   (search_start),
    .cap_count      (cap_count),
    .hint_valid     (hint_valid),
    .hint           (hint),
    .srch_sram_ce   (srch_sram_ce),
    .srch_sram_addr (srch_sram_addr),
    .s_rdata0       (s_rdata[0]),
    .s_rdata1       (s_rdata[1]),
    .s_rdata2       (s_rdata[2]),
    .s_rdata3       (s_rdata[3]),
    .s_rdata4       (s_rdata[4]),
    .search_done    (search_done),
    .found          (found),
    .pos            (pos),
    .phase          (phase),
    .rb_write       (rb_write),
    .rb_read        (rb_read),
    .rb_addr        (rb_addr),
    .rb_wdata       (rb_wdata),
    .rb_rdata       (search_rdata)
  );

  // timing recovery and equalization
  smr_reverse_reader u_reverse_reader (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .det_start    (det_start),
    .det_run      (det_run),
    .start_index  (tau0[31:16]),
    .cap_count    (cap_count),
    .advance      (advance),
    .step         (step),
    .window       (window),
    .rd_sram_ce   (rd_sram_ce),
    .rd_sram_addr (rd_sram_addr),
    .s_rdata0     (s_rdata[0]),
    .s_rdata1     (s_rdata[1]),
    .s_rdata2     (s_rdata[2]),
    .s_rdata3     (s_rdata[3]),
    .s_rdata4     (s_rdata[4])
  );

  smr_interpolator u_interpolator (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .det_start (det_start),
    .step      (step),
    .window    (window),
    .phi       (phi),
    .y         (y)
  );

  smr_gain u_gain (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .det_start (det_start),
    .step      (step),
    .y         (y),
    .eg        (eg),
    .kg        (kg),
    .u         (u),
    .rb_write  (rb_write),
    .rb_read   (rb_read),
    .rb_addr   (rb_addr),
    .rb_wdata  (rb_wdata),
    .rb_rdata  (gain_rdata)
  );

  smr_equalizer #(
    .EQ_TAPS (EQ_TAPS)
  ) u_equalizer (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .det_start (det_start),
    .step      (step),
    .u         (u),
    .eq_valid  (eq_valid),
    .eq_z      (eq_z),
    .rb_write  (rb_write),
    .rb_read   (rb_read),
    .rb_addr   (rb_addr),
    .rb_wdata  (rb_wdata),
    .rb_rdata  (equalizer_rdata)
  );

  smr_timing_loop u_timing_loop (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .det_start (det_start),
    .tau0      (tau0),
    .step      (step),
    .eq_z      (eq_z),
    .phi       (phi),
    .advance   (advance),
    .eg        (eg),
    .kg        (kg),
    .eq_tail   (eq_tail),
    .rb_write  (rb_write),
    .rb_read   (rb_read),
    .rb_addr   (rb_addr),
    .rb_wdata  (rb_wdata),
    .rb_rdata  (timing_rdata)
  );

  // detection and output
  smr_branch_metric u_branch_metric (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .rb_write  (rb_write),
    .rb_read   (rb_read),
    .rb_addr   (rb_addr),
    .rb_wdata  (rb_wdata),
    .rb_rdata  (metric_rdata),
    .det_start (det_start),
    .eq_valid  (eq_valid),
    .eq_z      (eq_z),
    .eq_tail   (eq_tail),
    .bm_valid  (bm_valid),
    .bm_metric (bm_metric),
    .bm_flag   (bm_flag),
    .bm_tail   (bm_tail)
  );

  smr_viterbi #(
    .EQ_TAPS (EQ_TAPS)
  ) u_viterbi (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .det_start    (det_start),
    .bm_valid     (bm_valid),
    .bm_metric    (bm_metric),
    .bm_flag      (bm_flag),
    .vit_valid    (vit_valid),
    .vit_decision (vit_decision),
    .vit_flag     (vit_flag)
  );

  smr_writeback #(
    .EQ_TAPS (EQ_TAPS)
  ) u_writeback (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .rb_write      (rb_write),
    .rb_read       (rb_read),
    .rb_addr       (rb_addr),
    .rb_wdata      (rb_wdata),
    .rb_rdata      (writeback_rdata),
    .search_done   (search_done),
    .found         (found),
    .det_start     (det_start),
    .bm_valid      (bm_valid),
    .bm_tail       (bm_tail),
    .vit_valid     (vit_valid),
    .vit_decision  (vit_decision),
    .vit_flag      (vit_flag),
    .wb_done       (wb_done),
    .dec_count     (dec_count),
    .wb_sram_ce    (wb_sram_ce),
    .wb_sram_we    (wb_sram_we),
    .wb_sram_addr  (wb_sram_addr),
    .wb_sram_wdata (wb_sram_wdata)
  );

  smr_link u_link (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .wb_done      (wb_done),
    .dec_count    (dec_count),
    .lk_sram_ce   (lk_sram_ce),
    .lk_sram_addr (lk_sram_addr),
    .d_rdata0     (d_rdata[0]),
    .d_rdata1     (d_rdata[1]),
    .ldpc_valid   (ldpc_valid),
    .ldpc_ready   (ldpc_ready),
    .ldpc_data    (ldpc_data),
    .ldpc_last    (ldpc_last),
    .link_done    (link_done)
  );

  // sample memories
  for (genvar m = 0; m < 5; m++) begin : g_sample_select
    assign s_ce[m]   = cap_sram_ce[m] | srch_sram_ce[m] | rd_sram_ce[m];
    assign s_addr[m] = ({8{cap_sram_ce[m]}} & cap_sram_addr)
                     | ({8{srch_sram_ce[m]}} & srch_sram_addr)
                     | ({8{rd_sram_ce[m]}} & rd_sram_addr);
  end

  smr_sram u_sram_s0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (s_ce[0]),
    .we      (cap_sram_ce[0] & cap_sram_we),
    .addr    (s_addr[0]),
    .wdata   (cap_sram_wdata),
    .rdata   (s_rdata[0])
  );

  smr_sram u_sram_s1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (s_ce[1]),
    .we      (cap_sram_ce[1] & cap_sram_we),
    .addr    (s_addr[1]),
    .wdata   (cap_sram_wdata),
    .rdata   (s_rdata[1])
  );

  smr_sram u_sram_s2 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (s_ce[2]),
    .we      (cap_sram_ce[2] & cap_sram_we),
    .addr    (s_addr[2]),
    .wdata   (cap_sram_wdata),
    .rdata   (s_rdata[2])
  );

  smr_sram u_sram_s3 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (s_ce[3]),
    .we      (cap_sram_ce[3] & cap_sram_we),
    .addr    (s_addr[3]),
    .wdata   (cap_sram_wdata),
    .rdata   (s_rdata[3])
  );

  smr_sram u_sram_s4 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (s_ce[4]),
    .we      (cap_sram_ce[4] & cap_sram_we),
    .addr    (s_addr[4]),
    .wdata   (cap_sram_wdata),
    .rdata   (s_rdata[4])
  );

  // decision memories
  for (genvar m = 0; m < 2; m++) begin : g_decision_select
    assign d_ce[m]   = wb_sram_ce[m] | lk_sram_ce[m];
    assign d_addr[m] = ({8{wb_sram_ce[m]}} & wb_sram_addr)
                     | ({8{lk_sram_ce[m]}} & lk_sram_addr);
  end

  smr_sram u_sram_d0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (d_ce[0]),
    .we      (wb_sram_ce[0] & wb_sram_we),
    .addr    (d_addr[0]),
    .wdata   (wb_sram_wdata),
    .rdata   (d_rdata[0])
  );

  smr_sram u_sram_d1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (d_ce[1]),
    .we      (wb_sram_ce[1] & wb_sram_we),
    .addr    (d_addr[1]),
    .wdata   (wb_sram_wdata),
    .rdata   (d_rdata[1])
  );

  // chains are stitched after synthesis
  assign scan_out = 8'd0;

endmodule
