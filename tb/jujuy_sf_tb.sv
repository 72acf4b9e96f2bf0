module jujuy_sf_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import jsf_tb_report_pkg::*;
  import jsf_tb_model_pkg::*;
  import jsf_tb_workload_pkg::*;
  import jsf_tb_records_pkg::*;

  // REGISTER MAP
  localparam logic [31:0] ID = 32'h000;
  localparam logic [31:0] STATUS = 32'h004;
  localparam logic [31:0] CONFIG = 32'h008;
  localparam logic [31:0] TABLES = 32'h00C;
  localparam logic [31:0] SEEDS = 32'h010;
  localparam logic [31:0] SEGMENTS = 32'h014;
  localparam logic [31:0] DROPPED = 32'h018;
  localparam logic [31:0] BIST = 32'h01C;
  localparam logic [31:0] RT0 = 32'h400;
  localparam logic [31:0] RT1 = 32'h800;

  // LIMITS OF THE SPECIFICATION
  localparam int SEED_CYCLES_LIMIT = 470;
  localparam int LATENCY_LIMIT = 560;
  // Seed period and worst latency that the specification derives from the pipeline depths and records for
  // back-to-back 32-hit seeds.
  localparam real SEED_CYCLES_RECORDED = 453.0;
  localparam int LATENCY_RECORDED = 525;
  localparam int VIRUS_CYCLES_LIMIT = 50000;
  localparam int BIST_CYCLES_LIMIT = 6000;
  // March C- of 10 operations a word on two backgrounds and a pseudorandom write and read of every word, on
  // single-port memories that take one operation a cycle: 2 * 10 * 256 + 2 * 256.
  localparam int BIST_CYCLES_LEAST = 5632;
  localparam int INTAKE_CYCLES_LIMIT = 40;   // 32 hits with one cycle of six taken by votes
  localparam realtime RESET_LENGTH = 160.0;
  localparam realtime HCLK_PERIOD = 20.0;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  realtime core_period = 7.518;

  // PORTS
  logic seed_valid;
  logic seed_ready;
  logic [63:0] seed_word;
  logic hit_valid;
  logic hit_ready;
  logic [63:0] hit_data;
  logic seg_valid;
  logic seg_ready;
  logic [63:0] seg_data;
  logic [191:0] cand_in;
  logic [191:0] cand_out;
  logic hresetn;
  logic ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic ahb_hmastlock;
  logic [31:0] ahb_hwdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;
  logic mbist_en = 1'b0;
  logic mbist_done;
  logic mbist_fail;

  // The only slave on the bus, so its own HREADYOUT is the bus HREADY.
  wire ahb_hready = ahb_hreadyout;

  // DESIGN
  jujuy_sf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .seed_valid    (seed_valid),
    .seed_ready    (seed_ready),
    .seed_data     (seed_word[31:0]),
    .hit_valid     (hit_valid),
    .hit_ready     (hit_ready),
    .hit_data      (hit_data),
    .seg_valid     (seg_valid),
    .seg_ready     (seg_ready),
    .seg_data      (seg_data),
    .cand_in       (cand_in),
    .cand_out      (cand_out),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_en      (mbist_en),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // BENCH PARTS
  jsf_tb_stream_source seeds (
    .clk   (clk),
    .valid (seed_valid),
    .data  (seed_word),
    .ready (seed_ready)
  );

  jsf_tb_stream_source hits (
    .clk   (clk),
    .valid (hit_valid),
    .data  (hit_data),
    .ready (hit_ready)
  );

  jsf_tb_segment_sink sink (
    .clk       (clk),
    .seg_valid (seg_valid),
    .seg_ready (seg_ready)
  );

  jsf_tb_candidate_bus bus (
    .clk      (clk),
    .cand_in  (cand_in),
    .cand_out (cand_out)
  );

  jsf_tb_ahb_master master (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hmastlock (ahb_hmastlock),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  jsf_tb_ahb_monitor monitor (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  jsf_tb_scoreboard board (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .mbist_en   (mbist_en),
    .seed_valid (seed_valid),
    .seed_ready (seed_ready),
    .seed_data  (seed_word[31:0]),
    .hit_valid  (hit_valid),
    .hit_ready  (hit_ready),
    .hit_data   (hit_data),
    .seg_valid  (seg_valid),
    .seg_ready  (seg_ready),
    .seg_data   (seg_data),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (ahb_hsel),
    .haddr      (ahb_haddr),
    .htrans     (ahb_htrans),
    .hwrite     (ahb_hwrite),
    .hsize      (ahb_hsize),
    .hready     (ahb_hready),
    .hreadyout  (ahb_hreadyout),
    .hresp      (ahb_hresp),
    .hwdata     (ahb_hwdata),
    .hrdata     (ahb_hrdata)
  );

  // HANDSHAKE RULES
  jsf_tb_handshake_checker seed_rules (
    .clk    (clk),
    .rst_n  (rst_n),
    .exempt (mbist_en),
    .valid  (seed_valid),
    .ready  (seed_ready),
    .data   ({32'h0, seed_word[31:0]})
  );

  jsf_tb_handshake_checker hit_rules (
    .clk    (clk),
    .rst_n  (rst_n),
    .exempt (mbist_en),
    .valid  (hit_valid),
    .ready  (hit_ready),
    .data   (hit_data)
  );

  jsf_tb_handshake_checker segment_rules (
    .clk    (clk),
    .rst_n  (rst_n),
    .exempt (mbist_en),
    .valid  (seg_valid),
    .ready  (seg_ready),
    .data   (seg_data)
  );

  // RUN STATE
  string test_name = "sustained";
  int seed_number = 1;
  realtime watchdog_ns = 1.0e6;
  longint cycle = 0;
  bit released_once = 0;

  // REFERENCE VECTORS AND DIRECTED SEEDS
  logic [71:0] stimulus_lines[0:32767];
  logic [63:0] expected_lines[0:4095];
  logic [15:0] table_lines[0:255];
  logic [15:0] bist_words[0:255];
  logic [31:0] vector_seeds[$];
  logic [63:0] vector_hits[$];
  logic [63:0] vector_segments[$];
  logic [63:0] out_of_window_hits[$];
  logic [31:0] directed_seeds[$];

  always @(posedge clk)
    cycle++;

  // CONTROL OUTPUTS ARE NEVER UNKNOWN AFTER RESET
  always @(posedge clk)
    if (released_once && rst_n) begin
      if ($isunknown({seed_ready, hit_ready, seg_valid, mbist_done, mbist_fail}))
        fail($sformatf("unknown control output: seed_ready %b hit_ready %b seg_valid %b mbist_done %b mbist_fail %b",
                       seed_ready, hit_ready, seg_valid, mbist_done, mbist_fail));
      if (seg_valid === 1'b1 && $isunknown(seg_data))
        fail($sformatf("unknown segment data %h", seg_data));
    end

  // MEMORY BIST OUTPUTS
  // The memories have no faults, and mbist_done falls within a few cycles of mbist_en.
  int bist_idle_cycles = 0;

  always @(posedge clk) begin
    bist_idle_cycles = mbist_en ? 0 : bist_idle_cycles + 1;
    if (released_once && rst_n && mbist_fail === 1'b1)
      fail("mbist_fail is high");
    if (released_once && rst_n && bist_idle_cycles > 10 && mbist_done === 1'b1)
      fail("mbist_done is high with mbist_en low");
  end

  // WATCHDOG
  initial begin
    #1;
    while ($realtime < watchdog_ns)
      #(10000.0);
    $display("BENCH ERROR: watchdog expired at %0.0f ns in run %s", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // Test steps live in a class, so that the simulator compiles each once instead of copying it into every caller.
  class jsf_tb_steps;

    // COMMON STEPS

    task automatic core_cycles(int count);
      repeat (count)
        @(posedge clk);
    endtask

    task automatic fabric_cycles(int count);
      repeat (count)
        @(posedge hclk);
    endtask

    // BETWEEN CLK EDGES
    task automatic off_edge_delay();
      @(posedge clk);
      #(0.5 + real'($urandom_range(6000)) / 1000.0);
    endtask

    task automatic read(logic [31:0] address, output logic [31:0] value);
      master.read(address, value);
    endtask

    // POLL A REGISTER
    task automatic poll(logic [31:0] address, logic [31:0] mask, logic [31:0] expected, int limit, string what);
      logic [31:0] value;
      for (int i = 0; i < limit; i++) begin
        read(address, value);
        if ((value & mask) == expected)
          return;
      end
      fail($sformatf("%s: register %03h still %08h after %0d reads", what, address[11:0], value, limit));
    endtask

    // CORE OUT OF RESET AND SWEEP
    task automatic wait_core_ready();
      poll(STATUS, 32'h1, 32'h0, 40, "CORE_RESET after the core reset");
      poll(TABLES, 32'h4, 32'h0, 100, "TABLES.CLEARING after the reset or BIST");
    endtask

    // Both resets fall before the first clock edge and rise in random order. They start high, so that their fall is
    // an edge even where the simulator starts every variable at zero. From a random start, a flop whose reset net
    // was already low takes its reset at a clock edge, so outputs are judged from the fourth edge on.
    task automatic power_up();
      #0.5;
      rst_n = 1'b0;
      master.assert_reset();
      core_cycles(4);
      armed = 1;
      #(RESET_LENGTH + real'($urandom_range(40000)) / 1000.0);
      fork
        begin
          #(real'($urandom_range(30000)) / 1000.0);
          rst_n = 1'b1;
        end
        master.release_reset();
      join
      released_once = 1;
      check_reset_values();
      wait_core_ready();
    endtask

    // REGISTERS AFTER A CORE RESET
    task automatic check_reset_values();
      logic [31:0] value;
      master.read_expect(ID, 32'h4A53_4631, '1);
      poll(STATUS, 32'h1, 32'h0, 40, "CORE_RESET after the core reset");
      master.read_expect(CONFIG, CONFIG_RESET, 32'h1FFF_001F);
      read(TABLES, value);
      if (value[1:0] !== 2'b11)
        fail($sformatf("TABLES %08h after the core reset, expected both invalid bits set", value));
      master.read_expect(SEEDS, 0, '1);
      master.read_expect(SEGMENTS, 0, '1);
      master.read_expect(DROPPED, 0, '1);
      master.read_expect(BIST, 0, 32'h0003_0FFF);
    endtask

    // TABLE LOAD
    task automatic load_tables();
      int ids[$];
      for (int m = 0; m < 2; m++)
        for (int a = 0; a < 256; a++)
          ids.push_back(master.post(1, (m == 0 ? RT0 : RT1) + 4 * a, {16'h0000, drift_tables[m][a]}, 3'd2));
      master.drain();
      foreach (ids[i])
        if (master.result_status[ids[i]] != OKAY)
          fail($sformatf("table write %0d ended with %s", i, master.status_name(master.result_status[ids[i]])));
      master.write(TABLES, 32'h3);
      master.read_expect(TABLES, 32'h0, 32'h3);
    endtask

    function automatic void send(logic [31:0] seed, logic [63:0] hit_words[$]);
      seeds.push({32'h0, seed});
      foreach (hit_words[i])
        hits.push(hit_words[i]);
    endfunction

    function automatic void flush_sources();
      seeds.flush();
      hits.flush();
    endfunction

    // ALL SEGMENTS OUT
    task automatic wait_idle(int limit);
      int waited = 0;
      while (!(seeds.empty() && hits.empty() && board.idle())) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("no progress: %0d seeds and %0d hits not accepted, %0d segments missing after %0d cycles",
                         seeds.words.size() + seeds.offered, hits.words.size() + hits.offered, board.jobs.size(),
                         limit));
          if (board.jobs.size() > 0)
            note($sformatf("oldest seed waiting: %08h with %0d of %0d hits, sequence %0d, after %0d segments",
                           board.jobs[0].seed, board.jobs[0].hits.size(), seed_hits(board.jobs[0].seed),
                           board.jobs[0].sequence_number, board.segments_checked));
          $display("BENCH FAIL with %0d errors", errors);
          $finish;
        end
      end
    endtask

    // REALISTIC SEEDS
    task automatic send_realistic(int counts[$]);
      logic [63:0] hit_words[$];
      foreach (counts[i]) begin
        logic [31:0] seed = realistic_seed(counts[i], hit_words);
        send(seed, hit_words);
      end
    endtask

    // REFERENCE VECTORS

    function automatic bit readable(string path);
      int handle = $fopen(path, "r");
      if (handle == 0) begin
        fail($sformatf("cannot read %s", path));
        $display("BENCH FAIL with %0d errors", errors);
        $finish;
        return 0;
      end
      $fclose(handle);
      return 1;
    endfunction

    task automatic read_tables();
      if (!readable("tests/cases/rt0.hex") || !readable("tests/cases/rt1.hex"))
        return;
      $readmemh("tests/cases/rt0.hex", table_lines);
      foreach (table_lines[a])
        drift_tables[0][a] = table_lines[a];
      $readmemh("tests/cases/rt1.hex", table_lines);
      foreach (table_lines[a])
        drift_tables[1][a] = table_lines[a];
    endtask

    // Words that the reference model's pseudorandom write pass leaves in a 16-bit memory.
    task automatic read_bist_words();
      if (!readable("tests/cases/bist_rt.hex"))
        return;
      $readmemh("tests/cases/bist_rt.hex", bist_words);
    endtask

    task automatic read_vectors(string name);
      string stimulus = {"tests/cases/", name, ".stim.hex"};
      string expectation = {"tests/cases/", name, ".expect.hex"};
      vector_seeds.delete();
      vector_hits.delete();
      vector_segments.delete();
      if (!readable(stimulus) || !readable(expectation))
        return;
      for (int i = 0; i < 32768; i++)
        stimulus_lines[i] = '0;
      for (int i = 0; i < 4096; i++)
        expected_lines[i] = '1;
      $readmemh(stimulus, stimulus_lines);
      $readmemh(expectation, expected_lines);
      for (int i = 0; i < 32768 && stimulus_lines[i][71:64] != 8'h00; i++)
        if (stimulus_lines[i][71:64] == 8'h01)
          vector_seeds.push_back(stimulus_lines[i][31:0]);
        else
          vector_hits.push_back(stimulus_lines[i][63:0]);
      for (int i = 0; i < 4096 && expected_lines[i] !== '1; i++)
        vector_segments.push_back(expected_lines[i]);
      if (vector_segments.size() != vector_seeds.size())
        fail($sformatf("%s: %0d seeds but %0d expected segments", name, vector_seeds.size(), vector_segments.size()));
      note($sformatf("vectors %s: %0d seeds, %0d hits", name, vector_seeds.size(), vector_hits.size()));
    endtask

    // BENCH MODEL AGAINST THE VECTORS
    function automatic void cross_check_vectors(string name);
      int next_hit = 0;
      int mismatches = 0;
      foreach (vector_seeds[s]) begin
        logic [63:0] hit_words[$];
        longint radii[$];
        logic [63:0] expected;
        for (int h = 0; h < seed_hits(vector_seeds[s]) && next_hit + h < vector_hits.size(); h++) begin
          logic [63:0] hit = vector_hits[next_hit + h];
          hit_words.push_back(hit);
          radii.push_back(radius(drift_tables[table_of(hit)][table_address(hit)], hit));
        end
        next_hit += seed_hits(vector_seeds[s]);
        expected = segment(vector_seeds[s], hit_words, radii, CONFIG_RESET, s);
        if (s < vector_segments.size() && expected != vector_segments[s]) begin
          mismatches++;
          fail($sformatf("%s seed %0d: the bench model gives %s, the reference vectors %s", name, s, describe(expected),
                         describe(vector_segments[s])));
        end
      end
      if (next_hit != vector_hits.size())
        fail($sformatf("%s: seeds announce %0d hits, the file holds %0d", name, next_hit, vector_hits.size()));
      note($sformatf("bench model against %s reference vectors: %0d seeds, %0d mismatches", name, vector_seeds.size(),
                     mismatches));
    endfunction

    function automatic void send_vectors();
      foreach (vector_seeds[s])
        seeds.push({32'h0, vector_seeds[s]});
      foreach (vector_hits[h])
        hits.push(vector_hits[h]);
    endfunction

    // FIGURES

    // STEADY-STATE FIGURES
    function automatic void report_figures(int warm_up);
      real seed_cycles = board.seed_cycles(warm_up);
      if (seed_cycles == 0)
        fail("too few segments to measure the cycles a seed");
      $display("FIGURE seed_cycles %0.1f", seed_cycles);
      report_latency();
      if (seed_cycles > SEED_CYCLES_LIMIT)
        fail($sformatf("%0.1f cycles a seed in steady state, over the limit of %0d", seed_cycles, SEED_CYCLES_LIMIT));
      if (seed_cycles != SEED_CYCLES_RECORDED || board.worst_latency != LATENCY_RECORDED)
        fail($sformatf("%0.1f cycles a seed and %0d cycles of latency, the specification gives %0.1f and %0d",
                       seed_cycles, board.worst_latency, SEED_CYCLES_RECORDED, LATENCY_RECORDED));
    endfunction

    // Latency counts only where seg_ready never held a segment back.
    function automatic void report_latency();
      if (sink.stalled)
        fail("bench: latency asked of a run that stalled the segment port");
      $display("FIGURE latency_cycles %0d", board.worst_latency);
      note($sformatf("worst latency for seed %08h of %0d hits", board.worst_latency_seed,
                     seed_hits(board.worst_latency_seed)));
      if (board.worst_latency > LATENCY_LIMIT)
        fail($sformatf("latency of %0d cycles from a seed's last hit to its segment, over the limit of %0d",
                       board.worst_latency, LATENCY_LIMIT));
    endfunction

    // TESTS

    // SUSTAINED WORKLOAD
    task automatic test_sustained();
      watchdog_ns = 700.0e3;
      bus.mode = BUS_ORDINARY;
      sink.mode = READY_ALWAYS;
      read_tables();
      power_up();
      load_tables();
      read_vectors("sustained");
      cross_check_vectors("sustained");
      board.start_measure();
      $display("FIGURE workload_start_ns %0.0f", $realtime);
      send_vectors();
      wait_idle(60000);
      $display("FIGURE workload_end_ns %0.0f", $realtime);
      report_figures(3);
      read_counters();
    endtask

    // POWER VIRUS
    task automatic test_virus();
      longint start;
      watchdog_ns = 700.0e3;
      bus.mode = BUS_RANDOM;
      sink.mode = READY_ALWAYS;
      read_tables();
      power_up();
      load_tables();
      read_vectors("virus");
      cross_check_vectors("virus");
      board.start_measure();
      start = cycle;
      $display("FIGURE workload_start_ns %0.0f", $realtime);
      send_vectors();
      wait_idle(60000);
      $display("FIGURE workload_end_ns %0.0f", $realtime);
      report_figures(3);
      // The whole run counts, table loading included
      if (cycle >= VIRUS_CYCLES_LIMIT)
        fail($sformatf("the power-virus run took %0d core cycles, over %0d", cycle, VIRUS_CYCLES_LIMIT));
      note($sformatf("power-virus run: %0d core cycles, %0d of them the workload", cycle, cycle - start));
    endtask

    // SEED LENGTHS
    // Back to back at full hit rate, the hits of a seed wait for the banks and then enter across the start of its
    // voting. Each length then comes alone, so that only its count marks its end.
    task automatic test_hit_counts();
      int lengths[$] = '{32, 0, 1, 20, 32, 40, 0, 63, 1, 32, 20, 0, 0, 32, 1, 40, 32, 32};
      watchdog_ns = 700.0e3;
      sink.mode = READY_ALWAYS;
      read_tables();
      power_up();
      load_tables();
      board.start_measure();
      send_realistic(lengths);
      wait_idle(30000);
      foreach (lengths[i]) begin
        int alone[$] = '{lengths[i]};
        if (i >= 6)
          break;
        send_realistic(alone);
        wait_idle(3000);
        core_cycles($urandom_range(200, 20));
      end
      send_late_drops();
      note($sformatf("32 hits offered back to back entered in %0d cycles at most", board.worst_intake));
      if (board.worst_intake == 0)
        fail("no 32-hit seed entered at full rate");
      report_latency();
      read_counters();
    endtask

    // LATE DROPPED HITS
    // Seeds of 40 hits whose last eight come 300 cycles after the 32nd, when its votes have ended, so that the
    // peak search starts while hits of the seed are still owed. They are accepted, dropped and counted, and the
    // next seed's hits follow them.
    task automatic send_late_drops();
      for (int i = 0; i < 3; i++) begin
        logic [63:0] hit_words[$];
        logic [31:0] seed = realistic_seed(40, hit_words);
        seeds.push({32'h0, seed});
        for (int h = 0; h < USED_HITS; h++)
          hits.push(hit_words[h]);
        while (!hits.empty())
          @(posedge clk);
        core_cycles(300);
        for (int h = USED_HITS; h < 40; h++)
          hits.push(hit_words[h]);
        send_realistic('{20});
        wait_idle(3000);
      end
    endtask

    // SEGMENT-PORT STALLS AND VALID GAPS
    task automatic test_stalls();
      logic [63:0] hit_words[$];
      watchdog_ns = 1.5e6;
      read_tables();
      power_up();
      load_tables();
      seeds.gap_percent = 30;
      seeds.gap_longest = 12;
      hits.gap_percent = 25;
      hits.gap_longest = 6;

      // A seed of one hit out of the window between two full ones, under a long stall: its peak search has nothing
      // to read, but the seed after it must still wait for the refit to release its hit-buffer half.
      sink.mode = READY_HELD;
      for (int i = 0; i < 3; i++) begin
        int full[$] = '{32};
        logic [31:0] lone;
        send_realistic(full);
        lone = out_of_window_seed();
        send(lone, out_of_window_hits);
      end
      send_realistic('{32, 32});
      core_cycles(4000);
      sink.mode = READY_RANDOM;
      wait_idle(20000);

      // A 40-hit seed whose last eight hits come 1,000 cycles after the 32nd, when its refit has started and its
      // segment waits on the held port, then a 20-hit seed. The late hits are accepted, dropped and counted.
      sink.mode = READY_HELD;
      begin
        logic [31:0] seed = realistic_seed(40, hit_words);
        seeds.push({32'h0, seed});
        for (int h = 0; h < USED_HITS; h++)
          hits.push(hit_words[h]);
        while (!hits.empty())
          @(posedge clk);
        core_cycles(1000);
        for (int h = USED_HITS; h < 40; h++)
          hits.push(hit_words[h]);
        send_realistic('{20});
        for (int waited = 0; !hits.empty(); waited++) begin
          if (waited == 3000) begin
            fail("hits 33 to 40 of a seed, offered 1,000 cycles after its 32nd hit, not accepted in 3,000 cycles");
            break;
          end
          @(posedge clk);
        end
      end
      sink.mode = READY_RANDOM;
      wait_idle(20000);

      // random seeds, stalls up to 2500 cycles
      for (int i = 0; i < 30; i++) begin
        if (i % 3 == 0) begin
          int one[$] = '{$urandom_range(32, 8)};
          send_realistic(one);
        end
        else begin
          logic [31:0] seed = random_seed($urandom_range(63), hit_words);
          send(seed, hit_words);
        end
      end
      for (int i = 0; i < 6; i++) begin
        core_cycles($urandom_range(2000, 500));
        sink.mode = READY_HELD;
        core_cycles($urandom_range(2500, 300));
        sink.mode = READY_RANDOM;
        sink.ready_percent = $urandom_range(90, 10);
      end
      wait_idle(40000);
      read_counters();
    endtask

    // ONE HIT OUT OF THE WINDOW
    function automatic logic [31:0] out_of_window_seed();
      int tube = $urandom_range(100, 10);
      out_of_window_hits.delete();
      out_of_window_hits.push_back(make_hit(tube, $urandom_range(7), $urandom_range(400), random_reserved()));
      return make_seed(1, 336 * tube + 1600, longint'($urandom_range(100)) - 50);
    endfunction

    // EDGE CASES AND CONFIG
    task automatic test_edges();
      logic [31:0] settings[$] = '{32'h0000_0000, 32'h0280_001F, 32'h1FFF_0002};
      watchdog_ns = 900.0e3;
      sink.mode = READY_ALWAYS;
      read_tables();
      power_up();
      load_tables();
      read_vectors("edges");
      cross_check_vectors("edges");
      send_vectors();
      wait_idle(30000);
      send_directed();
      wait_idle(20000);
      check_directed();
      send_window_edges();
      send_exact_divisions();
      send_group_sweep();
      send_forwarding_chains();
      wait_idle(60000);
      foreach (settings[i]) begin
        master.write(CONFIG, settings[i]);
        master.read_expect(CONFIG, settings[i], 32'h1FFF_001F);
        send_vectors();
        send_directed();
        wait_idle(30000);
      end
      master.write(CONFIG, CONFIG_RESET);
      report_latency();
    endtask

    // DIRECTED SEEDS
    task automatic send_directed();
      logic [63:0] hit_words[$];
      logic [63:0] track[$];
      longint position = 20000;
      int noise_tube;
      directed_seeds.delete();

      // noise hit 90 bins off
      track_hits(position, 0, track);
      hit_words.delete();
      for (int layer = 0; layer < 8; layer++)
        foreach (track[t])
          if (int'(track[t][9:7]) == layer) begin
            hit_words.push_back(track[t]);
            break;
          end
      noise_tube = int'((position + 720) / 336);
      hit_words.push_back(make_hit(noise_tube, 3, 8, random_reserved()));
      directed_seeds.push_back(make_seed(hit_words.size(), position, 0));
      send(directed_seeds[$], hit_words);

      // single hit
      hit_words.delete();
      hit_words.push_back(track[0]);
      directed_seeds.push_back(make_seed(1, position, 0));
      send(directed_seeds[$], hit_words);

      // one layer, D = 0
      hit_words.delete();
      for (int tube = 59; tube < 61; tube++)
        hit_words.push_back(make_hit(tube, 5, time_for_radius(5, 168), random_reserved()));
      directed_seeds.push_back(make_seed(2, 336 * 60, 0));
      send(directed_seeds[$], hit_words);

      // saturation in one bin
      hit_words.delete();
      repeat (20)
        hit_words.push_back(make_hit(40, 2, 0, random_reserved()));
      directed_seeds.push_back(make_seed(20, 336 * 40, 0));
      send(directed_seeds[$], hit_words);
    endtask

    // Each directed seed must also show the effect it was built for.
    function automatic void check_directed();
      logic [63:0] found[4];
      bit seen[4];
      for (int d = 0; d < 4; d++)
        seen[d] = 0;
      foreach (board.received_seeds[i])
        for (int d = 0; d < 4; d++)
          if (board.received_seeds[i] == directed_seeds[d]) begin
            found[d] = board.received_segments[i];
            seen[d] = 1;
          end
      for (int d = 0; d < 4; d++)
        if (!seen[d]) begin
          fail($sformatf("no segment for directed seed %0d", d));
          return;
        end
      if (found[0][55:50] != 8 || found[0][58])
        fail($sformatf("the noise hit entered the fit: %s", describe(found[0])));
      if (!found[1][58] || found[1][55:50] != 1)
        fail($sformatf("a one-hit seed was corrected: %s", describe(found[1])));
      if (!found[2][58] || found[2][55:50] != 2)
        fail($sformatf("a seed on one layer was corrected: %s", describe(found[2])));
      if (found[3][36:32] != 30)
        fail($sformatf("twenty equal hits did not saturate both signs: %s", describe(found[3])));
    endfunction

    // MODEL SEGMENT OF A SEED TO SEND
    // The directed sets below choose their seeds by what the model makes of them, with CONFIG at its reset value.
    function automatic logic [63:0] model_segment(logic [31:0] seed, logic [63:0] hit_words[$]);
      longint radii[$];
      foreach (hit_words[h])
        radii.push_back(radius(drift_tables[table_of(hit_words[h])][table_address(hit_words[h])], hit_words[h]));
      return segment(seed, hit_words, radii, CONFIG_RESET, 0);
    endfunction

    // WINDOW EDGES
    // Seeds whose hits, all on one wire with no drift radius, vote along a line of bins that leaves the window at a
    // lane's first or last slope bin. At the upper edge the peak is the lane's first slope bin and intercept bin 255
    // or 254, and each such seed comes twice, so that the second votes there just after the clear-behind of the
    // first has passed. At the lower edge the peak is the lane's last slope bin and intercept bin 0, where the
    // seed's last vote lands just before the peak search reads that address.
    task automatic send_window_edges();
      int sent = 0;
      for (int lane = 0; lane < 4; lane++)
        for (int side = 0; side < 3; side++) begin
          logic [63:0] hit_words[$];
          logic [31:0] seed;
          int k = side == 2 ? 6 * lane + 5 : 6 * lane;
          int j = side == 2 ? 0 : 255 - side;
          if (window_edge_seed(k, j, hit_words, seed)) begin
            send(seed, hit_words);
            if (side < 2)
              send(seed, hit_words);
            sent++;
          end
          else
            fail($sformatf("bench: no seed found with its peak at slope bin %0d, intercept bin %0d", k, j));
        end
      note($sformatf("%0d seeds voting at the window's edges", sent));
    endtask

    // Layer 7 moves the line of bins down by 1.23 bins a slope step, and layer 0 moves it up. The intercept falls
    // 850/1024 into its bin at the upper edge and 100/1024 at the lower, so the next slope bin outward leaves the
    // window.
    function automatic bit window_edge_seed(int k, int j, ref logic [63:0] hit_words[$], output logic [31:0] seed);
      int layer = j == 0 ? 0 : 7;
      longint fraction = j == 0 ? 100 : 850;
      for (int attempt = 0; attempt < 20; attempt++) begin
        int tube = $urandom_range(100, 20);
        logic [63:0] hit = make_hit(tube, layer, 0, random_reserved());
        longint slope = longint'($urandom_range(200)) - 100;
        longint centre = 128 * wire_x(hit) - (slope + k - 12) * wire_y(hit);
        longint position = (centre - (longint'(j) - 128) * 1024 - fraction) / 128;
        logic [63:0] word;
        hit_words.delete();
        repeat (6)
          hit_words.push_back(make_hit(tube, layer, 0, random_reserved()));
        seed = make_seed(6, position, slope);
        word = model_segment(seed, hit_words);
        if (position >= 0 && position < 65536 && word[41:37] == k && word[49:42] == j)
          return 1;
      end
      return 0;
    endfunction

    // EXACT SLOPE DIVISIONS
    // Two-hit seeds whose slope correction 8 NT / D divides without remainder. A quotient bit then rests on a
    // partial remainder equal to the divisor, so a divider that compares against a wrong divisor in any step, or
    // that rounds off by one, gives another segment. Half of them have their hits on neighbouring layers.
    task automatic send_exact_divisions();
      int times[2][512];
      int found = 0;
      int attempts = 0;
      inverse_tables(times);
      while (found < 24 && attempts < 20000) begin
        logic [63:0] hit_words[$];
        logic [31:0] seed;
        logic [63:0] word;
        longint quotient;
        longint position = 3000 + $urandom_range(36000);
        longint slope = longint'($urandom_range(400)) - 200;
        int first_layer = $urandom_range(7);
        int second_layer = found % 2 == 0 ? first_layer ^ 1 : (first_layer + $urandom_range(7, 1)) % 8;
        attempts++;
        hit_words.push_back(hit_on_line(position, slope, first_layer, times));
        hit_words.push_back(hit_on_line(position, slope, second_layer, times));
        seed = make_seed(2, position, slope);
        word = model_segment(seed, hit_words);
        if (word[58] || fit_determinant == 0)
          continue;
        quotient = magnitude(fit_dividend) / fit_determinant;
        if (magnitude(fit_dividend) % fit_determinant != 0 || quotient == 0 || quotient > 2047)
          continue;
        send(seed, hit_words);
        found++;
      end
      note($sformatf("%0d seeds with an exact slope division, from %0d candidates", found, attempts));
      if (found < 24)
        fail($sformatf("bench: only %0d seeds with an exact slope division found", found));
    endtask

    // DRIFT TIME OF EACH RADIUS
    function automatic void inverse_tables(ref int times[2][512]);
      for (int m = 0; m < 2; m++) begin
        for (int r = 0; r < 512; r++)
          times[m][r] = -1;
        for (int drift_time = 1023; drift_time >= 0; drift_time--) begin
          logic [63:0] probe = make_hit(0, 4 * m, drift_time, '0);
          times[m][radius(drift_tables[m][table_address(probe)], probe)] = drift_time;
        end
        for (int r = 1; r < 512; r++)
          if (times[m][r] < 0)
            times[m][r] = times[m][r - 1];
      end
    endfunction

    // A hit near the line x = position + slope * y / 128, on the nearest wire, its drift time a few counts off.
    function automatic logic [63:0] hit_on_line(longint position, longint slope, int layer, ref int times[2][512]);
      logic [63:0] probe = make_hit(0, layer, 0, '0);
      longint x = position + slope * wire_y(probe) / 128;
      int tube = int'(clamp((x - 168 * (layer & 1) + 168) / 336, 0, 127));
      logic [63:0] hit = make_hit(tube, layer, 0, random_reserved());
      longint distance = magnitude(wire_x(hit) - x);
      int drift_time = times[layer / 4][clamp(distance, 0, 511)] + $urandom_range(6) - 3;
      hit[19:10] = 10'(clamp(drift_time, 0, 1023));
      return hit;
    endfunction

    // PEAK IN EVERY GROUP
    // One track a seed, aimed so that the peak falls in each group of eight intercept bins of each lane. The peak
    // search skips a group that no vote touched, so a group flag that is lost or cleared early hides the peak.
    task automatic send_group_sweep();
      for (int lane = 0; lane < 4; lane++)
        for (int group = 0; group < 32; group++)
          send_peak_at(lane, group);
    endtask

    function automatic void send_peak_at(int lane, int group);
      logic [63:0] hit_words[$];
      logic [31:0] seed;
      logic [63:0] word;
      bit placed = 0;
      for (int attempt = 0; attempt < 40 && !placed; attempt++) begin
        int k = 6 * lane + $urandom_range(5);
        int j = 8 * group + $urandom_range(7);
        longint position = 3000 + $urandom_range(36000);
        longint slope = longint'($urandom_range(400)) - 200;
        hit_words.delete();
        track_hits(position + 8 * (j - 128) + 4, slope + k - 12, hit_words);
        while (hit_words.size() > USED_HITS)
          void'(hit_words.pop_back());
        seed = make_seed(hit_words.size(), position, slope);
        word = model_segment(seed, hit_words);
        placed = hit_words.size() > 0 && int'(word[41:37]) / 6 == lane && int'(word[49:45]) == group;
      end
      if (placed)
        send(seed, hit_words);
      else
        fail($sformatf("bench: no seed found with its peak in lane %0d, intercept group %0d", lane, group));
    endfunction

    // FORWARDING AT HIT BOUNDARIES
    // Two hits with no drift radius, so that both tangents vote alike. A lane's last slope bin (shape 1) or the one
    // before it (shape 0) of the first hit and the second bin (shape 1) or first bin (shape 0) of the second hit
    // land on one intercept address two votes apart, and the second hit's next bin lands there too. The count that
    // this next vote increments then comes through the copies of the two writes before it. No bin gets votes from
    // both hits, so every count is at most two and a copy carried wrongly shows as a new peak.
    task automatic send_forwarding_chains();
      for (int lane = 0; lane < 4; lane++)
        for (int shape = 0; shape < 2; shape++) begin
          logic [63:0] hit_words[$];
          logic [31:0] seed;
          if (forwarding_seed(lane, shape, hit_words, seed))
            send(seed, hit_words);
          else
            fail($sformatf("bench: no seed found for forwarding shape %0d in lane %0d", shape, lane));
        end
    endtask

    // The second hit lies on layer 3, whose votes move by 952/1024 of a bin a slope step, and the position puts its
    // vote in bin first + shape at most 71/1024 into an intercept bin, so that the next slope bin votes there too.
    // The first hit lies on layer 2, whose line of bins stays more than one bin from that of layer 3 over every slope
    // bin once it meets the target four bins earlier.
    function automatic bit forwarding_seed(int lane, int shape, ref logic [63:0] hit_words[$],
                                           output logic [31:0] seed);
      int first = 6 * lane;
      for (int attempt = 0; attempt < 4000; attempt++) begin
        longint slope = longint'($urandom_range(400)) - 200;
        logic [63:0] second = make_hit($urandom_range(110, 10), 3, 0, random_reserved());
        longint centre = 128 * wire_x(second) - (slope + first + shape - 12) * wire_y(second);
        longint fraction = centre % 128;
        longint target = $urandom_range(230, 25);
        longint position = (centre - fraction - 1024 * (target - 128)) / 128;
        logic [31:0] candidate = make_seed(2, position, slope);
        if (fraction >= 72 || position < 0 || position > 65535)
          continue;
        if (vote_bin(candidate, second, first + shape) != target ||
            vote_bin(candidate, second, first + shape + 1) != target)
          continue;
        for (int tube = 0; tube < 128; tube++) begin
          logic [63:0] word;
          logic [63:0] earlier = make_hit(tube, 2, 0, random_reserved());
          if (vote_bin(candidate, earlier, first + 4 + shape) != target)
            continue;
          hit_words.delete();
          hit_words.push_back(earlier);
          hit_words.push_back(second);
          word = model_segment(candidate, hit_words);
          if (word[36:32] == 5'd2) begin
            seed = candidate;
            return 1;
          end
        end
      end
      return 0;
    endfunction

    // Intercept bin of a hit without drift radius in slope bin k.
    function automatic longint vote_bin(logic [31:0] seed, logic [63:0] hit, int k);
      return intercept_bin(128 * wire_x(hit) - bin_slope(seed, k) * wire_y(hit), seed_position(seed));
    endfunction

    // REGISTERS AND TABLES
    task automatic test_registers();
      logic [31:0] read_only[$] = '{ID, STATUS, SEEDS, SEGMENTS, DROPPED, BIST};
      logic [31:0] sized[$] = '{ID, STATUS, CONFIG, TABLES, SEEDS, BIST, RT0 + 20, RT1 + 1000};
      logic [31:0] unmapped[$] = '{32'h020, 32'h024, 32'h03C, 32'h100, 32'h200, 32'h3FC, 32'hC00, 32'hD04, 32'hFFC};
      logic [31:0] value;
      int ids[$];
      watchdog_ns = 900.0e3;
      sink.mode = READY_ALWAYS;
      power_up();

      // address bits and read-only registers
      master.read_expect(32'hABCD_E000, 32'h4A53_4631, '1);
      foreach (read_only[i])
        master.write(read_only[i] | 32'h1230_0000, 32'($urandom));
      master.read_expect(STATUS, 0, 32'hF);
      master.read_expect(BIST, 0, 32'h0003_0FFF);
      master.read_expect(SEEDS, 0, '1);

      // CONFIG
      for (int i = 0; i < 6; i++) begin
        value = 32'($urandom);
        master.write(CONFIG, value);
        master.read_expect(CONFIG, value, 32'h1FFF_001F);
      end
      master.write(CONFIG, CONFIG_RESET);

      // write-one-to-clear bits
      master.read_expect(TABLES, 32'h3, 32'h7);
      master.write(TABLES, 32'h0);
      master.read_expect(TABLES, 32'h3, 32'h7);
      master.write(TABLES, 32'h4);
      master.read_expect(TABLES, 32'h3, 32'h7);
      master.write(TABLES, 32'h1);
      master.read_expect(TABLES, 32'h2, 32'h7);
      master.write(TABLES, 32'h2);
      master.read_expect(TABLES, 32'h0, 32'h7);

      // random contents read back
      random_tables();
      load_tables();
      for (int m = 0; m < 2; m++)
        for (int a = 0; a < 256; a++)
          ids.push_back(master.post(0, (m == 0 ? RT0 : RT1) + 4 * a, '0, 3'd2));
      master.drain();

      // incrementing bursts, whose beats after the first are SEQ transfers
      burst_access();

      // size and address errors
      for (int size = 0; size < 8; size++)
        if (size != 2)
          foreach (sized[i]) begin
            master.expect_error(0, sized[i], 3'(size));
            master.expect_error(1, sized[i], 3'(size));
          end
      foreach (unmapped[i]) begin
        master.expect_error(0, unmapped[i], 3'd2);
        master.expect_error(1, unmapped[i], 3'd2);
      end
      master.read_expect(CONFIG, CONFIG_RESET, 32'h1FFF_001F);
      master.read_expect(RT0 + 20, {16'h0, drift_tables[0][5]}, '1);
      master.read_expect(RT1 + 1000, {16'h0, drift_tables[1][250]}, '1);

      // pipelined transfers
      ids.delete();
      ids.push_back(master.post(1, CONFIG, 32'h0123_0009, 3'd2));
      ids.push_back(master.post(0, CONFIG, '0, 3'd2));
      ids.push_back(master.post(1, RT0 + 28, 32'h0000_BEEF, 3'd2));
      ids.push_back(master.post(0, RT0 + 28, '0, 3'd2));
      ids.push_back(master.post(0, ID, '0, 3'd2));
      ids.push_back(master.post(1, CONFIG, CONFIG_RESET, 3'd2));
      ids.push_back(master.post(0, CONFIG, '0, 3'd2));
      master.drain();
      if (master.result_rdata[ids[1]][4:0] !== 5'd9 || master.result_rdata[ids[3]][15:0] !== 16'hBEEF)
        fail("a read right behind a write to the same register did not return the written value");

      // table access in a hit burst
      read_tables();
      load_tables();
      table_burst();
      read_counters();
    endtask

    // Bursts of table writes and reads, and a read burst over the registers from ID to BIST. Every beat is served as
    // a single transfer.
    task automatic burst_access();
      logic [31:0] words[$];
      logic [31:0] unused[$];
      int ids[$];
      for (int beat = 0; beat < 12; beat++)
        words.push_back({16'h0000, 16'($urandom)});
      for (int beat = 0; beat < 8; beat++)
        unused.push_back('0);
      master.post_burst(1, RT1 + 4 * 100, words, ids);
      master.post_burst(0, RT1 + 4 * 100, words, ids);
      master.post_burst(1, RT0 + 4 * 7, words, ids);
      master.post_burst(0, RT0 + 4 * 6, words, ids);
      master.post_burst(0, ID, unused, ids);
      master.drain();
      foreach (ids[i])
        if (master.result_status[ids[i]] != OKAY)
          fail($sformatf("burst beat %0d ended with %s", i, master.status_name(master.result_status[ids[i]])));
      foreach (words[beat]) begin
        if (master.result_rdata[ids[12 + beat]] !== words[beat])
          fail($sformatf("burst read of RT1[%0d] gave %08h, the burst before wrote %08h", 100 + beat,
                         master.result_rdata[ids[12 + beat]], words[beat]));
        drift_tables[1][100 + beat] = words[beat][15:0];
        drift_tables[0][7 + beat] = words[beat][15:0];
      end
      if (master.result_rdata[ids[48]] !== 32'h4A53_4631)
        fail($sformatf("burst read of ID gave %08h", master.result_rdata[ids[48]]));
    endtask

    // Hits of one burst use a few table entries, and every fourth uses entry 60 of either table. Each time a seed's
    // hits are entering, the bus rewrites that entry: a hit sees the old value if it entered before the write's
    // address phase, the new one if it entered after its data phase, and either in between.
    task automatic table_burst();
      logic [63:0] hit_words[$];
      longint first = board.hits_accepted;
      int written = 0;
      for (int s = 0; s < 12; s++) begin
        longint position = 4000 + 2000 * s;
        hit_words.delete();
        for (int h = 0; h < 32; h++) begin
          logic [63:0] hit = window_hit(position, 900);
          int entry = h % 4 == 0 ? 60 : 20 + $urandom_range(7);
          hit[19:10] = 10'(4 * entry + $urandom_range(3));
          hit_words.push_back(hit);
        end
        send(make_seed(32, position, longint'($urandom_range(200)) - 100), hit_words);
      end
      for (int s = 0; s < 12; s++) begin
        int m = s % 2;
        logic [15:0] entry = {7'($urandom_range(3)), 9'($urandom_range(160, 40))};
        logic [31:0] value;
        while (board.hits_accepted < first + 32 * s + 2 + s % 6)
          @(posedge clk);
        master.write((m == 0 ? RT0 : RT1) + 4 * 60, {16'h0, entry});
        written++;
        read(RT0 + 4 * 60, value);
        read(RT1 + 4 * 60, value);
        read(RT0 + 4 * 22, value);
        read(SEEDS, value);
        read(SEGMENTS, value);
      end
      wait_idle(20000);
      note($sformatf("%0d table writes in the hit burst, %0d hits met an open write, %0d segments depend on them",
                     written, board.hits_either, board.timing_sensitive));
      if (board.hits_either < 12)
        fail("too few hits met an open table write");
    endtask

    // COUNTERS
    task automatic read_counters();
      logic [31:0] value;
      read(SEEDS, value);
      read(SEGMENTS, value);
      read(DROPPED, value);
      note($sformatf("counters: SEEDS %0d SEGMENTS %0d DROPPED %0d", board.seeds_count.now(),
                     board.segments_count.now(), board.dropped_count.now()));
    endtask

    // CORE RESET ALONE
    task automatic test_core_reset();
      watchdog_ns = 900.0e3;
      sink.mode = READY_ALWAYS;
      read_tables();
      power_up();
      load_tables();
      for (int scenario = 0; scenario < 4; scenario++) begin
        int in_flight;
        send_realistic('{32, 32, 20, 32, 32, 32, 1, 32});
        case (scenario)
          0: begin
            core_cycles($urandom_range(900, 500));
            in_flight = master.post(1, RT0 + 4 * $urandom_range(100, 10), 32'($urandom_range(65535)), 3'd2);
          end
          1: begin
            while (!hits.empty())
              @(posedge clk);
            core_cycles($urandom_range(300, 50));
            in_flight = master.post(0, CONFIG, '0, 3'd2);
          end
          2: begin
            sink.mode = READY_HELD;
            while (seg_valid !== 1'b1)
              @(posedge clk);
            core_cycles($urandom_range(40, 5));
            in_flight = master.post(0, SEGMENTS, '0, 3'd2);
          end
          default: begin
            wait_idle(30000);
            in_flight = master.post(0, SEEDS, '0, 3'd2);
          end
        endcase
        fabric_cycles($urandom_range(6, 1));
        core_reset_pulse();
        sink.mode = READY_ALWAYS;
        master.wait_for(in_flight);
        note($sformatf("core reset %0d: the access in flight ended with %s", scenario,
                       master.status_name(master.result_status[in_flight])));
        check_reset_values();
        wait_core_ready();
        if (scenario % 2 == 0)
          load_tables();
        else
          master.write(TABLES, 32'h3);
        wait_idle(30000);
      end
      core_reset_test_mode();
      read_counters();
    endtask

    // TEST MODE
    // With test_mode high the core reset bypasses its synchronizer, and rst_n is released between clk edges. The
    // core must leave reset and clear as after an ordinary reset, and then find segments.
    task automatic core_reset_test_mode();
      for (int mode = 1; mode >= 0; mode--) begin
        send_realistic('{32, 32, 20});
        core_cycles($urandom_range(600, 100));
        off_edge_delay();
        rst_n = 1'b0;
        flush_sources();
        #(RESET_LENGTH / 2.0);
        test_mode = 1'(mode);
        #(RESET_LENGTH / 2.0);
        off_edge_delay();
        rst_n = 1'b1;
        check_reset_values();
        wait_core_ready();
        master.write(TABLES, 32'h3);
        send_realistic('{32, 1, 32, 0, 20});
        wait_idle(30000);
      end
    endtask

    // rst_n falls just after an hclk edge and rises exactly 160 ns later, inside the cycle in which the master drives
    // a core-side read, so that the read's address phase is the first after the release.
    task automatic core_reset_pulse();
      realtime fraction = 0.3 + real'($urandom_range(17000)) / 1000.0;
      realtime fall;
      int first_access;
      int polls[$];
      int edges = 0;
      logic [31:0] value;
      @(posedge hclk);
      #(1.0 + fraction);
      rst_n = 1'b0;
      fall = $realtime;
      flush_sources();
      send_realistic('{32});
      master.drain();
      if ($realtime < fall + RESET_LENGTH - 5 * HCLK_PERIOD)
        void'(master.post(1, RT1 + 4 * $urandom_range(255), 32'($urandom), 3'd2));
      if ($realtime < fall + RESET_LENGTH - 3 * HCLK_PERIOD)
        void'(master.post(0, STATUS, '0, 3'd2));
      wait_until(fall + RESET_LENGTH - 1.5 - fraction);
      first_access = master.post(0, CONFIG, '0, 3'd2);
      wait_until(fall + RESET_LENGTH);
      rst_n = 1'b1;
      for (int i = 0; i < 10; i++)
        polls.push_back(master.post(0, STATUS, '0, 3'd2));
      master.drain();
      check_first_cycle(first_access, fall + RESET_LENGTH, "rst_n");
      if (master.result_status[first_access] != ERROR)
        fail("a core-side access in the first cycle after rst_n rose did not get ERROR");
      foreach (polls[i])
        if (master.result_rdata[polls[i]][0] === 1'b0 && edges == 0)
          edges = int'((master.result_done_time[polls[i]] - fall - RESET_LENGTH) / HCLK_PERIOD + 0.999);
      note($sformatf("CORE_RESET was first read low at the %0d-th hclk edge after rst_n rose", edges));
      if (edges < 2 || edges > 8)
        fail($sformatf("CORE_RESET fell at the %0d-th hclk edge after rst_n rose, expected the 3rd to 6th", edges));
      read(TABLES, value);
      if (value[2:0] !== 3'b111)
        fail($sformatf("TABLES %08h just after the core reset, expected both invalid bits and CLEARING set", value));
    endtask

    // FABRIC RESET ALONE
    task automatic test_fabric_reset();
      int ids[$];
      watchdog_ns = 900.0e3;
      sink.mode = READY_ALWAYS;
      read_tables();
      power_up();
      load_tables();
      master.write(CONFIG, 32'h0600_0003);
      send_realistic('{32, 32, 32, 32, 32, 32, 32, 32, 32, 32, 32, 32, 32, 32, 32, 32, 32, 32, 32, 32});
      for (int k = 0; k < 12; k++) begin
        int entry = $urandom_range(90, 10);
        int in_flight;
        int first_access;
        core_cycles($urandom_range(700, 200));
        case (k % 3)
          0: in_flight = master.post(0, SEEDS, '0, 3'd2);
          1: in_flight = master.post(1, RT0 + 4 * entry, 32'($urandom_range(65535)), 3'd2);
          default: in_flight = master.post(1, RT1 + 4 * entry, 32'($urandom_range(65535)), 3'd2);
        endcase
        fabric_cycles(1 + k % 6);
        #(real'($urandom_range(18000)) / 1000.0);
        master.pulse_reset_then_read(k % 2 == 0 ? ID : CONFIG, first_access);
        master.drain();
        check_first_cycle(first_access, master.release_time, "hresetn");
        note($sformatf("fabric reset %0d: the access in flight ended with %s", k,
                       master.status_name(master.result_status[in_flight])));
        read_entry(0, entry);
        read_entry(1, entry);
        read_entry(0, 0);
      end
      wait_idle(30000);
      read_all_tables();
      master.write(CONFIG, CONFIG_RESET);
    endtask

    task automatic read_entry(int table_number, int address);
      logic [31:0] value;
      read((table_number == 0 ? RT0 : RT1) + 4 * address, value);
    endtask

    // FULL TABLE READBACK
    task automatic read_all_tables();
      int ids[$];
      for (int m = 0; m < 2; m++)
        for (int a = 0; a < 256; a++)
          ids.push_back(master.post(0, (m == 0 ? RT0 : RT1) + 4 * a, '0, 3'd2));
      master.drain();
      foreach (ids[i])
        if (master.result_status[ids[i]] != OKAY)
          fail($sformatf("table read %0d ended with %s", i, master.status_name(master.result_status[ids[i]])));
    endtask

    // RESETS IN EVERY CYCLE OF A REGISTER TRANSFER
    // Each reset is asserted one core cycle later at each step, from one hclk cycle before a core-side transfer's
    // address phase until after its response. The first steps let CORE_RESET rise while the slave passes the
    // transfer on to the core.
    task automatic test_reset_phases();
      realtime start;
      int steps;
      int outcomes[3][3];
      watchdog_ns = 900.0e3;
      sink.mode = READY_ALWAYS;
      read_tables();
      power_up();
      load_tables();
      @(posedge hclk);
      start = $realtime;
      read_entry(0, 1);
      steps = int'(($realtime - start + HCLK_PERIOD) / core_period) + 4;
      note($sformatf("a table read takes %0.1f ns; %0d reset phases each", $realtime - start, steps));
      for (int kind = 0; kind < 3; kind++) begin
        for (int step = 0; step < steps; step++) begin
          int entry = (37 * step + 11 * kind) % 256;
          int id;
          @(posedge hclk);
          #0.5;
          fork
            begin
              #(HCLK_PERIOD);
              case (step % 3)
                0: id = master.post(1, RT0 + 4 * entry, 32'($urandom_range(65535)), 3'd2);
                1: id = master.post(0, CONFIG, '0, 3'd2);
                default: id = master.post(0, RT1 + 4 * entry, '0, 3'd2);
              endcase
            end
            begin
              #(0.87 + step * core_period);
              case (kind)
                0: begin
                  rst_n = 1'b0;
                  #(RESET_LENGTH);
                  rst_n = 1'b1;
                end
                1: begin
                  int first_access;
                  master.pulse_reset_then_read(ID, first_access);
                  wait_bounded(first_access, 20);
                  check_first_cycle(first_access, master.release_time, "hresetn");
                end
                default: both_resets(step % 2 == 0, step % 4 < 2);
              endcase
            end
          join
          wait_bounded(id, 200);
          outcomes[kind][master.result_status[id]]++;
          if (kind == 0 && master.result_status[id] == ABANDONED)
            fail("rst_n alone cut off an AHB transfer");
          poll(STATUS, 32'h1, 32'h0, 40, "CORE_RESET after the core reset");
          read_entry(0, entry);
          read_entry(1, entry);
        end
        note($sformatf("reset kind %0d: %0d OKAY, %0d ERROR, %0d abandoned", kind, outcomes[kind][0], outcomes[kind][1],
                       outcomes[kind][2]));
      end
      wait_core_ready();
      read_all_tables();
      send_realistic('{32, 20, 32, 1, 32});
      wait_idle(20000);
    endtask

    // BOTH RESETS
    task automatic both_resets(bit core_first, bit access_after);
      rst_n = 1'b0;
      master.assert_reset();
      flush_sources();
      #(RESET_LENGTH);
      if (core_first) begin
        rst_n = 1'b1;
        #(real'($urandom_range(40000)) / 1000.0);
        if (access_after)
          void'(master.post(0, ID, '0, 3'd2));
        master.release_reset();
      end
      else begin
        if (access_after)
          void'(master.post(0, STATUS, '0, 3'd2));
        master.release_reset();
        #(real'($urandom_range(60000)) / 1000.0);
        rst_n = 1'b1;
      end
    endtask

    task automatic wait_until(realtime moment);
      if ($realtime < moment)
        #(moment - $realtime);
    endtask

    // The bench must have started a transfer in the first hclk cycle after a reset ended.
    function automatic void check_first_cycle(int id, realtime released, string reset_name);
      realtime delay = master.result_address_time[id] - released;
      if (delay <= 0 || delay > HCLK_PERIOD)
        fail($sformatf("bench: the access after %s began %0.1f ns after its release, not in the first cycle",
                       reset_name, delay));
    endfunction

    task automatic wait_bounded(int id, int limit);
      for (int i = 0; i < limit && !master.result_status.exists(id); i++)
        @(posedge hclk);
      if (!master.result_status.exists(id)) begin
        fail($sformatf("AHB transfer %0d still open after %0d hclk cycles", id, limit));
        master.wait_for(id);
      end
    endtask

    // RESETS FROM A RANDOM START
    // The run's plusargs give every register of the design a random start.
    task automatic test_reset_random();
      logic [63:0] hit_words[$];
      watchdog_ns = 900.0e3;
      sink.mode = READY_ALWAYS;
      bus.mode = BUS_RANDOM;
      read_tables();
      power_up();
      load_tables();
      for (int round = 0; round < 6; round++) begin
        for (int i = 0; i < 6; i++) begin
          logic [31:0] seed = i % 2 == 0 ? realistic_seed(32, hit_words) : random_seed($urandom_range(40), hit_words);
          send(seed, hit_words);
        end
        core_cycles($urandom_range(2500, 200));
        off_edge_delay();
        case (round % 3)
          0: both_resets_random();
          1: begin
            rst_n = 1'b0;
            flush_sources();
            #(RESET_LENGTH + real'($urandom_range(30000)) / 1000.0);
            rst_n = 1'b1;
          end
          default: begin
            int first_access;
            master.pulse_reset_then_read(STATUS, first_access);
            wait_bounded(first_access, 20);
            check_first_cycle(first_access, master.release_time, "hresetn");
          end
        endcase
        if (round % 3 != 2) begin
          check_reset_values();
          wait_core_ready();
          load_tables();
        end
        wait_idle(30000);
      end
    endtask

    task automatic both_resets_random();
      realtime gap = real'($urandom_range(50000)) / 1000.0;
      bit core_first = $urandom_range(1);
      if (core_first) begin
        rst_n = 1'b0;
        flush_sources();
        #(gap);
        master.assert_reset();
      end
      else begin
        master.assert_reset();
        #(gap);
        rst_n = 1'b0;
        flush_sources();
      end
      #0.1;
      void'(master.post(0, ID, '0, 3'd2));
      #(RESET_LENGTH);
      if ($urandom_range(1)) begin
        rst_n = 1'b1;
        #(real'($urandom_range(80000)) / 1000.0);
        master.release_reset();
      end
      else begin
        master.release_reset();
        #(real'($urandom_range(80000)) / 1000.0);
        rst_n = 1'b1;
      end
      master.drain();
    endtask

    // MEMORY BIST WITHOUT A RESET
    task automatic test_mbist();
      watchdog_ns = 1.2e6;
      sink.mode = READY_ALWAYS;
      read_tables();
      read_bist_words();
      power_up();
      load_tables();
      master.write(CONFIG, 32'h0A00_0005);
      bist_during_table_access();
      bist_during_segment();
      load_tables();
      for (int round = 0; round < 2; round++) begin
        send_realistic('{32, 32, 20, 32, 1, 32});
        if (round == 0) begin
          while (!(seeds.empty() && hits.empty()))
            @(posedge clk);
          core_cycles($urandom_range(300, 20));
        end
        else
          wait_idle(30000);
        bist_pass();
        load_tables();
        send_lane_peaks();
        send_realistic('{32, 0, 32, 32});
        wait_idle(30000);
      end
      master.read_expect(BIST, 32'h0001_0000, 32'h0003_0FFF);
      status_after_fabric_reset(3'b010, "after a passing run");
      rst_n = 1'b0;
      #(RESET_LENGTH);
      rst_n = 1'b1;
      check_reset_values();
      wait_core_ready();
    endtask

    // STATUS AFTER A FABRIC RESET
    // hresetn alone leaves the core as it is, so a STATUS read in the first cycle after the release shows the
    // BIST bits that the core holds.
    task automatic status_after_fabric_reset(logic [2:0] expected, string when);
      int first_access;
      master.pulse_reset_then_read(STATUS, first_access);
      master.drain();
      check_first_cycle(first_access, master.release_time, "hresetn");
      if (master.result_status[first_access] != OKAY || master.result_rdata[first_access][3:1] !== expected)
        fail($sformatf("STATUS %08h in the first cycle after hresetn, %s of memory BIST; expected bits 3:1 %03b",
                       master.result_rdata[first_access], when, expected));
    endtask

    // TABLE ACCESS AS BIST STARTS
    // Hits of multilayer 0 enter at full rate, so that an RT0 read waits for a cycle without an intake read, and
    // mbist_en rises one core cycle later at each step. The read ends with ERROR or with the entry, never hangs,
    // and BIST is left again as soon as it is active. Only the entries that the hits use are written again.
    task automatic bist_during_table_access();
      int outcomes[3];
      for (int i = 0; i < 3; i++)
        outcomes[i] = 0;
      for (int step = 0; step < 32; step++) begin
        logic [63:0] hit_words[$];
        longint position = 4000 + $urandom_range(30000);
        longint first = board.hits_accepted;
        int id;
        for (int h = 0; h < USED_HITS; h++) begin
          logic [63:0] hit = window_hit(position, 900);
          hit[9:7] = 3'($urandom_range(3));
          hit[19:10] = 10'(80 + $urandom_range(31));
          hit_words.push_back(hit);
        end
        send(make_seed(32, position, longint'($urandom_range(200)) - 100), hit_words);
        while (board.hits_accepted < first + 2)
          @(posedge clk);
        @(posedge hclk);
        #0.5;
        id = master.post(0, RT0 + 4 * (20 + step % 8), '0, 3'd2);
        #(0.5 + step * core_period + 0.37);
        mbist_en = 1'b1;
        core_cycles(12);
        flush_sources();
        wait_bounded(id, 100);
        outcomes[master.result_status[id]]++;
        poll(STATUS, 32'h2, 32'h2, 20, "STATUS.BIST_ACTIVE after mbist_en rose");
        off_edge_delay();
        mbist_en = 1'b0;
        poll(STATUS, 32'h2, 32'h0, 20, "STATUS.BIST_ACTIVE after mbist_en fell");
        poll(TABLES, 32'h4, 32'h0, 100, "TABLES.CLEARING after memory BIST");
        for (int a = 20; a < 28; a++)
          master.write(RT0 + 4 * a, {16'h0000, drift_tables[0][a]});
        master.write(TABLES, 32'h3);
      end
      note($sformatf("table reads as BIST started: %0d OKAY, %0d ERROR", outcomes[OKAY], outcomes[ERROR]));
      if (outcomes[OKAY] == 0 || outcomes[ERROR] == 0)
        fail("bench: the table reads as BIST started did not end both ways");
    endtask

    // SEGMENT HELD AS BIST STARTS
    // A segment waits on the port when mbist_en rises, and seg_ready rises one core cycle later at each step. The
    // segment crosses the port before BIST closes it or is dropped, and SEGMENTS counts exactly the segments that
    // crossed. The hits use entries 20 to 27 of both tables, which are written again before each seed.
    task automatic bist_during_segment();
      longint segments_before = board.segments_checked;
      for (int step = 0; step < 8; step++) begin
        logic [63:0] hit_words[$];
        longint position = 4000 + $urandom_range(30000);
        logic [31:0] value;
        for (int m = 0; m < 2; m++)
          for (int a = 20; a < 28; a++)
            master.write((m == 0 ? RT0 : RT1) + 4 * a, {16'h0000, drift_tables[m][a]});
        master.write(TABLES, 32'h3);
        sink.mode = READY_HELD;
        for (int h = 0; h < 8; h++) begin
          logic [63:0] hit = window_hit(position, 900);
          hit[19:10] = 10'(80 + $urandom_range(31));
          hit_words.push_back(hit);
        end
        send(make_seed(8, position, longint'($urandom_range(200)) - 100), hit_words);
        while (seg_valid !== 1'b1)
          @(posedge clk);
        off_edge_delay();
        mbist_en = 1'b1;
        core_cycles(step);
        sink.mode = READY_ALWAYS;
        core_cycles(12);
        flush_sources();
        poll(STATUS, 32'h2, 32'h2, 20, "STATUS.BIST_ACTIVE after mbist_en rose");
        off_edge_delay();
        mbist_en = 1'b0;
        poll(STATUS, 32'h2, 32'h0, 20, "STATUS.BIST_ACTIVE after mbist_en fell");
        poll(TABLES, 32'h4, 32'h0, 100, "TABLES.CLEARING after memory BIST");
        read(SEGMENTS, value);
      end
      note($sformatf("segments held as BIST started: %0d of 8 crossed the port",
                     board.segments_checked - segments_before));
    endtask

    // PEAK IN EACH LANE
    // After BIST without a reset every bank must count again, so the peak is placed in each lane twice.
    task automatic send_lane_peaks();
      for (int lane = 0; lane < 4; lane++)
        for (int i = 0; i < 2; i++)
          send_peak_at(lane, $urandom_range(31));
    endtask

    task automatic bist_pass();
      longint start;
      logic [31:0] value;
      off_edge_delay();
      mbist_en = 1'b1;
      start = cycle;
      poll(STATUS, 32'h2, 32'h2, 20, "STATUS.BIST_ACTIVE after mbist_en rose");
      status_after_fabric_reset(3'b001, "during a run");
      fabric_cycles(12);
      master.expect_error(0, RT0 + 4 * 40, 3'd2);
      master.expect_error(1, RT1 + 4 * 41, 3'd2);
      master.read_expect(CONFIG, 32'h0A00_0005, 32'h1FFF_001F);
      while (mbist_done !== 1'b1 && cycle - start < BIST_CYCLES_LIMIT + 20)
        @(posedge clk);
      if (mbist_done !== 1'b1)
        fail($sformatf("mbist_done not high %0d cycles after mbist_en rose", cycle - start));
      else if (cycle - start < BIST_CYCLES_LEAST)
        fail($sformatf("mbist_done high %0d cycles after mbist_en rose, the algorithm needs %0d", cycle - start,
                       BIST_CYCLES_LEAST));
      note($sformatf("memory BIST done %0d core cycles after mbist_en rose", cycle - start));
      poll(STATUS, 32'hE, 32'h6, 20, "STATUS BIST bits when BIST is done");
      status_after_fabric_reset(3'b011, "at the end");
      master.read_expect(BIST, 32'h0001_0000, 32'h0003_0FFF);
      repeat (100) begin
        @(posedge clk);
        if (mbist_done !== 1'b1 || mbist_fail !== 1'b0)
          fail($sformatf("mbist_done %b mbist_fail %b while mbist_en stays high", mbist_done, mbist_fail));
      end
      off_edge_delay();
      mbist_en = 1'b0;
      start = cycle;
      while (mbist_done !== 1'b0 && cycle - start < 10)
        @(posedge clk);
      if (mbist_done !== 1'b0)
        fail("mbist_done still high 10 cycles after mbist_en fell");
      poll(STATUS, 32'h2, 32'h0, 20, "STATUS.BIST_ACTIVE after mbist_en fell");
      read(TABLES, value);
      if (value[1:0] !== 2'b11)
        fail($sformatf("TABLES %08h after memory BIST, expected both invalid bits set", value));
      poll(TABLES, 32'h4, 32'h0, 100, "TABLES.CLEARING after memory BIST");
      master.read_expect(BIST, 32'h0001_0000, 32'h0003_0FFF);
      check_tables_after_bist();
    endtask

    // TABLES AFTER BIST
    // The pseudorandom pass writes every word of both tables from the LFSR, upward from its all-ones seed, so each
    // table holds the reference model's words.
    task automatic check_tables_after_bist();
      for (int m = 0; m < 2; m++) begin
        int ids[$];
        int wrong = 0;
        for (int a = 0; a < 256; a++)
          ids.push_back(master.post(0, (m == 0 ? RT0 : RT1) + 4 * a, '0, 3'd2));
        master.drain();
        foreach (ids[a])
          if (master.result_rdata[ids[a]][15:0] !== bist_words[a]) begin
            if (wrong == 0)
              fail($sformatf("RT%0d[%0d] after memory BIST is %04h, the pseudorandom pass writes %04h", m, a,
                             master.result_rdata[ids[a]][15:0], bist_words[a]));
            wrong++;
          end
        if (wrong > 1)
          fail($sformatf("RT%0d after memory BIST: %0d of 256 entries differ from the pseudorandom pass", m, wrong));
      end
    endtask

    // RANDOM TRAFFIC
    task automatic test_random();
      logic [63:0] hit_words[$];
      watchdog_ns = 900.0e3;
      random_tables();
      power_up();
      load_tables();
      for (int round = 0; round < 5; round++) begin
        master.write(CONFIG, 32'($urandom));
        seeds.gap_percent = $urandom_range(50);
        seeds.gap_longest = $urandom_range(20, 1);
        hits.gap_percent = $urandom_range(30);
        hits.gap_longest = $urandom_range(8, 1);
        sink.mode = READY_RANDOM;
        sink.ready_percent = $urandom_range(100, 20);
        for (int i = 0; i < 8; i++) begin
          logic [31:0] seed;
          case ($urandom_range(2))
            0: seed = random_seed($urandom_range(63), hit_words);
            1: seed = virus_seed(hit_words);
            default: seed = realistic_seed($urandom_range(40), hit_words);
          endcase
          send(seed, hit_words);
        end
        for (int i = 0; i < 6; i++) begin
          int m = $urandom_range(1);
          int a = $urandom_range(255);
          drift_tables[m][a] = 16'($urandom);
          master.write((m == 0 ? RT0 : RT1) + 4 * a, {16'h0, drift_tables[m][a]});
          core_cycles($urandom_range(400));
        end
        wait_idle(40000);
      end
      read_counters();
    endtask

    task automatic run_test();
      case (test_name)
        "sustained": test_sustained();
        "virus": test_virus();
        "hit_counts": test_hit_counts();
        "stalls": test_stalls();
        "edges": test_edges();
        "registers": test_registers();
        "core_reset": test_core_reset();
        "fabric_reset": test_fabric_reset();
        "reset_phases": test_reset_phases();
        "reset_random": test_reset_random();
        "mbist": test_mbist();
        "random": test_random();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

  endclass


  // RUN

  jsf_tb_steps steps;

  initial begin
    real period_argument;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed_number))
      ;
    if ($value$plusargs("period_ns=%f", period_argument))
      core_period = period_argument;
    void'($urandom(seed_number));
    board.core_period = core_period;
    fork
      forever
        #(core_period / 2.0) clk = ~clk;
      begin
        #(real'($urandom_range(19000)) / 1000.0);
        forever
          #(HCLK_PERIOD / 2.0) hclk = ~hclk;
      end
    join_none
    note($sformatf("run %s, seed %0d, core period %0.3f ns", test_name, seed_number, core_period));
    steps = new;
    steps.run_test();
    steps.wait_idle(20000);
    $display("checked: %0d segments, %0d seeds, %0d hits, %0d register reads, %0d AHB transfers, %0d bus cycles",
             board.segments_checked, board.seeds_accepted, board.hits_accepted, board.reads_checked, monitor.transfers,
             bus.checked);
    if (errors == 0 && board.segments_checked == 0 && test_name != "registers")
      fail("no segment was checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
