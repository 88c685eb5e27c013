# Terrapin-LAR placement

source flow/settings.tcl
set out_dir $flow_dir/place
file mkdir $out_dir

# Read the floorplan
read_stage floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Swap in the scan flops
source flow/scan_swap.tcl

# Buffer the ports
buffer_ports

# Fix the TX drivers at their pins
# Each TX pin's driver chain (flop, inverter and port buffer, or the clock_forward cell and its
# port buffer) gets one cell size and fixed sites on the rows next to its pin, so that every bit
# of a lane sees the same cells and about the same wire into the pin. The placer then builds the
# rest of the framer around them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set tx_flop_master SDFHx1_ASAP7_75t_R
set tx_inverter_master INVx2_ASAP7_75t_R
set tx_buffer_master BUFx4_ASAP7_75t_R
set tx_gap 0.054

# Return the instance that drives a net, or NULL
proc tx_driver {net} {
    if {$net eq "NULL"} {
        return "NULL"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

# Walk back from a port to its launching flop or clock_forward cell
# The walk passes cells with one input, so it stops at a flop (which has a clock pin) or at a
# gate that joins several signals.
proc tx_chain {port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set chain {}
    for {set depth 0} {$depth < 4} {incr depth} {
        set inst [tx_driver $net]
        if {$inst eq "NULL"} {
            break
        }
        lappend chain $inst
        if {[$inst findITerm CLK] ne "NULL"} {
            break
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            break
        }
        set net [[lindex $inputs 0] getNet]
        if {[llength [$net getBTerms]]} {
            break
        }
    }
    return $chain
}

# Find the row that holds a height, and the occupied spans of each row
set tx_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend tx_rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc tx_row_at {x y} {
    foreach entry $::tx_rows {
        lassign $entry row x0 y0 x1 y1
        if {$y >= $y0 && $y < $y1 && $x >= $x0 && $x < $x1} {
            return $entry
        }
    }
    return ""
}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
        continue
    }
    set box [$inst getBBox]
    lappend tx_taken([$box yMin]) [list [$box xMin] [$box xMax]]
}

