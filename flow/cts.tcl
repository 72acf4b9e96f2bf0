source flow/settings.tcl
source flow/corners.tcl
source flow/constraints.tcl
source flow/scan_enable.tcl
source flow/sram_clocks.tcl
source tools/layout_options.tcl
read_db $build/place_detail.odb
read_constraints constraints/func.sdc
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_thread_count $::env(THREADS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use $layout_dont_use

# The latch pattern of the placement's list also bars the delay cells, which hold repair needs
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]

set block [ord::get_db_block]

source flow/gate_copies.tcl
global_connect
detailed_placement

# SRAM CLOCK PINS
# The 40 SRAM clock pins leave the tree while it is built and join it afterwards at their targets. A
# gated port keeps the copy of its gate that the scan stage gave each macro, and that copy's clock
# input leaves the tree instead. The drivers aim a little earlier still: the registers' clock comes
# later on the routes than on the placement, and the global-route stage pads each driver to its target.
set sram_early 0.20
set sram_pins [dict create]
set sram_gates [dict create]
foreach pin [get_pins -of_objects [get_cells -hier -filter is_memory] -filter is_clock] {
    set iterm [$block findITerm [get_full_name $pin]]
    set macro [$iterm getInst]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] findITerm GCLK] ne "NULL"} {
        set gate [$driver getInst]
        set port [list $macro gate]
        dict set sram_gates $port $gate
        dict lappend sram_pins $port $iterm
        continue
    }
    set port [list $macro [string index [[$iterm getMTerm] getName] 0]]
    dict lappend sram_pins $port $iterm
    $iterm disconnect
}
dict for {port gate} $sram_gates {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
            error "gate [$gate getName] of an SRAM clock also clocks [[$iterm getInst] getName]"
        }
    }
    [$gate findITerm CLK] disconnect
}
puts "CTS [llength [concat {*}[dict values $sram_pins]]] SRAM clock pins of [dict size $sram_pins] macro ports held off the tree, [dict size $sram_gates] of them behind a gate"

# Sign-off extracts at 1.12 times the nominal capacitance, so repairs keep a margin under the limits,
# and wires over 1 mm, such as the candidate bus between its stages, get repeaters.
set cap_margin 15
set slew_margin 10
set wire_limit 1000

# TRUNK
# The core tree starts from one buffer at the die centre, so that its branches to the four
# quarters are balanced; the port's wire from the north edge is common to every sink.
set die [$block getDieArea]
set die_centre [list [expr {[ord::dbu_to_microns [$die xMax]] / 2}] [expr {[ord::dbu_to_microns [$die yMax]] / 2}]]
set trunk [insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets -of_objects [get_ports $core_clock_port]] \
    -location $die_centre -buffer_name clock_trunk -net_name clock_trunk]
set_dont_touch $trunk
detailed_placement

set trunk_name [get_full_name $trunk]
lassign [[$block findInst $trunk_name] getLocation] trunk_x trunk_y
puts [format "CTS trunk buffer %s at (%.1f, %.1f), die centre (%.1f, %.1f)" $trunk_name \
    [ord::dbu_to_microns $trunk_x] [ord::dbu_to_microns $trunk_y] {*}$die_centre]

# TREES
# Eight sinks a leaf for the kit's fanout limit, clock-pin slew under the sign-off limit at typical,
# and a skew bound so that the builder does not spend skew on timing. A level may set its own slew aim
# (tree_slew_level) and bound (tree_skew_level), and have the builder leave the data paths out
# (tree_timing_level 0).
set tree_skew [expr {[info exists tree_skew_level] ? $tree_skew_level : 0.1}]
set tree_slew [expr {[info exists tree_slew_level] ? $tree_slew_level : 0.2}]
set tree_timing [expr {[info exists tree_timing_level] ? $tree_timing_level : 1}]

# Each clock gate is a sink of the tree ahead of it and the root of the tree behind it, which the
# builder balances against the rest, so that the gate leads its registers by its subtree's delay
estimate_parasitics -placement
build_clock_trees $tree_fanout $tree_skew $tree_slew sg13g2_buf_16 $tree_timing
unset_dont_touch $trunk
set ::clock_tree_built 1

# SRAM CLOCK DRIVERS
# Each SRAM port gets a driver under its clock pins: the copy of its clock gate, or a buffer of its
# own. Its input joins the ungated core tree where the arrival there, plus the delay to the SRAM pins,
# comes a little ahead of the target, which pads then meet. The first round guesses that delay; a port
# that still comes late takes an earlier net in the next round, with the delay measured in the round
# before.
set sram_buffer sg13g2_buf_4
set sram_choice_lead 0.05
set choice_rounds 4
set sram_reach 800.0
set sram_driver_delay 0.1
set sram_wire_delay 0.0003

