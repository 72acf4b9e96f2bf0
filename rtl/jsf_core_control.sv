// Sequencer and flow control of seeds, hits, votes, peak search and refit.
module jsf_core_control #(
  parameter int LANES = jsf_pkg::LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic bist_active,

  // CLEARING SWEEP
  output logic        clear_start,
  input  logic        clear_done,
  output logic        clearing,

  // SEED SLOTS
  output logic        accept_enable,
  input  logic        seed_accept,
  input  logic [1:0]  slot_full,
  input  logic [1:0]  slot_table_ready,
  input  logic [11:0] slot_hits,
  output logic        active_slot,
  output logic        release_valid,
  output logic        peak_slot,

  // HITS
  input  logic        hit_valid,
  output logic        hit_ready,
  output logic        hit_store,
  output logic [4:0]  hit_index,
  input  logic        write_valid,

  // VOTES
  output logic        vote_read,
  output logic [4:0]  vote_read_address,
  output logic        vote_load,
  output logic [2:0]  vote_load_bin,
  output logic        vote_valid,
  output logic [2:0]  vote_bin,
  input  logic        vote_ready,
  input  logic        free_soon,

  // PEAK SEARCH
  output logic        peak_start,
  input  logic        peak_done,
  output logic        peak_taken,

  // REFIT
  input  logic        refit_busy,
  input  logic        refit_released,
  output logic        refit_half,
  output logic        discard,

  // COUNTERS
  output logic        count_seed,
  output logic        count_drop
);

  localparam int BINS_PER_LANE = (jsf_pkg::SLOPE_BINS + LANES - 1) / LANES;
  localparam int LAST_BIN = BINS_PER_LANE - 1;
  localparam int MAX_HITS = jsf_pkg::MAX_HITS;

  // A hit accepted at edge a is written at edge a + 4, so the first read can be at a + 5.
  // Vote reads of a seed fall on a grid of edges g + FIRST_READ + n * BINS_PER_LANE, where g ends
  // the cycle in which the banks were granted to the seed. The grid is placed for the earliest read
  // when the banks are already free, and otherwise for the first edge after free_soon's lead of
  // 24 cycles. The hit port closes in each cycle whose write would land on the grid.
  localparam int WRITE_DELAY = 4;
  localparam int FREE_SOON_LEAD = 24;
  localparam int FIRST_READ_NOW = WRITE_DELAY + 2;
  localparam int FIRST_READ_SOON = FIRST_READ_NOW + (FREE_SOON_LEAD + 1 - FIRST_READ_NOW) % BINS_PER_LANE;
  localparam int PHASE_NOW = (BINS_PER_LANE - (FIRST_READ_NOW - 1) % BINS_PER_LANE) % BINS_PER_LANE;
  localparam int PHASE_SOON = (BINS_PER_LANE - (FIRST_READ_SOON - 1) % BINS_PER_LANE) % BINS_PER_LANE;
  localparam int CLOSED_PHASE = (BINS_PER_LANE - (WRITE_DELAY + 1) % BINS_PER_LANE) % BINS_PER_LANE;
  localparam bit CLOSED_AT_GRANT = (FIRST_READ_SOON - WRITE_DELAY - 1) % BINS_PER_LANE == 0;
  localparam int READ_PHASE = LAST_BIN;

  logic        ports_open;
  logic        clear_request;
  logic        clear_running;

  logic        activate_slot;
  logic [1:0]  slot_taken;
  logic [1:0]  half_busy;
  logic        activate;
  logic [5:0]  activate_hits;

  logic        active_valid;
  logic [5:0]  active_total;
  logic [5:0]  active_stored;
  logic [5:0]  accepted;
  logic [5:0]  accepted_plus;
  logic [5:0]  accepted_next;
  logic [5:0]  written;
  logic [5:0]  read_count;
  logic [2:0]  phase;
  logic        banks_granted;
  logic        banks_open;
  logic        peak_issued;
  logic        complete;
  logic        complete_held;                 // no hit taken this cycle
  logic        complete_taken;                // a hit taken this cycle

  logic        hit_accept;
  logic        grant_now;
  logic        write_closed;
  logic        hit_ready_next;
  logic        ready_held;
  logic        ready_taken;
  logic        hit_offered;

  logic        hit_available;
  logic        read_go;
  logic        vote_capture;
  logic        vote_present;
  logic        votes_finishing;

  logic        peak_recent;
  logic        peak_request;
  logic        peak_start_delay;
  logic        peak_running;
  logic        peak_waiting;
  logic        peak_go;
  logic        refit_go;
  logic        refit_owner;
  logic        refit_settle;
  logic        half_release;

  // PORT STATE
  assign ports_open = !bist_active && !clear_request && !clear_running && !discard;
  assign accept_enable = ports_open;

  // CLEARING SWEEP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_request <= 1'b1;
      clear_running <= 1'b0;
    end else if (bist_active) begin
      clear_request <= 1'b1;
      clear_running <= 1'b0;
    end else if (clear_request) begin
      clear_request <= 1'b0;
      clear_running <= 1'b1;
    end else if (clear_done) begin
      clear_running <= 1'b0;
    end
  end

  assign clear_start = clear_request && !bist_active;
  assign clearing = clear_request || clear_running;

  // A refit that memory BIST interrupted runs to its end with its segment dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard <= 1'b0;
    end else if (bist_active) begin
      discard <= 1'b1;
    end else if (!refit_busy) begin
      discard <= 1'b0;
    end
  end

  // SEED ACTIVATION
  // Seeds take the slots and buffer halves in turn. A seed becomes active when the seed before
  // has started its peak search and taken all its hits, and when the refit has released its half.
  assign activate_hits = activate_slot ? slot_hits[11:6] : slot_hits[5:0];
  assign activate = !active_valid
                 && ports_open
                 && slot_full[activate_slot]
                 && !slot_taken[activate_slot]
                 && !half_busy[activate_slot];

  assign active_stored = active_total > 6'(MAX_HITS) ? 6'(MAX_HITS) : active_total;

  // HIT ACCEPT
  assign hit_ready = hit_offered && !bist_active;
  assign hit_accept = hit_valid && hit_ready;
  assign hit_store = hit_accept && !accepted[5];
  assign hit_index = accepted[4:0];

  // hit_valid arrives late in the cycle, so each result that depends on the handshake is formed from
  // registers for both outcomes, and the handshake selects between them last
  assign accepted_plus = accepted + 6'd1;
  assign accepted_next = hit_accept ? accepted_plus : accepted;

  // The vote array sees peak_start a cycle before it can lower free_soon, so free_soon
  // counts only from the second cycle after a peak_start.
  assign peak_recent = peak_request || peak_start_delay;
  assign grant_now = active_valid && !banks_granted && free_soon && !peak_recent;
  assign banks_open = banks_granted || grant_now;
  assign write_closed = banks_granted ? phase == 3'(CLOSED_PHASE) : CLOSED_AT_GRANT && !vote_ready;
  assign complete_held = active_valid && (peak_issued || peak_go) && accepted == active_total;
  assign complete_taken = active_valid && (peak_issued || peak_go) && accepted_plus == active_total;
  assign complete = hit_accept ? complete_taken : complete_held;

  // Hits after the 32nd are only counted, so they wait for no slope table, bank grant or write slot. They can
  // come after the seed's refit has released its slope table, which only a later seed builds again.
  assign ready_held = ports_open
                   && active_valid
                   && !complete_held
                   && accepted < active_total
                   && (accepted[5] || (slot_table_ready[active_slot] && banks_open && !write_closed));
  assign ready_taken = ports_open
                    && active_valid
                    && !complete_taken
                    && accepted_plus < active_total
                    && (accepted_plus[5] || (slot_table_ready[active_slot] && banks_open && !write_closed));
  assign hit_ready_next = hit_accept ? ready_taken : ready_held;

  // VOTE READ
  assign hit_available = 7'(written) + 7'(write_valid) > 7'(read_count);
  assign read_go = active_valid
                && banks_granted
                && phase == 3'(READ_PHASE)
                && read_count < active_stored
                && hit_available
                && vote_ready;

  assign vote_load = vote_capture || (vote_present && vote_bin != 3'(LAST_BIN));
  assign vote_load_bin = vote_capture ? 3'd0 : vote_bin + 3'd1;

  // Votes and peak_start stop in the cycle memory BIST starts, so no bank is enabled under it.
  assign vote_valid = vote_present && !bist_active;
  assign peak_start = peak_request && !bist_active;

  // PEAK START
  assign votes_finishing = !vote_read && !vote_capture && (!vote_present || vote_bin == 3'(LAST_BIN));
  assign peak_go = active_valid
                && !peak_issued
                && read_count == active_stored
                && votes_finishing
                && !peak_request
                && !peak_running
                && !peak_waiting;

  // The vote array drops a vote or a peak_start that it gets while vote_ready is low.
  assert property (@(posedge clk) disable iff (!rst_n || bist_active) !(vote_valid && !vote_ready));
  assert property (@(posedge clk) disable iff (!rst_n || bist_active) !(peak_start && !vote_ready));

  // REFIT START
  assign refit_go = (peak_waiting || (peak_running && peak_done)) && !refit_busy && !discard && !bist_active;
  assign peak_taken = refit_go;
  assign release_valid = refit_go;
  assign half_release = refit_owner && (refit_released || (!refit_busy && !refit_settle));

  // ACTIVE SEED
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      activate_slot <= 1'b0;
      slot_taken <= '0;
      active_valid <= 1'b0;
      active_slot <= 1'b0;
      active_total <= '0;
    end else if (bist_active) begin
      activate_slot <= 1'b0;
      slot_taken <= '0;
      active_valid <= 1'b0;
    end else begin
      if (activate) begin
        activate_slot <= !activate_slot;
        active_valid <= 1'b1;
        active_slot <= activate_slot;
        active_total <= activate_hits;
      end else if (complete) begin
        active_valid <= 1'b0;
      end
      if (activate) begin
        slot_taken[activate_slot] <= 1'b1;
      end
      if (refit_go) begin
        slot_taken[peak_slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= '0;
      written <= '0;
      read_count <= '0;
      phase <= '0;
      banks_granted <= 1'b0;
      peak_issued <= 1'b0;
    end else if (bist_active || complete || !active_valid) begin
      accepted <= '0;
      written <= '0;
      read_count <= '0;
      phase <= '0;
      banks_granted <= 1'b0;
      peak_issued <= 1'b0;
    end else begin
      accepted <= accepted_next;
      written <= written + 6'(write_valid);
      read_count <= read_count + 6'(read_go);
      if (grant_now) begin
        banks_granted <= 1'b1;
        phase <= vote_ready ? 3'(PHASE_NOW) : 3'(PHASE_SOON);
      end else begin
        phase <= phase == 3'(LAST_BIN) ? 3'd0 : phase + 3'd1;
      end
      if (peak_go) begin
        peak_issued <= 1'b1;
      end
    end
  end

  // HIT PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_offered <= 1'b0;
      count_seed <= 1'b0;
      count_drop <= 1'b0;
    end else begin
      hit_offered <= hit_ready_next && !bist_active;
      count_seed <= seed_accept;
      count_drop <= hit_accept && accepted[5];
    end
  end

  // VOTE SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vote_read <= 1'b0;
      vote_read_address <= '0;
      vote_capture <= 1'b0;
      vote_present <= 1'b0;
      vote_bin <= '0;
    end else if (bist_active) begin
      vote_read <= 1'b0;
      vote_capture <= 1'b0;
      vote_present <= 1'b0;
    end else begin
      vote_read <= read_go;
      if (read_go) begin
        vote_read_address <= read_count[4:0];
      end
      vote_capture <= vote_read;
      vote_present <= vote_load;
      if (vote_load) begin
        vote_bin <= vote_load_bin;
      end
    end
  end

  // PEAK SEARCH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_request <= 1'b0;
      peak_start_delay <= 1'b0;
      peak_running <= 1'b0;
      peak_waiting <= 1'b0;
      peak_slot <= 1'b0;
    end else if (bist_active) begin
      peak_request <= 1'b0;
      peak_start_delay <= 1'b0;
      peak_running <= 1'b0;
      peak_waiting <= 1'b0;
    end else begin
      peak_request <= peak_go;
      peak_start_delay <= peak_request;
      peak_running <= peak_go || (peak_running && !peak_done);
      peak_waiting <= (peak_waiting || (peak_running && peak_done)) && !refit_go;
      if (peak_go) begin
        peak_slot <= active_slot;
      end
    end
  end

  // REFIT AND BUFFER HALVES
  // A half is busy from its seed's activation until the refit of that seed has released it,
  // or has ended if it never says so.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_busy <= '0;
      refit_owner <= 1'b0;
      refit_settle <= 1'b0;
      refit_half <= 1'b0;
    end else if (bist_active) begin
      half_busy <= '0;
      refit_owner <= 1'b0;
      refit_settle <= 1'b0;
    end else begin
      if (half_release) begin
        half_busy[refit_half] <= 1'b0;
      end
      if (activate) begin
        half_busy[activate_slot] <= 1'b1;
      end
      refit_owner <= refit_go || (refit_owner && !half_release);
      refit_settle <= refit_go;
      if (refit_go) begin
        refit_half <= peak_slot;
      end
    end
  end

endmodule
