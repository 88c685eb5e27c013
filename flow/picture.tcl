# Terrapin-LAR layout picture

# Read a stage's DEF
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(PICTURE_DEF)

# Draw it about 800 pixels wide
# The supply nets would hide the cells and signal wires under them, so they are left out.
# M1 to M4 are left out too, because their detail only blurs at this size and swells the file.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
foreach layer {M1 M2 M3 M4 V0 V1 V2 V3 V4} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width 800 {*}$options $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
