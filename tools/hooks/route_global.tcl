# Trunk layers (laypnr)

# Hold the core_clk trunk to M6 and M7
# laypnr keeps a net to the layers that set_net_routing gives, so the trunk's east-west run takes
# M6 and its north-south run M7. OpenROAD has no per-net layer range.
set_net_routing -layers M6-M7 [get_nets {core_clk core_clk_trunk_*}]
