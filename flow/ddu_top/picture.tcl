foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# without a window the display controls are unavailable: drop the supply wires and the taps and
# fillers from this session's copy, so that cells, macros and signal wires show
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
        odb::dbInst_destroy $inst
    }
}
save_image -resolution $::env(RESOLUTION) $::env(PICTURE)
