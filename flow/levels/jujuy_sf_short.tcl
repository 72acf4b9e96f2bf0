# LEVEL jujuy_sf_short
# The short-outline derivative of release 2.0, for the second sector processor's slot: as wide as
# release 2.0's die and 189.00 um lower. The same netlist, clocks, modes and constraints as level
# jujuy_sf; this file holds what differs (the specification's section on the short-outline derivative).

# OUTLINE
# The derivative's own outline: core 2053.92 x 1391.04 um (368 rows, 50 fewer than release 2.0's),
# aspect 1.48:1, and the same cells and macros at about 53.2% starting utilization
set utilization 0.532
set aspect_ratio 1.48
set frozen_core_width 2053.92
set frozen_core_height 1391.04

# BANDS
# The north macro row, the north band, the lane banks and their channels keep release 2.0's heights, so
# that the first lane row stands where it stood below the die top. The 189 um come out of the south
# band, the band that release 2.0 used least (19% of its free area against 45% in the north band and
# 57% and 61% in the channels on release 2.0's final layout): cut alone, it rises to about 42%, still
# under the channels, so no other band gives up height. The south band is the height that the rows
# leave between the core's bottom and the lowest banks.
set north_band 80.0
set south_band 158.76

# READ REGISTERS
# The registers behind hit-buffer half 0's data pins stand under those pins (flow/place_global.tcl). On the
# first derivative layout the placer pulled half 0's capture registers up to 1,464 um toward the refit, and
# the read from the macro's clock pin to them missed the setup bar (+0.282 ns at sign-off); half 1's stood
# within 138 um of their pins.
set read_register_macros {u_core.u_buffer.u_half0.u_macro}

# REPAIR MARGINS
# With half 0's capture registers at its pins, the refit's products carry the wire to the east column, and
# the full repair on the global routes to the 0.45 ns margin added about 1,100 buffers and rebuilt about 500
# cones of logic (41,612 placed cells). The derivative repairs by sizing alone on the global routes and in
# the ECO stage, at the margins of jujuy_sf (0.45 and 0.46 ns). The ECO stage's buffering pass rebuffered
# whole nets: on one layout of the fabric-reset change it added 374 buffers at 0.60 ns and 417 at 0.46 ns
# (41,209 and 41,251 placed cells). Its global-route margin of 0.30 ns, set while the ECO stage still
# buffered, left an input port's path to the intake at +0.272 ns at sign-off on another.

# CLOCK TREE
# Release 2.0's tree settings built a tree of buffers here. With half 0's read registers held at its pins an
# inverter-pair tree reaches 0.198 ns of skew by the builder's own figure (0.128 ns without them), and under a
# bound below 0.15 ns the builder, looking at the data paths, takes a tree of 8x and 16x buffers instead (8.20
# mW after the tree, 11.41 mW routed). Inverter pairs cost about 500 more hold buffers here. Built without the
# data paths and aimed at 0.14 ns at the register clock pins, the tree uses 2x and 4x leaf buffers (6.42 mW
# after the tree) and about as many hold buffers as the tree of buffers; a softer aim broke skew on one layout.
# Where the builder still uses inverter pairs, the SRAM drivers may tap the net after a pair.
set tree_timing_level 0
set tree_slew_level 0.14
set sram_tap_inverters_level 1

# With this tree the global routes leave setup within 0.01 ns of zero. Sizing alone then reaches the margin,
# and the buffering passes of the full repair added about 650 cells without moving the worst slack.
set setup_sizing_only_level 1

# The ECO stage measures a pad that it adds without the pad's own short wires, so the SRAM pins come out later
# than measured: one bank ended at 0.274 and 0.284 ns on two layouts. Aiming 0.01 ns higher than jujuy_sf keeps
# such a port from taking that last pad.
set sram_lead_level 0.37

# SIGN-OFF PARASITICS
# The ECO stage times its routes on sign-off's extraction and corner scales. On the first derivative
# layout of the hit-port change, with the router's nominal extraction, it left a gate enable of the seed
# unit at +0.254 ns at sign-off (+0.479 ns in the flow) and the SRAM leads at 0.314 to 0.415 ns; on
# sign-off's parasitics setup read +0.492 ns and the leads 0.312 to 0.377 ns.
set eco_signoff_parasitics_level 1

# That layout's skew read 0.630 ns at slow, from lane 0's banks (1.246 and 1.256 ns) to five spare flops on
# one leaf (1.876 ns), so the ECO stage holds SRAM ports back to 0.57 ns from the latest register where
# their leads allow.
set eco_skew_aim_level 0.57

# The final routes moved hit-buffer half 1's lead from 0.330 to 0.301 ns on one layout of the fabric-reset
# change, as they did on jujuy_sf, so the stage trims the leads once more on the final routes.
set eco_final_lead_level 1

