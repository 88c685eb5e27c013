# Terrapin-LAR synthesis

lassign $argv top file_list sdc_file out_dir
file mkdir $out_dir

# Pin the thread count, so that runs repeat exactly
set_thread_count $::env(FLOW_THREADS)

# Read the SS libraries; the first sets the units (ps, fF) and the SRAM view comes last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}

# Bar cells
# The kit's full and half adders are slow at SS, so carries are built from plain gates. DFFHQx4 and
# DFFLQx4 have no scan twin, and scan flops and clock gates come only from the scan step and the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep registers as the RTL writes them
# The sign-off RTL check pairs registers by name and cannot follow constant, equal or complemented
# registers that synthesis would otherwise join or drop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Rebuild the CRC-24 networks
# The CRC steps are written bit by bit, and left as written they form chains that missed the
# clock by 300 ps; rebuilt as XOR trees they fit.
set_design_rules -rebuild {parities chains}

# Read the RTL
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources $line
}
close $list_file
read_rtl -top $top {*}$sources

# Name the resets, which gatesyn otherwise assumes asserted at the start
set_reset_inputs {core_rst_n rxa_rst_n rxb_rst_n ring_rst_n}

# Read the functional constraints, which source the sign-off arrival helper
read_sdc -read_dir /opt/signoff $sdc_file

# Leave the TX window to layout
# The window compares each TX output with its forwarded clock, whose tree does not exist before
# layout, so it cannot be met here. gatesyn would then aim every clock at what it can reach
# (FLOW-042). The TX outputs leave flops or a reset gate straight, so nothing is lost.
set_false_path -to [get_ports {txa_data[*] txa_ctl[*] txa_valid txb_data[*] txb_ctl[*] txb_valid}]

# Keep every instantiated clock gate, including those whose enable is tied high
set gates [get_cells -hierarchical *.gate_cell]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synthesis: [llength $gates] clock gates kept"

# Synthesize
synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist -flat $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv

# Count cells by kind
set count(all) 0
set count(flops) 0
set count(gates) 0
set count(macros) 0
set count(slvt) 0
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr count(all)
    if {[get_property $cell is_macro]} {
        incr count(macros)
        continue
    }
    set area [expr {$area + [get_property $cell area]}]
    if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]} {
        incr count(flops)
    } elseif {[string match ICG* $master]} {
        incr count(gates)
    }
    if {[string match *_SL $master]} {
        incr count(slvt)
    }
}
set logic [expr {$count(all) - $count(flops) - $count(gates) - $count(macros)}]
set counts [open $out_dir/counts.txt w]
puts $counts "cells $count(all)"
puts $counts "logic_cells $logic"
puts $counts "flops $count(flops)"
puts $counts "clock_gates $count(gates)"
puts $counts "macros $count(macros)"
puts $counts "slvt_cells $count(slvt)"
puts $counts [format "std_cell_area_um2 %.1f" $area]
close $counts
puts "synthesis: $count(all) cells, $logic logic, $count(flops) flops, $count(gates) clock gates, $count(macros) macros"
