source flow/settings.tcl
source flow/corners.tcl
source flow/constraints.tcl
source tools/layout_options.tcl
set released $::env(ECO_RELEASED)
read_db $released/final.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
read_spef $released/final.spef
source $platform/setRC.tcl
set_thread_count $::env(THREADS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_global_routing_layer_adjustment $max_routing_layer 0.0

set block [ord::get_db_block]
file mkdir $build/reports
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# CELLS AS RELEASED
proc cell_states {} {
    set states [dict create]
    foreach inst [$::block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $states
}
set released_cells [cell_states]

# LOOK-UPS
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name in the released layout"
    }
    return $inst
}

# A macro pin is never edited: a changed SRAM data or mask signal enters at the input of that pin's
# hold cell, whose delay keeps the pin's hold time
proc find_pin {inst_name pin_name} {
    set inst [find_inst $inst_name]
    if {[[$inst getMaster] isBlock]} {
        error "ECO refused: $inst_name/$pin_name is a pin of the macro [[$inst getMaster] getName]"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        error "ECO: $inst_name has no signal pin $pin_name"
    }
    return $iterm
}

proc macro_data_loads {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock] && [regexp {_(DIN|BM)\[} [[$iterm getMTerm] getName]]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc is_tie_net {net} {
    regexp {^spare_.*_(low|high)$} [$net getName]
}

proc drivers {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr count
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr count
        }
    }
    return $count
}

proc loads {net} {
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - [drivers $net]}
}

# Moves a pin to a net; both nets are routed again. Spare cells and their tie nets are kept from
# repairs by dont_touch, which is lifted for the move alone.
set touched [dict create]
proc move_pin {iterm net} {
    set old [$iterm getNet]
    if {$old eq $net} {
        return
    }
    set inst [$iterm getInst]
    set kept {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            lappend kept $object
        }
    }
    foreach object $kept {
        $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        dict set ::touched $old 1
        $iterm disconnect
    }
    $iterm connect $net
    foreach object $kept {
        $object setDoNotTouch 1
    }
    dict set ::touched $net 1
    puts "ECO pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
}

# CLOCK SPACING RULE
# The rule that the clock nets carry (CTS_NDR_0 of the tree), read from the released clock nets
set clock_rules [dict create]
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {[$net getSigType] eq "CLOCK" && $rule ne "NULL"} {
        dict set clock_rules [$rule getName] $rule
    }
}
if {[dict size $clock_rules] != 1} {
    error "ECO: the clock nets carry [dict size $clock_rules] non-default rules ([dict keys $clock_rules]), one expected"
}
set clock_rule [lindex [dict values $clock_rules] 0]

# Held clock wires keep only the layers' own spacing from the new wires, since a rule's spacing binds
# the router on the net that carries it. The changed nets therefore get a rule of their own while they
# are routed: the clock rule's spacing on every layer, at the layers' own widths.
set units [$block getDbUnitsPerMicron]
set spacings {}
set widths {}
foreach layer [[ord::get_db_tech] getLayers] {
    set layer_rule [$clock_rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
        lappend spacings [$layer getName] [expr {double([$layer_rule getSpacing]) / $units}]
        lappend widths [$layer getName] [expr {double([$layer getWidth]) / $units}]
    }
}
create_ndr -name eco_clock_spacing -spacing $spacings -width $widths
puts "ECO rule eco_clock_spacing for the changed nets, spacing of [$clock_rule getName]: $spacings"

