# static drop at the typical corner, fed over the M5 straps that form the supply pins
set library $::env(PLATFORM_DIR)/lib/NLDM
foreach vt $::env(FLOW_VTS) {
    foreach group {SEQ_%s_TT_nldm_220123.lib INVBUF_%s_TT_nldm_220122.lib.gz SIMPLE_%s_TT_nldm_211120.lib.gz
        AO_%s_TT_nldm_211120.lib.gz OA_%s_TT_nldm_211120.lib.gz} {
        read_liberty $library/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty $library/fakeregfile_32x46.lib
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# switching as a busy workload; each slot bank takes its own 1.0 mW
set_power_activity -input -activity 0.2
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power 1.0e-3
    }
}
report_power

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    check_power_grid -net $net
    analyze_power_grid -net $net -source_type STRAPS -voltage_file $::env(OUT)/ir_$net.csv
}
