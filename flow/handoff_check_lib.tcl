# Terrapin-LAR timing model check

set top $::env(TOP)
set failures 0

proc fail {message} {
    global failures
    puts "handoff: Liberty: $message"
    incr failures
}

# Read each corner's model into a corner of its own
set corners {}
set libraries {}
foreach entry $::env(HANDOFF_LIBS) {
    lassign [split $entry :] corner file
    lappend corners $corner
    lappend libraries $file
}
define_corners {*}$corners
foreach corner $corners file $libraries {
    read_liberty -corner $corner $file
    set library ${top}_$corner
    if {[get_libs -quiet $library] eq "" || [get_lib_cells -quiet $library/$top] eq ""} {
        error "handoff: Liberty: $file holds no cell $library/$top"
    }
    set pins [get_lib_pins $library/$top/*]
    puts "handoff: Liberty: $corner has [llength $pins] pins"

    # Check the clock pins
    foreach clock {core_clk rxa_clk rxb_clk ring_clk} {
        set pin [get_lib_pins -quiet $library/$top/$clock]
        if {$pin eq "" || ![get_property $pin is_register_clock]} {
            fail "$corner: $clock is no register clock"
        }
    }
}

# Link a probe around the block
# It connects the single-bit ports of each clock domain, so that the model's arcs between them
# can be looked up on its pins.
set probe_ports {core_clk rxa_clk rxb_clk ring_clk rxa_valid rxb_valid ring_in_valid
    txa_valid txb_valid txa_clk txb_clk ring_out_valid}
file mkdir $::env(HANDOFF_WORK)
set probe_file $::env(HANDOFF_WORK)/probe.v
set probe [open $probe_file w]
puts $probe "module handoff_probe ([join $probe_ports {, }]);"
puts $probe "  input [join [lrange $probe_ports 0 6] {, }];"
puts $probe "  output [join [lrange $probe_ports 7 end] {, }];"
puts $probe "  $top block ([join [lmap port $probe_ports {string cat .$port ($port)}] {, }]);"
puts $probe "endmodule"
close $probe
read_verilog $probe_file
link_design handoff_probe

# Check a few port arcs and their delays at every corner
# Clock-to-output must shrink from the slow corner to the fast one. A model written with several
# corners loaded gets the slow corner's value at all of them.
set arcs {
    core_clk txa_valid {Reg Clk to Q}
    core_clk txb_valid {Reg Clk to Q}
    core_clk txa_clk combinational
    core_clk txb_clk combinational
    rxa_clk rxa_valid setup
    rxa_clk rxa_valid hold
    rxb_clk rxb_valid setup
    ring_clk ring_in_valid setup
    ring_clk ring_out_valid {Reg Clk to Q}
}
foreach {from to role} $arcs {
    set delays {}
    foreach edge [get_timing_edges -from [get_pins block/$from] -to [get_pins block/$to]] {
        if {[$edge role] ne $role} {
            continue
        }
        foreach arc [$edge timing_arcs] {
            lappend delays [$edge arc_delays $arc]
        }
    }
    if {![llength $delays]} {
        fail "no $role arc from $from to $to"
        continue
    }

    # Take the latest value of each corner, two analysis points a corner
    set line "handoff: Liberty: $from -> $to $role:"
    set latest {}
    foreach corner $corners {
        set index [expr {2 * [lsearch $corners $corner] + 1}]
        set value [tcl::mathfunc::max {*}[lmap values $delays {lindex $values $index}]]
        lappend latest $value
        append line [format " %s %.1f ps" $corner [expr {$value * 1e12}]]
    }
    puts $line
    if {$role eq "Reg Clk to Q"} {
        foreach value $latest {
            if {$value <= 0} {
                fail "$from -> $to has no clock-to-output delay at some corner"
            }
        }
        foreach slower [lrange $latest 0 end-1] faster [lrange $latest 1 end] {
            if {$faster >= $slower} {
                fail "$from -> $to does not shrink from corner to corner ($latest)"
            }
        }
    }
}

if {$failures} {
    error "handoff: Liberty: $failures failures"
}
puts "handoff: Liberty passed"
