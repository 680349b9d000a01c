// ----------------------------------------------------------------------------
// cfc_tb_host.sv
// Host port agent with response checking
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module cfc_tb_host #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         req_valid,
  input  logic         req_ready,
  output logic         req_write,
  output logic [34:0]  req_addr,
  output logic [255:0] req_wdata,
  output logic [31:0]  req_be,
  output logic [7:0]   req_id,
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic         rsp_write,
  input  logic [255:0] rsp_rdata,
  input  logic [7:0]   rsp_id
);

  import cfc_ref_pkg::*;

  typedef struct {
    bit           write;
    logic [27:0]  frame_number;
    int           word;
    logic [255:0] wdata;
    logic [31:0]  enables;
    logic [7:0]   id;
    bit           checked;
    int           gap;
  } request_t;

  typedef struct {
    logic [7:0]   id;
    bit           write;
    logic [255:0] data;
    bit           checked;
    bit           undefined;
    logic [27:0]  frame_number;
    int           word;
    int           version;
    int           epoch;
    longint       accepted;
    bit           seen;
  } expect_t;

  // ==========================================================================
  // State and knobs
  // ==========================================================================

  request_t     send_q[$];
  expect_t      expect_q[$];
  logic [255:0] loose_data[$];
  logic [7:0]   next_id        = '0;

  int           ready_percent  = 100;
  bit           closed         = 1;
  bit           judging        = 0;
  int           reset_cycles   = 0;
  longint       cycle          = 0;
  longint       release_cycle  = 0;
  longint       first_ready    = -1;
  longint       first_taken    = -1;

  int           accepted_count = 0;
  int           answered_count = 0;
  int           undefined_count = 0;
  int           last_latency   = -1;
  int           max_latency    = -1;
  longint       last_valid_cycle = 0;

  bit           logging        = 0;
  longint       taken_at[$];
  longint       answered_at[$];

  bit           presenting     = 0;
  int           gap_left       = -1;
  bit           held           = 0;
  logic [7:0]   held_id;
  logic [255:0] held_data;
  logic         held_write;
  bit           valid_moved    = 0;
  bit           ready_moved    = 0;
  logic         ready_before;

  initial begin
    req_valid = 1'b0;
    req_write = 1'b0;
    req_addr  = '0;
    req_wdata = '0;
    req_be    = '0;
    req_id    = '0;
    rsp_ready = 1'b0;
  end

  // ==========================================================================
  // Bench interface
  // ==========================================================================

  function automatic void send(bit write, logic [27:0] frame_number, int word, logic [255:0] wdata,
                               logic [31:0] enables, bit checked = 1, int gap = 0);
    request_t    request;
    frame_record record;
    request.write = write;
    request.frame_number = frame_number;
    request.word = word;
    request.wdata = write ? wdata : '0;
    request.enables = write ? enables : '0;
    request.id = next_id;
    request.checked = checked;
    request.gap = gap;
    next_id++;
    record = model::record_of(frame_number);
    record.users[PORT]++;
    send_q.push_back(request);
  endfunction

  function automatic int outstanding();
    return send_q.size() + expect_q.size();
  endfunction

  function automatic void release_users(expect_t entry);
    if (entry.epoch == model::epoch && model::frames.exists(entry.frame_number)) begin
      if (model::frames[entry.frame_number].users[PORT] > 0) begin
        model::frames[entry.frame_number].users[PORT]--;
      end
    end
  endfunction

  // Drop what a core reset discards
  function automatic void flush();
    foreach (expect_q[i]) begin
      release_users(expect_q[i]);
    end
    expect_q.delete();
    held = 0;
  endfunction

  function automatic void drop_queue();
    send_q.delete();
    presenting = 0;
    gap_left = -1;
  endfunction

  // ==========================================================================
  // Sampling
  // ==========================================================================

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      reset_cycles++;
    end else begin
      if (reset_cycles > 0) begin
        release_cycle = cycle;
        first_ready = -1;
        first_taken = -1;
      end
      reset_cycles = 0;
    end
    if (reset_cycles == 4) begin
      judging = 1;
      flush();
    end

    if (judging && reset_cycles >= 4) begin
      if (req_ready !== 1'b0) begin
        fail($sformatf("host%0d req_ready high in reset", PORT));
      end
      if (rsp_valid !== 1'b0) begin
        fail($sformatf("host%0d rsp_valid high in reset", PORT));
      end
    end else if (judging) begin
      sample_request();
      sample_response();
    end
  end

  function automatic void sample_request();
    request_t request;
    expect_t  entry;
    if (req_ready !== 1'b0 && req_ready !== 1'b1) begin
      fail($sformatf("host%0d req_ready unknown", PORT));
    end
    if (req_ready === 1'b1 && closed && reset_cycles == 0) begin
      fail($sformatf("host%0d req_ready high while the ports must be closed", PORT));
    end
    if (req_ready === 1'b1 && first_ready < 0 && reset_cycles == 0) begin
      first_ready = cycle;
    end
    if (valid_moved && !ready_moved && req_ready !== ready_before) begin
      fail($sformatf("host%0d req_ready followed req_valid within a cycle", PORT));
    end
    if (!(req_valid && req_ready === 1'b1)) begin
      return;
    end
    request = send_q.pop_front();
    presenting = 0;
    entry.id = request.id;
    entry.write = request.write;
    entry.checked = request.checked;
    entry.frame_number = request.frame_number;
    entry.word = request.word;
    entry.epoch = model::epoch;
    entry.accepted = cycle;
    entry.seen = 0;
    entry.version = 0;
    entry.data = '0;
    entry.undefined = 0;
    if (request.checked) begin
      if (request.write) begin
        entry.version = model::write_word(request.frame_number, request.word, request.wdata, request.enables);
      end else begin
        entry.data = model::read_word(request.frame_number, request.word);
        entry.undefined = model::record_of(request.frame_number).undefined;
      end
    end
    expect_q.push_back(entry);
    accepted_count++;
    if (first_taken < 0 && reset_cycles == 0) begin
      first_taken = cycle;
    end
    if (logging) begin
      taken_at.push_back(cycle);
    end
  endfunction

  function automatic void sample_response();
    expect_t entry;
    if (rsp_valid !== 1'b0 && rsp_valid !== 1'b1) begin
      fail($sformatf("host%0d rsp_valid unknown", PORT));
      return;
    end
    if (held && !rsp_valid && reset_cycles == 0) begin
      fail($sformatf("host%0d rsp_valid fell before rsp_ready", PORT));
      held = 0;
    end
    if (!rsp_valid) begin
      return;
    end
    if (held && (rsp_id !== held_id || rsp_rdata !== held_data || rsp_write !== held_write)) begin
      fail($sformatf("host%0d response changed while waiting for rsp_ready", PORT));
    end
    if (expect_q.size() == 0) begin
      fail($sformatf("host%0d response id %02h with nothing outstanding", PORT, rsp_id));
      held = 0;
      return;
    end
    if (!expect_q[0].seen) begin
      expect_q[0].seen = 1;
      last_latency = int'(cycle - expect_q[0].accepted - 1);
      last_valid_cycle = cycle;
      if (last_latency > max_latency) begin
        max_latency = last_latency;
      end
    end
    if (!rsp_ready) begin
      held = 1;
      held_id = rsp_id;
      held_data = rsp_rdata;
      held_write = rsp_write;
      return;
    end
    held = 0;
    entry = expect_q.pop_front();
    answered_count++;
    if (logging) begin
      answered_at.push_back(cycle);
    end
    release_users(entry);
    if (rsp_id !== entry.id) begin
      fail($sformatf("host%0d response id %02h, expected %02h (port order)", PORT, rsp_id, entry.id));
    end
    if (rsp_write !== entry.write) begin
      fail($sformatf("host%0d response %02h write flag %b, expected %b", PORT, entry.id, rsp_write, entry.write));
    end
    if (entry.write && rsp_rdata !== '0) begin
      fail($sformatf("host%0d write response %02h carries nonzero data", PORT, entry.id));
    end
    if (entry.checked) begin
      if (!entry.write && entry.undefined) begin
        undefined_count++;
      end
      if (!entry.write && !entry.undefined && rsp_rdata !== entry.data) begin
        fail($sformatf("host%0d read %02h of frame %07h word %0d: got %064h expected %064h", PORT, entry.id,
                       entry.frame_number, entry.word, rsp_rdata, entry.data));
      end
      if (entry.write) begin
        model::write_answered(entry.frame_number, entry.version, entry.epoch);
      end
    end else begin
      loose_data.push_back(rsp_rdata);
    end
  endfunction

  // ==========================================================================
  // Driving, away from the sampling edge
  // ==========================================================================

  always @(negedge clk) begin
    logic next_ready;
    bit   was_presenting;
    ready_before = req_ready;
    was_presenting = presenting;
    next_ready = ($urandom_range(0, 99) < ready_percent);
    ready_moved = (next_ready != rsp_ready);
    rsp_ready = next_ready;

    if (!presenting && send_q.size() > 0) begin
      if (gap_left < 0) begin
        gap_left = send_q[0].gap;
      end
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        gap_left = -1;
        presenting = 1;
      end
    end
    valid_moved = (req_valid != presenting);
    req_valid = presenting;
    // A[4:0] are ignored, and so are the data and enables of a read
    if (presenting && !was_presenting) begin
      req_write = send_q[0].write;
      req_addr  = host_address(send_q[0].frame_number, send_q[0].word) | 35'($urandom_range(0, 31));
      req_wdata = send_q[0].write ? send_q[0].wdata : {8{$urandom()}};
      req_be    = send_q[0].write ? send_q[0].enables : $urandom();
      req_id    = send_q[0].id;
    end
  end

endmodule
