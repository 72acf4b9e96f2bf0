set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(BUILD)
set stage $::env(CHECK_STAGE)
set corner $::env(CORNER)
set mode $::env(MODE)

# LIMITS
# From the specification: core insertion delay and skew over the sequential sinks, flop and SRAM
# clock pins, and port registers against the mean register arrival. Clock gates are not sinks.
set insertion_limit 3.0
set skew_limit 0.6
set port_limit 0.3
set core_clock core_clk

# DESIGN
set views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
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
read_def $build/$stage.def
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# WIRES
# A routed stage is read on its extraction as sign-off makes it (parasitics/STAGE.spef, from
# flow/signoff_parasitics.tcl), with the capacitance scaled as sign-off scales it at this corner.
# SIGNOFF_SPEF may name sign-off's own file of the same database and corner instead. Stages before routing
# are read on estimates from the placement.
proc wires_fail {text} {
    puts "FAIL  $text"
    puts "CLOCKS FAIL: $text"
    exit 1
}

# True when every driver of a net has parasitics; a net driven by a port has the port's pin as its driver
proc net_has_parasitics {net} {
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {![llength $drivers]} {
        set drivers [list [sta::find_pin [get_full_name $net]]]
    }
    foreach driver $drivers {
        if {![sta::parasitics_annotated $driver [sta::cmd_scene]]} {
            return 0
        }
    }
    return 1
}

if {$stage in {route eco final}} {
    source flow/parasitics.tcl
    if {[info exists ::env(SIGNOFF_SPEF)] && $::env(SIGNOFF_SPEF) ne ""} {
        set spef $::env(SIGNOFF_SPEF)
        if {![file exists $spef]} {
            wires_fail "no sign-off extraction $spef"
        }
        set wires "extracted, sign-off's $spef"
    } else {
        if {![file exists $build/parasitics/$stage.spef]} {
            wires_fail "no extraction $build/parasitics/$stage.spef of stage $stage"
        }
        set spef [write_corner_copy $build/parasitics/$stage.spef $corner $build/parasitics]
        set wires "extracted, capacitance scaled as sign-off's $corner corner"
    }
    read_spef $spef

    # A clock net that the file leaves out would be timed without its wires
    set unannotated {}
    foreach clock_net [sta::find_all_clk_nets] {
        set name [$clock_net getName]
        if {![net_has_parasitics [get_nets $name]]} {
            lappend unannotated $name
        }
    }
    if {[llength $unannotated]} {
        wires_fail "[llength $unannotated] clock nets without parasitics in $spef, first [lindex $unannotated 0]"
    }
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set wires "estimated from the placement, no extraction at this stage"
}
puts "CLOCKS $stage, corner $corner, mode $mode, wires $wires"

# PENDING ROWS
# A miss whose row stands in the project's pending list (PENDING) stays open instead of failing
set pending_rows {}
if {[info exists ::env(PENDING)] && $::env(PENDING) ne ""} {
    set file [open $::env(PENDING)]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^(\S+)\s} $line -> key]} {
            lappend pending_rows $key
        }
    }
    close $file
}

# Prints a result and keeps the failures
set failures {}
proc check {passed text} {
    global failures
    puts [format "%-5s %s" [expr {$passed ? "pass" : "FAIL"}] $text]
    if {!$passed} {
        lappend failures $text
    }
}

# SINKS
# Rising-edge arrival at each clock pin that the core clock reaches: midway between early and
# late, so that the 5% derates cancel, as for the port budgets; the late one for insertion delay
set arrivals [dict create]
set lates [dict create]
set slews [dict create]
set kinds [dict create]
foreach pin [get_pins -hier -filter is_clock] {
    if {$core_clock ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        continue
    }
    set name [get_full_name $pin]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e6} {
        check 0 "$name has no arrival of $core_clock"
        continue
    }
    dict set arrivals $name [expr {($late + $early) / 2}]
    dict set lates $name $late
    dict set slews $name [get_property $pin slew_max]
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory]} {
        dict set kinds $name sram
    } elseif {[get_property $cell is_clock_gate]} {
        dict set kinds $name gate
    } else {
        dict set kinds $name register
    }
}
set registers [dict keys [dict filter $kinds value register]]
set gates [dict keys [dict filter $kinds value gate]]
set srams [dict keys [dict filter $kinds value sram]]
if {![llength $registers]} {
    check 0 "$core_clock reaches no register"
    exit 1
}

