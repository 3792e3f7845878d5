# the tree builder would give the banks a macro tree of their own, clocked far from the flops,
# so their clock pins leave the clock net here and join the register tree afterwards
set block [ord::get_db_block]
set ::bank_clock_pins {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend ::bank_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
    }
}
utl::info FLW 940 "[llength $::bank_clock_pins] bank clock pins held out of the tree"
