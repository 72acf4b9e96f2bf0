package jsf_tb_workload_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import jsf_tb_model_pkg::*;

  typedef logic [15:0] table_t[2][256];

  // TABLES OF THE WORKLOADS
  table_t drift_tables;

  // DRIFT TABLES
  // A linear drift relation reaching the 21 mm tube radius (168) at a drift time of 750 or 780.
  function automatic logic [15:0] linear_entry(int multilayer, int address);
    int full_time = multilayer == 0 ? 750 : 780;
    int base = (address * 4 * 168) / full_time;
    int step = 1;
    logic [15:0] entry;
    if (base >= 168) begin
      base = 168;
      step = 0;
    end
    entry[8:0] = base[8:0];
    entry[15:9] = step[6:0];
    return entry;
  endfunction

  function automatic void linear_tables();
    for (int m = 0; m < 2; m++)
      for (int a = 0; a < 256; a++)
        drift_tables[m][a] = linear_entry(m, a);
  endfunction

  // FULL-RANGE RANDOM TABLES
  function automatic void random_tables();
    for (int m = 0; m < 2; m++)
      for (int a = 0; a < 256; a++)
        drift_tables[m][a] = 16'($urandom);
  endfunction

  // TIME FOR A RADIUS
  function automatic int time_for_radius(int layer, longint wanted);
    int best_time = 0;
    longint best_error = 1 << 30;
    for (int drift_time = 0; drift_time < 1024; drift_time++) begin
      logic [63:0] probe = make_hit(0, layer, drift_time, '0);
      longint error = magnitude(radius(drift_tables[table_of(probe)][table_address(probe)], probe) - wanted);
      if (error < best_error) begin
        best_error = error;
        best_time = drift_time;
      end
    end
    return best_time;
  endfunction

  function automatic logic [43:0] random_reserved();
    logic [43:0] value;
    value[31:0] = $urandom;
    value[43:32] = 12'($urandom);
    return value;
  endfunction

  // TRACK HITS
  // Hits of one straight track, x(y) = position + slope * y / 128 in 1/8 mm, on every layer it crosses.
  function automatic void track_hits(longint position, longint slope, ref logic [63:0] hits[$]);
    real secant_value = $sqrt(1.0 + (real'(slope) / 128.0) ** 2);
    for (int layer = 0; layer < 8; layer++) begin
      logic [63:0] probe = make_hit(0, layer, 0, '0);
      longint y = wire_y(probe);
      real x = real'(position) + real'(slope) * real'(y) / 128.0;
      int nearest = int'((x - 168.0 * (layer & 1)) / 336.0);
      for (int tube = nearest - 1; tube <= nearest + 1; tube++) begin
        if (tube >= 0 && tube < 128) begin
          logic [63:0] hit = make_hit(tube, layer, 0, '0);
          real distance = (real'(wire_x(hit)) - x) / secant_value;
          if (distance < 0)
            distance = -distance;
          if (distance <= 168.0)
            hits.push_back(make_hit(tube, layer, time_for_radius(layer, longint'(distance)), random_reserved()));
        end
      end
    end
  endfunction

  // HIT NEAR A POSITION
  function automatic logic [63:0] window_hit(longint position, int spread);
    int layer = $urandom_range(7);
    longint x = position + longint'($urandom_range(2 * spread)) - spread;
    int tube = int'((x - 168 * (layer & 1)) / 336);
    if (tube < 0)
      tube = 0;
    if (tube > 127)
      tube = 127;
    return make_hit(tube, layer, $urandom_range(1023), random_reserved());
  endfunction

  // TRACK AND NOISE
  function automatic logic [31:0] realistic_seed(int hit_count, ref logic [63:0] hits[$]);
    longint position = 1000 + $urandom_range(40000);
    longint slope = longint'($urandom_range(600)) - 300;
    longint track_position = position + longint'($urandom_range(64)) - 32;
    longint track_slope = slope + longint'($urandom_range(16)) - 8;
    logic [63:0] track[$];
    hits.delete();
    track_hits(track_position, track_slope, track);
    while (hits.size() < hit_count) begin
      if (track.size() > 0 && $urandom_range(3) != 0)
        hits.push_back(track.pop_front());
      else
        hits.push_back(window_hit(position, 1200));
    end
    hits.shuffle();
    return make_seed(hit_count, position, slope);
  endfunction

  // A power-virus seed: 32 hits on wires spread over the whole window with random drift times, so that the
  // votes touch every intercept group of every bank.
  function automatic logic [31:0] virus_seed(ref logic [63:0] hits[$]);
    longint position = 2000 + $urandom_range(38000);
    longint slope = longint'($urandom_range(1000)) - 500;
    hits.delete();
    for (int i = 0; i < 32; i++)
      hits.push_back(window_hit(position, 1000));
    return make_seed(32, position, slope);
  endfunction

  // ANY SEED
  function automatic logic [31:0] random_seed(int hit_count, ref logic [63:0] hits[$]);
    longint position = longint'($urandom_range(65535));
    longint slope = longint'($urandom_range(1023)) - 512;
    hits.delete();
    for (int i = 0; i < hit_count; i++) begin
      if ($urandom_range(4) == 0)
        hits.push_back(make_hit($urandom_range(127), $urandom_range(7), $urandom_range(1023), random_reserved()));
      else
        hits.push_back(window_hit(position, 1100));
    end
    return make_seed(hit_count, position, slope);
  endfunction

endpackage
