# Terrapin-LAR floorplan

source flow/settings.tcl
set out_dir $flow_dir/floorplan
file mkdir $out_dir

# Read the netlist
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_verilog $flow_dir/synth/$top.v
link_design $top
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Measure the netlist
set std_area 0.0
set scan_growth 0.0
set flops 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set std_area [expr {$std_area + $area}]
    if {[regsub {^DFF([HL])QN(x[0-9]+)} [$master getName] {SDF\1\2} twin]} {
        incr flops
        set scan_growth [expr {$scan_growth + [um [[$db findMaster $twin] getWidth]] * [um [$master getHeight]] - $area}]
    }
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]

# Size the outline
# The die is a square of side S with its south-west quarter notched out, and the core is the
# same L drawn a margin m inside it, so the core area is (S - 2m)^2 - (S/2)^2.
# The standard cells are counted as they will stand in the final layout: every DFFHQN or DFFLQN
# becomes its SDFH or SDFL twin, and the clock trees, repair buffers, hold cells and taps then
# grow the scanned area by the factor g. The expected utilization is
#   (g * (A_synth + A_scan) + A_macros) / core area
# S is the smallest multiple of 4.32 um (eight rows, so that S/2 stays on the row and M4 track
# grid) at which that figure stays at or below 53% with the smallest margin. One step of S moves
# it by about 1.8 points, so the margin then takes the largest number of rows, from the
# settings' margin down, at which it stays at or below 53% less the estimate's error. That keeps
# the core as near 53% as the row grid allows.
# g is measured as the final layout's cells and taps over A_synth + A_scan on a routed run of
# the same flow. The layout of runs/011 gave 20,932 / (16,586 + 2,534) = 1.095. The factor of
# runs/008 (1.099) overestimated the final layout of runs/009 by 0.1 point.
set growth 1.095
set estimate_error 0.001
set row_height 0.27
set placed_area [expr {$growth * ($std_area + $scan_growth)}]
set needed_core [expr {($placed_area + $macro_area) / $target_utilization}]
proc core_area {side margin} {
    return [expr {pow($side - 2 * $margin, 2) - pow($side / 2.0, 2)}]
}
set side [expr {4.32 * floor(sqrt($needed_core / 0.75) / 4.32)}]
while {[core_area $side $smallest_core_margin] < $needed_core} {
    set side [expr {$side + 4.32}]
}
set m $core_margin
while {($placed_area + $macro_area) / [core_area $side $m] > $target_utilization - $estimate_error} {
    set m [expr {$m - $row_height}]
}
if {$m < $smallest_core_margin - 1e-6} {
    error "floorplan: no margin of at least $smallest_core_margin um keeps the core at $target_utilization"
}
if {[info exists ::env(OUTLINE_SIDE)]} {
    set side $::env(OUTLINE_SIDE)
}
set half [expr {$side / 2.0}]

set figures [open $out_dir/outline.rpt w]
puts $figures [format "synthesized_std_cell_area_um2 %.1f" $std_area]
puts $figures [format "flops %d" $flops]
puts $figures [format "scan_growth_um2 %.1f" $scan_growth]
puts $figures [format "layout_growth_factor %.3f" $growth]
puts $figures [format "final_std_cell_area_um2 %.1f" $placed_area]
puts $figures [format "macro_area_um2 %.1f" $macro_area]
puts $figures [format "needed_core_area_um2 %.1f" $needed_core]
puts $figures [format "side_um %.2f" $side]
puts $figures [format "core_margin_um %.2f" $m]
puts $figures [format "core_area_um2 %.1f" [core_area $side $m]]
puts $figures [format "expected_utilization_pct %.1f" [expr {100 * ($placed_area + $macro_area) / [core_area $side $m]}]]
close $figures
puts [format "floorplan: side %.2f um, margin %.2f um, core %.0f um2 for %.0f um2 needed" $side $m [core_area $side $m] $needed_core]

