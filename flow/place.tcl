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
