# Terrapin-LAR routed ECO

source flow/settings.tcl
source flow/hooks.tcl
set out_dir $flow_dir/eco
file mkdir $out_dir

# Read the routed design
set ::clock_tree_built 1
read_stage route
set_routing_layers -signal $signal_layers -clock $clock_layers

# Extract the routed wires and report
# The same extracted parasitics serve both corners, as the kit has one set of rules.
proc extract_and_report {name} {
    global platform out_dir
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out_dir/$name.spef
    read_spef -corner slow $out_dir/$name.spef
    read_spef -corner fast $out_dir/$name.spef
    set report [open $out_dir/$name.rpt w]
    puts $report "setup_wns_ps [sta::worst_slack -max]"
    puts $report "setup_tns_ps [sta::total_negative_slack -max]"
    puts $report "hold_wns_ps [sta::worst_slack -min]"
    puts $report "hold_tns_ps [sta::total_negative_slack -min]"
    close $report
    report_checks -corner slow -path_delay max -group_path_count 10 -format end > $out_dir/${name}_setup.rpt
    report_checks -corner fast -path_delay min -group_path_count 10 -format end > $out_dir/${name}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/${name}_electrical.rpt
    puts "eco: $name: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
}
define_process_corner -ext_model_index 0 X
extract_and_report before

# Centre the TX data in its window again
# The clock tree stage centred each lane on estimated wires. On the extracted wires the last two
# delay cells behind the clock_forward cell are given the pair of sizes that leaves the most
# slack to both edges of the window at both corners; a size change keeps the nets and their
# parasitics. The window's hold edge binds at SS as well as at FF.
proc tx_window {lane} {
    set ports [get_ports [list ${lane}_data* ${lane}_ctl* ${lane}_valid]]
    set setup [get_property [lindex [find_timing_paths -to $ports -path_delay max -group_path_count 1] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $ports -path_delay min -group_path_count 1] 0] slack]
    return [list $setup $hold]
}
set block [ord::get_db_block]
set delay_masters {}
foreach vt {SL L R} {
    foreach cell {BUFx2 BUFx3 HB1xp67 HB2xp67 HB3xp67} {
        lappend delay_masters [[ord::get_db] findMaster ${cell}_ASAP7_75t_$vt]
    }
}
foreach lane {txa txb} {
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
}

# Repair the last violations
# Cells that the repairs add or resize are placed legally beside their old places, and only the
# nets that they touch are routed again.
source_hook eco_repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_hold 2
detailed_placement
global_route -end_incremental
detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_placement -verbose

# Report again
extract_and_report after

# Save
write_db $out_dir/$top.odb
write_def $out_dir/$top.def
puts "eco: saved $out_dir/$top.odb"
