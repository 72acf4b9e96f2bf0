package jsf_tb_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // SIZES
  localparam int SLOPE_BINS = 24;
  localparam int INTERCEPT_BINS = 256;
  localparam int USED_HITS = 32;
  localparam logic [31:0] CONFIG_RESET = 32'h0800_0004;

  // SEED FIELDS
  function automatic int seed_hits(logic [31:0] seed);
    return int'(seed[5:0]);
  endfunction

  function automatic longint seed_position(logic [31:0] seed);
    return longint'(seed[21:6]);
  endfunction

  function automatic longint seed_slope(logic [31:0] seed);
    return longint'($signed(seed[31:22]));
  endfunction

  function automatic logic [31:0] make_seed(int hits, longint position, longint slope);
    logic [31:0] seed;
    seed[5:0] = hits[5:0];
    seed[21:6] = position[15:0];
    seed[31:22] = slope[9:0];
    return seed;
  endfunction

  // HIT FIELDS
  function automatic logic [63:0] make_hit(int tube, int layer, int drift_time, logic [43:0] reserved);
    logic [63:0] hit;
    hit[6:0] = tube[6:0];
    hit[9:7] = layer[2:0];
    hit[19:10] = drift_time[9:0];
    hit[63:20] = reserved;
    return hit;
  endfunction

  function automatic longint wire_x(logic [63:0] hit);
    longint tube = longint'(hit[6:0]);
    longint layer = longint'(hit[9:7]);
    return 336 * tube + 168 * (layer & 1);
  endfunction

  function automatic longint wire_y(logic [63:0] hit);
    longint layer = longint'(hit[9:7]);
    return 52 + 104 * layer + (layer >= 4 ? 1800 : 0) - 1316;
  endfunction

  function automatic int table_of(logic [63:0] hit);
    return hit[9] ? 1 : 0;
  endfunction

  function automatic int table_address(logic [63:0] hit);
    return int'(hit[19:12]);
  endfunction

  function automatic longint radius(logic [15:0] entry, logic [63:0] hit);
    longint base = longint'(entry[8:0]);
    longint step = longint'(entry[15:9]);
    longint fine = longint'(hit[11:10]);
    longint value = base + ((step * fine) >> 2);
    return value > 511 ? 511 : value;
  endfunction

  // SLOPE BINS
  function automatic longint bin_slope(logic [31:0] seed, int k);
    return seed_slope(seed) + k - 12;
  endfunction

  function automatic longint isqrt(longint value);
    longint root = 0;
    longint rest = value;
    longint place = 64'sd1 <<< 62;
    while (place > rest)
      place = place >>> 2;
    while (place != 0) begin
      if (rest >= root + place) begin
        rest = rest - (root + place);
        root = (root >>> 1) + place;
      end
      else
        root = root >>> 1;
      place = place >>> 2;
    end
    return root;
  endfunction

  function automatic longint secant(longint slope);
    return isqrt((64'sd1 <<< 28) + ((slope * slope) <<< 14));
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic longint magnitude(longint value);
    return value < 0 ? -value : value;
  endfunction

  // FIT TERMS OF THE LAST SEGMENT
  // Directed tests choose their seeds by the slope division that the model made last.
  longint fit_dividend = 0;       // 8 * NT
  longint fit_determinant = 0;    // D

  // INTERCEPT BIN OF ONE VOTE
  function automatic longint intercept_bin(longint intercept, longint position);
    return ((intercept - 128 * position) >>> 10) + 128;
  endfunction

  // SEGMENT OF ONE SEED
  // radii holds the drift radius of each used hit, in the order the hits were accepted.
  function automatic logic [63:0] segment(logic [31:0] seed, logic [63:0] hits[$], longint radii[$],
                                          logic [31:0] config_value, int sequence_number);
    byte unsigned count_plus[SLOPE_BINS][INTERCEPT_BINS];
    byte unsigned count_minus[SLOPE_BINS][INTERCEPT_BINS];
    longint slopes[SLOPE_BINS];
    longint secants[SLOPE_BINS];
    longint position = seed_position(seed);
    int used = seed_hits(seed) > USED_HITS ? USED_HITS : seed_hits(seed);
    int min_count = int'(config_value[4:0]);
    longint window = longint'(config_value[28:16]);
    bit overflow = seed_hits(seed) > USED_HITS;
    int best = 0;
    int best_k = 0;
    int best_j = 0;
    longint slope_out;
    longint position_out;
    int fit_hits = 0;
    bit uncorrected = 1;
    logic [63:0] word;

    // VOTES
    for (int k = 0; k < SLOPE_BINS; k++) begin
      slopes[k] = bin_slope(seed, k);
      secants[k] = secant(slopes[k]);
      for (int j = 0; j < INTERCEPT_BINS; j++) begin
        count_plus[k][j] = 0;
        count_minus[k][j] = 0;
      end
    end
    for (int i = 0; i < used; i++) begin
      longint x = wire_x(hits[i]);
      longint y = wire_y(hits[i]);
      for (int k = 0; k < SLOPE_BINS; k++) begin
        longint offset = (radii[i] * secants[k]) >> 7;
        longint centre = 128 * x - slopes[k] * y;
        longint j_plus = intercept_bin(centre + offset, position);
        longint j_minus = intercept_bin(centre - offset, position);
        if (j_plus >= 0 && j_plus < INTERCEPT_BINS && count_plus[k][j_plus] < 15)
          count_plus[k][j_plus]++;
        if (j_minus >= 0 && j_minus < INTERCEPT_BINS && count_minus[k][j_minus] < 15)
          count_minus[k][j_minus]++;
      end
    end

    // PEAK
    for (int k = 0; k < SLOPE_BINS; k++)
      for (int j = 0; j < INTERCEPT_BINS; j++)
        if (int'(count_plus[k][j]) + int'(count_minus[k][j]) > best) begin
          best = int'(count_plus[k][j]) + int'(count_minus[k][j]);
          best_k = k;
          best_j = j;
        end

    // REFIT
    fit_dividend = 0;
    fit_determinant = 0;
    if (best == 0) begin
      slope_out = 8 * seed_slope(seed);
      position_out = 4 * position;
    end
    else begin
      longint slope = slopes[best_k];
      longint secant_value = secants[best_k];
      longint centre_bin = 128 * position + ((longint'(best_j) - 128) <<< 10) + 512;
      longint sum_y = 0;
      longint sum_yy = 0;
      longint sum_u = 0;
      longint sum_yu = 0;
      longint determinant;
      for (int i = 0; i < used; i++) begin
        longint x = wire_x(hits[i]);
        longint y = wire_y(hits[i]);
        longint offset = (radii[i] * secant_value) >> 7;
        longint u_plus = 128 * x - slope * y + offset - centre_bin;
        longint u_minus = 128 * x - slope * y - offset - centre_bin;
        longint u = magnitude(u_plus) <= magnitude(u_minus) ? u_plus : u_minus;
        if (magnitude(u) <= window) begin
          fit_hits++;
          sum_y += y;
          sum_yy += y * y;
          sum_u += u;
          sum_yu += y * u;
        end
      end
      determinant = fit_hits * sum_yy - sum_y * sum_y;
      fit_dividend = 8 * (fit_hits * sum_yu - sum_y * sum_u);
      fit_determinant = determinant;
      if (fit_hits < 2 || determinant == 0) begin
        slope_out = 8 * slope;
        position_out = clamp(centre_bin >>> 5, 0, 262143);
      end
      else begin
        longint slope_numerator = fit_hits * sum_yu - sum_y * sum_u;
        longint slope_correction = clamp((8 * slope_numerator) / determinant, -2047, 2047);
        longint position_numerator = 8 * sum_u - slope_correction * sum_y;
        longint position_correction = clamp(position_numerator / (8 * fit_hits), -131071, 131071);
        slope_out = 8 * slope + slope_correction;
        position_out = clamp((centre_bin + position_correction) >>> 5, 0, 262143);
        uncorrected = 0;
      end
    end

    // WORD
    word = '0;
    word[17:0] = position_out[17:0];
    word[31:18] = slope_out[13:0];
    word[36:32] = best[4:0];
    word[41:37] = best == 0 ? 5'd0 : best_k[4:0];
    word[49:42] = best == 0 ? 8'd0 : best_j[7:0];
    word[55:50] = fit_hits[5:0];
    word[56] = best != 0 && best >= min_count;
    word[57] = best == 0;
    word[58] = uncorrected;
    word[59] = overflow;
    word[63:60] = sequence_number[3:0];
    return word;
  endfunction

  // TEXT OF A SEGMENT
  function automatic string describe(logic [63:0] word);
    string flags = $sformatf("seq %0d ovf %0d unc %0d empty %0d valid %0d", word[63:60], word[59], word[58], word[57],
                             word[56]);
    return $sformatf("%016h (%s fit %0d j %0d k %0d count %0d slope %0d pos %0d)", word, flags, word[55:50],
                     word[49:42], word[41:37], word[36:32], $signed(word[31:18]), word[17:0]);
  endfunction

endpackage
