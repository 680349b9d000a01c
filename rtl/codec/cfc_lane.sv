// ----------------------------------------------------------------------------
// cfc_lane.sv
// One decompressor lane and its output word
// ----------------------------------------------------------------------------

// For base-delta frames the shifted word of the lane holds the low half of
// the sum as bytes with their carries: byte 0 in bits 8:0, and bytes 1 to 3
// each without and with a carry in, in bits 18k-9 and 18k upwards. Bit 63 is
// the delta sign. The lane resolves the carries byte by byte, and the high
// half is the base high half or one of its copies one above and one below,
// picked by the carry out of byte 3 and the sign.
module cfc_lane
  import cfc_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                    clk,
  input  logic [LANES-1:0][63:0]  shifted,
  input  logic [LANES-1:0]        word_select,
  input  logic                    word_valid,
  input  logic                    delta_mode,
  input  logic [31:0]             base_high,
  input  logic [31:0]             base_high_plus,
  input  logic [31:0]             base_high_minus,
  output logic [63:0]             word
);

  logic [63:0] picked;
  logic [63:0] pieces;
  logic [31:0] low_sum;
  logic [3:0]  carry;
  logic [31:0] high_sum;

  // Bitmap or raw word
  always_comb begin
    picked = '0;
    for (int position = 0; position <= INDEX; position++) begin
      picked = picked | (shifted[position] & {64{word_select[position]}});
    end
  end

  // Base plus delta
  assign pieces       = shifted[INDEX];
  assign low_sum[7:0] = pieces[7:0];
  assign carry[0]     = pieces[8];

  for (genvar piece = 1; piece < 4; piece++) begin : g_piece
    assign {carry[piece], low_sum[8 * piece +: 8]} = carry[piece - 1] ? pieces[18 * piece +: 9]
                                                                      : pieces[18 * piece - 9 +: 9];
  end

  assign high_sum = (carry[3] == pieces[63]) ? base_high
                  : carry[3]                  ? base_high_plus
                  :                             base_high_minus;

  // Output register, qualified by fill_valid
  always_ff @(posedge clk) begin
    word <= (picked & {64{word_valid}}) | ({high_sum, low_sum} & {64{delta_mode}});
  end

endmodule
