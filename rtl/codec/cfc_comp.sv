// ----------------------------------------------------------------------------
// cfc_comp.sv
// Victim compressor: class choice and stream packing
// ----------------------------------------------------------------------------

// Writeback buffer b is SRAM b of the writeback staging. The victim is written
// there raw as it arrives, and the packer then rewrites the same rows in
// place, one stream chunk a cycle. A packed beat is complete only after the
// packer has read the raw row of the same number, so no row is overwritten
// before it is read.
module cfc_comp (
  input  logic              clk,
  input  logic              gated_clk,
  input  logic              reset,

  input  logic              vict_valid,
  input  logic              vict_buf,
  input  logic [255:0]      vict_data,

  output logic              comp_valid,
  output logic              comp_buf,
  output logic [2:0]        comp_class,

  output logic [1:0]        sram_enable,
  output logic [1:0]        sram_write,
  output logic [1:0][1:0]   sram_row,
  output logic [1:0][255:0] sram_wdata,
  input  logic [1:0][255:0] sram_rdata,

  output logic              busy
);

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [1:0] pair_sum [4];
    logic [2:0] quad_sum [2];
    for (int pair = 0; pair < 4; pair++) begin
      pair_sum[pair] = {1'b0, bits[2 * pair]} + {1'b0, bits[2 * pair + 1]};
    end
    quad_sum[0] = {1'b0, pair_sum[0]} + {1'b0, pair_sum[1]};
    quad_sum[1] = {1'b0, pair_sum[2]} + {1'b0, pair_sum[3]};
    return {1'b0, quad_sum[0]} + {1'b0, quad_sum[1]};
  endfunction

  // Left + right equals target modulo 2^32, tested bit by bit without a
  // carry chain: the sum bits the target needs must match the carries that
  // those same bits would produce.
  function automatic logic sum_equals(input logic [31:0] left, input logic [31:0] right,
                                      input logic [31:0] target);
    logic [31:0] carries;
    carries = (left & right) | ((left | right) & ~target);
    return (left ^ right ^ target) == {carries[30:0], 1'b0};
  endfunction

  // --------------------------------------------------------------------------
  // Victim input register
  // --------------------------------------------------------------------------

  logic             victim_valid;
  logic             victim_buf;
  logic [3:0][63:0] victim_words;
  logic [1:0]       victim_beat;
  logic [1:0]       arriving_beat;
  logic [63:0]      frame_base;

  always_ff @(posedge clk) begin
    if (reset) begin
      victim_valid  <= 1'b0;
      arriving_beat <= '0;
    end else begin
      victim_valid <= vict_valid;
      if (vict_valid) begin
        arriving_beat <= arriving_beat + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (vict_valid) begin
      victim_buf <= vict_buf;
    end
  end

  always_ff @(posedge gated_clk) begin
    victim_words <= vict_data;
  end

  // Word 0 is taken straight from the pins, so beat 0 needs no base select.
  // The register follows the pins until beat 0 has arrived, which keeps the
  // pin valid out of its enable.
  always_ff @(posedge gated_clk) begin
    if (arriving_beat == 2'd0) begin
      frame_base <= vict_data[63:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      victim_beat <= '0;
    end else if (victim_valid) begin
      victim_beat <= victim_beat + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Frame statistics
  // --------------------------------------------------------------------------

  // A word fits d bytes when bits 63 down to 8d-1 of its difference to the
  // base are all equal. Only the low half is subtracted. The high half is
  // compared with the base high half and its two neighbours instead, and the
  // borrow picks between them in the next cycle.
  logic [3:0][32:0] low_difference;
  logic [3:0][8:0]  range_flags;
  logic [3:0]       word_nonzero;

  logic             flags_valid;
  logic             flags_first;
  logic             flags_last;
  logic             flags_buf;
  logic [3:0][8:0]  flags;
  logic [3:0]       flags_nonzero;

  logic [3:0]       high_ones;
  logic [3:0]       high_zeros;
  logic [3:0]       fits_byte;
  logic [3:0]       fits_half;
  logic [3:0]       fits_word;
  logic [15:0]      word_map;
  logic             all_fit_byte;
  logic             all_fit_half;
  logic             all_fit_word;

  for (genvar word = 0; word < 4; word++) begin : g_range
    assign low_difference[word] = {1'b0, victim_words[word][31:0]} - {1'b0, frame_base[31:0]};
    assign range_flags[word][0] = low_difference[word][32];
    assign range_flags[word][1] = (victim_words[word][63:32] == frame_base[63:32]);
    assign range_flags[word][2] = sum_equals(victim_words[word][63:32], ~frame_base[63:32], 32'h0000_0000);
    assign range_flags[word][3] = sum_equals(victim_words[word][63:32], ~frame_base[63:32], 32'hffff_fffe);
    assign range_flags[word][4] = low_difference[word][31];
    assign range_flags[word][5] = &low_difference[word][30:15];
    assign range_flags[word][6] = ~(|low_difference[word][30:15]);
    assign range_flags[word][7] = &low_difference[word][14:7];
    assign range_flags[word][8] = ~(|low_difference[word][14:7]);
    assign word_nonzero[word]   = |victim_words[word];
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      flags_valid <= 1'b0;
    end else begin
      flags_valid <= victim_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (victim_valid) begin
      flags_first   <= (victim_beat == 2'd0);
      flags_last    <= (victim_beat == 2'd3);
      flags_buf     <= victim_buf;
      flags         <= range_flags;
      flags_nonzero <= word_nonzero;
    end
  end

  // High half of the difference is all ones or all zeros
  for (genvar word = 0; word < 4; word++) begin : g_fits
    assign high_ones[word]  = (flags[word][0] ? flags[word][1] : flags[word][3]) & flags[word][4];
    assign high_zeros[word] = (flags[word][0] ? flags[word][2] : flags[word][1]) & ~flags[word][4];
    assign fits_word[word]  = high_ones[word] | high_zeros[word];
    assign fits_half[word]  = (high_ones[word] & flags[word][5]) | (high_zeros[word] & flags[word][6]);
    assign fits_byte[word]  = (high_ones[word] & flags[word][5] & flags[word][7])
                            | (high_zeros[word] & flags[word][6] & flags[word][8]);
  end

  always_ff @(posedge gated_clk) begin
    if (flags_valid) begin
      word_map     <= {flags_nonzero, word_map[15:4]};
      all_fit_byte <= (flags_first | all_fit_byte) & (&fits_byte);
      all_fit_half <= (flags_first | all_fit_half) & (&fits_half);
      all_fit_word <= (flags_first | all_fit_word) & (&fits_word);
    end
  end

  // --------------------------------------------------------------------------
  // Class choice
  // --------------------------------------------------------------------------

  logic             decide_valid;
  logic             decide_buf;
  logic [4:0]       nonzero_count;
  logic [3:0]       low_count;
  logic [2:0]       chosen_class;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= flags_valid & flags_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (flags_valid) begin
      decide_buf <= flags_buf;
    end
  end

  assign low_count     = count_ones(word_map[7:0]);
  assign nonzero_count = {1'b0, low_count} + {1'b0, count_ones(word_map[15:8])};

  // Fewest beats first, then the lower class number
  always_comb begin
    if (nonzero_count == 5'd0) begin
      chosen_class = 3'd0;
    end else if (all_fit_byte) begin
      chosen_class = 3'd1;
    end else if (nonzero_count <= 5'd3) begin
      chosen_class = 3'd4;
    end else if (all_fit_half) begin
      chosen_class = 3'd2;
    end else if (nonzero_count <= 5'd7) begin
      chosen_class = 3'd5;
    end else if (all_fit_word) begin
      chosen_class = 3'd3;
    end else if ((nonzero_count <= 5'd11) && (low_count >= 4'd3) && (low_count <= 4'd7)) begin
      chosen_class = 3'd6;
    end else begin
      chosen_class = 3'd7;
    end
  end

  // --------------------------------------------------------------------------
  // Frames waiting for the packer
  // --------------------------------------------------------------------------

  logic [1:0]        pending;
  logic [1:0][2:0]   pending_class;
  logic [1:0][15:0]  pending_map;
  logic              pack_active;
  logic              pick;
  logic              pick_buf;
  logic              pick_unpacked;

  // Classes 0 and 7 need no packing and finish when picked
  assign pick          = (|pending) & ~pack_active;
  assign pick_buf      = ~pending[0];
  assign pick_unpacked = (pending_class[pick_buf] == 3'd0) || (pending_class[pick_buf] == 3'd7);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      pending <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (decide_valid && (decide_buf == 1'(buffer))) begin
          pending[buffer] <= 1'b1;
        end else if (pick && (pick_buf == 1'(buffer))) begin
          pending[buffer] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (decide_valid) begin
      pending_class[decide_buf] <= chosen_class;
      pending_map[decide_buf]   <= word_map;
    end
  end

  // --------------------------------------------------------------------------
  // Packer issue
  // --------------------------------------------------------------------------

  // Items: 0 is the header (map or base), 1 to 16 are words 0 to 15, and the
  // rest are 8-byte zero pads up to the end of the last beat.
  logic              pack_buf;
  logic [2:0]        pack_class;
  logic [15:0]       pack_map;
  logic              pack_delta;
  logic [6:0]        pack_target;
  logic [4:0]        issue_item;
  logic [6:0]        issue_bytes;
  logic              issue_header;
  logic              issue_word;
  logic              issue_pad;
  logic [3:0]        issue_index;
  logic [3:0]        issue_width;
  logic              issue_valid;
  logic              issue_read;
  logic [1:0]        issue_row;
  logic              write_now;
  logic              write_last;
  logic [1:0]        write_row;

  assign pack_delta = (pack_class >= 3'd1) && (pack_class <= 3'd3);

  always_comb begin
    case (pack_class)
      3'd1, 3'd4: pack_target = 7'd32;
      3'd2, 3'd5: pack_target = 7'd64;
      default:    pack_target = 7'd96;
    endcase
  end

  assign issue_header = (issue_item == 5'd0);
  assign issue_word   = (issue_item >= 5'd1) && (issue_item <= 5'd16);
  assign issue_pad    = (issue_item >= 5'd17);
  assign issue_index  = 4'(issue_item - 5'd1);

  always_comb begin
    if (issue_word && pack_delta) begin
      issue_width = 4'd1 << (pack_class - 3'd1);
    end else if (issue_word) begin
      issue_width = pack_map[issue_index] ? 4'd8 : 4'd0;
    end else begin
      issue_width = 4'd8;
    end
  end

  // The SRAM port belongs to the packed beat write in its cycle
  assign issue_valid = pack_active & ~write_now & ~(issue_pad & (issue_bytes == pack_target));
  assign issue_read  = issue_valid & (issue_header ? pack_delta : (issue_word & (pack_delta | pack_map[issue_index])));
  assign issue_row   = issue_header ? 2'd0 : issue_index[3:2];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      pack_active <= 1'b0;
    end else if (pick) begin
      pack_active <= ~pick_unpacked;
    end else if (write_now && write_last) begin
      pack_active <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pick) begin
      pack_buf   <= pick_buf;
      pack_class <= pending_class[pick_buf];
      pack_map   <= pending_map[pick_buf];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pick) begin
      issue_item  <= '0;
      issue_bytes <= '0;
    end else if (issue_valid) begin
      issue_item  <= issue_item + 5'd1;
      issue_bytes <= issue_bytes + 7'(issue_width);
    end
  end

  // --------------------------------------------------------------------------
  // Packer read and append
  // --------------------------------------------------------------------------

  logic              fetch_valid;
  logic [255:0]      fetch_beat;
  logic              fetch_header;
  logic              fetch_word;
  logic [1:0]        fetch_lane;
  logic [3:0]        fetch_width;
  logic              chunk_valid;
  logic              chunk_header;
  logic              chunk_word;
  logic [3:0]        chunk_width;
  logic [63:0]       chunk_source;
  logic [63:0]       chunk;
  logic [31:0]       chunk_delta;
  logic [31:0]       pack_base;
  logic [255:0]      accumulator;
  logic [6:0]        append_bytes;
  logic [6:0]        append_next;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      chunk_valid <= 1'b0;
    end else begin
      fetch_valid <= issue_valid;
      chunk_valid <= fetch_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue_valid) begin
      fetch_header <= issue_header;
      fetch_word   <= issue_word;
      fetch_lane   <= issue_header ? 2'd0 : issue_index[1:0];
      fetch_width  <= issue_width;
    end
  end

  assign fetch_beat = pack_buf ? sram_rdata[1] : sram_rdata[0];

  always_ff @(posedge gated_clk) begin
    if (fetch_valid) begin
      chunk_header <= fetch_header;
      chunk_word   <= fetch_word;
      chunk_width  <= fetch_width;
      chunk_source <= fetch_beat[64 * fetch_lane +: 64];
    end
  end

  // Only the low 4 bytes of a delta are stored
  assign chunk_delta = chunk_source[31:0] - pack_base;

  always_comb begin
    if (chunk_header) begin
      chunk = pack_delta ? chunk_source : {48'd0, pack_map};
    end else if (chunk_word) begin
      chunk = pack_delta ? {32'd0, chunk_delta} : chunk_source;
    end else begin
      chunk = '0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (chunk_valid && chunk_header) begin
      pack_base <= chunk_source[31:0];
    end
  end

  // Stream bytes enter at the top, so the first byte of a beat ends in bits 7:0
  always_ff @(posedge gated_clk) begin
    if (chunk_valid) begin
      case (chunk_width)
        4'd1:    accumulator <= {chunk[7:0], accumulator[255:8]};
        4'd2:    accumulator <= {chunk[15:0], accumulator[255:16]};
        4'd4:    accumulator <= {chunk[31:0], accumulator[255:32]};
        4'd8:    accumulator <= {chunk, accumulator[255:64]};
        default: accumulator <= accumulator;
      endcase
    end
  end

  assign append_next = append_bytes + 7'(chunk_width);

  always_ff @(posedge gated_clk) begin
    if (pick) begin
      append_bytes <= '0;
    end else if (chunk_valid) begin
      append_bytes <= append_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      write_now <= 1'b0;
    end else begin
      write_now <= chunk_valid & (chunk_width != 4'd0) & (append_next[4:0] == 5'd0);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (chunk_valid) begin
      write_row  <= append_next[6:5] - 2'd1;
      write_last <= (append_next == pack_target);
    end
  end

  // --------------------------------------------------------------------------
  // SRAM ports
  // --------------------------------------------------------------------------

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (victim_valid && (victim_buf == 1'(buffer))) begin
        sram_enable[buffer] = 1'b1;
        sram_write[buffer]  = 1'b1;
        sram_row[buffer]    = victim_beat;
        sram_wdata[buffer]  = victim_words;
      end else begin
        sram_enable[buffer] = (pack_buf == 1'(buffer)) & (issue_read | write_now);
        sram_write[buffer]  = (pack_buf == 1'(buffer)) & write_now;
        sram_row[buffer]    = write_now ? write_row : issue_row;
        sram_wdata[buffer]  = accumulator;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      comp_valid <= 1'b0;
      comp_buf   <= 1'b0;
      comp_class <= '0;
    end else begin
      comp_valid <= (pick & pick_unpacked) | (write_now & write_last);
      if (pick && pick_unpacked) begin
        comp_buf   <= pick_buf;
        comp_class <= pending_class[pick_buf];
      end else if (write_now && write_last) begin
        comp_buf   <= pack_buf;
        comp_class <= pack_class;
      end
    end
  end

  assign busy = victim_valid | flags_valid | decide_valid | (|pending) | pack_active
              | fetch_valid | chunk_valid | write_now | comp_valid;

endmodule
