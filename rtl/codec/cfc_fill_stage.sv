// ----------------------------------------------------------------------------
// cfc_fill_stage.sv
// Fill staging SRAMs written from board read beats
// ----------------------------------------------------------------------------

// Beat k of fill buffer b is kept in SRAM k%2 at row {b, k/2}, so every beat
// pair that the decompressor needs is one read of both SRAMs.
module cfc_fill_stage (
  input  logic              clk,
  input  logic              gated_clk,
  input  logic              reset,

  input  logic              stage_valid,
  input  logic              stage_buf,
  input  logic [1:0]        stage_beat,
  input  logic [255:0]      stage_data,

  input  logic [1:0]        read_enable,
  input  logic [1:0][5:0]   read_addr,
  output logic [1:0][255:0] read_data,

  output logic              write_pending,
  output logic              incoming_valid,
  output logic              incoming_buf,
  output logic              busy
);

  // --------------------------------------------------------------------------
  // Board beat input register
  // --------------------------------------------------------------------------

  logic         beat_valid;
  logic         beat_buf;
  logic [1:0]   beat_index;
  logic [255:0] beat_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      beat_buf   <= stage_buf;
      beat_index <= stage_beat;
    end
  end

  // Board beats can arrive with gaps, so the data register stays on the
  // ungated clock like the valid and does not depend on a wake per beat.
  always_ff @(posedge clk) begin
    beat_data <= stage_data;
  end

  // --------------------------------------------------------------------------
  // Write arbitration
  // --------------------------------------------------------------------------

  // Reads own both SRAMs in the cycles they are issued. A beat that cannot be
  // written then waits in one of two hold registers. The decompressor starts
  // a frame only with both holds empty and reads in at most two cycles of a
  // frame, so two are enough.
  logic [1:0]         hold_valid;
  logic [1:0]         hold_buf;
  logic [1:0][1:0]    hold_index;
  logic [1:0][255:0]  hold_data;

  logic [2:0]         entry_valid;
  logic [2:0]         entry_sram;
  logic [2:0][5:0]    entry_row;
  logic [2:0][255:0]  entry_data;
  logic [2:0]         entry_grant;
  logic [2:0]         entry_keep;
  logic [1:0]         sram_taken;

  logic [1:0]         write_enable;
  logic [1:0][5:0]    write_row;
  logic [1:0][255:0]  write_data;

  // Entries in age order
  assign entry_valid   = {beat_valid, hold_valid[1], hold_valid[0]};
  assign entry_sram    = {beat_index[0], hold_index[1][0], hold_index[0][0]};
  assign entry_row[0]  = {4'd0, hold_buf[0], hold_index[0][1]};
  assign entry_row[1]  = {4'd0, hold_buf[1], hold_index[1][1]};
  assign entry_row[2]  = {4'd0, beat_buf, beat_index[1]};
  assign entry_data[0] = hold_data[0];
  assign entry_data[1] = hold_data[1];
  assign entry_data[2] = beat_data;

  always_comb begin
    sram_taken = read_enable;
    for (int entry = 0; entry < 3; entry++) begin
      entry_grant[entry] = entry_valid[entry] & ~sram_taken[entry_sram[entry]];
      if (entry_grant[entry]) begin
        sram_taken[entry_sram[entry]] = 1'b1;
      end
    end
  end

  assign entry_keep = entry_valid & ~entry_grant;

  always_comb begin
    for (int sram = 0; sram < 2; sram++) begin
      write_enable[sram] = 1'b0;
      write_row[sram]    = '0;
      write_data[sram]   = '0;
      for (int entry = 0; entry < 3; entry++) begin
        if (entry_grant[entry] && (entry_sram[entry] == 1'(sram))) begin
          write_enable[sram] = 1'b1;
          write_row[sram]    = write_row[sram] | entry_row[entry];
          write_data[sram]   = write_data[sram] | entry_data[entry];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Hold registers
  // --------------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      hold_valid <= '0;
    end else begin
      hold_valid[0] <= entry_keep[0] | entry_keep[1] | entry_keep[2];
      hold_valid[1] <= (entry_keep[0] & entry_keep[1]) | (entry_keep[2] & (entry_keep[0] | entry_keep[1]));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!entry_keep[0] && entry_keep[1]) begin
      hold_buf[0]   <= hold_buf[1];
      hold_index[0] <= hold_index[1];
      hold_data[0]  <= hold_data[1];
    end else if (!entry_keep[0] && entry_keep[2]) begin
      hold_buf[0]   <= beat_buf;
      hold_index[0] <= beat_index;
      hold_data[0]  <= beat_data;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (entry_keep[2] && (entry_keep[0] != entry_keep[1])) begin
      hold_buf[1]   <= beat_buf;
      hold_index[1] <= beat_index;
      hold_data[1]  <= beat_data;
    end
  end

  // --------------------------------------------------------------------------
  // Staging SRAMs
  // --------------------------------------------------------------------------

  cfc_sram_64x256 u_sram_even (
    .clk   (gated_clk),
    .ce    (read_enable[0] | write_enable[0]),
    .we    (write_enable[0]),
    .addr  (read_enable[0] ? read_addr[0] : write_row[0]),
    .wdata (write_data[0]),
    .rdata (read_data[0])
  );

  cfc_sram_64x256 u_sram_odd (
    .clk   (gated_clk),
    .ce    (read_enable[1] | write_enable[1]),
    .we    (write_enable[1]),
    .addr  (read_enable[1] ? read_addr[1] : write_row[1]),
    .wdata (write_data[1]),
    .rdata (read_data[1])
  );

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  assign write_pending  = |hold_valid;
  assign incoming_valid = beat_valid;
  assign incoming_buf   = beat_buf;
  assign busy           = beat_valid | (|hold_valid);

endmodule
