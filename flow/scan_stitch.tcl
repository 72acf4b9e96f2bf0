source flow/settings.tcl
source flow/libraries.tcl
source flow/constraints.tcl
read_db $build/spares.odb
read_constraints constraints/func.sdc

set block [ord::get_db_block]

# CLOCK DOMAINS
# Traced back to a clock port
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set source [$inst findITerm CLK]
        if {$source eq "NULL"} {
            set source [$inst findITerm A]
        }
        if {$source eq "NULL"} {
            break
        }
        set net [$source getNet]
    }
    return ""
}

set domains [dict create $core_clock_port {} $fabric_clock_port {}]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
        error "flop [$inst getName] is clocked from '$port', neither core nor fabric clock"
    }
    dict lappend domains $port $inst
}

# CHAIN ORDER
# Each chain climbs one half of its column and comes down the other, so both ends lie near the south test pins
proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc serpentine {insts rising} {
    set band [ord::microns_to_dbu 20.0]
    set rows [dict create]
    foreach inst $insts {
        lassign [location $inst] x y
        dict lappend rows [expr {$y / $band}] [list $x $inst]
    }
    set order {}
    set keys [lsort -integer [dict keys $rows]]
    if {!$rising} {
        set keys [lreverse $keys]
    }
    set eastward 1
    foreach key $keys {
        set row [lsort -integer -index 0 [dict get $rows $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        lappend order {*}[lmap entry $row {lindex $entry 1}]
        set eastward [expr {!$eastward}]
    }
    return $order
}

proc cut_columns {insts count} {
    set sorted [lmap entry [lsort -integer -index 0 [lmap inst $insts {list [lindex [location $inst] 0] $inst}]] {lindex $entry 1}]
    set columns {}
    set total [llength $sorted]
    for {set column 0} {$column < $count} {incr column} {
        set first [expr {$column * $total / $count}]
        set last [expr {($column + 1) * $total / $count - 1}]
        set members [lrange $sorted $first $last]
        set half [expr {[llength $members] / 2}]
        lappend columns [concat [serpentine [lrange $members 0 [expr {$half - 1}]] 1] [serpentine [lrange $members $half end] 0]]
    }
    return $columns
}

set chains [concat [cut_columns [dict get $domains $core_clock_port] $core_chains] [cut_columns [dict get $domains $fabric_clock_port] $fabric_chains]]

# A chain never ends on the first stage of a synchronizer, whose output may be metastable
proc first_stage {inst} {
    regexp {\.stage1(\\?\[[0-9]+\\?\])?(\$|$)} [$inst getName]
}

# STITCHING
set buffer [[ord::get_db] findMaster sg13g2_buf_1]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    for {set turn 0} {$turn < [llength $flops] && [first_stage [lindex $flops end]]} {incr turn} {
        set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
    }
    set input [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $flops {
        [$flop findITerm SCD] connect $input
        set output [$flop findITerm Q]
        set input [$output getNet]
        if {$input eq "NULL"} {
            set input [odb::dbNet_create $block "[$flop getName].scan_q"]
            $output connect $input
        }
    }

    # Scan output buffer
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL"} {
        $driver disconnect
        set tie [$driver getInst]
        if {[llength [lsearch -all -inline -not [lmap iterm [$tie getITerms] {$iterm getNet}] NULL]] == 0} {
            odb::dbInst_destroy $tie
        }
    }
    set port_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    [$port_buffer findITerm A] connect $input
    [$port_buffer findITerm X] connect $port_net
    lassign [location [lindex $flops end]] x y
    $port_buffer setLocation $x $y
    $port_buffer setPlacementStatus PLACED
    lset chains $chain $flops
    puts [format "SCAN chain %d: %d flops, %s to %s" $chain [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

# Ties left without loads
foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : "NULL"}}] 0]
        if {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] == 1} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        }
    }
}

