# Terrapin-LAR scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks, every pin at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name rxa_clk -period 10000 [get_ports rxa_clk]
create_clock -name rxb_clk -period 10000 [get_ports rxb_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Forwarded TX clocks
# The clock_forward buffers still drive core_clk onto the TX clock pins while shifting.
create_generated_clock -name txa_clk -source [get_ports core_clk] -master_clock core_clk -divide_by 1 [get_ports txa_clk]
create_generated_clock -name txb_clk -source [get_ports core_clk] -master_clock core_clk -divide_by 1 [get_ports txb_clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macro has a typical view only, so its delays get a 10% derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Shift state
# Scan enable is held high so that every scan flop loads from its chain.
set_case_analysis 1 [get_ports scan_en]
# The resets are held inactive, because a reset during shift would clear the chains.
set_case_analysis 1 [get_ports core_rst_n]
# RX lane A reset held inactive, as core_rst_n.
set_case_analysis 1 [get_ports rxa_rst_n]
# RX lane B reset held inactive, as core_rst_n.
set_case_analysis 1 [get_ports rxb_rst_n]
# Ring reset held inactive, as core_rst_n.
set_case_analysis 1 [get_ports ring_rst_n]

# Drivers and loads
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Core domain ports, 40% of the shift period
# Chains 0 to 16 run on core_clk, 17 on rxa_clk, 18 on rxb_clk, 19 on ring_clk.
set core_inputs {eng_ready[*] res_valid[*] res_data[*] res_tag[*]}
set core_outputs {eng_valid[*] eng_key[*] eng_profile[*] eng_tag[*] res_ready[*] txa_data[*] txa_ctl[*] txa_valid txb_data[*] txb_ctl[*] txb_valid}
for {set chain 0} {$chain < 17} {incr chain} {
    lappend core_inputs "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
}
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -min 0 [get_ports $core_inputs]
set_input_delay {*}$core_outside -max 4000 [get_ports $core_inputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_outputs]
set_output_delay {*}$core_outside -max 4000 [get_ports $core_outputs]

# RX lane ports
set rxa_outside [at_mean_arrival rxa_clk]
set_input_delay {*}$rxa_outside -min 0 [get_ports {rxa_data[*] rxa_ctl[*] rxa_valid scan_in[17]}]
set_input_delay {*}$rxa_outside -max 4000 [get_ports {rxa_data[*] rxa_ctl[*] rxa_valid scan_in[17]}]
set_output_delay {*}$rxa_outside -min 0 [get_ports {scan_out[17]}]
set_output_delay {*}$rxa_outside -max 4000 [get_ports {scan_out[17]}]

set rxb_outside [at_mean_arrival rxb_clk]
set_input_delay {*}$rxb_outside -min 0 [get_ports {rxb_data[*] rxb_ctl[*] rxb_valid scan_in[18]}]
set_input_delay {*}$rxb_outside -max 4000 [get_ports {rxb_data[*] rxb_ctl[*] rxb_valid scan_in[18]}]
set_output_delay {*}$rxb_outside -min 0 [get_ports {scan_out[18]}]
set_output_delay {*}$rxb_outside -max 4000 [get_ports {scan_out[18]}]

# Ring ports
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*] scan_in[19]}]
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in_valid ring_in_data[*] scan_in[19]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*] scan_out[19]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_valid ring_out_data[*] scan_out[19]}]

# Lane A crossings
# The lane's FIFO data, Gray write pointer and flush handshake bits still cross between the RX
# and core clocks while shifting. The clocks have no phase relation, so each path is bounded to one
# core_clk period with latency ignored, and hold is not checked.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks rxa_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rxa_clk] -to [get_clocks core_clk]

# Core to RX for lane A, bounded and without hold for the same reason.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rxa_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rxa_clk]

# Lane B crossings
# The same crossings as lane A, bounded the same way.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks rxb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rxb_clk] -to [get_clocks core_clk]

# Core to RX for lane B, as for lane A.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rxb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rxb_clk]

# Ring crossings
# The ring handshake into the core, bounded to one core_clk period and without hold because the
# clocks are asynchronous.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The handshake back into the ring node, bounded the same way.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
