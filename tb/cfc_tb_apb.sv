// ----------------------------------------------------------------------------
// cfc_tb_apb.sv
// APB3 master for the register file
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module cfc_tb_apb (
  input  logic        clk,
  input  logic        rst_n,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  import cfc_ref_pkg::*;

  int     wait_limit     = 500;
  int     transfer_cycle = -1;
  int     last_length    = 0;
  int     transfers_done = 0;

  initial begin
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = '0;
    pwdata  = '0;
  end

  always @(posedge clk) begin
    if (transfer_cycle >= 0) begin
      transfer_cycle++;
    end
  end

  // Command handed to the transfer process
  bit          command_write    = 0;
  logic [11:0] command_address  = '0;
  logic [31:0] command_data     = '0;
  bit          command_at_edge  = 0;
  int          commands_posted  = 0;
  logic [31:0] result_data      = '0;
  bit          result_error     = 0;
  bit          result_aborted   = 0;

  // One transfer runs at a time, and callers queue behind it. A caller at a
  // falling edge may ask for the setup phase to start right there.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error, output bit aborted,
                          input bit at_edge = 0);
    int ticket;
    wait (transfers_done == commands_posted);
    command_write = write;
    command_address = address;
    command_data = data;
    command_at_edge = at_edge;
    commands_posted++;
    ticket = commands_posted;
    wait (transfers_done == ticket);
    read_data = result_data;
    error = result_error;
    aborted = result_aborted;
  endtask

  // Aborted when apb_rst_n falls during it. The length counts apb_clk edges
  // from the setup edge to the edge that sees pready.
  always begin
    int waited;
    wait (commands_posted != transfers_done);
    result_data = '0;
    result_error = 0;
    result_aborted = 0;
    if (!command_at_edge) begin
      @(negedge clk);
    end
    if (!rst_n) begin
      result_aborted = 1;
    end else begin
      psel = 1'b1;
      penable = 1'b0;
      pwrite = command_write;
      paddr = command_address;
      pwdata = command_data;
      transfer_cycle = 0;
      @(negedge clk);
      penable = 1'b1;
      waited = 0;
      forever begin
        @(posedge clk);
        if (!rst_n) begin
          result_aborted = 1;
          break;
        end
        if (pready === 1'b1) begin
          result_data = command_write ? 32'd0 : prdata;
          result_error = pslverr;
          if (pslverr !== 1'b0 && pslverr !== 1'b1) begin
            fail($sformatf("pslverr unknown at %03h", command_address));
          end
          if (!command_write && $isunknown(prdata)) begin
            fail($sformatf("prdata unknown at %03h", command_address));
          end
          break;
        end
        waited++;
        if (waited > wait_limit) begin
          fail($sformatf("APB transfer at %03h never completed", command_address));
          result_aborted = 1;
          break;
        end
      end
      last_length = transfer_cycle;
      @(negedge clk);
      psel = 1'b0;
      penable = 1'b0;
      transfer_cycle = -1;
    end
    transfers_done++;
  end

endmodule
