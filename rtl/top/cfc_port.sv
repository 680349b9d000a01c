// ----------------------------------------------------------------------------
// cfc_port.sv
// Host port register and in-order response slots
// ----------------------------------------------------------------------------

module cfc_port
  import cfc_pkg::*;
#(
  parameter logic PORT = 1'b0
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          root_reset,
  input  logic                          scan_en,
  input  logic                          reset_next,
  input  logic                          open_next,

  // Host request
  input  logic                          req_valid,
  output logic                          req_ready,
  input  logic                          req_write,
  input  logic [ADDR_W-1:0]             req_addr,
  input  logic [DATA_W-1:0]             req_wdata,
  input  logic [BE_W-1:0]               req_be,
  input  logic [ID_W-1:0]               req_id,

  // Host response
  output logic                          rsp_valid,
  input  logic                          rsp_ready,
  output logic                          rsp_write,
  output logic [DATA_W-1:0]             rsp_rdata,
  output logic [ID_W-1:0]               rsp_id,

  // Request to the crossbar
  output logic                          head_valid,
  output logic [1:0]                    head_bank,
  output logic                          head_valid_next,
  output logic [1:0]                    head_bank_next,
  output logic                          head_write,
  output logic [BADDR_W-1:0]            head_addr,
  output logic [DATA_W-1:0]             head_wdata,
  output logic [BE_W-1:0]               head_be,
  output logic [BTAG_W-1:0]             head_tag,
  output logic [3:0]                    wake_bank,
  input  logic                          head_grant,

  // Bank responses, straight from the bank pins
  input  logic [3:0]                    bank_rsp_valid,
  input  logic [3:0][BTAG_W-1:0]        bank_rsp_tag,
  input  logic [3:0][DATA_W-1:0]        bank_rsp_data
);

  localparam int SLOTS = ROB_DEPTH;

  logic                          gclk;
  logic                          take;
  logic                          move;
  logic                          ready_base;
  (* keep *) logic               ready_free;
  (* keep *) logic               ready_move;
  logic                          open_q;
  logic                          reset_q;

  logic [SLOT_W-1:0]             alloc_ptr;
  logic [SLOT_W:0]               reserved;
  logic [SLOTS-1:0][ID_W-1:0]    slot_id;
  logic [SLOTS-1:0]              slot_write;
  logic [SLOTS-1:0][3:0]         slot_from;
  logic [SLOTS-1:0][3:0]         slot_from_next;
  logic [SLOTS-1:0]              slot_wait;
  logic                          waiting;
  logic                          wait_clk;

  logic [SLOTS-1:0]              head_onehot;
  logic [SLOTS-1:0]              slot_done;
  logic [SLOTS-1:0][DATA_W-1:0]  slot_data;

  logic [3:0][SLOTS-1:0]         match;
  logic [SLOTS-1:0]              slot_arrive;
  logic [SLOTS-1:0][DATA_W-1:0]  slot_wdata;
  logic                          head_done;
  logic [SLOTS-1:0]              head_sel;

  // --------------------------------------------------------------------------
  // Root clock gate
  // --------------------------------------------------------------------------

  cfc_clock_gate u_gate (
    .clk     (clk),
    .enable  (root_reset | (reserved != '0)),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // --------------------------------------------------------------------------
  // Responses arriving from the banks
  // --------------------------------------------------------------------------

  // The slots are the only top register between the bank pins and the host
  // response pins. Each slot waits on the one bank that its request went to
  // (slot_from, one-hot) and loads that bank's response bus in every cycle
  // until its own response comes. The data selects and load enables are
  // then registers next to the slots, and brsp_valid and brsp_tag from the
  // far banks reach one match per slot instead of 256 data bits per slot.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign match[b][s] = bank_rsp_valid[b] & (bank_rsp_tag[b] == {PORT, SLOT_W'(s)});
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign slot_wait[s]   = |slot_from[s];
    assign slot_arrive[s] = |(slot_from[s] & {match[3][s], match[2][s], match[1][s], match[0][s]});
    assign slot_wdata[s]  = ({DATA_W{slot_from[s][0]}} & bank_rsp_data[0])
                          | ({DATA_W{slot_from[s][1]}} & bank_rsp_data[1])
                          | ({DATA_W{slot_from[s][2]}} & bank_rsp_data[2])
                          | ({DATA_W{slot_from[s][3]}} & bank_rsp_data[3]);
    assign head_sel[s]    = head_onehot[s] & slot_done[s];
  end

  // Head response, driven from its slot. The id and data follow the one-hot
  // head register alone, and rsp_valid and rsp_write the slot's done flag
  // too, because the host budgets leave the data select to the pins about
  // half the period (-19.8 ps at sign-off of run layout-19 with the head
  // pointer decoded and the done flag in the select). The id and data
  // therefore show the head slot while rsp_valid is low.
  always_comb begin
    rsp_write = 1'b0;
    rsp_id    = '0;
    rsp_rdata = '0;
    for (int s = 0; s < SLOTS; s++) begin
      rsp_write = rsp_write | (head_sel[s] & slot_write[s]);
      rsp_id    = rsp_id | ({ID_W{head_onehot[s]}} & slot_id[s]);
      rsp_rdata = rsp_rdata | ({DATA_W{head_onehot[s]}} & slot_data[s]);
    end
  end

  assign head_done = |head_sel;
  assign rsp_valid = head_done & ~reset_q;
  assign move      = rsp_valid & rsp_ready;

  // --------------------------------------------------------------------------
  // Admission
  // --------------------------------------------------------------------------

  // The port's own copies of the reset and the opening are registered from
  // their next values, so they change in the same cycles as the distributed
  // reset and port_open, and req_ready and rsp_valid fall in the first cycle
  // of reset without a path from the reset tree to the pins. The keep
  // attribute stops synthesis from merging them with the distributed reset
  // or with the other port's copies, which would move them off the pins.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_q <= reset_next;
    open_q  <= open_next & ~reset_next & ~reset;
  end

  // A slot freed by this cycle's response handshake is reused at the same
  // edge, so ready follows rsp_ready. Without it eight slots would hold one
  // request less than the hit pipeline and lose a cycle in eight.
  // rsp_ready enters at the last gate, because the host budgets leave this
  // pin-to-pin path 20% of the period. The gate is a module of its own, so
  // synthesis cannot fold the far terms into it, and it can stand at the
  // pins.
  assign ready_base = open_q & (~head_valid | head_grant);
  assign ready_free = ready_base & (reserved != (SLOT_W+1)'(SLOTS));
  assign ready_move = ready_base & rsp_valid;

  cfc_ready_gate u_ready_gate (
    .free      (ready_free),
    .move      (ready_move),
    .rsp_ready (rsp_ready),
    .ready     (req_ready)
  );

  assign take      = req_valid & req_ready;

  // The crossbar registers its decisions from the heads' next state, under
  // an enable that becomes a clock gate ahead of its registers, so the reset
  // term is the port's own copy
  always_comb begin
    if (reset_q) begin
      head_valid_next = 1'b0;
    end else if (take) begin
      head_valid_next = 1'b1;
    end else if (head_grant) begin
      head_valid_next = 1'b0;
    end else begin
      head_valid_next = head_valid;
    end
  end

  assign head_bank_next = take ? req_addr[8:7] : head_bank;

  always_ff @(posedge clk) begin
    head_valid <= head_valid_next;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      head_bank  <= req_addr[8:7];
      head_write <= req_write;
      head_addr  <= {req_addr[34:14], req_addr[13:9], req_addr[6:5]};
      head_wdata <= req_wdata;
      head_be    <= req_be;
      head_tag   <= {PORT, alloc_ptr};
    end
  end

  // Wake the target bank from the request pins, a cycle ahead of the send
  assign wake_bank = ({4{take}} & (4'b0001 << req_addr[8:7]))
                   | ({4{head_valid}} & (4'b0001 << head_bank));

  // Slot allocation in request order
  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_ptr <= '0;
      reserved  <= '0;
    end else begin
      alloc_ptr <= alloc_ptr + SLOT_W'(take);
      reserved  <= reserved + (SLOT_W+1)'(take) - (SLOT_W+1)'(move);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      slot_id[alloc_ptr]    <= req_id;
      slot_write[alloc_ptr] <= req_write;
    end
  end

  // A slot waits from its request's admission to its response. Its register
  // has a gate of its own, because the first request can come while the
  // port's root gate is shut.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      if (reset) begin
        slot_from_next[s] = '0;
      end else if (take && (alloc_ptr == SLOT_W'(s))) begin
        slot_from_next[s] = 4'b0001 << req_addr[8:7];
      end else if (slot_arrive[s]) begin
        slot_from_next[s] = '0;
      end else begin
        slot_from_next[s] = slot_from[s];
      end
    end
  end

  // The wait gate stands on the free clock beside the port, so it opens for
  // reset on the port's own copy. The distributed reset reached it through
  // about 580 ps of buffers (-45.4 ps at global routing of run layout-18),
  // and the root gates' copy, pulled west by the two wait gates, reached
  // u_port1's root gate 47.1 ps late (run layout-19).
  assign waiting = reset_q | take | (|slot_wait);

  cfc_clock_gate u_wait_gate (
    .clk     (clk),
    .enable  (waiting),
    .scan_en (scan_en),
    .gclk    (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    slot_from <= slot_from_next;
  end

  // --------------------------------------------------------------------------
  // Response slots
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_wait[s]) begin
        slot_data[s] <= slot_wdata[s];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (reset) begin
      slot_done   <= '0;
      head_onehot <= SLOTS'(1);
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_arrive[s]) begin
          slot_done[s] <= 1'b1;
        end else if (head_onehot[s] & move) begin
          slot_done[s] <= 1'b0;
        end
      end
      if (move) begin
        head_onehot <= {head_onehot[SLOTS-2:0], head_onehot[SLOTS-1]};
      end
    end
  end

endmodule
