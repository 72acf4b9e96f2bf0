package jsf_tb_report_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ERROR COUNT
  int errors = 0;
  int error_limit = 25;

  // The design's outputs are judged only once the first reset has acted.
  bit armed = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

endpackage
