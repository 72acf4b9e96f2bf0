source flow/settings.tcl
source flow/libraries.tcl
read_db $build/place_global.odb

set block [ord::get_db_block]

# CLUSTER CONTENTS
# Kind, cell and count. The flops come first, so that they take whole rows of the cluster.
set contents {
    flop   sg13g2_sdfrbp_1       2
    inv    sg13g2_inv_2          2
    nand2  sg13g2_nand2_1        2
    nor2   sg13g2_nor2_1         2
    nand3  sg13g2_nand3_1        1
    a21oi  sg13g2_a21oi_1        1
    o21ai  sg13g2_o21ai_1        1
    mux2   sg13g2_mux2_1         1
    xor2   sg13g2_xor2_1         1
    buf    sg13g2_buf_4          1
    delay  sg13g2_dlygate4sd3_1  1
    tielo  sg13g2_tielo          1
    tiehi  sg13g2_tiehi          1
    diode  sg13g2_antennanp      2
}
set planned_clusters 32

# CLUSTERS
# The level's settings file holds the table of clusters: name, clock port of the domain, and the query
# for the point that the cluster serves:
#   between MACRO MACRO   centre of the channel between the two macros' pin edges
#   pins MACRO            beside the macro's pin row, outside its halo
#   registers PATTERN     median place of the registers whose names match
#   reach PATTERN         place of the matching register that brings the most of them within the ECO
#                         reach of a cluster, counting the clusters placed before
#   unless UM FIRST LATER the point of the query FIRST, or that of LATER where it lies more than UM from it
# Patterns are regular expressions on names without escapes; a macro pattern must match one macro.
set clusters $spare_clusters

# A cluster beside a pin row stands this far outside the halo, leaving the first rows there to the
# SRAM input hold cells. A layout with 25 um here and the candidate clusters held outside their fences
# got larger leaf clock buffers and 1.5 mW more sustained clock power.
set cluster_gap 12.0

# Places of the clusters made so far, for the reach query; its distance, eco_reach, is the level's
set placed_points {}

# QUERIES
proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

proc find_macro {pattern} {
    global block
    set found [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] && [regexp $pattern [plain_name $inst]] ? $inst : [continue]}
    }]
    if {[llength $found] != 1} {
        error "macro pattern '$pattern' matches [llength $found] macros"
    }
    return $found
}

# Centre of the signal pins along the macro's pin edge, that edge, and the direction away from the macro
proc pin_row {macro} {
    set xs {}
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
        }
    }
    set box [$macro getBBox]
    set outward [expr {[$macro getOrient] eq "MX" ? 1 : -1}]
    set edge [expr {$outward > 0 ? [$box yMax] : [$box yMin]}]
    list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] $edge $outward
}

proc median {values} {
    lindex [lsort -integer $values] [expr {[llength $values] / 2}]
}

proc stage_registers {pattern} {
    global block
    set places {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL" && [regexp $pattern [plain_name $inst]]} {
            lappend places [$inst getLocation]
        }
    }
    if {![llength $places]} {
        error "register pattern '$pattern' matches no register"
    }
    return $places
}

proc within {first second reach} {
    expr {hypot([lindex $first 0] - [lindex $second 0], [lindex $first 1] - [lindex $second 1]) <= $reach}
}