# Put a cell on the first free sites of a row at or east of x, and leave it FIRM
# Returns the east end of the cell.
proc tx_put {inst entry x} {
    lassign $entry row x0 y0 x1 y1
    set site_width [[$row getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set x [expr {$x0 + $site_width * int(round(double($x - $x0) / $site_width))}]
    for {set tries 0} {$tries < 2000} {incr tries} {
        set free [expr {$x >= $x0 && $x + $width <= $x1}]
        if {$free && [info exists ::tx_taken($y0)]} {
            foreach span $::tx_taken($y0) {
                lassign $span left right
                if {$x < $right && $x + $width > $left} {
                    set free 0
                    break
                }
            }
        }
        if {$free} {
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y0
            $inst setPlacementStatus FIRM
            lappend ::tx_taken($y0) [list $x [expr {$x + $width}]]
            return [expr {$x + $width}]
        }
        set x [expr {$x + $site_width}]
    }
    error "tx place: no room for [$inst getName] in row [$row getName]"
}

# Set the cells of one bit to their common sizes
# The valid bit leaves the lane reset synchronizer's DFFASRHQNx1, which reaches QN about 5 ps
# after the SDFHx1 of the other bits at SS, so its inverter and port buffer are the LVT cells of
# the same size, which make most of that up.
proc tx_size {chain} {
    set vt R
    foreach inst $chain {
        if {[regexp {^DFFASR} [[$inst getMaster] getName]]} {
            set vt L
        }
    }
    foreach inst $chain {
        set name [[$inst getMaster] getName]
        if {[regexp {^SDFH} $name]} {
            $inst swapMaster [$::db findMaster $::tx_flop_master]
        } elseif {[regexp {^INV} $name]} {
            $inst swapMaster [$::db findMaster [regsub {_R$} $::tx_inverter_master _$vt]]
        } elseif {[regexp {^BUF} $name]} {
            $inst swapMaster [$::db findMaster [regsub {_R$} $::tx_buffer_master _$vt]]
        }
    }
}

# Lay out each lane
# Port A's pins face south on the notch edge, 0.24 um apart along the rows. Its port buffers
# stand in the two rows next to the core edge, each under its pin, the inverters in the third row
# and the flops in the six rows above, so every bit's wire into its pin is about as long as the
# next. Port B's pins face west, nearly a row apart, so each bit takes the row at its pin,
# running east from the core edge.
set die_box [$block getDieArea]
set half [expr {([$die_box xMin] + [$die_box xMax]) / 2}]
set arm_edge [expr {$half + [[$block getCoreArea] yMin]}]
set tx_cells {}
set tx_chains {}
foreach lane {txa txb} {
    set ports {}
    for {set bit 0} {$bit < 64} {incr bit} {
        lappend ports "${lane}_data\[$bit\]"
    }
    lappend ports "${lane}_ctl\[0\]" "${lane}_ctl\[1\]" "${lane}_ctl\[2\]" ${lane}_valid ${lane}_clk
    set placed_pins {}
    foreach port $ports {
        set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
        lappend placed_pins [list $port [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
            [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    }
    set chains 0
    if {$lane eq "txa"} {
        set row_height [[[lindex $tx_rows 0 0] getBBox] dy]
        set index 0
        foreach pin [lsort -integer -index 1 $placed_pins] {
            lassign $pin port pin_x pin_y
            set chain [tx_chain $port]
            tx_size $chain
            set levels [list [expr {$index % 2}] 2 [expr {3 + $index % 6}]]
            foreach inst $chain level $levels {
                if {$inst eq ""} {
                    continue
                }
                set y [expr {$arm_edge + $row_height / 2 + $level * $row_height}]
                set x [expr {$pin_x - [[$inst getMaster] getWidth] / 2}]
                tx_put $inst [tx_row_at $x $y] $x
            }
            set tx_cells [concat $tx_cells $chain]
            lappend tx_chains $chain
            incr chains
            incr index
        }
    } else {
        foreach pin [lsort -integer -index 2 $placed_pins] {
            lassign $pin port pin_x pin_y
            set chain [tx_chain $port]
            tx_size $chain
            set x $arm_edge
            set entry [tx_row_at $x $pin_y]
            if {$entry eq ""} {
                error "tx place: no row beside $port"
            }
            foreach inst $chain {
                set x [tx_put $inst $entry $x]
                set x [expr {$x + int($tx_gap * $dbu)}]
            }
            set tx_cells [concat $tx_cells $chain]
            lappend tx_chains $chain
            incr chains
        }
    }
    puts "tx place: $lane, $chains pins, [llength $tx_cells] cells fixed so far"
}

# Give each TX flop the same load
# A TX flop's output and its pin inverter also feed the framer, and placement repair would buffer
# those loads on some bits and not on others. Each flop therefore drives only its pin's inverter
# and one buffer, which also takes the next scan input, and the inverter drives only the port
# buffer. The other loads move behind that buffer, through a copy of the inverter where they took
# the inverted value, and the nets from the flop to the pin are kept as they are.
proc tx_move_loads {net keep master name {always 0}} {
    set block [ord::get_db_block]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $keep} {
            lappend loads $iterm
        }
    }
    if {![llength $loads] && !$always} {
        return ""
    }
    set driver [tx_driver $net]
    set box [$driver getBBox]
    set cell [odb::dbInst_create $block [$::db findMaster $master] $name]
    $cell setLocation [$box xMax] [$box yMin]
    $cell setPlacementStatus PLACED
    set moved [odb::dbNet_create $block ${name}_net]
    [$cell findITerm Y] connect $moved
    foreach iterm $loads {
        connect_pin $iterm $moved
    }
    return $cell
}
set isolated 0
foreach chain $tx_chains {
    set flop [lindex $chain end]
    if {[$flop findITerm CLK] eq "NULL" || [llength $chain] < 3} {
        continue
    }
    set output_net [[$flop findITerm QN] getNet]
    set inverter [lindex $chain end-1]
    set buffer [tx_move_loads $output_net [$inverter findITerm A] BUFx2_ASAP7_75t_R tx_load_buffer_$isolated 1]
    [$buffer findITerm A] connect $output_net
    set inverted_net [[$inverter findITerm Y] getNet]
    set copy [tx_move_loads $inverted_net [[lindex $chain end-2] findITerm A] INVx2_ASAP7_75t_R tx_load_inverter_$isolated]
    if {$copy ne ""} {
        [$copy findITerm A] connect [[$buffer findITerm Y] getNet]
    }
    foreach inst [lrange $chain 0 end-1] {
        [[$inst findITerm A] getNet] setDoNotTouch 1
    }
    incr isolated
}
puts "place: $isolated TX flops drive only their pin's inverter and one load buffer"

# Keep the TX cells as placed and sized
foreach inst $tx_cells {
    $inst setDoNotTouch 1
}
foreach chain $tx_chains {
    [[[lindex $chain 0] findITerm Y] getNet] setDoNotTouch 1
}

# Place globally
# Timing-driven placement weights nets by slack and resizes twice on the way, and the routability
# pass swells cells where the two crossbars crowd the arms.
global_placement -timing_driven -routability_driven -density $place_density
write_db $out_dir/global.odb
puts "place: saved $out_dir/global.odb"

# Stitch the scan chains by location
source flow/scan_stitch.tcl

# Repair slew, capacitance and fanout, then setup
# The TX window cannot be met before the forwarded clock has its tree, so its misses stay until
# the clock tree stage.
estimate_parasitics -placement
repair_design
repair_timing -setup

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Check supplies and constraints
# A stage must not pass with a supply pin off the grid or an endpoint that no constraint reaches.
# The forwarded clock pins are sources of their generated clocks and are left out.
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -verbose }
set loose {}
foreach line [split $unconstrained "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning*" $name] || $name in {txa_clk txb_clk}} continue
    lappend loose $name
}
if {[llength $loose]} {
    error "place: [llength $loose] unconstrained endpoints, such as [lrange $loose 0 4]"
}

# Save the placement
write_db $out_dir/$top.odb
write_def $out_dir/$top.def
write_verilog $out_dir/$top.v
puts "place: saved $out_dir/$top.odb"

# Report timing at SS
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 1 -format end > $out_dir/timing_groups.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out_dir/timing_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 1 -format end > $out_dir/hold_groups.rpt
report_design_area > $out_dir/area.rpt

# Sum the register paths apart from the TX window
set register_wns 0.0
set register_tns 0.0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -corner slow] {
    if {[string match tx?_* [get_full_name [$path pin]]]} continue
    set slack [sta::time_sta_ui [$path slack]]
    set register_wns [expr {min($register_wns, $slack)}]
    set register_tns [expr {$register_tns + $slack}]
}
set figures [open $out_dir/timing.txt w]
puts $figures "setup_wns_ps [sta::worst_slack -max]"
puts $figures "setup_tns_ps [sta::total_negative_slack -max]"
puts $figures "setup_wns_without_tx_window_ps $register_wns"
puts $figures "setup_tns_without_tx_window_ps $register_tns"
puts $figures "hold_wns_ps [sta::worst_slack -min]"
close $figures
report_wns
report_tns
report_design_area

# Estimate congestion
# The routes are not kept; the clock tree stage routes from the saved database.
global_route -allow_congestion -congestion_report_file $out_dir/congestion.rpt -verbose
