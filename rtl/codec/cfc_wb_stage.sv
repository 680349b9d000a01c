// ----------------------------------------------------------------------------
// cfc_wb_stage.sv
// Writeback staging SRAMs and their board-side read port
// ----------------------------------------------------------------------------

module cfc_wb_stage (
  input  logic              clk,
  input  logic              gated_clk,
  input  logic              reset,

  input  logic              wb_rd_valid,
  input  logic              wb_rd_buf,
  input  logic [1:0]        wb_rd_beat,
  output logic              wb_rd_data_valid,
  output logic [255:0]      wb_rd_data,

  input  logic [1:0]        pack_enable,
  input  logic [1:0]        pack_write,
  input  logic [1:0][1:0]   pack_row,
  input  logic [1:0][255:0] pack_wdata,
  output logic [1:0][255:0] pack_rdata,

  output logic              busy
);

  // --------------------------------------------------------------------------
  // Read request register
  // --------------------------------------------------------------------------

  logic       request_valid;
  logic       request_buf;
  logic [1:0] request_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= wb_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_rd_valid) begin
      request_buf  <= wb_rd_buf;
      request_beat <= wb_rd_beat;
    end
  end

  // --------------------------------------------------------------------------
  // Writeback SRAMs, one per buffer
  // --------------------------------------------------------------------------

  logic [1:0]        read_enable;
  logic [1:0][5:0]   sram_addr;

  // A buffer is read out only after the compressor has finished with it, so
  // the compressor port and the read port never meet on one SRAM.
  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      read_enable[buffer] = request_valid & (request_buf == 1'(buffer));
      sram_addr[buffer]   = {4'd0, pack_enable[buffer] ? pack_row[buffer] : request_beat};
    end
  end

  cfc_sram_64x256 u_sram_buf0 (
    .clk   (gated_clk),
    .ce    (pack_enable[0] | read_enable[0]),
    .we    (pack_write[0]),
    .addr  (sram_addr[0]),
    .wdata (pack_wdata[0]),
    .rdata (pack_rdata[0])
  );

  cfc_sram_64x256 u_sram_buf1 (
    .clk   (gated_clk),
    .ce    (pack_enable[1] | read_enable[1]),
    .we    (pack_write[1]),
    .addr  (sram_addr[1]),
    .wdata (pack_wdata[1]),
    .rdata (pack_rdata[1])
  );

  // --------------------------------------------------------------------------
  // Read data register
  // --------------------------------------------------------------------------

  logic read_pending;
  logic read_buf;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      read_pending     <= 1'b0;
      wb_rd_data_valid <= 1'b0;
    end else begin
      read_pending     <= request_valid;
      wb_rd_data_valid <= read_pending;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (request_valid) begin
      read_buf <= request_buf;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_pending) begin
      wb_rd_data <= read_buf ? pack_rdata[1] : pack_rdata[0];
    end
  end

  assign busy = request_valid | read_pending | wb_rd_data_valid;

endmodule
