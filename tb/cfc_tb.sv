// ----------------------------------------------------------------------------
// cfc_tb.sv
// Self-checking top-level testbench of the page cache
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module cfc_tb;

  import cfc_ref_pkg::*;

  // ==========================================================================
  // Constants of the specification
  // ==========================================================================

  // Register map
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_INDEX_BASE  = 12'h00C;
  localparam logic [11:0] REG_STORE_BASE  = 12'h010;
  localparam logic [11:0] REG_SLOT_LIMIT  = 12'h014;
  localparam logic [11:0] REG_NEXT_SLOT   = 12'h018;
  localparam logic [11:0] REG_CLEAR_BEATS = 12'h01C;

  localparam logic [31:0] ID_VALUE        = 32'h4346_4300 + 32'(cfc_pkg::LANES);
  localparam logic [31:0] CLEAR_RESET     = 32'h200_0000;

  // STATUS bits
  localparam int READY      = 0;
  localparam int INIT_BUSY  = 1;
  localparam int CLEAR_BUSY = 2;
  localparam int SLOT_WAIT  = 3;

  // Resets and walks (Resets section)
  localparam real CORE_RESET_NS     = 80.0;
  localparam int  APB_RESET_CYCLES  = 4;
  localparam real APB_PERIOD_NS     = 10.0;
  localparam int  INDEX_WALK_CYCLES = 2048;

  // Fill latency limit (Specification, section 2); the fill cycles per frame
  // are held to 16/LANES, with LANES read from the ID register
  localparam int FILL_LATENCY_MAX = 11;

  // Hit latency (Specification, section 4), response slots per port
  // (Interface, section 2) and credits per bank (Specification, section 1)
  localparam int HIT_LATENCY  = 7;
  localparam int PORT_SLOTS   = 8;
  localparam int BANK_CREDITS = 8;

  // Bench layout
  localparam int CLEAR_BEATS_USED = 512;
  localparam int PRELOAD_SLOT     = 'h30000;
  localparam int PRELOAD_STRIDE   = 'h0111;
  localparam int FILLER_TAG       = 20;
  localparam int FAR_TAG [2]      = '{'h0AAA0, 'h15550};
  localparam int IDLE_CYCLES      = 1500;
  localparam int HELD_RESETS      = 24;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  period_ns = 0.909;
  int   core_high_ps;
  int   core_low_ps;
  int   apb_offset_ps;
  int   core_reset_cycles;

  logic core_clk   = 1'b0;
  logic apb_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n  = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    core_high_ps = int'(period_ns * 500.0);
    core_low_ps = int'(period_ns * 1000.0) - core_high_ps;
    core_reset_cycles = int'($ceil(CORE_RESET_NS / period_ns));
    forever begin
      #(core_low_ps * 1ps);
      core_clk = 1'b1;
      #(core_high_ps * 1ps);
      core_clk = 1'b0;
    end
  end

  initial begin
    apb_offset_ps = 1700;
    void'($value$plusargs("apb_offset_ps=%d", apb_offset_ps));
    #(apb_offset_ps * 1ps);
    forever begin
      #(APB_PERIOD_NS / 2.0 * 1ns);
      apb_clk = ~apb_clk;
    end
  end

  // Every reset the bench drives lasts at least its minimum
  realtime core_fall = 0;
  realtime apb_fall = 0;
  realtime core_shortest = 1.0e9;
  realtime apb_shortest = 1.0e9;

  always @(core_rst_n) begin
    if (!core_rst_n) begin
      core_fall = $realtime;
    end else if ($realtime > 0) begin
      if ($realtime - core_fall < CORE_RESET_NS * 1ns - 1ps) begin
        fail($sformatf("bench held core_rst_n low for only %0.3f ns", ($realtime - core_fall) / 1ns));
      end
      core_shortest = ($realtime - core_fall < core_shortest) ? $realtime - core_fall : core_shortest;
    end
  end

  always @(apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_fall = $realtime;
    end else if ($realtime > 0) begin
      if ($realtime - apb_fall < APB_RESET_CYCLES * APB_PERIOD_NS * 1ns - 1ps) begin
        fail($sformatf("bench held apb_rst_n low for only %0.3f ns", ($realtime - apb_fall) / 1ns));
      end
      apb_shortest = ($realtime - apb_fall < apb_shortest) ? $realtime - apb_fall : apb_shortest;
    end
  end

  // ==========================================================================
  // Design under test and agents
  // ==========================================================================

  logic         host0_req_valid;
  logic         host0_req_ready;
  logic         host0_req_write;
  logic [34:0]  host0_req_addr;
  logic [255:0] host0_req_wdata;
  logic [31:0]  host0_req_be;
  logic [7:0]   host0_req_id;
  logic         host0_rsp_valid;
  logic         host0_rsp_ready;
  logic         host0_rsp_write;
  logic [255:0] host0_rsp_rdata;
  logic [7:0]   host0_rsp_id;

  logic         host1_req_valid;
  logic         host1_req_ready;
  logic         host1_req_write;
  logic [34:0]  host1_req_addr;
  logic [255:0] host1_req_wdata;
  logic [31:0]  host1_req_be;
  logic [7:0]   host1_req_id;
  logic         host1_rsp_valid;
  logic         host1_rsp_ready;
  logic         host1_rsp_write;
  logic [255:0] host1_rsp_rdata;
  logic [7:0]   host1_rsp_id;

  logic         dram_rd_req_valid;
  logic         dram_rd_req_ready;
  logic [28:0]  dram_rd_req_addr;
  logic [1:0]   dram_rd_req_len;
  logic         dram_rd_data_valid;
  logic         dram_rd_data_ready;
  logic [255:0] dram_rd_data;
  logic         dram_rd_data_last;
  logic         dram_wr_valid;
  logic         dram_wr_ready;
  logic [28:0]  dram_wr_addr;
  logic [255:0] dram_wr_data;
  logic [31:0]  dram_wr_strb;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  grumium_cfc dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .apb_clk            (apb_clk),
    .apb_rst_n          (apb_rst_n),
    .host0_req_valid    (host0_req_valid),
    .host0_req_ready    (host0_req_ready),
    .host0_req_write    (host0_req_write),
    .host0_req_addr     (host0_req_addr),
    .host0_req_wdata    (host0_req_wdata),
    .host0_req_be       (host0_req_be),
    .host0_req_id       (host0_req_id),
    .host0_rsp_valid    (host0_rsp_valid),
    .host0_rsp_ready    (host0_rsp_ready),
    .host0_rsp_write    (host0_rsp_write),
    .host0_rsp_rdata    (host0_rsp_rdata),
    .host0_rsp_id       (host0_rsp_id),
    .host1_req_valid    (host1_req_valid),
    .host1_req_ready    (host1_req_ready),
    .host1_req_write    (host1_req_write),
    .host1_req_addr     (host1_req_addr),
    .host1_req_wdata    (host1_req_wdata),
    .host1_req_be       (host1_req_be),
    .host1_req_id       (host1_req_id),
    .host1_rsp_valid    (host1_rsp_valid),
    .host1_rsp_ready    (host1_rsp_ready),
    .host1_rsp_write    (host1_rsp_write),
    .host1_rsp_rdata    (host1_rsp_rdata),
    .host1_rsp_id       (host1_rsp_id),
    .dram_rd_req_valid  (dram_rd_req_valid),
    .dram_rd_req_ready  (dram_rd_req_ready),
    .dram_rd_req_addr   (dram_rd_req_addr),
    .dram_rd_req_len    (dram_rd_req_len),
    .dram_rd_data_valid (dram_rd_data_valid),
    .dram_rd_data_ready (dram_rd_data_ready),
    .dram_rd_data       (dram_rd_data),
    .dram_rd_data_last  (dram_rd_data_last),
    .dram_wr_valid      (dram_wr_valid),
    .dram_wr_ready      (dram_wr_ready),
    .dram_wr_addr       (dram_wr_addr),
    .dram_wr_data       (dram_wr_data),
    .dram_wr_strb       (dram_wr_strb),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  cfc_tb_host #(.PORT(0)) host0 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .req_valid (host0_req_valid),
    .req_ready (host0_req_ready),
    .req_write (host0_req_write),
    .req_addr  (host0_req_addr),
    .req_wdata (host0_req_wdata),
    .req_be    (host0_req_be),
    .req_id    (host0_req_id),
    .rsp_valid (host0_rsp_valid),
    .rsp_ready (host0_rsp_ready),
    .rsp_write (host0_rsp_write),
    .rsp_rdata (host0_rsp_rdata),
    .rsp_id    (host0_rsp_id)
  );

  cfc_tb_host #(.PORT(1)) host1 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .req_valid (host1_req_valid),
    .req_ready (host1_req_ready),
    .req_write (host1_req_write),
    .req_addr  (host1_req_addr),
    .req_wdata (host1_req_wdata),
    .req_be    (host1_req_be),
    .req_id    (host1_req_id),
    .rsp_valid (host1_rsp_valid),
    .rsp_ready (host1_rsp_ready),
    .rsp_write (host1_rsp_write),
    .rsp_rdata (host1_rsp_rdata),
    .rsp_id    (host1_rsp_id)
  );

  cfc_tb_dram board (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .rd_req_valid  (dram_rd_req_valid),
    .rd_req_ready  (dram_rd_req_ready),
    .rd_req_addr   (dram_rd_req_addr),
    .rd_req_len    (dram_rd_req_len),
    .rd_data_valid (dram_rd_data_valid),
    .rd_data_ready (dram_rd_data_ready),
    .rd_data       (dram_rd_data),
    .rd_data_last  (dram_rd_data_last),
    .wr_valid      (dram_wr_valid),
    .wr_ready      (dram_wr_ready),
    .wr_addr       (dram_wr_addr),
    .wr_data       (dram_wr_data),
    .wr_strb       (dram_wr_strb)
  );

  cfc_tb_apb apb (
    .clk     (apb_clk),
    .rst_n   (apb_rst_n),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // ==========================================================================
  // Ports at the fourth core_clk edge of a core reset
  // ==========================================================================

  // The logic behind every port is in reset by the fourth rising core_clk
  // edge after core_rst_n falls, counting the first edge that samples it low,
  // and no port takes a transfer then (Interface, section 6.1). Once a run
  // arms this, each of its core resets is counted, with the pins that could
  // offer or take a transfer sampled at that edge, and whether a board read
  // request or write beat was offered at the first edge of the reset.
  localparam int    RESET_PINS = 7;
  localparam string RESET_PIN_NAMES [RESET_PINS] = '{
    "host0_req_ready", "host0_rsp_valid", "host1_req_ready", "host1_rsp_valid",
    "dram_rd_req_valid", "dram_rd_data_ready", "dram_wr_valid"};

  bit reset_pins_armed   = 0;
  int reset_low_edges    = 0;
  int reset_pins_resets  = 0;
  int reset_read_waiting = 0;
  int reset_write_waiting = 0;
  int reset_pins_high [RESET_PINS] = '{default: 0};

  always @(posedge core_clk) begin
    logic [RESET_PINS-1:0] pins;
    if (core_rst_n !== 1'b0) begin
      reset_low_edges = 0;
    end else begin
      reset_low_edges++;
      pins = {dram_wr_valid, dram_rd_data_ready, dram_rd_req_valid, host1_rsp_valid, host1_req_ready,
              host0_rsp_valid, host0_req_ready};
      if (reset_pins_armed && reset_low_edges == 1) begin
        reset_read_waiting += (dram_rd_req_valid === 1'b1) ? 1 : 0;
        reset_write_waiting += (dram_wr_valid === 1'b1) ? 1 : 0;
      end
      if (reset_pins_armed && reset_low_edges == 4) begin
        reset_pins_resets++;
        for (int pin = 0; pin < RESET_PINS; pin++) begin
          reset_pins_high[pin] += (pins[pin] !== 1'b0) ? 1 : 0;
        end
      end
    end
  end

  // ==========================================================================
  // Cycle numbers of SRAM writes
  // ==========================================================================

  // The SRAM models record the writes at their pins with this cycle number
  // (cfc_sram_writes), away from the rising edges at which they write
  always @(negedge core_clk) begin
    cfc_sram_writes::cycle++;
  end

  // ==========================================================================
  // Run control
  // ==========================================================================

  string  test_name = "workload";
  int     seed      = 1;
  int     stress    = 0;
  bit     traffic_stop = 0;

  task automatic end_run();
    $display("summary: port 0 %0d/%0d, port 1 %0d/%0d requests answered, board reads %0d (index %0d), writes %0d",
             host0.answered_count, host0.accepted_count, host1.answered_count, host1.accepted_count,
             board.read_requests, board.index_reads, board.writes);
    $display("summary: writebacks checked %0d, slots allocated %0d", model::writebacks_checked, model::allocations);
    $display("summary: %0d reads of frames left undefined by a writeback cut short, data not judged",
             host0.undefined_count + host1.undefined_count);
    $display("summary: shortest resets %0.3f ns on core_rst_n, %0.3f ns on apb_rst_n", core_shortest / 1ns,
             apb_shortest / 1ns);
    for (int c = 0; c < 8; c++) begin
      $display("summary: class %0d written back %0d times", c, model::writebacks_by_class[c]);
    end
    if (model::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", model::errors);
    end
    $finish;
  endtask

  initial begin
    int watchdog_us;
    watchdog_us = 400;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1us);
    fail($sformatf("watchdog: run still going after %0d us", watchdog_us));
    end_run();
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct {
    logic [27:0] frame_number;
    stream_t     stream;
    int          cls;
    int          slot;
  } preload_t;

  typedef struct {
    bit           write;
    logic [255:0] data;
    logic [31:0]  enables;
  } access_t;

  preload_t    preloads[$];
  int          preload_next   = PRELOAD_SLOT;
  int          lanes          = cfc_pkg::LANES;
  bit          busy_at_enable = 0;
  logic [27:0] pool[$];
  int          filler_next [int];

  // Helpers and tests sit in a class so that the simulator keeps each one
  // out of line instead of copying it into every caller.
  class bench;

    // ==========================================================================
    // Clock, reset and APB helpers
    // ==========================================================================

    static task automatic core_wait(int cycles);
      repeat (cycles) @(posedge core_clk);
    endtask

    static task automatic apb_wait(int cycles);
      repeat (cycles) @(posedge apb_clk);
    endtask

    static task automatic close_ports();
      host0.closed = 1;
      host1.closed = 1;
    endtask

    // Asserted at a falling edge and held for the minimum length. The model
    // forgets the cache once the agents have dropped what the reset discards,
    // and the table on the board holds until the next clear.
    static task automatic core_reset_assert();
      @(negedge core_clk);
      core_rst_n = 1'b0;
      close_ports();
      repeat (4) @(posedge core_clk);
      model::core_reset();
      model::table_stale = 1;
    endtask

    // Released at the falling edge that ends the given number of cycles low
    static task automatic core_reset_release(int cycles);
      repeat (cycles - 4) @(posedge core_clk);
      @(negedge core_clk);
      core_rst_n = 1'b1;
    endtask

    static task automatic core_reset_pulse();
      core_reset_assert();
      core_reset_release(core_reset_cycles);
    endtask

    static task automatic apb_reset_pulse();
      @(negedge apb_clk);
      apb_rst_n = 1'b0;
      repeat (APB_RESET_CYCLES) @(negedge apb_clk);
      apb_rst_n = 1'b1;
    endtask

    // Both asserted on one falling edge of core_clk, each held for its minimum
    static task automatic both_resets_pulse();
      @(negedge apb_clk);
      @(negedge core_clk);
      apb_rst_n = 1'b0;
      core_rst_n = 1'b0;
      close_ports();
      fork
        begin
          #(APB_RESET_CYCLES * APB_PERIOD_NS * 1ns);
          apb_rst_n = 1'b1;
        end
        begin
          repeat (4) @(posedge core_clk);
          model::core_reset();
          model::table_stale = 1;
          core_reset_release(core_reset_cycles);
        end
      join
    endtask

    static task automatic apb_write(logic [11:0] address, logic [31:0] data);
      logic [31:0] unused;
      bit          error;
      bit          aborted;
      apb.transfer(1, address, data, unused, error, aborted);
      if (error || aborted) begin
        fail($sformatf("APB write %03h = %08h ended with error %0d, aborted %0d", address, data, error, aborted));
      end
    endtask

    static task automatic apb_read(logic [11:0] address, output logic [31:0] data);
      bit error;
      bit aborted;
      apb.transfer(0, address, 32'd0, data, error, aborted);
      if (error || aborted) begin
        fail($sformatf("APB read %03h ended with error %0d, aborted %0d", address, error, aborted));
      end
    endtask

    static task automatic apb_expect(logic [11:0] address, logic [31:0] expected, string what);
      logic [31:0] data;
      apb_read(address, data);
      if (data !== expected) begin
        fail($sformatf("%s reads %08h, expected %08h", what, data, expected));
      end
    endtask

    static task automatic apb_expect_error(bit write, logic [11:0] address, string what);
      logic [31:0] data;
      bit          error;
      bit          aborted;
      apb.transfer(write, address, 32'hFFFF_FFFF, data, error, aborted);
      if (!error || aborted || data !== 32'd0) begin
        fail($sformatf("%s: error %0d, aborted %0d, data %08h; expected PSLVERR with data 0", what, error, aborted,
                       data));
      end
    endtask

    static task automatic status_wait(int bit_index, bit value, int limit, string what);
      logic [31:0] status;
      int          polls;
      polls = 0;
      do begin
        apb_read(REG_STATUS, status);
        polls++;
        if (polls > limit) begin
          fail($sformatf("%s: STATUS %08h after %0d polls", what, status, polls));
          return;
        end
      end while (status[bit_index] !== value);
    endtask

    // ==========================================================================
    // Board contents and setup
    // ==========================================================================



    static function automatic void preload_stream(logic [27:0] frame_number, stream_t stream, int cls,
                                                  bit with_slot = 1);
      preload_t entry;
      entry.frame_number = frame_number;
      entry.stream = stream;
      entry.cls = cls;
      entry.slot = with_slot ? preload_next : 0;
      if (with_slot) begin
        preload_next += PRELOAD_STRIDE;
      end
      preloads.push_back(entry);
    endfunction

    static function automatic void preload(logic [27:0] frame_number, frame_t value);
      int cls;
      cls = choose_class(value);
      preload_stream(frame_number, pack(value, cls), cls, cls != 0);
    endfunction

    static function automatic void apply_preloads();
      foreach (preloads[i]) begin
        model::board_store_stream(preloads[i].frame_number, preloads[i].stream, preloads[i].cls, preloads[i].slot);
      end
    endfunction

    // Bases, index-table clear, preloaded frames, then ENABLE
    static task automatic setup(int limit = SLOT_MAX, bit check_registers = 0);
      logic [31:0] value;
      logic [28:0] index_base_value;
      logic [28:0] store_base_value;
      int          polls;
      bit          clear_seen_busy;

      // The bridge may still answer PSLVERR just after a core reset ends
      apb_wait(4);

      apb_read(REG_ID, value);
      if (value !== ID_VALUE) begin
        fail($sformatf("ID reads %08h, expected %08h", value, ID_VALUE));
      end
      lanes = int'(value - 32'h4346_4300);
      if (lanes != 4 && lanes != 8) begin
        fail($sformatf("ID reports %0d lanes", lanes));
        lanes = 8;
      end
      if (check_registers) begin
        register_checks();
      end

      // Bases
      index_base_value = 29'h010_0000 + 29'($urandom_range(0, 32'h0EF_FFFF));
      store_base_value = 29'h1000_0000 + 29'($urandom_range(0, 32'h0FF_FFFF));
      apb_write(REG_INDEX_BASE, 32'(index_base_value));
      apb_write(REG_STORE_BASE, 32'(store_base_value));
      model::index_base = index_base_value;
      model::store_base = store_base_value;
      apb_write(REG_CLEAR_BEATS, CLEAR_BEATS_USED);
      if (limit != SLOT_MAX) begin
        apb_write(REG_SLOT_LIMIT, limit);
      end
      model::slot_limit = limit;

      // Index-table clear
      model::clear_start(CLEAR_BEATS_USED);
      apb_write(REG_CTRL, 32'h2);
      clear_seen_busy = 0;
      polls = 0;
      do begin
        apb_read(REG_STATUS, value);
        if (value[CLEAR_BUSY]) begin
          clear_seen_busy = 1;
        end
        polls++;
      end while (value[CLEAR_BUSY] !== 1'b0 && polls < 400);
      if (!clear_seen_busy) begin
        fail("STATUS.CLEAR_BUSY never read 1 during the index-table clear");
      end
      if (model::clear_seen != CLEAR_BEATS_USED) begin
        fail($sformatf("clear wrote %0d beats before CLEAR_BUSY fell, CLEAR_BEATS is %0d", model::clear_seen,
                       CLEAR_BEATS_USED));
      end
      model::clear_running = 0;
      model::table_stale = 0;
      apb_expect(REG_CTRL, 32'h0, "CTRL after the clear");

      // Frames on the board, and a fresh view of them
      apply_preloads();
      model::core_reset();

      apb_read(REG_STATUS, value);
      busy_at_enable = value[INIT_BUSY];
      enable_ports();
    endtask

    // The core may use a raised limit before the write completes on the APB side
    static task automatic set_slot_limit(int limit);
      if (limit > model::slot_limit) begin
        model::slot_limit = limit;
      end
      apb_write(REG_SLOT_LIMIT, limit);
      model::slot_limit = limit;
    endtask

    // Bases as before and ENABLE, with no index-table clear
    static task automatic quick_enable();
      logic [31:0] value;
      apb_wait(4);
      apb_write(REG_INDEX_BASE, 32'(model::index_base));
      apb_write(REG_STORE_BASE, 32'(model::store_base));
      apb_read(REG_STATUS, value);
      busy_at_enable = value[INIT_BUSY];
      enable_ports();
    endtask

    static task automatic enable_ports();
      host0.closed = 0;
      host1.closed = 0;
      apb_write(REG_CTRL, 32'h1);
      status_wait(READY, 1, 400, "host ports never opened after ENABLE");
    endtask

    // Reset values, field widths, read-only registers and unmapped offsets
    static task automatic register_checks();
      status_wait(INIT_BUSY, 0, 400, "STATUS.INIT_BUSY never fell after reset");
      apb_expect(REG_CTRL, 32'h0, "CTRL reset value");
      apb_expect(REG_INDEX_BASE, 32'h0, "INDEX_BASE reset value");
      apb_expect(REG_STORE_BASE, 32'h0, "STORE_BASE reset value");
      apb_expect(REG_SLOT_LIMIT, 32'h3FFFF, "SLOT_LIMIT reset value");
      apb_expect(REG_NEXT_SLOT, 32'h1, "NEXT_SLOT reset value");
      apb_expect(REG_CLEAR_BEATS, CLEAR_RESET, "CLEAR_BEATS reset value");

      apb_write(REG_INDEX_BASE, 32'hFFFF_FFFF);
      apb_expect(REG_INDEX_BASE, 32'h1FFF_FFFF, "INDEX_BASE width");
      apb_write(REG_STORE_BASE, 32'hFFFF_FFFF);
      apb_expect(REG_STORE_BASE, 32'h1FFF_FFFF, "STORE_BASE width");
      apb_write(REG_SLOT_LIMIT, 32'hFFFF_FFFF);
      apb_expect(REG_SLOT_LIMIT, 32'h3FFFF, "SLOT_LIMIT width");
      apb_write(REG_SLOT_LIMIT, 32'h0001_2345);
      apb_expect(REG_SLOT_LIMIT, 32'h0001_2345, "SLOT_LIMIT");
      apb_write(REG_SLOT_LIMIT, 32'h3FFFF);
      apb_write(REG_CLEAR_BEATS, 32'hFFFF_FFFF);
      apb_expect(REG_CLEAR_BEATS, 32'h3FF_FFFF, "CLEAR_BEATS width");
      apb_write(REG_INDEX_BASE, 32'h0555_AAAA);
      apb_expect(REG_INDEX_BASE, 32'h0555_AAAA, "INDEX_BASE");

      apb_write(REG_ID, 32'h0);
      apb_expect(REG_ID, ID_VALUE, "ID after a write");
      apb_write(REG_NEXT_SLOT, 32'h55);
      apb_expect(REG_NEXT_SLOT, 32'h1, "NEXT_SLOT after a write");
      apb_write(REG_STATUS, 32'hF);
      apb_expect(REG_STATUS, 32'h0, "STATUS with the ports closed");

      apb_expect_error(0, 12'h020, "read of unmapped offset 020");
      apb_expect_error(1, 12'h020, "write of unmapped offset 020");
      apb_expect_error(0, 12'h7FC, "read of unmapped offset 7FC");
      apb_expect_error(0, 12'hFFC, "read of unmapped offset FFC");
      apb_expect_error(1, 12'h100, "write of unmapped offset 100");
      apb_expect(REG_ID, ID_VALUE, "ID after errors");
    endtask

    // ==========================================================================
    // Host traffic helpers
    // ==========================================================================

    static function automatic void send(int port, bit write, logic [27:0] frame_number, int word,
                                 logic [255:0] data = '0, logic [31:0] enables = '1, bit checked = 1, int gap = 0);
      if (port == 0) begin
        host0.send(write, frame_number, word, data, enables, checked, gap);
      end else begin
        host1.send(write, frame_number, word, data, enables, checked, gap);
      end
    endfunction

    static function automatic void read(int port, logic [27:0] frame_number, int word, int gap = 0);
      send(port, 0, frame_number, word, '0, '0, 1, gap);
    endfunction

    static function automatic void write(int port, logic [27:0] frame_number, int word, logic [255:0] data,
                                  logic [31:0] enables = '1, int gap = 0);
      send(port, 1, frame_number, word, data, enables, 1, gap);
    endfunction

    static function automatic void write_frame(int port, logic [27:0] frame_number, frame_t value);
      for (int w = 0; w < 4; w++) begin
        write(port, frame_number, w, value[256*w +: 256]);
      end
    endfunction

    static function automatic void read_frame(int port, logic [27:0] frame_number);
      for (int w = 0; w < 4; w++) begin
        read(port, frame_number, w);
      end
    endfunction

    static function automatic int queued(int port);
      return (port == 0) ? host0.send_q.size() : host1.send_q.size();
    endfunction

    static function automatic int outstanding();
      return host0.outstanding() + host1.outstanding();
    endfunction

    // Requests taken and not yet answered
    static function automatic int in_flight(int port);
      return (port == 0) ? host0.accepted_count - host0.answered_count
                         : host1.accepted_count - host1.answered_count;
    endfunction

    static function automatic void log_edges(bit on);
      host0.logging = on;
      host1.logging = on;
      if (on) begin
        host0.taken_at.delete();
        host0.answered_at.delete();
        host1.taken_at.delete();
        host1.answered_at.delete();
      end
    endfunction

    static function automatic void set_rsp_ready(int port, int percent);
      if (port == 0) begin
        host0.ready_percent = percent;
      end else begin
        host1.ready_percent = percent;
      end
    endfunction

    static task automatic drain(string what, int limit = 40000);
      int waited;
      waited = 0;
      while (outstanding() > 0) begin
        @(posedge core_clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: port 0 has %0d and port 1 %0d requests unanswered after %0d cycles", what,
                         host0.outstanding(), host1.outstanding(), limit));
          end_run();
        end
      end
    endtask

    // Wait until the board write channel has been quiet for a while
    static task automatic settle_board(int quiet = 200, int limit = 40000);
      int waited;
      waited = 0;
      while (board.cycle - board.last_write_cycle < quiet || board.write_held) begin
        @(posedge core_clk);
        waited++;
        if (waited > limit) begin
          fail("board write channel never went quiet");
          return;
        end
      end
    endtask

    static function automatic logic [255:0] write_data(logic [27:0] frame_number);
      frame_t       value;
      logic [255:0] data;
      value = model::frame_value(frame_number);
      case ($urandom_range(0, 6))
        0: data = '0;
        1: data = near_word(value[63:0], 1);
        2: data = near_word(value[63:0], 2);
        3: data = near_word(value[63:0], 4);
        4: data = {random_wide(), random_wide(), random_wide(), random_wide()};
        default: begin
          data = {random_wide(), random_wide(), random_wide(), random_wide()};
          for (int lane = 0; lane < 4; lane++) begin
            if ($urandom_range(0, 1) == 1) begin
              data[64*lane +: 64] = '0;
            end
          end
        end
      endcase
      return data;
    endfunction

    static function automatic logic [31:0] random_enables();
      case ($urandom_range(0, 6))
        0: return '0;
        1: return 32'h1 << $urandom_range(0, 31);
        2: return 32'hFF << (8 * $urandom_range(0, 3));
        3: return $urandom();
        4: return ~(32'h1 << $urandom_range(0, 31));
        5: return 32'h0000_FFFF;
        default: return 32'hFFFF_0000;
      endcase
    endfunction

    // Four misses on zero frames push every older frame of a set out under
    // PLRU. Tags 20 to 31 rotate per set, so a filler is never still cached.
    static function automatic logic [27:0] filler(int bank, int set);
      int index;
      index = 4 * set + bank;
      if (!filler_next.exists(index)) begin
        filler_next[index] = 0;
      end
      filler_next[index] = (filler_next[index] + 1) % 12;
      return frame_at(FILLER_TAG + filler_next[index], set, bank);
    endfunction

    static task automatic push_out(int bank, int set, int port = 0, int count = 4);
      for (int t = 0; t < count; t++) begin
        read(port, filler(bank, set), t % 4);
      end
    endtask

    // Random traffic over a pool, never on one frame from both ports at once

    static task automatic random_traffic(int port, int count, int read_percent, int partial_percent, int max_gap);
      logic [27:0] frame_number;
      int          tries;
      int          kind;
      int          gap;
      for (int i = 0; i < count && !traffic_stop; i++) begin
        while (queued(port) >= 3 && !traffic_stop) begin
          @(posedge core_clk);
        end
        if (traffic_stop) begin
          break;
        end
        tries = 0;
        do begin
          frame_number = pool[$urandom_range(0, pool.size() - 1)];
          tries++;
        end while (model::record_of(frame_number).users[1 - port] != 0 && tries < 20);
        if (model::record_of(frame_number).users[1 - port] != 0) begin
          @(posedge core_clk);
          continue;
        end
        kind = $urandom_range(0, 99);
        gap = ($urandom_range(0, 3) == 0) ? $urandom_range(0, max_gap) : 0;
        if (kind < read_percent) begin
          read(port, frame_number, $urandom_range(0, 3), gap);
        end else if (kind < read_percent + partial_percent) begin
          write(port, frame_number, $urandom_range(0, 3), write_data(frame_number), random_enables(), gap);
        end else begin
          write(port, frame_number, $urandom_range(0, 3), write_data(frame_number), '1, gap);
        end
      end
    endtask

    // Pool of frames over some sets of every bank, each set overfull. Tags
    // from 16 share index-cache rows with tags 0 to 3.
    static task automatic make_pool(int first_set, int sets, int tags, int preload_percent);
      logic [27:0] frame_number;
      pool.delete();
      for (int bank = 0; bank < 4; bank++) begin
        for (int set = first_set; set < first_set + sets; set++) begin
          for (int tag = 0; tag < tags; tag++) begin
            frame_number = frame_at((tag < 4) ? tag : 12 + tag, set, bank);
            pool.push_back(frame_number);
            if ($urandom_range(0, 99) < preload_percent) begin
              preload(frame_number, make_frame($urandom_range(0, 7)));
            end
          end

          // Rows shared with frames far up the index table, whose entries
          // lie outside the cleared part and are always preloaded
          for (int tag = 0; tag < 2; tag++) begin
            frame_number = frame_at(FAR_TAG[tag] | tag, set, bank);
            pool.push_back(frame_number);
            preload(frame_number, make_frame($urandom_range(0, 7)));
          end
        end
      end
    endtask

    static task automatic check_pool();
      foreach (pool[i]) begin
        read_frame(i % 2, pool[i]);
        if (i % 8 == 7) begin
          drain("pool read-back");
        end
      end
      drain("pool read-back");
    endtask

    static task automatic push_out_pool(int first_set, int sets);
      for (int bank = 0; bank < 4; bank++) begin
        for (int set = first_set; set < first_set + sets; set++) begin
          push_out(bank, set, (bank + set) % 2);
        end
      end
      drain("push-out");
      settle_board();
    endtask

    // Everything answered, every writeback complete, NEXT_SLOT and STATUS agree
    static task automatic final_checks();
      logic [31:0] value;
      drain("final drain");
      settle_board();
      if (model::waiting_writebacks.size() != 0) begin
        fail($sformatf("%0d index entries written without their frame beats", model::waiting_writebacks.size()));
      end
      apb_read(REG_NEXT_SLOT, value);
      if (value !== 32'(model::allocations + 1)) begin
        fail($sformatf("NEXT_SLOT reads %0d after %0d allocations", value, model::allocations));
      end
      foreach (model::slot_owner[slot]) begin
        if (slot < PRELOAD_SLOT && slot > model::allocations) begin
          fail($sformatf("slot %0d allocated beyond NEXT_SLOT", slot));
        end
      end
      apb_expect(REG_STATUS, 32'h1, "STATUS when idle");
    endtask

    // ==========================================================================
    // Either serial order for two requests that meet on one word
    // ==========================================================================


    static function automatic access_t access(bit write, logic [255:0] data = '0, logic [31:0] enables = '1);
      access_t value;
      value.write = write;
      value.data = data;
      value.enables = enables;
      return value;
    endfunction

    static task automatic same_cycle_pair(logic [27:0] frame_number, int word, access_t first, access_t second,
                                   bit same_word = 1);
      logic [255:0] old_word;
      logic [255:0] old_other;
      logic [255:0] got [2];
      logic [255:0] result_a [2];
      logic [255:0] result_b [2];
      logic [255:0] final_a;
      logic [255:0] final_b;
      logic [255:0] final_word;
      logic [255:0] check_word;
      bit           order_a;
      bit           order_b;
      int           other_word;

      drain("before a same-cycle pair");
      other_word = same_word ? word : (word + 1) % 4;
      old_word = model::read_word(frame_number, word);
      old_other = model::read_word(frame_number, other_word);
      send(0, first.write, frame_number, word, first.data, first.enables, 0);
      send(1, second.write, frame_number, other_word, second.data, second.enables, 0);
      drain("same-cycle pair");
      got[0] = host0.loose_data.pop_front();
      got[1] = host1.loose_data.pop_front();

      if (!same_word) begin
        result_a[0] = first.write ? '0 : old_word;
        result_a[1] = second.write ? '0 : old_other;
        if (got[0] !== result_a[0] || got[1] !== result_a[1]) begin
          fail($sformatf("pair to frame %07h words %0d and %0d read wrong data", frame_number, word, other_word));
        end
        if (first.write) begin
          void'(model::write_word(frame_number, word, first.data, first.enables));
        end
        if (second.write) begin
          void'(model::write_word(frame_number, other_word, second.data, second.enables));
        end
        mark_answered(frame_number);
        return;
      end

      // Port 0 first
      result_a[0] = first.write ? '0 : old_word;
      final_a = first.write ? merge_bytes(old_word, first.data, first.enables) : old_word;
      result_a[1] = second.write ? '0 : final_a;
      final_a = second.write ? merge_bytes(final_a, second.data, second.enables) : final_a;

      // Port 1 first
      result_b[1] = second.write ? '0 : old_word;
      final_b = second.write ? merge_bytes(old_word, second.data, second.enables) : old_word;
      result_b[0] = first.write ? '0 : final_b;
      final_b = first.write ? merge_bytes(final_b, first.data, first.enables) : final_b;

      order_a = got[0] === result_a[0] && got[1] === result_a[1];
      order_b = got[0] === result_b[0] && got[1] === result_b[1];
      if (!order_a && !order_b) begin
        fail($sformatf("pair to frame %07h word %0d fits neither serial order", frame_number, word));
        $display("  port 0 got %064h", got[0]);
        $display("  port 1 got %064h", got[1]);
        $display("  old word   %064h", old_word);
      end
      final_word = order_a ? final_a : final_b;

      // A read decides when both orders fit the responses but leave different words
      if (order_a && order_b && final_a !== final_b) begin
        send(0, 0, frame_number, word, '0, '0, 0);
        drain("pair resolution");
        check_word = host0.loose_data.pop_front();
        if (check_word !== final_a && check_word !== final_b) begin
          fail($sformatf("frame %07h word %0d after a pair of writes holds neither value", frame_number, word));
        end
        final_word = check_word;
      end
      void'(model::write_word(frame_number, word, final_word, '1));
      mark_answered(frame_number);
    endtask

    static function automatic void mark_answered(logic [27:0] frame_number);
      frame_record record;
      record = model::record_of(frame_number);
      model::write_answered(frame_number, record.version_first + record.versions.size() - 1, model::epoch);
    endfunction

    // ==========================================================================
    // Workload and figures
    // ==========================================================================

    static task automatic test_workload();
      logic [27:0] hot [4][4];
      logic [27:0] cold [8];
      logic [27:0] frame_number;
      int          lat_min;
      int          lat_max;
      int          interval;
      int          fill_latency;
      int          fill_cycles;
      int          fill_latency_max;
      int          fill_cycles_max;
      int          start_count [2];
      int          end_count [2];
      int          window;
      real         percent [2];
      real         workload_start_ns;
      real         workload_end_ns;
      int          bank;
      int          way;

      // Four frames in one set of every bank, two for each port
      for (int b = 0; b < 4; b++) begin
        for (int w = 0; w < 4; w++) begin
          hot[b][w] = frame_at(1 + w, 9, b);
          preload(hot[b][w], make_frame(1 + (b + w) % 7));
        end
      end
      for (int cls = 1; cls <= 7; cls++) begin
        cold[cls] = frame_at(1, 20 + cls, cls % 4);
        preload(cold[cls], make_frame(cls));
      end
      setup(SLOT_MAX, 1);

      // Warm every bank, then make every frame dirty
      for (int b = 0; b < 4; b++) begin
        for (int w = 0; w < 4; w++) begin
          read_frame(w / 2, hot[b][w]);
        end
      end
      drain("warm reads");
      for (int b = 0; b < 4; b++) begin
        for (int w = 0; w < 4; w++) begin
          write(w / 2, hot[b][w], w, write_data(hot[b][w]));
        end
      end
      drain("warm writes");
      core_wait(20);

      // Hit latency without contention
      lat_min = 1000;
      lat_max = 0;
      for (int b = 0; b < 4; b++) begin
        for (int port = 0; port < 2; port++) begin
          read(port, hot[b][2 * port], b);
          drain("latency read");
          core_wait(5);
          interval = (port == 0) ? host0.last_latency : host1.last_latency;
          lat_min = (interval < lat_min) ? interval : lat_min;
          lat_max = (interval > lat_max) ? interval : lat_max;
        end
      end
      if (lat_min != lat_max) begin
        fail($sformatf("hit latency varies between %0d and %0d cycles without contention", lat_min, lat_max));
      end
      $display("FIGURE hit_latency_cycles %0d", lat_max);

      // Fill figures, from the cycles of the writes at the SRAM macro pins,
      // which the SRAM models record (cfc_sram_writes), as these pins stand
      // in the RTL and in every netlist. The staged frame is the write of the
      // last board beat into the codec's fill staging SRAM itself, and the
      // fill latency runs from it to the first write of the fill into the
      // bank's data SRAMs. The fill cycles per frame run from the fill's
      // first data SRAM write to its last, both counted. Each read misses
      // alone on a frame of a fresh set, so every data SRAM write before its
      // response belongs to the fill, which writes all 16 words of the frame.
      fill_latency_max = 0;
      fill_cycles_max = 0;
      for (int cls = 1; cls <= 7; cls++) begin
        cfc_sram_writes::clear();
        read(0, cold[cls], 0);
        drain("fill read");
        if (cfc_sram_writes::stage_count != class_beats(cls) || cfc_sram_writes::data_count != 16
            || cfc_sram_writes::stage_last >= cfc_sram_writes::data_first) begin
          fail($sformatf("fill of a class %0d frame: %0d fill staging writes, %0d data SRAM writes of 64 bits, %s",
                         cls, cfc_sram_writes::stage_count, cfc_sram_writes::data_count,
                         "expected one for each board beat, 16, and the data writes after the staging"));
          continue;
        end
        fill_latency = int'(cfc_sram_writes::data_first - cfc_sram_writes::stage_last);
        fill_cycles = int'(cfc_sram_writes::data_last - cfc_sram_writes::data_first) + 1;
        $display("fill of a class %0d frame: first data SRAM write %0d cycles after the staged frame, %s %0d cycles",
                 cls, fill_latency, "data SRAM writes over", fill_cycles);
        fill_latency_max = (fill_latency > fill_latency_max) ? fill_latency : fill_latency_max;
        fill_cycles_max = (fill_cycles > fill_cycles_max) ? fill_cycles : fill_cycles_max;
        core_wait(5);
      end
      $display("FIGURE fill_latency_cycles %0d", fill_latency_max);
      $display("FIGURE fill_cycles_per_frame %0d", fill_cycles_max);
      if (fill_latency_max > FILL_LATENCY_MAX) begin
        fail($sformatf("fill_latency_cycles %0d, over the %0d cycles of the Specification, section 2",
                       fill_latency_max, FILL_LATENCY_MAX));
      end
      if (fill_cycles_max > 16 / lanes) begin
        fail($sformatf("fill_cycles_per_frame %0d, over 16/LANES = %0d of the Specification, section 2",
                       fill_cycles_max, 16 / lanes));
      end

      // Sustained hits, one request a cycle on each port, the ports two banks apart
      workload_start_ns = $realtime;
      $display("FIGURE workload_start_ns %0.1f", workload_start_ns);
      for (int i = 0; i < 3000; i++) begin
        for (int port = 0; port < 2; port++) begin
          bank = (i + 2 * port) % 4;
          way = 2 * port + $urandom_range(0, 1);
          frame_number = hot[bank][way];
          if ($urandom_range(0, 1) == 1) begin
            read(port, frame_number, $urandom_range(0, 3));
          end else begin
            write(port, frame_number, $urandom_range(0, 3), {random64(), random64(), random64(), random64()});
          end
        end
      end
      core_wait(200);
      window = 2000;
      start_count[0] = host0.answered_count;
      start_count[1] = host1.answered_count;
      core_wait(window);
      end_count[0] = host0.answered_count;
      end_count[1] = host1.answered_count;
      for (int port = 0; port < 2; port++) begin
        percent[port] = 100.0 * real'(end_count[port] - start_count[port]) / real'(window);
        $display("port %0d: %0d responses in %0d cycles", port, end_count[port] - start_count[port], window);
      end
      drain("sustained hits");
      workload_end_ns = $realtime;
      $display("FIGURE hit_throughput_pct %0.1f", (percent[0] < percent[1]) ? percent[0] : percent[1]);
      $display("FIGURE workload_end_ns %0.1f", workload_end_ns);

      // Idle with clocks running
      core_wait(10);
      $display("FIGURE idle_start_ns %0.1f", $realtime);
      core_wait(2000);
      $display("FIGURE idle_end_ns %0.1f", $realtime);

      for (int b = 0; b < 4; b++) begin
        read_frame(b % 2, hot[b][2 * (b % 2)]);
      end
      final_checks();
    endtask

    // ==========================================================================
    // Every class, R1 bitmaps, partial writes and writebacks
    // ==========================================================================

    static task automatic test_classes();
      logic [27:0] list [$];
      frame_t      value;
      frame_t      target;
      stream_t     stream;
      logic [15:0] maps [4] = '{16'h00FF, 16'hFF00, 16'h03FC, 16'h7F80};
      logic [15:0] map;
      int          cls;
      int          count;
      int          expected_class;
      int          position;

      // Frame i sits in bank i % 4, set 1 + i / 16, tag 1 + (i / 4) % 4
      count = 0;
      for (int c = 0; c <= 7; c++) begin
        for (int k = 0; k < 3; k++) begin
          list.push_back(frame_at(1 + (count / 4) % 4, 1 + count / 16, count % 4));
          if (c == 0 && k == 1) begin
            preload_stream(list[count], '0, 0, 1);
          end else begin
            preload(list[count], make_frame(c));
          end
          count++;
        end
      end

      // R1 maps at 8 to 11 nonzero words, with the compressor's expected class
      foreach (maps[m]) begin
        for (int n = 8; n <= 11; n++) begin
          map = maps[m];
          position = 0;
          while ($countones(map) < n) begin
            map[(m % 2 == 0) ? 15 - position : position] = 1'b1;
            position++;
          end
          value = frame_from_map(map);
          expected_class = (map[7:0] != 0 && $countones(map[7:0]) >= 3 && $countones(map[7:0]) <= 7) ? 6 : 7;
          if (choose_class(value) != expected_class) begin
            fail($sformatf("reference chose class %0d for map %04h", choose_class(value), map));
          end
          list.push_back(frame_at(1 + (count / 4) % 4, 1 + count / 16, count % 4));
          preload(list[count], value);
          count++;
        end
      end

      // Nonzero delta 0, which the reader must still add
      for (int c = 1; c <= 3; c++) begin
        value = make_frame(c);
        stream = pack(value, c);
        stream[64 +: 8] = 8'h05;
        list.push_back(frame_at(1 + (count / 4) % 4, 1 + count / 16, count % 4));
        preload_stream(list[count], stream, c);
        count++;
      end
      setup();
      $display("LANES %0d from the ID register, %0d frames of classes 0 to 7", lanes, count);

      // Fills of every class
      foreach (list[i]) begin
        read_frame(i % 2, list[i]);
      end
      drain("class reads");

      // Partial writes on hits, then a read of the word
      foreach (list[i]) begin
        position = $urandom_range(0, 3);
        write(i % 2, list[i], position, write_data(list[i]), random_enables());
        write(i % 2, list[i], (position + 1) % 4, write_data(list[i]), '0);
        read(i % 2, list[i], position);
      end
      drain("partial writes");

      // New contents of every class, then all pushed out
      foreach (list[i]) begin
        cls = (i + 3) % 8;
        if (i % 11 == 5) begin
          target = frame_from_map(maps[i % 4]);
        end else begin
          target = make_frame(cls);
        end
        write_frame(i % 2, list[i], target);
        if (i % 3 == 0) begin
          write(i % 2, list[i], i % 4, write_data(list[i]), random_enables());
        end
      end
      drain("class writes");
      for (int set = 1; set <= 1 + (count - 1) / 16; set++) begin
        for (int bank = 0; bank < 4; bank++) begin
          push_out(bank, set, bank % 2);
        end
      end
      drain("push-out");
      settle_board();
      for (int c = 0; c <= 7; c++) begin
        if (model::writebacks_by_class[c] == 0) begin
          fail($sformatf("no writeback of class %0d was seen", c));
        end
      end

      // Misses with partial writes, then every frame read back from the board
      foreach (list[i]) begin
        if (i % 5 == 0) begin
          write(i % 2, list[i], i % 4, write_data(list[i]), random_enables());
        end
        read_frame(i % 2, list[i]);
      end
      drain("read-back");
      final_checks();
    endtask

    // ==========================================================================
    // Random traffic with backpressure on every side
    // ==========================================================================

    // Misses on every bank at once, first with slow board reads so that
    // misses queue for fill buffers and the read channel, then with fast
    // ones so that staged frames follow each other closely
    static task automatic miss_storm(int first_set);
      board.latency_min = 30;
      board.latency_max = 60;
      for (int round = 0; round < 4; round++) begin
        if (round == 2) begin
          drain("slow miss storm");
          board.latency_min = 1;
          board.latency_max = 1;
        end
        for (int bank = 0; bank < 4; bank++) begin
          for (int port = 0; port < 2; port++) begin
            read(port, frame_at(8 + port + 2 * round, first_set + bank, bank), bank);
          end
        end
      end
      drain("miss storm");
      board.latency_min = 1;
      board.latency_max = 1;
    endtask

    // Both ports burst to one bank while its misses wait on slow board
    // reads, so its queue fills and the crossbar's credits run out and come
    // back. In a long stall with a free slot on each port, each port holds
    // one request at its head and the bank exactly its credits' worth.
    static task automatic credit_burst(int bank);
      logic [27:0] hot [2][2];
      int          sent [2];
      int          taken [2];
      int          moved;
      int          moved_before;
      int          held;
      int          quiet;
      int          stalls;
      bit          done;

      for (int port = 0; port < 2; port++) begin
        taken[port] = (port == 0) ? host0.accepted_count : host1.accepted_count;
        sent[port] = 0;
        for (int way = 0; way < 2; way++) begin
          hot[port][way] = frame_at(1 + 2 * port + way, 21, bank);
        end
      end
      // Every tenth request misses, with slow board reads
      board.latency_min = 200;
      board.latency_max = 200;
      for (int i = 0; i < 40; i++) begin
        for (int port = 0; port < 2; port++) begin
          if (i % 10 == 5) begin
            read(port, frame_at(1 + 2 * (i / 10) + port, 20, bank), i % 4);
          end else if ($urandom_range(0, 1) == 1) begin
            read(port, hot[port][$urandom_range(0, 1)], $urandom_range(0, 3));
          end else begin
            write(port, hot[port][$urandom_range(0, 1)], $urandom_range(0, 3), nonzero_word());
          end
          sent[port]++;
        end
      end

      // Stalls of 40 cycles with no take and no response
      done = 0;
      stalls = 0;
      quiet = 0;
      moved_before = -1;
      fork
        begin
          drain("credit burst");
          done = 1;
        end
        while (!done) begin
          @(negedge core_clk);
          moved = host0.accepted_count + host0.answered_count + host1.accepted_count + host1.answered_count;
          quiet = (moved == moved_before) ? quiet + 1 : 0;
          moved_before = moved;
          held = in_flight(0) + in_flight(1);
          if (quiet == 40 && queued(0) > 0 && queued(1) > 0 && in_flight(0) < PORT_SLOTS
              && in_flight(1) < PORT_SLOTS) begin
            stalls++;
            if (held != BANK_CREDITS + 2) begin
              fail($sformatf("credit burst: %0d requests held in a stall of bank %0d, expected %0d", held, bank,
                             BANK_CREDITS + 2));
            end
          end
        end
      join
      board.latency_min = 1;
      board.latency_max = 1;

      // Every request taken once
      if (stalls == 0) begin
        fail($sformatf("credit burst: bank %0d never ran out of credits", bank));
      end
      for (int port = 0; port < 2; port++) begin
        if (((port == 0) ? host0.accepted_count : host1.accepted_count) - taken[port] != sent[port]) begin
          fail($sformatf("credit burst: port %0d took %0d requests, %0d were sent", port,
                         ((port == 0) ? host0.accepted_count : host1.accepted_count) - taken[port], sent[port]));
        end
      end
      $display("credit burst: %0d stalls of bank %0d with its queue full", stalls, bank);
    endtask

    static task automatic test_random();
      int count;
      make_pool(5, 2, 7, 60);
      for (int bank = 0; bank < 4; bank++) begin
        for (int tag = 8; tag < 16; tag++) begin
          preload(frame_at(tag, 12 + bank, bank), make_frame((tag < 12) ? 1 + (tag + bank) % 7 : (tag < 14) ? 7 : 1));
        end
      end
      // Misses of the credit burst
      for (int tag = 1; tag <= 8; tag++) begin
        preload(frame_at(tag, 20, 1), make_frame(1 + tag % 7));
      end
      setup();

      // In the lighter run the controller raises ready only for a request or
      // write that is already offered, which the Integration Notes allow
      board.wait_for_valid = (stress == 0);
      miss_storm(12);
      credit_burst(1);
      count = 1200;
      case (stress)
        0: begin
          host0.ready_percent = 80;
          host1.ready_percent = 60;
          board.request_percent = 70;
          board.write_percent = 60;
          board.data_percent = 80;
          board.latency_min = 1;
          board.latency_max = 12;
        end
        default: begin
          host0.ready_percent = 30;
          host1.ready_percent = 50;
          board.request_percent = 25;
          board.write_percent = 20;
          board.data_percent = 40;
          board.latency_min = 4;
          board.latency_max = 60;
          count = 800;
        end
      endcase
      fork
        random_traffic(0, count, 45, 25, 4);
        random_traffic(1, count, 45, 25, 4);
      join
      drain("random traffic");
      host0.ready_percent = 100;
      host1.ready_percent = 100;
      push_out_pool(5, 2);
      check_pool();
      final_checks();
    endtask

    // ==========================================================================
    // Ordering, R2 and R4
    // ==========================================================================

    static task automatic test_order();
      logic [27:0] frame_number;
      logic [27:0] ways [4];
      logic [27:0] other;
      logic [255:0] data;
      access_t     kinds [7];
      int          order_count;
      int          reads_before;

      for (int bank = 0; bank < 4; bank++) begin
        for (int tag = 1; tag <= 5; tag++) begin
          preload(frame_at(tag, 25, bank), make_frame(7));
        end
      end
      setup();

      // Port 0 wins the first meeting at every bank after reset
      for (int bank = 0; bank < 4; bank++) begin
        send(0, 0, frame_at(2, 12, bank), 0);
        send(1, 0, frame_at(3, 12, bank), 0);
        drain("first meeting");
        if (host0.last_valid_cycle > host1.last_valid_cycle) begin
          fail($sformatf("bank %0d: port 1 won the first meeting after reset", bank));
        end
      end

      // Both ports on one word in one cycle, on a cached and on a missing frame
      kinds[0] = access(0);
      kinds[1] = access(1, {random64(), random64(), random64(), random64()});
      kinds[2] = access(1, {random64(), random64(), random64(), random64()}, 32'h0F0F_00FF);
      kinds[3] = access(1, '0, '0);
      kinds[4] = access(1, {random64(), random64(), random64(), random64()}, 32'hFFFF_0000);
      kinds[5] = access(0);
      kinds[6] = access(1, {4{64'h0102_0304_0506_0708}});
      order_count = 0;
      for (int a = 0; a < 7; a++) begin
        for (int b = 0; b < 7; b++) begin
          frame_number = frame_at(4 + (order_count % 3), 13 + order_count % 2, order_count % 4);
          if (order_count % 4 == 0) begin
            read(0, frame_number, 0);
          end
          kinds[1].data = {random64(), random64(), random64(), random64()};
          same_cycle_pair(frame_number, order_count % 4, kinds[a], kinds[b]);
          order_count++;
        end
      end
      for (int i = 0; i < 8; i++) begin
        same_cycle_pair(frame_at(4, 15, i % 4), i % 4, kinds[1 + i % 3], kinds[(i + 1) % 7], 0);
      end

      // A refetch finds its entry in the index cache while no other frame
      // has used the row
      for (int bank = 0; bank < 4; bank++) begin
        frame_number = frame_at(1 + bank % 3, 24, bank);
        read(0, frame_number, 0);
        drain("index cache fill");
        push_out(bank, 24, 0);
        drain("index cache eviction");
        board.count_address = model::index_beat(frame_number);
        board.address_reads = 0;
        read(1, frame_number, 1);
        drain("index cache reuse");
        if (board.address_reads != 0) begin
          fail($sformatf("refetch of frame %07h read the index table although its index-cache row was untouched",
                         frame_number));
        end
      end

      // Four frames fill a fresh set in order and a fifth misses, so the
      // first one is the victim under LRU and under a tree PLRU
      for (int bank = 0; bank < 4; bank++) begin
        for (int tag = 1; tag <= 5; tag++) begin
          read(0, frame_at(tag, 25, bank), 0);
          drain("replacement order fill");
        end
        reads_before = board.read_requests;
        for (int tag = 2; tag <= 4; tag++) begin
          read(1, frame_at(tag, 25, bank), 1);
        end
        drain("replacement order hits");
        if (board.read_requests != reads_before) begin
          fail($sformatf("bank %0d: a frame other than the least recently used one was replaced", bank));
        end
        read(1, frame_at(1, 25, bank), 2);
        drain("replacement order victim");
        if (board.read_requests == reads_before) begin
          fail($sformatf("bank %0d: the least recently used frame was still cached", bank));
        end
      end

      // R2 with back-to-back full writes to two ways of one tag row, then both evicted
      for (int bank = 0; bank < 4; bank++) begin
        for (int w = 0; w < 4; w++) begin
          ways[w] = frame_at(1 + w, 16 + bank, bank);
          read(0, ways[w], 0);
          drain("R2 fill");
        end
        write(0, ways[0], 0, {random64(), random64(), random64(), random64()});
        write(0, ways[1], 1, {random64(), random64(), random64(), random64()});
        write(1, ways[2], 2, {random64(), random64(), random64(), random64()});
        write(1, ways[3], 3, {random64(), random64(), random64(), random64()});
        drain("R2 writes");
        write(0, ways[1], 2, {random64(), random64(), random64(), random64()}, 32'h00FF_FF00);
        write(0, ways[0], 3, {random64(), random64(), random64(), random64()}, 32'hF000_000F);
        drain("R2 partial writes");
        push_out(bank, 16 + bank, bank % 2);
        drain("R2 push-out");
        settle_board();
        for (int w = 0; w < 4; w++) begin
          if (model::record_of(ways[w]).entry_slot == 0) begin
            fail($sformatf("R2: dirty frame %07h in way group %0d was never written back", ways[w], w));
          end
          read_frame(w % 2, ways[w]);
        end
        drain("R2 read-back");
      end

      // R4 with a miss, then writes to every way (one is the victim) and read hits behind it
      for (int bank = 0; bank < 4; bank++) begin
        for (int w = 0; w < 4; w++) begin
          ways[w] = frame_at(1 + w, 20 + bank, bank);
          write(0, ways[w], w, {random64(), random64(), random64(), random64()});
          drain("R4 fill");
        end
        other = frame_at(5, 20 + bank, bank);
        read(0, other, 1);
        for (int w = 0; w < 4; w++) begin
          data = {random64(), random64(), random64(), random64()};
          if (bank % 2 == 0) begin
            write(0, ways[w], (w + 1) % 4, data);
          end else begin
            write(0, ways[w], (w + 1) % 4, data, 32'h0000_FF0F);
          end
        end
        for (int w = 0; w < 4; w++) begin
          read(0, ways[w], (w + 1) % 4);
        end
        write(1, frame_at(6, 20 + bank, bank), 0, {random64(), random64(), random64(), random64()});
        drain("R4 burst");
        push_out(bank, 20 + bank, 1);
        drain("R4 push-out");
        for (int w = 0; w < 4; w++) begin
          read_frame(w % 2, ways[w]);
        end
        read_frame(0, other);
        drain("R4 read-back");
      end

      // Both ports on one bank in every cycle, then with rsp_ready held low
      for (int bank = 0; bank < 4; bank++) begin
        one_bank_meetings(bank, 48);
        slots_held(bank, bank % 2);
        slots_held(bank, 1 - bank % 2);
      end
      final_checks();
    endtask

    // Two dirty frames of set 26 for each port, so that reads and full
    // writes to them are plain hits
    static task automatic one_bank_frames(int bank, output logic [27:0] frames [2][2]);
      for (int port = 0; port < 2; port++) begin
        for (int way = 0; way < 2; way++) begin
          frames[port][way] = frame_at(1 + 2 * port + way, 26, bank);
          write_frame(port, frames[port][way], make_frame(1 + (2 * port + way + bank) % 7));
        end
      end
      drain("one-bank frames");
    endtask

    static function automatic void one_bank_request(int port, logic [27:0] frames [2][2]);
      if ($urandom_range(0, 1) == 1) begin
        read(port, frames[port][$urandom_range(0, 1)], $urandom_range(0, 3));
      end else begin
        write(port, frames[port][$urandom_range(0, 1)], $urandom_range(0, 3), nonzero_word());
      end
    endfunction

    // Both ports send to one bank in every cycle. A port takes its next
    // request at the edge at which its head is sent, so the takes at the
    // pins follow the winners, which the round-robin pointer alternates.
    static task automatic one_bank_meetings(int bank, int count);
      logic [27:0] frames [2][2];
      longint      taken [2][$];
      longint      answered [2][$];
      int          owner [longint];
      longint      last_cycle;
      int          previous;
      int          waiting;
      int          overlaps;

      one_bank_frames(bank, frames);
      log_edges(1);
      for (int i = 0; i < count; i++) begin
        one_bank_request(0, frames);
        one_bank_request(1, frames);
      end
      drain("both ports on one bank");
      log_edges(0);
      taken[0] = host0.taken_at;
      taken[1] = host1.taken_at;
      answered[0] = host0.answered_at;
      answered[1] = host1.answered_at;

      // Winners in edge order while both ports had requests waiting
      last_cycle = (taken[0][$] < taken[1][$]) ? taken[0][$] : taken[1][$];
      for (int port = 0; port < 2; port++) begin
        foreach (taken[port][i]) begin
          owner[taken[port][i]] = owner.exists(taken[port][i]) ? 2 : port;
        end
      end
      previous = -1;
      foreach (owner[cycle]) begin
        if (cycle <= last_cycle) begin
          if (owner[cycle] == 2 && previous != -1) begin
            fail($sformatf("bank %0d: both ports had a request taken at one edge while both waited", bank));
          end else if (owner[cycle] == previous) begin
            fail($sformatf("bank %0d: port %0d won twice in a row while port %0d waited", bank, previous,
                           1 - previous));
          end
          previous = owner[cycle];
        end
      end

      // Responses of each port while the other still waited on the bank
      for (int port = 0; port < 2; port++) begin
        overlaps = 0;
        foreach (answered[port][i]) begin
          waiting = 0;
          foreach (taken[1 - port][k]) begin
            waiting += (taken[1 - port][k] < answered[port][i]) ? 1 : 0;
          end
          foreach (answered[1 - port][k]) begin
            waiting -= (answered[1 - port][k] <= answered[port][i]) ? 1 : 0;
          end
          overlaps += (waiting > 0) ? 1 : 0;
        end
        if (overlaps < count / 2) begin
          fail($sformatf("bank %0d: only %0d of %0d responses of port %0d came while port %0d waited on the bank",
                         bank, overlaps, count, port, 1 - port));
        end
      end
    endtask

    // rsp_ready is held low on one port until its 8 slots are in use, while
    // the other port goes on to the same bank. When rsp_ready rises, the
    // slot freed by the first response takes the next request at that edge.
    static task automatic slots_held(int bank, int port);
      logic [27:0] frames [2][2];
      int          answered;
      int          waited;
      string       what;

      what = $sformatf("bank %0d, port %0d with rsp_ready low", bank, port);
      one_bank_frames(bank, frames);
      set_rsp_ready(port, 0);
      core_wait(1);
      answered = (port == 0) ? host0.answered_count : host1.answered_count;
      for (int i = 0; i < PORT_SLOTS + 4; i++) begin
        one_bank_request(port, frames);
      end
      for (int i = 0; i < 3 * PORT_SLOTS; i++) begin
        one_bank_request(1 - port, frames);
      end

      // The other port is served in full
      waited = 0;
      while ((queued(1 - port) > 0 || in_flight(1 - port) > 0) && waited < 1000) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 1000) begin
        fail($sformatf("%s: port %0d stopped with %0d requests left", what, 1 - port,
                       queued(1 - port) + in_flight(1 - port)));
      end
      core_wait(2 * HIT_LATENCY);

      // Exactly 8 taken, none answered, req_ready low
      if (in_flight(port) != PORT_SLOTS || queued(port) != 4) begin
        fail($sformatf("%s: %0d requests taken and %0d waiting, expected %0d and 4", what, in_flight(port),
                       queued(port), PORT_SLOTS));
      end
      if (((port == 0) ? host0.answered_count : host1.answered_count) != answered) begin
        fail($sformatf("%s: a response was taken", what));
      end
      for (int i = 0; i < 4; i++) begin
        @(posedge core_clk);
        if (((port == 0) ? host0_req_ready : host1_req_ready) !== 1'b0) begin
          fail($sformatf("%s: req_ready high with all %0d slots in use", what, PORT_SLOTS));
        end
      end

      // Release
      log_edges(1);
      set_rsp_ready(port, 100);
      drain(what);
      log_edges(0);
      if (port == 0 ? host0.taken_at[0] != host0.answered_at[0] : host1.taken_at[0] != host1.answered_at[0]) begin
        fail($sformatf("%s: the first response after rsp_ready rose freed no slot for the next request at its edge",
                       what));
      end
    endtask

    // ==========================================================================
    // Slot exhaustion (R10)
    // ==========================================================================

    static task automatic test_slots();
      logic [27:0] frame_number;
      logic [31:0] value;
      int          answered;

      setup(3);

      // Hits elsewhere keep flowing while the writeback waits
      for (int w = 0; w < 4; w++) begin
        read(1, frame_at(1 + w, 3, 1), 0);
      end

      // Four dirty frames in one set, then four zero frames push them out
      for (int tag = 0; tag < 4; tag++) begin
        write_frame(0, frame_at(tag, 2, 0), make_frame(1 + tag));
      end
      drain("slot fills");
      for (int tag = 4; tag < 8; tag++) begin
        read(0, frame_at(tag, 2, 0), 0);
      end
      core_wait(3000);
      status_wait(SLOT_WAIT, 1, 50, "STATUS.SLOT_WAIT never rose with SLOT_LIMIT 3");
      apb_expect(REG_NEXT_SLOT, 32'd4, "NEXT_SLOT while waiting");
      if (model::allocations != 3) begin
        fail($sformatf("%0d slots taken with SLOT_LIMIT 3", model::allocations));
      end
      answered = host1.answered_count;
      for (int i = 0; i < 16; i++) begin
        read(1, frame_at(1 + i % 4, 3, 1), i % 4);
      end
      core_wait(400);
      if (host1.answered_count - answered != 16) begin
        fail("hits in another bank stopped while a writeback waited for a slot");
      end

      // Raise the limit and see traffic resume
      set_slot_limit(5);
      drain("after SLOT_LIMIT was raised");
      settle_board();
      apb_expect(REG_STATUS, 32'h1, "STATUS after SLOT_LIMIT was raised");
      apb_expect(REG_NEXT_SLOT, 32'd5, "NEXT_SLOT after the wait");

      // Zero frames keep their slot, and a frame regains it later
      for (int tag = 0; tag < 4; tag++) begin
        frame_number = frame_at(tag, 2, 0);
        write_frame(0, frame_number, (tag % 2 == 0) ? frame_t'(0) : make_frame(4));
      end
      drain("slot rewrites");
      push_out(0, 2, 1);
      drain("slot push-out");
      settle_board();
      for (int tag = 0; tag < 4; tag++) begin
        read_frame(tag % 2, frame_at(tag, 2, 0));
      end
      drain("slot read-back");

      // With SLOT_LIMIT 0 the first allocation waits
      set_slot_limit(0);
      write_frame(0, frame_at(9, 4, 2), make_frame(7));
      drain("limit 0 write");
      push_out(2, 4, 0);
      core_wait(2000);
      status_wait(SLOT_WAIT, 1, 50, "STATUS.SLOT_WAIT never rose with SLOT_LIMIT 0");
      set_slot_limit(SLOT_MAX);
      drain("limit 0 resume");
      read_frame(1, frame_at(9, 4, 2));
      final_checks();
    endtask

    // ==========================================================================
    // Wakes after long idle periods
    // ==========================================================================

    static task automatic test_wake();
      logic [27:0] ways [4];
      logic [31:0] value;
      int          latency;

      setup();
      for (int w = 0; w < 4; w++) begin
        ways[w] = frame_at(1 + w, 7, 2);
        read_frame(0, ways[w]);
      end
      drain("wake warm");
      core_wait(20);
      read(0, ways[0], 1);
      drain("wake reference hit");
      latency = host0.last_latency;

      // Host request into an idle cache
      core_wait(1500);
      read(1, ways[1], 2);
      drain("wake: hit");
      if (host1.last_latency != latency) begin
        fail($sformatf("hit after idle took %0d cycles, %0d when busy", host1.last_latency, latency));
      end

      // A miss with a clean victim
      core_wait(1500);
      read(0, frame_at(6, 7, 2), 3);
      drain("wake: clean miss");

      // A dirty victim
      write(0, ways[2], 0, {random64(), random64(), random64(), random64()});
      write(0, ways[3], 0, {random64(), random64(), random64(), random64()});
      drain("wake: dirty");
      core_wait(1500);
      push_out(2, 7, 1);
      drain("wake: dirty victim");
      settle_board();

      // Board beats into idle units
      core_wait(1500);
      board.latency_min = 1500;
      board.latency_max = 1500;
      read(0, ways[2], 1);
      drain("wake: late board beats");
      board.latency_min = 1;
      board.latency_max = 1;

      // Writes held off the board for a long time
      write(1, ways[3], 3, {random64(), random64(), random64(), random64()});
      drain("wake: victim write");
      board.hold_writes = 1;
      push_out(2, 7, 0);
      core_wait(1500);
      board.hold_writes = 0;
      drain("wake: held writeback");
      settle_board();

      // APB access into an idle core
      core_wait(1500);
      apb_expect(REG_STATUS, 32'h1, "STATUS after idle");
      set_slot_limit(32'h2_0000);
      apb_expect(REG_SLOT_LIMIT, 32'h2_0000, "SLOT_LIMIT after idle");

      idle_port_hits();

      for (int w = 0; w < 4; w++) begin
        read_frame(w % 2, ways[w]);
      end
      final_checks();
    endtask

    // A single read or full write hit taken by an idle port, from each port
    // to each bank. Every root gate is shut when the request is taken, so
    // whatever the port records of it must be written at that edge without
    // the port's gated clock.
    static task automatic idle_port_hits();
      logic [27:0] frames [2][4];
      string       what;
      int          latency;

      // Dirty frames of set 3, two for each bank
      for (int bank = 0; bank < 4; bank++) begin
        for (int port = 0; port < 2; port++) begin
          frames[port][bank] = frame_at(1 + port, 3, bank);
          write_frame(port, frames[port][bank], make_frame(1 + (2 * bank + port) % 7));
        end
      end
      drain("idle-port frames");
      settle_board();

      for (int bank = 0; bank < 4; bank++) begin
        for (int port = 0; port < 2; port++) begin
          for (int kind = 0; kind < 2; kind++) begin
            core_wait(IDLE_CYCLES);
            if (kind == 1) begin
              what = $sformatf("idle port %0d, write hit to bank %0d", port, bank);
              write(port, frames[port][bank], (bank + 1) % 4, nonzero_word());
            end else begin
              what = $sformatf("idle port %0d, read hit to bank %0d", port, bank);
              read(port, frames[port][bank], bank);
            end
            drain(what, 4 * HIT_LATENCY);
            latency = (port == 0) ? host0.last_latency : host1.last_latency;
            if (latency != HIT_LATENCY) begin
              fail($sformatf("%s answered after %0d cycles, expected %0d", what, latency, HIT_LATENCY));
            end
          end
        end
      end

      for (int bank = 0; bank < 4; bank++) begin
        for (int port = 0; port < 2; port++) begin
          read_frame(1 - port, frames[port][bank]);
        end
      end
      drain("idle-port read-back");
    endtask

    // ==========================================================================
    // Core reset alone, R3, and the core reset in every APB cycle
    // ==========================================================================

    static task automatic test_core_reset();
      logic [31:0] value;
      logic [31:0] index_value;
      logic [27:0] first_frame [2];
      bit          error;
      bit          aborted;
      int          length;
      int          wait_cycles;
      int          done;
      int          writes_before;
      longint      beats_before;
      string       event_name;

      make_pool(5, 1, 6, 50);
      setup();
      reset_pins_armed = 1;
      host0.ready_percent = 70;
      board.request_percent = 60;
      board.write_percent = 60;
      board.latency_max = 8;

      // Mid-traffic reset, each time with a read queued for the first open cycle
      for (int round = 0; round < 2; round++) begin
        traffic_stop = 0;
        fork
          random_traffic(0, 100000, 40, 20, 2);
          random_traffic(1, 100000, 40, 20, 2);
          begin
            core_wait($urandom_range(400, 1200));
            traffic_stop = 1;
          end
        join
        core_reset_assert();
        host0.drop_queue();
        host1.drop_queue();
        first_frame[0] = pool[$urandom_range(0, pool.size() - 1)];
        first_frame[1] = pool[$urandom_range(0, pool.size() - 1)];
        read(0, first_frame[0], 0);
        read(1, first_frame[1], 1);
        core_reset_release(core_reset_cycles);

        if (round == 0) begin
          // For R3 there is no clear this time, so ENABLE lands inside the
          // walks and the queued reads meet the first open cycle. The old index
          // table stays in force without a clear, so this round only reads.
          quick_enable();
          drain("first reads after the core reset");
          first_taken_checks();
          if (!busy_at_enable) begin
            fail("R3 not reached: the walks had ended before ENABLE was written");
          end
          if (host0.first_ready - host0.release_cycle < INDEX_WALK_CYCLES) begin
            fail($sformatf("host ports opened %0d cycles after the core reset, before the index walk could end",
                           host0.first_ready - host0.release_cycle));
          end
          $display("ports opened %0d cycles after the core reset ended, ENABLE written during the walks",
                   host0.first_ready - host0.release_cycle);
          check_pool();
          core_reset_pulse();
          setup();
        end else begin
          setup();
          drain("first reads after the core reset");
          first_taken_checks();
          $display("ports opened %0d cycles after the core reset ended, after the index-table clear",
                   host0.first_ready - host0.release_cycle);
        end
        check_pool();
      end
      // Core resets while the codec holds work: once just after a frame beat
      // of a writeback is taken, once just after the last beat of a frame read
      host0.ready_percent = 100;
      board.request_percent = 100;
      board.write_percent = 100;
      board.latency_max = 1;
      for (int round = 0; round < 4; round++) begin
        writes_before = board.writes;
        beats_before = board.last_beat_cycle;
        traffic_stop = 0;
        fork
          random_traffic(0, 100000, 30, 30, 0);
          random_traffic(1, 100000, 30, 30, 0);
          begin
            core_wait(200);
            if (round % 2 == 0) begin
              writes_before = board.writes;
              wait (board.writes != writes_before && !model::in_index(board.last_write_address));
            end else begin
              beats_before = board.last_beat_cycle;
              wait (board.last_beat_cycle != beats_before && board.last_read_frame);
            end
            traffic_stop = 1;
            event_name = (round % 2 == 0) ? "a frame beat write" : "the last beat of a frame read";
            $display("core reset just after %s at %0.1f ns", event_name, $realtime);
            core_reset_assert();
          end
        join
        host0.drop_queue();
        host1.drop_queue();
        core_reset_release(core_reset_cycles);
        setup();
        check_pool();
      end
      held_transfer_resets();
      check_pool();
      final_checks();

      // Transfer length without resets
      apb_write(REG_INDEX_BASE, 32'h0ABC_DEF0);
      length = apb.last_length;
      $display("APB write takes %0d apb_clk cycles", length);

      // Core reset in every core cycle of the first four APB cycles of a read
      // and of a write, where the request is still crossing the bridge, then
      // in every later APB cycle of the transfer
      for (int offset = 0; offset <= 11 * (length + 2); offset += (offset < 44) ? 1 : 11) begin
        for (int kind = 0; kind < 2; kind++) begin
          apb_write(REG_INDEX_BASE, 32'h0ABC_DEF0);
          fork
            apb.transfer(kind == 1, kind == 1 ? REG_SLOT_LIMIT : REG_INDEX_BASE, 32'h155, value, error, aborted);
            begin
              wait (apb.transfer_cycle >= 0);
              core_wait(offset);
              core_reset_pulse();
            end
          join
          if (aborted) begin
            fail($sformatf("core reset %0d cycles into a transfer: transfer aborted", offset));
          end
          if (error && value !== 32'd0) begin
            fail($sformatf("core reset %0d cycles into a transfer: PSLVERR with data %08h", offset, value));
          end
          if (!error && kind == 0 && value !== 32'h0ABC_DEF0) begin
            fail($sformatf("core reset %0d cycles into a transfer: read completed with %08h", offset, value));
          end
          apb_wait(4);
          apb_expect(REG_SLOT_LIMIT, 32'h3FFFF, $sformatf("SLOT_LIMIT after a core reset %0d cycles into a transfer",
                                                         offset));
          apb_expect(REG_INDEX_BASE, 32'h0, $sformatf("INDEX_BASE after a core reset %0d cycles into a transfer",
                                                     offset));
        end
      end

      // Transfers started while the core is in reset, and one in its first cycle after
      core_reset_assert();
      apb_wait(4);
      apb_expect_error(0, REG_ID, "read started in core reset");
      apb_expect_error(1, REG_SLOT_LIMIT, "write started in core reset");
      wait_cycles = core_reset_cycles + 40;
      fork
        core_reset_release(wait_cycles);
        begin
          wait (core_rst_n === 1'b1);
          @(negedge apb_clk);
          apb.transfer(0, REG_ID, 32'd0, value, error, aborted, 1);
          if (aborted || (error && value !== 32'd0) || (!error && value !== ID_VALUE)) begin
            fail($sformatf("read in the first cycle after a core reset: error %0d, data %08h", error, value));
          end
        end
      join
      apb_expect(REG_ID, ID_VALUE, "ID after a core reset");
      apb_expect(REG_SLOT_LIMIT, 32'h3FFFF, "SLOT_LIMIT after a write in core reset");

      // The cache still works
      setup(SLOT_MAX, 1);
      check_pool();
      final_checks();

      clear_during_walks();
      check_pool();
      final_checks();
      reset_pins_armed = 0;
      reset_pin_checks();
    endtask

    // Core resets at the minimum length, each falling between two core_clk
    // edges while the board holds back a read request (even rounds) or a
    // write beat (odd rounds) amid traffic with misses and dirty victims
    static task automatic held_transfer_resets();
      int waited;
      bit held;
      int found;
      found = 0;
      for (int round = 0; round < HELD_RESETS; round++) begin
        host0.ready_percent = 100;
        board.request_percent = 15;
        board.write_percent = 15;
        board.latency_max = 8;
        traffic_stop = 0;
        fork
          random_traffic(0, 100000, 30, 30, 0);
          random_traffic(1, 100000, 30, 30, 0);
          begin
            core_wait(20);
            waited = 0;
            do begin
              @(posedge core_clk);
              waited++;
              held = (round % 2 == 0) ? board.request_held : board.write_held;
            end while (!held && waited < 5000);
            if (!held) begin
              fail($sformatf("reset round %0d: the board held no %s within %0d cycles", round,
                             (round % 2 == 0) ? "read request" : "write beat", waited));
            end
            found += held ? 1 : 0;
            traffic_stop = 1;
            core_reset_assert();
          end
        join
        host0.drop_queue();
        host1.drop_queue();
        core_reset_release(core_reset_cycles);
        board.request_percent = 100;
        board.write_percent = 100;
        board.latency_max = 1;
        setup();
      end
      $display("%0d core resets with a board read request or write beat held back, %0d found held", HELD_RESETS,
               found);
    endtask

    // Every pin that could offer or take a transfer is low at the fourth
    // edge of each core reset of the run
    static function automatic void reset_pin_checks();
      $display("core resets: %0d sampled at their fourth core_clk edge, %0d with a board read request and %0d %s",
               reset_pins_resets, reset_read_waiting, reset_write_waiting, "with a write beat offered at their first");
      for (int pin = 0; pin < RESET_PINS; pin++) begin
        if (reset_pins_high[pin] != 0) begin
          fail($sformatf("%s high at the fourth core_clk edge of %0d of %0d core resets", RESET_PIN_NAMES[pin],
                         reset_pins_high[pin], reset_pins_resets));
        end
      end
      if (reset_read_waiting == 0 || reset_write_waiting == 0) begin
        fail($sformatf("core resets met %0d board read requests and %0d write beats offered; each needs one at least",
                       reset_read_waiting, reset_write_waiting));
      end
    endfunction

    // Each port takes its waiting read at the first edge after the walks at
    // which its req_ready is high. The port is idle then, with its root gate
    // shut.
    static function automatic void first_taken_checks();
      longint ready_cycle;
      longint taken_cycle;
      longint opened;
      for (int port = 0; port < 2; port++) begin
        ready_cycle = (port == 0) ? host0.first_ready : host1.first_ready;
        taken_cycle = (port == 0) ? host0.first_taken : host1.first_taken;
        opened = ready_cycle - ((port == 0) ? host0.release_cycle : host1.release_cycle);
        if (taken_cycle != ready_cycle) begin
          fail($sformatf("port %0d took its first request after the core reset %0d cycles after req_ready rose",
                         port, taken_cycle - ready_cycle));
        end
        if (opened < INDEX_WALK_CYCLES) begin
          fail($sformatf("port %0d opened %0d cycles after the core reset, before the index walk could end", port,
                         opened));
        end
      end
    endfunction

    // CLEAR written while the walks after a core reset still run starts a new
    // walk of the whole index cache, so the ports open no earlier than 2048
    // cycles after the write began
    static task automatic clear_during_walks();
      logic [31:0] value;
      longint      write_cycle;
      int          opened;

      core_reset_pulse();
      apb_wait(4);
      apb_write(REG_INDEX_BASE, 32'(model::index_base));
      apb_write(REG_STORE_BASE, 32'(model::store_base));
      apb_write(REG_CLEAR_BEATS, CLEAR_BEATS_USED);
      core_wait(800);
      apb_read(REG_STATUS, value);
      if (!value[INIT_BUSY]) begin
        fail("clear during the walks not reached: STATUS.INIT_BUSY read 0 before CLEAR was written");
      end

      model::clear_start(CLEAR_BEATS_USED);
      host0.closed = 0;
      host1.closed = 0;
      write_cycle = host0.cycle;
      apb_write(REG_CTRL, 32'h3);
      apb_read(REG_STATUS, value);
      if (value[CLEAR_BUSY] !== 1'b1) begin
        fail($sformatf("STATUS reads %08h just after CLEAR was written during the walks", value));
      end
      status_wait(READY, 1, 400, "host ports never opened after CLEAR during the walks");
      core_wait(10);
      opened = int'(host0.first_ready - write_cycle);
      $display("ports opened %0d cycles after CLEAR was written during the walks", opened);
      if (host0.first_ready < 0 || opened < INDEX_WALK_CYCLES) begin
        fail($sformatf("ports opened %0d cycles after CLEAR during the walks, before a new index-cache walk ended",
                       opened));
      end
      if (model::clear_seen != CLEAR_BEATS_USED) begin
        fail($sformatf("clear during the walks wrote %0d beats, CLEAR_BEATS is %0d", model::clear_seen,
                       CLEAR_BEATS_USED));
      end
      model::clear_running = 0;
      model::table_stale = 0;

      // Frames on the board, and a fresh view of them
      apply_preloads();
      model::core_reset();
    endtask

    // ==========================================================================
    // APB reset alone in mid-traffic, and both resets together
    // ==========================================================================

    static task automatic test_apb_reset();
      logic [31:0] value;
      bit          error;
      bit          aborted;
      logic [31:0] first_value;
      bit          first_error;
      bit          first_aborted;
      int          length;
      int          done;

      make_pool(3, 1, 6, 50);
      setup();
      set_slot_limit(32'h3_0000);
      length = apb.last_length;

      // APB reset in every cycle of a transfer, host traffic running
      traffic_stop = 0;
      fork
        random_traffic(0, 100000, 40, 20, 2);
        random_traffic(1, 100000, 40, 20, 2);
        begin
          for (int k = 0; k <= length + 1; k++) begin
            for (int kind = 0; kind < 2; kind++) begin
              done = apb.transfers_done;
              fork
                begin
                  apb.transfer(kind == 1, REG_SLOT_LIMIT, 32'h3_0000, value, error, aborted);
                  if (!aborted && error) begin
                    fail($sformatf("APB reset at cycle %0d: transfer ended with PSLVERR", k));
                  end
                end
                begin
                  wait (apb.transfer_cycle >= k || apb.transfers_done != done);
                  apb_reset_pulse();

                  // First cycle after the reset
                  apb.transfer(0, REG_SLOT_LIMIT, 32'd0, first_value, first_error, first_aborted, 1);
                  if (first_aborted || first_error || first_value !== 32'h3_0000) begin
                    fail($sformatf("read in the first cycle after an APB reset at cycle %0d: error %0d, data %08h",
                                   k, first_error, first_value));
                  end
                end
              join
            end
          end
          traffic_stop = 1;
        end
      join
      drain("traffic under APB resets");
      check_pool();
      final_checks();

      // Both resets at their minimum together, in every cycle of a transfer
      for (int k = 0; k <= length + 1; k++) begin
        apb_write(REG_INDEX_BASE, 32'h0123_4567);
        fork
          apb.transfer(0, REG_INDEX_BASE, 32'd0, value, error, aborted);
          begin
            done = apb.transfers_done;
            wait (apb.transfer_cycle >= k || apb.transfers_done != done);
            both_resets_pulse();
          end
          begin
            wait (apb_rst_n === 1'b0);
            wait (apb_rst_n === 1'b1);
            apb.transfer(0, REG_INDEX_BASE, 32'd0, first_value, first_error, first_aborted, 1);
            if (first_aborted || !first_error || first_value !== 32'd0) begin
              fail($sformatf("both resets at cycle %0d: read started in core reset gave error %0d, data %08h", k,
                             first_error, first_value));
            end
          end
        join
        apb_wait(4);
        apb_expect(REG_INDEX_BASE, 32'h0, $sformatf("INDEX_BASE after both resets at cycle %0d", k));
      end
      setup();
      check_pool();
      final_checks();
    endtask

    // ==========================================================================
    // Counterexamples of the protocol models
    // ==========================================================================

    // Frames A and B of one case share a bank, a set and an index-cache row
    static function automatic logic [255:0] nonzero_word();
      return {random_wide(), random_wide(), random_wide(), random_wide()};
    endfunction

    static task automatic wait_accepted(int port, int count, string what);
      int waited;
      waited = 0;
      while (((port == 0) ? host0.accepted_count : host1.accepted_count) < count) begin
        @(posedge core_clk);
        waited++;
        if (waited > 20000) begin
          fail($sformatf("%s: request never accepted", what));
          return;
        end
      end
    endtask

    // The last request of port 0 must not be answered before the board took
    // a write after the given cycle
    static task automatic answer_after(longint release_cycle, string what);
      drain(what);
      if (host0.last_valid_cycle <= release_cycle) begin
        fail($sformatf("%s: answered %0d cycles before the held writes were released", what,
                       release_cycle - host0.last_valid_cycle + 1));
      end
    endtask

    // Next miss of a bank right behind the previous fill
    static task automatic case_back_to_back_misses(logic [27:0] frames [6], string what);
      foreach (frames[i]) begin
        read(0, frames[i], i % 4);
        drain(what);
      end
      foreach (frames[i]) begin
        read(0, frames[i] + 28'h80, (i + 1) % 4);
      end
      drain(what);
    endtask

    // A refetch waits for the writeback of its own frame
    static task automatic case_refetch_waits();
      logic [27:0] frame_a;
      longint      release_cycle;
      frame_a = frame_at(1, 3, 2);
      write(0, frame_a, 0, nonzero_word());
      drain("refetch write");
      board.hold_writes = 1;
      push_out(2, 3, 0);
      read(0, frame_a, 0);
      wait_accepted(0, host0.accepted_count + host0.send_q.size(), "refetch read");
      core_wait(50);
      release_cycle = board.cycle;
      board.hold_writes = 0;
      answer_after(release_cycle, "refetch of a frame whose writeback was held");
      read_frame(1, frame_a);
      drain("refetch read-back");
    endtask

    // The refetch waits for the index beat to be accepted, and its table read
    // comes in a later cycle than that acceptance
    static task automatic case_index_beat_held(int bank, int set, int tag, int delay, string what);
      logic [27:0] frame_a;
      logic [27:0] frame_b;
      longint      release_cycle;
      frame_a = frame_at(tag, set, bank);
      frame_b = frame_at(tag + 16, set, bank);
      write(0, frame_a, 1, nonzero_word());
      drain(what);
      for (int i = 0; i < 3; i++) begin
        read(0, filler(bank, set), i);
      end
      drain(what);
      board.hold_index = 1;
      board.latency_min = 20;
      board.latency_max = 20;
      read(0, frame_b, 0);
      drain(what);
      read(0, frame_a, 1);
      wait_accepted(0, host0.accepted_count + host0.send_q.size(), what);
      core_wait(delay);
      release_cycle = board.cycle;
      board.hold_index = 0;
      answer_after(release_cycle, what);
      board.latency_min = 1;
      board.latency_max = 1;
      read_frame(1, frame_a);
      read_frame(1, frame_b);
      drain(what);
    endtask

    // A class-0 writeback and the next writeback of the same frame
    static task automatic case_index_cache_order(int write_percent);
      logic [27:0] frame_a;
      logic [27:0] frame_b;
      frame_a = frame_at(3, 6, 1);
      frame_b = frame_at(19, 6, 1);
      board.write_percent = write_percent;
      write_frame(0, frame_a, '0);
      drain("index-cache order zero writes");
      for (int i = 0; i < 3; i++) begin
        read(0, filler(1, 6), i);
      end
      read(0, frame_b, 0);
      write(0, frame_a, 2, nonzero_word());
      drain("index-cache order rewrite");
      push_out(1, 6, 0);
      drain("index-cache order second eviction");
      settle_board();
      read_frame(1, frame_a);
      read_frame(1, frame_b);
      drain("index-cache order read-back");
      board.write_percent = 100;
    endtask

    // A frame that turns zero keeps its slot (SLOT_LIMIT 2)
    static task automatic case_keep_slot();
      logic [27:0] frame_a;
      logic [27:0] frame_b;
      logic [31:0] entry;
      logic [31:0] value;
      frame_a = frame_at(0, 2, 0);
      frame_b = frame_at(16, 2, 0);
      write_frame(0, frame_a, make_frame(7));
      drain("kept slot first write");
      push_out(0, 2, 0);
      drain("kept slot first eviction");
      settle_board();
      write_frame(0, frame_a, '0);
      drain("kept slot zero write");
      push_out(0, 2, 0);
      drain("kept slot second eviction");
      settle_board();
      entry = model::index_entry(frame_a);
      if (entry !== {3'd0, 11'd0, 18'd1}) begin
        fail($sformatf("kept slot: zero frame A has index entry %08h, expected class 0 in slot 1", entry));
      end
      write_frame(0, frame_b, make_frame(5));
      write_frame(0, frame_a, make_frame(3));
      drain("kept slot nonzero writes");
      push_out(0, 2, 0);
      drain("kept slot last eviction");
      settle_board();
      apb_read(REG_STATUS, value);
      if (value[SLOT_WAIT]) begin
        fail("kept slot: STATUS.SLOT_WAIT set although two slots suffice");
      end
      apb_expect(REG_NEXT_SLOT, 32'd3, "kept slot NEXT_SLOT");
      if (model::index_entry(frame_a) !== {3'd3, 11'd0, 18'd1}) begin
        fail($sformatf("kept slot: frame A has index entry %08h, expected class 3 in slot 1",
                       model::index_entry(frame_a)));
      end
      if (model::index_entry(frame_b) !== {3'd5, 11'd0, 18'd2}) begin
        fail($sformatf("kept slot: frame B has index entry %08h, expected class 5 in slot 2",
                       model::index_entry(frame_b)));
      end
      read_frame(1, frame_a);
      read_frame(1, frame_b);
      drain("kept slot read-back");
    endtask

    // A zero fill waits while no writeback buffer can take its victim
    static task automatic case_fill_waits_for_victim();
      logic [27:0] victims [3];
      logic [27:0] frame_new;
      longint      release_cycle;
      for (int bank = 0; bank < 3; bank++) begin
        victims[bank] = frame_at(1, 7, bank);
        write(0, victims[bank], 0, nonzero_word());
        for (int i = 0; i < 3; i++) begin
          read(0, filler(bank, 7), i);
        end
      end
      drain("fill behind victim set-up");
      board.hold_writes = 1;
      read(0, filler(1, 7), 0);
      read(0, filler(2, 7), 0);
      drain("fill behind victim two held writebacks");
      frame_new = frame_at(2, 7, 0);
      read(0, frame_new, 3);
      core_wait(300);
      if (host0.outstanding() == 0) begin
        fail("fill behind victim: zero fill answered while both writeback buffers were held");
      end
      release_cycle = board.cycle;
      board.hold_writes = 0;
      answer_after(release_cycle, "fill behind victim zero fill behind a dirty victim");
      foreach (victims[i]) begin
        read_frame(1, victims[i]);
      end
      read_frame(1, frame_new);
      drain("fill behind victim read-back");
    endtask

    // Two writebacks of one index-cache row evicted back to back
    static task automatic case_shared_row(int round);
      logic [27:0] frame_a;
      logic [27:0] frame_b;
      int          set;
      set = 8 + round;
      frame_a = frame_at(0, set, 2);
      frame_b = frame_at(16, set, 2);

      // Ways fill as A, filler, B, filler, so PLRU evicts A and then B
      for (int pass = 0; pass < 3; pass++) begin
        write_frame(0, frame_a, (pass == 0) ? frame_t'(0) : make_frame(1 + pass));
        read(0, filler(2, set), 0);
        write(0, frame_b, pass, nonzero_word());
        read(0, filler(2, set), 1);
        drain("shared index row set-up");
        read(0, filler(2, set), 2);
        read(0, filler(2, set), 3);
        drain("shared index row evictions");
        push_out(2, set, 0);
        drain("shared index row push-out");
      end
      settle_board();
      read_frame(1, frame_a);
      read_frame(1, frame_b);
      drain("shared index row read-back");
    endtask

    // Bank pipeline hazards on sets 27 to 31 of one bank; "next cycle" is the
    // next request of the same port with no gap
    static task automatic case_bank_pipeline(int bank);
      logic [27:0] frame_a;
      logic [27:0] frame_b;
      logic [27:0] frame_x;
      logic [27:0] frame_y;

      // Reuse of the held row: a read of the set right behind a write's replay,
      // and behind a write hit to a clean frame
      frame_a = frame_at(1, 27, bank);
      frame_b = frame_at(2, 27, bank);
      write(0, frame_a, 0, nonzero_word());
      read(0, frame_b, 1);
      drain("held-row reuse behind a replay");
      frame_x = frame_at(3, 27, bank);
      frame_y = frame_at(4, 27, bank);
      read(0, frame_x, 0);
      drain("held-row reuse set-up");
      write(0, frame_x, 2, nonzero_word());
      read(0, frame_y, 0);
      drain("held-row reuse behind a write hit");
      push_out(bank, 27, 0);
      drain("held-row reuse eviction");
      read_frame(1, frame_a);
      read_frame(1, frame_x);

      // Dirty bit merged into the row that a later miss writes
      frame_a = frame_at(1, 28, bank);
      frame_b = frame_at(2, 28, bank);
      write(0, frame_a, 1, nonzero_word());
      drain("dirty merge write");
      read(0, frame_b, 0);
      drain("dirty merge miss");
      push_out(bank, 28, 0);
      drain("dirty merge eviction");
      read_frame(1, frame_a);

      // Tag port taken by a dirty update while reads of another set follow
      frame_a = frame_at(1, 29, bank);
      frame_x = frame_at(5, 30, bank);
      read(0, frame_x, 0);
      drain("tag port set-up");
      write(0, frame_a, 0, nonzero_word(), 32'h0000_000F);
      read(0, frame_x, 1);
      read(0, frame_x, 2);
      drain("tag port stall");
      push_out(bank, 29, 0);
      drain("tag port eviction");
      read_frame(1, frame_a);

      // Requests behind a miss are cancelled and replayed in order
      frame_x = frame_at(6, 30, bank);
      frame_y = frame_at(5, 31, bank);
      read(0, frame_y, 0);
      drain("cancel set-up");
      read(0, frame_x, 0);
      read(0, frame_y, 1);
      write(0, frame_y, 1, nonzero_word());
      read(0, frame_y, 1);
      drain("cancel behind a miss");

      // Three reads of one absent frame back to back
      frame_x = frame_at(6, 31, bank);
      read(0, frame_x, 0);
      read(0, frame_x, 1);
      read(0, frame_x, 2);
      drain("rewind on a miss");

      // Partial writes next to reads and writes of the same word
      frame_a = frame_at(7, 31, bank);
      read(0, frame_a, 0);
      drain("partial set-up");
      write(0, frame_a, 1, nonzero_word(), random_enables());
      read(0, frame_a, 1);
      write(0, frame_a, 2, nonzero_word());
      write(0, frame_a, 2, nonzero_word(), 32'hF0F0_F0F0);
      write(0, frame_a, 2, nonzero_word(), '0);
      read(0, frame_a, 2);
      drain("partial bubble");
    endtask

    static task automatic test_findings();
      logic [27:0] zero_frames [6];
      logic [27:0] raw_frames [6];
      for (int i = 0; i < 6; i++) begin
        zero_frames[i] = frame_at(4 + i, 0, 1);
        raw_frames[i] = frame_at(4 + i, 1, 1);
        preload(raw_frames[i], make_frame(7));
        preload(raw_frames[i] + 28'h80, make_frame(7));
      end
      setup(2);

      // Slot numbers of this case assume a fresh NEXT_SLOT
      case_keep_slot();
      set_slot_limit(SLOT_MAX);

      case_back_to_back_misses(zero_frames, "back-to-back class-0 misses");
      case_back_to_back_misses(raw_frames, "back-to-back class-7 misses");
      case_refetch_waits();
      case_index_beat_held(3, 4, 2, 30, "refetch behind a held index beat");
      for (int delay = 0; delay <= 16; delay++) begin
        case_index_beat_held(delay % 4, 10 + delay, delay % 4, delay,
                             $sformatf("index beat released %0d cycles after the read", delay));
      end
      case_index_cache_order(100);
      case_index_cache_order(50);
      case_fill_waits_for_victim();
      case_shared_row(0);
      case_shared_row(1);
      for (int bank = 0; bank < 4; bank++) begin
        case_bank_pipeline(bank);
      end
      final_checks();
    endtask

  endclass

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stress=%d", stress));
    void'($urandom(seed));
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns);

    // Both resets from time zero, released away from the clock edges
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #200ns;
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    bench::core_wait(10);

    case (test_name)
      "workload":   bench::test_workload();
      "classes":    bench::test_classes();
      "random":     bench::test_random();
      "order":      bench::test_order();
      "slots":      bench::test_slots();
      "wake":       bench::test_wake();
      "core_reset": bench::test_core_reset();
      "apb_reset":  bench::test_apb_reset();
      "findings":   bench::test_findings();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
