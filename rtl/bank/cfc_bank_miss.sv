// ----------------------------------------------------------------------------
// cfc_bank_miss.sv
// Miss, victim readout and fill sequence
// ----------------------------------------------------------------------------

module cfc_bank_miss
  import cfc_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  // way register
  input  logic                access_valid,
  input  logic                access_hit,
  input  logic [SET_W-1:0]    access_set,
  input  logic [TAG_W-1:0]    access_tag,

  // held row and PLRU
  input  logic [3:0]          held_valid,
  input  logic [3:0]          held_dirty,
  input  logic [TAG_W-1:0]    held_tag [4],
  input  logic [1:0]          plru_way,

  // codec-side input registers
  input  logic                vict_go_q,
  input  logic                fill_q_valid,
  input  logic [PART_W-1:0]   fill_q_part,

  // sequence state
  output logic                miss_active,
  output logic                miss_invalidate,
  output logic                victim_read,
  output logic [1:0]          victim_beat,
  output logic                fill_write,
  output logic                fill_last,
  output logic [SET_W-1:0]    miss_set,
  output logic [TAG_W-1:0]    miss_tag,
  output logic [1:0]          miss_way,

  // pins
  output logic                miss_valid,
  output logic [BFRAME_W-1:0] miss_frame,
  output logic                miss_wb,
  output logic [BFRAME_W-1:0] miss_wb_frame
);

  typedef enum logic [2:0] {
    IDLE,
    INVALIDATE,
    WAIT_VICTIM,
    VICTIM,
    WAIT_FILL
  } state_t;

  state_t     state;
  logic       access_miss;
  logic [1:0] victim;

  // ------------------------------------------------------------------------
  // Victim choice
  // ------------------------------------------------------------------------

  assign access_miss = access_valid & ~access_hit;

  always_comb begin
    if (!held_valid[0]) begin
      victim = 2'd0;
    end else if (!held_valid[1]) begin
      victim = 2'd1;
    end else if (!held_valid[2]) begin
      victim = 2'd2;
    end else if (!held_valid[3]) begin
      victim = 2'd3;
    end else begin
      victim = plru_way;
    end
  end

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  // The pipeline stands still from the miss to the last fill part, so the
  // held row still belongs to the missed set for the invalidate and the fill.
  always_ff @(posedge clk) begin
    if (reset) begin
      state      <= IDLE;
      miss_valid <= 1'b0;
      miss_wb    <= 1'b0;
    end else begin
      miss_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (access_miss) begin
            state      <= INVALIDATE;
            miss_valid <= 1'b1;
            miss_wb    <= held_valid[victim] & held_dirty[victim];
          end
        end
        INVALIDATE: begin
          if (miss_wb) begin
            state <= WAIT_VICTIM;
          end else begin
            state <= WAIT_FILL;
          end
        end
        WAIT_VICTIM: begin
          if (vict_go_q) begin
            state <= VICTIM;
          end
        end
        VICTIM: begin
          if (&victim_beat) begin
            state <= WAIT_FILL;
          end
        end
        WAIT_FILL: begin
          if (fill_last) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && access_miss) begin
      miss_frame    <= {access_tag, access_set};
      miss_wb_frame <= {held_tag[victim], access_set};
      miss_way      <= victim;
    end
    if (state == WAIT_VICTIM) begin
      victim_beat <= '0;
    end else if (state == VICTIM) begin
      victim_beat <= victim_beat + 1'b1;
    end
  end

  assign miss_tag        = miss_frame[BFRAME_W-1:SET_W];
  assign miss_set        = miss_frame[SET_W-1:0];
  assign miss_active     = state != IDLE;
  assign miss_invalidate = state == INVALIDATE;
  assign victim_read     = state == VICTIM;
  assign fill_write      = (state == WAIT_FILL) & fill_q_valid;
  assign fill_last       = fill_write & (fill_q_part == PART_W'(FILL_PARTS - 1));

endmodule
