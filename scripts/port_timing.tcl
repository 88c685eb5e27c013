# Clock and lane arrivals at one corner

set out_dir $::env(CHECK_OUT)
set corner $::env(CHECK_CORNER)
file mkdir $out_dir

# Read the layout and the corner's libraries
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(MACRO_LEF)
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)

# Read the constraints with ideal clocks, then propagate them
# The port budgets' reference pins do not bear on arrivals, and finding them from the built tree
# takes a full timing update of its own.
set ::clock_tree_built 0
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Annotate parasitics
if {$::env(CHECK_SPEF) eq "estimate"} {
    source $::env(PLATFORM)/setRC.tcl
    estimate_parasitics -placement
    puts "port timing: parasitics estimated from placement"
} else {
    read_spef $::env(CHECK_SPEF)
}

# Measure the tree as built, without the OCV derates that the slack checks carry
unset_timing_derate

# Read the early and late rise and fall arrivals at a pin
# Every register here takes the rising edge and no clock path inverts, so a rise at a clock pin
# comes from the rising source edge. An inverting tree would show as half a period of insertion.
proc edge_arrivals {pin} {
    set arrivals {}
    foreach property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} {
        set value [get_property $pin $property]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            set value -
        }
        lappend arrivals $value
    }
    return $arrivals
}

# Clock sinks
# Every register clock pin of each clock, macros included and clock gates left out, with the
# arrival of the rising source edge as a rise at the pin.
set sinks [open $out_dir/sinks.tsv w]
puts $sinks "clock\tpin\tcell\tearly_ps\tlate_ps"
foreach clock {core_clk rxa_clk rxb_clk ring_clk} {
    set count 0
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $cell]} {
            continue
        }
        set arrivals [edge_arrivals $pin]
        if {[lindex $arrivals 0] eq "-" || [lindex $arrivals 1] eq "-"} {
            error "port timing: no rising arrival of $clock at [get_full_name $pin]"
        }
        puts $sinks "$clock\t[get_full_name $pin]\t$cell\t[lindex $arrivals 0]\t[lindex $arrivals 1]"
        incr count
    }
    puts "port timing: $clock has $count sinks"
}

# List the register clock pins that no clock reaches
set clocked {}
foreach pin [all_registers -clock_pins -clock [all_clocks]] {
    dict set clocked [get_full_name $pin] 1
}
set unclocked 0
foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell] || [dict exists $clocked [get_full_name $pin]]} {
        continue
    }
    puts $sinks "-\t[get_full_name $pin]\t$cell\t-\t-"
    incr unclocked
}
puts "port timing: $unclocked register clock pins without a clock"
close $sinks

# Find the cell inputs that a port reaches through buffers and inverters
proc port_loads {port} {
    set loads {}
    # The port's own net carries its name, since the timer takes no port as an object here
    set nets [get_nets [get_full_name $port]]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach pin [get_pins -of_objects $net -filter "direction == input"] {
                set cell_inst [get_cells -of_objects $pin]
                if {[regexp {^(BUF|INV|HB)} [get_property $cell_inst ref_name]]} {
                    lappend next [get_nets -of_objects [get_pins -of_objects $cell_inst -filter "direction == output"]]
                } else {
                    lappend loads $pin
                }
            }
        }
        set nets $next
    }
    return $loads
}

# RX capture
# Each lane input is timed from the pin itself, so its arrival at the capture flop is its own delay.
set capture [open $out_dir/rx_capture.tsv w]
puts $capture "lane\tport\tpin\tcell\tdata_rise_early\tdata_rise_late\tdata_fall_early\tdata_fall_late\tclock_early\tclock_late"
foreach lane {rxa rxb} {
    set ports [get_ports [list ${lane}_data[*] ${lane}_ctl[*] ${lane}_valid]]
    set_input_delay 0 -clock ${lane}_clk $ports
    foreach port $ports {
        set endpoints [port_loads $port]
        if {[llength $endpoints] != 1} {
            puts $capture "$lane\t[get_full_name $port]\t-\t[llength $endpoints] endpoints\t-\t-\t-\t-\t-\t-"
            continue
        }
        set pin [lindex $endpoints 0]
        set cell_inst [get_cells -of_objects $pin]
        set clock_pin [get_pins [get_full_name $cell_inst]/CLK]
        set data [edge_arrivals $pin]
        set clock [edge_arrivals $clock_pin]
        puts $capture "$lane\t[get_full_name $port]\t[get_full_name $pin]\t[get_property $cell_inst ref_name]\t[join $data \t]\t[join [lrange $clock 0 1] \t]"
    }
}
close $capture

# Read the load on an output port in fF
proc port_load {port} {
    return [format %.3f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]
}

# TX outputs against the forwarded clock at its pin
# Arrivals are properties of pins, so each port is read through its own pin.
set launch [open $out_dir/tx_launch.tsv w]
puts $launch "lane\tport\trise_early\trise_late\tfall_early\tfall_late\tclock_early\tclock_late\tload_ff\tclock_load_ff"
foreach lane {txa txb} {
    set clock_port [get_ports ${lane}_clk]
    set clock [edge_arrivals [sta::get_port_pin $clock_port]]
    if {[lindex $clock 0] eq "-" || [lindex $clock 1] eq "-"} {
        error "port timing: no rising arrival of core_clk at ${lane}_clk"
    }
    set clock_load [port_load $clock_port]
    foreach port [get_ports [list ${lane}_data[*] ${lane}_ctl[*] ${lane}_valid]] {
        set data [edge_arrivals [sta::get_port_pin $port]]
        puts $launch "$lane\t[get_full_name $port]\t[join $data \t]\t[join [lrange $clock 0 1] \t]\t[port_load $port]\t$clock_load"
    }
}
close $launch
puts "port timing: $corner done"
