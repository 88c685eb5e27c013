# Terrapin-LAR layout picture

# Read a stage's DEF
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(PICTURE_DEF)

# Draw it 3200 pixels wide
# The viewer leaves out cells smaller than a pixel, so the picture is drawn four times larger than
# it is kept, and the Makefile scales it down. The supply nets would hide the cells and signal
# wires under them, and M1 to M4 only blur at this size and swell the file, so they are left out.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
foreach layer {M1 M2 M3 M4 V0 V1 V2 V3 V4} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width 3200 {*}$options $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
