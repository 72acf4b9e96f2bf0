module jsf_tb_ahb_monitor (
  input logic        hclk,
  input logic        hresetn,
  input logic        hsel,
  input logic [31:0] haddr,
  input logic [1:0]  htrans,
  input logic        hwrite,
  input logic [2:0]  hsize,
  input logic        hready,
  input logic        hreadyout,
  input logic        hresp,
  input logic [31:0] hrdata
);

  timeunit 1ns;
  timeprecision 1ps;

  import jsf_tb_report_pkg::*;

  // WAIT LIMITS
  // Core-side registers answer within 16 hclk cycles; a table access may wait up to 40 core cycles more.
  localparam int REGISTER_WAITS = 16;
  localparam int TABLE_WAITS = 16 + 16;

  bit data_phase = 0;
  bit data_write = 0;
  logic [11:0] data_offset = '0;
  int waits = 0;
  bit error_first = 0;
  longint transfers = 0;
  longint error_responses = 0;
  int most_register_waits = 0;
  int most_table_waits = 0;

  function automatic bit is_table(logic [11:0] offset);
    return offset[11:10] == 2'b01 || offset[11:10] == 2'b10;
  endfunction

  always @(posedge hclk) begin
    if (!armed)
      ;
    else if (!hresetn) begin
      // HREADYOUT HIGH IN RESET
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("AHB: hreadyout %b hresp %b during hresetn, expected 1 and 0", hreadyout, hresp));
      data_phase = 0;
      error_first = 0;
    end
    else begin
      if ($isunknown({hreadyout, hresp}))
        fail($sformatf("AHB: hreadyout %b hresp %b unknown", hreadyout, hresp));

      // RESPONSE RULES
      if (error_first && !(hresp && hreadyout))
        fail($sformatf("AHB: ERROR response not completed in its second cycle (hresp %b hreadyout %b)", hresp,
                       hreadyout));
      if (hresp && hreadyout && !error_first)
        fail("AHB: ERROR response with hreadyout high in its first cycle");
      if (!data_phase && !(hreadyout && !hresp))
        fail($sformatf("AHB: response hreadyout %b hresp %b with no transfer in its data phase", hreadyout, hresp));
      error_first = data_phase && hresp && !hreadyout;

      // DATA PHASE
      if (data_phase) begin
        if (hreadyout) begin
          transfers++;
          if (hresp)
            error_responses++;
          else if (!data_write && $isunknown(hrdata))
            fail($sformatf("AHB: read data %h of %03h unknown", hrdata, data_offset));
          data_phase = 0;
        end
        else begin
          waits++;
          if (is_table(data_offset) && waits > TABLE_WAITS)
            fail($sformatf("AHB: table access to %03h has waited %0d hclk cycles", data_offset, waits));
          if (!is_table(data_offset) && waits > REGISTER_WAITS)
            fail($sformatf("AHB: register access to %03h has waited %0d hclk cycles", data_offset, waits));
          if (is_table(data_offset) && waits > most_table_waits)
            most_table_waits = waits;
          if (!is_table(data_offset) && waits > most_register_waits)
            most_register_waits = waits;
        end
      end

      // ADDRESS PHASE
      if (hsel && htrans[1] && hready) begin
        data_phase = 1;
        data_write = hwrite;
        data_offset = haddr[11:0];
        waits = 0;
      end
    end
  end

endmodule
