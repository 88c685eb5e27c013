include = ["signoff/terrapin_lar.limits.toml", "signoff/terrapin_lar_eco3.frozen.toml"]
design = "eco/terrapin_lar_eco3.json"
patience = 3

# Release 1.3: the ECO's layout, and its synthesized netlist, which is release 1.2's synthesized
# netlist with the same change planned against it (make eco3-netlist). The netlist that synthesis
# writes from the patched sources, build/eco3/synth, is the reference that the plan is proved against.
[vars]
layout = "build/eco3"

[files]
synth = "$layout/netlist/terrapin_lar.v"
def = "$layout/final/terrapin_lar.def"
gds = "$layout/final/terrapin_lar.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Lane flush timing of the write half, which the main bench's runs leave untested
[[extra_bench]]
top = "terrapin_lar_mutants_tb"
files = ["build/eco3/src/tb/terrapin_lar_mutants_tb.sv"]
plusargs = ["+test=lane_flush +seed=1"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco3/src/tb/fakeram_256x64_model.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after the first global placement"

[power]
workload = "test=workload,seed=1"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_fifo_a.write_gray", "u_lane_fifo_a.write_request", "u_lane_fifo_a.write_acknowledge", "u_lane_fifo_a.read_request", "u_lane_fifo_a.read_acknowledge", "u_lane_fifo_b.write_gray", "u_lane_fifo_b.write_request", "u_lane_fifo_b.write_acknowledge", "u_lane_fifo_b.read_request", "u_lane_fifo_b.read_acknowledge", "u_ring_node.request", "u_config_regs.acknowledge", "u_core_reset.reset_stage2_reg"]
reason = "Gray write pointers and the two-sided flush handshake of each lane FIFO, the ring request and acknowledge levels and the core reset status seen by the ring node, each bit through a two-flop sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_lane_fifo_a.memory", "u_lane_fifo_b.memory"]
reason = "FIFO words, read through the read multiplexer only after the synchronized Gray write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.request_data"]
reason = "ring access fields, held from the launch of a request until its acknowledge falls, and taken by the core only after the synchronized request level rises"

[[crossing]]
scheme = "qualified"
from = ["u_config_regs.read_data", "u_config_regs.response_ok"]
reason = "read data and response flag, held from the access until the next one, and taken by the ring node only after the synchronized acknowledge level rises"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "rxa_rst_n", "rxb_rst_n", "ring_rst_n"]
reason = "outside reset pins, asserted asynchronously and released through the reset_sync of their own domain (one per TX lane for core_rst_n as well)"

# Goals of the ECO
# The ceilings are twice the estimates of the patch plan of the trials before the form was final
# (runs/018, trials 13 to 16): 755 new cells, and 2,128 nets rerouted, which is at most 1,509 changed
# nets (a net for each new cell and for each of the 754 rewired pins) times the ratio of nets rerouted
# to nets changed in release 1.1 (1,541 to 1,094), since the detailed router also takes up untouched
# neighbours. The plan that make eco3 builds (build/eco3/patch/report.json) is smaller: 699 new cells
# and 754 rewired pins. The stage's list of changes adds 811 cells, the plan's and the repair's.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1510

[[goal]]
figure = "nets_rerouted"
max = 4256
