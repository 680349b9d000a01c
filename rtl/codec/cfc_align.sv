// ----------------------------------------------------------------------------
// cfc_align.sv
// Stream window and its 8-byte alignment shifter
// ----------------------------------------------------------------------------

module cfc_align
  import cfc_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  input  logic [1:0]             read_load,
  input  logic                   read_swap,
  input  logic [1:0][255:0]      read_data,

  input  logic                   load_pointer,
  input  logic [7:0]             pointer_next,

  input  logic [LANES-1:0][63:0] direct_words,
  output logic [63:0]            first_word,
  output logic [511:0]           window_bytes,
  output logic [LANES-1:0][63:0] shifted
);

  // --------------------------------------------------------------------------
  // Window register
  // --------------------------------------------------------------------------

  // Loads and swaps are registered in the read cycle, one copy per window
  // word, because each drives 64 flops and muxes right after the SRAM.
  logic [7:0][63:0] window;
  logic [7:0]       word_load;
  logic [7:0]       word_swap;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      word_load <= '0;
      word_swap <= '0;
    end else begin
      for (int word = 0; word < 8; word++) begin
        word_load[word] <= read_load[word / 4];
        word_swap[word] <= read_swap;
      end
    end
  end

  // Beat pair 1, 2 comes out of the odd SRAM first
  always_ff @(posedge clk) begin
    for (int word = 0; word < 4; word++) begin
      if (word_load[word]) begin
        window[word] <= word_swap[word] ? read_data[1][64 * word +: 64] : read_data[0][64 * word +: 64];
      end
      if (word_load[word + 4]) begin
        window[word + 4] <= word_swap[word + 4] ? read_data[0][64 * word +: 64] : read_data[1][64 * word +: 64];
      end
    end
  end

  assign first_word   = window[0];
  assign window_bytes = window;

  // --------------------------------------------------------------------------
  // Stream pointer copies
  // --------------------------------------------------------------------------

  // One one-hot copy of the pointer per output word. The keep attribute stops
  // synthesis from merging the copies, which would put the whole select
  // fanout back on one flop.
  logic [LANES-1:0][7:0] pointer;

  (* keep *)
  always_ff @(posedge clk) begin
    if (load_pointer) begin
      for (int word = 0; word < LANES; word++) begin
        pointer[word] <= pointer_next;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shifter
  // --------------------------------------------------------------------------

  // Words that need no shift (base-delta deltas) come in on direct_words while
  // the pointer selects nothing.
  logic [LANES-1:0][63:0] shifted_next;

  for (genvar word = 0; word < LANES; word++) begin : g_shift
    logic [8-word:0][63:0] partial;

    assign partial[0] = direct_words[word];

    for (genvar offset = 0; word + offset < 8; offset++) begin : g_offset
      assign partial[offset + 1] = partial[offset] | (window[word + offset] & {64{pointer[word][offset]}});
    end

    assign shifted_next[word] = partial[8 - word];
  end

  // Loaded in every cycle without an enable. Its inputs change only while a
  // frame is decoded, and the lanes read it only then.
  always_ff @(posedge clk) begin
    shifted <= shifted_next;
  end

endmodule
