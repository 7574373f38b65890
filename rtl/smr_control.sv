module smr_control #(
  parameter int EQ_TAPS = 14
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        cap_held,
  input  logic        cap_active,
  output logic        cap_arm,
  output logic        frag_busy,
  output logic        search_start,
  input  logic        search_done,
  input  logic        found,
  input  logic [14:0] pos,
  input  logic [4:0]  phase,
  output logic        det_start,
  output logic [31:0] tau0,
  output logic        det_run,
  input  logic        wb_done,
  input  logic        link_done,
  output logic        irq_level,
  input  logic        rb_write,
  input  logic        rb_read,
  input  logic [9:0]  rb_addr,
  input  logic [31:0] rb_wdata,
  output logic [31:0] rb_rdata
);

  localparam logic [9:0] ADDRESS_CTRL       = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS     = 10'h001;
  localparam logic [9:0] ADDRESS_IRQ_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h003;

  typedef enum logic [2:0] {
    IDLE   = 3'd0,
    HELD   = 3'd2,
    SEARCH = 3'd3,
    DETECT = 3'd4,
    DRAIN  = 3'd5
  } state_t;

  state_t      state;
  logic        enable;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_status;
  logic        last_done;
  logic        last_nomark;
  logic        write_ctrl;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        start_command;
  logic        discard_command;
  logic        mark_missing;
  logic        fragment_done;
  logic [2:0]  irq_set;
  logic [2:0]  status_state;
  logic [31:0] read_value;
  logic        enable_clk;
  logic        irq_enable_clk;
  logic        status_clk;
  logic        tau_clk;
  logic        read_clk;

  // commands
  assign write_ctrl       = rb_write && (rb_addr == ADDRESS_CTRL);
  assign write_irq_status = rb_write && (rb_addr == ADDRESS_IRQ_STATUS);
  assign write_irq_enable = rb_write && (rb_addr == ADDRESS_IRQ_ENABLE);
  assign start_command    = write_ctrl && rb_wdata[4] && !rb_wdata[5] && (state == HELD);
  assign discard_command  = write_ctrl && rb_wdata[5] && (state == HELD);

  assign mark_missing  = (state == SEARCH) && search_done && !found;
  assign fragment_done = (state == DRAIN) && link_done;

  // fragment sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (cap_held) begin
            state <= HELD;
          end
        end
        HELD: begin
          if (discard_command) begin
            state <= IDLE;
          end else if (start_command) begin
            state <= SEARCH;
          end
        end
        SEARCH: begin
          if (search_done && found) begin
            state <= DETECT;
          end else if (search_done) begin
            state <= IDLE;
          end
        end
        DETECT: begin
          if (wb_done) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (link_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign cap_arm   = (state == IDLE) && enable;
  assign frag_busy = (state != IDLE);

  // pulses and the detection run
  // det_run rises the cycle after det_start, so no step meets the restart of the loops
  always_ff @(posedge clk) begin
    if (rst) begin
      search_start <= 1'b0;
      det_start    <= 1'b0;
      det_run      <= 1'b0;
    end else begin
      search_start <= start_command;
      det_start    <= (state == SEARCH) && search_done && found;
      det_run      <= det_start || (det_run && !wb_done);
    end
  end

  // detection start point, EQ_TAPS / 2 samples above the last one before the mark,
  // so that the equalizer holds real samples at the first decision
  localparam logic [15:0] MARK_OFFSET = 16'(EQ_TAPS / 2 - 1);

  smr_clock_gate u_tau_gate (
    .clk       (clk),
    .enable    (rst || search_done),
    .scan_en   (scan_en),
    .gated_clk (tau_clk)
  );

  always_ff @(posedge tau_clk) begin
    if (rst) begin
      tau0 <= '0;
    end else begin
      tau0 <= {{1'b0, pos} + MARK_OFFSET - {15'd0, phase[4]}, phase, 11'd0};
    end
  end

  // configuration and status
  assign irq_set = {mark_missing, fragment_done, cap_held && (state == IDLE)};

  smr_clock_gate u_enable_gate (
    .clk       (clk),
    .enable    (rst || write_ctrl),
    .scan_en   (scan_en),
    .gated_clk (enable_clk)
  );

  always_ff @(posedge enable_clk) begin
    if (rst) begin
      enable <= 1'b0;
    end else begin
      enable <= rb_wdata[0];
    end
  end

  smr_clock_gate u_irq_enable_gate (
    .clk       (clk),
    .enable    (rst || write_irq_enable),
    .scan_en   (scan_en),
    .gated_clk (irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk) begin
    if (rst) begin
      irq_enable <= '0;
    end else begin
      irq_enable <= rb_wdata[2:0];
    end
  end

  // a cause set in the cycle of its clearing write stays set
  smr_clock_gate u_status_gate (
    .clk       (clk),
    .enable    (rst || write_irq_status || (|irq_set) || start_command),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (rst) begin
      irq_status  <= '0;
      last_done   <= 1'b0;
      last_nomark <= 1'b0;
    end else begin
      irq_status  <= (irq_status & ~(write_irq_status ? rb_wdata[2:0] : 3'd0)) | irq_set;
      last_done   <= !start_command && (last_done || fragment_done);
      last_nomark <= !start_command && (last_nomark || mark_missing);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= |(irq_status & irq_enable);
    end
  end

  // register read
  assign status_state = ((state == IDLE) && cap_active) ? 3'd1 : state;

  always_comb begin
    read_value = '0;
    case (rb_addr)
      ADDRESS_CTRL:       read_value[0] = enable;
      ADDRESS_STATUS:     read_value = {22'd0, last_nomark, last_done, 5'd0, status_state};
      ADDRESS_IRQ_STATUS: read_value[2:0] = irq_status;
      ADDRESS_IRQ_ENABLE: read_value[2:0] = irq_enable;
      default:            read_value = '0;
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
