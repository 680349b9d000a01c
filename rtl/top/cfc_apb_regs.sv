// ----------------------------------------------------------------------------
// cfc_apb_regs.sv
// Core-side control and status registers
// ----------------------------------------------------------------------------

module cfc_apb_regs
  import cfc_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,

  // One access per pulse
  input  logic                      access,
  input  logic                      write,
  input  logic [11:0]               addr,
  input  logic [31:0]               wdata,
  output logic [31:0]               rdata,
  output logic                      err,

  // Register values
  output logic                      ctrl_enable,
  output logic                      clear_start,
  output logic [BEAT_ADDR_W-1:0]    index_base,
  output logic [BEAT_ADDR_W-1:0]    store_base,
  output logic [SLOT_NUM_W-1:0]     slot_limit,
  output logic [25:0]               clear_beats,

  // Status
  input  logic                      status_ready,
  input  logic                      status_init_busy,
  input  logic                      status_clear_busy,
  input  logic                      status_slot_wait,
  input  logic [SLOT_NUM_W-1:0]     next_slot
);

  // Register offsets
  localparam logic [9:0] REG_ID          = 10'h000;
  localparam logic [9:0] REG_CTRL        = 10'h001;
  localparam logic [9:0] REG_STATUS      = 10'h002;
  localparam logic [9:0] REG_INDEX_BASE  = 10'h003;
  localparam logic [9:0] REG_STORE_BASE  = 10'h004;
  localparam logic [9:0] REG_SLOT_LIMIT  = 10'h005;
  localparam logic [9:0] REG_NEXT_SLOT   = 10'h006;
  localparam logic [9:0] REG_CLEAR_BEATS = 10'h007;

  localparam logic [31:0] ID_VALUE        = 32'h4346_4300 + 32'(LANES);
  localparam logic [25:0] CLEAR_BEATS_RST = 26'h200_0000;

  logic [9:0]   word;
  logic         mapped;
  logic [31:0]  read_value;

  assign word = addr[11:2];

  // --------------------------------------------------------------------------
  // Read select
  // --------------------------------------------------------------------------

  always_comb begin
    mapped     = 1'b1;
    read_value = '0;
    case (word)
      REG_ID:          read_value = ID_VALUE;
      REG_CTRL:        read_value = {31'b0, ctrl_enable};
      REG_STATUS:      read_value = {28'b0, status_slot_wait, status_clear_busy,
                                     status_init_busy, status_ready};
      REG_INDEX_BASE:  read_value = 32'(index_base);
      REG_STORE_BASE:  read_value = 32'(store_base);
      REG_SLOT_LIMIT:  read_value = 32'(slot_limit);
      REG_NEXT_SLOT:   read_value = 32'(next_slot);
      REG_CLEAR_BEATS: read_value = 32'(clear_beats);
      default:         mapped     = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      rdata <= (mapped & ~write) ? read_value : '0;
      err   <= ~mapped;
    end
  end

  // --------------------------------------------------------------------------
  // Writable registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      ctrl_enable <= 1'b0;
      clear_start <= 1'b0;
      index_base  <= '0;
      store_base  <= '0;
      slot_limit  <= '1;
      clear_beats <= CLEAR_BEATS_RST;
    end else begin
      clear_start <= 1'b0;
      if (access & write) begin
        case (word)
          REG_CTRL: begin
            ctrl_enable <= wdata[0];
            if (wdata[1] & ~ctrl_enable & ~status_clear_busy) begin
              clear_start <= 1'b1;
            end
          end
          REG_INDEX_BASE:  index_base  <= wdata[BEAT_ADDR_W-1:0];
          REG_STORE_BASE:  store_base  <= wdata[BEAT_ADDR_W-1:0];
          REG_SLOT_LIMIT:  slot_limit  <= wdata[SLOT_NUM_W-1:0];
          REG_CLEAR_BEATS: clear_beats <= wdata[25:0];
          default: ;
        endcase
      end
    end
  end

endmodule
