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

# Repair the last violations
# Cells that the repairs add or resize are placed legally beside their old places, and only the
# nets that they touch are routed again.
source_hook eco_repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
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
