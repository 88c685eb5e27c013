# Terrapin-LAR functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 888.889 [get_ports core_clk]

# Forwarded TX clocks
# Each lane's clock_forward buffer drives its TX clock pin from core_clk, so the clock at the pin
# is a copy of core_clk that the TX outputs are compared against.
create_generated_clock -name txa_clk -source [get_ports core_clk] -master_clock core_clk -divide_by 1 [get_ports txa_clk]
create_generated_clock -name txb_clk -source [get_ports core_clk] -master_clock core_clk -divide_by 1 [get_ports txb_clk]

# RX lane clocks, 937.5 MHz plus 200 ppm
create_clock -name rxa_clk -period 1066.4 [get_ports rxa_clk]
create_clock -name rxb_clk -period 1066.4 [get_ports rxb_clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 26.7 [get_clocks {core_clk txa_clk txb_clk}]
set_clock_uncertainty -setup 32 [get_clocks {rxa_clk rxb_clk}]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macro has a typical view only, so its delays get a 10% derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Drivers and loads
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# RX lanes
# Data is valid from 300 ps before to 300 ps after each rising edge at the pins, so it may
# change from 300 ps after one edge until 300 ps before the next.
set_input_delay -clock rxa_clk -min 300 [get_ports {rxa_data[*] rxa_ctl[*] rxa_valid}]
set_input_delay -clock rxa_clk -max 766.4 [get_ports {rxa_data[*] rxa_ctl[*] rxa_valid}]
set_input_delay -clock rxb_clk -min 300 [get_ports {rxb_data[*] rxb_ctl[*] rxb_valid}]
set_input_delay -clock rxb_clk -max 766.4 [get_ports {rxb_data[*] rxb_ctl[*] rxb_valid}]

# TX lanes
# Every TX output must switch within 50 ps of its forwarded clock edge at the pins. The check is
# moved onto the launching edge (setup 0, hold -1), so the setup check bounds the latest switch
# to 50 ps after the clock and the hold check the earliest to 50 ps before it.
set_output_delay -clock txa_clk -max -50 [get_ports {txa_data[*] txa_ctl[*] txa_valid}]
set_output_delay -clock txa_clk -min 50 [get_ports {txa_data[*] txa_ctl[*] txa_valid}]
set_multicycle_path 0 -setup -from [get_clocks core_clk] -to [get_ports {txa_data[*] txa_ctl[*] txa_valid}]
set_multicycle_path -1 -hold -from [get_clocks core_clk] -to [get_ports {txa_data[*] txa_ctl[*] txa_valid}]

set_output_delay -clock txb_clk -max -50 [get_ports {txb_data[*] txb_ctl[*] txb_valid}]
set_output_delay -clock txb_clk -min 50 [get_ports {txb_data[*] txb_ctl[*] txb_valid}]
# Same-edge check for lane B, as for lane A above.
set_multicycle_path 0 -setup -from [get_clocks core_clk] -to [get_ports {txb_data[*] txb_ctl[*] txb_valid}]
set_multicycle_path -1 -hold -from [get_clocks core_clk] -to [get_ports {txb_data[*] txb_ctl[*] txb_valid}]

# Engine and result ports
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -min 0 [get_ports {eng_ready[*] res_valid[*] res_data[*] res_tag[*]}]
set_input_delay {*}$core_outside -max 355 [get_ports {eng_ready[*] res_valid[*] res_data[*] res_tag[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {eng_valid[*] eng_key[*] eng_profile[*] eng_tag[*] res_ready[*]}]
set_output_delay {*}$core_outside -max 445 [get_ports {eng_valid[*] eng_key[*] eng_profile[*] eng_tag[*] res_ready[*]}]

# Ring ports, 40% of the ring period
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan ports
# Chains 0 to 16 run on core_clk, 17 on rxa_clk, 18 on rxb_clk, 19 on ring_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 17} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -max 355 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -max 445 [get_ports $core_scan_out]

set rxa_outside [at_mean_arrival rxa_clk]
set_input_delay {*}$rxa_outside -min 0 [get_ports {scan_in[17]}]
set_input_delay {*}$rxa_outside -max 355 [get_ports {scan_in[17]}]
set_output_delay {*}$rxa_outside -min 0 [get_ports {scan_out[17]}]
set_output_delay {*}$rxa_outside -max 445 [get_ports {scan_out[17]}]

set rxb_outside [at_mean_arrival rxb_clk]
set_input_delay {*}$rxb_outside -min 0 [get_ports {scan_in[18]}]
set_input_delay {*}$rxb_outside -max 355 [get_ports {scan_in[18]}]
set_output_delay {*}$rxb_outside -min 0 [get_ports {scan_out[18]}]
set_output_delay {*}$rxb_outside -max 445 [get_ports {scan_out[18]}]

set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[19]}]
set_input_delay {*}$ring_outside -max 355 [get_ports {scan_in[19]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[19]}]
set_output_delay {*}$ring_outside -max 445 [get_ports {scan_out[19]}]

# Scan enable
# It is left free here, so that shift paths are timed and hold-repaired with the functional paths.
# It changes only while the tester holds the clocks, and it reaches the flops and clock gates of all
# four domains, so it is taken as an asynchronous input: no clock phase, one core_clk period from
# the pin to every endpoint, and no hold check.
set_input_delay -clock core_clk 0 [get_ports scan_en]
set_max_delay 888.889 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# Resets
# Each reset asserts asynchronously through its domain's reset synchronizer, which also clears
# the domain's valid and ready outputs at once. Its pin is bounded to one core_clk period to every
# endpoint instead of being timed to a clock edge, and has no hold check because it is asynchronous.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay 888.889 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

set_input_delay -clock rxa_clk 0 [get_ports rxa_rst_n]
# RX lane A reset, bounded as core_rst_n above.
set_max_delay 888.889 -ignore_clock_latency -from [get_ports rxa_rst_n]
set_false_path -hold -from [get_ports rxa_rst_n]

set_input_delay -clock rxb_clk 0 [get_ports rxb_rst_n]
# RX lane B reset, bounded as core_rst_n above.
set_max_delay 888.889 -ignore_clock_latency -from [get_ports rxb_rst_n]
set_false_path -hold -from [get_ports rxb_rst_n]

set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
# Ring reset, bounded as core_rst_n above.
set_max_delay 888.889 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Lane A crossings
# RX to core: the FIFO entries through the read multiplexer into the read register, and the Gray write
# pointer and the write half's flush request and acknowledge into their synchronizers. The clocks have no
# phase relation, so each path is bounded to one core_clk period with latency ignored, and hold is not checked.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks rxa_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rxa_clk] -to [get_clocks core_clk]

# Core to RX: the read half's flush request and acknowledge into their synchronizers, bounded and
# without hold for the same reason. No read pointer crosses.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rxa_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rxa_clk]

# Lane B crossings
# The same FIFO data, pointer and flush crossings as lane A, bounded the same way.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks rxb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rxb_clk] -to [get_clocks core_clk]

# Core to RX for lane B, as for lane A.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rxb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rxb_clk]

# Ring crossings
# The ring node's request level and held access fields into the core, bounded to one core_clk period
# and without hold because the clocks are asynchronous.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The core's acknowledge level, response flag, read data and reset status back into the ring node, bounded the same way.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
