# a clock buffer fed from the clock port through buffers alone
proc ungated {inst} {
    while {1} {
        set net [[$inst findITerm A] getNet]
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set inst $driver
    }
}

# ungated clock buffers whose nets reach register clock pins
proc clock_leaf_drivers {block} {
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        if {![ungated $inst]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[string match SDF* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} {
                    lappend leaves $inst
                    break
                }
            }
        }
    }
    return [lsort -unique $leaves]
}

proc nearest_instance {instances x y} {
    set best ""
    foreach inst $instances {
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

proc is_register {inst} {
    regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# registers that take a port's data, or give it, through repeaters alone
proc port_registers {block skip {direction ""}} {
    set found {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getName] in $skip || [$bterm getSigType] ne "SIGNAL"} continue
        if {$direction ne "" && [$bterm getIoType] ne $direction} continue
        set nets [list $net]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set input [$iterm isInputSignal]
                if {[$bterm getIoType] eq "INPUT" && $input} {
                    if {[is_register $inst] && [[$iterm getMTerm] getName] in {D SI}} {
                        lappend found $inst
                    } elseif {[is_repeater $inst]} {
                        foreach out [$inst getITerms] {
                            if {[$out isOutputSignal]} { lappend nets [$out getNet] }
                        }
                    }
                } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
                    if {[is_register $inst]} {
                        lappend found $inst
                    } elseif {[is_repeater $inst]} {
                        foreach in [$inst getITerms] {
                            if {[$in isInputSignal] && [$in getNet] ne "NULL"} { lappend nets [$in getNet] }
                        }
                    }
                }
            }
        }
    }
    return [lsort -unique $found]
}

proc use_low_vt {insts} {
    set db [ord::get_db]
    foreach inst $insts {
        set name [[$inst getMaster] getName]
        if {[regsub {_R$} $name _L low]} {
            $inst swapMaster [$db findMaster $low]
        }
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# registers moved to a new leaf one buffer nearer the root, so that they are clocked that much
# earlier than the rest of the tree
proc advance_registers {block registers} {
    set groups {}
    foreach inst $registers {
        set net [[$inst findITerm CLK] getNet]
        dict lappend groups [$net getName] $inst
    }
    set moved 0
    dict for {name insts} $groups {
        set leaf [driver_of [$block findNet $name]]
        if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
        set parent [driver_of [[$leaf findITerm A] getNet]]
        if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} continue
        set source [[$parent findITerm A] getNet]

        set buffer [odb::dbInst_create $block [$leaf getMaster] [$leaf getName]_early]
        set early [odb::dbNet_create $block [$leaf getName]_early_clock]
        $early setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $early
        set x 0
        set y 0
        foreach inst $insts {
            set iterm [$inst findITerm CLK]
            $iterm disconnect
            $iterm connect $early
            lassign [$inst getLocation] ix iy
            incr x $ix
            incr y $iy
        }
        $buffer setLocation [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
        $buffer setPlacementStatus PLACED
        incr moved [llength $insts]
        remove_idle_buffer $leaf
        remove_idle_buffer $parent
    }
    return $moved
}

proc remove_idle_buffer {inst} {
    set out [[$inst findITerm Y] getNet]
    if {[llength [$out getITerms]] > 1 || [llength [$out getBTerms]]} return
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
}
