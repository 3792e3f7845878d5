# top settings of the ECO round
set eco_layers {M2 M7}
set eco_clock_layers {M4 M7}

# the partitions' 20 ps minimum input delay rests on the clock-to-output of the port registers
# beside them, which SLVT would cut
set eco_off_slvt {u_port*}

# hold at the margin of the base flow's routed repair, at the ends under it
set eco_setup_margin $::env(ECO_SETUP_MARGIN)
set eco_hold_margin 10

# The metal fix of the counters adds a gate input to each decode register's output, which
# cost the response register 57 ps, so those paths keep 60 ps more than the 30 ps of the
# constraints.
set eco_reserve [list {u_regs.response_data*/CLK} 90]

source [file join [file dirname [info script]] .. common eco.tcl]
