// ----------------------------------------------------------------------------
// cfc_xbar.sv
// Request crossbar from two host ports to four banks
// ----------------------------------------------------------------------------

module cfc_xbar
  import cfc_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          root_reset,
  input  logic                          reset_next,
  input  logic                          scan_en,

  // Port heads, now and after the coming edge
  input  logic [1:0]                    head_valid,
  input  logic [1:0][1:0]               head_bank,
  input  logic [1:0]                    head_valid_next,
  input  logic [1:0][1:0]               head_bank_next,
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
  logic [3:0][CREDIT_W-1:0]      credits_next;
  logic [3:0]                    credit_out;
  logic [3:0]                    turn;
  logic [3:0]                    turn_next;
  logic [3:0][1:0]               want_next;
  logic [3:0]                    send_next;
  logic [3:0]                    winner_next;
  logic [3:0]                    winner;
  logic                          decide;
  logic                          decide_reset;
  logic [1:0]                    grant_next;

  // --------------------------------------------------------------------------
  // Root clock gate
  // --------------------------------------------------------------------------

  cfc_clock_gate u_gate (
    .clk     (clk),
    .enable  (root_reset | (|head_valid) | (|bank_credit) | (|credit_out)),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // --------------------------------------------------------------------------
  // Decisions for the coming cycle
  // --------------------------------------------------------------------------

  // Each bank's send and winner are registered from the heads' next state,
  // so the payload select and the channel register load leave registers
  // and the far banks' wires carry no arbitration. The registers are ahead
  // of the root gate, because a head can be taken while it is shut.
  for (genvar b = 0; b < 4; b++) begin : g_next
    assign want_next[b][0] = head_valid_next[0] & (head_bank_next[0] == 2'(b));
    assign want_next[b][1] = head_valid_next[1] & (head_bank_next[1] == 2'(b));
    assign credits_next[b] = credits[b] - CREDIT_W'(send_valid[b]) + CREDIT_W'(bank_credit[b]);
    assign turn_next[b]    = send_valid[b] ? ~winner[b] : turn[b];
    assign winner_next[b]  = (want_next[b][0] & want_next[b][1]) ? turn_next[b] : want_next[b][1];
    assign send_next[b]    = (want_next[b][0] | want_next[b][1])
                           & ((credits[b] != CREDIT_W'(send_valid[b])) | bank_credit[b]);
  end

  // The grants are registered too, because req_ready meets them at the
  // port's last gate. Gated by their own enable, since they hold zeros while
  // no head waits.
  assign grant_next[0] = |(send_next & ~winner_next);
  assign grant_next[1] = |(send_next & winner_next);
  assign decide        = decide_reset | (|head_valid_next) | (|send_valid) | (|winner);

  // The decisions' enable becomes a clock gate's, whose clock arrives ahead
  // of the registers, so it takes a reset copy of its own beside it. The
  // distributed reset missed that enable by 73.1 ps (run layout-19).
  (* keep *)
  always_ff @(posedge clk) begin
    decide_reset <= reset_next;
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      if (decide_reset) begin
        send_valid <= '0;
        winner     <= '0;
        head_grant <= '0;
      end else begin
        send_valid <= send_next;
        winner     <= winner_next;
        head_grant <= grant_next;
      end
    end
  end

`ifndef SYNTHESIS
  // Registered decisions against those of the heads now. The check starts
  // once reset has been high at two edges running, and a scan shift stops
  // it until the next reset, since both leave the registers arbitrary.
  logic [3:0][1:0] want_now;
  logic [3:0]      winner_now;
  logic [3:0]      send_now;
  logic            reset_last = 1'b0;
  logic            checking = 1'b0;

  for (genvar b = 0; b < 4; b++) begin : g_now
    assign want_now[b][0] = head_valid[0] & (head_bank[0] == 2'(b));
    assign want_now[b][1] = head_valid[1] & (head_bank[1] == 2'(b));
    assign winner_now[b]  = (want_now[b][0] & want_now[b][1]) ? turn[b] : want_now[b][1];
    assign send_now[b]    = (want_now[b][0] | want_now[b][1]) & (credits[b] != '0);
  end

  always_ff @(posedge clk) begin
    reset_last <= reset;
    checking   <= ~scan_en & (checking | (reset & reset_last));
  end

  always_ff @(posedge clk) begin
    if (checking && !reset && !scan_en) begin
      assert ((send_valid === send_now) && (winner === winner_now) &&
              (head_grant === {|(send_now & winner_now), |(send_now & ~winner_now)}))
        else $error("crossbar decision: registered send %b winner %b grant %b, heads give send %b winner %b",
                    send_valid, winner, head_grant, send_now, winner_now);
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Payload per bank
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign credit_out[b] = (credits[b] != CREDIT_W'(BANK_QUEUE));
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
      credits <= credits_next;
      turn    <= turn_next;
    end
  end

endmodule