# Skew sinks: flop and SRAM clock pins
set sinks [concat $registers $srams]
set sink_arrivals [dict filter $arrivals script {name time} {expr {[dict get $kinds $name] ne "gate"}}]
set latest 0.0
set sharpest 0.0
foreach name $sinks {
    set latest [expr {max($latest, [dict get $lates $name])}]
    set sharpest [expr {max($sharpest, [dict get $slews $name])}]
}

# Mean of a list
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
set register_times [lmap name $registers {dict get $arrivals $name}]
set register_mean [mean $register_times]
set sink_times [dict values $sink_arrivals]
set earliest [tcl::mathfunc::min {*}$sink_times]
set last [tcl::mathfunc::max {*}$sink_times]
puts [format "CLOCKS sinks: %d registers, %d SRAM clock pins; %d clock gates, not sinks" [llength $registers] [llength $srams] [llength $gates]]
puts [format "CLOCKS register arrival: mean %.3f, from %.3f to %.3f ns" $register_mean \
    [tcl::mathfunc::min {*}$register_times] [tcl::mathfunc::max {*}$register_times]]
if {[llength $srams]} {
    set times [lmap name $srams {dict get $arrivals $name}]
    puts [format "CLOCKS SRAM clock pin arrival: from %.3f to %.3f ns, %.3f to %.3f ns ahead of the register mean" \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {$register_mean - [tcl::mathfunc::max {*}$times]}] [expr {$register_mean - [tcl::mathfunc::min {*}$times]}]]
}
puts [format "CLOCKS largest slew at a sink's clock pin %.3f ns" $sharpest]
set early_sink [lindex [lsort -real -stride 2 -index 1 $sink_arrivals] 0]
set late_sink [lindex [lsort -real -decreasing -stride 2 -index 1 $sink_arrivals] 0]

# INSERTION DELAY AND SKEW
check [expr {$latest <= $insertion_limit}] [format "insertion delay %.3f ns (late), limit %.1f ns" $latest $insertion_limit]
check [expr {$last - $earliest <= $skew_limit}] [format "skew %.3f ns over %d sinks, from %s to %s, limit %.2f ns" \
    [expr {$last - $earliest}] [llength $sinks] $early_sink $late_sink $skew_limit]

# PORT REGISTERS
# Registers that a port of the seed, hit, segment and candidate interfaces reaches, or that reach one,
# through enabled timing arcs
set port_patterns {seed_* hit_* seg_* cand_*}
set port_registers {}
foreach pin [get_fanout -from [get_ports $port_patterns -filter "direction == input"] -endpoints_only -flat -trace_arcs enabled] {
    lappend port_registers [get_cells -of_objects $pin]
}
foreach pin [get_fanin -to [get_ports $port_patterns -filter "direction == output"] -startpoints_only -flat -trace_arcs enabled] {
    lappend port_registers [get_cells -of_objects $pin]
}
set worst_port 0.0
set worst_name ""
set counted 0
foreach cell [lsort -unique $port_registers] {
    foreach pin [get_pins -of_objects $cell -filter is_clock] {
        set name [get_full_name $pin]
        if {[dict exists $kinds $name] && [dict get $kinds $name] eq "register"} {
            incr counted
            set offset [expr {[dict get $arrivals $name] - $register_mean}]
            if {abs($offset) > abs($worst_port)} {
                set worst_port $offset
                set worst_name $name
            }
        }
    }
}
if {$counted} {
    check [expr {abs($worst_port) <= $port_limit}] [format "port registers: %d, worst %+.3f ns from the mean at %s, limit %.2f ns" \
        $counted $worst_port $worst_name $port_limit]
} else {
    puts "note  no register on a port path of $port_patterns is timed in mode $mode"
}

# CLOCK GATE LEAD
# Each gate's clock pin against the mean of the registers and SRAM pins behind it, through the
# tree's buffers and inverters and any gate behind it. Information only: the enable is timed by
# the gating checks below.
set tree_kinds [dict create]
proc tree_cell {cell} {
    global tree_kinds
    set reference [get_property $cell ref_name]
    if {![dict exists $tree_kinds $reference]} {
        set library_cell [get_lib_cells -of_objects $cell]
        dict set tree_kinds $reference [expr {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]}]
    }
    return [dict get $tree_kinds $reference]
}

