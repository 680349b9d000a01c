// ----------------------------------------------------------------------------
// cfc_tb_dram.sv
// Board DRAM controller model with backpressure
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module cfc_tb_dram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [28:0]  rd_req_addr,
  input  logic [1:0]   rd_req_len,
  output logic         rd_data_valid,
  input  logic         rd_data_ready,
  output logic [255:0] rd_data,
  output logic         rd_data_last,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [28:0]  wr_addr,
  input  logic [255:0] wr_data,
  input  logic [31:0]  wr_strb
);

  import cfc_ref_pkg::*;

  typedef struct {
    beat_t  data;
    bit     last;
    bit     frame;
    longint due;
  } read_beat_t;

  // ==========================================================================
  // State and knobs
  // ==========================================================================

  read_beat_t read_q[$];

  int     request_percent = 100;
  int     write_percent   = 100;
  int     data_percent    = 100;
  int     latency_min     = 1;
  int     latency_max     = 1;
  bit     hold_reads      = 0;
  bit     hold_writes     = 0;
  bit     hold_index      = 0;
  bit     wait_for_valid  = 0;
  logic [28:0] count_address = '1;
  int     address_reads   = 0;

  longint cycle           = 0;
  int     reset_cycles    = 0;
  bit     judging         = 0;
  int     read_requests   = 0;
  int     frame_reads     = 0;
  int     index_reads     = 0;
  int     beats_returned  = 0;
  int     writes          = 0;
  longint last_beat_cycle = 0;
  longint last_write_cycle = 0;
  logic [28:0] last_write_address = '0;
  bit     last_read_frame = 0;

  bit          request_held  = 0;
  bit          request_taken = 0;
  logic [28:0] held_request_addr;
  logic [1:0]  held_request_len;
  bit          write_held    = 0;
  bit          write_taken   = 0;
  logic [28:0] held_write_addr;
  beat_t       held_write_data;
  logic [31:0] held_write_strb;
  bit          beat_shown    = 0;

  initial begin
    rd_req_ready  = 1'b0;
    rd_data_valid = 1'b0;
    rd_data       = '0;
    rd_data_last  = 1'b0;
    wr_ready      = 1'b0;
  end

  function automatic int latency();
    return $urandom_range(latency_min, latency_max);
  endfunction

  // ==========================================================================
  // Sampling: read requests see no write of the same edge
  // ==========================================================================

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      reset_cycles++;
      read_q.delete();
      beat_shown = 0;
      request_held = 0;
      request_taken = 0;
      write_held = 0;
      write_taken = 0;
      if (reset_cycles == 4) begin
        judging = 1;
      end
    end else begin
      reset_cycles = 0;
      if (judging) begin
        sample_read_request();
        sample_read_data();
        sample_write();
      end
    end
  end

  function automatic void sample_read_request();
    int beats;
    if (rd_req_valid !== 1'b0 && rd_req_valid !== 1'b1) begin
      fail("dram_rd_req_valid unknown");
      return;
    end
    if (request_taken && rd_req_valid) begin
      fail("read request offered at the edge after the one before was taken");
    end
    request_taken = 0;
    if (request_held && (!rd_req_valid || rd_req_addr !== held_request_addr || rd_req_len !== held_request_len)) begin
      fail("read request withdrawn or changed before rd_req_ready");
    end
    request_held = 0;
    if (!rd_req_valid) begin
      return;
    end
    if (!rd_req_ready) begin
      request_held = 1;
      held_request_addr = rd_req_addr;
      held_request_len = rd_req_len;
      return;
    end
    request_taken = 1;
    beats = int'(rd_req_len) + 1;
    model::board_read_check(rd_req_addr, beats);
    read_requests++;
    if (rd_req_addr == count_address) begin
      address_reads++;
    end
    if (model::in_index(rd_req_addr)) begin
      index_reads++;
    end else begin
      frame_reads++;
    end
    for (int b = 0; b < beats; b++) begin
      read_beat_t beat;
      beat.data = model::board_peek(rd_req_addr + 29'(b));
      beat.last = (b == beats - 1);
      beat.frame = !model::in_index(rd_req_addr);
      beat.due = cycle + latency();
      read_q.push_back(beat);
    end
  endfunction

  function automatic void sample_read_data();
    read_beat_t beat;
    if (!rd_data_valid) begin
      return;
    end
    if (rd_data_ready !== 1'b1) begin
      fail("dram_rd_data_ready low while a beat is offered");
      return;
    end
    beat = read_q.pop_front();
    beat_shown = 0;
    beats_returned++;
    if (rd_data_last) begin
      last_beat_cycle = cycle;
      last_read_frame = beat.frame;
    end
  endfunction

  function automatic void sample_write();
    if (wr_valid !== 1'b0 && wr_valid !== 1'b1) begin
      fail("dram_wr_valid unknown");
      return;
    end
    if (write_taken && wr_valid) begin
      fail("board write offered at the edge after the one before was taken");
    end
    write_taken = 0;
    if (write_held && (!wr_valid || wr_addr !== held_write_addr || wr_data !== held_write_data
                       || wr_strb !== held_write_strb)) begin
      fail("board write withdrawn or changed before wr_ready");
    end
    write_held = 0;
    if (!wr_valid) begin
      return;
    end
    if (!wr_ready) begin
      write_held = 1;
      held_write_addr = wr_addr;
      held_write_data = wr_data;
      held_write_strb = wr_strb;
      return;
    end
    write_taken = 1;
    writes++;
    last_write_cycle = cycle;
    last_write_address = wr_addr;
    model::board_write(wr_addr, wr_data, wr_strb);
  endfunction

  // ==========================================================================
  // Driving
  // ==========================================================================

  always @(negedge clk) begin
    // With wait_for_valid a request or write is taken only after it has
    // been offered for an edge, as a controller whose ready follows valid
    rd_req_ready = rst_n && ($urandom_range(0, 99) < request_percent) && (!wait_for_valid || request_held);
    wr_ready = rst_n && !hold_writes && !(hold_index && wr_valid === 1'b1 && model::in_index(wr_addr))
               && ($urandom_range(0, 99) < write_percent) && (!wait_for_valid || write_held);
    if (!rst_n) begin
      rd_data_valid = 1'b0;
      rd_data_last = 1'b0;
    end else if (!beat_shown && read_q.size() > 0 && read_q[0].due <= cycle && !hold_reads
                 && ($urandom_range(0, 99) < data_percent)) begin
      beat_shown = 1;
    end
    if (beat_shown) begin
      rd_data_valid = 1'b1;
      rd_data = read_q[0].data;
      rd_data_last = read_q[0].last;
    end else begin
      rd_data_valid = 1'b0;
      rd_data_last = 1'b0;
    end
  end

endmodule
