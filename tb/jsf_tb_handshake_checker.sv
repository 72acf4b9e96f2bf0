module jsf_tb_handshake_checker (
  input logic        clk,
  input logic        rst_n,
  input logic        exempt,    // memory BIST may drop a held word
  input logic        valid,
  input logic        ready,
  input logic [63:0] data
);

  timeunit 1ns;
  timeprecision 1ps;

  import jsf_tb_report_pkg::*;

  bit held = 0;
  logic [63:0] held_data = '0;
  bit reset_seen = 1;

  always @(negedge rst_n)
    reset_seen = 1;

  always @(posedge clk) begin
    if (armed && held && !reset_seen && !exempt) begin
      if (valid !== 1'b1)
        fail($sformatf("%m: valid fell before the transfer"));
      else if (data !== held_data)
        fail($sformatf("%m: data changed from %016h to %016h before the transfer", held_data, data));
    end
    held = rst_n && valid === 1'b1 && ready !== 1'b1;
    held_data = data;
    reset_seen = !rst_n;
  end

endmodule
