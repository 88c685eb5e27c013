# Terrapin-LAR clock trees

source flow/settings.tcl
source flow/hooks.tcl
source flow/modes.tcl
set out_dir $flow_dir/cts
file mkdir $out_dir

# Read the placed design
read_stage place

# Estimate clock wires on M5
# The platform's clock wire value (51 ohm/um) is that of the thin layers, where the tree mostly
# runs on M4 to M7.
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc place_cell {master name x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Lift the placement's hold on the TX cells while their clocks are rewired
set held_cells {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held_cells $inst
    }
}

# Find the clock nets
set core_net [[$block findBTerm core_clk] getNet]
set core_pin [lindex [[$block findBTerm core_clk] getBPins] 0]

# Disconnect the SRAM clock pins
# The tree builder would give the macros a tree of their own and clock them well before the
# flops. They are hung on leaves of the register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $core_net} {
        error "cts: [$inst getName] is not clocked by core_clk"
    }
    $pin disconnect
    lappend sram_pins $pin
}
puts "cts: [llength $sram_pins] SRAM clock pins disconnected"

# Find the centroid of the outline
set area 0.0
set sum_x 0.0
set sum_y 0.0
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [llength $points] - 1} {incr index} {
    lassign [lindex $points $index] x0 y0
    lassign [lindex $points [expr {$index + 1}]] x1 y1
    set cross [expr {double($x0) * $y1 - double($x1) * $y0}]
    set area [expr {$area + $cross}]
    set sum_x [expr {$sum_x + ($x0 + $x1) * $cross}]
    set sum_y [expr {$sum_y + ($y0 + $y1) * $cross}]
}
set root_x [expr {$sum_x / (3.0 * $area) / $dbu}]
set root_y [expr {$sum_y / (3.0 * $area) / $dbu}]

# Build the core_clk trunk
# Buffers run east from the pin at its own height, then north or south to the root at the
# centroid. The horizontal leg is meant for M6 and the vertical one for M7. The first buffer
# stands at the pin, so that the port's driver sees no long wire.
set pin_box [$core_pin getBBox]
set pin_x [expr {[$pin_box xMax] / double($dbu) + 2.0}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set trunk_step 110.0
set trunk_master BUFx16f_ASAP7_75t_SL
set stops {}
set east [expr {$root_x - $pin_x}]
set north [expr {$root_y - $pin_y}]
set legs [expr {int(ceil((abs($east) + abs($north)) / $trunk_step))}]
for {set step 0} {$step <= $legs} {incr step} {
    set distance [expr {$step * (abs($east) + abs($north)) / $legs}]
    if {$distance <= abs($east)} {
        lappend stops [list [expr {$pin_x + $distance}] $pin_y]
    } else {
        set rise [expr {$distance - abs($east)}]
        lappend stops [list $root_x [expr {$pin_y + ($north < 0 ? -$rise : $rise)}]]
    }
}

set loads {}
foreach iterm [$core_net getITerms] {
    lappend loads $iterm
}
set trunk_nets [list $core_net]
set trunk_cells {}
set net $core_net
set index 0
foreach stop $stops {
    set buffer [place_cell $trunk_master core_clk_trunk_$index {*}$stop]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block core_clk_trunk_net_$index]
    [$buffer findITerm Y] connect $net
    lappend trunk_cells $buffer
    lappend trunk_nets $net
    incr index
}
set root_net $net
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root_net
}
set trunk_nets [lrange $trunk_nets 0 end-1]
puts [format "cts: core_clk trunk of %d buffers from (%.1f, %.1f) to the root at (%.1f, %.1f)" \
    [llength $trunk_cells] $pin_x $pin_y $root_x $root_y]

