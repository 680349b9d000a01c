// ----------------------------------------------------------------------------
// cfc_chan_reg.sv
// Channel register whose fill channel holds every fill part after a frame's
// first for one cycle, so a staged frame fills in 3 cycles at LANES = 8
// ----------------------------------------------------------------------------

// Stands in for cfc_chan_reg in the top testbench's workload run, which must
// then fail on its fill_cycles_per_frame figure. Only the instance with five
// control bits, the top's fill register u_chan_codec_fill ({fill_wake, one
// fill_valid for each bank}), is damaged; every other channel is as in the
// RTL. A frame's first part passes as before, and a gap of one cycle goes
// ahead of its next part, after which the channel runs one cycle late until
// it has a cycle with nothing in it. The parts keep their order and their
// data, and the wake still comes one cycle before a frame's first part.
module cfc_chan_reg #(
  parameter int CTRL_W = 1,
  parameter int DATA_W = 0
) (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic [CTRL_W-1:0]                      ctrl_in,
  input  logic                                   load,
  input  logic [((DATA_W > 0) ? DATA_W : 1)-1:0] data_in,
  output logic [CTRL_W-1:0]                      ctrl_out,
  output logic [((DATA_W > 0) ? DATA_W : 1)-1:0] data_out
);

  localparam int W = (DATA_W > 0) ? DATA_W : 1;

  // The register as in the RTL
  logic [CTRL_W-1:0] ctrl_q;
  logic [W-1:0]      data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      ctrl_q <= '0;
    end else begin
      ctrl_q <= ctrl_in;
    end
  end

  if (DATA_W > 0) begin : g_data
    always_ff @(posedge clk) begin
      if (load) begin
        data_q <= data_in;
      end
    end
  end else begin : g_no_data
    assign data_q = '0;
  end

  if (CTRL_W == 5) begin : g_fill_damaged
    // ctrl_d and data_d hold the register one cycle later. A part in ctrl_q
    // is a frame's first when the cycle before it held the wake (ctrl_d[4]).
    logic [CTRL_W-1:0] ctrl_d;
    logic [W-1:0]      data_d;
    logic              late;
    logic              later_part;

    assign later_part = (|ctrl_q[CTRL_W-2:0]) & ~ctrl_d[CTRL_W-1];

    always_ff @(posedge clk) begin
      if (reset) begin
        ctrl_d <= '0;
        late   <= 1'b0;
      end else begin
        ctrl_d <= ctrl_q;
        late   <= late ? (|ctrl_q) : later_part;
      end
    end

    always_ff @(posedge clk) begin
      data_d <= data_q;
    end

    assign ctrl_out = late ? ctrl_d : (later_part ? '0 : ctrl_q);
    assign data_out = late ? data_d : data_q;
  end else begin : g_as_rtl
    assign ctrl_out = ctrl_q;
    assign data_out = data_q;
  end

endmodule
