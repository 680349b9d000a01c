// ----------------------------------------------------------------------------
// cfc_bank_fill.sv
// Codec-side input registers and fill part count
// ----------------------------------------------------------------------------

module cfc_bank_fill
  import cfc_pkg::*;
(
  input  logic              clk,
  input  logic              reset,

  // pins
  input  logic              fill_wake,
  input  logic              fill_valid,
  input  logic [FILL_W-1:0] fill_data,
  input  logic              vict_go,

  // registered
  output logic              fill_wake_q,
  output logic              fill_q_valid,
  output logic [PART_W-1:0] fill_q_part,
  output logic [FILL_W-1:0] fill_q_data,
  output logic              vict_go_q
);

  // fill_q_part numbers the part now held in the fill register.
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_wake_q  <= 1'b0;
      fill_q_valid <= 1'b0;
      fill_q_part  <= '0;
      vict_go_q    <= 1'b0;
    end else begin
      fill_wake_q  <= fill_wake;
      fill_q_valid <= fill_valid;
      vict_go_q    <= vict_go;
      if (fill_q_valid) begin
        if (fill_q_part == PART_W'(FILL_PARTS - 1)) begin
          fill_q_part <= '0;
        end else begin
          fill_q_part <= fill_q_part + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      fill_q_data <= fill_data;
    end
  end

endmodule
