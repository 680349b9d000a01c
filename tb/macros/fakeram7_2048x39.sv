// ----------------------------------------------------------------------------
// fakeram7_2048x39.sv
// Behavioural model of the 2048 x 39 SRAM macro
// ----------------------------------------------------------------------------

// A write stores the word, and the read port returns the old word in the
// same cycle. With ce low the output is unknown, so no reader may rely on it.
module fakeram7_2048x39 (
  input  logic            clk,
  input  logic            ce_in,
  input  logic            we_in,
  input  logic [10:0]    addr_in,
  input  logic [38:0]   wd_in,
  output logic [38:0]   rd_out
);

  logic [38:0] mem [0:2047];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