# Draw the L
set die [list $half 0 $side 0 $side $side 0 $side 0 $half $half $half]
set core [list [expr {$half + $m}] $m [expr {$side - $m}] $m [expr {$side - $m}] [expr {$side - $m}] \
              $m [expr {$side - $m}] $m [expr {$half + $m}] [expr {$half + $m}] [expr {$half + $m}]]
initialize_floorplan -die_area $die -core_area $core -site $site
source $platform/openRoad/make_tracks.tcl

# Place the bank array
# Each bank is a face-to-face pair: the low half MY and the high half R0, with their pins facing a
# 10 um channel that holds the bank controller. The 2 x 2 array of pairs stands on the south core
# edge of the south-east arm, banks 0 and 1 below 2 and 3, leaving a result band on the east.
set channel 10.0
set pair_gap [expr {2 * $macro_halo}]
set row_gap [expr {2 * $macro_halo}]
set east_band 8.64
set pair_width [expr {2 * $macro_width + $channel}]
set array_west [expr {$side - $m - $east_band - 2 * $pair_width - $pair_gap}]
if {$array_west < $half + $m} {
    error "floorplan: the bank array does not fit in the south-east arm"
}

# Push the array against the notch edge where the strip west of it would be too narrow for rows
# that cross both nets of the M5 straps; the result band takes the slack.
if {$array_west - $macro_halo - ($half + $m) < $east_band} {
    set array_west [expr {$half + $m + $macro_halo}]
}

proc on_sites {x} {
    return [expr {0.054 * ceil($x / 0.054 - 1e-6)}]
}

# Put the macros' M4 pins on the M4 tracks
# The pins lie on tracks when the macro's origin is on the 0.048 um track pitch, which a margin in
# rows need not be. Off the tracks the router finds no access point on any of them.
proc on_tracks {y} {
    return [expr {0.048 * ceil($y / 0.048 - 1e-6)}]
}
set placed 0
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {bank\D*([0-9]+)} $name -> bank] || ![regexp {u_(low|high)} $name -> part]} {
        error "floorplan: cannot tell the bank and half of macro $name"
    }
    set pair_west [on_sites [expr {$array_west + ($bank % 2) * ($pair_width + $pair_gap)}]]
    set y [on_tracks [expr {$m + ($bank / 2) * ($macro_height + $row_gap)}]]
    if {$part eq "low"} {
        place_macro -macro_name $name -location [list $pair_west $y] -orientation MY -exact
    } else {
        set x [on_sites [expr {$pair_west + $macro_width + $channel}]]
        place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    }
    $inst setPlacementStatus FIRM
    incr placed
}
if {$placed != 8} {
    error "floorplan: expected 8 SRAM macros, found $placed"
}

# Cut rows and add taps
# Every row piece, including the short ones in the bank channels and beside the macros, ends in a
# tap, so no cell stands further than the tap distance from one.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the lane pins
# The lanes sit in the last 35 um of the notch edges before the inner corner, RX next to the corner
# and TX beside it, each with its clock in the middle of its bits.
proc lane_order {prefix direction} {
    set low {}
    set high {}
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend low "${prefix}_data\[$bit\]"
        lappend high "${prefix}_data\[[expr {$bit + 32}]\]"
    }
    set middle [list "${prefix}_ctl\[0\]" "${prefix}_ctl\[1\]" "${prefix}_ctl\[2\]" ${prefix}_clk ${prefix}_valid]
    if {$direction eq "rx"} {
        lappend middle ${prefix}_rst_n
    }
    return [concat $low $middle $high]
}
set pin_pitch 0.24
set pin_depth 0.3
set corner_gap 0.96

# Keep the lane pins off the notch
# The router takes the notch for an obstruction, and a pin that ends on it breaks the M4 and M5
# end-of-line rules (0.04 um end to end, 0.048 um keep-out). Each pin therefore starts two
# tracks inside the die.
set pin_inset 0.096

