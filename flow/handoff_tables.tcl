# Terrapin-LAR timing model tables

set top $::env(TOP)
set source_layout $::env(HANDOFF_SOURCE)

# Read each corner's model into a corner of its own
set corners {}
set files {}
foreach entry $::env(HANDOFF_LIBS) {
    lassign [split $entry :] corner file
    lappend corners $corner
    lappend files $file
}
define_corners {*}$corners
foreach corner $corners file $files {
    read_liberty -corner $corner $file
    if {[get_lib_cells -quiet ${top}_$corner/$top] eq ""} {
        error "handoff: tables: $file holds no cell ${top}_$corner/$top"
    }
}

# Link a probe that brings every port of the block out
set first ${top}_[lindex $corners 0]
foreach pin [get_lib_pins $first/$top/*] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {[regexp {^(\w+)\[([0-9]+)\]$} $name -> base bit]} {
        set width($base) [expr {max([info exists width($base)] ? $width($base) : 0, $bit + 1)}]
        set port_direction($base) $direction
    } elseif {[regexp {^\w+$} $name]} {
        set port_direction($name) $direction
    }
}
set ports [lsort [array names port_direction]]
set probe_file $::env(HANDOFF_WORK)/tables_probe.v
set probe [open $probe_file w]
puts $probe "module handoff_tables_probe ([join $ports {, }]);"
foreach port $ports {
    set range [expr {[info exists width($port)] ? "\[[expr {$width($port) - 1}]:0\] " : ""}]
    puts $probe "  $port_direction($port) $range$port;"
}
puts $probe "  $top block ([join [lmap port $ports {string cat .$port ($port)}] {, }]);"
puts $probe "endmodule"
close $probe
read_verilog $probe_file
link_design handoff_tables_probe
set_load 5 [all_outputs]

# Return the least and greatest early and late value of the arcs of a role, per corner
# The model gives each arc twice, its early times in the group with an SDF condition, and the
# timer reads the two groups as two edges with the same value at both analysis points. Where a
# pin has two edges of the role, the lower one is taken as early and the higher as late. With
# to_edge, only arcs that end in that edge count.
proc arc_values {clock pins roles {to_edge ""}} {
    global corners
    foreach corner $corners {
        set early($corner) {}
        set late($corner) {}
    }
    foreach pin $pins {
        set groups {}
        foreach edge [get_timing_edges -from [get_pins block/$clock] -to [get_pins block/$pin]] {
            if {[$edge role] ni $roles} {
                continue
            }
            set arcs {}
            foreach arc [$edge timing_arcs] {
                if {$to_edge eq "" || [$arc to_edge_name] eq $to_edge} {
                    lappend arcs [lmap value [$edge arc_delays $arc] {expr {$value * 1e12}}]
                }
            }
            if {[llength $arcs]} {
                lappend groups [list [lindex $arcs 0 1] $arcs]
            }
        }
        set groups [lsort -real -index 0 $groups]
        foreach side {early late} group [list [lindex $groups 0] [lindex $groups end]] {
            foreach values [lindex $group 1] {
                foreach corner $corners index [lsearch -all $corners *] {
                    lappend ${side}($corner) [lindex $values [expr {2 * $index + 1}]]
                }
            }
        }
    }
    set result {}
    foreach corner $corners {
        if {![llength $late($corner)]} {
            error "handoff: tables: no [join $roles { or }] arc from $clock to [lindex $pins 0] at $corner"
        }
        dict set result $corner [list \
            [tcl::mathfunc::min {*}$early($corner)] [tcl::mathfunc::max {*}$early($corner)] \
            [tcl::mathfunc::min {*}$late($corner)] [tcl::mathfunc::max {*}$late($corner)]]
    }
    return $result
}

# Return the range of one analysis point, or from the least early to the greatest late value
proc pick {values side} {
    set picked {}
    dict for {corner range} $values {
        lassign $range early_min early_max late_min late_max
        switch $side {
            early {dict set picked $corner [list $early_min $early_max]}
            late {dict set picked $corner [list $late_min $late_max]}
            both {dict set picked $corner [list $early_min $late_max]}
        }
    }
    return $picked
}

# Return the block pins of ports by pattern
proc block_pins {patterns} {
    set names {}
    foreach pin [get_pins -quiet [lmap pattern $patterns {string cat block/ $pattern}]] {
        lappend names [string range [get_full_name $pin] 6 end]
    }
    if {![llength $names]} {
        error "handoff: tables: no pin matches $patterns"
    }
    return $names
}

# Format a table row of ranges
proc range_row {label ranges} {
    global corners
    set cells [list $label]
    foreach corner $corners {
        lassign [dict get $ranges $corner] low high
        lappend cells [format "%.1f to %.1f" $low $high]
    }
    return $cells
}

proc print_table {title header rows} {
    set widths {}
    foreach column [lindex [concat [list $header] $rows] 0] {
        lappend widths 0
    }
    foreach row [concat [list $header] $rows] {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    puts $title
    puts [string repeat ^ [string length $title]]
    puts ""
    puts $rule
    puts [string trimright [join [lmap width $widths cell $header {format %-${width}s $cell}] "  "]]
    puts $rule
    foreach row $rows {
        puts [string trimright [join [lmap width $widths cell $row {format %-${width}s $cell}] "  "]]
    }
    puts $rule
    puts ""
}

set header [concat {Arc} [lmap corner $corners {string cat "$corner (ps)"}]]
puts ".. Generated by flow/handoff_tables.tcl (make handoff-tables) from the timing models of $source_layout."
puts ""

# Tabulate the RX lanes: setup and hold at the lane pins against their lane clocks
# Setup is taken from the late group and hold from the early one.
set rows {}
foreach lane {a b} {
    set pins [block_pins [list rx${lane}_data* rx${lane}_ctl* rx${lane}_valid]]
    lappend rows [range_row "rx${lane} setup to rx${lane}_clk" [pick [arc_values rx${lane}_clk $pins setup] late]]
    lappend rows [range_row "rx${lane} hold from rx${lane}_clk" [pick [arc_values rx${lane}_clk $pins hold] early]]
}
print_table "RX lanes" $header $rows

# Tabulate the TX lanes: clock to output, the forwarded clock, and the window between them
# The window takes each analysis point's outputs against the same point's rising forwarded clock.
set rows {}
foreach lane {a b} {
    set data [arc_values core_clk [block_pins [list tx${lane}_data* tx${lane}_ctl* tx${lane}_valid]] {{Reg Clk to Q}}]
    set clock [arc_values core_clk [list tx${lane}_clk] combinational rise]
    set window {}
    foreach corner $corners {
        lassign [dict get $data $corner] early_min early_max late_min late_max
        lassign [dict get $clock $corner] clock_early - clock_late
        dict set window $corner [list [expr {min($early_min - $clock_early, $late_min - $clock_late)}] \
            [expr {max($early_max - $clock_early, $late_max - $clock_late)}]]
    }
    lappend rows [range_row "core_clk to tx${lane} signals" [pick $data both]]
    lappend rows [range_row "core_clk to tx${lane}_clk rising" [pick $clock both]]
    lappend rows [range_row "tx${lane} signals from tx${lane}_clk" $window]
}
print_table "TX lanes" $header $rows

# Tabulate the engine and result ports against core_clk
set rows {}
set engine_outputs {eng_valid* eng_key* eng_profile* eng_tag*}
set result_inputs {res_valid* res_data* res_tag*}
lappend rows [range_row "eng_ready setup" [pick [arc_values core_clk [block_pins {eng_ready*}] setup] late]]
lappend rows [range_row "eng_ready hold" [pick [arc_values core_clk [block_pins {eng_ready*}] hold] early]]
lappend rows [range_row "core_clk to eng_valid, eng_key, eng_profile, eng_tag" \
    [pick [arc_values core_clk [block_pins $engine_outputs] {{Reg Clk to Q}}] both]]
lappend rows [range_row "res_valid, res_data, res_tag setup" [pick [arc_values core_clk [block_pins $result_inputs] setup] late]]
lappend rows [range_row "res_valid, res_data, res_tag hold" [pick [arc_values core_clk [block_pins $result_inputs] hold] early]]
lappend rows [range_row "core_clk to res_ready" [pick [arc_values core_clk [block_pins {res_ready*}] {{Reg Clk to Q}}] both]]
print_table "Engine and result ports" $header $rows
