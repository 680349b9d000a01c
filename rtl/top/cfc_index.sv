// ----------------------------------------------------------------------------
// cfc_index.sv
// Direct-mapped index cache with its clearing walk
// ----------------------------------------------------------------------------

module cfc_index
  import cfc_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      root_reset,
  input  logic                      scan_en,

  // Walks after reset and after each table clear
  input  logic                      walk_start,
  output logic                      init_busy,
  output logic                      clear_busy,

  // Lookup or write, one per cycle
  input  logic                      req_valid,
  output logic                      req_ready,
  input  logic                      req_write,
  input  logic [FRAME_W-1:0]        req_frame,
  input  logic [CLASS_W-1:0]        req_class,
  input  logic [SLOT_NUM_W-1:0]     req_slot,

  // Lookup result, two cycles after the request
  output logic                      rsp_valid,
  output logic                      rsp_hit,
  output logic [CLASS_W-1:0]        rsp_class,
  output logic [SLOT_NUM_W-1:0]     rsp_slot
);

  localparam int ROW_W = $clog2(INDEX_ROWS);

  logic                      gclk;
  logic                      walking;
  logic                      walk_cleared;
  logic [ROW_W-1:0]          walk_row;
  logic                      sram_ce;
  logic                      sram_we;
  logic [ROW_W-1:0]          sram_addr;
  logic [INDEX_W-1:0]        sram_wdata;
  logic [INDEX_W-1:0]        sram_rdata;
  logic                      look;
  logic [INDEX_TAG_W-1:0]    look_tag;

  // --------------------------------------------------------------------------
  // Root clock gate
  // --------------------------------------------------------------------------

  cfc_clock_gate u_gate (
    .clk     (clk),
    .enable  (root_reset | walk_start | walking | req_valid | look | rsp_valid),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // --------------------------------------------------------------------------
  // Walk
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk) begin
    if (reset) begin
      walking      <= 1'b1;
      walk_cleared <= 1'b0;
      walk_row     <= '0;
    end else if (walk_start) begin
      walking      <= 1'b1;
      walk_cleared <= 1'b1;
      walk_row     <= '0;
    end else if (walking) begin
      walk_row <= walk_row + 1'b1;
      if (walk_row == '1) begin
        walking <= 1'b0;
      end
    end
  end

  assign init_busy  = walking & ~walk_cleared;
  assign clear_busy = walking & walk_cleared;
  assign req_ready  = ~walking;

  // --------------------------------------------------------------------------
  // SRAM
  // --------------------------------------------------------------------------

  assign sram_ce    = walking | req_valid;
  assign sram_we    = walking | req_write;
  assign sram_addr  = walking ? walk_row : req_frame[ROW_W-1:0];
  assign sram_wdata = walking ? '0 : {1'b1, req_frame[FRAME_W-1:ROW_W], req_class, req_slot};

  cfc_sram_2048x39 u_sram (
    .clk   (gclk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // --------------------------------------------------------------------------
  // Tag compare
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk) begin
    if (reset) begin
      look <= 1'b0;
    end else begin
      look <= req_valid & req_ready & ~req_write;
    end
  end

  always_ff @(posedge gclk) begin
    if (req_valid) begin
      look_tag <= req_frame[FRAME_W-1:ROW_W];
    end
  end

  always_ff @(posedge gclk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= look;
    end
  end

  always_ff @(posedge gclk) begin
    if (look) begin
      rsp_hit   <= sram_rdata[INDEX_W-1] & (sram_rdata[INDEX_W-2 -: INDEX_TAG_W] == look_tag);
      rsp_class <= sram_rdata[SLOT_NUM_W +: CLASS_W];
      rsp_slot  <= sram_rdata[SLOT_NUM_W-1:0];
    end
  end

endmodule
