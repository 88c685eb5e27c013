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

# Write the abstract
# The writer covers the notch of the L with an obstruction on every layer, because a LEF macro
# outline is a rectangle and the kit's technology LEF has no OVERLAP layer for a polygon.
write_abstract_lef $out_dir/$top.lef
puts "handoff: wrote $out_dir/$top.lef"

# Extract with the kit's single set of RC rules, which serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $out_dir/$top.spef
puts "handoff: wrote $out_dir/$top.spef"
