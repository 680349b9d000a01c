// ----------------------------------------------------------------------------
// cfc_xbar.sv
// Request crossbar from two host ports to four banks
// ----------------------------------------------------------------------------

module cfc_xbar
  import cfc_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  // Port heads
  input  logic [1:0]                    head_valid,
  input  logic [1:0][1:0]               head_bank,
  input  logic [1:0]                    head_write,
  input  logic [1:0][BADDR_W-1:0]       head_addr,
  input  logic [1:0][DATA_W-1:0]        head_wdata,
  input  logic [1:0][BE_W-1:0]          head_be,
  input  logic [1:0][BTAG_W-1:0]        head_tag,
  input  logic [1:0][3:0]               wake_bank,
  output logic [1:0]                    head_grant,

  // Credits back from the banks
  input  logic [3:0]                    bank_credit,

  // Requests to the bank channel registers
  output logic [3:0]                    send_wake,
  output logic [3:0]                    send_valid,
  output logic [3:0]                    send_write,
  output logic [3:0][BADDR_W-1:0]       send_addr,
  output logic [3:0][DATA_W-1:0]        send_wdata,
  output logic [3:0][BE_W-1:0]          send_be,
  output logic [3:0][BTAG_W-1:0]        send_tag
);

  localparam int CREDIT_W = $clog2(BANK_QUEUE + 1);

  logic                          gclk;
  logic [3:0][CREDIT_W-1:0]      credits;
  logic [3:0]                    credit_out;
  logic [3:0]                    turn;
  logic [3:0]                    winner;
  logic [3:0][1:0]               want;

  // --------------------------------------------------------------------------
  // Root clock gate
  // --------------------------------------------------------------------------

  cfc_clock_gate u_gate (
    .clk     (clk),
    .enable  (reset | (|head_valid) | (|bank_credit) | (|credit_out)),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // --------------------------------------------------------------------------
  // Arbitration and payload per bank
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign want[b][0]    = head_valid[0] & (head_bank[0] == 2'(b));
    assign want[b][1]    = head_valid[1] & (head_bank[1] == 2'(b));
    assign winner[b]     = (want[b][0] & want[b][1]) ? turn[b] : want[b][1];
    assign credit_out[b] = (credits[b] != CREDIT_W'(BANK_QUEUE));
    assign send_valid[b] = (want[b][0] | want[b][1]) & (credits[b] != '0);
    assign send_wake[b]  = wake_bank[0][b] | wake_bank[1][b];

    // Payload select, one-hot on the winner
    assign send_write[b] = (~winner[b] & head_write[0]) | (winner[b] & head_write[1]);
    assign send_addr[b]  = ({BADDR_W{~winner[b]}} & head_addr[0])
                         | ({BADDR_W{winner[b]}} & head_addr[1]);
    assign send_wdata[b] = ({DATA_W{~winner[b]}} & head_wdata[0])
                         | ({DATA_W{winner[b]}} & head_wdata[1]);
    assign send_be[b]    = ({BE_W{~winner[b]}} & head_be[0])
                         | ({BE_W{winner[b]}} & head_be[1]);
    assign send_tag[b]   = ({BTAG_W{~winner[b]}} & head_tag[0])
                         | ({BTAG_W{winner[b]}} & head_tag[1]);
  end

  assign head_grant[0] = |(send_valid & ~winner);
  assign head_grant[1] = |(send_valid & winner);

  // --------------------------------------------------------------------------
  // Credits and round-robin pointers
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk) begin
    if (reset) begin
      for (int b = 0; b < 4; b++) begin
        credits[b] <= CREDIT_W'(BANK_QUEUE);
      end
      turn <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        credits[b] <= credits[b] - CREDIT_W'(send_valid[b]) + CREDIT_W'(bank_credit[b]);
        if (send_valid[b]) begin
          turn[b] <= ~winner[b];
        end
      end
    end
  end

endmodule
