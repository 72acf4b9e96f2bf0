module jsf_tb_segment_sink (
  input  logic        clk,
  input  logic        seg_valid,
  output logic        seg_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  import jsf_tb_records_pkg::*;

  localparam realtime DRIVE_DELAY = 1.0;

  int mode = READY_ALWAYS;
  int ready_percent = 50;
  bit stalled = 0;   // seg_ready was low while seg_valid was high

  initial seg_ready = 1'b0;

  always @(posedge clk)
    if (seg_valid === 1'b1 && seg_ready === 1'b0)
      stalled = 1;

  always @(posedge clk) begin
    #(DRIVE_DELAY);
    case (mode)
      READY_ALWAYS: seg_ready = 1'b1;
      READY_RANDOM: seg_ready = $urandom_range(99) < ready_percent;
      default: seg_ready = 1'b0;
    endcase
  end

endmodule
