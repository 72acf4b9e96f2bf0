source flow/settings.tcl
source flow/libraries.tcl
source flow/constraints.tcl
source tools/layout_options.tcl
read_db $build/power.odb
read_constraints constraints/func.sdc
source $platform/setRC.tcl
set_thread_count $::env(THREADS)

# TopMetal2 belongs to the chip
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use $layout_dont_use

# Timing drives the placement, but the buffers that it sizes on the rough places are not kept: they
# were about 4,700 cells, most of which the repairs after the clock tree did not need
# READ REGISTERS AT THE PINS
# A level that names macros in read_register_macros places the registers that each data output of those
# macros drives, directly or through at most two gates, in the rows just below the macro's pin halo under
# that pin, and holds them there while the rest is placed. The read from a hit-buffer half's clock pin to
# these registers has about 1 ns after the macro's access time, against a whole cycle for the paths that
# follow them; left to the placer, half 0's capture registers went up to 1,464 um from their pins, and a
# region for them left the collar's read registers 250 um off and the pins' nets long.
# With read_register_mode "after" the registers and the gates between them and the pin are moved there
# once the rest is placed instead, in the two rows below the registers, and nothing is held.
set held {}
set after_moves {}
set read_register_after [expr {[info exists read_register_mode] && $read_register_mode eq "after"}]
if {[info exists read_register_macros]} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set row_height [ord::dbu_to_microns [[$row getSite] getHeight]]
        set site_width [ord::dbu_to_microns [[$row getSite] getWidth]]
        break
    }
    foreach pattern $read_register_macros {
        set macro [$block findInst $pattern]
        if {$macro eq "NULL"} {
            error "read_register_macros: no macro $pattern"
        }
        set box [$macro getBBox]
        set outward [expr {[$macro getOrient] eq "MX" ? 1 : -1}]
        set edge [ord::dbu_to_microns [expr {$outward > 0 ? [$box yMax] : [$box yMin]}]]
        set placed 0
        foreach iterm [$macro getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![regexp {^A_DOUT\[(\d+)\]$} $pin -> bit] || [$iterm getNet] eq "NULL"} {
                continue
            }
            lassign [$iterm getAvgXY] found pin_x pin_y
            # Registers behind the pin: a register's D on the net, or on the output of a gate on it, or of
            # a gate after that
            set registers {}
            set gates {}
            set nets [list [$iterm getNet] 0]
            while {[llength $nets]} {
                set nets [lassign $nets net depth]
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} {
                        continue
                    }
                    set inst [$load getInst]
                    set master [$inst getMaster]
                    if {[$master isBlock]} {
                        continue
                    }
                    if {[$inst findITerm CLK] ne "NULL"} {
                        if {[[$load getMTerm] getName] eq "D" && $inst ni $registers} {
                            lappend registers $inst
                        }
                    } elseif {$depth < 2} {
                        if {$inst ni $gates} {
                            lappend gates $inst
                        }
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                                lappend nets [$output getNet] [expr {$depth + 1}]
                            }
                        }
                    }
                }
            }
            # Direct registers in the first two rows, by bit parity, and the others in the two after them
            set order 0
            foreach register [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] {
                set direct [expr {[[[$register findITerm D] getNet] getName] eq [[$iterm getNet] getName]}]
                set row [expr {($direct ? 0 : 2) + $bit % 2 + 1}]
                set x [expr {$site_width * round(([ord::dbu_to_microns $pin_x] - [ord::dbu_to_microns [[$register getMaster] getWidth]] / 2) / $site_width)}]
                if {$outward < 0} {
                    set y [expr {$row_height * floor(($edge - $pin_halo) / $row_height + 1e-6) - $row * $row_height}]
                } else {
                    set y [expr {$row_height * ceil(($edge + $pin_halo) / $row_height - 1e-6) + ($row - 1) * $row_height}]
                }
                if {$read_register_after} {
                    lappend after_moves [list $register $x $y]
                } else {
                    $register setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
                    $register setPlacementStatus FIRM
                    lappend held $register
                }
                incr placed
            }
            if {$read_register_after} {
                set index 0
                foreach gate $gates {
                    set row [expr {5 + ($bit + $index) % 2}]
                    set x [expr {$site_width * round(([ord::dbu_to_microns $pin_x] - [ord::dbu_to_microns [[$gate getMaster] getWidth]] / 2) / $site_width)}]
                    if {$outward < 0} {
                        set y [expr {$row_height * floor(($edge - $pin_halo) / $row_height + 1e-6) - $row * $row_height}]
                    } else {
                        set y [expr {$row_height * ceil(($edge + $pin_halo) / $row_height - 1e-6) + ($row - 1) * $row_height}]
                    }
                    lappend after_moves [list $gate $x $y]
                    incr index
                }
            }
        }
        puts [format "PLACE %s: %d read registers %s below its data pins" [$macro getName] $placed \
            [expr {$read_register_after ? "to be moved, with their gates," : "held"}]]
    }
}

place_with_seed $placement_seed -timing_driven -routability_driven -density $placement_density \
    -keep_resize_below_overflow 0

# The held registers take part in legalization and repair from here on
foreach register $held {
    $register setPlacementStatus PLACED
}
# Registers and gates moved below their pins once the rest is placed; legalization follows later
foreach move $after_moves {
    lassign $move inst x y
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
}
if {[llength $after_moves]} {
    puts "PLACE [llength $after_moves] read registers and gates moved below their pins"
}

write_db $build/place_global.odb
write_def $build/place_global.def