# Destroys the wires of the nets given, routes them again under the clock spacing rule from the edit
# session that the caller has opened, and returns the router's log. The rule is taken off after the
# route, so the result's nets carry the rules they had; the rule itself stays defined in the result.
# The router moves wires of other nets to make way, clock trunks too, and a moved clock net shifts skew
# and SRAM clock leads that a metal-only change cannot pad again (a trial edit of 37 spares moved nine
# clock nets and cost 3 ps of hold). Clock nets are therefore held as special nets during the route,
# whose wires the router leaves as they are. With hold_signals set, every other routed net is held too,
# so that the router moves no wire but those of the nets given.
proc route_again {nets {hold_signals 0}} {
    set ruled {}
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {[$net getSigType] ne "CLOCK" && [$net getNonDefaultRule] eq "NULL"} {
            assign_ndr -ndr eco_clock_spacing -net [$net getName]
            lappend ruled $net
        }
    }
    set held {}
    foreach net [$::block getNets] {
        if {([$net getSigType] eq "CLOCK" || ($hold_signals && [$net getWire] ne "NULL")) && ![$net isSpecial] &&
            $net ni $nets} {
            $net setSpecial
            lappend held $net
        }
    }
    global_route -end_incremental -congestion_report_file $::build/reports/metal_eco_congestion.rpt
    utl::redirectStringBegin
    set failed [catch {route_metal_only -output_drc $::build/reports/metal_eco_drc.rpt \
        -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer -verbose 1} message]
    set text [utl::redirectStringEnd]
    foreach net $held {
        $net clearSpecial
    }
    foreach net $ruled {
        $net setNonDefaultRule NULL
    }
    puts "ECO route: [llength $held] [expr {$hold_signals ? "nets" : "clock nets"}] held, [llength $ruled] nets under eco_clock_spacing"
    puts -nonewline $text
    if {$failed} {
        append text "\n$message"
    }
    return [list $failed $text]
}

# EDIT LIST
# Lines of the edit files in order: net NAME, spare INSTANCE MASTER, connect and rewire INSTANCE PIN NET
set edits {}
set handle [open $::env(ECO_EDIT_LIST)]
foreach line [split [read $handle] "\n"] {
    if {$line eq ""} {
        continue
    }
    if {![regexp {^(net|spare|connect|rewire) (\S+)(?: (\S+))?(?: (\S+))?$} $line -> kind first second third]} {
        error "ECO: unread edit line: $line"
    }
    lappend edits [list $kind $first $second $third]
}
close $handle

# Spare flops drive the next flop of their scan chain from Q, so a new net on a spare flop's output
# joins the net that is there and the chain stays whole
set aliases [dict create]
foreach edit $edits {
    lassign $edit kind inst_name pin_name net_name
    if {$kind ne "connect"} {
        continue
    }
    set iterm [find_pin $inst_name $pin_name]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![is_tie_net $net]} {
        dict set aliases $net_name $net
        puts "ECO net $net_name is the existing net [$net getName] of $inst_name/$pin_name"
    }
}

proc find_net {name} {
    if {[dict exists $::aliases $name]} {
        return [dict get $::aliases $name]
    }
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "ECO: no net $name in the released layout or the new nets"
    }
    return $net
}

# EDITS
global_route -start_incremental
set new_nets {}
set used_spares {}
set edited_insts {}
foreach edit $edits {
    lassign $edit kind first second third
    switch $kind {
        net {
            if {[dict exists $aliases $first]} {
                continue
            }
            if {[$block findNet $first] ne "NULL"} {
                error "ECO: new net $first exists in the released layout"
            }
            lappend new_nets [odb::dbNet_create $block $first]
        }
        spare {
            set inst [find_inst $first]
            set master [[$inst getMaster] getName]
            if {![regexp {^spare_} $first] || $master ne $second} {
                error "ECO: $first is a $master, not a spare $second"
            }
            lappend used_spares $inst
        }
        connect {
            set inst [find_inst $first]
            if {$inst ni $used_spares} {
                error "ECO: $first/$second is connected but $first is not listed as a spare"
            }
            move_pin [find_pin $first $second] [find_net $third]
            lappend edited_insts $inst
        }
        rewire {
            set iterm [find_pin $first $second]
            if {![$iterm isInputSignal]} {
                error "ECO: $first/$second is not an input; only inputs are rewired"
            }
            set inst [$iterm getInst]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [macro_data_loads [$output getNet]]] &&
                    ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
                    error "ECO refused: $first drives SRAM data or mask pins and is no hold cell"
                }
            }
            move_pin $iterm [find_net $third]
            lappend edited_insts $inst
        }
    }
}

# Every changed net keeps one driver, and every new net gains a driver and a load
foreach net [dict keys $touched] {
    set count [drivers $net]
    if {$count > 1 || ($count == 0 && [loads $net] > 0)} {
        error "ECO: net [$net getName] has $count drivers after the edit"
    }
}
foreach net $new_nets {
    if {[drivers $net] != 1 || [loads $net] == 0} {
        error "ECO: new net [$net getName] has [drivers $net] drivers and [loads $net] loads"
    }
}
puts "ECO edit: [llength $new_nets] new nets, [llength [lsort -unique $used_spares]] spares, [dict size $touched] nets with changed pins"

