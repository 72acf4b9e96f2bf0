package jsf_tb_records_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime NEVER = 1.0e18;

  // AHB TRANSFER OUTCOMES
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABANDONED = 2;

  // SEGMENT PORT READY PATTERNS
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD = 2;

  // CANDIDATE BUS ACTIVITY
  localparam int BUS_STEADY = 0;
  localparam int BUS_ORDINARY = 1;   // one 32-bit word of six changes in one cycle of four
  localparam int BUS_RANDOM = 2;     // every bit random every cycle

  // SEED IN FLIGHT
  class jsf_tb_seed_job;
    logic [31:0] seed;
    int sequence_number;
    logic [31:0] config_value;
    logic [63:0] hits[$];
    realtime hit_times[$];
    longint accept_cycle;
    longint first_hit_cycle;
    bit intake_gap;
    longint last_hit_cycle;
    longint last_used_cycle;
    bit complete;

    function new(logic [31:0] seed, int sequence_number, longint accept_cycle);
      this.seed = seed;
      this.sequence_number = sequence_number;
      this.config_value = '0;
      this.accept_cycle = accept_cycle;
      this.first_hit_cycle = accept_cycle;
      this.intake_gap = 0;
      this.last_hit_cycle = accept_cycle;
      this.last_used_cycle = accept_cycle;
      this.complete = seed[5:0] == 0;
    endfunction
  endclass

  // ONE AHB WRITE OF A TABLE ENTRY
  // start is the beginning of the address phase, done the end of the data phase; an unresolved write may or may
  // not have taken effect, and done stays NEVER until a read tells.
  class jsf_tb_table_write;
    logic [15:0] data;
    realtime start;
    realtime done;
    bit resolved;

    function new(logic [15:0] data, realtime start, realtime done, bit resolved);
      this.data = data;
      this.start = start;
      this.done = done;
      this.resolved = resolved;
    endfunction
  endclass

  // VALUE WITH ITS RECENT HISTORY
  class jsf_tb_timed_value;
    logic [31:0] values[$];
    realtime times[$];

    function new(logic [31:0] value);
      set(value, 0);
    endfunction

    function void set(logic [31:0] value, realtime at);
      values.push_back(value);
      times.push_back(at);
      if (values.size() > 64) begin
        void'(values.pop_front());
        void'(times.pop_front());
      end
    endfunction

    function logic [31:0] now();
      return values[values.size() - 1];
    endfunction

    // HELD WITHIN A WINDOW
    function bit held(logic [31:0] value, logic [31:0] mask, realtime first, realtime last);
      for (int i = 0; i < values.size(); i++) begin
        realtime ended = i + 1 < values.size() ? times[i + 1] : NEVER;
        if (ended >= first && times[i] <= last && ((values[i] ^ value) & mask) == 0)
          return 1;
      end
      return 0;
    endfunction
  endclass

endpackage
