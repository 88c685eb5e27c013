# Terrapin-LAR timing model of one corner

set top $::env(TOP)
set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_DIR)
set_thread_count $::env(HANDOFF_THREADS)

# Read this corner's Liberty alone
# With a second corner loaded, the fast model takes the slow clock-to-output and hides hold
# misses at the chip, so every corner gets a session of its own.
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}

# Read the routed layout and its parasitics
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(HANDOFF_DEF)
read_spef $out_dir/$top.spef
puts "handoff: read the layout and parasitics for $corner"

# Constrain with the functional mode, without its input drivers
# A driving cell on the clock ports would go into every arc of the model (about 25 ps), so the
# model is written from a copy of func.sdc without set_driving_cell.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Report the corner's worst paths next to the model
report_worst_slack -max
report_worst_slack -min

# Write the model
write_timing_model -library_name ${top}_$corner -cell_name $top $out_dir/${top}_$corner.lib
puts "handoff: wrote $out_dir/${top}_$corner.lib"
