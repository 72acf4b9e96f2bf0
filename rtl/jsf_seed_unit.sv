// Two seed slots, each with the slopes and secants of its 24 slope bins.
module jsf_seed_unit #(
  parameter int LANES = jsf_pkg::LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic flush,

  // SEED PORT
  input  logic        accept_enable,
  input  logic        seed_valid,
  output logic        seed_ready,
  input  logic [31:0] seed_data,
  output logic        seed_accept,

  // SLOTS
  output logic [1:0]  slot_full,
  output logic [1:0]  slot_table_ready,
  output logic [11:0] slot_hits,              // hit count of slot 1, slot 0
  input  logic        release_valid,
  input  logic        release_slot,

  // VOTE TABLE
  input  logic                  vote_slot,
  input  logic                  vote_load,
  input  logic [2:0]            vote_load_bin,
  output logic [LANES*11-1:0]   vote_slope,
  output logic [LANES*17-1:0]   vote_secant,
  output logic [15:0]           vote_position,

  // REFIT SEED
  input  logic                  refit_slot,
  input  logic [4:0]            peak_slope_bin,
  output logic [15:0]           refit_position,
  output logic signed [9:0]     refit_slope,
  output logic [5:0]            refit_hits,
  output logic                  refit_overflow,
  output logic [3:0]            refit_sequence,
  output logic [16:0]           peak_secant
);

  localparam int BINS = jsf_pkg::SLOPE_BINS;
  localparam int BINS_PER_LANE = (BINS + LANES - 1) / LANES;
  localparam int TABLE_BINS = LANES * BINS_PER_LANE;
  localparam int ROOT_UNITS = 2;

  jsf_pkg::seed_word_t seed_word;

  logic                     seed_ready_next;
  logic                     seed_offered;
  logic                     offer_opening;
  logic [1:0]               full_after;
  logic                     accept_slot;
  logic                     accept_slot_after;
  logic [3:0]               sequence_count;

  logic [15:0]              slot_position [2];
  logic signed [9:0]        slot_slope [2];
  logic [5:0]               slot_hit_count [2];
  logic [3:0]               slot_sequence [2];
  logic [16:0]              secant_table [2][TABLE_BINS];

  logic                     build_slot;
  logic                     build_start;
  logic                     build_empty;
  logic                     building;
  logic                     build_done;
  logic [4:0]               walk_bin;
  logic signed [10:0]       walk_slope;
  logic [9:0]               walk_magnitude;
  logic [19:0]              walk_square;
  logic                     walk_step;

  logic                     job_valid;
  logic [19:0]              job_radicand;
  logic                     job_taken;

  logic [ROOT_UNITS-1:0]    unit_load;
  logic [ROOT_UNITS-1:0]    unit_busy;
  logic [ROOT_UNITS-1:0]    unit_finish;
  logic [16:0]              unit_root [ROOT_UNITS];
  logic                     root_finish;
  logic [16:0]              finished_root;

  logic [10:0]              lane_slope [LANES];
  logic [16:0]              lane_secant [LANES];

  logic                     gate_enable;
  logic                     gated_clk;

  // CLOCK GATE
  // The enable comes from registers alone, to keep seed_valid and its input delay off the gate. It is
  // open in every cycle that offers the port, the acceptance cycle included, and in the cycle before
  // an offer begins.
  assign offer_opening = accept_enable && !slot_full[accept_slot];

  assign gate_enable = flush
                    || seed_offered
                    || offer_opening
                    || release_valid
                    || vote_load
                    || building
                    || build_start;

  jsf_clock_gate u_clock_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // SEED ACCEPT
  assign seed_word = jsf_pkg::seed_word_t'(seed_data);
  // Memory BIST closes the port in the cycle it starts, so no seed enters only to be dropped.
  assign seed_ready = seed_offered && !flush;
  assign seed_accept = seed_valid && seed_ready;
  assign accept_slot_after = accept_slot ^ seed_accept;

  always_comb begin
    full_after = slot_full;
    if (seed_accept) begin
      full_after[accept_slot] = 1'b1;
    end
    if (release_valid) begin
      full_after[release_slot] = 1'b0;
    end
  end

  assign seed_ready_next = accept_enable && !flush && !full_after[accept_slot_after];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_offered <= 1'b0;
      accept_slot <= 1'b0;
      sequence_count <= '0;
      slot_full <= '0;
    end else begin
      seed_offered <= seed_ready_next;
      accept_slot <= flush ? 1'b0 : accept_slot_after;
      slot_full <= flush ? 2'b00 : full_after;
      if (seed_accept) begin
        sequence_count <= sequence_count + 4'd1;
      end
    end
  end

  // The sequence number counts every accepted seed, also one dropped by memory BIST.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 2; slot++) begin
        slot_position[slot] <= '0;
        slot_slope[slot] <= '0;
        slot_hit_count[slot] <= '0;
        slot_sequence[slot] <= '0;
      end
    end else if (seed_accept) begin
      slot_position[accept_slot] <= seed_word.position;
      slot_slope[accept_slot] <= seed_word.slope;
      slot_hit_count[accept_slot] <= seed_word.hits;
      slot_sequence[accept_slot] <= sequence_count;
    end
  end

  assign slot_hits = {slot_hit_count[1], slot_hit_count[0]};

  // TABLE BUILD
  // Slots are built in the order the seeds came. A seed without hits needs no table.
  assign build_start = !building && slot_full[build_slot] && !slot_table_ready[build_slot];
  assign build_empty = slot_hit_count[build_slot] == 6'd0;
  assign build_done = building && walk_bin == 5'(BINS) && !job_valid && unit_busy == '0;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      build_slot <= 1'b0;
      building <= 1'b0;
      slot_table_ready <= '0;
      walk_bin <= '0;
      walk_slope <= '0;
    end else if (flush) begin
      build_slot <= 1'b0;
      building <= 1'b0;
      slot_table_ready <= '0;
    end else begin
      if (build_start && build_empty) begin
        slot_table_ready[build_slot] <= 1'b1;
        build_slot <= !build_slot;
      end else if (build_start) begin
        building <= 1'b1;
        walk_bin <= '0;
        walk_slope <= 11'(slot_slope[build_slot]) - 11'sd12;
      end else if (build_done) begin
        building <= 1'b0;
        slot_table_ready[build_slot] <= 1'b1;
        build_slot <= !build_slot;
      end else if (walk_step) begin
        walk_bin <= walk_bin + 5'd1;
        walk_slope <= walk_slope + 11'sd1;
      end
      if (release_valid) begin
        slot_table_ready[release_slot] <= 1'b0;
      end
    end
  end

  // SQUARES
  assign walk_step = building && walk_bin != 5'(BINS) && (!job_valid || job_taken);
  assign walk_magnitude = walk_slope[10] ? 10'(-walk_slope) : 10'(walk_slope);
  assign walk_square = {10'd0, walk_magnitude} * {10'd0, walk_magnitude};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      job_radicand <= '0;
    end else if (flush) begin
      job_valid <= 1'b0;
    end else if (walk_step) begin
      job_valid <= 1'b1;
      job_radicand <= walk_square + 20'd16384;
    end else if (job_taken) begin
      job_valid <= 1'b0;
    end
  end

  // ROOT UNITS
  always_comb begin
    unit_load = '0;
    for (int unit = 0; unit < ROOT_UNITS; unit++) begin
      if (job_valid && (!unit_busy[unit] || unit_finish[unit]) && unit_load == '0) begin
        unit_load[unit] = 1'b1;
      end
    end
  end

  assign job_taken = unit_load != '0;

  for (genvar unit = 0; unit < ROOT_UNITS; unit++) begin : g_root
    jsf_secant_root u_root (
      .clk           (gated_clk),
      .rst_n         (rst_n),
      .flush         (flush),
      .load          (unit_load[unit]),
      .radicand_high (job_radicand),
      .busy          (unit_busy[unit]),
      .finish        (unit_finish[unit]),
      .root          (unit_root[unit])
    );
  end

  // SECANT TABLE
  // Every root takes the same number of cycles and the units are loaded in bin order, so roots
  // finish in bin order, one a cycle at most. Each shifts into the end of the slot's table.
  assign root_finish = unit_finish != '0;

  always_comb begin
    finished_root = '0;
    for (int unit = 0; unit < ROOT_UNITS; unit++) begin
      if (unit_finish[unit]) begin
        finished_root = unit_root[unit];
      end
    end
  end

  assert property (@(posedge gated_clk) disable iff (!rst_n || flush) (unit_finish & (unit_finish - 1'b1)) == '0);

  // Each slot's table has a clock gate of its own, opened only for a shift, so that its
  // registers need no hold multiplexers.
  for (genvar slot = 0; slot < 2; slot++) begin : g_table
    logic        shift;
    logic        table_clk;
    logic [16:0] entries [TABLE_BINS];

    assign shift = root_finish && build_slot == 1'(slot) && !flush;

    jsf_clock_gate u_clock_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (shift),
      .test_enable (scan_en),
      .gated_clk   (table_clk)
    );

    always_ff @(posedge table_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int bin = 0; bin < TABLE_BINS; bin++) begin
          entries[bin] <= '0;
        end
      end else begin
        for (int bin = 0; bin < BINS - 1; bin++) begin
          entries[bin] <= entries[bin + 1];
        end
        entries[BINS - 1] <= finished_root;
      end
    end

    always_comb begin
      for (int bin = 0; bin < TABLE_BINS; bin++) begin
        secant_table[slot][bin] = entries[bin];
      end
    end
  end

  // VOTE OUTPUTS
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_slope[lane] = 11'(slot_slope[vote_slot]) + 11'(lane * BINS_PER_LANE - 12) + 11'(vote_load_bin);
      lane_secant[lane] = '0;
      for (int bin = 0; bin < BINS_PER_LANE; bin++) begin
        if (vote_load_bin == 3'(bin)) begin
          lane_secant[lane] = secant_table[vote_slot][lane * BINS_PER_LANE + bin];
        end
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      vote_slope <= '0;
      vote_secant <= '0;
    end else if (vote_load) begin
      for (int lane = 0; lane < LANES; lane++) begin
        vote_slope[lane*11 +: 11] <= lane_slope[lane];
        vote_secant[lane*17 +: 17] <= lane_secant[lane];
      end
    end
  end

  assign vote_position = slot_position[vote_slot];

  // REFIT OUTPUTS
  always_comb begin
    peak_secant = '0;
    for (int bin = 0; bin < BINS; bin++) begin
      if (peak_slope_bin == 5'(bin)) begin
        peak_secant = secant_table[refit_slot][bin];
      end
    end
  end

  assign refit_position = slot_position[refit_slot];
  assign refit_slope = slot_slope[refit_slot];
  assign refit_overflow = slot_hit_count[refit_slot] > 6'(jsf_pkg::MAX_HITS);
  assign refit_hits = refit_overflow ? 6'(jsf_pkg::MAX_HITS) : slot_hit_count[refit_slot];
  assign refit_sequence = slot_sequence[refit_slot];

endmodule
