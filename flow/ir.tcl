# Terrapin-LAR static IR drop estimate

source flow/settings.tcl
set out_dir $flow_dir/final

# Read the final design with the extracted wires
set ::clock_tree_built 1
read_stage final
read_spef $flow_dir/eco/after.spef

# Give each SRAM macro its specified power
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power 3.0e-3
    }
}

# Feed each rail at its M9 straps, which carry the block's supply pins
# Cell power comes from the timer's default activity at SS, so the figure is an estimate.
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -source_type STRAPS -voltage_file $out_dir/ir_$net.csv
}