# Nets of the ungated core tree below the trunk buffer. A level may let the drivers tap the nets after
# a pair of inverters too (sram_tap_inverters_level); a net after an odd number of inverters carries the
# inverted clock and is never tapped.
set tap_inverters [expr {[info exists sram_tap_inverters_level] ? $sram_tap_inverters_level : 0}]
set tree_nets {}
set branches [list [list [[[$block findInst $trunk_name] findITerm X] getNet] 0]]
while {[llength $branches]} {
    set branches [lassign $branches branch]
    lassign $branch net inversions
    if {$inversions % 2 == 0} {
        lappend tree_nets $net
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set cell [lindex [get_lib_cells */[[[$iterm getInst] getMaster] getName]] 0]
        if {[get_property $cell is_buffer]} {
            lappend branches [list [[[$iterm getInst] findITerm X] getNet] $inversions]
        } elseif {$tap_inverters && [get_property $cell is_inverter]} {
            lappend branches [list [[[$iterm getInst] findITerm Y] getNet] [expr {$inversions + 1}]]
        }
    }
}

# A level may give the drivers a buffer of their own beside the trunk buffer, on the trunk's input
# (sram_trunk_level). The trunk's own net carries the eight branches of the builder and has no room,
# so a port whose nets in reach all come late otherwise hangs on a leaf net far from the trunk. The
# net takes a name apart from the buffer's: the extraction's name map holds both, and sign-off found no
# parasitics on a net named as its driver.
if {[info exists sram_trunk_level] && $sram_trunk_level} {
    set trunk_input [[[$block findInst $trunk_name] findITerm A] getNet]
    set sram_trunk [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] sram_clock_trunk]
    set sram_trunk_net [odb::dbNet_create $block sram_clock_trunk_net]
    $sram_trunk_net setSigType CLOCK
    [$sram_trunk findITerm A] connect $trunk_input
    [$sram_trunk findITerm X] connect $sram_trunk_net
    $sram_trunk setLocation $trunk_x $trunk_y
    $sram_trunk setPlacementStatus PLACED
    lappend tree_nets $sram_trunk_net
}

set drivers {}
dict for {port pins} $sram_pins {
    lassign $port macro label
    set x 0
    set y 0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
    set outward [expr {[$macro getOrient] eq "MX" ? 1 : -1}]
    set y [expr {$y + $outward * [ord::microns_to_dbu [expr {$pin_halo + 5.0}]]}]
    if {[dict exists $sram_gates $port]} {
        set driver [dict get $sram_gates $port]
        set input [$driver findITerm CLK]
    } else {
        set driver_name "[$macro getName]_${label}_clock_driver"
        set driver [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer] $driver_name]
        set input [$driver findITerm A]
        set net [odb::dbNet_create $block "${driver_name}_clock"]
        $net setSigType CLOCK
        [$driver findITerm X] connect $net
        foreach iterm $pins {
            $iterm connect $net
        }
    }
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    dict set drivers $port [list $driver $input $pins $sram_driver_delay]
}
global_connect
detailed_placement

# Tree net nearer than the reach, with fewer than eight pins, whose arrival plus the driver's delay
# and the wire's comes latest without passing the target; the earliest where all pass it.
# Returns the net, its arrival and the distance.
proc nearest_in_time {input target delay} {
    global tree_nets sram_reach sram_wire_delay
    lassign [$input getAvgXY] found x y
    set candidates {}
    foreach net $tree_nets {
        set source [$net getFirstOutput]
        if {$source eq "NULL" || [llength [$net getITerms]] > 8} {
            continue
        }
        lassign [$source getAvgXY] found source_x source_y
        set distance [ord::dbu_to_microns [expr {abs($source_x - $x) + abs($source_y - $y)}]]
        if {$distance > $sram_reach} {
            continue
        }
        set arrival [arrival_at "[[$source getInst] getName]/[[$source getMTerm] getName]"]
        lappend candidates [list [expr {$arrival + $delay + $sram_wire_delay * $distance}] $net $arrival $distance]
    }
    if {![llength $candidates]} {
        error "no tree net within $sram_reach um of [[$input getInst] getName]"
    }
    set ordered [lsort -real -index 0 $candidates]
    set chosen [lindex $ordered 0]
    foreach candidate $ordered {
        if {[lindex $candidate 0] <= $target} {
            set chosen $candidate
        }
    }
    lrange $chosen 1 end
}

