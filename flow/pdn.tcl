# Terrapin-LAR power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Row rails on M1 and M2 rise by via stacks to sparse M5 straps, which rise by stacks to the M8 and
# M9 mesh. M9 carries the block's supply pins, and signals keep M2 to M7.
# The rails cannot stack straight to M9: every M8 strap lies along some rail and stops its stacks.
# The M5 straps are 0.216 um wide and repeat every 2.16 um, as over the macros. At 0.12 um every
# 4.32 um the rails, the straps and their stacks to M8 each took over a point of drop under the
# lanes, which draw about eight times the core's mean current. A pair is 0.504 um wide, so every
# row piece wider than about 2.7 um crosses both nets.
# Offsets count from the core's corner, so they are taken from the die's to keep the straps at the
# same places on the track grid whatever the core margin.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.16 -offset [expr {3.24 - $m}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset [expr {4.86 - $m}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset [expr {4.86 - $m}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Space the stack cuts
# pdngen's default arrays put V6 and V8 cuts closer than the deck allows, so these connections
# give a cut pitch.
# A full stack from an M5 strap to a 1.6 um M8 strap leaves a 1.5 um pad on M6, which cut the
# M6 tracks under each M8 strap and overflowed them by the engine band. Two rows of cuts keep
# the pad to about 0.15 um, so the stacks along an M8 strap take the same three M6 tracks. Two
# columns keep the M7 pad about as narrow, because the three that fit a strap overflowed a few
# M7 edges.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 2 -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# The macros' supply pins are M4 stripes. M5 straps cross them and rise to the M8 mesh like the
# core's, so no M6 straps are needed over the macros.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 2

pdngen -failed_via_report $flow_dir/floorplan/failed_vias.rpt
