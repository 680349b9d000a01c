// ----------------------------------------------------------------------------
// fakeram7_64x256.sv
// Behavioural model of the 64 x 256 SRAM macro
// ----------------------------------------------------------------------------

// Cycles of the writes at the pins of the fill staging and bank data SRAMs,
// which the top testbench reads to time a fill (Interface, section 7) without
// naming anything inside the design. Both models declare the package, and the
// first one compiled defines it. A write is recorded with the core_clk cycle
// number of the edge that does it, which the bench advances at each falling
// edge of core_clk (0 in benches that do not); the models are otherwise
// unchanged by it.
`ifndef CFC_SRAM_WRITES_PKG
`define CFC_SRAM_WRITES_PKG
package cfc_sram_writes;

  longint cycle = 0;

  // Data SRAMs of the banks (fakeram_256x64): writes since the last clear
  int     data_count = 0;
  longint data_first = 0;
  longint data_last  = 0;

  // Fill staging SRAMs of the codec (fakeram7_64x256 under u_fill_stage)
  int     stage_count = 0;
  longint stage_last  = 0;

  function automatic void clear();
    data_count  = 0;
    data_first  = 0;
    data_last   = 0;
    stage_count = 0;
    stage_last  = 0;
  endfunction

  function automatic void data_write();
    if (data_count == 0) begin
      data_first = cycle;
    end
    data_last = cycle;
    data_count++;
  endfunction

  function automatic void stage_write();
    stage_last = cycle;
    stage_count++;
  endfunction

  // Whether an instance's full name holds the given part
  function automatic bit path_holds(string path, string part);
    for (int at = 0; at + part.len() <= path.len(); at++) begin
      if (path.substr(at, at + part.len() - 1) == part) begin
        return 1;
      end
    end
    return 0;
  endfunction

endpackage
`endif

// A write stores the word, and the read port returns the old word in the
// same cycle. With ce low the output is unknown, so no reader may rely on it.
module fakeram7_64x256 (
  input  logic            clk,
  input  logic            ce_in,
  input  logic            we_in,
  input  logic [5:0]    addr_in,
  input  logic [255:0]   wd_in,
  output logic [255:0]   rd_out
);

  import cfc_sram_writes::path_holds;
  import cfc_sram_writes::stage_write;

  logic [255:0] mem [0:63];

  // The codec's fill staging and writeback buffers both use this macro, and
  // only the fill staging reports its writes
  bit fill_staging;

  initial begin
    fill_staging = path_holds($sformatf("%m"), "fill_stage");
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if (fill_staging) begin
          stage_write();
        end
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
