// ----------------------------------------------------------------------------
// cfc_codec.sv
// Codec partition: fill expansion and victim compression
// ----------------------------------------------------------------------------

module cfc_codec
  import cfc_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              scan_en,
  input  logic [7:0]        scan_in,
  output logic [7:0]        scan_out,

  input  logic              codec_wake,

  input  logic              vict_valid,
  input  logic              vict_buf,
  input  logic [255:0]      vict_data,
  output logic              comp_valid,
  output logic              comp_buf,
  output logic [2:0]        comp_class,

  input  logic              dec_valid,
  input  logic              dec_buf,
  input  logic [2:0]        dec_class,
  input  logic [1:0]        dec_bank,
  output logic              dec_done,
  output logic              dec_done_buf,
  output logic              fill_wake,
  output logic              fill_valid,
  output logic [1:0]        fill_bank,
  output logic [FILL_W-1:0] fill_data,

  input  logic              stage_valid,
  input  logic              stage_buf,
  input  logic [1:0]        stage_beat,
  input  logic [255:0]      stage_data,

  input  logic              wb_rd_valid,
  input  logic              wb_rd_buf,
  input  logic [1:0]        wb_rd_beat,
  output logic              wb_rd_data_valid,
  output logic [255:0]      wb_rd_data
);

  logic reset;
  logic wake;
  logic clock_enable;
  logic gated_clk;

  logic stage_busy;
  logic decomp_busy;
  logic comp_busy;
  logic writeback_busy;

  // --------------------------------------------------------------------------
  // Reset, wake and root clock gate
  // --------------------------------------------------------------------------

  cfc_sync #(
    .RESET_VALUE (1'b1)
  ) u_reset_sync (
    .clk   (core_clk),
    .reset (1'b0),
    .d     (~core_rst_n),
    .q     (reset)
  );

  always_ff @(posedge core_clk) begin
    if (reset) begin
      wake <= 1'b0;
    end else begin
      wake <= codec_wake;
    end
  end

  // The victim data register sits behind the gate. The wake opens it for the
  // edge that takes the first beat, and the ungated valid register keeps it
  // open for the other three.
  assign clock_enable = reset | wake | stage_busy | decomp_busy | comp_busy | writeback_busy;

  cfc_clock_gate u_clock_gate (
    .clk     (core_clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Fill path
  // --------------------------------------------------------------------------

  logic [1:0]        fill_read_enable;
  logic [1:0][5:0]   fill_read_addr;
  logic [1:0][255:0] fill_read_data;
  logic              fill_write_pending;
  logic              fill_incoming_valid;
  logic              fill_incoming_buf;

  cfc_fill_stage u_fill_stage (
    .clk            (core_clk),
    .gated_clk      (gated_clk),
    .reset          (reset),
    .stage_valid    (stage_valid),
    .stage_buf      (stage_buf),
    .stage_beat     (stage_beat),
    .stage_data     (stage_data),
    .read_enable    (fill_read_enable),
    .read_addr      (fill_read_addr),
    .read_data      (fill_read_data),
    .write_pending  (fill_write_pending),
    .incoming_valid (fill_incoming_valid),
    .incoming_buf   (fill_incoming_buf),
    .busy           (stage_busy)
  );

  cfc_decomp u_decomp (
    .clk            (core_clk),
    .gated_clk      (gated_clk),
    .reset          (reset),
    .dec_valid      (dec_valid),
    .dec_buf        (dec_buf),
    .dec_class      (dec_class),
    .dec_bank       (dec_bank),
    .dec_done       (dec_done),
    .dec_done_buf   (dec_done_buf),
    .fill_wake      (fill_wake),
    .fill_valid     (fill_valid),
    .fill_bank      (fill_bank),
    .fill_data      (fill_data),
    .write_pending  (fill_write_pending),
    .incoming_valid (fill_incoming_valid),
    .incoming_buf   (fill_incoming_buf),
    .read_enable    (fill_read_enable),
    .read_addr      (fill_read_addr),
    .read_data      (fill_read_data),
    .busy           (decomp_busy)
  );

  // --------------------------------------------------------------------------
  // Writeback path
  // --------------------------------------------------------------------------

  logic [1:0]        pack_enable;
  logic [1:0]        pack_write;
  logic [1:0][1:0]   pack_row;
  logic [1:0][255:0] pack_wdata;
  logic [1:0][255:0] pack_rdata;

  cfc_comp u_comp (
    .clk         (core_clk),
    .gated_clk   (gated_clk),
    .reset       (reset),
    .vict_valid  (vict_valid),
    .vict_buf    (vict_buf),
    .vict_data   (vict_data),
    .comp_valid  (comp_valid),
    .comp_buf    (comp_buf),
    .comp_class  (comp_class),
    .sram_enable (pack_enable),
    .sram_write  (pack_write),
    .sram_row    (pack_row),
    .sram_wdata  (pack_wdata),
    .sram_rdata  (pack_rdata),
    .busy        (comp_busy)
  );

  cfc_wb_stage u_wb_stage (
    .clk              (core_clk),
    .gated_clk        (gated_clk),
    .reset            (reset),
    .wb_rd_valid      (wb_rd_valid),
    .wb_rd_buf        (wb_rd_buf),
    .wb_rd_beat       (wb_rd_beat),
    .wb_rd_data_valid (wb_rd_data_valid),
    .wb_rd_data       (wb_rd_data),
    .pack_enable      (pack_enable),
    .pack_write       (pack_write),
    .pack_row         (pack_row),
    .pack_wdata       (pack_wdata),
    .pack_rdata       (pack_rdata),
    .busy             (writeback_busy)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched in layout
  assign scan_out = '0;

endmodule
