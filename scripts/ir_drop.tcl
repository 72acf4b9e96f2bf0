package require json
source scripts/power_views.tcl
set scale $::env(IR_SCALE)
set scene [sta::cmd_scene]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_activity virus

# SUPPLY AND LIMITS
# The sign-off's limit holds at the power-virus power; the specification's holds at IR_SCALE times it
set liberty [open $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
regexp {nom_voltage\s*:\s*([0-9.]+)} [read $liberty 20000] -> supply
close $liberty
set sources [dict create]
set config [open $power_build/sources.txt]
foreach line [split [read $config] \n] {
    switch -- [lindex $line 0] {
        limit {
            set ir_drop_pct [lindex $line 2]
        }
        source {
            dict lappend sources [lindex $line 1] [lrange $line 2 4]
        }
    }
}
close $config
set limit_mv [expr {$ir_drop_pct / 100.0 * $supply * 1e3}]
set scaled_limit_mv [expr {$limit_mv * $scale}]
puts [format "IR supply %.3f V, limit %.2f mV at the virus power, %.2f mV at %.2f times it" $supply $limit_mv $scaled_limit_mv $scale]

# SUPPLY TAPS
# The solver moves a source that misses the grid to the nearest node without a word, so every tap
# must lie on a wire and on a block pin of its own net
proc covers {box layer x y} {
    if {[$box isVia]} {
        return 0
    }
    expr {[[$box getTechLayer] getName] eq $layer
          && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]}
}

# A source feeds the grid's top-layer nodes within a square of the taps' pin length about its point
set tap_size 10.0
dict for {net taps} $sources {
    set db_net [$block findNet $net]
    if {$db_net eq "NULL"} {
        error "no supply net $net in the routed design"
    }
    set vsrc [open $power_build/$net.vsrc w]
    foreach tap $taps {
        lassign $tap layer x y
        set point_x [expr {round($x * $dbu)}]
        set point_y [expr {round($y * $dbu)}]
        set on_wire 0
        foreach swire [$db_net getSWires] {
            foreach box [$swire getWires] {
                if {[covers $box $layer $point_x $point_y]} {
                    set on_wire 1
                }
            }
        }
        set on_pin 0
        foreach bterm [$db_net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[covers $box $layer $point_x $point_y]} {
                        set on_pin 1
                    }
                }
            }
        }
        puts [format "SOURCE %s %s (%.2f, %.2f) wire %s pin %s" $net $layer $x $y \
            [expr {$on_wire ? "yes" : "no"}] [expr {$on_pin ? "yes" : "no"}]]
        if {!$on_wire || !$on_pin} {
            error "tap of $net at ($x, $y) on $layer is not on a $layer wire and pin of $net"
        }
        set voltage [expr {$net eq "VSS" ? 0.0 : $supply}]
        puts $vsrc [format "%.3f, %.3f, %.1f, %.3f" $x $y $tap_size $voltage]
    }
    close $vsrc
}

# Worst drop and solver power of one rail
# The drop comes from the solver's metrics, which keep more digits than its report
proc solve {net args} {
    global power_build
    set metrics $power_build/ir_metrics.json
    utl::open_metrics $metrics
    utl::teeStringBegin
    analyze_power_grid -net $net -vsrc $power_build/$net.vsrc {*}$args
    set report [utl::teeStringEnd]
    utl::close_metrics $metrics
    set file [open $metrics]
    set values [json::json2dict [read $file]]
    close $file
    set drops [dict filter $values key "design_powergrid__drop__worst__net:${net}__*"]
    if {[dict size $drops] != 1 || ![regexp {Total power\s*:\s*(\S+) W} $report -> power]} {
        error "no result from the power grid analysis of $net"
    }
    return [list [expr {1e3 * [lindex [dict values $drops] 0]}] $power]
}

# VIRUS POWER
# The current of every grid segment and via is written at this power for the current-density check
set design_power [lindex [sta::design_power $scene] 3]
puts [format "IR virus power %.3f mW" [expr {1e3 * $design_power}]]
foreach net [dict keys $sources] {
    lassign [solve $net -enable_em -em_outfile $power_build/em_${net}.csv] drop($net) solver_power
    puts [format "IR %s 1.00 x virus power: worst drop %.2f mV, solver power %.3f mW" $net $drop($net) [expr {1e3 * $solver_power}]]
    if {abs($solver_power - $design_power) > 0.01 * $design_power} {
        error "the solver finds [expr {1e3 * $solver_power}] mW on $net, not the design's power"
    }
}

