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
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
