// ----------------------------------------------------------------------------
// cfc_dram.sv
// Board DRAM read and write channels
// ----------------------------------------------------------------------------

module cfc_dram
  import cfc_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          root_reset,
  input  logic                          reset_next,
  input  logic                          scan_en,

  // Index-table reads
  input  logic                          idx_rd_valid,
  output logic                          idx_rd_ready,
  input  logic [BEAT_ADDR_W-1:0]        idx_rd_addr,
  input  logic [2:0]                    idx_rd_lane,
  input  logic                          idx_rd_dest,
  output logic                          idx_rsp_valid,
  output logic                          idx_rsp_dest,
  output logic [31:0]                   idx_rsp_entry,

  // Frame reads into a fill buffer
  input  logic                          frm_rd_valid,
  output logic                          frm_rd_ready,
  input  logic [BEAT_ADDR_W-1:0]        frm_rd_addr,
  input  logic [1:0]                    frm_rd_len,
  input  logic                          frm_rd_buf,
  output logic                          frm_staged,
  output logic                          frm_staged_buf,

  // Board beats to the staging channel register
  output logic                          stage_load,
  output logic                          stage_buf,
  output logic [1:0]                    stage_beat,

  // Writeback jobs, frame beats before the index beat
  input  logic                          wb_valid,
  output logic                          wb_ready,
  input  logic                          wb_buf,
  input  logic [2:0]                    wb_beats,
  input  logic [BEAT_ADDR_W-1:0]        wb_frame_addr,
  input  logic [BEAT_ADDR_W-1:0]        wb_index_addr,
  input  logic [2:0]                    wb_index_lane,
  input  logic [31:0]                   wb_entry,
  output logic                          wb_done,

  // Writeback buffer reads in the codec
  output logic                          wb_rd_valid,
  output logic                          wb_rd_buf,
  output logic [1:0]                    wb_rd_beat,
  input  logic                          wb_rd_data_valid,
  input  logic [DATA_W-1:0]             wb_rd_data,

  // Index-table clear
  input  logic                          clear_start,
  input  logic [BEAT_ADDR_W-1:0]        index_base,
  input  logic [25:0]                   clear_beats,
  output logic                          clear_busy,

  // Board channel
  output logic                          rd_req_valid,
  input  logic                          rd_req_ready,
  output logic [BEAT_ADDR_W-1:0]        rd_req_addr,
  output logic [1:0]                    rd_req_len,
  input  logic                          rd_data_valid,
  output logic                          rd_data_ready,
  input  logic [DATA_W-1:0]             rd_data,
  input  logic                          rd_data_last,
  output logic                          wr_valid,
  input  logic                          wr_ready,
  output logic [BEAT_ADDR_W-1:0]        wr_addr,
  output logic [DATA_W-1:0]             wr_data,
  output logic [BE_W-1:0]               wr_strb
);

  localparam int PEND = 4;

  typedef enum logic [1:0] {
    JOB_IDLE,
    JOB_FRAME,
    JOB_INDEX,
    JOB_WAIT
  } job_state_t;

  logic                          gclk;
  logic                          busy;

  // Reads in flight, in request order
  logic [PEND-1:0]               pend_frame;
  logic [PEND-1:0]               pend_tag;
  logic [PEND-1:0][2:0]          pend_lane;
  logic [1:0]                    pend_head;
  logic [1:0]                    pend_tail;
  logic [2:0]                    pend_count;
  logic                          pend_push;
  logic                          pend_pop;
  logic                          rd_load;
  logic                          pick_index;
  logic                          beat;
  logic [1:0]                    beat_count;

  // Writes
  job_state_t                    job_state;
  logic                          job_buf;
  logic [2:0]                    job_beats;
  logic [2:0]                    job_issued;
  logic [BEAT_ADDR_W-1:0]        job_addr;
  logic [BEAT_ADDR_W-1:0]        job_index_addr;
  logic [2:0]                    job_lane;
  logic [31:0]                   job_entry;
  logic                          wb_waiting;
  logic                          wr_free;
  logic                          wr_taken;
  logic                          clear_load;
  logic [BEAT_ADDR_W-1:0]        clear_addr;
  logic [25:0]                   clear_left;

  // --------------------------------------------------------------------------
  // Root clock gate
  // --------------------------------------------------------------------------

  assign busy = rd_req_valid | (pend_count != '0) | idx_rsp_valid | frm_staged
              | (job_state != JOB_IDLE) | wb_done | wr_valid | clear_busy;

  cfc_clock_gate u_gate (
    .clk     (clk),
    .enable  (root_reset | idx_rd_valid | frm_rd_valid | wb_valid | clear_start | busy),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // --------------------------------------------------------------------------
  // Read requests
  // --------------------------------------------------------------------------

  // One request register. Its descriptor enters the queue when the register
  // is loaded, so the queue keeps board order. The register loads only while
  // it is empty, so dram_rd_req_ready reaches only the valid flag and no load
  // enable: a request waits one cycle after the one before it is taken.
  //
  // The channel's request valid, write valid and read-data ready are
  // registers that take the synchronizer's output (reset_next) as well as
  // the distributed reset, so they fall in the first cycle of reset, as the
  // host ports' req_ready and rsp_valid do, with no path from the reset tree
  // to a pin. Cleared one edge before the rest of the unit, a waiting
  // request or write beat is dropped, which the reset at the next edge
  // would do anyway.
  assign rd_load      = ~rd_req_valid & (pend_count != 3'(PEND));
  assign pick_index   = idx_rd_valid;
  assign idx_rd_ready = rd_load;
  assign frm_rd_ready = rd_load & ~idx_rd_valid;
  assign pend_push    = rd_load & (idx_rd_valid | frm_rd_valid);

  always_ff @(posedge gclk) begin
    if (reset | reset_next) begin
      rd_req_valid <= 1'b0;
    end else if (rd_load) begin
      rd_req_valid <= idx_rd_valid | frm_rd_valid;
    end else if (rd_req_ready) begin
      rd_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (pend_push) begin
      rd_req_addr <= pick_index ? idx_rd_addr : frm_rd_addr;
      rd_req_len  <= pick_index ? 2'd0 : frm_rd_len;
    end
  end

  always_ff @(posedge gclk) begin
    if (pend_push) begin
      pend_frame[pend_tail] <= ~pick_index;
      pend_tag[pend_tail]   <= pick_index ? idx_rd_dest : frm_rd_buf;
      pend_lane[pend_tail]  <= idx_rd_lane;
    end
  end

  always_ff @(posedge gclk) begin
    if (reset) begin
      pend_head  <= '0;
      pend_tail  <= '0;
      pend_count <= '0;
    end else begin
      pend_tail  <= pend_tail + 2'(pend_push);
      pend_head  <= pend_head + 2'(pend_pop);
      pend_count <= pend_count + 3'(pend_push) - 3'(pend_pop);
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset | reset_next) begin
      rd_data_ready <= 1'b0;
    end else begin
      rd_data_ready <= 1'b1;
    end
  end

  assign beat       = rd_data_valid & rd_data_ready & (pend_count != '0);
  assign pend_pop   = beat & rd_data_last;
  assign stage_load = beat & pend_frame[pend_head];
  assign stage_buf  = pend_tag[pend_head];
  assign stage_beat = beat_count;

  always_ff @(posedge gclk) begin
    if (reset) begin
      beat_count <= '0;
    end else if (beat) begin
      beat_count <= rd_data_last ? 2'd0 : beat_count + 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (reset) begin
      idx_rsp_valid <= 1'b0;
      frm_staged    <= 1'b0;
    end else begin
      idx_rsp_valid <= beat & ~pend_frame[pend_head];
      frm_staged    <= pend_pop & pend_frame[pend_head];
    end
  end

  always_ff @(posedge gclk) begin
    if (beat) begin
      idx_rsp_dest   <= pend_tag[pend_head];
      idx_rsp_entry  <= rd_data[32*pend_lane[pend_head] +: 32];
      frm_staged_buf <= pend_tag[pend_head];
    end
  end

  // --------------------------------------------------------------------------
  // Writeback jobs
  // --------------------------------------------------------------------------

  // The write register loads only while it is empty, so dram_wr_ready
  // reaches only the valid flag and the job's acceptance, and no load enable
  // of the wide register: an index or clear beat waits one cycle after the
  // beat before it is taken. Frame beats wait for an empty register anyway.
  assign wr_taken = wr_valid & wr_ready;
  assign wr_free  = ~wr_valid;
  assign wb_ready = (job_state == JOB_IDLE);

  // A codec read is issued only into an empty write register, which no other
  // source loads until the beat has come back.
  assign wb_rd_valid = (job_state == JOB_FRAME) & ~wr_valid & ~wb_waiting
                     & (job_issued != job_beats);
  assign wb_rd_buf   = job_buf;
  assign wb_rd_beat  = job_issued[1:0];

  always_ff @(posedge gclk) begin
    if (reset) begin
      job_state  <= JOB_IDLE;
      job_issued <= '0;
      wb_waiting <= 1'b0;
      wb_done    <= 1'b0;
    end else begin
      wb_done <= 1'b0;
      if (wb_rd_valid) begin
        job_issued <= job_issued + 1'b1;
        wb_waiting <= 1'b1;
      end else if (wb_rd_data_valid) begin
        wb_waiting <= 1'b0;
      end

      case (job_state)
        JOB_IDLE: begin
          if (wb_valid & (wb_beats == '0)) begin
            job_issued <= '0;
            job_state  <= JOB_INDEX;
          end else if (wb_valid) begin
            job_issued <= '0;
            job_state  <= JOB_FRAME;
          end
        end

        JOB_FRAME: begin
          if ((job_issued == job_beats) & ~wb_waiting & wr_free) begin
            job_state <= JOB_INDEX;
          end
        end

        JOB_INDEX: begin
          if (wr_free) begin
            job_state <= JOB_WAIT;
          end
        end

        default: begin
          if (wr_taken) begin
            wb_done   <= 1'b1;
            job_state <= JOB_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if ((job_state == JOB_IDLE) & wb_valid) begin
      job_buf        <= wb_buf;
      job_beats      <= wb_beats;
      job_index_addr <= wb_index_addr;
      job_lane       <= wb_index_lane;
      job_entry      <= wb_entry;
    end
  end

  always_ff @(posedge gclk) begin
    if ((job_state == JOB_IDLE) & wb_valid) begin
      job_addr <= wb_frame_addr;
    end else if (wb_rd_data_valid) begin
      job_addr <= job_addr + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Index-table clear
  // --------------------------------------------------------------------------

  assign clear_load = clear_busy & (clear_left != '0) & (job_state == JOB_IDLE)
                    & ~wb_valid & wr_free;

  always_ff @(posedge gclk) begin
    if (reset) begin
      clear_busy <= 1'b0;
      clear_left <= '0;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
      clear_left <= clear_beats;
    end else if (clear_busy) begin
      if (clear_load) begin
        clear_left <= clear_left - 1'b1;
      end
      if ((clear_left == '0) & ~wr_valid) begin
        clear_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (clear_start) begin
      clear_addr <= index_base;
    end else if (clear_load) begin
      clear_addr <= clear_addr + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Write register
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk) begin
    if (reset | reset_next) begin
      wr_valid <= 1'b0;
    end else if (wb_rd_data_valid
               | ((job_state == JOB_INDEX) & wr_free)
               | clear_load) begin
      wr_valid <= 1'b1;
    end else if (wr_ready) begin
      wr_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (wb_rd_data_valid) begin
      wr_addr <= job_addr;
      wr_data <= wb_rd_data;
      wr_strb <= '1;
    end else if ((job_state == JOB_INDEX) & wr_free) begin
      wr_addr <= job_index_addr;
      wr_data <= DATA_W'(job_entry) << (32 * job_lane);
      wr_strb <= BE_W'(4'hF) << (4 * job_lane);
    end else if (clear_load) begin
      wr_addr <= clear_addr;
      wr_data <= '0;
      wr_strb <= '1;
    end
  end

endmodule