proc on_track {value offset pitch} {
    return [expr {$offset + $pitch * round(($value - $offset) / $pitch)}]
}

# Port A on the south-facing notch edge, a vertical layer
set x [expr {$half - $corner_gap}]
foreach pin [concat [lane_order rxa rx] [lane_order txa tx]] {
    set pin_x [on_track $x 0.012 0.048]
    place_pin -pin_name $pin -layer M5 -location [list $pin_x [expr {$half + $pin_inset + $pin_depth / 2}]] \
        -pin_size [list 0.024 $pin_depth]
    set x [expr {$x - $pin_pitch}]
}

# Port B on the west-facing notch edge, a horizontal layer
set y [expr {$half - $corner_gap}]
foreach pin [concat [lane_order rxb rx] [lane_order txb tx]] {
    set pin_y [on_track $y 0.012 0.048]
    place_pin -pin_name $pin -layer M4 -location [list [expr {$half + $pin_inset + $pin_depth / 2}] $pin_y] \
        -pin_size [list $pin_depth 0.024]
    set y [expr {$y - $pin_pitch}]
}

# Place core_clk in the middle of the west edge, where its trunk starts
place_pin -pin_name core_clk -layer M4 -location [list [expr {$pin_depth / 2}] [on_track [expr {0.75 * $side}] 0.012 0.048]] \
    -pin_size [list $pin_depth 0.024]

# Constrain the other pins to their edges
# Engine e owns the e-th eighth of the north edge from the west, result port p the p-th eighth of
# the east edge from the south.
set eighth [expr {$side / 8.0}]
for {set index 0} {$index < 8} {incr index} {
    set engine_pins [list "eng_valid\[$index\]" "eng_ready\[$index\]"]
    for {set bit [expr {$index * 128}]} {$bit < ($index + 1) * 128} {incr bit} {
        lappend engine_pins "eng_key\[$bit\]"
    }
    for {set bit [expr {$index * 22}]} {$bit < ($index + 1) * 22} {incr bit} {
        lappend engine_pins "eng_profile\[$bit\]"
    }
    for {set bit [expr {$index * 10}]} {$bit < ($index + 1) * 10} {incr bit} {
        lappend engine_pins "eng_tag\[$bit\]"
    }
    set_io_pin_constraint -pin_names $engine_pins \
        -region top:[format %.3f [expr {$index * $eighth + 0.5}]]-[format %.3f [expr {($index + 1) * $eighth - 0.5}]]

    set result_pins [list "res_valid\[$index\]" "res_ready\[$index\]"]
    for {set bit [expr {$index * 128}]} {$bit < ($index + 1) * 128} {incr bit} {
        lappend result_pins "res_data\[$bit\]"
    }
    for {set bit [expr {$index * 10}]} {$bit < ($index + 1) * 10} {incr bit} {
        lappend result_pins "res_tag\[$bit\]"
    }
    set_io_pin_constraint -pin_names $result_pins \
        -region right:[format %.3f [expr {$index * $eighth + 0.5}]]-[format %.3f [expr {($index + 1) * $eighth - 0.5}]]
}

set west_pins [list core_rst_n ring_clk ring_rst_n ring_in_valid ring_out_valid scan_en]
for {set bit 0} {$bit < 8} {incr bit} {
    lappend west_pins "ring_in_data\[$bit\]" "ring_out_data\[$bit\]"
}
for {set bit 0} {$bit < 20} {incr bit} {
    lappend west_pins "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set_io_pin_constraint -pin_names $west_pins -region left:[format %.3f [expr {$half + 2}]]-[format %.3f [expr {$side - 2}]]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Build the power grid
source flow/pdn.tcl

# Save the floorplan
write_db $out_dir/$top.odb
write_def $out_dir/$top.def
puts "floorplan: saved $out_dir/$top.odb"
