# Terrapin-LAR routing

source flow/settings.tcl
source flow/hooks.tcl
source flow/modes.tcl
set out_dir $flow_dir/route
file mkdir $out_dir

# Read the design with its clock trees
set ::clock_tree_built 1
read_stage cts
read_modes
set_routing_layers -signal $signal_layers -clock $clock_layers

# Reserve routing room
# M2 loses most of its tracks to pin access under the 0.27 um rows, so it is held back further
# than the upper layers.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-M7 0.05

# Count the overflowing gcell edges in a congestion report
proc overflow_edges {path} {
    if {![file exists $path]} {
        return 0
    }
    set report [open $path]
    set count [regexp -all -line {^violation type: .* congestion} [read $report]]
    close $report
    return $count
}

# Route globally
# A route with overflow stops the stage here, so that the congestion map and the placed picture
# are read before any detailed routing is spent on it.
source_hook route_global
file delete $out_dir/congestion.rpt $out_dir/congestion_repaired.rpt
global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $out_dir/congestion.rpt -verbose
write_guides $out_dir/$top.guide
set overflow [overflow_edges $out_dir/congestion.rpt]
puts "route: $overflow gcell edges overflow after global route"
if {$overflow > 0 && ![info exists ::env(ROUTE_PAST_OVERFLOW)]} {
    write_db $out_dir/${top}_global.odb
    error "route: global route overflows on $overflow gcell edges, see $out_dir/congestion.rpt"
}

# Repair on global-route parasitics
estimate_parasitics -global_routing
reread_modes
report_worst_slack -max > $out_dir/global_slack.rpt
report_worst_slack -min >> $out_dir/global_slack.rpt
report_tns >> $out_dir/global_slack.rpt
source_hook route_repair
global_route -start_incremental
repair_design
# Hold waits for the ECO's extraction. On global-route wires its repair read misses of up to 15 ps
# that the extracted wires did not show, and added about 1,300 delay cells that nothing needed.
repair_timing -setup -setup_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repaired.rpt
set overflow [overflow_edges $out_dir/congestion_repaired.rpt]

# Route every net again where the repaired nets overflow
# The incremental route moves only the nets that the repair touched, so it can leave an edge
# that the rest of the nets would make room for.
if {$overflow > 0} {
    puts "route: $overflow gcell edges overflow after the incremental route, routing all nets again"
    file delete $out_dir/congestion_repaired.rpt
    global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $out_dir/congestion_repaired.rpt
    set overflow [overflow_edges $out_dir/congestion_repaired.rpt]
}
puts "route: $overflow gcell edges overflow after repair"
if {$overflow > 0 && ![info exists ::env(ROUTE_PAST_OVERFLOW)]} {
    write_db $out_dir/${top}_global.odb
    error "route: repair left $overflow overflowing gcell edges, see $out_dir/congestion_repaired.rpt"
}
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max >> $out_dir/global_slack.rpt
report_worst_slack -min >> $out_dir/global_slack.rpt
report_tns >> $out_dir/global_slack.rpt
write_db $out_dir/${top}_global.odb
write_def $out_dir/${top}_global.def
puts "route: global route saved"

# Route in detail
source_hook route_detailed
detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas

# Save
write_db $out_dir/$top.odb
write_def $out_dir/$top.def
puts "route: saved $out_dir/$top.odb"