# SCAN INPUTS
# The scan inputs' first cells stand 546 to 925 um from their south pins. The hand-off timing model puts that
# whole wire on the pin and read scan_in[3] 0.022 ns off flat timing, where every port under 250 um read within
# 0.005 ns, so the ECO stage gives each input whose nearest cell lies over 400 um away a buffer beside its pin.
set far_port_distance_level 400

# PINS
# Release 2.0's pin table, on a die 1632.96 um tall. The north and south pins keep their x places, the
# north ones their distance from the die's top edge; the west and east pins follow
# the band that they face, keeping their distance from its centre (flow/pins.tcl): the candidate bus
# the fences of its stages, whose centre stood at 289.07 um in release 2.0, and the segment port lane
# 2's channel, whose centre stood at 1115.54 um. cand_in and cand_out move together, so the bus still
# crosses at one height.
set pin_places flow/pin_places.csv
set pin_table_die_height 1632.96
set pin_bands {
    cand_*  289.07   {fence u_cand_stage1}
    seg_*   1115.54  {channel 2}
}

# SUPPLY TAPS
# Release 2.0's rule on the new die: three north taps on the straps nearest these shares of the die
# width, two west taps on the ring at these shares of the die height
set tap_north_shares {0.1667 0.5 0.8333}
set tap_west_shares {0.75 0.25}

# SPARE CLUSTERS
# Release 2.0's clusters, with each lane's channel cluster within 100 um of that lane's maximum search
# registers (peak_count, peak_bin) and each spine cluster at that lane's radius registers (in_r): on
# release 2.0's layout the ECO trial missed where its gates lay 160 to 200 um from those registers.
set spare_clusters {
    lane0_channel  clk   {unless 100 {between {lane\[0\].*u_bank_neg} {lane\[0\].*u_bank_pos}} {registers {^u_core\.u_votes\.g_lane.0.\.u_lane\.peak_(count|bin)\[}}}
    lane0_pos      clk   {pins {lane\[0\].*u_bank_pos}}
    lane0_neg      clk   {pins {lane\[0\].*u_bank_neg}}
    lane1_channel  clk   {unless 100 {between {lane\[1\].*u_bank_neg} {lane\[1\].*u_bank_pos}} {registers {^u_core\.u_votes\.g_lane.1.\.u_lane\.peak_(count|bin)\[}}}
    lane1_pos      clk   {pins {lane\[1\].*u_bank_pos}}
    lane1_neg      clk   {pins {lane\[1\].*u_bank_neg}}
    lane2_channel  clk   {unless 100 {between {lane\[2\].*u_bank_neg} {lane\[2\].*u_bank_pos}} {registers {^u_core\.u_votes\.g_lane.2.\.u_lane\.peak_(count|bin)\[}}}
    lane2_pos      clk   {pins {lane\[2\].*u_bank_pos}}
    lane2_neg      clk   {pins {lane\[2\].*u_bank_neg}}
    lane3_channel  clk   {unless 100 {between {lane\[3\].*u_bank_neg} {lane\[3\].*u_bank_pos}} {registers {^u_core\.u_votes\.g_lane.3.\.u_lane\.peak_(count|bin)\[}}}
    lane3_pos      clk   {pins {lane\[3\].*u_bank_pos}}
    lane3_neg      clk   {pins {lane\[3\].*u_bank_neg}}
    refit_0        clk   {registers {^u_core\.u_refit\.[abc]_}}
    refit_1        clk   {registers {^u_core\.u_refit\.(d|sum)_}}
    refit_2        clk   {registers {^u_core\.u_refit\.u_(determinant|numerator|slope|position)_}}
    refit_3        clk   {registers {^u_core\.u_refit\.(held_|step|state|read_delay|fit_count|first_step|released)}}
    intake_rt0     clk   {pins {u_intake\.u_rt0\.}}
    intake_rt1     clk   {pins {u_intake\.u_rt1\.}}
    buffer         clk   {registers {^u_core\.u_buffer\.half_}}
    seed_0         clk   {registers {^u_core\.u_seed\.(g_table|vote_secant)}}
    seed_1         clk   {registers {^u_core\.u_seed\.g_root}}
    peak           clk   {registers {^u_core\.u_votes\.u_peak\.}}
    seg_out        clk   {registers {^u_core\.u_seg_out\.}}
    ahb            hclk  {registers {^u_ahb\.}}
    regs           clk   {registers {^u_core_regs\.}}
    bist           clk   {registers {^u_bist\.}}
    cand_stage1    clk   {registers {^u_cand_stage1\.}}
    cand_stage2    clk   {registers {^u_cand_stage2\.}}
    lane0_spine    clk   {registers {^u_core\.u_votes\.g_lane.0.\.u_lane\.in_r\[}}
    lane1_spine    clk   {registers {^u_core\.u_votes\.g_lane.1.\.u_lane\.in_r\[}}
    lane2_spine    clk   {registers {^u_core\.u_votes\.g_lane.2.\.u_lane\.in_r\[}}
    lane3_spine    clk   {registers {^u_core\.u_votes\.g_lane.3.\.u_lane\.in_r\[}}
}

