# The scan_en tree on the routed layout in mode shift at one corner: arrival and slew at every scan
# enable pin of the flops and clock gates, the setup and hold slack there, and the fanout of each net
# of the tree. Reads the routed DEF of BUILD and the SPEF extracted for CORNER.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(BUILD)
set corner $::env(CORNER)

set views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] cells macros
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
foreach macro $::env(MACROS) {
    if {[file exists $platform/lef/$macro.lef]} {
        read_lef $platform/lef/$macro.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
    read_liberty $kit/sg13g2_sram/lib/${macro}_$macros.lib
}
read_def $build/final.def
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
suppress_message STA 1010

# LOADS
# Arrivals are read after a first timing update
sta::worst_slack_cmd max
set loads [get_pins -hier -filter {name == SCE}]
set arrivals {}
set slews {}
set setups {}
set holds {}
set unreached {}
foreach pin $loads {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e6} {
        lappend unreached [get_full_name $pin]
        continue
    }
    lappend arrivals $late
    lappend slews [get_property $pin slew_max]
    lappend setups [get_property $pin slack_max]
    lappend holds [get_property $pin slack_min]
}
proc span {values} {
    format "%.3f to %.3f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}
puts "SCAN_EN corner $corner, mode shift: [llength $loads] scan enable pins, [llength $unreached] without an arrival"
puts "SCAN_EN arrival (late, rising) [span $arrivals] ns"
puts "SCAN_EN slew [span $slews] ns"
puts "SCAN_EN setup slack [span $setups] ns, hold slack [span $holds] ns"

# TREE NETS
set block [ord::get_db_block]
set branches [list [[$block findBTerm scan_en] getNet]]
set nets 0
set largest 0
set buffers 0
while {[llength $branches]} {
    set branches [lassign $branches net]
    incr nets
    set fanout 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr fanout
        set master [[$iterm getInst] getMaster]
        if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
            incr buffers
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal]} {
                    lappend branches [$output getNet]
                }
            }
        }
    }
    set largest [expr {max($largest, $fanout)}]
}
puts "SCAN_EN tree: $buffers buffers on $nets nets, largest fanout $largest"
if {[llength $unreached]} {
    puts "SCAN_EN FAIL: [lindex $unreached 0] and others have no arrival"
    exit 1
}
