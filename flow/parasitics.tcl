# VIA RESISTANCE
# The platform's RC script sets every via to a tenth of the technology LEF's resistance (2 ohm a cut
# against 20 on Via1 to Via4), and the database keeps that value. Sign-off extracts with the LEF's,
# so an extraction that is to agree with it puts the LEF's values back first.
proc use_lef_via_resistance {lef} {
    set tech [ord::get_db_tech]
    set layer ""
    set cut 0
    set restored {}
    set file [open $lef]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            set db_layer [$tech findLayer $layer]
            if {$db_layer eq "NULL"} {
                error "via layer $layer of $lef is not in the database"
            }
            $db_layer setResistance $ohms
            lappend restored "$layer $ohms"
        } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
            set layer ""
            set cut 0
        }
    }
    close $file
    if {![llength $restored]} {
        error "no via resistance read from $lef"
    }
    puts "VIA RESISTANCE from the technology LEF: [join $restored {, }] ohm"
}

# CORNER COPIES
# Sign-off scales the extracted capacitance by 1.12 at the slow corner and by 0.88 at the fast one.
set corner_capacitance_scales {slow 1.12 fast 0.88}

# Writes a copy of an extraction for one corner into a folder, and returns its name
proc write_corner_copy {spef corner folder} {
    global corner_capacitance_scales
    if {![dict exists $corner_capacitance_scales $corner]} {
        error "no capacitance scale for corner $corner"
    }
    set file [open $spef]
    set text [read $file]
    close $file
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $corner_capacitance_scales $corner] PF" scaled]} {
        error "$spef has no capacitance unit of 1 PF"
    }
    file mkdir $folder
    set copy [file join $folder "[file rootname [file tail $spef]]_$corner.spef"]
    set file [open $copy w]
    puts -nonewline $file $scaled
    close $file
    return $copy
}

# Writes a copy for each corner beside the extraction, and returns each corner with its file
proc write_corner_copies {spef} {
    set copies [dict create]
    foreach corner {slow fast} {
        dict set copies $corner [write_corner_copy $spef $corner [file dirname $spef]]
    }
    return $copies
}