# Put each TX lane on one leaf
# A leaf buffer drives the lane's clock_forward cell and every flop that drives the lane's TX pins
# alone, so the forwarded clock and the data leave on the same edge. Flops shared between lanes
# stay on the tree. The clock_forward cell is the first cell back from the TX clock pin whose
# input is on core_clk, behind any port buffer.
set leaf_nets {}
foreach lane {txa txb} {
    set lane_ports [get_ports [list ${lane}_data* ${lane}_ctl* ${lane}_valid]]
    set lane_flops($lane) {}
    foreach cell [get_fanin -to $lane_ports -flat -startpoints_only -only_cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
            lappend lane_flops($lane) $inst
        }
    }
}
foreach lane {txa txb} other {txb txa} {
    set forward "NULL"
    set net [[$block findBTerm ${lane}_clk] getNet]
    for {set depth 0} {$depth < 8 && $forward eq "NULL"} {incr depth} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set input [[$iterm getInst] findITerm A]
            }
        }
        if {[$input getNet] eq $root_net} {
            set forward $input
        }
        set net [$input getNet]
    }
    if {$forward eq "NULL"} {
        error "cts: no forwarded clock buffer found behind ${lane}_clk"
    }
    set members [list [$forward getInst]]
    set shared {}
    foreach inst $lane_flops($lane) {
        if {[lsearch -exact $lane_flops($other) $inst] >= 0} {
            lappend shared [$inst getName]
        } elseif {[[$inst findITerm CLK] getNet] ne $root_net} {
            lappend shared [$inst getName]
        } else {
            lappend members $inst
        }
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set leaf [place_cell BUFx12f_ASAP7_75t_SL ${lane}_leaf_buffer \
        [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    set leaf_net [odb::dbNet_create $block ${lane}_leaf_clk]
    [$leaf findITerm A] connect $root_net
    [$leaf findITerm Y] connect $leaf_net
    $forward disconnect
    $forward connect $leaf_net
    foreach inst [lrange $members 1 end] {
        set clock_pin [$inst findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $leaf_net
    }
    lappend trunk_cells $leaf
    lappend leaf_nets $leaf_net
    set forward_cell($lane) [$forward getInst]
    puts "cts: $lane leaf drives [expr {[llength $members] - 1}] flops and the forwarded clock"
    if {[llength $shared]} {
        puts "cts: $lane pins also driven by [llength $shared] flops off the leaf: [lrange $shared 0 4]"
    }
}

# Keep the trunk and the TX leaves as built
foreach inst $held_cells {
    $inst setDoNotTouch 1
}
foreach inst $trunk_cells {
    set_dont_touch [get_cells [$inst getName]]
}
foreach net [concat $trunk_nets $leaf_nets] {
    set_dont_touch [get_nets [$net getName]]
}

# Give the clock gates the tree's threshold and drive
# The RVT ICGx1 gates from synthesis were the slowest stage of the tree, 34 to 45 ps at SS on a
# 40 ps input slope. The builder padded the ungated branches, the result crossbar's beside the
# root among them, to match the gated ones, and the gates' spread between early and late timing
# put the gated command queue entries earliest. SLVT ICGx2 gates take about 22 ps off the
# insertion and 7 ps off the skew.
set gate_master [$db findMaster ICGx2_ASAP7_75t_SL]
set gate_count 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr gate_count
    }
}
puts "cts: $gate_count clock gates on [$gate_master getName]"

# Build the trees
# The tree builder starts core_clk at the trunk's root, which it may not touch, and balances the
# clock gates' branches against the rest. The RX lanes and the ring get small trees from their
# pins. Clock buffers are SLVT, because the 350 ps insertion leaves no room for slower ones.
set cts_args [list -root_buf BUFx16f_ASAP7_75t_SL -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -sink_clustering_size 30 -sink_clustering_max_diameter 50]
source_hook cts_build
clock_tree_synthesis {*}$cts_args
source_hook cts_built

# Hang the SRAM clock pins on the register tree
# Each macro gets a leaf buffer of its own beside the leaf buffer of the nearest flop that core_clk
# reaches through buffers alone, on the same parent net. The macro then sees the flops' insertion
# and no clock gate, and its large clock pin does not slow the flops' leaf.
proc ungated {net root} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {$net eq $root} {
            return 1
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
set candidates {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [$clock_pin getNet]
    if {$net ne "NULL" && [lsearch -exact $leaf_nets $net] < 0} {
        lappend candidates [list $inst {*}[centre $inst]]
    }
}
set sram_leaves {}
foreach pin $sram_pins {
    set macro [$pin getInst]
    lassign [$pin getAvgXY] found pin_x pin_y
    set pin_x [expr {$pin_x / double($dbu)}]
    set pin_y [expr {$pin_y / double($dbu)}]
    set best ""
    set best_distance 1e9
    foreach candidate $candidates {
        lassign $candidate inst x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance && [ungated [[$inst findITerm CLK] getNet] $root_net]} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no ungated core_clk leaf for [$macro getName]"
    }
    set leaf [[$best findITerm CLK] getNet]
    set parent $leaf
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            set parent [[[$iterm getInst] findITerm A] getNet]
        }
    }
    set buffer [place_cell BUFx12f_ASAP7_75t_SL sram_clock_buffer_[llength $sram_leaves] $pin_x $pin_y]
    set sram_net [odb::dbNet_create $block sram_clock_[llength $sram_leaves]]
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $sram_net
    $pin connect $sram_net
    lappend sram_leaves $buffer
    puts [format "cts: %s clock beside the leaf of %s (%.1f um), on %s" [$macro getName] [$best getName] \
        $best_distance [$parent getName]]
}

