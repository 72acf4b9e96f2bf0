`timescale 1ns/1ps

module mbist_netlist_tb;

  localparam realtime CORE_PERIOD = 7.518;
  localparam realtime FABRIC_PERIOD = 20.0;
  localparam realtime RESET_LENGTH = 160.0;
  localparam realtime DRIVE_DELAY = 1.0;
  localparam int BIST_LIMIT = 6000;           // core cycles from mbist_en to mbist_done
  localparam int CLEARING_LIMIT = 400;        // core cycles to seed_ready after reset or BIST
  localparam int LEAVE_LIMIT = 8;             // core cycles to mbist_done low after mbist_en falls
  localparam int ENTER_LIMIT = 8;             // core cycles to the ready signals low after mbist_en rises
  localparam int WORDS = 256;

  // Two March C- passes of five reads and five writes a word, then one LFSR write and one MISR read
  localparam int READS_PER_WORD = 11;
  localparam int WRITES_PER_WORD = 11;

  // MACRO PINS
  // BIST pins of every macro by memory number, written by the BIST simulation script
  `include "mbist_probes.svh"

  // REGISTER MAP
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] BIST = 12'h01C;

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #(CORE_PERIOD / 2.0) clk = !clk;
  always #(FABRIC_PERIOD / 2.0) hclk = !hclk;

  // PORTS
  logic rst_n = 1'bx;
  logic hresetn = 1'bx;
  logic seed_ready;
  logic hit_ready;
  logic seg_valid;
  logic [63:0] seg_data;
  logic [191:0] cand_out;
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic [191:0] cand_in = '0;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [7:0] scan_out;
  logic mbist_en = 1'b0;
  logic mbist_done;
  logic mbist_fail;

  // single slave, so its own HREADYOUT is the bus HREADY
  wire ahb_hready = ahb_hreadyout;

  jujuy_sf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .seed_valid    (1'b0),
    .seed_ready    (seed_ready),
    .seed_data     (32'h0),
    .hit_valid     (1'b0),
    .hit_ready     (hit_ready),
    .hit_data      (64'h0),
    .seg_valid     (seg_valid),
    .seg_ready     (1'b1),
    .seg_data      (seg_data),
    .cand_in       (cand_in),
    .cand_out      (cand_out),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'b0011),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .mbist_en      (mbist_en),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // RESULT EXPECTED
  // +faulty_memory=N names the memory whose model copy has a stuck bit; none by default
  int faulty_memory = -1;
  logic [11:0] expected_flags = '0;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("MBIST_NETLIST ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // REGISTER READ
  task automatic read(input logic [11:0] address, output logic [31:0] value);
    ahb_hsel = 1'b1;
    ahb_haddr = {20'h0, address};
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    do
      @(posedge hclk);
    while (ahb_hready !== 1'b1);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    do
      @(posedge hclk);
    while (ahb_hreadyout !== 1'b1);
    value = ahb_hrdata;
    if (ahb_hresp !== 1'b0)
      fail($sformatf("read of %03h gave response %b", address, ahb_hresp));
    #(DRIVE_DELAY);
  endtask

  task automatic wait_seed_ready(string after);
    int cycles = 0;
    while (seed_ready !== 1'b1 && cycles < CLEARING_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    if (seed_ready !== 1'b1)
      fail($sformatf("seed_ready is %b %0d core cycles after %s", seed_ready, CLEARING_LIMIT, after));
  endtask

  // OPERATIONS AT THE MACRO PINS
  // Counted on the macros' own BIST clocks, in core cycles from the rise of mbist_en
  int bist_cycle = -1;
  int reads [MEMORIES][WORDS];
  int writes [MEMORIES][WORDS];
  int enabled_first [MEMORIES];
  int enabled_last [MEMORIES];
  int first_operation [MEMORIES];
  int last_operation [MEMORIES];
  int stray_operations [MEMORIES];
  int unknown_controls [MEMORIES];

  always @(posedge clk)
    if (bist_cycle >= 0)
      bist_cycle++;

  function automatic void note_operation(int memory);
    if (first_operation[memory] < 0)
      first_operation[memory] = bist_cycle;
    last_operation[memory] = bist_cycle;
  endfunction

  for (genvar memory = 0; memory < MEMORIES; memory++) begin : g_memory
    always @(posedge read_clock[memory])
      if (bist_enable[memory] === 1'b1) begin
        if ($isunknown({read_access[memory], read_address[memory]}))
          unknown_controls[memory]++;
        else if (read_access[memory]) begin
          reads[memory][read_address[memory]]++;
          note_operation(memory);
        end
      end

    always @(posedge write_clock[memory])
      if (bist_enable[memory] === 1'b1) begin
        if ($isunknown({write_access[memory], write_address[memory], stray_access[memory]}))
          unknown_controls[memory]++;
        else begin
          if (write_access[memory]) begin
            writes[memory][write_address[memory]]++;
            note_operation(memory);
          end
          if (stray_access[memory])
            stray_operations[memory]++;
        end
      end

    always @(posedge clk)
      if (bist_enable[memory] === 1'b1) begin
        if (enabled_first[memory] < 0)
          enabled_first[memory] = bist_cycle;
        enabled_last[memory] = bist_cycle;
      end
  end

  // RESULT BY MEMORY
  // Every word of every macro must see the whole program, and only the faulty memory may fail
  task automatic report_memories(logic [11:0] flags);
    for (int memory = 0; memory < MEMORIES; memory++) begin
      int read_total = 0;
      int write_total = 0;
      int short_words = 0;
      for (int word = 0; word < WORDS; word++) begin
        read_total += reads[memory][word];
        write_total += writes[memory][word];
        if (reads[memory][word] != READS_PER_WORD || writes[memory][word] != WRITES_PER_WORD)
          short_words++;
      end
      $display("MBIST_NETLIST memory %0d %s: %s, flag %b, BIST_EN in cycles %0d to %0d, %s", memory,
               memory_name[memory], flags[memory] === expected_flags[memory] ? "as expected" : "wrong",
               flags[memory], enabled_first[memory], enabled_last[memory],
               $sformatf("operations in cycles %0d to %0d, %0d reads, %0d writes, %0d words off %0d/%0d",
                         first_operation[memory], last_operation[memory], read_total, write_total, short_words,
                         READS_PER_WORD, WRITES_PER_WORD));
      if (flags[memory] !== expected_flags[memory])
        fail($sformatf("memory %0d flag %b, expected %b", memory, flags[memory], expected_flags[memory]));
      if (short_words != 0)
        fail($sformatf("memory %0d: %0d words not read %0d and written %0d times", memory, short_words,
                       READS_PER_WORD, WRITES_PER_WORD));
      if (bist_enable[memory] !== 1'b0)
        fail($sformatf("memory %0d: BIST_EN %b after BIST", memory, bist_enable[memory]));
      if (stray_operations[memory] != 0 || unknown_controls[memory] != 0)
        fail($sformatf("memory %0d: %0d operations on the wrong port, %0d unknown controls", memory,
                       stray_operations[memory], unknown_controls[memory]));
    end
  endtask

  // CANDIDATE BUS
  // cand_out must equal cand_in of two edges earlier in every phase of this bench
  logic [191:0] cand_sampled = 'x;
  logic [191:0] cand_expected = 'x;
  int cand_compared_bist = 0;
  int cand_compared_other = 0;
  int cand_mismatches = 0;

  always @(posedge clk) begin
    cand_expected = cand_sampled;
    cand_sampled = cand_in;
    #(DRIVE_DELAY);
    for (int word = 0; word < 6; word++)
      cand_in[32 * word +: 32] = $urandom;
  end

  always @(negedge clk)
    if (!$isunknown(cand_expected)) begin
      if (mbist_en)
        cand_compared_bist++;
      else
        cand_compared_other++;
      if (cand_out !== cand_expected) begin
        cand_mismatches++;
        if (cand_mismatches <= 3)
          fail($sformatf("cand_out %h, expected %h", cand_out, cand_expected));
      end
    end

  // SEQUENCE
  initial begin
    int cycles;
    logic [31:0] value;
    logic [11:0] flags_read;
    if ($value$plusargs("faulty_memory=%d", faulty_memory))
      expected_flags[faulty_memory] = 1'b1;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      for (int word = 0; word < WORDS; word++) begin
        reads[memory][word] = 0;
        writes[memory][word] = 0;
      end
      enabled_first[memory] = -1;
      enabled_last[memory] = -1;
      first_operation[memory] = -1;
      last_operation[memory] = -1;
      stray_operations[memory] = 0;
      unknown_controls[memory] = 0;
    end

    // both resets, then the clearing sweep
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    wait_seed_ready("reset");

    // memory BIST, entered off the clock edge
    @(posedge clk);
    #(CORE_PERIOD / 3.0);
    mbist_en = 1'b1;
    bist_cycle = 0;
    cycles = 0;
    while (mbist_done !== 1'b1 && cycles < BIST_LIMIT) begin
      @(posedge clk);
      cycles++;
      if ($isunknown({mbist_done, mbist_fail}))
        fail($sformatf("mbist_done %b mbist_fail %b in cycle %0d", mbist_done, mbist_fail, cycles));
      if (cycles > ENTER_LIMIT && (seed_ready !== 1'b0 || hit_ready !== 1'b0))
        fail($sformatf("seed_ready %b hit_ready %b during BIST", seed_ready, hit_ready));
      if (errors > 10)
        break;
    end
    if (mbist_done !== 1'b1)
      fail($sformatf("mbist_done not high after %0d core cycles", BIST_LIMIT));
    else if (mbist_fail !== (faulty_memory >= 0))
      fail($sformatf("mbist_fail %b, expected %b", mbist_fail, faulty_memory >= 0));
    $display("MBIST_NETLIST mbist_done after %0d core cycles, mbist_fail %b", cycles, mbist_fail);

    // result registers
    read(BIST, value);
    if (value[17:16] !== {faulty_memory >= 0, 1'b1} || value[11:0] !== expected_flags)
      fail($sformatf("BIST register %08h, expected done 1, fail %b, flags %03h", value, faulty_memory >= 0,
                     expected_flags));
    $display("MBIST_NETLIST BIST register %08h: done %b, fail %b, flags %03h", value, value[16], value[17],
             value[11:0]);
    for (int memory = 0; memory < MEMORIES; memory++)
      if (value[memory] === 1'b1)
        $display("MBIST_NETLIST memory %0d %s failed", memory, memory_name[memory]);
    flags_read = value[11:0];
    read(STATUS, value);
    if (value[3:1] !== {faulty_memory >= 0, 2'b11})
      fail($sformatf("STATUS %08h, expected BIST_ACTIVE 1, BIST_DONE 1, BIST_FAIL %b", value, faulty_memory >= 0));

    // back to functional mode without a reset
    mbist_en = 1'b0;
    repeat (LEAVE_LIMIT)
      @(posedge clk);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      fail($sformatf("mbist_done %b mbist_fail %b after mbist_en fell", mbist_done, mbist_fail));
    wait_seed_ready("memory BIST");
    report_memories(flags_read);

    $display("MBIST_NETLIST cand_out: %0d cycles compared during BIST and %0d outside it, %0d mismatches",
             cand_compared_bist, cand_compared_other, cand_mismatches);
    if (cand_compared_bist < BIST_LIMIT / 2)
      fail($sformatf("cand_out compared in only %0d BIST cycles", cand_compared_bist));

    if (errors == 0)
      $display("MBIST_NETLIST PASS: done in %0d core cycles, fail %b, flags %03h as expected", cycles,
               faulty_memory >= 0, expected_flags);
    else
      $error("MBIST_NETLIST FAIL: %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #((BIST_LIMIT + 3 * CLEARING_LIMIT) * CORE_PERIOD + 10000.0);
    $error("MBIST_NETLIST FAIL: watchdog at %0.0f ns", $realtime);
    $finish;
  end

endmodule
