// ----------------------------------------------------------------------------
// cfc_miss.sv
// Miss, victim and writeback control
// ----------------------------------------------------------------------------

module cfc_miss
  import cfc_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          root_reset,
  input  logic                          scan_en,

  // Misses from the bank channel registers
  input  logic [3:0]                    miss_valid,
  input  logic [3:0][BFRAME_W-1:0]      miss_frame,
  input  logic [3:0]                    miss_wb,
  input  logic [3:0][BFRAME_W-1:0]      miss_wb_frame,
  output logic [3:0]                    vict_go,

  // Victim beats as they enter the codec, and their buffer
  input  logic                          vict_seen,
  output logic                          vict_buf,

  // Codec
  output logic                          codec_wake,
  output logic                          dec_valid,
  output logic                          dec_buf,
  output logic [CLASS_W-1:0]            dec_class,
  output logic [1:0]                    dec_bank,
  input  logic                          dec_done,
  input  logic                          dec_done_buf,
  input  logic                          comp_valid,
  input  logic                          comp_buf,
  input  logic [CLASS_W-1:0]            comp_class,

  // Index cache
  output logic                          idx_req_valid,
  input  logic                          idx_req_ready,
  output logic                          idx_req_write,
  output logic [FRAME_W-1:0]            idx_req_frame,
  output logic [CLASS_W-1:0]            idx_req_class,
  output logic [SLOT_NUM_W-1:0]         idx_req_slot,
  input  logic                          idx_rsp_valid,
  input  logic                          idx_rsp_hit,
  input  logic [CLASS_W-1:0]            idx_rsp_class,
  input  logic [SLOT_NUM_W-1:0]         idx_rsp_slot,

  // Index-table reads
  output logic                          tbl_rd_valid,
  input  logic                          tbl_rd_ready,
  output logic [BEAT_ADDR_W-1:0]        tbl_rd_addr,
  output logic [2:0]                    tbl_rd_lane,
  output logic                          tbl_rd_dest,
  input  logic                          tbl_rsp_valid,
  input  logic                          tbl_rsp_dest,
  input  logic [31:0]                   tbl_rsp_entry,

  // Frame reads
  output logic                          frm_rd_valid,
  input  logic                          frm_rd_ready,
  output logic [BEAT_ADDR_W-1:0]        frm_rd_addr,
  output logic [1:0]                    frm_rd_len,
  output logic                          frm_rd_buf,
  input  logic                          frm_staged,
  input  logic                          frm_staged_buf,

  // Writeback jobs
  output logic                          wb_valid,
  input  logic                          wb_ready,
  output logic                          wb_buf,
  output logic [2:0]                    wb_beats,
  output logic [BEAT_ADDR_W-1:0]        wb_frame_addr,
  output logic [BEAT_ADDR_W-1:0]        wb_index_addr,
  output logic [2:0]                    wb_index_lane,
  output logic [31:0]                   wb_entry,
  input  logic                          wb_done,

  // Registers
  input  logic [BEAT_ADDR_W-1:0]        index_base,
  input  logic [BEAT_ADDR_W-1:0]        store_base,
  input  logic [SLOT_NUM_W-1:0]         slot_limit,
  output logic [SLOT_NUM_W-1:0]         next_slot,
  output logic                          slot_wait
);

  typedef enum logic [3:0] {
    MISS_IDLE,
    MISS_HOLD,
    MISS_LOOK,
    MISS_LOOK_WAIT,
    MISS_TABLE,
    MISS_TABLE_WAIT,
    MISS_CACHE,
    MISS_ENTRY,
    MISS_FRAME,
    MISS_FRAME_WAIT,
    MISS_DEC
  } miss_state_t;

  typedef enum logic [1:0] {
    VICT_NONE,
    VICT_GO,
    VICT_BEATS
  } vict_state_t;

  typedef enum logic [2:0] {
    WB_FREE,
    WB_VICTIM,
    WB_PACK,
    WB_OLD,
    WB_SEND
  } wb_state_t;

  typedef enum logic [2:0] {
    OLD_IDLE,
    OLD_LOOK,
    OLD_LOOK_WAIT,
    OLD_TABLE,
    OLD_TABLE_WAIT,
    OLD_ALLOC,
    OLD_CACHE,
    OLD_JOB
  } old_state_t;

  logic                          gclk;
  logic                          busy;
  logic                          wb_busy;

  // Misses waiting per bank
  logic [3:0]                    pend;
  logic [3:0][BFRAME_W-1:0]      pend_frame;
  logic [3:0]                    pend_wb;
  logic [3:0][BFRAME_W-1:0]      pend_wb_frame;
  logic [1:0]                    pick_ptr;
  logic                          pick_any;
  logic [1:0]                    pick_bank;
  logic [3:0]                    pick_grant;
  logic                          pick_take;
  logic [3:0]                    pend_next;
  logic [1:0]                    ptr_next;
  logic                          any_next;
  logic [3:0]                    grant_next;

  // Active miss
  miss_state_t                   miss_state;
  vict_state_t                   vict_state;
  logic [1:0]                    miss_bank;
  logic [FRAME_W-1:0]            miss_frame_q;
  logic [FRAME_W-1:0]            miss_victim;
  logic [BEAT_ADDR_W-1:0]        miss_index_addr;
  logic [BEAT_ADDR_W-1:0]        miss_frame_addr;
  logic [CLASS_W-1:0]            miss_class;
  logic [SLOT_NUM_W-1:0]         miss_slot;
  logic                          miss_fill_buf;
  logic [1:0]                    vict_count;
  logic                          miss_blocked;
  logic                          miss_zero;

  // Codec buffers
  logic [FILL_BUFS-1:0]          fill_busy;
  logic                          dec_busy;
  logic                          free_fill;

  // Writebacks, one per codec buffer
  wb_state_t [WB_BUFS-1:0]       wb_state;
  logic [WB_BUFS-1:0][FRAME_W-1:0]   wb_frame;
  logic [WB_BUFS-1:0][CLASS_W-1:0]   wb_class;
  logic                          free_wb_any;
  logic                          free_wb;

  // Writeback in progress (lookup of the old entry, allocation, board job)
  old_state_t                    old_state;
  logic                          old_buf;
  logic [FRAME_W-1:0]            old_frame;
  logic [CLASS_W-1:0]            old_class;
  logic [SLOT_NUM_W-1:0]         old_slot;
  logic [BEAT_ADDR_W-1:0]        old_index_addr;
  logic [BEAT_ADDR_W-1:0]        old_frame_addr;
  logic                          old_start;
  logic                          old_pick;
  logic                          job_buf;

  logic [SLOT_NUM_W:0]           next_count;

  // Index cache port
  logic                          look_owner;
  logic                          look_busy;
  logic                          miss_idx_want;
  logic                          old_idx_want;
  logic                          grant_old;
  logic                          grant_miss;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  function automatic logic [2:0] class_beats(input logic [CLASS_W-1:0] class_value);
    case (class_value)
      3'd0:       class_beats = 3'd0;
      3'd1, 3'd4: class_beats = 3'd1;
      3'd2, 3'd5: class_beats = 3'd2;
      3'd3, 3'd6: class_beats = 3'd3;
      default:    class_beats = 3'd4;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Root clock gate
  // --------------------------------------------------------------------------

  always_comb begin
    wb_busy = 1'b0;
    for (int w = 0; w < WB_BUFS; w++) begin
      if (wb_state[w] != WB_FREE) begin
        wb_busy = 1'b1;
      end
    end
  end

  assign busy = (|pend) | (miss_state != MISS_IDLE) | dec_busy | (|fill_busy) | wb_busy
              | (old_state != OLD_IDLE) | look_busy | (|vict_go) | dec_valid;

  cfc_clock_gate u_gate (
    .clk     (clk),
    .enable  (root_reset | (|miss_valid) | busy),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // The codec stays awake while any miss or writeback is open
  always_ff @(posedge clk) begin
    if (reset) begin
      codec_wake <= 1'b0;
    end else begin
      codec_wake <= (|miss_valid) | busy;
    end
  end

  // --------------------------------------------------------------------------
  // Misses waiting per bank
  // --------------------------------------------------------------------------

  // The round-robin pick is registered as a one-hot grant, computed from the
  // next state of the waiting flags and the pointer, so the frame selects
  // that it drives start at flip-flops.
  assign pick_take = (miss_state == MISS_IDLE) & pick_any;
  assign pick_bank = {pick_grant[3] | pick_grant[2], pick_grant[3] | pick_grant[1]};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pend_next[b] = miss_valid[b] | (pend[b] & ~(pick_take & pick_grant[b]));
    end
    ptr_next   = pick_take ? pick_bank + 2'd1 : pick_ptr;
    any_next   = 1'b0;
    grant_next = '0;
    for (int k = 3; k >= 0; k--) begin
      if (pend_next[2'(ptr_next + 2'(k))]) begin
        any_next   = 1'b1;
        grant_next = 4'b0001 << 2'(ptr_next + 2'(k));
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (reset) begin
      pend       <= '0;
      pick_ptr   <= '0;
      pick_any   <= 1'b0;
      pick_grant <= '0;
    end else begin
      pend       <= pend_next;
      pick_ptr   <= ptr_next;
      pick_any   <= any_next;
      pick_grant <= grant_next;
    end
  end

  always_ff @(posedge gclk) begin
    for (int b = 0; b < 4; b++) begin
      if (miss_valid[b]) begin
        pend_frame[b]    <= miss_frame[b];
        pend_wb[b]       <= miss_wb[b];
        pend_wb_frame[b] <= miss_wb_frame[b];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Active miss
  // --------------------------------------------------------------------------

  // A miss waits while its own frame is still being written back
  always_comb begin
    miss_blocked = 1'b0;
    for (int w = 0; w < WB_BUFS; w++) begin
      if ((wb_state[w] != WB_FREE) & (wb_frame[w] == miss_frame_q)) begin
        miss_blocked = 1'b1;
      end
    end
  end

  assign miss_zero = (miss_class == '0) | (miss_slot == '0);
  assign free_fill = ~fill_busy[0] | ~fill_busy[1];

  always_ff @(posedge gclk) begin
    if (reset) begin
      miss_state <= MISS_IDLE;
      dec_valid  <= 1'b0;
    end else begin
      dec_valid <= 1'b0;
      case (miss_state)
        MISS_IDLE: begin
          if (pick_any) begin
            miss_state <= MISS_HOLD;
          end
        end

        MISS_HOLD: begin
          if (~miss_blocked) begin
            miss_state <= MISS_LOOK;
          end
        end

        MISS_LOOK: begin
          if (grant_miss) begin
            miss_state <= MISS_LOOK_WAIT;
          end
        end

        MISS_LOOK_WAIT: begin
          if (idx_rsp_valid & ~look_owner & idx_rsp_hit) begin
            miss_state <= MISS_ENTRY;
          end else if (idx_rsp_valid & ~look_owner) begin
            miss_state <= MISS_TABLE;
          end
        end

        MISS_TABLE: begin
          if (tbl_rd_ready) begin
            miss_state <= MISS_TABLE_WAIT;
          end
        end

        MISS_TABLE_WAIT: begin
          if (tbl_rsp_valid & ~tbl_rsp_dest) begin
            miss_state <= MISS_CACHE;
          end
        end

        MISS_CACHE: begin
          if (grant_miss) begin
            miss_state <= MISS_ENTRY;
          end
        end

        MISS_ENTRY: begin
          if (miss_zero) begin
            miss_state <= MISS_DEC;
          end else if (free_fill) begin
            miss_state <= MISS_FRAME;
          end
        end

        MISS_FRAME: begin
          if (frm_rd_ready) begin
            miss_state <= MISS_FRAME_WAIT;
          end
        end

        MISS_FRAME_WAIT: begin
          if (frm_staged & (frm_staged_buf == miss_fill_buf)) begin
            miss_state <= MISS_DEC;
          end
        end

        default: begin
          // The fill follows the victim out of the bank
          if ((vict_state == VICT_NONE) & ~dec_busy) begin
            dec_valid  <= 1'b1;
            miss_state <= MISS_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (pick_take) begin
      miss_bank    <= pick_bank;
      miss_frame_q <= {pend_frame[pick_bank], pick_bank};
      miss_victim  <= {pend_wb_frame[pick_bank], pick_bank};
    end
  end

  always_ff @(posedge gclk) begin
    if (miss_state == MISS_HOLD) begin
      miss_index_addr <= index_base + BEAT_ADDR_W'(miss_frame_q[FRAME_W-1:3]);
    end
  end

  always_ff @(posedge gclk) begin
    if ((miss_state == MISS_LOOK_WAIT) & idx_rsp_valid & ~look_owner & idx_rsp_hit) begin
      miss_class <= idx_rsp_class;
      miss_slot  <= idx_rsp_slot;
    end else if ((miss_state == MISS_TABLE_WAIT) & tbl_rsp_valid & ~tbl_rsp_dest) begin
      miss_class <= tbl_rsp_entry[31:29];
      miss_slot  <= tbl_rsp_entry[SLOT_NUM_W-1:0];
    end
  end

  always_ff @(posedge gclk) begin
    if ((miss_state == MISS_ENTRY) & ~miss_zero & free_fill) begin
      miss_frame_addr <= store_base + BEAT_ADDR_W'({miss_slot, 2'b00});
      miss_fill_buf   <= fill_busy[0];
    end
  end

  // Codec requests
  assign dec_buf   = miss_fill_buf;
  assign dec_class = miss_zero ? 3'd0 : miss_class;
  assign dec_bank  = miss_bank;

  assign frm_rd_valid = (miss_state == MISS_FRAME);
  assign frm_rd_addr  = miss_frame_addr;
  assign frm_rd_len   = 2'(class_beats(miss_class) - 3'd1);
  assign frm_rd_buf   = miss_fill_buf;

  always_ff @(posedge gclk) begin
    if (reset) begin
      fill_busy <= '0;
      dec_busy  <= 1'b0;
    end else begin
      for (int f = 0; f < FILL_BUFS; f++) begin
        if ((miss_state == MISS_FRAME) & frm_rd_ready & (miss_fill_buf == 1'(f))) begin
          fill_busy[f] <= 1'b1;
        end else if (dec_done & (dec_done_buf == 1'(f))) begin
          fill_busy[f] <= 1'b0;
        end
      end
      if (dec_valid) begin
        dec_busy <= 1'b1;
      end else if (dec_done) begin
        dec_busy <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Victim of the active miss
  // --------------------------------------------------------------------------

  assign free_wb_any = (wb_state[0] == WB_FREE) | (wb_state[1] == WB_FREE);
  assign free_wb     = (wb_state[0] != WB_FREE);

  always_ff @(posedge gclk) begin
    if (reset) begin
      vict_state <= VICT_NONE;
      vict_go    <= '0;
      vict_count <= '0;
    end else begin
      vict_go <= '0;
      case (vict_state)
        VICT_NONE: begin
          if ((miss_state == MISS_IDLE) & pick_any & pend_wb[pick_bank]) begin
            vict_state <= VICT_GO;
          end
        end

        VICT_GO: begin
          if (free_wb_any) begin
            vict_go[miss_bank] <= 1'b1;
            vict_count         <= '0;
            vict_state         <= VICT_BEATS;
          end
        end

        default: begin
          if (vict_seen) begin
            vict_count <= vict_count + 1'b1;
            if (vict_count == 2'd3) begin
              vict_state <= VICT_NONE;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if ((vict_state == VICT_GO) & free_wb_any) begin
      vict_buf <= free_wb;
    end
  end

  // --------------------------------------------------------------------------
  // Writeback buffers
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk) begin
    if (reset) begin
      wb_state <= {WB_BUFS{WB_FREE}};
    end else begin
      for (int w = 0; w < WB_BUFS; w++) begin
        case (wb_state[w])
          WB_FREE: begin
            if ((vict_state == VICT_GO) & free_wb_any & (free_wb == 1'(w))) begin
              wb_state[w] <= WB_VICTIM;
            end
          end

          WB_VICTIM: begin
            if (vict_seen & (vict_count == 2'd3)) begin
              wb_state[w] <= WB_PACK;
            end
          end

          WB_PACK: begin
            if (comp_valid & (comp_buf == 1'(w))) begin
              wb_state[w] <= WB_OLD;
            end
          end

          WB_OLD: begin
            if (old_start & (old_pick == 1'(w))) begin
              wb_state[w] <= WB_SEND;
            end
          end

          // Freed one cycle after acceptance, so a waiting miss issues its
          // read in a later cycle than the accepted write.
          default: begin
            if (wb_done & (job_buf == 1'(w))) begin
              wb_state[w] <= WB_FREE;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int w = 0; w < WB_BUFS; w++) begin
      if ((vict_state == VICT_GO) & free_wb_any & (free_wb == 1'(w))) begin
        wb_frame[w] <= miss_victim;
      end
      if (comp_valid & (comp_buf == 1'(w))) begin
        wb_class[w] <= comp_class;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Writeback slot and index update
  // --------------------------------------------------------------------------

  assign old_pick  = (wb_state[0] != WB_OLD);
  assign old_start = (old_state == OLD_IDLE)
                   & ((wb_state[0] == WB_OLD) | (wb_state[1] == WB_OLD));

  assign next_slot  = next_count[SLOT_NUM_W-1:0];
  assign slot_wait  = (old_state == OLD_ALLOC) & (old_class != '0) & (old_slot == '0)
                    & (next_count > {1'b0, slot_limit});

  always_ff @(posedge gclk) begin
    if (reset) begin
      old_state  <= OLD_IDLE;
      next_count <= (SLOT_NUM_W+1)'(1);
    end else begin
      case (old_state)
        OLD_IDLE: begin
          if (old_start) begin
            old_state <= OLD_LOOK;
          end
        end

        OLD_LOOK: begin
          if (grant_old) begin
            old_state <= OLD_LOOK_WAIT;
          end
        end

        OLD_LOOK_WAIT: begin
          if (idx_rsp_valid & look_owner & idx_rsp_hit) begin
            old_state <= OLD_ALLOC;
          end else if (idx_rsp_valid & look_owner) begin
            old_state <= OLD_TABLE;
          end
        end

        OLD_TABLE: begin
          if (tbl_rd_ready & tbl_rd_dest) begin
            old_state <= OLD_TABLE_WAIT;
          end
        end

        OLD_TABLE_WAIT: begin
          if (tbl_rsp_valid & tbl_rsp_dest) begin
            old_state <= OLD_ALLOC;
          end
        end

        OLD_ALLOC: begin
          if (~slot_wait) begin
            old_state <= OLD_CACHE;
            if ((old_class != '0) & (old_slot == '0)) begin
              next_count <= next_count + 1'b1;
            end
          end
        end

        // The index cache takes the new entry before the index beat is queued,
        // so no lookup after acceptance can see the old entry.
        OLD_CACHE: begin
          if (grant_old) begin
            old_state <= OLD_JOB;
          end
        end

        default: begin
          if (wb_ready) begin
            old_state <= OLD_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (old_start) begin
      old_buf   <= old_pick;
      old_frame <= wb_frame[old_pick];
      old_class <= wb_class[old_pick];
    end
  end

  always_ff @(posedge gclk) begin
    if (old_state == OLD_LOOK) begin
      old_index_addr <= index_base + BEAT_ADDR_W'(old_frame[FRAME_W-1:3]);
    end
  end

  always_ff @(posedge gclk) begin
    if ((old_state == OLD_LOOK_WAIT) & idx_rsp_valid & look_owner & idx_rsp_hit) begin
      old_slot <= idx_rsp_slot;
    end else if ((old_state == OLD_TABLE_WAIT) & tbl_rsp_valid & tbl_rsp_dest) begin
      old_slot <= tbl_rsp_entry[SLOT_NUM_W-1:0];
    end else if ((old_state == OLD_ALLOC) & ~slot_wait & (old_class != '0) & (old_slot == '0)) begin
      old_slot <= next_count[SLOT_NUM_W-1:0];
    end
  end

  always_ff @(posedge gclk) begin
    if (old_state == OLD_CACHE) begin
      old_frame_addr <= store_base + BEAT_ADDR_W'({old_slot, 2'b00});
    end
  end

  // The board job runs on after the next writeback has started its lookup
  always_ff @(posedge gclk) begin
    if (wb_valid & wb_ready) begin
      job_buf <= old_buf;
    end
  end

  assign wb_valid      = (old_state == OLD_JOB);
  assign wb_buf        = old_buf;
  assign wb_beats      = class_beats(old_class);
  assign wb_frame_addr = old_frame_addr;
  assign wb_index_addr = old_index_addr;
  assign wb_index_lane = old_frame[2:0];
  assign wb_entry      = {old_class, 11'b0, old_slot};

  // --------------------------------------------------------------------------
  // Shared ports: index cache and index-table reads
  // --------------------------------------------------------------------------

  // One lookup in flight, and the writeback goes first to free its buffer
  assign old_idx_want  = ((old_state == OLD_LOOK) & ~look_busy) | (old_state == OLD_CACHE);
  assign miss_idx_want = ((miss_state == MISS_LOOK) & ~look_busy) | (miss_state == MISS_CACHE);
  assign grant_old     = idx_req_ready & old_idx_want;
  assign grant_miss    = idx_req_ready & miss_idx_want & ~old_idx_want;

  assign idx_req_valid = grant_old | grant_miss;
  assign idx_req_write = grant_old ? (old_state == OLD_CACHE) : (miss_state == MISS_CACHE);
  assign idx_req_frame = grant_old ? old_frame : miss_frame_q;
  assign idx_req_class = grant_old ? old_class : miss_class;
  assign idx_req_slot  = grant_old ? old_slot : miss_slot;

  always_ff @(posedge gclk) begin
    if (reset) begin
      look_busy  <= 1'b0;
      look_owner <= 1'b0;
    end else if (idx_req_valid & ~idx_req_write) begin
      look_busy  <= 1'b1;
      look_owner <= grant_old;
    end else if (idx_rsp_valid) begin
      look_busy <= 1'b0;
    end
  end

  assign tbl_rd_valid = (miss_state == MISS_TABLE) | (old_state == OLD_TABLE);
  assign tbl_rd_dest  = (miss_state != MISS_TABLE);
  assign tbl_rd_addr  = tbl_rd_dest ? old_index_addr : miss_index_addr;
  assign tbl_rd_lane  = tbl_rd_dest ? old_frame[2:0] : miss_frame_q[2:0];

endmodule