estimate_parasitics -placement
set targets [dict create]
set means [dict create]
dict for {port entry} $drivers {
    set macro [lindex $port 0]
    if {![dict exists $means $macro]} {
        dict set means $macro [driving_mean $macro]
    }
    dict set targets $port [expr {[dict get $means $macro] - $sram_lead - $sram_early}]
}
set late [dict keys $drivers]
for {set round 1} {$round <= $choice_rounds && [llength $late]} {incr round} {
    foreach port $late {
        lassign [dict get $drivers $port] driver input pins delay
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        lassign [nearest_in_time $input [expr {[dict get $targets $port] - $sram_choice_lead}] $delay] net arrival distance
        $input connect $net
        dict set drivers $port [list $driver $input $pins $delay $arrival $distance]
    }
    estimate_parasitics -placement
    set chosen $late
    set late {}
    foreach port $chosen {
        lassign $port macro label
        lassign [dict get $drivers $port] driver input pins delay arrival distance
        set pin_arrival [sram_arrival $driver]
        set delay [expr {min(max($pin_arrival - $arrival - $sram_wire_delay * $distance, 0.05), 0.5)}]
        dict set drivers $port [list $driver $input $pins $delay]
        if {$pin_arrival - [dict get $targets $port] > $pad_tolerance} {
            lappend late $port
        }
    }
    puts "CTS choice round $round: [llength $late] SRAM ports still late"
}

if {[info exists sram_trunk] && [llength [$sram_trunk_net getITerms]] == 1} {
    odb::dbInst_destroy $sram_trunk
    odb::dbNet_destroy $sram_trunk_net
    puts "CTS no SRAM port took the SRAM trunk buffer, which is removed"
}

# PADS
# A port still early gets small buffers ahead of its driver, since the levels of the tree lie further
# apart than the target's tolerance
set driver_targets [dict create]
dict for {port entry} $drivers {
    dict set driver_targets [lindex $entry 0] [dict get $targets $port]
}
pad_drivers $driver_targets -placement
dict for {port entry} $drivers {
    lassign $port macro label
    lassign $entry driver input pins
    set arrival [sram_arrival $driver]
    set net [$input getNet]
    set pads 0
    while {[string match *_pad* [[[$net getFirstOutput] getInst] getName]]} {
        set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
        incr pads
    }
    puts [format "CTS %s %s clock at %.3f ns, %.3f ns ahead of its registers' mean, from %s through %d pads" \
        [$macro getName] $label $arrival [expr {[dict get $means $macro] - $arrival}] [$net getName] $pads]
}
detailed_placement

# REPAIR
# The constraints are read again now that the tree is built, so that the port delays count from
# the mean register arrival at each corner; then setup and hold at both corners
read_constraints constraints/func.sdc
estimate_parasitics -placement
repair_design -cap_margin $cap_margin -slew_margin $slew_margin -max_wire_length $wire_limit
keep_scan_enable_tree
repair_timing -setup
repair_design -cap_margin $cap_margin -slew_margin $slew_margin -max_wire_length $wire_limit

# Hold at both corners, the SRAM inputs binding at the slow one; the ECO stage mends what extraction moves
set hold_margin 0.05
repair_timing -hold -hold_margin $hold_margin

# PORT BUFFERS
# Every signal port that still meets logic after hold repair gets a buffer of its own between them,
# placed at the pin, which later repairs keep. Ports whose net already holds one buffer or delay cell,
# beside antenna diodes, keep it; the candidate bus has its hold cells there.
set port_buffer sg13g2_buf_2
keep_port_buffers

# Cells on a net other than antenna diodes
proc net_cells {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            lappend cells $iterm
        }
    }
    return $cells
}

proc is_buffer {iterm} {
    get_property [lindex [get_lib_cells */[[[$iterm getInst] getMaster] getName]] 0] is_buffer
}

set buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk hclk}} {
        continue
    }
    set cells [net_cells $net]
    if {![llength $cells] || ([llength $cells] == 1 && [is_buffer [lindex $cells 0]])} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set name "[string map {"\\\[" _ "\\\]" _ [ _ ] _} [$bterm getName]]_port_buffer"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] $name]
    set inner [odb::dbNet_create $block "${name}_net"]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    } else {
        # The port keeps its own net, so that no inner net carries the port's name into the netlist
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr buffered
}
puts "CTS $buffered ports took a buffer"

detailed_placement
check_placement
global_connect

# CLOCK TREE TIMING
estimate_parasitics -placement
file mkdir $build/reports
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 30 -fields {fanout cap slew} -digits 3 > $build/reports/cts_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 30 -fields {fanout cap slew} -digits 3 > $build/reports/cts_hold_$corner.rpt
}
report_clock_latency -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area

write_db $build/cts.odb
write_def $build/cts.def
write_verilog $build/cts.v
