# LEVEL jujuy_sf
# Release 2.0's block in the statement of work's outline. This file holds what differs between the
# levels that the flow builds from one netlist: outline, band heights, pin places, the tap rule's
# inputs, the spare cluster places and the repair options. Everything else is in flow/settings.tcl, which
# sources this file.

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
# Release 2.0's clusters, with each lane's channel cluster within 100 um of that lane's maximum search
# registers (peak_count, peak_bin) and each spine cluster at that lane's radius registers (in_r): on
# release 2.0's layout the ECO trial missed where its gates lay 170 to 200 um from those registers. On
# release 2.0's placement this moves lane 2's channel cluster and the four spine clusters.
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

# REPAIR
# The cluster places change the placement, and on release 2.0's settings the setup repair on the global
# routes then started at +0.025 ns and inserted 812 buffers (339 on the release layout). Sizing alone
# works to the same 0.45 ns margin there.
set setup_sizing_only_level 1

# The ECO stage times the extracted routes as sign-off does. With the platform's tenth of the via
# resistance and nominal capacitance, sign-off found 6 SRAM BIST pins 0.069 ns under the flow's hold
# figure on the first layout with these clusters, and a weak gate's long net 0.18 ns slower at the slow
# corner on the next. On the router's own extraction the stage read lane 3's positive bank 0.08 ns further
# ahead than sign-off's extraction of the same routes, and the bank ended at 0.212 ns.
set eco_signoff_parasitics_level 1

# The routes of the cells that the ECO stage resizes and adds took lane 3's negative bank address pin from
# the stage's hold margin to -0.030 ns at the fast corner, so the stage repairs hold once more on them.
set eco_final_hold_level 1

# READ REGISTERS
# The registers behind hit-buffer half 0's data pins stand under those pins, as on the derivative. On the
# first layout of the hit-port change the placer took one of half 0's capture registers 1,500 um toward the
# refit, and the read from the macro's clock pin to it read +0.141 ns at sign-off.
set read_register_macros {u_core.u_buffer.u_half0.u_macro}

# CLOCK TREE
# Release 2.0's tree settings, with a wider skew bound. On the netlist of the fabric-reset change the builder,
# under the 0.1 ns bound and under 0.15 ns alike, built a tree of buffers alone (106 ps by its own figure),
# which took 2,315 hold buffers and 41,209 placed cells. It reported that it keeps 214 ps back for what
# cells and routes may add, and that a bound of about 280 ps leaves room. Under 0.28 ns it pairs inverters
# at the leaves (177 ps by its figure) and the layout needs 1,892 hold buffers, but two gated leaves of lanes
# 0 and 1 come 0.06 to 0.10 ns after every other register.
set tree_skew_level 0.28

# Those leaves set the skew at 0.687 ns from half 0's SRAM pins, and one of them drove two register clock
# pins to 152 ps of slew at typical. The ECO stage gives the leaf drivers of the latest registers the next
# size while that narrows the spread, and holds SRAM ports back to 0.57 ns from the latest register as far
# as their leads allow, as on the derivative.
set eco_skew_aim_level 0.57
set eco_leaf_sizing_level 1

# With the clusters moved, five SRAM drivers found no early tree net in reach
# and hung on one leaf net that spans 500 by 770 um, whose vias sign-off reads at the LEF's resistance:
# lane 3's positive bank ended 0.27 ns ahead of its registers. A buffer of their own beside the trunk
# buffer gives them the trunk's time.
set sram_trunk_level 1

# With that buffer, lane 2's banks still ended at 0.267 and 0.277 ns on one layout: the ECO stage aims the
# leads on corner copies of its extraction, and sizing and the last routes then took them 0.03 to 0.05 ns
# lower, with no pad left to drop. Aimed at 0.38 ns, every port ended at 0.319 to 0.371 ns (at 0.37 ns one
# ended at 0.299 ns).
set sram_lead_level 0.38

# A pad that the ECO stage adds after sizing is measured without its own wires. On the first layout of the
# fabric-reset change the final routes then took hit-buffer half 1's lead to 0.294 ns, and radius table 0's
# rose to 0.402 ns behind a buf_1 pad, so the stage trims the leads once more on the final routes.
set eco_final_lead_level 1

# SCAN INPUTS
# The scan inputs' first cells stand over 500 um from their south pins, and scan_in[3]'s model read up to
# 0.019 ns off flat timing against the 0.020 ns tolerance, so the ECO stage gives each input whose nearest
# cell lies over 400 um away a buffer beside its pin.
set far_port_distance_level 400
