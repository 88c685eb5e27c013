# Terrapin-LAR plain SDC of one mode and corner

set top $::env(TOP)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)

# Read this corner's Liberty, the netlist and its parasitics
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $out_dir/$top.v
link_design $top
read_spef $out_dir/$top.spef
puts "handoff: read the netlist and parasitics for $mode at $corner"

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Write the constraints as the timer holds them
set raw $work_dir/sdc_${mode}_$corner.raw
write_sdc -no_timestamp -digits 6 $raw

# Return the early and late arrival of a reference pin's rising clock edge
proc reference_arrival {pin} {
    global arrival
    if {![info exists arrival($pin)]} {
        with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
        if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
            error "handoff: no rising clock arrival at $pin"
        }
        set arrival($pin) [list $early $late]
        puts "handoff: reference pin $pin of $clock, early $early, late $late"
    }
    return $arrival($pin)
}

# Resolve every reference pin into a plain delay
# The timer reads a -max delay from the pin's late clock arrival and a -min delay from its early
# one. An output path also gets the reconvergence credit of the whole clock path to that pin,
# which moves its early arrival to the late one and back, so the same rule holds for outputs.
set source [open $raw]
set plain [open $out_dir/${top}_${mode}_$corner.sdc w]
puts $plain "# $top [expr {$mode eq "func" ? "functional" : "scan shift"}] mode at $corner, plain SDC (ps, fF)"
puts $plain "# Written from the routed layout. Port delays that the source constraints count from a"
puts $plain "# register's clock arrival are resolved to plain values for this corner."
set resolved 0
foreach line [split [read $source] \n] {
    if {[string match "# generated-by*" $line] || [string match "# libraries*" $line]} {
        continue
    }
    set pattern {^(set_input_delay|set_output_delay) (-?[0-9.]+) (.*) -(min|max) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
    if {[regexp $pattern $line -> command value options side more pin ports]} {
        lassign [reference_arrival $pin] early late
        set arrival_time [expr {$side eq "max" ? $late : $early}]
        if {$command eq "set_input_delay"} {
            set value [expr {$value + $arrival_time}]
        } else {
            set value [expr {$value - $arrival_time}]
        }
        set line [format "%s %.6f %s -%s %s%s" $command $value $options $side $more $ports]
        incr resolved
    } elseif {[string match "*-reference_pin*" $line]} {
        error "handoff: cannot resolve the reference pin in: $line"
    }
    puts $plain $line
}
close $source
close $plain
puts "handoff: resolved $resolved port delays, wrote $out_dir/${top}_${mode}_$corner.sdc"

# Record the worst slack of every clock and port group
source flow/handoff_slack.tcl
set figures [open $work_dir/sdc_${mode}_$corner.slack w]
dict for {key slack} [group_slacks] {
    puts $figures "$key $slack"
}
close $figures
puts "handoff: wrote $work_dir/sdc_${mode}_$corner.slack"
