// ----------------------------------------------------------------------------
// cfc_apb.sv
// APB3 slave and bridge to the core register file
// ----------------------------------------------------------------------------

module cfc_apb
  import cfc_pkg::*;
(
  // APB side
  input  logic                      apb_clk,
  input  logic                      apb_reset,
  input  logic                      core_rst_n,
  input  logic                      psel,
  input  logic                      penable,
  input  logic                      pwrite,
  input  logic [11:0]               paddr,
  input  logic [31:0]               pwdata,
  output logic [31:0]               prdata,
  output logic                      pready,
  output logic                      pslverr,

  // Core side
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      root_reset,
  input  logic                      scan_en,
  input  logic                      apb_rst_n,

  // Register values
  output logic                      ctrl_enable,
  output logic                      clear_start,
  output logic [BEAT_ADDR_W-1:0]    index_base,
  output logic [BEAT_ADDR_W-1:0]    store_base,
  output logic [SLOT_NUM_W-1:0]     slot_limit,
  output logic [25:0]               clear_beats,

  // Status
  input  logic                      status_ready,
  input  logic                      status_init_busy,
  input  logic                      status_clear_busy,
  input  logic                      status_slot_wait,
  input  logic [SLOT_NUM_W-1:0]     next_slot
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_CONFIRM,
    APB_DONE
  } apb_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_SEEN,
    CORE_ACCESS
  } core_state_t;

  // APB side
  apb_state_t                apb_state;
  logic                      apb_up;
  logic [1:0]                apb_settle;
  logic                      req_toggle;
  logic                      ack_sync;
  logic                      core_up_sync;
  logic                      core_rst_seen;
  logic                      core_gone;
  logic                      access;
  logic                      hold_write;
  logic [11:0]               hold_addr;
  logic [31:0]               hold_wdata;

  // Core side
  core_state_t               core_state;
  logic                      gclk;
  logic                      core_up;
  logic                      ack_toggle;
  logic                      req_sync;
  logic                      apb_up_sync;
  logic                      apb_rst_seen;
  logic                      apb_gone;
  logic                      fresh;
  logic                      core_write;
  logic [11:0]               core_addr;
  logic [31:0]               core_wdata;
  logic [31:0]               core_rdata;
  logic                      core_err;

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------

  cfc_sync #(.RESET_VALUE(1'b0)) u_sync_ack (
    .clk   (apb_clk),
    .reset (apb_reset),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  cfc_sync #(.RESET_VALUE(1'b0)) u_sync_core_up (
    .clk   (apb_clk),
    .reset (apb_reset),
    .d     (core_up),
    .q     (core_up_sync)
  );

  cfc_sync #(.RESET_VALUE(1'b0)) u_sync_core_rst (
    .clk   (apb_clk),
    .reset (apb_reset),
    .d     (~core_rst_n),
    .q     (core_rst_seen)
  );

  cfc_sync #(.RESET_VALUE(1'b0)) u_sync_req (
    .clk   (clk),
    .reset (reset),
    .d     (req_toggle),
    .q     (req_sync)
  );

  cfc_sync #(.RESET_VALUE(1'b0)) u_sync_apb_up (
    .clk   (clk),
    .reset (reset),
    .d     (apb_up),
    .q     (apb_up_sync)
  );

  cfc_sync #(.RESET_VALUE(1'b1)) u_sync_apb_rst (
    .clk   (clk),
    .reset (reset),
    .d     (~apb_rst_n),
    .q     (apb_rst_seen)
  );

  // --------------------------------------------------------------------------
  // APB side
  // --------------------------------------------------------------------------

  assign core_gone = core_rst_seen | ~core_up_sync;
  assign access    = psel & penable & ~pready;

  // The acknowledge and core_up leave the core at the same edge but may
  // resolve one apb_clk apart, so an acknowledge is trusted only if core_up
  // is still seen one cycle later (APB_CONFIRM).
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      apb_state  <= APB_IDLE;
      apb_up     <= 1'b0;
      apb_settle <= '0;
      req_toggle <= 1'b0;
      pready     <= 1'b0;
      pslverr    <= 1'b0;
      prdata     <= '0;
    end else begin
      // The synchronizers refill before their outputs are trusted
      if (apb_settle != 2'd3) begin
        apb_settle <= apb_settle + 1'b1;
      end else if (~apb_up & ~req_toggle & ~ack_sync) begin
        apb_up <= 1'b1;
      end
      if (core_gone) begin
        req_toggle <= 1'b0;
      end

      case (apb_state)
        // A transfer waits while the core comes out of reset, and fails
        // while core_rst_n is seen low
        APB_IDLE: begin
          if (access & core_rst_seen) begin
            pready    <= 1'b1;
            pslverr   <= 1'b1;
            prdata    <= '0;
            apb_state <= APB_DONE;
          end else if (access & apb_up & core_up_sync) begin
            req_toggle <= ~req_toggle;
            apb_state  <= APB_WAIT;
          end
        end

        APB_WAIT: begin
          if (core_gone) begin
            pready    <= 1'b1;
            pslverr   <= 1'b1;
            prdata    <= '0;
            apb_state <= APB_DONE;
          end else if (ack_sync == req_toggle) begin
            apb_state <= APB_CONFIRM;
          end
        end

        APB_CONFIRM: begin
          pready    <= 1'b1;
          apb_state <= APB_DONE;
          if (core_gone) begin
            pslverr <= 1'b1;
            prdata  <= '0;
          end else begin
            pslverr <= core_err;
            prdata  <= core_rdata;
          end
        end

        default: begin
          pready    <= 1'b0;
          pslverr   <= 1'b0;
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge apb_clk) begin
    if ((apb_state == APB_IDLE) & access & apb_up & ~core_gone) begin
      hold_write <= pwrite;
      hold_addr  <= paddr;
      hold_wdata <= pwdata;
    end
  end

  // --------------------------------------------------------------------------
  // Core side handshake
  // --------------------------------------------------------------------------

  assign apb_gone = apb_rst_seen | ~apb_up_sync;
  assign fresh    = core_up & ~apb_gone & (req_sync != ack_toggle);

  // After a reset of either side the core waits for a cleared request
  // before it trusts the handshake again.
  always_ff @(posedge clk) begin
    if (reset) begin
      core_up    <= 1'b0;
      ack_toggle <= 1'b0;
      core_state <= CORE_IDLE;
    end else begin
      if (~core_up & ~req_sync & ~ack_toggle) begin
        core_up <= 1'b1;
      end

      if (apb_gone) begin
        ack_toggle <= 1'b0;
        core_state <= CORE_IDLE;
      end else begin
        case (core_state)
          CORE_IDLE: begin
            if (fresh) begin
              core_state <= CORE_SEEN;
            end
          end

          CORE_SEEN: begin
            if (fresh) begin
              core_state <= CORE_ACCESS;
            end else begin
              core_state <= CORE_IDLE;
            end
          end

          default: begin
            ack_toggle <= ~ack_toggle;
            core_state <= CORE_IDLE;
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Core side register file
  // --------------------------------------------------------------------------

  cfc_clock_gate u_gate (
    .clk     (clk),
    .enable  (root_reset | (core_state != CORE_IDLE) | clear_start),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if ((core_state == CORE_SEEN) & fresh) begin
      core_write <= hold_write;
      core_addr  <= hold_addr;
      core_wdata <= hold_wdata;
    end
  end

  cfc_apb_regs u_regs (
    .clk               (gclk),
    .reset             (reset),
    .access            ((core_state == CORE_ACCESS) & ~apb_gone),
    .write             (core_write),
    .addr              (core_addr),
    .wdata             (core_wdata),
    .rdata             (core_rdata),
    .err               (core_err),
    .ctrl_enable       (ctrl_enable),
    .clear_start       (clear_start),
    .index_base        (index_base),
    .store_base        (store_base),
    .slot_limit        (slot_limit),
    .clear_beats       (clear_beats),
    .status_ready      (status_ready),
    .status_init_busy  (status_init_busy),
    .status_clear_busy (status_clear_busy),
    .status_slot_wait  (status_slot_wait),
    .next_slot         (next_slot)
  );

endmodule