# Clock the result inputs a stage early
# The result ports' inputs count from the mean clock arrival with no hold time to spare, and their
# capture registers sit behind the result crossbar's clock gates at the late end of the tree, so
# each input needed two or three delay cells at FF. Each gate takes its clock from the net above
# its leaf buffer instead, which brings its registers about one buffer stage before the mean.
set early_gates 0
foreach inst [$block getInsts] {
    if {![string match {u_backend.u_crossbar.g_input*u_gate.gate_cell} [$inst getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    set leaf_buffer ""
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_buffer [$iterm getInst]
        }
    }
    if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
        error "cts: the clock of [$inst getName] comes from no leaf buffer"
    }
    connect_pin $clock_pin [[$leaf_buffer findITerm A] getNet]
    incr early_gates
}
if {$early_gates != 8} {
    error "cts: expected 8 result input clock gates, found $early_gates"
}
puts "cts: $early_gates result input clock gates moved above their leaf buffers"

# Order the scan chains by leaf
# Hops between flops on two leaves see the leaves' skew, and most of them needed a hold buffer.
source flow/scan_reorder.tcl
detailed_placement

# Time both modes with the built tree
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
reread_modes
report_clock_skew > $out_dir/skew_before_repair.rpt
report_worst_slack -max > $out_dir/slack_before_repair.rpt
report_worst_slack -min >> $out_dir/slack_before_repair.rpt

# Repair setup and hold at both corners
source_hook cts_repair
repair_design
repair_timing -setup -setup_margin 10
repair_hold 0

# Centre the TX data in its window
# The TX flops and the clock_forward cell share a leaf, so the data trails the forwarded clock by
# the flops' clock-to-output time. Buffers after the clock_forward cell delay the forwarded clock
# until the setup and hold slacks of the lane's data pins are about equal.
proc tx_slack {lane delay} {
    set ports [get_ports [list ${lane}_data* ${lane}_ctl*]]
    set path [lindex [find_timing_paths -to $ports -path_delay $delay -scenes {slow fast} -group_path_count 1] 0]
    return [get_property $path slack]
}
foreach lane {txa txb} {
    set net [[$forward_cell($lane) findITerm Y] getNet]
    for {set count 0} {$count < 16} {incr count} {
        estimate_parasitics -placement
        set setup [tx_slack $lane max]
        set hold [tx_slack $lane min]
        puts [format "cts: %s window, setup %.1f ps, hold %.1f ps, %d delay buffers" $lane $setup $hold $count]
        if {$hold - $setup < 40} {
            break
        }
        lassign [centre $forward_cell($lane)] x y
        set buffer [place_cell BUFx2_ASAP7_75t_R ${lane}_clock_delay_$count $x $y]
        set delayed [odb::dbNet_create $block ${lane}_clock_delayed_$count]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                connect_pin $iterm $delayed
            }
        }
        foreach bterm [$net getBTerms] {
            $bterm disconnect
            $bterm connect $delayed
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delayed
        set_dont_touch [get_cells [$buffer getName]]
        set net $delayed
    }
}
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_clock_skew > $out_dir/skew.rpt
report_clock_latency -corner slow > $out_dir/latency_slow.rpt
report_clock_latency -corner fast > $out_dir/latency_fast.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out_dir/hold.rpt
report_tns > $out_dir/summary.rpt
report_wns >> $out_dir/summary.rpt
report_worst_slack -max >> $out_dir/summary.rpt
report_worst_slack -min >> $out_dir/summary.rpt
report_design_area >> $out_dir/summary.rpt
set summary [open $out_dir/summary.rpt]
puts "cts: [join [split [string trim [read $summary]] \n] {, }]"
close $summary

# Save
write_db $out_dir/$top.odb
write_def $out_dir/$top.def
puts "cts: saved $out_dir/$top.odb"
