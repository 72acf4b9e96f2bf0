module jsf_tb_stream_source (
  input  logic        clk,
  output logic        valid,
  output logic [63:0] data,
  input  logic        ready
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime DRIVE_DELAY = 1.0;

  logic [63:0] words[$];
  int gap_percent = 0;   // chance of idle cycles after a transfer
  int gap_longest = 1;
  int gap_left = 0;
  bit paused = 0;        // no new word is offered while set
  longint transfers = 0;
  longint busy_cycles = 0;  // cycles with valid high and ready low

  initial begin
    valid = 1'b0;
    data = '0;
  end

  // SAMPLING
  // Handshakes are judged in an always block, which sees the ports as they were before the edge, and the port
  // is driven a little later.
  bit offered = 0;
  logic [63:0] offered_word = '0;

  always @(posedge clk) begin
    if (valid && ready) begin
      transfers++;
      offered = 0;
      if (gap_percent > 0 && $urandom_range(99) < gap_percent)
        gap_left = $urandom_range(gap_longest, 1);
    end
    else if (valid)
      busy_cycles++;
    if (!offered) begin
      if (gap_left > 0)
        gap_left--;
      else if (!paused && words.size() > 0) begin
        offered_word = words.pop_front();
        offered = 1;
      end
    end
  end

  // DRIVING
  always @(posedge clk) begin
    #(DRIVE_DELAY);
    valid = offered;
    data = offered ? offered_word : {$urandom, $urandom};
  end

  function automatic void push(logic [63:0] word);
    words.push_back(word);
  endfunction

  // PORT RESET
  function automatic void flush();
    words.delete();
    offered = 0;
    valid = 1'b0;
    gap_left = 0;
  endfunction

  function automatic bit empty();
    return words.size() == 0 && !offered;
  endfunction

endmodule
