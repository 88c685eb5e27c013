# Terrapin-LAR abstract and parasitics

set top $::env(TOP)
set out_dir $::env(HANDOFF_DIR)
set_thread_count $::env(HANDOFF_THREADS)

# Read the routed layout
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(HANDOFF_DEF)
puts "handoff: read $::env(HANDOFF_DEF)"

# Write the abstract for its pins
# Its obstructions are replaced afterwards by a cover of the L alone, because the writer closes
# the notch of the L on every layer and leaves gaps between the routed shapes.
write_abstract_lef $::env(HANDOFF_WORK)/abstract_raw.lef
puts "handoff: wrote $::env(HANDOFF_WORK)/abstract_raw.lef"

# Extract with the kit's single set of RC rules, which serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $out_dir/$top.spef
puts "handoff: wrote $out_dir/$top.spef"
