module jsf_tb_candidate_bus (
  input  logic         clk,
  output logic [191:0] cand_in,
  input  logic [191:0] cand_out
);

  timeunit 1ns;
  timeprecision 1ps;

  import jsf_tb_report_pkg::*;
  import jsf_tb_records_pkg::*;

  localparam realtime DRIVE_DELAY = 1.0;

  int mode = BUS_ORDINARY;
  logic [191:0] sampled[3];
  int samples = 0;
  longint checked = 0;

  initial begin
    cand_in = '0;
    for (int i = 0; i < 3; i++)
      sampled[i] = '0;
  end

  // TWO EDGES PIN TO PIN
  always @(posedge clk) begin
    sampled[2] = sampled[1];
    sampled[1] = sampled[0];
    sampled[0] = cand_in;
    if (samples < 3)
      samples++;
    if (samples == 3) begin
      checked++;
      if (cand_out !== sampled[2])
        fail($sformatf("candidate bus: cand_out %h, expected %h", cand_out, sampled[2]));
    end
  end

  always @(posedge clk) begin
    #(DRIVE_DELAY);
    case (mode)
      BUS_RANDOM:
        for (int word = 0; word < 6; word++)
          cand_in[word * 32 +: 32] = $urandom;
      BUS_ORDINARY:
        if ($urandom_range(3) == 0)
          cand_in[$urandom_range(5) * 32 +: 32] = $urandom;
      default: ;
    endcase
  end

endmodule
