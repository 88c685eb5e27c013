# Terrapin-LAR routed ECO

source flow/settings.tcl
source flow/hooks.tcl
source flow/modes.tcl
set out_dir $flow_dir/eco
file mkdir $out_dir

# Read the routed design
set ::clock_tree_built 1
read_stage route
read_modes
set_routing_layers -signal $signal_layers -clock $clock_layers

# Extract the routed wires and report
# The same extracted parasitics serve every corner and mode, as the kit has one set of rules.
proc extract_and_report {name} {
    global platform out_dir
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out_dir/$name.spef
    read_spef $out_dir/$name.spef
    reread_modes
    set report [open $out_dir/$name.rpt w]
    puts $report "setup_wns_ps [sta::worst_slack -max]"
    puts $report "setup_tns_ps [sta::total_negative_slack -max]"
    puts $report "hold_wns_ps [sta::worst_slack -min]"
    puts $report "hold_tns_ps [sta::total_negative_slack -min]"
    foreach scene {slow fast shift_slow shift_fast} {
        puts $report "hold_wns_${scene}_ps [sta::worst_slack -min -scene $scene]"
    }
    close $report
    report_checks -corner slow -path_delay max -group_path_count 10 -format end > $out_dir/${name}_setup.rpt
    report_checks -scenes {fast shift_slow shift_fast} -path_delay min -group_path_count 10 -format end \
        > $out_dir/${name}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/${name}_electrical.rpt
    puts "eco: $name: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
}
define_process_corner -ext_model_index 0 X
extract_and_report before

# Centre the TX data in its window again
# The clock tree stage centred each lane on estimated wires. On the extracted wires the valid
# bit's inverter and port buffer first take the pair of thresholds that leaves the lane the widest
# window, because the valid bit comes from the lane reset synchronizer's slower flop. Then the last
# two delay cells behind the clock_forward cell take the pair of sizes that leaves the most slack
# to both edges of the window at both corners. A threshold or size change keeps the nets and
# their parasitics. The window's hold edge binds at SS as well as at FF.
proc tx_window {lane} {
    set ports [get_ports [list ${lane}_data* ${lane}_ctl* ${lane}_valid]]
    set setup [get_property [lindex [find_timing_paths -to $ports -path_delay max -scenes {slow fast} \
        -group_path_count 1] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $ports -path_delay min -scenes {slow fast} \
        -group_path_count 1] 0] slack]
    return [list $setup $hold]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: [$net getName] has no driver"
}

# Sign-off extracts the layout again, and its TX slacks read up to 1.3 ps below this stage's
# (runs/008 and runs/011), so each lane is held to 2 ps on both edges.
set tx_margin 2.0
set block [ord::get_db_block]
set delay_masters {}
foreach vt {SL L R} {
    foreach cell {BUFx2 BUFx3 HB1xp67 HB2xp67 HB3xp67} {
        lappend delay_masters [[ord::get_db] findMaster ${cell}_ASAP7_75t_$vt]
    }
}
foreach lane {txa txb} {
    set port_buffer [driver_of [[$block findBTerm ${lane}_valid] getNet]]
    set inverter [driver_of [[$port_buffer findITerm A] getNet]]
    set valid_cells [list $inverter $port_buffer]
    foreach inst $valid_cells {
        $inst setDoNotTouch 0
    }
    lassign [tx_window $lane] setup hold
    set best [list [expr {$setup + $hold}] [$inverter getMaster] [$port_buffer getMaster]]
    foreach first {R L SL} {
        foreach second {R L SL} {
            regsub {_[A-Z]+$} [[$inverter getMaster] getName] _$first inverter_name
            regsub {_[A-Z]+$} [[$port_buffer getMaster] getName] _$second buffer_name
            $inverter swapMaster [[ord::get_db] findMaster $inverter_name]
            $port_buffer swapMaster [[ord::get_db] findMaster $buffer_name]
            lassign [tx_window $lane] setup hold
            if {$setup + $hold > [lindex $best 0]} {
                set best [list [expr {$setup + $hold}] [$inverter getMaster] [$port_buffer getMaster]]
            }
        }
    }
    $inverter swapMaster [lindex $best 1]
    $port_buffer swapMaster [lindex $best 2]
    foreach inst $valid_cells {
        $inst setDoNotTouch 1
    }
    puts [format "eco: %s valid bit on %s and %s, window %.1f ps wide" $lane [[lindex $best 1] getName] \
        [[lindex $best 2] getName] [lindex $best 0]]

    set delays {}
    for {set index 0} {[set inst [$block findInst ${lane}_clock_delay_$index]] ne "NULL"} {incr index} {
        lappend delays $inst
    }
    if {[llength $delays] < 2} {
        continue
    }
    set tuned [lrange $delays end-1 end]
    foreach inst $tuned {
        $inst setDoNotTouch 0
    }
    lassign [tx_window $lane] setup hold
    set best [list [expr {min($setup, $hold)}] [[lindex $tuned 0] getMaster] [[lindex $tuned 1] getMaster]]
    puts [format "eco: %s window before, setup %.1f ps, hold %.1f ps" $lane $setup $hold]
    foreach first $delay_masters {
        foreach second $delay_masters {
            [lindex $tuned 0] swapMaster $first
            [lindex $tuned 1] swapMaster $second
            lassign [tx_window $lane] setup hold
            if {min($setup, $hold) > [lindex $best 0]} {
                set best [list [expr {min($setup, $hold)}] $first $second]
            }
        }
    }
    [lindex $tuned 0] swapMaster [lindex $best 1]
    [lindex $tuned 1] swapMaster [lindex $best 2]
    foreach inst $tuned {
        $inst setDoNotTouch 1
    }
    lassign [tx_window $lane] setup hold
    puts [format "eco: %s window after, setup %.1f ps, hold %.1f ps, delay cells %s and %s" $lane $setup $hold \
        [[lindex $best 1] getName] [[lindex $best 2] getName]]
    if {min($setup, $hold) < $tx_margin} {
        puts [format "eco: %s window keeps less than the %.1f ps margin" $lane $tx_margin]
    }
}

