module smr_apb_bridge (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,
  output logic        access_request,
  input  logic        access_acknowledge,
  input  logic        core_in_reset,
  input  logic        core_interrupt,
  output logic [9:0]  access_address,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  typedef enum logic {
    IDLE,
    REQUEST
  } state_t;

  state_t      state;
  logic        psel_q;
  logic        penable_q;
  logic        penable_last;
  logic        pwrite_q;
  logic [9:0]  paddr_q;
  logic [31:0] pwdata_q;
  logic        acknowledge_sync;
  logic        core_in_reset_sync;
  logic        interrupt_sync;
  logic        access_start;
  logic        pending;
  logic        current;
  logic        load_hold;
  logic        finish;
  logic        respond;
  logic        respond_error;
  logic        hold_clk;

  // port registers
  always_ff @(posedge clk) begin
    psel_q    <= apb_psel;
    penable_q <= apb_penable;
    pwrite_q  <= apb_pwrite;
    paddr_q   <= apb_paddr[11:2];
    pwdata_q  <= apb_pwdata;
  end

  // the access phase stays visible here for a cycle after pready, so only a fresh enable starts an access
  always_ff @(posedge clk) begin
    if (rst) begin
      penable_last <= 1'b0;
    end else begin
      penable_last <= penable_q;
    end
  end

  assign access_start = psel_q && penable_q && !penable_last;

  // crossings
  smr_sync #(.STAGES(2)) u_acknowledge_sync (
    .clk (clk),
    .d   (access_acknowledge),
    .q   (acknowledge_sync)
  );

  smr_sync #(.STAGES(2)) u_in_reset_sync (
    .clk (clk),
    .d   (core_in_reset),
    .q   (core_in_reset_sync)
  );

  smr_sync #(.STAGES(2)) u_interrupt_sync (
    .clk (clk),
    .d   (core_interrupt),
    .q   (interrupt_sync)
  );

  // handshake
  always_comb begin
    load_hold     = 1'b0;
    finish        = 1'b0;
    respond       = 1'b0;
    respond_error = 1'b0;
    case (state)
      IDLE: begin
        if (pending && psel_q) begin
          respond       = core_in_reset_sync;
          respond_error = core_in_reset_sync;
          load_hold     = !core_in_reset_sync && !acknowledge_sync;
        end
      end
      REQUEST: begin
        finish        = core_in_reset_sync || acknowledge_sync;
        respond       = finish && current && psel_q;
        respond_error = core_in_reset_sync;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else if (finish) begin
      state <= IDLE;
    end else if (load_hold) begin
      state <= REQUEST;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      access_request <= 1'b0;
    end else begin
      access_request <= load_hold || (access_request && !finish);
    end
  end

  // open access tracking
  // the master drops psel only when the APB reset abandons an access, which can
  // happen before the synchronized reset acts here; the old request then
  // finishes without a response, and the next access waits for its own turn
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (!psel_q || respond) begin
      pending <= 1'b0;
    end else if (access_start) begin
      pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current <= 1'b0;
    end else if (!psel_q || finish) begin
      current <= 1'b0;
    end else if (load_hold) begin
      current <= 1'b1;
    end
  end

  // holding registers
  smr_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (load_hold),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    access_address <= paddr_q;
    access_write   <= pwrite_q;
    access_wdata   <= pwdata_q;
  end

  // response registers
  always_ff @(posedge clk) begin
    if (rst) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
      apb_irq     <= 1'b0;
    end else begin
      apb_pready  <= respond;
      apb_pslverr <= respond && respond_error;
      apb_prdata  <= (respond && !respond_error && !access_write) ? access_rdata : '0;
      apb_irq     <= interrupt_sync;
    end
  end

endmodule
