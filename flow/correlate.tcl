# Flow slack at sign-off's endpoints

source flow/settings.tcl
source flow/modes.tcl

# Read the routed database and the ECO's extraction
set ::clock_tree_built 1
read_db $::env(CORRELATE_DB)
read_sdc constraints/func.sdc
source $platform/setRC.tcl
read_modes
read_spef $::env(CORRELATE_SPEF)
reread_modes

# Report the worst slack into each listed endpoint
# Each line of the list holds a scene, max or min, and a pin or port name.
set endpoints [open $::env(CORRELATE_LIST)]
set out [open $::env(CORRELATE_OUT) w]
while {[gets $endpoints line] >= 0} {
    lassign [split $line "\t"] scene delay name
    set target [get_ports -quiet $name]
    if {[llength $target] == 0} {
        set target [get_pins -quiet $name]
    }
    if {[llength $target] == 0} {
        error "correlate: no port or pin $name"
    }
    set path [lindex [find_timing_paths -to $target -path_delay $delay -scenes $scene -group_path_count 1] 0]
    if {$path eq ""} {
        error "correlate: no $delay path to $name in $scene"
    }
    puts $out [format "%s\t%s\t%s\t%.2f" $scene $delay $name [get_property $path slack]]
}
close $endpoints
close $out
puts "correlate: wrote $::env(CORRELATE_OUT)"
