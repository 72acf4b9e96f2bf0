source flow/settings.tcl
source flow/libraries.tcl
read_db $build/macros.odb

set block [ord::get_db_block]

# FROZEN PIN PLACES
# Every signal pin stays where release 1.2 put it, so that each abstract replaces the one before. The
# places were laid out by the rules of the plan (candidate bus at matching heights on alternating layers,
# north pins in the centre third, segments east, the rest south) and are read back from that release.
# A level in another outline names in pin_bands the west and east pins that follow a band: each such
# pin keeps its distance from the centre of the band that it faces, in whole tracks of 0.48 um. On a die
# of another height than the table's (pin_table_die_height), the north pins keep their distance from
# the die's top edge.
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set table_height [expr {[info exists pin_table_die_height] ? $pin_table_die_height : $die_height}]
set north_shift [expr {$die_height - $table_height}]
set track 0.48

# Centre height of a band of this layout: the fence of a region, or the channel between a lane's banks
proc band_centre {query} {
    global block
    lassign $query kind name
    switch $kind {
        fence {
            set region [$block findRegion $name]
            if {$region eq "NULL"} {
                error "no region $name for a pin band"
            }
            set box [lindex [$region getBoundaries] 0]
            return [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        channel {
            set edges {}
            foreach inst [$block getInsts] {
                set inst_name [string map {\\ ""} [$inst getName]]
                if {[regexp "lane\\\[$name\\\]\\.u_lane\\.u_bank_(pos|neg)\\.u_macro\$" $inst_name -> sign]} {
                    set box [$inst getBBox]
                    dict set edges $sign [expr {$sign eq "pos" ? [$box yMin] : [$box yMax]}]
                }
            }
            if {[dict size $edges] != 2} {
                error "lane $name has no pair of banks for a pin band"
            }
            return [ord::dbu_to_microns [expr {([dict get $edges pos] + [dict get $edges neg]) / 2}]]
        }
    }
    error "unknown pin band query '$query'"
}

set shifts {}
if {[info exists pin_bands]} {
    foreach {pattern released query} $pin_bands {
        set centre [band_centre $query]
        set shift [expr {$track * round(($centre - $released) / $track)}]
        lappend shifts $pattern $shift
        puts [format "PINS band %-12s %-24s centre %.2f um, released %.2f um: pins move %.2f um" $pattern $query $centre $released $shift]
    }
}

set places [open $pin_places]
set placed 0
set moved 0
set north_moved 0
while {[gets $places line] >= 0} {
    if {[string match "#*" $line] || [string match "pin,*" $line]} {
        continue
    }
    lassign [split $line ,] name layer x y width height
    if {$north_shift != 0.0 && $y > $table_height - 1.0} {
        set y [format %.3f [expr {$y + $north_shift}]]
        incr north_moved
    } elseif {$x < 1.0 || $x > $die_width - 1.0} {
        foreach {pattern shift} $shifts {
            if {[string match $pattern $name]} {
                set y [format %.3f [expr {$y + $shift}]]
                incr moved
                break
            }
        }
    }
    if {[$block findBTerm $name] eq "NULL"} {
        error "frozen pin $name is no port of the netlist"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr placed
}
close $places
puts "PINS $placed signal pins at their frozen places, $moved of them moved with their band, $north_moved with the die's top edge"

foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0 && [$bterm getSigType] ni {POWER GROUND}} {
        error "port [$bterm getName] has no pin"
    }
}

write_db $build/pins.odb
write_def $build/pins.def