# Sinks behind a cell's outputs, kept per cell
set behind [dict create]
proc clocked_sinks {cell} {
    global kinds behind
    set cell_name [get_full_name $cell]
    if {[dict exists $behind $cell_name]} {
        return [dict get $behind $cell_name]
    }
    set found {}
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set net [get_nets -of_objects $output]
        if {$net eq ""} {
            continue
        }
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set name [get_full_name $load]
            if {[string first / $name] < 0} {
                continue
            }
            if {[dict exists $kinds $name] && [dict get $kinds $name] ne "gate"} {
                lappend found $name
            } elseif {[dict exists $kinds $name] || [tree_cell [get_cells -of_objects $load]]} {
                lappend found {*}[clocked_sinks [get_cells -of_objects $load]]
            }
        }
    }
    dict set behind $cell_name $found
    return $found
}

# Copies are grouped under the instance that holds them, one line a group
set lead_groups [dict create]
set all_leads {}
set idle_gates 0
foreach pin $gates {
    set cell [get_cells -of_objects [get_pins $pin]]
    set clocked [lsort -unique [clocked_sinks $cell]]
    if {![llength $clocked]} {
        incr idle_gates
        continue
    }
    set lead [expr {[mean [lmap name $clocked {dict get $arrivals $name}]] - [dict get $arrivals $pin]}]
    lappend all_leads $lead
    set cell_name [get_full_name $cell]
    dict lappend lead_groups [regsub {\.[^.]*$} $cell_name ""] [list $lead [llength $clocked] $cell_name]
}
set lead_lines {}
dict for {group copies} $lead_groups {
    set sorted [lsort -real -decreasing -index 0 $copies]
    set counts [lmap copy $copies {lindex $copy 1}]
    lappend lead_lines [list [lindex $sorted 0 0] [format "CLOCKS gate lead %s: %.3f to %.3f ns over %d copies of %d to %d sinks each, largest at %s" \
        $group [lindex $sorted end 0] [lindex $sorted 0 0] [llength $copies] \
        [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts] [lindex $sorted 0 2]]]
}
foreach line [lsort -real -decreasing -index 0 $lead_lines] {
    puts [lindex $line 1]
}
if {[llength $all_leads]} {
    puts [format "CLOCKS gate lead over %d gates: from %.3f to %.3f ns" [llength $all_leads] \
        [tcl::mathfunc::min {*}$all_leads] [tcl::mathfunc::max {*}$all_leads]]
}
if {$idle_gates} {
    puts "note  $idle_gates clock gates of $core_clock reach no register or SRAM pin through buffers"
}

# SRAM LEAD
# Each macro's clock pins against the mean of the registers that start its input paths, within the
# specification's band at the slow corner
set lead_band {0.30 0.40}
set sram_leads {}
foreach macro [get_cells -hier -filter is_memory] {
    set clock_pins {}
    set inputs {}
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        set name [get_full_name $pin]
        if {[dict exists $kinds $name]} {
            lappend clock_pins $name
        } elseif {![get_property $pin is_clock]} {
            lappend inputs $pin
        }
    }
    set macro_name [get_full_name $macro]
    if {![llength $clock_pins]} {
        continue
    }
    set drivers {}
    if {[llength $inputs]} {
        foreach start [get_fanin -to $inputs -startpoints_only -flat -trace_arcs enabled] {
            set name [get_full_name $start]
            if {[dict exists $kinds $name] && [dict get $kinds $name] eq "register"} {
                lappend drivers $name
            }
        }
    }
    set drivers [lsort -unique $drivers]
    if {![llength $drivers]} {
        puts "note  no register of $core_clock drives an input of $macro_name in mode $mode"
        continue
    }
    set driver_mean [mean [lmap name $drivers {dict get $arrivals $name}]]
    set leads [lmap name $clock_pins {expr {$driver_mean - [dict get $arrivals $name]}}]
    lappend sram_leads {*}$leads
    puts [format "CLOCKS SRAM lead %s: %d clock pins %.3f to %.3f ns ahead of the mean of %d driving registers" \
        $macro_name [llength $clock_pins] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [llength $drivers]]
}
if {[llength $sram_leads]} {
    set least [tcl::mathfunc::min {*}$sram_leads]
    set most [tcl::mathfunc::max {*}$sram_leads]
    puts [format "CLOCKS SRAM lead over %d clock pins: from %.3f to %.3f ns (band %.2f to %.2f ns at the slow corner)" \
        [llength $sram_leads] $least $most {*}$lead_band]
    if {$corner eq "slow"} {
        set text [format "SRAM lead from %.3f to %.3f ns over %d clock pins, band %.2f to %.2f ns" $least $most [llength $sram_leads] {*}$lead_band]
        set met [expr {$least >= [lindex $lead_band 0] && $most <= [lindex $lead_band 1]}]
        set row "$::env(LEVEL)_sram_lead"
        if {$row in $pending_rows} {
            if {$met} {
                check 0 "$text; met, so the pending row $row must go"
            } else {
                puts "open  $text (signoff/pending: $row)"
            }
        } else {
            check $met $text
        }
    }
}

