# Timing modes

# Read the functional and shift constraints as two modes
# In shift mode the RX inputs may change as early as the lane clock's mean arrival, so the capture
# flops on late leaves need hold delay that the functional mode never asks for. The corners slow
# and fast time the functional mode, and shift_slow and shift_fast the shift mode. Call this once
# the tree is built, so that both files find their reference pins on it.
proc read_modes {} {
    read_sdc -mode func constraints/func.sdc
    read_sdc -mode shift constraints/shift.sdc
    define_scene shift_slow -mode shift -liberty $::env(SLOW_LIBS)
    define_scene shift_fast -mode shift -liberty $::env(FAST_LIBS)
    set_mode func
}

# Read both modes again once the parasitics change
# The port budgets take their reference register from the clock arrivals when the SDC is read, so
# a file read before the wires are annotated takes a register that is not at the mean. That put
# the engine ports' hold 4.5 ps apart from sign-off's.
proc reread_modes {} {
    read_sdc -mode shift constraints/shift.sdc
    read_sdc -mode func constraints/func.sdc
    set_mode func
}
