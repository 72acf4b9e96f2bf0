# SRAM CLOCK TARGETS
# Each SRAM's clock pins run ahead of the mean clock arrival at the registers that drive its inputs,
# by the middle of the specification's 0.3 to 0.4 ns at the slow corner, so that the read path gains
# that time. The pins of a gated SRAM port hang on a copy of their clock gate, which is timed to the
# same target at the SRAM pins. A level may aim elsewhere in the band (sram_lead_level).
set sram_lead [expr {[info exists sram_lead_level] ? $sram_lead_level : 0.36}]
set pad_buffer sg13g2_buf_1
set pad_tolerance 0.02
# Delay of one pad at the slow corner; a port takes or loses a pad where that brings it nearer its target
set pad_step 0.07
set pad_rounds 10
# Sizes that a pad may take on the extracted routes. On release 1.1's routes a buf_1 pad held its SRAM
# pins back by 0.09 to 0.12 ns, more than the 0.1 ns width of the aim, while buf_2 to buf_16 in its
# place changed the lead by +0.01 to -0.09 ns, which sets a lead finer
set pad_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# The aim of the specification, and the band inside its edges where a pad is resized: a resized pad
# moves in legalisation and its nets are routed again, which shifted leads by up to 0.04 ns, so pads
# well inside the aim stay as they are
set sram_aim {0.30 0.40}
set pad_band 0.02

# Rising arrival at a pin at the slow corner, midway between early and late
proc arrival_at {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 6 [get_pins $pin]}
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at $pin"
    }
    expr {($early + $late) / 2}
}