# ROUTES OF THE CHANGED NETS
# Only nets whose pins changed lose their wires, tie nets included. The router may still move wires
# of other nets to make way, so the changed wires are counted on the DEF afterwards.
lassign [route_again [dict keys $touched]] failed text

# A pin that the router finds no way into stops it, also on nets that the edit did not touch
# (DRT-1231): those nets lose their wires too, and the route runs once more
if {$failed} {
    set blocked [dict create]
    foreach line [regexp -all -inline -line {^.*DRT-1231.*$} $text] {
        foreach word [regexp -all -inline {\S+} $line] {
            set word [string trim $word {.,:;()'"}]
            set net [$block findNet $word]
            if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
                set inst [$block findInst $inst_name]
                if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
                    set net [[$inst findITerm $pin_name] getNet]
                }
            }
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set blocked $net 1
            }
        }
    }
    if {![dict size $blocked]} {
        error "ECO: detailed routing failed: [lindex [split [string trim $text] "\n"] end]"
    }
    puts "ECO DRT-1231 on [dict size $blocked] nets: [lmap net [dict keys $blocked] {$net getName}]; routing them again"
    global_route -start_incremental
    lassign [route_again [dict keys $blocked]] failed text
    if {$failed} {
        error "ECO: detailed routing failed again: [lindex [split [string trim $text] "\n"] end]"
    }
}

# CLOCK SPACING OF THE NEW WIRES
# The router holds the clock wires as fixed wires and at a few places cannot keep the rule's spacing
# from them (DRT-9933); the nets that it moves to make way carry no rule at all. The project's clock
# spacing check finds those places on every net whose wires differ from the release's, as the stage's
# result is judged; each net there loses its wires and is routed again under the rule with the clock
# wire's rule area blocked on that layer, for at most three rounds. The blockages are removed afterwards.
set handle [open $build/reports/metal_eco_edited_nets.txt w]
puts -nonewline $handle [join [lmap net [dict keys $touched] {string cat [$net getName] "\n"}] ""]
close $handle
for {set round 1} {$round <= 3} {incr round} {
    set prefix $build/reports/metal_eco_spacing_$round
    write_def $prefix.def
    if {[catch {exec python3 scripts/route_changes.py $released/final.def $prefix.def \
            --edited $build/reports/metal_eco_edited_nets.txt --list $prefix.nets 2>@1} output]} {
        error "ECO: the changed wires were not listed: [lindex [split [string trim $output] "\n"] end]"
    }
    set failed [catch {exec openroad -python -exit scripts/eco_clock_spacing.py $prefix.def --nets $prefix.nets \
        --released $released/final.def --macros {*}$::env(MACROS) --faults $prefix.faults 2>@1} output]
    set summary [lsearch -all -inline -regexp [split $output "\n"] {^CLOCK SPACING (PASS|FAIL|FAULT|closest)}]
    puts [join $summary "\n"]
    if {!$failed} {
        break
    }
    if {![file exists $prefix.faults]} {
        error "ECO: the clock spacing check failed without a list of faults: [lindex [split [string trim $output] "\n"] end]"
    }
    set handle [open $prefix.faults]
    set areas [lsearch -all -inline -not [split [read $handle] "\n"] ""]
    close $handle
    if {![llength $areas] || $round == 3} {
        error "ECO: clock spacing not kept after $round routes"
    }
    global_route -start_incremental
    set obstructions {}
    set again [dict create]
    foreach area $areas {
        if {![regexp {^(\S+) (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $area -> net_name layer_name x1 y1 x2 y2]} {
            error "ECO: unread clock spacing fault: $area"
        }
        dict set again [find_net $net_name] 1
        lappend obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] $x1 $y1 $x2 $y2]
    }
    puts "ECO clock spacing round $round: [dict size $again] nets routed again around [llength $obstructions] clock wires"
    lassign [route_again [dict keys $again] 1] failed text
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    if {$failed} {
        error "ECO: detailed routing around the clock wires failed"
    }
}

