# the port registers leave their fixed places for sizing and legalization
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}

# spare cells, about 1% of the placed cells, over the whole core
source $::env(DDU_ROOT)/flow/common/spares.tcl
add_spare_groups 18 clk