# SCAN ENABLE TREE
# One tree of eight loads a buffer, grouped by place, for the flops and the clock gates. The buffers
# and inverter pairs that placement put on scan_en give way to it; a load behind an odd number of
# inverters keeps one inverter of its own.
set enable_net [[$block findBTerm scan_en] getNet]
set leaf_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set branch_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set enable_inverter [[ord::get_db] findMaster sg13g2_inv_2]
set loads {}
set inverted {}
set dropped {}
set branches [list [list $enable_net 0]]
while {[llength $branches]} {
    set branches [lassign $branches branch]
    lassign $branch net parity
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? [$pin getNet] : [continue]}}] 0]
            lappend branches [list $output [expr {[string match sg13g2_inv_* $master] ? !$parity : $parity}]]
            lappend dropped $output
            odb::dbInst_destroy $inst
        } elseif {$parity} {
            lappend inverted $iterm
        } else {
            lappend loads $iterm
        }
    }
}
foreach iterm [concat $loads $inverted] {
    $iterm disconnect
}
foreach net $dropped {
    odb::dbNet_destroy $net
}
foreach iterm $loads {
    $iterm connect $enable_net
}
foreach iterm $inverted {
    set inverter [odb::dbInst_create $block $enable_inverter "scan_en_buffer_inverter_[[$iterm getInst] getName]"]
    set inverse [odb::dbNet_create $block "scan_en_inverse_[[$iterm getInst] getName]"]
    [$inverter findITerm A] connect $enable_net
    [$inverter findITerm Y] connect $inverse
    $iterm connect $inverse
    lassign [location [$iterm getInst]] x y
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    lappend loads [$inverter findITerm A]
}
puts "SCAN scan_en: [llength $loads] loads before the flops, [llength $inverted] of them behind an inverter"
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        set pin [$inst findITerm SCE]
        $pin connect $enable_net
        lappend loads $pin
    }
}
# Groups of at most size pins, cut at the median across the longer side
proc split_by_count {iterms size} {
    if {[llength $iterms] <= $size} {
        return [list $iterms]
    }
    set points [lmap iterm $iterms {concat [location [$iterm getInst]] [list $iterm]}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set across [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap point [lsort -integer -index $across $points] {lindex $point 2}]
    set groups [expr {([llength $iterms] + $size - 1) / $size}]
    set first [expr {$size * (($groups + 1) / 2)}]
    concat [split_by_count [lrange $sorted 0 [expr {$first - 1}]] $size] [split_by_count [lrange $sorted $first end] $size]
}

for {set level 0} {[llength $loads] > $tree_fanout} {incr level} {
    set groups [split_by_count $loads $tree_fanout]
    set loads {}
    set index 0
    foreach group $groups {
        set branch [odb::dbNet_create $block "scan_en_tree_${level}_$index"]
        set tree_buffer [odb::dbInst_create $block [expr {$level ? $branch_buffer : $leaf_buffer}] "scan_en_buffer_${level}_$index"]
        set x 0
        set y 0
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $branch
            lassign [location [$iterm getInst]] load_x load_y
            incr x $load_x
            incr y $load_y
        }
        [$tree_buffer findITerm X] connect $branch
        [$tree_buffer findITerm A] connect $enable_net
        $tree_buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $tree_buffer setPlacementStatus PLACED
        lappend loads [$tree_buffer findITerm A]
        incr index
    }
    puts "SCAN scan_en tree level $level: [llength $loads] buffers"
}

# The root buffer stands at the port and drives the top level
set root [odb::dbInst_create $block $branch_buffer scan_en_buffer_root]
set root_net [odb::dbNet_create $block scan_en_tree_root]
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root_net
}
[$root findITerm X] connect $root_net
[$root findITerm A] connect $enable_net
set box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
$root setLocation [$box xMin] [$box yMax]
$root setPlacementStatus PLACED

set core_lengths [lmap flops [lrange $chains 0 [expr {$core_chains - 1}]] {llength $flops}]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
if {$longest > 1.1 * $shortest} {
    error "core chains of $shortest to $longest flops differ by more than 10%"
}

require_constrained

write_db $build/scan_stitch.odb
write_def $build/scan_stitch.def
write_verilog $build/scan_stitch.v