proc query_point {query} {
    global block pin_halo cluster_gap eco_reach placed_points
    set arguments [lassign $query kind]
    switch $kind {
        between {
            lassign [pin_row [find_macro [lindex $arguments 0]]] first_x first_edge
            lassign [pin_row [find_macro [lindex $arguments 1]]] second_x second_edge
            return [list [expr {($first_x + $second_x) / 2}] [expr {($first_edge + $second_edge) / 2}]]
        }
        unless {
            lassign $arguments distance first later
            set first_point [query_point $first]
            set later_point [query_point $later]
            set gap [ord::dbu_to_microns [expr {round(hypot([lindex $first_point 0] - [lindex $later_point 0], [lindex $first_point 1] - [lindex $later_point 1]))}]]
            puts [format "SPARES unless: %s lies %.1f um from %s" [lrange $later 0 1] $gap [lrange $first 0 1]]
            return [expr {$gap > $distance ? $later_point : $first_point}]
        }
        pins {
            lassign [pin_row [find_macro [lindex $arguments 0]]] x edge outward
            return [list $x [expr {$edge + $outward * [ord::microns_to_dbu [expr {$pin_halo + $cluster_gap}]]}]]
        }
        registers {
            set places [stage_registers [lindex $arguments 0]]
            return [list [median [lmap place $places {lindex $place 0}]] [median [lmap place $places {lindex $place 1}]]]
        }
        reach {
            set places [stage_registers [lindex $arguments 0]]
            set reach [ord::microns_to_dbu $eco_reach]
            set open {}
            foreach place $places {
                set reached 0
                foreach point $placed_points {
                    if {[within $place $point $reach]} {
                        set reached 1
                        break
                    }
                }
                if {!$reached} {
                    lappend open $place
                }
            }
            set best [lindex $places 0]
            set best_count -1
            foreach candidate $places {
                set count 0
                foreach place $open {
                    incr count [within $place $candidate $reach]
                }
                if {$count > $best_count} {
                    set best $candidate
                    set best_count $count
                }
            }
            puts [format "SPARES reach %s: %d of %d registers beyond %.0f um of the clusters before, %d of them reached from (%.1f, %.1f)" \
                [lindex $arguments 0] [llength $open] [llength $places] $eco_reach $best_count \
                [ord::dbu_to_microns [lindex $best 0]] [ord::dbu_to_microns [lindex $best 1]]]
            return $best
        }
    }
    error "unknown query '$kind'"
}

# CLUSTER OUTLINE
# Rows of at most this width, one flop a row
set cluster_width 20.0
set row_height [ord::microns_to_dbu 3.78]

set offsets {}
set row_x 0
set row 0
foreach {kind master count} $contents {
    set width [[[ord::get_db] findMaster $master] getWidth]
    for {set index 0} {$index < $count} {incr index} {
        if {$row_x > 0 && $row_x + $width > [ord::microns_to_dbu $cluster_width]} {
            set row_x 0
            incr row
        }
        lappend offsets [list $kind $master $index $row_x [expr {$row * $row_height}]]
        incr row_x $width
    }
}
set outline_width [tcl::mathfunc::max {*}[lmap entry $offsets {expr {[lindex $entry 3] + [[[ord::get_db] findMaster [lindex $entry 1]] getWidth]}}]]
set outline_height [expr {($row + 1) * $row_height}]