# GATING CHECKS
# Setup and hold at the enable and test-enable pins of every clock gate, at this corner. Information
# only, since sign-off's slack holds the bars.
set gating_groups [dict create]
set untimed 0
foreach cell [get_cells -hier -filter is_clock_gate] {
    set cell_name [get_full_name $cell]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            continue
        }
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {![string is double -strict $setup] || abs($setup) > 1e6 || ![string is double -strict $hold] || abs($hold) > 1e6} {
            incr untimed
            continue
        }
        dict lappend gating_groups [regsub {\.[^.]*$} $cell_name ""] [list $setup $hold [get_full_name $pin]]
    }
}
set gating_lines {}
set worst_setup {1e9 ""}
set worst_hold {1e9 ""}
dict for {group checks} $gating_groups {
    set by_setup [lindex [lsort -real -index 0 $checks] 0]
    set by_hold [lindex [lsort -real -index 1 $checks] 0]
    lappend gating_lines [list [lindex $by_setup 0] [format "CLOCKS gating %s: setup %+.3f ns at %s, hold %+.3f ns at %s, enable pins timed: %d" \
        $group [lindex $by_setup 0] [lindex $by_setup 2] [lindex $by_hold 1] [lindex $by_hold 2] [llength $checks]]]
    if {[lindex $by_setup 0] < [lindex $worst_setup 0]} {
        set worst_setup [list [lindex $by_setup 0] [lindex $by_setup 2]]
    }
    if {[lindex $by_hold 1] < [lindex $worst_hold 0]} {
        set worst_hold [list [lindex $by_hold 1] [lindex $by_hold 2]]
    }
}
foreach line [lsort -real -index 0 $gating_lines] {
    puts [lindex $line 1]
}
if {[llength $gating_lines]} {
    puts [format "CLOCKS gating worst: setup %+.3f ns at %s, hold %+.3f ns at %s" \
        {*}$worst_setup {*}$worst_hold]
}
if {$untimed} {
    puts "note  $untimed enable pins of clock gates have no timing check in mode $mode"
}

# CLOCK-PATH SLEW
# Every pin of every clock net, buffers, gates and clock pins, against the smaller of the Liberty
# limit and any limit of the constraints
set nets 0
set over 0
set unread 0
set worst_slack 1e9
set worst_pin ""
foreach clock_net [sta::find_all_clk_nets] {
    set net [get_nets [$clock_net getName]]
    sta::redirect_string_begin
    report_check_types -max_slew -verbose -net $net
    set text [sta::redirect_string_end]
    incr nets
    if {[regexp {Pin (\S+) .*?max slew\s+(\S+).*?slew\s+(\S+).*?Slack\s+(\S+)} $text -> pin limit slew slack]} {
        if {$slack < $worst_slack} {
            set worst_slack $slack
            set worst_pin "$pin, slew $slew ns against $limit ns"
        }
        if {$slack < 0} {
            incr over
            puts "      slew over its limit at $pin: $slew ns against $limit ns"
        }
    } else {
        incr unread
    }
}
check [expr {$unread == 0}] "slew checks read on every clock net: $unread unread"
check [expr {$nets > 0 && $over == 0}] [format "clock-path slew on %d clock nets: %d over the limit; least slack %.3f ns at %s" \
    $nets $over $worst_slack $worst_pin]

if {[llength $failures]} {
    puts "CLOCKS FAIL: [llength $failures] of the checks"
    exit 1
}
puts "CLOCKS PASS"
