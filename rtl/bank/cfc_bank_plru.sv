// ----------------------------------------------------------------------------
// cfc_bank_plru.sv
// Tree pseudo-LRU state of the 32 sets
// ----------------------------------------------------------------------------

module cfc_bank_plru
  import cfc_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  // accesses
  input  logic             hit_update,
  input  logic [SET_W-1:0] hit_set,
  input  logic [1:0]       hit_way,
  input  logic             fill_update,
  input  logic [SET_W-1:0] fill_set,
  input  logic [1:0]       fill_way,

  // victim of one set
  input  logic [SET_W-1:0] read_set,
  output logic [1:0]       victim_way
);

  localparam int SETS = 1 << SET_W;

  // Bit 0 names the half to evict next, bit 1 the way in ways 0-1 and bit 2
  // the way in ways 2-3. An access points every bit on its path away from it.
  logic [2:0]       tree [SETS];
  logic             update;
  logic [SET_W-1:0] update_set;
  logic [1:0]       update_way;
  logic [2:0]       touched;
  logic [2:0]       read_tree;

  assign update     = hit_update | fill_update;
  assign update_set = hit_update ? hit_set : fill_set;
  assign update_way = hit_update ? hit_way : fill_way;

  always_comb begin
    touched    = tree[update_set];
    touched[0] = ~update_way[1];
    if (update_way[1]) begin
      touched[2] = ~update_way[0];
    end else begin
      touched[1] = ~update_way[0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < SETS; s++) begin
        tree[s] <= '0;
      end
    end else if (update) begin
      tree[update_set] <= touched;
    end
  end

  assign read_tree  = tree[read_set];
  assign victim_way = read_tree[0] ? {1'b1, read_tree[2]} : {1'b0, read_tree[1]};

endmodule
