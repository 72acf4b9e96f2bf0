source flow/settings.tcl
source flow/libraries.tcl
read_db $build/macros.odb

set block [ord::get_db_block]

# FROZEN PIN PLACES
# Every signal pin stays where release 1.2 put it, so that each abstract replaces the one before. The
# places were laid out by the rules of the plan (candidate bus at matching heights on alternating layers,
# north pins in the centre third, segments east, the rest south) and are read back from that release.
set places [open flow/pin_places.csv]
set placed 0
while {[gets $places line] >= 0} {
    if {[string match "#*" $line] || [string match "pin,*" $line]} {
        continue
    }
    lassign [split $line ,] name layer x y width height
    if {[$block findBTerm $name] eq "NULL"} {
        error "frozen pin $name is no port of the netlist"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr placed
}
close $places
puts "PINS $placed signal pins at their frozen places"

foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0 && [$bterm getSigType] ni {POWER GROUND}} {
        error "port [$bterm getName] has no pin"
    }
}

write_db $build/pins.odb
write_def $build/pins.def
