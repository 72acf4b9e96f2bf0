# CLOCK GATES AT THEIR SUBTREE ROOTS
# Each clock gate stays at the root of the subtree that it clocks, and the clock tree is built
# behind it. A gate whose registers lie in regions far apart gets a copy for each region, so that
# no subtree grows long and the enable keeps its time. The SRAM clock pins of a gate get one copy
# for each macro, which the clock tree stage moves to the time that the SRAM lead asks for.
# A gate behind another gate stays behind it: the inner gates are copied first, and their
# copies are loads of the outer gate like its registers.
set region_span 600.0

# Centre of an instance
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Groups of pins within span microns, cut at the median across the longer side
proc split_by_place {iterms span} {
    set count [llength $iterms]
    if {$count == 0} {
        return {}
    }
    set points [lmap iterm $iterms {concat [centre [$iterm getInst]] [list $iterm]}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count == 1 || max($width, $height) <= [ord::microns_to_dbu $span]} {
        return [list $iterms]
    }
    set sorted [lmap point [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points] {lindex $point 2}]
    set first [expr {$count / 2}]
    concat [split_by_place [lrange $sorted 0 [expr {$first - 1}]] $span] \
        [split_by_place [lrange $sorted $first end] $span]
}

# Clock gates between a gate and its clock port
proc gate_depth {gate} {
    set depth 0
    set net [[$gate findITerm CLK] getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] findITerm CLK] eq "NULL"} {
            break
        }
        set net [[[$driver getInst] findITerm CLK] getNet]
        incr depth
    }
    return $depth
}

proc is_clock_gate {inst} {
    expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}
}

set gates {}
foreach inst [$block getInsts] {
    if {[is_clock_gate $inst]} {
        lappend gates [list [gate_depth $inst] $inst]
    }
}

# Scan enable pins of a gate and its copies, within the tree that the scan stage built and kept:
# the gate's leaf of that tree gets one buffer of its own in place of the gate's pin, which drives the
# gate and its copies, eight pins a buffer, placed amid them and kept like the rest of the tree.
set enable_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set enable_fanout 8
proc enable_buffer {name net pins} {
    global block enable_buffer
    set buffer [odb::dbInst_create $block $enable_buffer $name]
    [$buffer findITerm A] connect $net
    set output [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm X] connect $output
    set x 0
    set y 0
    foreach pin $pins {
        lassign [centre [$pin getInst]] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    return $output
}

set copies 0
set enable_buffers 0
foreach entry [lsort -integer -decreasing -index 0 $gates] {
    set gate [lindex $entry 1]
    set name [$gate getName]
    set output [$gate findITerm GCLK]
    set gated_net [$output getNet]

    # Loads by region, and the SRAM clock pins by macro
    set logic {}
    set macros [dict create]
    foreach iterm [$gated_net getITerms] {
        if {$iterm eq $output} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            dict lappend macros [$inst getName] $iterm
        } else {
            lappend logic $iterm
        }
    }
    set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} [split_by_place $logic $region_span]]
    set groups [concat $groups [dict values $macros]]

    # The largest group keeps the gate, every other group gets a copy
    set index 0
    set made {}
    foreach group $groups {
        if {$index == 0} {
            set driver $gate
            set net $gated_net
        } else {
            set driver [odb::dbInst_create $block [$gate getMaster] "${name}_leaf_$index"]
            foreach input [$gate getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] ne "SCE"} {
                    [$driver findITerm [[$input getMTerm] getName]] connect [$input getNet]
                }
            }
            lappend made $driver
            set net [odb::dbNet_create $block "${name}_leaf_${index}_clock"]
            $net setSigType CLOCK
            [$driver findITerm GCLK] connect $net
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $net
            }
            incr copies
        }
        set x 0
        set y 0
        foreach iterm $group {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lassign [$iterm getAvgXY] found load_x load_y
            } else {
                lassign [centre [$iterm getInst]] load_x load_y
            }
            incr x $load_x
            incr y $load_y
        }
        $driver setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $driver setPlacementStatus PLACED
        incr index
    }
    # SCAN ENABLE OF THE COPIES
    set pins [list [$gate findITerm SCE]]
    foreach copy $made {
        lappend pins [$copy findITerm SCE]
    }
    if {[llength $pins] > 1} {
        set leaf [[$gate findITerm SCE] getNet]
        $leaf setDoNotTouch 0
        [$gate findITerm SCE] disconnect
        set branch [enable_buffer "scan_en_buffer_gate_$enable_buffers" $leaf $pins]
        $leaf setDoNotTouch 1
        incr enable_buffers
        set groups [expr {([llength $pins] + $enable_fanout - 1) / $enable_fanout}]
        for {set group 0} {$group < [llength $pins]} {incr group $enable_fanout} {
            set net $branch
            if {$groups > 1} {
                set net [enable_buffer "scan_en_buffer_gate_$enable_buffers" $branch \
                    [lrange $pins $group [expr {$group + $enable_fanout - 1}]]]
                incr enable_buffers
            }
            foreach pin [lrange $pins $group [expr {$group + $enable_fanout - 1}]] {
                $pin connect $net
            }
            $net setDoNotTouch 1
        }
        $branch setDoNotTouch 1
    }
    puts "GATES $name: [llength $logic] logic loads in [expr {$index - [dict size $macros]}] regions, [dict size $macros] macros, [expr {$index - 1}] copies"
}
puts "GATES [llength $gates] clock gates, $copies copies, $enable_buffers scan enable buffers"
