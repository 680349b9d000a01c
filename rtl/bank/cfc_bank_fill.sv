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

  // The fill register loads under an enable from registers alone: the wake
  // ahead of a frame's first part, the part just taken, or a frame still
  // short of its last part. An enable from fill_valid would become a clock
  // gate's enable straight from the pin, and meet the gate's clock ahead of
  // the tree (-19 ps at SS after the first tree). A load without a part is
  // never marked by fill_q_valid, so nothing reads it.
  logic fill_load;

  assign fill_load = fill_wake_q | fill_q_valid | (fill_q_part != '0);

  always_ff @(posedge clk) begin
    if (fill_load) begin
      fill_q_data <= fill_data;
    end
  end

  // Every part from the codec comes in a cycle that loads. Simulation checks
  // it only once reset has been high at two edges running. From random
  // initial values the synchronizer can read high for one edge and low for
  // the next before the pin's level reaches it, while a channel register not
  // yet in reset still passes a random fill_valid. Synthesis reads the check
  // as it did for the laid-out bank, which keeps the bank's netlist unchanged.
`ifdef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!fill_valid || fill_load)
        else $error("fill part taken in a cycle without a fill register load");
    end
  end
`else
  logic reset_last = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_last <= reset;
    reset_seen <= reset_seen | (reset & reset_last);
  end

  always_ff @(posedge clk) begin
    if (!reset && reset_seen) begin
      assert (!fill_valid || fill_load)
        else $error("fill part taken in a cycle without a fill register load");
    end
  end
`endif

endmodule