# Mean arrival at the SRAM clock pins that a driver feeds
proc sram_arrival {driver} {
    set output [$driver findITerm GCLK]
    if {$output eq "NULL"} {
        set output [$driver findITerm X]
    }
    set times {}
    foreach iterm [[$output getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend times [arrival_at "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Mean clock arrival at the slow corner of the registers that drive an SRAM's inputs
proc driving_mean {macro} {
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells [$macro getName]]] {
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
            lappend inputs $pin
        }
    }
    set times {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat -trace_arcs enabled] {
        if {[get_property $start is_clock]} {
            lappend times [arrival_at [get_full_name $start]]
        }
    }
    if {![llength $times]} {
        error "no register drives [$macro getName]"
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# SRAM macro that a driver clocks
proc driver_macro {driver} {
    set output [$driver findITerm GCLK]
    if {$output eq "NULL"} {
        set output [$driver findITerm X]
    }
    foreach iterm [[$output getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return [$iterm getInst]
        }
    }
    error "[$driver getName] clocks no SRAM"
}

# Clock input of a driver
proc driver_input {driver} {
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
        set input [$driver findITerm A]
    }
    return $input
}

# Pad that drives a driver's clock input, or NULL
proc last_pad {driver} {
    set pad [[[driver_input $driver] getNet] getFirstOutput]
    if {$pad eq "NULL" || ![string match *_pad* [[$pad getInst] getName]]} {
        return NULL
    }
    return [$pad getInst]
}

# Delay that a driver's last pad adds, from its input to the driver's clock input, or the nominal step
proc pad_gain {driver} {
    global pad_step
    set pad [last_pad $driver]
    if {$pad eq "NULL"} {
        return $pad_step
    }
    set input [driver_input $driver]
    expr {[arrival_at "[$driver getName]/[[$input getMTerm] getName]"] - [arrival_at "[$pad getName]/A"]}
}

# Pads each driver in the targets dictionary, one small buffer a round, while its SRAM pins come more
# than half a pad ahead of its target; a late driver first loses a pad where it has one and that
# brings it nearer. Wires are estimated as the option of estimate_parasitics says; with -extracted the
# extracted wires stay, the short nets of the pads go without, and a pad's step is what the driver's
# last pad adds on those wires.
proc pad_drivers {targets wires} {
    global pad_buffer pad_step pad_rounds

    set unpadded 0
    dict for {driver target} $targets {
        set input [driver_input $driver]
        set pad [[$input getNet] getFirstOutput]
        if {$pad eq "NULL" || ![string match *_pad* [[$pad getInst] getName]]} {
            continue
        }
        set pad [$pad getInst]
        set pad_input [$pad findITerm A]
        set gain [expr {[arrival_at "[$driver getName]/[[$input getMTerm] getName]"] - [arrival_at "[$pad getName]/A"]}]
        if {[sram_arrival $driver] - $target > $gain / 2} {
            set upstream [$pad_input getNet]
            set inner [$input getNet]
            $pad_input disconnect
            $input disconnect
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $inner
            $input connect $upstream
            incr unpadded
        }
    }
    if {$unpadded} {
        puts "SRAM unpad: $unpadded late SRAM ports lost a pad"
    }

    for {set round 1} {$round <= $pad_rounds} {incr round} {
        set padded 0
        dict for {driver target} $targets {
            set step $pad_step
            if {$wires eq "-extracted"} {
                set step [pad_gain $driver]
            }
            if {$target - [sram_arrival $driver] > $step / 2} {
                set input [driver_input $driver]
                lassign [$input getAvgXY] found x y
                set pad_name [string map {"\\\[" _ "\\\]" _} "[$driver getName]_pad"]
                insert_buffer -buffer_cell $pad_buffer -load_pins [get_pins "[$driver getName]/[[$input getMTerm] getName]"] \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $pad_name -net_name $pad_name
                incr padded
            }
        }
        if {!$padded} {
            break
        }
        if {$wires ne "-extracted"} {
            estimate_parasitics $wires
        }
        puts "SRAM pad round $round: $padded SRAM ports padded"
    }
}

# Gives the last pad of each driver whose SRAM pins lie within pad_band of the aim's edges, or beyond
# them, the size in pad_sizes that brings those pins nearest their target, measured on the wires in
# hand; the pad's place and nets stay
proc size_pads {targets} {
    global pad_sizes sram_lead sram_aim pad_band
    lassign $sram_aim low high
    dict for {driver target} $targets {
        set pad [last_pad $driver]
        if {$pad eq "NULL"} {
            continue
        }
        set lead [expr {$target + $sram_lead - [sram_arrival $driver]}]
        if {$lead >= $low + $pad_band && $lead <= $high - $pad_band} {
            continue
        }
        set first [[$pad getMaster] getName]
        set best $first
        set best_error [expr {abs($target - [sram_arrival $driver])}]
        foreach size $pad_sizes {
            replace_cell [$pad getName] $size
            set error [expr {abs($target - [sram_arrival $driver])}]
            if {$error < $best_error - 0.001} {
                set best $size
                set best_error $error
            }
        }
        replace_cell [$pad getName] $best
        if {$best ne $first} {
            puts [format "SRAM pad %s: %s for %s, %.3f ns from its target" [$pad getName] $best $first $best_error]
        }
    }
}

# Gives each driver whose SRAM pins lie outside the aim the sizes of its last pad and of the driver
# itself that bring those pins nearest their target, on the wires in hand. A driver that is a buffer can
# then hold its pins back by less than a pad where its last pad is already the smallest; a port that stays
# ahead of the aim then takes a new pad. A resized cell
# moves in legalisation and its nets are routed again, which took one lead 0.05 ns past what was
# measured, so leads inside the aim stay as they are. Returns the number of cells that changed.
proc trim_leads {targets} {
    global pad_sizes sram_aim
    lassign $sram_aim low high
    set changed 0
    dict for {driver target} $targets {
        set lead [expr {[driving_mean [driver_macro $driver]] - [sram_arrival $driver]}]
        if {$lead >= $low && $lead <= $high} {
            continue
        }
        set cells {}
        set pad [last_pad $driver]
        if {$pad ne "NULL"} {
            lappend cells $pad
        }
        if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            lappend cells $driver
        }
        foreach cell $cells {
            set first [[$cell getMaster] getName]
            set best $first
            set best_error [expr {abs($target - [sram_arrival $driver])}]
            foreach size $pad_sizes {
                replace_cell [$cell getName] $size
                set error [expr {abs($target - [sram_arrival $driver])}]
                if {$error < $best_error - 0.001} {
                    set best $size
                    set best_error $error
                }
            }
            replace_cell [$cell getName] $best
            if {$best ne $first} {
                incr changed
                puts [format "SRAM trim %s: %s for %s, lead %.3f ns, %.3f ns from its target" [$cell getName] $best \
                    $first [expr {[driving_mean [driver_macro $driver]] - [sram_arrival $driver]}] $best_error]
            }
        }

        # A port still ahead of the band takes a pad in front of its driver, of the size that brings it
        # nearest its target
        if {[driving_mean [driver_macro $driver]] - [sram_arrival $driver] <= $high} {
            continue
        }
        set input [driver_input $driver]
        lassign [$input getAvgXY] found x y
        set pad_name [string map {"\\\[" _ "\\\]" _} "[$driver getName]_trim_pad"]
        set pad [get_full_name [insert_buffer -buffer_cell [lindex $pad_sizes 0] \
            -load_pins [get_pins "[$driver getName]/[[$input getMTerm] getName]"] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $pad_name -net_name $pad_name]]
        set best [lindex $pad_sizes 0]
        set best_error [expr {abs($target - [sram_arrival $driver])}]
        foreach size [lrange $pad_sizes 1 end] {
            replace_cell $pad $size
            set error [expr {abs($target - [sram_arrival $driver])}]
            if {$error < $best_error - 0.001} {
                set best $size
                set best_error $error
            }
        }
        replace_cell $pad $best
        incr changed
        puts [format "SRAM trim %s: new %s, lead %.3f ns, %.3f ns from its target" $pad $best \
            [expr {[driving_mean [driver_macro $driver]] - [sram_arrival $driver]}] $best_error]
    }
    return $changed
}
