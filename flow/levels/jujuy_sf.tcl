# LEVEL jujuy_sf
# Release 2.0's block in the statement of work's outline. This file holds what differs between the
# levels that the flow builds from one netlist: outline, band heights, pin places, the tap rule's
# inputs and the spare cluster places. Everything else is in flow/settings.tcl, which sources this file.

# OUTLINE
# The statement of work's outline: 1.3:1 at 46% starting utilization
set utilization 0.46
set aspect_ratio 1.3
# Core of the RTL frozen for release 1.0, at the utilization and aspect above. It stays fixed, so that
# every later abstract replaces the last at the chip; a larger netlist only raises the utilization.
set frozen_core_width 2053.92
set frozen_core_height 1580.04

# BANDS
# Logic band between the north macros and the first lane, below their halo
set north_band 80.0
# South band for the candidate bus, AHB slave and test logic, as a share of the core height; the lane
# channels take what the north band, the banks and the south band leave
set south_share 0.22

# PINS
# Every signal pin at the place that release 1.2 gave it
set pin_places flow/pin_places.csv

# SUPPLY TAPS
# Three north taps on the straps nearest these shares of the die width, two west taps on the ring at
# these shares of the die height
set tap_north_shares {0.1667 0.5 0.8333}
set tap_west_shares {0.75 0.25}

# SPARE CLUSTERS
set spare_clusters {
    lane0_channel  clk   {between {lane\[0\].*u_bank_neg} {lane\[0\].*u_bank_pos}}
    lane0_pos      clk   {pins {lane\[0\].*u_bank_pos}}
    lane0_neg      clk   {pins {lane\[0\].*u_bank_neg}}
    lane1_channel  clk   {between {lane\[1\].*u_bank_neg} {lane\[1\].*u_bank_pos}}
    lane1_pos      clk   {pins {lane\[1\].*u_bank_pos}}
    lane1_neg      clk   {pins {lane\[1\].*u_bank_neg}}
    lane2_channel  clk   {between {lane\[2\].*u_bank_neg} {lane\[2\].*u_bank_pos}}
    lane2_pos      clk   {pins {lane\[2\].*u_bank_pos}}
    lane2_neg      clk   {pins {lane\[2\].*u_bank_neg}}
    lane3_channel  clk   {between {lane\[3\].*u_bank_neg} {lane\[3\].*u_bank_pos}}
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
    lane0_spine    clk   {reach {^u_core\.u_votes\.g_lane.0.\.u_lane\.(in|product)_}}
    lane1_spine    clk   {reach {^u_core\.u_votes\.g_lane.1.\.u_lane\.(in|product)_}}
    lane2_spine    clk   {reach {^u_core\.u_votes\.g_lane.2.\.u_lane\.(in|product)_}}
    lane3_spine    clk   {reach {^u_core\.u_votes\.g_lane.3.\.u_lane\.(in|product)_}}
}

# A lane's input and product stages split in the spine: the radius terms sit near the seed unit,
# the base terms 600 to 900 um north of them. One cluster cannot reach both, so each spine cluster
# goes where it reaches most of its lane's stage registers that no earlier cluster reaches.
set eco_reach 200.0
