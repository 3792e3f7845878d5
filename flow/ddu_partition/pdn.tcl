add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps; the straps are the supply pins that the top's grid lands on. At a 4.32 um
# pitch some banks met one strap alone and dropped 1.5% under the workload, so the pitch is
# 2.16 um and every bank lies under two straps or more
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.2 -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# straps cross the slot banks and land on their M4 supply bars
define_pdn_grid -name banks -voltage_domains CORE -macro -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} -cells fakeregfile_32x46
add_pdn_connect -grid banks -layers {M4 M5}

