// ----------------------------------------------------------------------------
// cfc_bank_lookup.sv
// Issue, tag lookup, held tag row and way register
// ----------------------------------------------------------------------------

module cfc_bank_lookup
  import cfc_pkg::*;
(
  input  logic               clk,
  input  logic               reset,

  // queue
  input  logic               pending,
  input  logic               issue_write,
  input  logic [BADDR_W-1:0] issue_addr,
  input  logic [BE_W-1:0]    issue_be,
  input  logic [BTAG_W-1:0]  issue_tag,
  output logic               issue,

  // miss control
  input  logic               miss_active,
  input  logic               miss_invalidate,
  input  logic               fill_last,
  input  logic [SET_W-1:0]   miss_set,
  input  logic [TAG_W-1:0]   miss_tag,
  input  logic [1:0]         miss_way,

  // held row, for the victim choice
  output logic [3:0]         held_valid,
  output logic [3:0]         held_dirty,
  output logic [TAG_W-1:0]   held_tag [4],

  // way register
  output logic               access_valid,
  output logic               access_hit,
  output logic [1:0]         access_way,
  output logic [SET_W-1:0]   access_set,
  output logic [TAG_W-1:0]   access_tag,
  output logic [1:0]         access_word,
  output logic               access_write,
  output logic               access_partial,
  output logic [BTAG_W-1:0]  access_btag,

  // status
  output logic               lookup_valid,
  output logic               walk_active,
  output logic               bank_ready
);

  localparam int ENTRY_W = TAG_W + 2;
  localparam int ROW_W   = 2 * ENTRY_W;

  // lookup register
  logic               lookup_reuse;
  logic [SET_W-1:0]   lookup_set;
  logic [TAG_W-1:0]   lookup_tag;
  logic [1:0]         lookup_word;
  logic               lookup_write;
  logic               lookup_partial;
  logic [BTAG_W-1:0]  lookup_btag;

  // issue
  logic [SET_W-1:0]   issue_set;
  logic               last_valid;
  logic [SET_W-1:0]   last_set;
  logic               reuse;
  logic               candidate;
  logic               tag_busy;
  logic               tag_read;

  // compare
  logic [ROW_W-1:0]   tag_rdata [2];
  logic [3:0]         sram_valid;
  logic [TAG_W-1:0]   sram_tag [4];
  logic [3:0]         sram_dirty;
  logic [3:0]         hit_sram;
  logic [3:0]         hit_held;
  logic [3:0]         hit_vector;
  logic               lookup_hit;
  logic [1:0]         lookup_way;

  // tag row writes
  logic               access_miss;
  logic               capture;
  logic               dirty_write;
  logic               row_write;
  logic [SET_W-1:0]   write_set;
  logic [1:0]         write_way;
  logic [ENTRY_W-1:0] write_entry;
  logic [ENTRY_W-1:0] held_entry [4];
  logic [ROW_W-1:0]   write_row [2];
  logic [4:0]         walk_row;

  logic               tag_ce [2];
  logic               tag_we [2];
  logic [4:0]         tag_addr;
  logic [ROW_W-1:0]   tag_wdata [2];

  // ------------------------------------------------------------------------
  // Issue
  // ------------------------------------------------------------------------

  // A request to the set of the previous lookup must reuse it. A fresh read
  // there would miss the dirty update of the request just ahead, which is
  // written to the tag SRAM one cycle after the read.
  assign issue_set   = issue_addr[SET_W+1:2];
  assign access_miss = access_valid & ~access_hit;
  assign reuse       = last_valid & (issue_set == last_set);
  assign candidate   = ~walk_active & pending & ~access_miss &
                       ~(lookup_valid & lookup_partial) &
                       (~miss_active | fill_last);
  assign tag_busy    = walk_active | dirty_write | miss_invalidate | fill_last;
  assign issue       = candidate & (reuse | ~tag_busy);
  assign tag_read    = issue & ~reuse;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
      last_valid   <= 1'b0;
    end else begin
      lookup_valid <= issue;
      if (access_miss) begin
        last_valid <= 1'b1;
        last_set   <= access_set;
      end else if (issue) begin
        last_valid <= 1'b1;
        last_set   <= issue_set;
      end
    end
  end

  // The lookup register loads in every cycle and is qualified by
  // lookup_valid. An enable here would put issue on a clock gate enable.
  always_ff @(posedge clk) begin
    lookup_reuse   <= reuse;
    lookup_set     <= issue_set;
    lookup_tag     <= issue_addr[BADDR_W-1:SET_W+2];
    lookup_word    <= issue_addr[1:0];
    lookup_write   <= issue_write;
    lookup_partial <= issue_write & ~(&issue_be);
    lookup_btag    <= issue_tag;
  end

  // ------------------------------------------------------------------------
  // Tag compare
  // ------------------------------------------------------------------------

  // Both the SRAM row and the held row are compared, and the result is
  // selected after the compare, to keep the mux off the SRAM-to-way path.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      sram_valid[w] = tag_rdata[w / 2][ENTRY_W * (w % 2) + TAG_W + 1];
      sram_dirty[w] = tag_rdata[w / 2][ENTRY_W * (w % 2) + TAG_W];
      sram_tag[w]   = tag_rdata[w / 2][ENTRY_W * (w % 2) +: TAG_W];
      hit_sram[w]   = sram_valid[w] & (sram_tag[w] == lookup_tag);
      hit_held[w]   = held_valid[w] & (held_tag[w] == lookup_tag);
    end
  end

  assign hit_vector = lookup_reuse ? hit_held : hit_sram;
  assign lookup_hit = |hit_vector;
  assign lookup_way = {hit_vector[3] | hit_vector[2], hit_vector[3] | hit_vector[1]};

  // ------------------------------------------------------------------------
  // Way register
  // ------------------------------------------------------------------------

  // A miss in the way register cancels the lookup behind it.
  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= lookup_valid & ~access_miss;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      access_hit     <= lookup_hit;
      access_way     <= lookup_way;
      access_set     <= lookup_set;
      access_tag     <= lookup_tag;
      access_word    <= lookup_word;
      access_write   <= lookup_write;
      access_partial <= lookup_partial;
      access_btag    <= lookup_btag;
    end
  end

  // ------------------------------------------------------------------------
  // Held tag row
  // ------------------------------------------------------------------------

  // The held row is the newest copy of the last looked-up set, with every
  // tag row write merged. Each tag row write is built from it.
  assign capture     = lookup_valid & ~access_miss & ~lookup_reuse;
  assign dirty_write = access_valid & access_hit & access_write & ~held_dirty[access_way];

  always_ff @(posedge clk) begin
    if (capture) begin
      for (int w = 0; w < 4; w++) begin
        held_valid[w] <= sram_valid[w];
        held_dirty[w] <= sram_dirty[w];
        held_tag[w]   <= sram_tag[w];
      end
    end else if (dirty_write) begin
      held_dirty[access_way] <= 1'b1;
    end else if (miss_invalidate) begin
      held_valid[miss_way] <= 1'b0;
    end else if (fill_last) begin
      held_valid[miss_way] <= 1'b1;
      held_dirty[miss_way] <= 1'b0;
      held_tag[miss_way]   <= miss_tag;
    end
  end

  // ------------------------------------------------------------------------
  // Tag row write
  // ------------------------------------------------------------------------

  assign row_write = dirty_write | miss_invalidate | fill_last;
  assign write_set = dirty_write ? access_set : miss_set;
  assign write_way = dirty_write ? access_way : miss_way;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      held_entry[w] = {held_valid[w], held_dirty[w], held_tag[w]};
    end
    if (dirty_write) begin
      write_entry = {held_valid[write_way], 1'b1, held_tag[write_way]};
    end else if (miss_invalidate) begin
      write_entry = {1'b0, held_dirty[write_way], held_tag[write_way]};
    end else begin
      write_entry = {1'b1, 1'b0, miss_tag};
    end
  end

  // Whole-entry selects, because a variable part-select into an array
  // element is read differently by the synthesis front end.
  for (genvar t = 0; t < 2; t++) begin : g_row
    logic row_hit;

    assign row_hit      = write_way[1] == 1'(t);
    assign write_row[t] = {(row_hit &  write_way[0]) ? write_entry : held_entry[2 * t + 1],
                           (row_hit & ~write_way[0]) ? write_entry : held_entry[2 * t]};
  end

  // ------------------------------------------------------------------------
  // Tag init walk
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_active <= 1'b1;
      walk_row    <= '0;
      bank_ready  <= 1'b0;
    end else if (walk_active) begin
      walk_row <= walk_row + 1'b1;
      if (&walk_row) begin
        walk_active <= 1'b0;
        bank_ready  <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Tag SRAMs
  // ------------------------------------------------------------------------

  // Tag SRAM t holds ways 2t and 2t+1 of a set, way 2t in the low half.
  assign tag_addr = walk_active ? walk_row :
                    row_write   ? write_set :
                                  issue_set;

  for (genvar t = 0; t < 2; t++) begin : g_tag
    assign tag_ce[t]    = walk_active | tag_read | (row_write & (write_way[1] == t));
    assign tag_we[t]    = walk_active | (row_write & (write_way[1] == t));
    assign tag_wdata[t] = walk_active ? '0 : write_row[t];

    cfc_sram_32x46 u_tag (
      .clk   (clk),
      .ce    (tag_ce[t]),
      .we    (tag_we[t]),
      .addr  (tag_addr),
      .wdata (tag_wdata[t]),
      .rdata (tag_rdata[t])
    );
  end

endmodule
