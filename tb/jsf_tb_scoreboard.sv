module jsf_tb_scoreboard (
  input logic        clk,
  input logic        rst_n,
  input logic        test_mode,
  input logic        mbist_en,
  input logic        seed_valid,
  input logic        seed_ready,
  input logic [31:0] seed_data,
  input logic        hit_valid,
  input logic        hit_ready,
  input logic [63:0] hit_data,
  input logic        seg_valid,
  input logic        seg_ready,
  input logic [63:0] seg_data,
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
  input logic [31:0] hwdata,
  input logic [31:0] hrdata
);

  timeunit 1ns;
  timeprecision 1ps;

  import jsf_tb_report_pkg::*;
  import jsf_tb_model_pkg::*;
  import jsf_tb_records_pkg::*;

  // TIMING RULES OF THE SPECIFICATION
  localparam realtime HCLK_PERIOD = 20.0;
  localparam int CLEAR_CYCLES = 256;
  localparam int RESET_SYNC_EDGES = 2;         // rst_n synchronizer, bypassed in test mode
  localparam int READY_DEADLINE = 300;
  localparam int PEAK_CYCLES = 256;
  localparam int BIST_SYNC_CYCLES = 4;         // mbist_en synchronizer and sequencer start
  localparam realtime CORE_RESET_SURE = 2 * HCLK_PERIOD;    // CORE_RESET is surely still set
  localparam realtime CORE_RESET_LONGEST = 7 * HCLK_PERIOD; // CORE_RESET has surely fallen
  localparam realtime BIST_MARGIN = 12 * HCLK_PERIOD;       // STATUS.BIST_ACTIVE follows mbist_en within this
  localparam int COUNTER_LAG = 16;             // core cycles a counter may lag its port transfer
  localparam int MOST_COMBINATIONS = 4096;
  localparam int INTAKE_CYCLES = 40;           // 32 hits at full rate, less one cycle in six for the votes

  // REGISTER OFFSETS
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] CONFIG = 12'h008;
  localparam logic [11:0] TABLES = 12'h00C;
  localparam logic [11:0] SEEDS = 12'h010;
  localparam logic [11:0] SEGMENTS = 12'h014;
  localparam logic [11:0] DROPPED = 12'h018;
  localparam logic [11:0] BIST = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h4A53_4631;
  localparam logic [31:0] CONFIG_MASK = 32'h1FFF_001F;

  realtime core_period = 7.518;

  // CORE TIMELINE
  longint cycle = 0;
  longint release_cycle = 0;
  realtime reset_fall_time = 0;
  realtime reset_rise_time = 0;
  longint bist_rise_cycle = 0;
  longint bist_fall_cycle = -100000;
  realtime bist_rise_time = -NEVER;
  realtime bist_fall_time = -NEVER;
  bit offered_since_release = 0;
  bit ready_since_release = 0;
  int closed_after_release = CLEAR_CYCLES;

  // SEEDS IN FLIGHT
  jsf_tb_seed_job jobs[$];
  int sequence_count = 0;

  // SHADOW REGISTERS
  jsf_tb_timed_value config_history = new(CONFIG_RESET);
  jsf_tb_timed_value seeds_count = new(0);
  jsf_tb_timed_value segments_count = new(0);
  jsf_tb_timed_value dropped_count = new(0);
  logic [31:0] config_pending[$];
  logic [1:0] tables_invalid = 2'b11;

  // SHADOW TABLES
  logic [15:0] table_base[512];
  bit table_known[512];
  jsf_tb_table_write table_writes[512][$];

  // STATISTICS
  longint segments_checked = 0;
  longint worst_latency = 0;
  logic [31:0] worst_latency_seed = '0;
  longint measured_cycles[$];
  longint hits_accepted = 0;
  longint seeds_accepted = 0;
  longint reads_checked = 0;
  longint worst_intake = 0;
  longint hits_either = 0;     // hits that may see the old or the new value of a table entry
  longint timing_sensitive = 0;  // segments that the latest table contents would have got wrong
  logic [31:0] received_seeds[$];
  logic [63:0] received_segments[$];

  initial begin
    for (int e = 0; e < 512; e++) begin
      table_base[e] = '0;
      table_known[e] = 0;
    end
  end

  // HELPERS FOR THE TESTS
  function automatic bit idle();
    return jobs.size() == 0;
  endfunction

  function automatic void start_measure();
    measured_cycles.delete();
    worst_latency = 0;
  endfunction

  // MEAN CYCLES BETWEEN SEGMENTS
  function automatic real seed_cycles(int skip);
    int count = measured_cycles.size();
    if (count < skip + 2)
      return 0;
    return real'(measured_cycles[count - 1] - measured_cycles[skip]) / real'(count - 1 - skip);
  endfunction

  function automatic logic [31:0] config_value();
    return config_history.now();
  endfunction

  // TABLE ENTRY AFTER ALL WRITES
  function automatic bit settled_entry(int table_number, int address, output logic [15:0] value);
    logic [15:0] options[$];
    bit known;
    entry_options(256 * table_number + address, NEVER - 1, options, known);
    value = options.size() > 0 ? options[0] : '0;
    return known && options.size() == 1;
  endfunction

  // SEED PORT
  function automatic void accept_seed(logic [31:0] word);
    jsf_tb_seed_job job = new(word, sequence_count % 16, cycle);
    sequence_count++;
    seeds_accepted++;
    seeds_count.set(seeds_count.now() + 1, $realtime);
    if (job.complete)
      job.config_value = config_history.now();
    jobs.push_back(job);
  endfunction

  // HIT PORT
  function automatic void accept_hit(logic [63:0] word);
    int owner = -1;
    for (int i = 0; i < jobs.size(); i++)
      if (!jobs[i].complete) begin
        owner = i;
        break;
      end
    hits_accepted++;
    if (owner < 0) begin
      fail($sformatf("hit %016h accepted while no accepted seed owes hits", word));
      return;
    end
    jobs[owner].hits.push_back(word);
    jobs[owner].hit_times.push_back($realtime);
    jobs[owner].last_hit_cycle = cycle;
    if (jobs[owner].hits.size() == 1)
      jobs[owner].first_hit_cycle = cycle;
    if (jobs[owner].hits.size() == USED_HITS && !jobs[owner].intake_gap) begin
      if (cycle - jobs[owner].first_hit_cycle > worst_intake)
        worst_intake = cycle - jobs[owner].first_hit_cycle;
      if (cycle - jobs[owner].first_hit_cycle > INTAKE_CYCLES)
        fail($sformatf("32 hits offered back to back took %0d cycles to enter, over %0d",
                       cycle - jobs[owner].first_hit_cycle, INTAKE_CYCLES));
    end
    if (jobs[owner].hits.size() <= USED_HITS)
      jobs[owner].last_used_cycle = cycle;
    else
      dropped_count.set(dropped_count.now() + 1, $realtime);
    if (jobs[owner].hits.size() == seed_hits(jobs[owner].seed)) begin
      jobs[owner].complete = 1;
      jobs[owner].config_value = config_history.now();
    end
  endfunction

  // SEGMENT PORT
  function automatic void accept_segment(logic [63:0] word);
    jsf_tb_seed_job job;
    longint latency;
    segments_count.set(segments_count.now() + 1, $realtime);
    if (jobs.size() == 0) begin
      fail($sformatf("segment %s with no seed in flight", describe(word)));
      return;
    end
    job = jobs.pop_front();
    if (!job.complete) begin
      fail($sformatf("segment %s before all %0d hits of its seed (%0d so far)", describe(word), seed_hits(job.seed),
                     job.hits.size()));
      return;
    end
    check_segment(job, word);
    segments_checked++;
    received_seeds.push_back(job.seed);
    received_segments.push_back(word);
    // A seed without hits has no last hit to count from.
    latency = cycle - job.last_hit_cycle;
    if (seed_hits(job.seed) > 0 && latency > worst_latency) begin
      worst_latency = latency;
      worst_latency_seed = job.seed;
    end
    if (seed_hits(job.seed) > 0 && cycle - job.last_used_cycle < PEAK_CYCLES)
      fail($sformatf("segment %0d cycles after its seed's last used hit; the peak search alone takes %0d",
                     cycle - job.last_used_cycle, PEAK_CYCLES));
    measured_cycles.push_back(cycle);
  endfunction

  // EXPECTED SEGMENT
  function automatic void check_segment(jsf_tb_seed_job job, logic [63:0] word);
    int used = seed_hits(job.seed) > USED_HITS ? USED_HITS : seed_hits(job.seed);
    longint choices[USED_HITS][4];
    int choice_count[USED_HITS];
    longint radii[$];
    int combinations = 1;
    logic [63:0] first_expected = '0;
    for (int i = 0; i < used; i++) begin
      logic [15:0] options[$];
      bit known;
      entry_options(256 * table_of(job.hits[i]) + table_address(job.hits[i]), job.hit_times[i], options, known);
      if (!known) begin
        fail($sformatf("bench: hit %016h of seed %08h uses radius-time entry %0d:%0d of unknown contents", job.hits[i],
                       job.seed, table_of(job.hits[i]), table_address(job.hits[i])));
        return;
      end
      choice_count[i] = 0;
      foreach (options[o]) begin
        longint value = radius(options[o], job.hits[i]);
        bit seen = 0;
        for (int c = 0; c < choice_count[i]; c++)
          if (choices[i][c] == value)
            seen = 1;
        if (!seen && choice_count[i] < 4) begin
          choices[i][choice_count[i]] = value;
          choice_count[i]++;
        end
      end
      if (choice_count[i] > 1)
        hits_either++;
      combinations *= choice_count[i];
      if (combinations > MOST_COMBINATIONS) begin
        fail($sformatf("bench: seed %08h has too many hits that may see either value of a table entry", job.seed));
        return;
      end
    end
    for (int combination = 0; combination < combinations; combination++) begin
      int rest = combination;
      logic [63:0] expected;
      radii.delete();
      for (int i = 0; i < used; i++) begin
        radii.push_back(choices[i][rest % choice_count[i]]);
        rest = rest / choice_count[i];
      end
      expected = segment(job.seed, job.hits, radii, job.config_value, job.sequence_number);
      if (combination == 0)
        first_expected = expected;
      if (expected === word) begin
        count_timing_sensitive(job, used, word);
        return;
      end
    end
    fail($sformatf("segment mismatch for seed %08h (%0d hits, sequence %0d): expected %s, got %s", job.seed,
                   seed_hits(job.seed), job.sequence_number, describe(first_expected), describe(word)));
  endfunction

  // Whether the table contents as they stand now would give another segment, so that the time at which each hit
  // read the table mattered.
  function automatic void count_timing_sensitive(jsf_tb_seed_job job, int used, logic [63:0] word);
    longint radii[$];
    for (int i = 0; i < used; i++) begin
      logic [15:0] options[$];
      bit known;
      entry_options(256 * table_of(job.hits[i]) + table_address(job.hits[i]), NEVER - 1, options, known);
      radii.push_back(radius(options[options.size() - 1], job.hits[i]));
    end
    if (segment(job.seed, job.hits, radii, job.config_value, job.sequence_number) != word)
      timing_sensitive++;
  endfunction

  // ENTRY VALUES SEEN AT A TIME
  function automatic void entry_options(int entry, realtime at, ref logic [15:0] options[$], output bit known);
    logic [15:0] settled = table_base[entry];
    logic [15:0] open[$];
    known = table_known[entry];
    for (int w = 0; w < table_writes[entry].size(); w++) begin
      jsf_tb_table_write write = table_writes[entry][w];
      if (write.resolved && write.done < at) begin
        settled = write.data;
        known = 1;
        open.delete();
      end
      else if (write.start <= at)
        open.push_back(write.data);
    end
    options.delete();
    options.push_back(settled);
    foreach (open[o])
      options.push_back(open[o]);
  endfunction

  // CORE CLOCK
  always @(posedge clk) begin
    longint since_release;
    cycle++;
    since_release = cycle - release_cycle;
    if (!armed)
      ;
    else if (rst_n) begin
      foreach (jobs[i])
        if (!jobs[i].complete) begin
          if (jobs[i].hits.size() > 0 && jobs[i].hits.size() < USED_HITS && hit_valid !== 1'b1)
            jobs[i].intake_gap = 1;
          break;
        end
      if (seed_valid && seed_ready)
        accept_seed(seed_data);
      if (hit_valid && hit_ready)
        accept_hit(hit_data);
      if (seg_valid && seg_ready)
        accept_segment(seg_data);

      // POST-RESET CLEAR
      // The core leaves reset at the synchronizer's second edge and then clears for 256 cycles, so both ports stay
      // closed through edge 258 after rst_n rises.
      if (since_release <= closed_after_release && (seed_ready !== 1'b0 || hit_ready !== 1'b0))
        fail($sformatf("seed_ready %b hit_ready %b at edge %0d after rst_n rose, within the synchronizer and the sweep",
                       seed_ready, hit_ready, since_release));
      offered_since_release &= seed_valid === 1'b1;
      ready_since_release |= seed_ready === 1'b1;
      if (since_release == READY_DEADLINE + 1 && offered_since_release && !ready_since_release && !mbist_en)
        fail($sformatf("no seed accepted %0d cycles after rst_n rose, with one offered throughout", READY_DEADLINE));

      // MEMORY BIST
      if (mbist_en && cycle - bist_rise_cycle > BIST_SYNC_CYCLES &&
          (seed_ready !== 1'b0 || hit_ready !== 1'b0 || seg_valid !== 1'b0))
        fail($sformatf("seed_ready %b hit_ready %b seg_valid %b during memory BIST", seed_ready, hit_ready, seg_valid));
      if (!mbist_en && cycle - bist_fall_cycle <= CLEAR_CYCLES && (seed_ready !== 1'b0 || hit_ready !== 1'b0))
        fail($sformatf("seed_ready %b hit_ready %b %0d cycles after memory BIST, within the clearing sweep", seed_ready,
                       hit_ready, cycle - bist_fall_cycle));
    end
    else if (seed_ready !== 1'b0 || hit_ready !== 1'b0 || seg_valid !== 1'b0)
      fail($sformatf("seed_ready %b hit_ready %b seg_valid %b while rst_n is low", seed_ready, hit_ready, seg_valid));
  end

  // CORE RESET
  always @(negedge rst_n) begin
    reset_fall_time = $realtime;
    jobs.delete();
    sequence_count = 0;
    config_history.set(CONFIG_RESET, $realtime);
    config_pending.delete();
    seeds_count.set(0, $realtime);
    segments_count.set(0, $realtime);
    dropped_count.set(0, $realtime);
    tables_invalid = 2'b11;
    #0.1;
    if (armed && (seed_ready !== 1'b0 || hit_ready !== 1'b0 || seg_valid !== 1'b0))
      fail($sformatf("seed_ready %b hit_ready %b seg_valid %b just after rst_n fell", seed_ready, hit_ready,
                     seg_valid));
  end

  always @(posedge rst_n) begin
    reset_rise_time = $realtime;
    release_cycle = cycle;
    closed_after_release = CLEAR_CYCLES + (test_mode ? 0 : RESET_SYNC_EDGES);
    offered_since_release = 1;
    ready_since_release = 0;
  end

  // MEMORY BIST
  always @(posedge mbist_en) begin
    bist_rise_cycle = cycle;
    bist_rise_time = $realtime;
  end

  always @(negedge mbist_en) begin
    bist_fall_cycle = cycle;
    bist_fall_time = $realtime;
    jobs.delete();
    tables_invalid = 2'b11;
    for (int e = 0; e < 512; e++) begin
      table_known[e] = 0;
      table_writes[e].delete();
    end
  end

  // AHB SNOOP
  bit snoop_active = 0;
  logic [11:0] snoop_offset = '0;
  bit snoop_write = 0;
  logic [2:0] snoop_size = '0;
  realtime snoop_start = 0;
  realtime snoop_sample = 0;
  int snoop_waits = 0;

  function automatic bit is_table(logic [11:0] offset);
    return offset[11:10] == 2'b01 || offset[11:10] == 2'b10;
  endfunction

  function automatic bit is_mapped(logic [11:0] offset);
    return offset[1:0] == 2'b00 && (offset <= BIST || is_table(offset));
  endfunction

  function automatic bit is_fabric(logic [11:0] offset);
    return offset == ID || offset == STATUS;
  endfunction

  function automatic int entry_of(logic [11:0] offset);
    return 256 * (offset[11] ? 1 : 0) + int'(offset[9:2]);
  endfunction

  // CORE RESET WITHIN A WINDOW
  function automatic bit reset_during(realtime first, realtime last);
    return !rst_n || reset_fall_time >= first || reset_rise_time >= first;
  endfunction

  always @(negedge hresetn) begin
    if (snoop_active)
      abandon(snoop_offset, snoop_write, hwdata, snoop_start);
    snoop_active = 0;
  end

  always @(posedge hclk) begin
    if (armed && hresetn) begin
      if (snoop_active) begin
        if (hreadyout) begin
          respond(snoop_offset, snoop_write, snoop_size, hwdata, hresp, hrdata, snoop_start, snoop_sample, snoop_waits);
          snoop_active = 0;
        end
        else
          snoop_waits++;
      end
      if (hsel && htrans[1] && hready) begin
        snoop_active = 1;
        snoop_offset = haddr[11:0];
        snoop_write = hwrite;
        snoop_size = hsize;
        snoop_start = $realtime - HCLK_PERIOD;
        snoop_sample = $realtime;
        snoop_waits = 0;
      end
    end
  end

  // A write cut off by hresetn either happens whole or not at all, so it stays open until a read tells.
  function automatic void abandon(logic [11:0] offset, bit write, logic [31:0] data, realtime start);
    if (!write || !is_mapped(offset))
      return;
    if (is_table(offset))
      record_table_write(entry_of(offset), data[15:0], start, NEVER, 0);
    else if (offset == CONFIG)
      config_pending.push_back(data & CONFIG_MASK);
  endfunction

  // RESPONSE RULES AND READ DATA
  function automatic void respond(logic [11:0] offset, bit write, logic [2:0] size, logic [31:0] wdata, bit error,
                                  logic [31:0] rdata, realtime start, realtime sample, int waits);
    realtime done = $realtime;
    bit error_needed = 0;
    bit error_allowed = 0;
    string what = $sformatf("AHB %s of %03h (hsize %0d)", write ? "write" : "read", offset, size);
    if (size != 3'd2 || !is_mapped(offset))
      error_needed = 1;
    else if (!is_fabric(offset)) begin
      error_needed = !rst_n && reset_fall_time < sample - 0.5 ||
                     sample - reset_rise_time < CORE_RESET_SURE && reset_rise_time > 0;
      error_allowed = reset_during(start, done) || sample - reset_rise_time < CORE_RESET_LONGEST;
      if (is_table(offset)) begin
        error_needed |= mbist_en && bist_rise_time < start - BIST_MARGIN;
        error_allowed |= mbist_en || bist_rise_time > start - BIST_MARGIN || bist_fall_time > start - BIST_MARGIN;
      end
    end
    if (error_needed && !error)
      fail($sformatf("%s: expected ERROR, got OKAY", what));
    if (!error_needed && !error_allowed && error)
      fail($sformatf("%s: expected OKAY, got ERROR", what));
    if (is_fabric(offset) && size == 3'd2 && waits != 0)
      fail($sformatf("%s: fabric register answered after %0d wait states, expected none", what, waits));
    if (error) begin
      if (write && size == 3'd2 && is_mapped(offset) && !error_needed)
        abandon(offset, write, wdata, start);
      return;
    end
    if (write)
      record_write(offset, wdata, start, done);
    else
      check_read(offset, rdata, start, done, what);
  endfunction

  function automatic void record_table_write(int entry, logic [15:0] data, realtime start, realtime done, bit resolved);
    jsf_tb_table_write write = new(data, start, done, resolved);
    table_writes[entry].push_back(write);
  endfunction

  function automatic void record_write(logic [11:0] offset, logic [31:0] wdata, realtime start, realtime done);
    if (is_table(offset))
      record_table_write(entry_of(offset), wdata[15:0], start, done, 1);
    else if (offset == CONFIG) begin
      if (jobs.size() > 0)
        fail("bench: CONFIG written while seeds are in flight");
      config_history.set(wdata & CONFIG_MASK, done);
      config_pending.delete();
    end
    else if (offset == TABLES)
      tables_invalid &= ~wdata[1:0];
  endfunction

  function automatic void check_read(logic [11:0] offset, logic [31:0] rdata, realtime start, realtime done,
                                     string what);
    realtime lag = COUNTER_LAG * core_period;
    reads_checked++;
    if (offset == ID && rdata !== ID_VALUE)
      fail($sformatf("%s: expected %08h, got %08h", what, ID_VALUE, rdata));
    if (offset == STATUS) begin
      if (!rst_n && reset_fall_time < start - 3 * HCLK_PERIOD && rdata[0] !== 1'b1)
        fail($sformatf("%s: CORE_RESET is 0 while rst_n is low", what));
      if (rst_n && !reset_during(start - CORE_RESET_LONGEST, done) && rdata[0] !== 1'b0)
        fail($sformatf("%s: CORE_RESET is 1 %0.1f ns after rst_n rose", what, start - reset_rise_time));
    end
    if (offset == CONFIG)
      check_config(rdata, start, done, what);
    if (offset == SEEDS && !seeds_count.held(rdata, '1, start - lag, done))
      fail($sformatf("%s: SEEDS %0d, expected %0d", what, rdata, seeds_count.now()));
    if (offset == SEGMENTS && !segments_count.held(rdata, '1, start - lag, done))
      fail($sformatf("%s: SEGMENTS %0d, expected %0d", what, rdata, segments_count.now()));
    if (offset == DROPPED && !dropped_count.held(rdata, '1, start - lag, done))
      fail($sformatf("%s: DROPPED %0d, expected %0d", what, rdata, dropped_count.now()));
    if (is_table(offset))
      check_table_read(entry_of(offset), rdata, start, done, what);
  endfunction

  function automatic void check_config(logic [31:0] rdata, realtime start, realtime done, string what);
    foreach (config_pending[p])
      if (((rdata ^ config_pending[p]) & CONFIG_MASK) == 0) begin
        config_history.set(config_pending[p], done);
        config_pending.delete();
        return;
      end
    config_pending.delete();
    if (!config_history.held(rdata, CONFIG_MASK, start, done))
      fail($sformatf("%s: CONFIG %08h, expected %08h", what, rdata & CONFIG_MASK, config_history.now()));
  endfunction

  // A read returns the entry at one core cycle within the transfer; it also settles writes cut off by a reset.
  function automatic void check_table_read(int entry, logic [31:0] rdata, realtime start, realtime done, string what);
    logic [15:0] options[$];
    bit known;
    bit matched = 0;
    if (rdata[31:16] !== 16'h0000)
      fail($sformatf("%s: bits 31:16 read %04h, expected 0", what, rdata[31:16]));
    entry_options(entry, start, options, known);
    for (int w = 0; w < table_writes[entry].size(); w++)
      if (table_writes[entry][w].start <= done && table_writes[entry][w].done >= start)
        options.push_back(table_writes[entry][w].data);
    foreach (options[o])
      if (options[o] === rdata[15:0])
        matched = 1;
    for (int w = table_writes[entry].size() - 1; w >= 0; w--)
      if (!table_writes[entry][w].resolved && table_writes[entry][w].start < start) begin
        if (table_writes[entry][w].data === rdata[15:0]) begin
          table_writes[entry][w].resolved = 1;
          table_writes[entry][w].done = done;
        end
        else
          table_writes[entry].delete(w);
      end
    if (!known && !matched) begin
      table_base[entry] = rdata[15:0];
      table_known[entry] = 1;
      table_writes[entry].delete();
      return;
    end
    if (!matched)
      fail($sformatf("%s: entry %04h, expected %s", what, rdata[15:0], option_text(options)));
  endfunction

  function automatic string option_text(logic [15:0] options[$]);
    string text = "";
    foreach (options[o])
      text = {text, o > 0 ? " or " : "", $sformatf("%04h", options[o])};
    return text;
  endfunction

endmodule
