# Clock arrival and slew at chosen register clock pins of a routed layout, and the worst clock slew
# over every register clock pin, at one corner
#
# CHECK_DEF, CHECK_SPEF and PLATFORM as for the other checks; CLOCK_PINS_CORNER is SS or TT,
# CLOCK_PINS_LIBS that corner's Liberty files (the hand-off's lists), and CLOCK_PINS the pin patterns
# to list. Prints one line for each listed pin and one for the worst pin, and stops with an error if no pin matches.
# This is a report for reading, next to the sign-off command's clock checks, not a check of its own.

set corner $::env(CLOCK_PINS_CORNER)
if {$corner ni {SS TT}} {
    error "clock_pins: CLOCK_PINS_CORNER must be SS or TT, not $corner"
}
foreach lib $::env(CLOCK_PINS_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]

set pins [get_pins -quiet $::env(CLOCK_PINS)]
if {![llength $pins]} {
    error "clock_pins: no pin matches $::env(CLOCK_PINS)"
}
foreach pin $pins {
    puts [format "clock_pins %s %s arrival %.1f ps slew %.1f ps on %s" $corner [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise] [get_full_name [get_nets -of_objects $pin]]]
}
set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "clock_pins %s worst register clock slew %.1f ps at %s" $corner $worst $worst_pin]
