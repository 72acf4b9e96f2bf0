# Sign-off of level jujuy_sf_short, the short-outline derivative of release 2.0: the same netlist, modes and
# constraints as level jujuy_sf, in its own outline, with its own taps (signoff/jujuy_sf_short.limits.toml).
include = "signoff/jujuy_sf_short.limits.toml"
design = "design.json"
patience = 2

[vars]
layout = "build/jujuy_sf_short"

[files]
synth = "$layout/synth/jujuy_sf.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# PORTS THAT NOTHING READS
[[allow]]
what = "unread_input"
names = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "the slave decodes haddr[11:0]; the interconnect selects the block with hsel"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "an AHB-Lite slave may ignore burst, protection and lock; htrans[1] alone tells a transfer from IDLE or BUSY, and each beat is served as a single transfer"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a writable bit above bit 28"

[[allow]]
what = "unread_input"
names = ["hit_data[20]", "hit_data[21]", "hit_data[22]", "hit_data[23]", "hit_data[24]", "hit_data[25]", "hit_data[26]", "hit_data[27]", "hit_data[28]", "hit_data[29]", "hit_data[30]", "hit_data[31]", "hit_data[32]", "hit_data[33]", "hit_data[34]", "hit_data[35]", "hit_data[36]", "hit_data[37]", "hit_data[38]", "hit_data[39]", "hit_data[40]", "hit_data[41]", "hit_data[42]", "hit_data[43]", "hit_data[44]", "hit_data[45]", "hit_data[46]", "hit_data[47]", "hit_data[48]", "hit_data[49]", "hit_data[50]", "hit_data[51]", "hit_data[52]", "hit_data[53]", "hit_data[54]", "hit_data[55]", "hit_data[56]", "hit_data[57]", "hit_data[58]", "hit_data[59]", "hit_data[60]", "hit_data[61]", "hit_data[62]", "hit_data[63]"]
reason = "reserved field of the hit word, ignored as the interface states"

# DECKS
# The extra rules run on one core for over half an hour at this size; a release leaves them out too
[decks]
extra_rules = false

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement; the RTL leaves scan_in unread and ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request"]
reason = "register handshake request, fabric to core, two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.acknowledge"]
reason = "register handshake acknowledge, core to fabric, two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_address", "u_ahb.request_write", "u_ahb.request_wdata"]
reason = "held without reset until the core has seen the request fall, and taken under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.response_data", "u_core_regs.response_error"]
reason = "held until the request falls, and taken under the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.bist_active_delayed", "u_core_regs.bist_result_done", "u_core_regs.bist_result_fail"]
reason = "BIST status levels, core to fabric; the fabric takes a value once two samples agree"

# mbist_en has no entry: func and mbist hold it by case analysis and shift is not searched, so no mode
# shows its crossing. Its synchronizer, u_mbist_sync, is exercised by the bench run mbist.

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "core reset, asserted asynchronously and released through its synchronizer; in the fabric it resets the synchronizers of the core-in-reset flag and of the BIST status"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan test the reset synchronizer is bypassed and the tester drives rst_n in step with clk"

# COVERAGE
[[coverage.exclude]]
module = "jsf_peak"
text = ["address_key = (quad_key[1] > quad_key[0])"]
reason = "the lane maximum tree has eight leaves; with LANES = 4 leaves 4 to 7 are tied to zero, so the second quad never exceeds the first"

[[coverage.exclude]]
module = "jsf_refit"
text = ["end else if (stored_hits == 6'd0) begin"]
reason = "a peak count above zero needs a counted vote, and every vote comes from a stored hit, so a seed without stored hits always takes the peak_count == 0 branch before this one"

[[coverage.exclude]]
module = "jsf_refit"
text = ["default: state_next = IDLE;"]
reason = "state_t uses 11 of its 16 codes and every transition names a used one, so no input reaches an unused code"

[[coverage.exclude]]
module = "jsf_refit"
text = ["end else if (corrected_position[20:18] != 3'd0) begin"]
reason = "the clamp at 262143 (8192 mm) is out of reach: the peak bin holds a vote, so its centre is at most 128 * 42840 + 524 * 1264 + ((511 * 69044) >> 7) + 512 in 1/1024 mm (last wire, steepest slope bin, largest radius and secant), and with the largest correction of 131071 the position stays at or below 204783 in 1/32 mm"

# POWER
# The chip feeds each rail only at its five TopMetal1 taps on the derivative's die; the locked limits name them
[power]
# Only the power-virus workload itself counts, not the reset and table loading before it
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# RELEASE TARGETS
# The short-outline derivative keeps release 2.0's targets at 150 MHz. Placed standard cells at most 41,000
# with the 608 spare cells of 32 clusters, which the project's cell breakdown also counts apart. Margins
# over the slack check's zero: 5% of the period for setup, 50 ps for hold, in every mode.
[[goal]]
figure = "period_clk_ns"
max = 6.667

[[goal]]
figure = "placed_cells"
max = 41000

[[goal]]
figure = "setup_slack_ns"
min = 0.333

[[goal]]
figure = "hold_slack_ns"
min = 0.050