# Macros with their edge halo and the placement blockages of the pin halos. A candidate stage's cluster
# starts inside the stage's exclusive fence and is legalized out of it, beside the stage.
set obstacles {}
set halo [ord::microns_to_dbu $edge_halo]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Lower left corner of the outline centred on the point, moved the shortest way out of every obstacle and
# into the core. Where that keeps moving between obstacles, the nearest point on rings around the point
# that clears them is taken.
proc clear_corner {x y} {
    global outline_width outline_height
    set found [clear_from $x $y]
    if {[llength $found]} {
        return $found
    }
    set step [expr {max($outline_width, $outline_height) / 2}]
    for {set ring 1} {$ring <= 40} {incr ring} {
        set best {}
        for {set turn 0} {$turn < 16} {incr turn} {
            set angle [expr {$turn * acos(-1) / 8}]
            set found [clear_from [expr {round($x + $ring * $step * cos($angle))}] [expr {round($y + $ring * $step * sin($angle))}]]
            if {[llength $found]} {
                lassign $found left bottom
                set distance [expr {abs($left + $outline_width / 2 - $x) + abs($bottom + $outline_height / 2 - $y)}]
                if {![llength $best] || $distance < [lindex $best 0]} {
                    set best [list $distance $left $bottom]
                }
            }
        }
        if {[llength $best]} {
            puts [format "SPARES the point (%.1f, %.1f) lies among obstacles; the nearest clear place on ring %d is taken" \
                [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $ring]
            return [lrange $best 1 2]
        }
    }
    error "no free place for a spare cluster near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
}

proc clear_from {x y} {
    global obstacles outline_width outline_height block
    set core [$block getCoreArea]
    set left [expr {$x - $outline_width / 2}]
    set bottom [expr {$y - $outline_height / 2}]
    for {set round 0} {$round < 20} {incr round} {
        set left [expr {min(max($left, [$core xMin]), [$core xMax] - $outline_width)}]
        set bottom [expr {min(max($bottom, [$core yMin]), [$core yMax] - $outline_height)}]
        set moved 0
        foreach obstacle $obstacles {
            lassign $obstacle x1 y1 x2 y2
            if {$left < $x2 && $x1 < $left + $outline_width && $bottom < $y2 && $y1 < $bottom + $outline_height} {
                set moves [list [list [expr {$x1 - $outline_width - $left}] 0] [list [expr {$x2 - $left}] 0] \
                    [list 0 [expr {$y1 - $outline_height - $bottom}]] [list 0 [expr {$y2 - $bottom}]]]
                set shortest [lindex [lsort -integer -index 0 [lmap move $moves {list [expr {abs([lindex $move 0]) + abs([lindex $move 1])} ] {*}$move}]] 0]
                incr left [lindex $shortest 1]
                incr bottom [lindex $shortest 2]
                set moved 1
            }
        }
        if {!$moved} {
            return [list $left $bottom]
        }
    }
    return {}
}

# SPARE CELLS
# Gates take every input from the cluster's tielo and leave the output open. Flops take D low and
# RESET_B high, and CLK from the clock port of the domain, so that they are sinks of the ungated tree
# and the scan stage stitches them. Diodes stay unconnected, since a metal-only change cannot add one.
# Gates, ties, diodes and tie nets are kept from every repair; flops are not, because the tree
# builder stops on a kept sink.
set made [dict create]
foreach {cluster domain query} $clusters {
    lassign [query_point $query] target_x target_y
    lassign [clear_corner $target_x $target_y] left bottom
    set clock [[$block findBTerm $domain] getNet]
    set low [odb::dbNet_create $block "spare_${cluster}_low"]
    set high [odb::dbNet_create $block "spare_${cluster}_high"]
    set flops 0

    foreach entry $offsets {
        lassign $entry kind master index offset_x offset_y
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "spare_${cluster}_${kind}_$index"]
        $inst setLocation [expr {$left + $offset_x}] [expr {$bottom + $offset_y}]
        $inst setPlacementStatus PLACED
        dict incr made $kind
        switch $kind {
            tielo {
                [$inst findITerm L_LO] connect $low
            }
            tiehi {
                [$inst findITerm L_HI] connect $high
            }
            flop {
                [$inst findITerm D] connect $low
                [$inst findITerm RESET_B] connect $high
                [$inst findITerm CLK] connect $clock
                incr flops
                continue
            }
            diode {
            }
            default {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $low
                    }
                }
            }
        }
        $inst setDoNotTouch 1
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1

    lappend placed_points [list [expr {$left + $outline_width / 2}] [expr {$bottom + $outline_height / 2}]]
    set distance [expr {abs($left + $outline_width / 2 - $target_x) + abs($bottom + $outline_height / 2 - $target_y)}]
    puts [format "SPARES %-14s %-5s at (%7.1f, %7.1f), %5.1f um from its point, %d flops, query %s" $cluster $domain \
        [ord::dbu_to_microns [expr {$left + $outline_width / 2}]] [ord::dbu_to_microns [expr {$bottom + $outline_height / 2}]] \
        [ord::dbu_to_microns $distance] $flops $query]
}

# COUNTS
set clusters_made [expr {[llength $clusters] / 3}]
set total [tcl::mathop::+ {*}[dict values $made]]
puts "SPARES $clusters_made clusters, $total cells: [join [lmap {kind count} $made {format "%s %d" $kind $count}] {, }]"
if {$clusters_made != $planned_clusters || $total != $planned_clusters * [tcl::mathop::+ {*}[lmap {kind master count} $contents {set count}]]} {
    error "spare cells differ from the plan of $planned_clusters clusters"
}

global_connect

write_db $build/spares.odb
write_def $build/spares.def
