// ----------------------------------------------------------------------------
// grumium_cfc.sv
// Compressed-frame page cache, top level
// ----------------------------------------------------------------------------

module grumium_cfc
  import cfc_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      apb_clk,
  input  logic                      apb_rst_n,

  // Host port 0
  input  logic                      host0_req_valid,
  output logic                      host0_req_ready,
  input  logic                      host0_req_write,
  input  logic [ADDR_W-1:0]         host0_req_addr,
  input  logic [DATA_W-1:0]         host0_req_wdata,
  input  logic [BE_W-1:0]           host0_req_be,
  input  logic [ID_W-1:0]           host0_req_id,
  output logic                      host0_rsp_valid,
  input  logic                      host0_rsp_ready,
  output logic                      host0_rsp_write,
  output logic [DATA_W-1:0]         host0_rsp_rdata,
  output logic [ID_W-1:0]           host0_rsp_id,

  // Host port 1
  input  logic                      host1_req_valid,
  output logic                      host1_req_ready,
  input  logic                      host1_req_write,
  input  logic [ADDR_W-1:0]         host1_req_addr,
  input  logic [DATA_W-1:0]         host1_req_wdata,
  input  logic [BE_W-1:0]           host1_req_be,
  input  logic [ID_W-1:0]           host1_req_id,
  output logic                      host1_rsp_valid,
  input  logic                      host1_rsp_ready,
  output logic                      host1_rsp_write,
  output logic [DATA_W-1:0]         host1_rsp_rdata,
  output logic [ID_W-1:0]           host1_rsp_id,

  // Board DRAM channel
  output logic                      dram_rd_req_valid,
  input  logic                      dram_rd_req_ready,
  output logic [BEAT_ADDR_W-1:0]    dram_rd_req_addr,
  output logic [1:0]                dram_rd_req_len,
  input  logic                      dram_rd_data_valid,
  output logic                      dram_rd_data_ready,
  input  logic [DATA_W-1:0]         dram_rd_data,
  input  logic                      dram_rd_data_last,
  output logic                      dram_wr_valid,
  input  logic                      dram_wr_ready,
  output logic [BEAT_ADDR_W-1:0]    dram_wr_addr,
  output logic [DATA_W-1:0]         dram_wr_data,
  output logic [BE_W-1:0]           dram_wr_strb,

  // APB3
  input  logic                      apb_psel,
  input  logic                      apb_penable,
  input  logic                      apb_pwrite,
  input  logic [11:0]               apb_paddr,
  input  logic [31:0]               apb_pwdata,
  output logic [31:0]               apb_prdata,
  output logic                      apb_pready,
  output logic                      apb_pslverr,

  // Scan
  input  logic                      scan_en,
  input  logic [8:0]                scan_in,
  output logic [8:0]                scan_out
);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  logic                          reset;
  logic                          root_reset;
  logic                          apb_reset;

  // Ports and crossbar
  logic [1:0]                    head_valid;
  logic [1:0][1:0]               head_bank;
  logic [1:0]                    head_valid_next;
  logic [1:0][1:0]               head_bank_next;
  logic [1:0]                    head_write;
  logic [1:0][BADDR_W-1:0]       head_addr;
  logic [1:0][DATA_W-1:0]        head_wdata;
  logic [1:0][BE_W-1:0]          head_be;
  logic [1:0][BTAG_W-1:0]        head_tag;
  logic [1:0][3:0]               wake_bank;
  logic [1:0]                    head_grant;
  logic [3:0]                    send_wake;
  logic [3:0]                    send_valid;
  logic [3:0]                    send_write;
  logic [3:0][BADDR_W-1:0]       send_addr;
  logic [3:0][DATA_W-1:0]        send_wdata;
  logic [3:0][BE_W-1:0]          send_be;
  logic [3:0][BTAG_W-1:0]        send_tag;

  // Bank pins
  logic [3:0]                    breq_wake;
  logic [3:0]                    breq_valid;
  logic [3:0]                    breq_write;
  logic [3:0][BADDR_W-1:0]       breq_addr;
  logic [3:0][DATA_W-1:0]        breq_wdata;
  logic [3:0][BE_W-1:0]          breq_be;
  logic [3:0][BTAG_W-1:0]        breq_tag;
  logic [3:0]                    breq_credit;
  logic [3:0]                    bank_ready;
  logic [3:0]                    brsp_valid;
  logic [3:0][BTAG_W-1:0]        brsp_tag;
  logic [3:0][DATA_W-1:0]        brsp_rdata;
  logic [3:0]                    miss_valid;
  logic [3:0][BFRAME_W-1:0]      miss_frame;
  logic [3:0]                    miss_wb;
  logic [3:0][BFRAME_W-1:0]      miss_wb_frame;
  logic [3:0]                    vict_go;
  logic [3:0]                    vict_valid;
  logic [3:0][DATA_W-1:0]        vict_data;
  logic                          bank_fill_wake;
  logic [3:0]                    bank_fill_valid;
  logic [FILL_W-1:0]             bank_fill_data;
  logic [3:0][7:0]               bank_scan_out;

  // Bank side after the channel registers
  logic [3:0]                    chan_vict_valid;
  logic [3:0][DATA_W-1:0]        chan_vict_data;
  logic [3:0]                    chan_miss_valid;
  logic [3:0][BFRAME_W-1:0]      chan_miss_frame;
  logic [3:0]                    chan_miss_wb;
  logic [3:0][BFRAME_W-1:0]      chan_miss_wb_frame;
  logic [3:0]                    miss_vict_go;

  // Codec pins
  logic                          codec_wake;
  logic                          codec_vict_valid;
  logic                          codec_vict_buf;
  logic [DATA_W-1:0]             codec_vict_data;
  logic                          codec_comp_valid;
  logic                          codec_comp_buf;
  logic [CLASS_W-1:0]            codec_comp_class;
  logic                          codec_dec_valid;
  logic                          codec_dec_buf;
  logic [CLASS_W-1:0]            codec_dec_class;
  logic [1:0]                    codec_dec_bank;
  logic                          codec_dec_done;
  logic                          codec_dec_done_buf;
  logic                          codec_fill_wake;
  logic                          codec_fill_valid;
  logic [1:0]                    codec_fill_bank;
  logic [FILL_W-1:0]             codec_fill_data;
  logic                          codec_stage_valid;
  logic                          codec_stage_buf;
  logic [1:0]                    codec_stage_beat;
  logic [DATA_W-1:0]             codec_stage_data;
  logic                          codec_wb_rd_valid;
  logic                          codec_wb_rd_buf;
  logic [1:0]                    codec_wb_rd_beat;
  logic                          codec_wb_rd_data_valid;
  logic [DATA_W-1:0]             codec_wb_rd_data;
  logic [7:0]                    codec_scan_out;

  // Miss controller side of the codec channel registers
  logic                          miss_vict_buf;
  logic                          miss_codec_wake;
  logic                          miss_dec_valid;
  logic                          miss_dec_buf;
  logic [CLASS_W-1:0]            miss_dec_class;
  logic [1:0]                    miss_dec_bank;
  logic                          chan_comp_valid;
  logic                          chan_comp_buf;
  logic [CLASS_W-1:0]            chan_comp_class;
  logic                          chan_dec_done;
  logic                          chan_dec_done_buf;

  // Index cache
  logic                          idx_req_valid;
  logic                          idx_req_ready;
  logic                          idx_req_write;
  logic [FRAME_W-1:0]            idx_req_frame;
  logic [CLASS_W-1:0]            idx_req_class;
  logic [SLOT_NUM_W-1:0]         idx_req_slot;
  logic                          idx_rsp_valid;
  logic                          idx_rsp_hit;
  logic [CLASS_W-1:0]            idx_rsp_class;
  logic [SLOT_NUM_W-1:0]         idx_rsp_slot;
  logic                          index_init_busy;
  logic                          index_clear_busy;

  // Board channel requests
  logic                          tbl_rd_valid;
  logic                          tbl_rd_ready;
  logic [BEAT_ADDR_W-1:0]        tbl_rd_addr;
  logic [2:0]                    tbl_rd_lane;
  logic                          tbl_rd_dest;
  logic                          tbl_rsp_valid;
  logic                          tbl_rsp_dest;
  logic [31:0]                   tbl_rsp_entry;
  logic                          frm_rd_valid;
  logic                          frm_rd_ready;
  logic [BEAT_ADDR_W-1:0]        frm_rd_addr;
  logic [1:0]                    frm_rd_len;
  logic                          frm_rd_buf;
  logic                          frm_staged;
  logic                          frm_staged_buf;
  logic                          stage_load;
  logic                          stage_buf;
  logic [1:0]                    stage_beat;
  logic                          wb_valid;
  logic                          wb_ready;
  logic                          wb_buf;
  logic [2:0]                    wb_beats;
  logic [BEAT_ADDR_W-1:0]        wb_frame_addr;
  logic [BEAT_ADDR_W-1:0]        wb_index_addr;
  logic [2:0]                    wb_index_lane;
  logic [31:0]                   wb_entry;
  logic                          wb_done;
  logic                          dram_wb_rd_valid;
  logic                          dram_wb_rd_buf;
  logic [1:0]                    dram_wb_rd_beat;
  logic                          dram_clear_busy;

  // Registers and status
  logic                          ctrl_enable;
  logic                          clear_start;
  logic [BEAT_ADDR_W-1:0]        index_base;
  logic [BEAT_ADDR_W-1:0]        store_base;
  logic [SLOT_NUM_W-1:0]         slot_limit;
  logic [25:0]                   clear_beats;
  logic [SLOT_NUM_W-1:0]         next_slot;
  logic                          slot_wait;
  logic                          banks_ready;
  logic                          open_east;
  logic                          open_west;
  logic                          port_open;
  logic                          open_next;
  logic                          reset_next;

  // --------------------------------------------------------------------------
  // Reset synchronizers and scan
  // --------------------------------------------------------------------------

  cfc_sync #(.RESET_VALUE(1'b1)) u_sync_core_reset (
    .clk   (core_clk),
    .reset (1'b0),
    .d     (~core_rst_n),
    .q     (reset_next)
  );

  // The core reset is distributed from a register behind the synchronizer,
  // whose output is therefore the reset's next value. The ports use it to
  // drop their registered ready in the same cycle as the reset rises. The
  // keep attribute stops synthesis from merging it with the ports' copies.
  (* keep *)
  always_ff @(posedge core_clk) begin
    reset <= reset_next;
  end

  // The unit root gates stand at the clock root, where the clock arrives
  // about 350 ps before it reaches the registers, so the reset that opens
  // them has a copy of its own beside them. Driven by the distributed reset
  // across the die, their enables missed setup by 26.5 ps (run layout-12)
  // and 53.0 ps (run layout-15).
  (* keep *)
  always_ff @(posedge core_clk) begin
    root_reset <= reset_next;
  end

  cfc_sync #(.RESET_VALUE(1'b1)) u_sync_apb_reset (
    .clk   (apb_clk),
    .reset (1'b0),
    .d     (~apb_rst_n),
    .q     (apb_reset)
  );

  // Chains 0 to 7 pass the partitions in the order u_bank0, u_bank2, u_bank3,
  // u_bank1, u_codec. Every bank has its scan pins on the centre channel, so
  // each hop between banks crosses the channel or runs along it, and the
  // codec's pins face the channel's east end. Layout inserts the top's own
  // flops between u_codec and scan_out, which leaves every partition pin as
  // connected here. Chain 8 holds the apb_clk flops and is built in layout.
  assign scan_out = {1'b0, codec_scan_out};

  // --------------------------------------------------------------------------
  // Host ports and crossbar
  // --------------------------------------------------------------------------

  // Bank responses and credits go straight into the port slots and the
  // credit counters, which are the top registers on those paths.

  cfc_port #(.PORT(1'b0)) u_port0 (
    .clk             (core_clk),
    .reset           (reset),
    .root_reset      (root_reset),
    .scan_en         (scan_en),
    .reset_next      (reset_next),
    .open_next       (open_next),
    .req_valid       (host0_req_valid),
    .req_ready       (host0_req_ready),
    .req_write       (host0_req_write),
    .req_addr        (host0_req_addr),
    .req_wdata       (host0_req_wdata),
    .req_be          (host0_req_be),
    .req_id          (host0_req_id),
    .rsp_valid       (host0_rsp_valid),
    .rsp_ready       (host0_rsp_ready),
    .rsp_write       (host0_rsp_write),
    .rsp_rdata       (host0_rsp_rdata),
    .rsp_id          (host0_rsp_id),
    .head_valid      (head_valid[0]),
    .head_bank       (head_bank[0]),
    .head_valid_next (head_valid_next[0]),
    .head_bank_next  (head_bank_next[0]),
    .head_write      (head_write[0]),
    .head_addr       (head_addr[0]),
    .head_wdata      (head_wdata[0]),
    .head_be         (head_be[0]),
    .head_tag        (head_tag[0]),
    .wake_bank       (wake_bank[0]),
    .head_grant      (head_grant[0]),
    .bank_rsp_valid  (brsp_valid),
    .bank_rsp_tag    (brsp_tag),
    .bank_rsp_data   (brsp_rdata)
  );

  cfc_port #(.PORT(1'b1)) u_port1 (
    .clk             (core_clk),
    .reset           (reset),
    .root_reset      (root_reset),
    .scan_en         (scan_en),
    .reset_next      (reset_next),
    .open_next       (open_next),
    .req_valid       (host1_req_valid),
    .req_ready       (host1_req_ready),
    .req_write       (host1_req_write),
    .req_addr        (host1_req_addr),
    .req_wdata       (host1_req_wdata),
    .req_be          (host1_req_be),
    .req_id          (host1_req_id),
    .rsp_valid       (host1_rsp_valid),
    .rsp_ready       (host1_rsp_ready),
    .rsp_write       (host1_rsp_write),
    .rsp_rdata       (host1_rsp_rdata),
    .rsp_id          (host1_rsp_id),
    .head_valid      (head_valid[1]),
    .head_bank       (head_bank[1]),
    .head_valid_next (head_valid_next[1]),
    .head_bank_next  (head_bank_next[1]),
    .head_write      (head_write[1]),
    .head_addr       (head_addr[1]),
    .head_wdata      (head_wdata[1]),
    .head_be         (head_be[1]),
    .head_tag        (head_tag[1]),
    .wake_bank       (wake_bank[1]),
    .head_grant      (head_grant[1]),
    .bank_rsp_valid  (brsp_valid),
    .bank_rsp_tag    (brsp_tag),
    .bank_rsp_data   (brsp_rdata)
  );

  cfc_xbar u_xbar (
    .clk             (core_clk),
    .reset           (reset),
    .root_reset      (root_reset),
    .reset_next      (reset_next),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_bank       (head_bank),
    .head_valid_next (head_valid_next),
    .head_bank_next  (head_bank_next),
    .head_write      (head_write),
    .head_addr       (head_addr),
    .head_wdata      (head_wdata),
    .head_be         (head_be),
    .head_tag        (head_tag),
    .wake_bank       (wake_bank),
    .head_grant      (head_grant),
    .bank_credit     (breq_credit),
    .send_wake       (send_wake),
    .send_valid      (send_valid),
    .send_write      (send_write),
    .send_addr       (send_addr),
    .send_wdata      (send_wdata),
    .send_be         (send_be),
    .send_tag        (send_tag)
  );

  // --------------------------------------------------------------------------
  // Request channels, crossbar to banks
  // --------------------------------------------------------------------------

  localparam int REQ_W = 1 + BADDR_W + DATA_W + BE_W + BTAG_W;

  cfc_chan_reg #(.CTRL_W(2), .DATA_W(REQ_W)) u_chan_bank0_req (
    .clk      (core_clk),
    .reset    (reset),
    .ctrl_in  ({send_wake[0], send_valid[0]}),
    .load     (send_valid[0]),
    .data_in  ({send_write[0], send_addr[0], send_wdata[0], send_be[0], send_tag[0]}),
    .ctrl_out ({breq_wake[0], breq_valid[0]}),
    .data_out ({breq_write[0], breq_addr[0], breq_wdata[0], breq_be[0], breq_tag[0]})
  );

  cfc_chan_reg #(.CTRL_W(2), .DATA_W(REQ_W)) u_chan_bank1_req (
    .clk      (core_clk),
    .reset    (reset),
    .ctrl_in  ({send_wake[1], send_valid[1]}),
    .load     (send_valid[1]),
    .data_in  ({send_write[1], send_addr[1], send_wdata[1], send_be[1], send_tag[1]}),
    .ctrl_out ({breq_wake[1], breq_valid[1]}),
    .data_out ({breq_write[1], breq_addr[1], breq_wdata[1], breq_be[1], breq_tag[1]})
  );

  cfc_chan_reg #(.CTRL_W(2), .DATA_W(REQ_W)) u_chan_bank2_req (
    .clk      (core_clk),
    .reset    (reset),
    .ctrl_in  ({send_wake[2], send_valid[2]}),
    .load     (send_valid[2]),
    .data_in  ({send_write[2], send_addr[2], send_wdata[2], send_be[2], send_tag[2]}),
    .ctrl_out ({breq_wake[2], breq_valid[2]}),
    .data_out ({breq_write[2], breq_addr[2], breq_wdata[2], breq_be[2], breq_tag[2]})
  );

  cfc_chan_reg #(.CTRL_W(2), .DATA_W(REQ_W)) u_chan_bank3_req (
    .clk      (core_clk),
    .reset    (reset),
    .ctrl_in  ({send_wake[3], send_valid[3]}),
    .load     (send_valid[3]),
    .data_in  ({send_write[3], send_addr[3], send_wdata[3], send_be[3], send_tag[3]}),
    .ctrl_out ({breq_wake[3], breq_valid[3]}),
    .data_out ({breq_write[3], breq_addr[3], breq_wdata[3], breq_be[3], breq_tag[3]})
  );

  // --------------------------------------------------------------------------
  // Miss channels, banks to the miss controller and back
  // --------------------------------------------------------------------------

  localparam int MISS_W = 2 * BFRAME_W + 1;

  cfc_chan_reg #(.CTRL_W(1), .DATA_W(MISS_W)) u_chan_bank0_miss (
    .clk      (core_clk),
    .reset    (reset),
    .ctrl_in  (miss_valid[0]),
    .load     (miss_valid[0]),
    .data_in  ({miss_frame[0], miss_wb[0], miss_wb_frame[0]}),
    .ctrl_out (chan_miss_valid[0]),
    .data_out ({chan_miss_frame[0], chan_miss_wb[0], chan_miss_wb_frame[0]})
  );

  cfc_chan_reg #(.CTRL_W(1), .DATA_W(MISS_W)) u_chan_bank1_miss (
    .clk      (core_clk),
    .reset    (reset),
    .ctrl_in  (miss_valid[1]),
    .load     (miss_valid[1]),
    .data_in  ({miss_frame[1], miss_wb[1], miss_wb_frame[1]}),
    .ctrl_out (chan_miss_valid[1]),
    .data_out ({chan_miss_frame[1], chan_miss_wb[1], chan_miss_wb_frame[1]})
  );

  cfc_chan_reg #(.CTRL_W(1), .DATA_W(MISS_W)) u_chan_bank2_miss (
    .clk      (core_clk),
    .reset    (reset),
    .ctrl_in  (miss_valid[2]),
    .load     (miss_valid[2]),
    .data_in  ({miss_frame[2], miss_wb[2], miss_wb_frame[2]}),
    .ctrl_out (chan_miss_valid[2]),
    .data_out ({chan_miss_frame[2], chan_miss_wb[2], chan_miss_wb_frame[2]})
  );

  cfc_chan_reg #(.CTRL_W(1), .DATA_W(MISS_W)) u_chan_bank3_miss (
    .clk      (core_clk),
    .reset    (reset),
    .ctrl_in  (miss_valid[3]),
    .load     (miss_valid[3]),
    .data_in  ({miss_frame[3], miss_wb[3], miss_wb_frame[3]}),
    .ctrl_out (chan_miss_valid[3]),
    .data_out ({chan_miss_frame[3], chan_miss_wb[3], chan_miss_wb_frame[3]})
  );

  cfc_chan_reg #(.CTRL_W(1)) u_chan_bank0_go (
    .clk      (core_clk),
    .reset    (reset),
    .ctrl_in  (miss_vict_go[0]),
    .load     (1'b0),
    .data_in  (1'b0),
    .ctrl_out (vict_go[0]),
    .data_out ()
  );

  cfc_chan_reg #(.CTRL_W(1)) u_chan_bank1_go (
    .clk      (core_clk),
    .reset    (reset),
    .ctrl_in  (miss_vict_go[1]),
    .load     (1'b0),
    .data_in  (1'b0),
    .ctrl_out (vict_go[1]),
    .data_out ()
  );

  cfc_chan_reg #(.CTRL_W(1)) u_chan_bank2_go (
    .clk      (core_clk),
    .reset    (reset),
    .ctrl_in  (miss_vict_go[2]),
    .load     (1'b0),
    .data_in  (1'b0),
    .ctrl_out (vict_go[2]),
    .data_out ()
  );

  cfc_chan_reg #(.CTRL_W(1)) u_chan_bank3_go (
    .clk      (core_clk),
    .reset    (reset),
    .ctrl_in  (miss_vict_go[3]),
    .load     (1'b0),
    .data_in  (1'b0),
    .ctrl_out (vict_go[3]),
    .data_out ()
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  cfc_bank u_bank0 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (bank_scan_out[0]),
    .breq_wake     (breq_wake[0]),
    .breq_valid    (breq_valid[0]),
    .breq_write    (breq_write[0]),
    .breq_addr     (breq_addr[0]),
    .breq_wdata    (breq_wdata[0]),
    .breq_be       (breq_be[0]),
    .breq_tag      (breq_tag[0]),
    .breq_credit   (breq_credit[0]),
    .bank_ready    (bank_ready[0]),
    .brsp_valid    (brsp_valid[0]),
    .brsp_tag      (brsp_tag[0]),
    .brsp_rdata    (brsp_rdata[0]),
    .miss_valid    (miss_valid[0]),
    .miss_frame    (miss_frame[0]),
    .miss_wb       (miss_wb[0]),
    .miss_wb_frame (miss_wb_frame[0]),
    .vict_go       (vict_go[0]),
    .vict_valid    (vict_valid[0]),
    .vict_data     (vict_data[0]),
    .fill_wake     (bank_fill_wake),
    .fill_valid    (bank_fill_valid[0]),
    .fill_data     (bank_fill_data)
  );

  cfc_bank u_bank1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (bank_scan_out[3]),
    .scan_out      (bank_scan_out[1]),
    .breq_wake     (breq_wake[1]),
    .breq_valid    (breq_valid[1]),
    .breq_write    (breq_write[1]),
    .breq_addr     (breq_addr[1]),
    .breq_wdata    (breq_wdata[1]),
    .breq_be       (breq_be[1]),
    .breq_tag      (breq_tag[1]),
    .breq_credit   (breq_credit[1]),
    .bank_ready    (bank_ready[1]),
    .brsp_valid    (brsp_valid[1]),
    .brsp_tag      (brsp_tag[1]),
    .brsp_rdata    (brsp_rdata[1]),
    .miss_valid    (miss_valid[1]),
    .miss_frame    (miss_frame[1]),
    .miss_wb       (miss_wb[1]),
    .miss_wb_frame (miss_wb_frame[1]),
    .vict_go       (vict_go[1]),
    .vict_valid    (vict_valid[1]),
    .vict_data     (vict_data[1]),
    .fill_wake     (bank_fill_wake),
    .fill_valid    (bank_fill_valid[1]),
    .fill_data     (bank_fill_data)
  );

  cfc_bank u_bank2 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (bank_scan_out[0]),
    .scan_out      (bank_scan_out[2]),
    .breq_wake     (breq_wake[2]),
    .breq_valid    (breq_valid[2]),
    .breq_write    (breq_write[2]),
    .breq_addr     (breq_addr[2]),
    .breq_wdata    (breq_wdata[2]),
    .breq_be       (breq_be[2]),
    .breq_tag      (breq_tag[2]),
    .breq_credit   (breq_credit[2]),
    .bank_ready    (bank_ready[2]),
    .brsp_valid    (brsp_valid[2]),
    .brsp_tag      (brsp_tag[2]),
    .brsp_rdata    (brsp_rdata[2]),
    .miss_valid    (miss_valid[2]),
    .miss_frame    (miss_frame[2]),
    .miss_wb       (miss_wb[2]),
    .miss_wb_frame (miss_wb_frame[2]),
    .vict_go       (vict_go[2]),
    .vict_valid    (vict_valid[2]),
    .vict_data     (vict_data[2]),
    .fill_wake     (bank_fill_wake),
    .fill_valid    (bank_fill_valid[2]),
    .fill_data     (bank_fill_data)
  );

  cfc_bank u_bank3 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (bank_scan_out[2]),
    .scan_out      (bank_scan_out[3]),
    .breq_wake     (breq_wake[3]),
    .breq_valid    (breq_valid[3]),
    .breq_write    (breq_write[3]),
    .breq_addr     (breq_addr[3]),
    .breq_wdata    (breq_wdata[3]),
    .breq_be       (breq_be[3]),
    .breq_tag      (breq_tag[3]),
    .breq_credit   (breq_credit[3]),
    .bank_ready    (bank_ready[3]),
    .brsp_valid    (brsp_valid[3]),
    .brsp_tag      (brsp_tag[3]),
    .brsp_rdata    (brsp_rdata[3]),
    .miss_valid    (miss_valid[3]),
    .miss_frame    (miss_frame[3]),
    .miss_wb       (miss_wb[3]),
    .miss_wb_frame (miss_wb_frame[3]),
    .vict_go       (vict_go[3]),
    .vict_valid    (vict_valid[3]),
    .vict_data     (vict_data[3]),
    .fill_wake     (bank_fill_wake),
    .fill_valid    (bank_fill_valid[3]),
    .fill_data     (bank_fill_data)
  );

  // --------------------------------------------------------------------------
  // Codec channels
  // --------------------------------------------------------------------------

  // Victim beats are registered per bank and merged after the registers, so
  // each bank's vict_valid loads only its own register. The merge runs
  // straight into the codec, which registers every input pin.
  cfc_chan_reg #(.CTRL_W(1), .DATA_W(DATA_W)) u_chan_bank0_vict (
    .clk      (core_clk),
    .reset    (reset),
    .ctrl_in  (vict_valid[0]),
    .load     (vict_valid[0]),
    .data_in  (vict_data[0]),
    .ctrl_out (chan_vict_valid[0]),
    .data_out (chan_vict_data[0])
  );

  cfc_chan_reg #(.CTRL_W(1), .DATA_W(DATA_W)) u_chan_bank1_vict (
    .clk      (core_clk),
    .reset    (reset),
    .ctrl_in  (vict_valid[1]),
    .load     (vict_valid[1]),
    .data_in  (vict_data[1]),
    .ctrl_out (chan_vict_valid[1]),
    .data_out (chan_vict_data[1])
  );

  cfc_chan_reg #(.CTRL_W(1), .DATA_W(DATA_W)) u_chan_bank2_vict (
    .clk      (core_clk),
    .reset    (reset),
    .ctrl_in  (vict_valid[2]),
    .load     (vict_valid[2]),
    .data_in  (vict_data[2]),
    .ctrl_out (chan_vict_valid[2]),
    .data_out (chan_vict_data[2])
  );

  cfc_chan_reg #(.CTRL_W(1), .DATA_W(DATA_W)) u_chan_bank3_vict (
    .clk      (core_clk),
    .reset    (reset),
    .ctrl_in  (vict_valid[3]),
    .load     (vict_valid[3]),
    .data_in  (vict_data[3]),
    .ctrl_out (chan_vict_valid[3]),
    .data_out (chan_vict_data[3])
  );

  // Only the bank that was sent vict_go drives victim beats
  always_comb begin
    codec_vict_valid = |chan_vict_valid;
    codec_vict_data  = '0;
    for (int b = 0; b < 4; b++) begin
      if (chan_vict_valid[b]) begin
        codec_vict_data = codec_vict_data | chan_vict_data[b];
      end
    end
  end

  // Victim buffer, aligned with the registered beats
  always_ff @(posedge core_clk) begin
    if (|vict_valid) begin
      codec_vict_buf <= miss_vict_buf;
    end
  end

  // One fill register feeds all four banks
  cfc_chan_reg #(.CTRL_W(5), .DATA_W(FILL_W)) u_chan_codec_fill (
    .clk      (core_clk),
    .reset    (reset),
    .ctrl_in  ({codec_fill_wake,
                codec_fill_valid & (codec_fill_bank == 2'd3),
                codec_fill_valid & (codec_fill_bank == 2'd2),
                codec_fill_valid & (codec_fill_bank == 2'd1),
                codec_fill_valid & (codec_fill_bank == 2'd0)}),
    .load     (codec_fill_valid),
    .data_in  (codec_fill_data),
    .ctrl_out ({bank_fill_wake, bank_fill_valid}),
    .data_out (bank_fill_data)
  );

  cfc_chan_reg #(.CTRL_W(1)) u_chan_codec_wake (
    .clk      (core_clk),
    .reset    (reset),
    .ctrl_in  (miss_codec_wake),
    .load     (1'b0),
    .data_in  (1'b0),
    .ctrl_out (codec_wake),
    .data_out ()
  );

  cfc_chan_reg #(.CTRL_W(1), .DATA_W(1 + CLASS_W + 2)) u_chan_codec_dec (
    .clk      (core_clk),
    .reset    (reset),
    .ctrl_in  (miss_dec_valid),
    .load     (miss_dec_valid),
    .data_in  ({miss_dec_buf, miss_dec_class, miss_dec_bank}),
    .ctrl_out (codec_dec_valid),
    .data_out ({codec_dec_buf, codec_dec_class, codec_dec_bank})
  );

  cfc_chan_reg #(.CTRL_W(1), .DATA_W(1)) u_chan_codec_done (
    .clk      (core_clk),
    .reset    (reset),
    .ctrl_in  (codec_dec_done),
    .load     (codec_dec_done),
    .data_in  (codec_dec_done_buf),
    .ctrl_out (chan_dec_done),
    .data_out (chan_dec_done_buf)
  );

  cfc_chan_reg #(.CTRL_W(1), .DATA_W(1 + CLASS_W)) u_chan_codec_comp (
    .clk      (core_clk),
    .reset    (reset),
    .ctrl_in  (codec_comp_valid),
    .load     (codec_comp_valid),
    .data_in  ({codec_comp_buf, codec_comp_class}),
    .ctrl_out (chan_comp_valid),
    .data_out ({chan_comp_buf, chan_comp_class})
  );

  // Board beats enter this register straight from the pins
  cfc_chan_reg #(.CTRL_W(1), .DATA_W(3 + DATA_W)) u_chan_codec_stage (
    .clk      (core_clk),
    .reset    (reset),
    .ctrl_in  (stage_load),
    .load     (stage_load),
    .data_in  ({stage_buf, stage_beat, dram_rd_data}),
    .ctrl_out (codec_stage_valid),
    .data_out ({codec_stage_buf, codec_stage_beat, codec_stage_data})
  );

  cfc_chan_reg #(.CTRL_W(1), .DATA_W(3)) u_chan_codec_wbrd (
    .clk      (core_clk),
    .reset    (reset),
    .ctrl_in  (dram_wb_rd_valid),
    .load     (dram_wb_rd_valid),
    .data_in  ({dram_wb_rd_buf, dram_wb_rd_beat}),
    .ctrl_out (codec_wb_rd_valid),
    .data_out ({codec_wb_rd_buf, codec_wb_rd_beat})
  );

  // --------------------------------------------------------------------------
  // Codec
  // --------------------------------------------------------------------------

  cfc_codec u_codec (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .scan_in          (bank_scan_out[1]),
    .scan_out         (codec_scan_out),
    .codec_wake       (codec_wake),
    .vict_valid       (codec_vict_valid),
    .vict_buf         (codec_vict_buf),
    .vict_data        (codec_vict_data),
    .comp_valid       (codec_comp_valid),
    .comp_buf         (codec_comp_buf),
    .comp_class       (codec_comp_class),
    .dec_valid        (codec_dec_valid),
    .dec_buf          (codec_dec_buf),
    .dec_class        (codec_dec_class),
    .dec_bank         (codec_dec_bank),
    .dec_done         (codec_dec_done),
    .dec_done_buf     (codec_dec_done_buf),
    .fill_wake        (codec_fill_wake),
    .fill_valid       (codec_fill_valid),
    .fill_bank        (codec_fill_bank),
    .fill_data        (codec_fill_data),
    .stage_valid      (codec_stage_valid),
    .stage_buf        (codec_stage_buf),
    .stage_beat       (codec_stage_beat),
    .stage_data       (codec_stage_data),
    .wb_rd_valid      (codec_wb_rd_valid),
    .wb_rd_buf        (codec_wb_rd_buf),
    .wb_rd_beat       (codec_wb_rd_beat),
    .wb_rd_data_valid (codec_wb_rd_data_valid),
    .wb_rd_data       (codec_wb_rd_data)
  );

  // --------------------------------------------------------------------------
  // Miss controller, index cache and board channel
  // --------------------------------------------------------------------------

  cfc_miss u_miss (
    .clk            (core_clk),
    .reset          (reset),
    .root_reset     (root_reset),
    .scan_en        (scan_en),
    .miss_valid     (chan_miss_valid),
    .miss_frame     (chan_miss_frame),
    .miss_wb        (chan_miss_wb),
    .miss_wb_frame  (chan_miss_wb_frame),
    .vict_go        (miss_vict_go),
    .vict_seen      (codec_vict_valid),
    .vict_buf       (miss_vict_buf),
    .codec_wake     (miss_codec_wake),
    .dec_valid      (miss_dec_valid),
    .dec_buf        (miss_dec_buf),
    .dec_class      (miss_dec_class),
    .dec_bank       (miss_dec_bank),
    .dec_done       (chan_dec_done),
    .dec_done_buf   (chan_dec_done_buf),
    .comp_valid     (chan_comp_valid),
    .comp_buf       (chan_comp_buf),
    .comp_class     (chan_comp_class),
    .idx_req_valid  (idx_req_valid),
    .idx_req_ready  (idx_req_ready),
    .idx_req_write  (idx_req_write),
    .idx_req_frame  (idx_req_frame),
    .idx_req_class  (idx_req_class),
    .idx_req_slot   (idx_req_slot),
    .idx_rsp_valid  (idx_rsp_valid),
    .idx_rsp_hit    (idx_rsp_hit),
    .idx_rsp_class  (idx_rsp_class),
    .idx_rsp_slot   (idx_rsp_slot),
    .tbl_rd_valid   (tbl_rd_valid),
    .tbl_rd_ready   (tbl_rd_ready),
    .tbl_rd_addr    (tbl_rd_addr),
    .tbl_rd_lane    (tbl_rd_lane),
    .tbl_rd_dest    (tbl_rd_dest),
    .tbl_rsp_valid  (tbl_rsp_valid),
    .tbl_rsp_dest   (tbl_rsp_dest),
    .tbl_rsp_entry  (tbl_rsp_entry),
    .frm_rd_valid   (frm_rd_valid),
    .frm_rd_ready   (frm_rd_ready),
    .frm_rd_addr    (frm_rd_addr),
    .frm_rd_len     (frm_rd_len),
    .frm_rd_buf     (frm_rd_buf),
    .frm_staged     (frm_staged),
    .frm_staged_buf (frm_staged_buf),
    .wb_valid       (wb_valid),
    .wb_ready       (wb_ready),
    .wb_buf         (wb_buf),
    .wb_beats       (wb_beats),
    .wb_frame_addr  (wb_frame_addr),
    .wb_index_addr  (wb_index_addr),
    .wb_index_lane  (wb_index_lane),
    .wb_entry       (wb_entry),
    .wb_done        (wb_done),
    .index_base     (index_base),
    .store_base     (store_base),
    .slot_limit     (slot_limit),
    .next_slot      (next_slot),
    .slot_wait      (slot_wait)
  );

  cfc_index u_index (
    .clk        (core_clk),
    .reset      (reset),
    .root_reset (root_reset),
    .scan_en    (scan_en),
    .walk_start (clear_start),
    .init_busy  (index_init_busy),
    .clear_busy (index_clear_busy),
    .req_valid  (idx_req_valid),
    .req_ready  (idx_req_ready),
    .req_write  (idx_req_write),
    .req_frame  (idx_req_frame),
    .req_class  (idx_req_class),
    .req_slot   (idx_req_slot),
    .rsp_valid  (idx_rsp_valid),
    .rsp_hit    (idx_rsp_hit),
    .rsp_class  (idx_rsp_class),
    .rsp_slot   (idx_rsp_slot)
  );

  cfc_dram u_dram (
    .clk              (core_clk),
    .reset            (reset),
    .root_reset       (root_reset),
    .reset_next       (reset_next),
    .scan_en          (scan_en),
    .idx_rd_valid     (tbl_rd_valid),
    .idx_rd_ready     (tbl_rd_ready),
    .idx_rd_addr      (tbl_rd_addr),
    .idx_rd_lane      (tbl_rd_lane),
    .idx_rd_dest      (tbl_rd_dest),
    .idx_rsp_valid    (tbl_rsp_valid),
    .idx_rsp_dest     (tbl_rsp_dest),
    .idx_rsp_entry    (tbl_rsp_entry),
    .frm_rd_valid     (frm_rd_valid),
    .frm_rd_ready     (frm_rd_ready),
    .frm_rd_addr      (frm_rd_addr),
    .frm_rd_len       (frm_rd_len),
    .frm_rd_buf       (frm_rd_buf),
    .frm_staged       (frm_staged),
    .frm_staged_buf   (frm_staged_buf),
    .stage_load       (stage_load),
    .stage_buf        (stage_buf),
    .stage_beat       (stage_beat),
    .wb_valid         (wb_valid),
    .wb_ready         (wb_ready),
    .wb_buf           (wb_buf),
    .wb_beats         (wb_beats),
    .wb_frame_addr    (wb_frame_addr),
    .wb_index_addr    (wb_index_addr),
    .wb_index_lane    (wb_index_lane),
    .wb_entry         (wb_entry),
    .wb_done          (wb_done),
    .wb_rd_valid      (dram_wb_rd_valid),
    .wb_rd_buf        (dram_wb_rd_buf),
    .wb_rd_beat       (dram_wb_rd_beat),
    .wb_rd_data_valid (codec_wb_rd_data_valid),
    .wb_rd_data       (codec_wb_rd_data),
    .clear_start      (clear_start),
    .index_base       (index_base),
    .clear_beats      (clear_beats),
    .clear_busy       (dram_clear_busy),
    .rd_req_valid     (dram_rd_req_valid),
    .rd_req_ready     (dram_rd_req_ready),
    .rd_req_addr      (dram_rd_req_addr),
    .rd_req_len       (dram_rd_req_len),
    .rd_data_valid    (dram_rd_data_valid),
    .rd_data_ready    (dram_rd_data_ready),
    .rd_data          (dram_rd_data),
    .rd_data_last     (dram_rd_data_last),
    .wr_valid         (dram_wr_valid),
    .wr_ready         (dram_wr_ready),
    .wr_addr          (dram_wr_addr),
    .wr_data          (dram_wr_data),
    .wr_strb          (dram_wr_strb)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  cfc_apb u_apb (
    .apb_clk           (apb_clk),
    .apb_reset         (apb_reset),
    .core_rst_n        (core_rst_n),
    .psel              (apb_psel),
    .penable           (apb_penable),
    .pwrite            (apb_pwrite),
    .paddr             (apb_paddr),
    .pwdata            (apb_pwdata),
    .prdata            (apb_prdata),
    .pready            (apb_pready),
    .pslverr           (apb_pslverr),
    .clk               (core_clk),
    .reset             (reset),
    .root_reset        (root_reset),
    .scan_en           (scan_en),
    .apb_rst_n         (apb_rst_n),
    .ctrl_enable       (ctrl_enable),
    .clear_start       (clear_start),
    .index_base        (index_base),
    .store_base        (store_base),
    .slot_limit        (slot_limit),
    .clear_beats       (clear_beats),
    .status_ready      (port_open),
    .status_init_busy  (~banks_ready | index_init_busy),
    .status_clear_busy (dram_clear_busy | index_clear_busy),
    .status_slot_wait  (slot_wait),
    .next_slot         (next_slot)
  );

  // --------------------------------------------------------------------------
  // Host port opening
  // --------------------------------------------------------------------------

  // Two stages carry the east-side state across to the west ports
  always_ff @(posedge core_clk) begin
    if (reset) begin
      banks_ready <= 1'b0;
      open_east   <= 1'b0;
      open_west   <= 1'b0;
      port_open   <= 1'b0;
    end else begin
      banks_ready <= &bank_ready;
      open_east   <= ctrl_enable & ~clear_start & ~index_init_busy & ~index_clear_busy
                   & ~dram_clear_busy;
      open_west   <= open_east;
      port_open   <= open_next;
    end
  end

  // The ports compute their registered ready from the opening's next state
  assign open_next = open_west & banks_ready;

endmodule
