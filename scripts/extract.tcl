# Parasitic extraction of the routed layout

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(CHECK_DEF)

# Extract with the kit's single set of RC rules, which serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
file mkdir [file dirname $::env(CHECK_SPEF)]
file delete -force $::env(CHECK_SPEF)
write_spef $::env(CHECK_SPEF)

# Stop on an empty result, because the writer only warns when nothing was extracted
if {![file exists $::env(CHECK_SPEF)] || [file size $::env(CHECK_SPEF)] == 0} {
    error "extract: no parasitics written; the layout may not be routed"
}
puts "extract: wrote $::env(CHECK_SPEF)"
