// ----------------------------------------------------------------------------
// cfc_bank_data.sv
// Data SRAMs, merge write and bank output registers
// ----------------------------------------------------------------------------

module cfc_bank_data
  import cfc_pkg::*;
(
  input  logic              clk,
  input  logic              reset,

  // way register
  input  logic              access_valid,
  input  logic              access_hit,
  input  logic [1:0]        access_way,
  input  logic [SET_W-1:0]  access_set,
  input  logic [1:0]        access_word,
  input  logic              access_write,
  input  logic              access_partial,
  input  logic [BTAG_W-1:0] access_btag,

  // queue head
  input  logic [DATA_W-1:0] head_wdata,
  input  logic [BE_W-1:0]   head_be,

  // miss sequence
  input  logic              victim_read,
  input  logic [1:0]        victim_beat,
  input  logic              fill_write,
  input  logic [PART_W-1:0] fill_q_part,
  input  logic [FILL_W-1:0] fill_q_data,
  input  logic [SET_W-1:0]  miss_set,
  input  logic [1:0]        miss_way,

  // result register
  output logic              result_valid,
  output logic              result_partial,
  output logic              victim_read_q,

  // pins
  output logic              brsp_valid,
  output logic [BTAG_W-1:0] brsp_tag,
  output logic              vict_valid,
  output logic [DATA_W-1:0] rsp_data,
  output logic [DATA_W-1:0] vict_data
);

  localparam int WORDS = 8;

  // result register
  logic               result_write;
  logic [1:0]         result_word;
  logic [1:0]         result_way;
  logic [SET_W-1:0]   result_set;
  logic [BTAG_W-1:0]  result_btag;
  logic               victim_group_q;

  // SRAM ports
  logic               ram_ce    [WORDS];
  logic               ram_we    [WORDS];
  logic [7:0]         ram_addr  [WORDS];
  logic [63:0]        ram_wdata [WORDS];
  logic [63:0]        ram_rdata [WORDS];
  logic               fill_half;
  logic [DATA_W-1:0]  low_word;
  logic [DATA_W-1:0]  high_word;

  // ------------------------------------------------------------------------
  // Result register
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid  <= 1'b0;
      victim_read_q <= 1'b0;
    end else begin
      result_valid  <= access_valid & access_hit;
      victim_read_q <= victim_read;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid && access_hit) begin
      result_write   <= access_write;
      result_partial <= access_partial;
      result_word    <= access_word;
      result_way     <= access_way;
      result_set     <= access_set;
      result_btag    <= access_btag;
    end
    if (victim_read) begin
      victim_group_q <= victim_beat[0];
    end
  end

  // ------------------------------------------------------------------------
  // Data SRAMs
  // ------------------------------------------------------------------------

  // SRAM g holds 64-bit word 8*A[6] + g of a frame in row {set, way, A[6]},
  // so A[5] picks SRAMs 0-3 or 4-7 and a 256-bit word spans one group.
  if (LANES == 8) begin : g_half_8
    assign fill_half = fill_q_part[0];
  end else begin : g_half_4
    assign fill_half = fill_q_part[1];
  end

  for (genvar g = 0; g < WORDS; g++) begin : g_ram
    localparam int GROUP = g / 4;
    localparam int LANE  = g % 4;

    logic        access_sel;
    logic        merge_sel;
    logic        victim_sel;
    logic        fill_sel;
    logic [63:0] merged;

    assign access_sel = access_valid & access_hit & (access_word[0] == GROUP[0]);
    assign merge_sel  = result_valid & result_partial & (result_word[0] == GROUP[0]);
    assign victim_sel = victim_read & (victim_beat[0] == GROUP[0]);

    if (LANES == 8) begin : g_fill_8
      assign fill_sel = fill_write;
    end else begin : g_fill_4
      assign fill_sel = fill_write & (fill_q_part[0] == GROUP[0]);
    end

    // Byte merge of a partial write with the word read one cycle earlier.
    for (genvar k = 0; k < 8; k++) begin : g_byte
      assign merged[8 * k +: 8] = head_be[8 * LANE + k] ? head_wdata[64 * LANE + 8 * k +: 8] :
                                                           ram_rdata[g][8 * k +: 8];
    end

    assign ram_ce[g]    = access_sel | merge_sel | victim_sel | fill_sel;
    assign ram_we[g]    = (access_sel & access_write & ~access_partial) | merge_sel | fill_sel;
    assign ram_addr[g]  = access_sel ? {access_set, access_way, access_word[1]} :
                          merge_sel  ? {result_set, result_way, result_word[1]} :
                          victim_sel ? {miss_set, miss_way, victim_beat[1]} :
                                       {miss_set, miss_way, fill_half};
    assign ram_wdata[g] = fill_sel  ? fill_q_data[64 * (g % LANES) +: 64] :
                          merge_sel ? merged :
                                      head_wdata[64 * LANE +: 64];

    cfc_sram_256x64 u_data (
      .clk   (clk),
      .ce    (ram_ce[g]),
      .we    (ram_we[g]),
      .addr  (ram_addr[g]),
      .wdata (ram_wdata[g]),
      .rdata (ram_rdata[g])
    );
  end

  // ------------------------------------------------------------------------
  // Output registers
  // ------------------------------------------------------------------------

  // One data register for each edge: rsp_data drives brsp_rdata on the west
  // edge and vict_data drives the east edge, 165 um away. A single register
  // for both ended one side on a long wire behind a small buffer (first
  // global route of the bank, -234.8 ps at SS).
  assign low_word  = {ram_rdata[3], ram_rdata[2], ram_rdata[1], ram_rdata[0]};
  assign high_word = {ram_rdata[7], ram_rdata[6], ram_rdata[5], ram_rdata[4]};

  always_ff @(posedge clk) begin
    if (reset) begin
      brsp_valid <= 1'b0;
      vict_valid <= 1'b0;
    end else begin
      brsp_valid <= result_valid;
      vict_valid <= victim_read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      brsp_tag <= result_btag;
      if (result_write) begin
        rsp_data <= '0;
      end else if (result_word[0]) begin
        rsp_data <= high_word;
      end else begin
        rsp_data <= low_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (victim_read_q) begin
      vict_data <= victim_group_q ? high_word : low_word;
    end
  end

endmodule
