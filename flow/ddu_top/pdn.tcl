# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# Rails and M5 straps serve the top's own cells. M6 and M7 straps cover the whole L, the partitions
# included, and the chip grid lands on the M7 straps, which are the top's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M6 strap pairs keep clear of the partitions' north and south edges, so that the wires to the
# M5 pins there can drop from M6 and no top M5 strap ends beside a pin. A pair spans 0.672 um of
# its 5.4 um pitch, so the middle of the free gap lies 3.036 um above a pair's lower edge. The
# offset sets the two edges symmetrically about that middle, the height's remainder split
# between them (taken as a shortfall when it is over half a pitch).
set part_box [[$block findInst u_part0] getBBox]
set south_edge [ord::dbu_to_microns [$part_box yMin]]
set edge_gap [expr {fmod([ord::dbu_to_microns [$part_box dy]], 5.4)}]
if {$edge_gap > 2.7} {
    set edge_gap [expr {$edge_gap - 5.4}]
}
set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set m6_offset [expr {fmod($south_edge - (3.036 - $edge_gap / 2) - $core_y + 10.8, 5.4)}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 cuts at the default pitch break the kit's via spacing rule
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

# partitions: their M5 straps are their supply pins, joined from the top's M6 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells ddu_partition -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M5 M6}

# lane buffers: M4 supply pins, joined from M5 straps of their own
# A buffer draws 7 mW through its M4 bars, and the top's 5.4 um strap pitch left one or two M5
# straps across its 8.4 um width, which gave most of the top's drop. Straps at 1.08 um put seven
# pairs over each buffer. The grid's halo stays inside the cut rows, so that the rails beside a
# buffer keep the top's straps and their vias.
define_pdn_grid -name lane_buffers -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {1.0 0.45 1.0 0.45}
add_pdn_stripe -grid lane_buffers -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid lane_buffers -layers {M4 M5}
add_pdn_connect -grid lane_buffers -layers {M5 M6}

pdngen
