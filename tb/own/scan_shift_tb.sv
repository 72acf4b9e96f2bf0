`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 32;                 // cycles shifted beyond the longest chain
  localparam realtime SHIFT_PERIOD = 40.0;    // both clocks in shift mode
  localparam realtime SAMPLE_AHEAD = 10.0;    // D pins are read this long before the capture edge

  // CHAINS AS STITCHED
  // Order, inversions and the probes of every flop, written by the chain tracer
  `include "scan_probes.svh"

  // CLOCKS
  // Both clock ports run in phase at the shift period.
  logic clk = 1'b0;

  always #(SHIFT_PERIOD / 2.0) clk = !clk;

  // PORTS
  // Functional inputs stay unknown while shifting: in shift mode no flop may take its functional input.
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic seed_valid = 1'bx;
  logic [31:0] seed_data = 'x;
  logic hit_valid = 1'bx;
  logic [63:0] hit_data = 'x;
  logic seg_ready = 1'bx;
  logic [191:0] cand_in = 'x;
  logic ahb_hsel = 1'bx;
  logic [31:0] ahb_haddr = 'x;
  logic [1:0] ahb_htrans = 'x;
  logic ahb_hwrite = 1'bx;
  logic [2:0] ahb_hsize = 'x;
  logic [2:0] ahb_hburst = 'x;
  logic [3:0] ahb_hprot = 'x;
  logic ahb_hmastlock = 1'bx;
  logic [31:0] ahb_hwdata = 'x;
  logic ahb_hready = 1'bx;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = 'x;
  logic mbist_en = 1'b0;
  logic seed_ready;
  logic hit_ready;
  logic seg_valid;
  logic [63:0] seg_data;
  logic [191:0] cand_out;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [7:0] scan_out;
  logic mbist_done;
  logic mbist_fail;

  jujuy_sf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .seed_valid    (seed_valid),
    .seed_ready    (seed_ready),
    .seed_data     (seed_data),
    .hit_valid     (hit_valid),
    .hit_ready     (hit_ready),
    .hit_data      (hit_data),
    .seg_valid     (seg_valid),
    .seg_ready     (seg_ready),
    .seg_data      (seg_data),
    .cand_in       (cand_in),
    .cand_out      (cand_out),
    .hclk          (clk),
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

  // EXPECTED CONTENTS
  // One bit a flop, unknown until a known bit has been shifted or captured into it
  logic expected [FLOPS];
  int longest = 0;
  int patterns = 4;
  int edges = 0;
  string phase;
  string capture_edges = "";

  // per chain
  int out_compared [CHAINS];
  int out_mismatches [CHAINS];
  int flop_compared [CHAINS];
  int flop_mismatches [CHAINS];
  int clocked_count [CHAINS];
  int changed_count [CHAINS];
  int unknown_count [CHAINS];
  int reset_count [CHAINS];
  int cand_compared = 0;
  int cand_mismatches = 0;
  int reports = 0;

  function automatic int chain_of(int flop);
    for (int chain = CHAINS - 1; chain >= 0; chain--)
      if (flop >= CHAIN_OFFSET[chain])
        return chain;
    return 0;
  endfunction

  function automatic void report(string message);
    if (reports < 40)
      $display("SCAN_SHIFT ERROR at edge %0d (%s): %s", edges, phase, message);
    reports++;
  endfunction

  // PORT COMPARE
  // After each edge, scan_out shows the last flop of its chain and cand_out the second candidate stage
  task automatic compare_ports();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic bit_expected;
      bit_expected = expected[CHAIN_OFFSET[chain] + CHAIN_LENGTH[chain] - 1] ^ INVERT_OUT[chain];
      if ($isunknown(bit_expected))
        continue;
      out_compared[chain]++;
      if (scan_out[chain] !== bit_expected) begin
        out_mismatches[chain]++;
        if (out_mismatches[chain] <= 3)
          report($sformatf("chain %0d scan_out %b, expected %b", chain, scan_out[chain], bit_expected));
      end
    end
    for (int bit_index = 0; bit_index < 192; bit_index++) begin
      logic bit_expected;
      if (CAND_PROBE[bit_index] < 0)
        continue;
      bit_expected = expected[CAND_PROBE[bit_index]] ^ CAND_INVERT[bit_index];
      if ($isunknown(bit_expected))
        continue;
      cand_compared++;
      if (cand_out[bit_index] !== bit_expected) begin
        cand_mismatches++;
        report($sformatf("cand_out[%0d] %b, expected %b from %s", bit_index, cand_out[bit_index], bit_expected,
                         flop_name[CAND_PROBE[bit_index]]));
      end
    end
  endtask

  // FLOP COMPARE
  // Every flop against its expected bit, which names the first flop of a chain that went wrong
  task automatic compare_flops();
    for (int flop = 0; flop < FLOPS; flop++) begin
      int chain;
      chain = chain_of(flop);
      if ($isunknown(expected[flop]))
        continue;
      flop_compared[chain]++;
      if (probe_q[flop] !== expected[flop]) begin
        flop_mismatches[chain]++;
        if (flop_mismatches[chain] <= 3)
          report($sformatf("chain %0d position %0d %s holds %b, expected %b", chain, flop - CHAIN_OFFSET[chain],
                           flop_name[flop], probe_q[flop], expected[flop]));
      end
    end
  endtask

  // SHIFT
  task automatic shift(int cycles, bit random_data);
    for (int step = 0; step < cycles; step++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = random_data ? 1'($urandom) : ((edges + chain) % 4) >= 2;
      @(posedge clk);
      edges++;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        first = CHAIN_OFFSET[chain];
        for (int position = CHAIN_LENGTH[chain] - 1; position > 0; position--)
          expected[first + position] = expected[first + position - 1] ^ INVERT_IN[first + position];
        expected[first] = scan_in[chain] ^ INVERT_IN[first];
      end
      @(negedge clk);
      compare_ports();
    end
  endtask

  // CAPTURE
  // One edge with scan_en low and every functional input random. A flop whose clock pin rose takes its
  // D pin, one behind a closed clock gate keeps its bit, and one held in reset clears.
  bit capturing = 1'b0;
  bit clocked [FLOPS];

  for (genvar flop = 0; flop < FLOPS; flop++) begin : g_clocked
    always @(posedge probe_clock[flop])
      if (capturing)
        clocked[flop] = 1'b1;
  end

  task automatic capture();
    logic [FLOPS-1:0] d_before;
    logic [FLOPS-1:0] reset_before;
    phase = "capture";
    scan_en = 1'b0;
    scan_in = 'x;
    {seed_valid, seed_data, hit_valid, hit_data, seg_ready} = {$urandom, $urandom, $urandom, $urandom, $urandom};
    for (int word = 0; word < 6; word++)
      cand_in[32 * word +: 32] = $urandom;
    {ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hburst} = {$urandom, $urandom, $urandom};
    {ahb_hprot, ahb_hmastlock, ahb_hwdata, ahb_hready} = {$urandom, $urandom};
    for (int flop = 0; flop < FLOPS; flop++)
      clocked[flop] = 1'b0;
    capturing = 1'b1;
    #(SHIFT_PERIOD / 2.0 - SAMPLE_AHEAD);
    d_before = probe_d;
    reset_before = probe_reset;
    @(posedge clk);
    edges++;
    capture_edges = {capture_edges, capture_edges.len() > 0 ? " " : "", $sformatf("%0d", edges)};
    @(negedge clk);
    capturing = 1'b0;
    for (int flop = 0; flop < FLOPS; flop++) begin
      int chain;
      logic captured;
      chain = chain_of(flop);
      if (reset_before[flop] !== 1'b1) begin
        captured = (reset_before[flop] === 1'b0) ? 1'b0 : 1'bx;
        reset_count[chain]++;
      end else if (clocked[flop]) begin
        captured = d_before[flop];
        clocked_count[chain]++;
      end else begin
        captured = expected[flop];
      end
      if ($isunknown(captured)) begin
        unknown_count[chain]++;
        $display("SCAN_SHIFT unknown at edge %0d: chain %0d position %0d %s", edges, chain, flop - CHAIN_OFFSET[chain],
                 flop_name[flop]);
      end else if (captured !== expected[flop]) begin
        changed_count[chain]++;
      end
      expected[flop] = captured;
    end
    compare_flops();
    compare_ports();

    scan_en = 1'b1;
    {seed_valid, seed_data, hit_valid, hit_data, seg_ready, cand_in} = 'x;
    {ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hburst, ahb_hprot, ahb_hmastlock} = 'x;
    {ahb_hwdata, ahb_hready} = 'x;
  endtask

  // SEQUENCE
  int errors = 0;

  initial begin
    int seed;
    if ($value$plusargs("patterns=%d", patterns) && patterns < 1)
      patterns = 1;
    for (int flop = 0; flop < FLOPS; flop++)
      expected[flop] = 1'bx;
    for (int chain = 0; chain < CHAINS; chain++) begin
      out_compared[chain] = 0;
      out_mismatches[chain] = 0;
      flop_compared[chain] = 0;
      flop_mismatches[chain] = 0;
      clocked_count[chain] = 0;
      changed_count[chain] = 0;
      unknown_count[chain] = 0;
      reset_count[chain] = 0;
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    end
    @(negedge clk);

    // flush: 0011 through every chain, for its length and the margin
    phase = "flush";
    shift(longest + MARGIN, 1'b0);
    compare_flops();

    // random loads, each followed by one capture edge and shifted out under the next load
    for (int pattern = 1; pattern <= patterns; pattern++) begin
      phase = $sformatf("load %0d", pattern);
      shift(longest, 1'b1);
      compare_flops();
      capture();
    end
    phase = "unload";
    shift(longest + MARGIN, 1'b1);

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      mismatches = out_mismatches[chain] + flop_mismatches[chain];
      $display("SCAN_SHIFT chain %0d: %0d flops, pattern flush 0011 and %0d random loads, capture edges %s, %s",
               chain, CHAIN_LENGTH[chain], patterns, capture_edges,
               $sformatf("%0d bits compared at scan_out, %0d flop states compared, %0d mismatches; %s",
                         out_compared[chain], flop_compared[chain], mismatches,
                         $sformatf("in capture %0d flops clocked, %0d changed, %0d unknown, %0d in reset",
                                   clocked_count[chain], changed_count[chain], unknown_count[chain],
                                   reset_count[chain])));
      errors += mismatches + reset_count[chain];
      // every bit shifted in comes out, but for those that capture left unknown
      if (out_compared[chain] < (patterns + 1) * CHAIN_LENGTH[chain] + MARGIN - unknown_count[chain]) begin
        $display("SCAN_SHIFT ERROR chain %0d: only %0d bits compared at scan_out", chain, out_compared[chain]);
        errors++;
      end
    end
    $display("SCAN_SHIFT cand_out: %0d bits compared with the second candidate stage, %0d mismatches",
             cand_compared, cand_mismatches);
    errors += cand_mismatches;
    if (cand_compared == 0) begin
      $display("SCAN_SHIFT ERROR cand_out: no bit traced to a flop of the chains");
      errors++;
    end
    if (errors == 0)
      $display("SCAN_SHIFT PASS: %0d chains, %0d flops, %0d captures, none differ", CHAINS, FLOPS, patterns);
    else
      $error("SCAN_SHIFT FAIL: %0d mismatches and errors", errors);
    $finish;
  end

endmodule