# SCALED POWER
# psm::set_inst_power adds the power it is given to the instance's own power from the activity (as the
# solver of OpenROAD 26Q2 does), so each instance gets IR_SCALE - 1 times its own power on top, leakage
# included. The grid is a linear network, so every drop must then grow by IR_SCALE exactly; any other
# growth means that the solver did not take the powers so, and the run fails.
# Each instance is also listed with its place, power and clock role for the hot-spot comparison: a clock
# gate, a cell that drives a clock net, an SRAM or another cell
set instances [open $power_build/ir_instances.txt w]
foreach inst [get_cells *] {
    set inst_power [lindex [sta::instance_power $inst $scene] 3]
    set db_inst [sta::sta_to_db_inst $inst]
    if {$inst_power > 0} {
        psm::set_inst_power $db_inst $scene [expr {($scale - 1.0) * $inst_power}]
    }
    set master [$db_inst getMaster]
    if {[$master isBlock]} {
        set role sram
    } elseif {[string match *lgcp* [$master getName]]} {
        set role gate
    } else {
        set role cell
        foreach iterm [$db_inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set role clock
            }
        }
    }
    set box [$db_inst getBBox]
    puts $instances [format "%s %s %s %.3f %.3f %.6e" [$db_inst getName] [$master getName] $role \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $inst_power]
}
close $instances
set failed {}
foreach net [dict keys $sources] {
    lassign [solve $net -voltage_file $power_build/ir_${net}.csv] scaled_drop($net)
    set growth [expr {$scaled_drop($net) / $drop($net)}]
    puts [format "IR %s %.2f x virus power: worst drop %.2f mV, growth %.4f" $net $scale $scaled_drop($net) $growth]
    if {abs($growth - $scale) > 1e-3 * $scale} {
        error "drop of $net grew by $growth, not $scale: the scaled powers were not taken"
    }
    if {$scaled_drop($net) > $scaled_limit_mv} {
        lappend failed $net
    }
}

# LAYOUT FOR THE MAPS
set layout [open $power_build/ir_layout.txt w]
set die [$block getDieArea]
puts $layout "supply $supply"
puts $layout "limit $scaled_limit_mv"
puts $layout [format "die %.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $layout [format "macro %s %.3f %.3f %.3f %.3f" [$inst getName] \
            {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]]
    }
}
dict for {net taps} $sources {
    foreach tap $taps {
        puts $layout "tap $net [lrange $tap 1 2]"
    }
}
close $layout

# GRID SHAPES FOR THE CURRENT CHECK
# Wires and vias of each supply net, the SRAMs' supply pins and the standard cells' pin boxes, in microns.
# A via lists its cut layer and its number of cuts.
proc microns {box} {
    global dbu
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}
}

# Pin rectangle of an SRAM placed R0 or MX, from the master's own frame
proc place_rect {inst rect} {
    lassign $rect x0 y0 x1 y1
    lassign [$inst getLocation] origin_x origin_y
    set height [[$inst getMaster] getHeight]
    switch -- [$inst getOrient] {
        R0 {
            return [list [expr {$origin_x + $x0}] [expr {$origin_y + $y0}] [expr {$origin_x + $x1}] [expr {$origin_y + $y1}]]
        }
        MX {
            return [list [expr {$origin_x + $x0}] [expr {$origin_y + $height - $y1}] [expr {$origin_x + $x1}] [expr {$origin_y + $height - $y0}]]
        }
        default {
            error "SRAM [$inst getName] is placed [$inst getOrient], not R0 or MX"
        }
    }
}

foreach net [dict keys $sources] {
    set db_net [$block findNet $net]
    set shapes [open $power_build/em_shapes_${net}.txt w]
    foreach swire [$db_net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                puts $shapes [format "wire grid %s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] {*}[microns $box]]
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            set cuts 0
            set cut_layer ""
            foreach via_box [$via getBoxes] {
                if {[[$via_box getTechLayer] getType] eq "CUT"} {
                    incr cuts
                    set cut_layer [[$via_box getTechLayer] getName]
                }
            }
            puts $shapes [format "via %s %s %s %d %.3f %.3f %.3f %.3f %s" $cut_layer [[$via getBottomLayer] getName] \
                [[$via getTopLayer] getName] $cuts {*}[microns $box] [$via getName]]
        }
    }
    foreach iterm [$db_net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} {
            puts $shapes [format "wire cell Metal1 %.3f %.3f %.3f %.3f" {*}[microns [$iterm getBBox]]]
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                set rect [place_rect $inst [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]]
                puts $shapes [format "wire sram %s %.3f %.3f %.3f %.3f" [[$geometry getTechLayer] getName] \
                    {*}[lmap value $rect {expr {$value / double($dbu)}}]]
            }
        }
    }
    close $shapes
}

# VERDICT
set figures [join [lmap net [dict keys $sources] {format "%s %.2f mV" $net $scaled_drop($net)}] ", "]
set virus_figures [join [lmap net [dict keys $sources] {format "%s %.2f mV" $net $drop($net)}] ", "]
set verdict [expr {[llength $failed] ? "FAIL" : "PASS"}]
puts [format "IR DROP %s: at %.2f x virus power %s, limit %.2f mV; at 1.00 x %s, limit %.2f mV" \
    $verdict $scale $figures $scaled_limit_mv $virus_figures $limit_mv]
if {[llength $failed]} {
    exit 1
}
