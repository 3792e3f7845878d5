# partition settings of the ECO round
set eco_layers {M2 M5}
set eco_clock_layers {M4 M5}
set eco_off_slvt {}

# Hold is padded only at the ends under the base flow's routed margin. A session with both
# corners loaded reads port hold a few ps better than sign-off, which loads one at a time.
set eco_setup_margin $::env(ECO_SETUP_MARGIN)
set eco_hold_margin 4

source [file join [file dirname [info script]] .. common eco.tcl]
