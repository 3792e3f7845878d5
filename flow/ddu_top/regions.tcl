# X2 port registers in a fence along each partition's north edge, so that every partition
# input leaves a register a few microns from its pin
set fence_height 4.32
for {set k 0} {$k < 4} {incr k} {
    set box [[$block findInst u_part$k] getBBox]
    set region [odb::dbRegion_create $block port_stage$k]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [$box xMin] [$box yMax] [$box xMax] \
        [expr {[$box yMax] + [ord::microns_to_dbu $fence_height]}]
    set group [odb::dbGroup_create $region port_stage$k]
    set members 0
    foreach inst [$block getInsts] {
        if {[regexp "^u_port$k\[./\]" [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    if {!$members} {
        utl::error FLW 945 "no cells of u_port$k for its fence"
    }
    utl::info FLW 946 "u_port$k: $members cells fenced above u_part$k"
}
