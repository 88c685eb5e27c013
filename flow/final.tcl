# Terrapin-LAR final database

source flow/settings.tcl
set out_dir $flow_dir/final
file mkdir $out_dir

# Read the design after the ECO
set ::clock_tree_built 1
read_stage eco

# Fill every row
# Each threshold has its own fillers, so that a gap is filled with its neighbours' implant, and the
# half-site filler closes the one-site gaps, which no other cell fits.
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# Check that no net shares a name with an instance
# The sign-off netlist reader refuses a netlist where a wire and a cell have one name.
set block [ord::get_db_block]
set clashes {}
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        lappend clashes [$inst getName]
    }
}
if {[llength $clashes]} {
    error "final: [llength $clashes] instances share a name with a net, such as [lrange $clashes 0 4]"
}
puts "final: no instance shares a name with a net"

# Save the database, the DEF for sign-off and the netlist
write_db $out_dir/$top.odb
write_def $out_dir/$top.def
write_verilog $out_dir/$top.v
puts "final: saved $out_dir/$top.odb"