# Repair the last violations
# Cells that the repairs add or resize are placed legally beside their old places, and only the
# nets that they touch are routed again.
source_hook eco_repair
global_route -start_incremental
repair_design
# Sign-off read register hold up to 2.7 ps below this stage's extraction, and register setup never
# below it (runs/011), so hold keeps a margin of 3 ps.
repair_timing -setup -setup_margin 0
repair_hold 3
detailed_placement
global_route -end_incremental
detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_placement -verbose

# Report again
extract_and_report after

# Centre the TX windows again by threshold
# Legalizing a resized delay cell can push its neighbour aside and route both again, which once
# moved a window by 6 ps. A threshold swap keeps each cell's footprint and wires, so the last two
# delay cells of a lane that keeps less than the margin take the thresholds with the most slack.
set swapped 0
foreach lane {txa txb} {
    lassign [tx_window $lane] setup hold
    if {min($setup, $hold) >= $tx_margin} {
        continue
    }
    set delays {}
    for {set index 0} {[set inst [$block findInst ${lane}_clock_delay_$index]] ne "NULL"} {incr index} {
        lappend delays $inst
    }
    set tuned [lrange $delays end-1 end]
    foreach inst $tuned {
        $inst setDoNotTouch 0
    }
    set best [list [expr {min($setup, $hold)}] [[lindex $tuned 0] getMaster] [[lindex $tuned 1] getMaster]]
    foreach first {R L SL} {
        foreach second {R L SL} {
            foreach inst $tuned vt [list $first $second] {
                regsub {_[A-Z]+$} [[$inst getMaster] getName] _$vt name
                $inst swapMaster [[ord::get_db] findMaster $name]
            }
            lassign [tx_window $lane] setup hold
            if {min($setup, $hold) > [lindex $best 0]} {
                set best [list [expr {min($setup, $hold)}] [[lindex $tuned 0] getMaster] [[lindex $tuned 1] getMaster]]
            }
        }
    }
    foreach inst $tuned master [lrange $best 1 2] {
        $inst swapMaster $master
        $inst setDoNotTouch 1
    }
    lassign [tx_window $lane] setup hold
    puts [format "eco: %s window on the final wires, setup %.1f ps, hold %.1f ps, delay cells %s and %s" \
        $lane $setup $hold [[lindex $best 1] getName] [[lindex $best 2] getName]]
    incr swapped
}
if {$swapped > 0} {
    extract_and_report after
}

# Save
write_db $out_dir/$top.odb
write_def $out_dir/$top.def
puts "eco: saved $out_dir/$top.odb"