# ANTENNAS
# The router's bridges change layers; a net that still breaks the rule gets a free diode of the
# nearest spare cluster, which is a connection and no new cell
proc nearest_free_diode {net} {
    set pins [$net getITerms]
    if {![llength $pins]} {
        error "ECO: net [$net getName] breaks the antenna rule and has no cell pin"
    }
    lassign [[[lindex $pins 0] getInst] getLocation] net_x net_y
    set best ""
    set best_distance 1e18
    foreach inst [$::block getInsts] {
        if {![regexp {^spare_.*_diode_[0-9]+$} [$inst getName]] || [[$inst findITerm A] getNet] ne "NULL"} {
            continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $net_x) + abs($y - $net_y)}]
        if {$distance < $best_distance} {
            set best [$inst findITerm A]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "ECO: net [$net getName] breaks the antenna rule and no spare diode is free"
    }
    return $best
}

set antennas [check_antennas -report_file $build/reports/metal_eco_antennas.rpt]
if {$antennas > 0} {
    set handle [open $build/reports/metal_eco_antennas.rpt]
    set report [read $handle]
    close $handle
    set violating [dict create]
    foreach {-> name} [regexp -all -inline -line {^\s*Net:?\s+(\S+)} $report] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "ECO: antenna report names $name, which is no net"
        }
        dict set violating $net 1
    }
    if {![dict size $violating]} {
        error "ECO: $antennas antenna violations, but no net read from $build/reports/metal_eco_antennas.rpt"
    }
    global_route -start_incremental
    foreach net [dict keys $violating] {
        set diode [nearest_free_diode $net]
        puts "ECO antenna: [$net getName] takes [[$diode getInst] getName]"
        move_pin $diode $net
    }
    lassign [route_again [dict keys $violating]] failed text
    if {$failed} {
        error "ECO: detailed routing after the diode connections failed"
    }
    set antennas [check_antennas -report_file $build/reports/metal_eco_antennas.rpt]
    if {$antennas > 0} {
        error "ECO: $antennas antenna violations left after the diode connections"
    }
}

# DRC
# Every net, the held clock nets included, against the rules once they are ordinary nets again
utl::redirectStringBegin
drt::check_drc -output_file $build/reports/metal_eco_check_drc.rpt
set text [utl::redirectStringEnd]
puts -nonewline $text
if {![regexp {check_drc: (\d+) violations} $text -> violations]} {
    error "ECO: no violation count read from the DRC check"
}
if {$violations > 0} {
    error "ECO: $violations DRC violations after routing, listed in $build/reports/metal_eco_check_drc.rpt"
}
puts "ECO DRC: 0 violations"

# CELLS UNCHANGED
# A metal-only change keeps every cell, fill and diode where it was, at its size
set final_cells [cell_states]
set differences {}
dict for {name state} $released_cells {
    if {![dict exists $final_cells $name]} {
        lappend differences "$name removed"
    } elseif {[dict get $final_cells $name] ne $state} {
        lappend differences "$name changed from {$state} to {[dict get $final_cells $name]}"
    }
}
dict for {name state} $final_cells {
    if {![dict exists $released_cells $name]} {
        lappend differences "$name added"
    }
}
if {[llength $differences]} {
    puts [join [lrange $differences 0 20] "\n"]
    error "ECO: [llength $differences] cells added, removed, moved or resized"
}
puts "ECO cells: all [dict size $final_cells] as released"

# CHANGED SRAM BANKS
# Macros whose data or mask pins lie at most three cells after an edited pin
set banks [dict create]
set front [lsort -unique $edited_insts]
for {set depth 0} {$depth < 3 && [llength $front]} {incr depth} {
    set next {}
    foreach inst $front {
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach load [[$output getNet] getITerms] {
                if {[$load isOutputSignal]} {
                    continue
                }
                if {[[[$load getInst] getMaster] isBlock]} {
                    if {$load in [macro_data_loads [$output getNet]]} {
                        dict set banks [[$load getInst] getName] 1
                    }
                } else {
                    lappend next [$load getInst]
                }
            }
        }
    }
    set front [lsort -unique $next]
}
set handle [open $build/metal_eco_banks.txt w]
puts -nonewline $handle [join [lmap name [dict keys $banks] {string cat $name "\n"}] ""]
close $handle
set handle [open $build/metal_eco_nets.txt w]
puts -nonewline $handle [join [lsort [lmap net [dict keys $touched] {string cat [$net getName] "\n"}]] ""]
close $handle
puts "ECO SRAM banks with changed data or mask inputs: [dict keys $banks]"

# RESULTS
# The database is written ahead of extraction, and the extraction made, as in the final stage
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_abstract_lef $build/final.lef
source flow/parasitics.tcl
use_lef_via_resistance $platform/lef/sg13g2_tech.lef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
