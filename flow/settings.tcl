# Terrapin-LAR flow settings

set top $::env(TOP)
set flow_dir $::env(FLOW_DIR)
set platform $::env(PLATFORM)
set_thread_count $::env(FLOW_THREADS)

# Corners: SS for setup, FF for hold, the SRAM's typical view in both
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}

# Cells that no step may add
# Scan flops and clock gates come only from the scan step and the RTL, and DFFHQx4 and
# DFFLQx4 have no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

# Floorplan
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 2.16
# The floorplan trims the core margin in rows, down to four, to bring the core near 53%.
set core_margin 2.16
set smallest_core_margin 1.08
set target_utilization 0.53

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
set place_density 0.60

# Repair hold with the kit's delay cells
# The HB delay cells are barred everywhere else, so that setup repair and synthesis never pick
# them, and are freed only while hold is repaired.
proc repair_hold {margin} {
    set delay_cells [get_lib_cells */HB*_ASAP7_75t_*]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $delay_cells
}

# Move a pin to another net, past dont_touch marks on its cell and the nets
proc connect_pin {iterm net} {
    set inst [$iterm getInst]
    set nets [list $net]
    if {[$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
    }
    set held [$inst isDoNotTouch]
    foreach held_net $nets {
        set net_held($held_net) [$held_net isDoNotTouch]
        $held_net setDoNotTouch 0
    }
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
    foreach held_net $nets {
        $held_net setDoNotTouch $net_held($held_net)
    }
}

# Return the net that a flop's successor takes its scan input from
# The TX flops keep their output nets to the pin alone, and feed the rest through a buffer.
proc scan_source_net {inst} {
    set net [[$inst findITerm QN] getNet]
    if {![$net isDoNotTouch]} {
        return $net
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    error "scan: [$inst getName] has no buffer for its scan successor"
}

# Read a saved stage with its constraints and wire values
# The platform gives M8 and M9 no resistance, which stops the drop analysis, so they get the
# extraction rules' values.
proc read_stage {stage} {
    global top flow_dir platform
    read_db $flow_dir/$stage/$top.odb
    read_sdc constraints/func.sdc
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}
