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
# earlier than the rest of the tree; returns the new leaves
proc advance_registers {block registers} {
    set buffers {}
    set groups {}
    foreach inst $registers {
        set net [[$inst findITerm CLK] getNet]
        dict lappend groups [$net getName] $inst
    }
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
        lappend buffers $buffer
        remove_idle_buffer $leaf
        remove_idle_buffer $parent
    }
    return $buffers
}

proc remove_idle_buffer {inst} {
    set out [[$inst findITerm Y] getNet]
    if {[llength [$out getITerms]] > 1 || [llength [$out getBTerms]]} return
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
}

# least setup or hold slack at the data pins of the registers on a leaf
proc leaf_margin {leaf} {
    set worst ""
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        set pin [get_pins [[$iterm getInst] getName]/D]
        set margin [expr {min([get_property $pin slack_max], [get_property $pin slack_min])}]
        if {$worst eq "" || $margin < $worst} {
            set worst $margin
        }
    }
    return $worst
}

# each leaf takes the size that leaves its registers the widest margin over setup and hold; a
# leaf's size moves the leaves beside it, so the sizes are chosen twice
proc balance_leaves {leaves {masters {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
        BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}}} {
    set db [ord::get_db]
    foreach pass {1 2} {
        foreach leaf $leaves {
            set best [$leaf getMaster]
            set best_margin [leaf_margin $leaf]
            foreach name $masters {
                $leaf swapMaster [$db findMaster $name]
                set margin [leaf_margin $leaf]
                if {$margin > $best_margin} {
                    set best [$leaf getMaster]
                    set best_margin $margin
                }
            }
            $leaf swapMaster $best
        }
    }
    set worst ""
    foreach leaf $leaves {
        set margin [leaf_margin $leaf]
        utl::info FLW 948 [format "%s: %s, %.1f ps" [$leaf getName] [[$leaf getMaster] getName] $margin]
        if {$worst eq "" || $margin < $worst} {
            set worst $margin
        }
    }
    return $worst
}

# the registers on the leaves and the repeaters between them and their input ports
proc leaf_port_cells {leaves} {
    set found {}
    foreach leaf $leaves {
        foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
            lappend found [$iterm getInst]
            set net [[[$iterm getInst] findITerm D] getNet]
            while {![llength [$net getBTerms]]} {
                set driver [driver_of $net]
                if {$driver eq "" || ![is_repeater $driver]} break
                lappend found $driver
                set net [[$driver findITerm A] getNet]
            }
        }
    }
    return $found
}

# the buffer that a register's data comes through from its input port
proc port_buffer {register} {
    set net [[$register findITerm D] getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_repeater $driver]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
        if {[llength [$net getBTerms]]} {
            return $driver
        }
    }
}

# each port buffer of the registers on the leaves takes the size and threshold voltage that leave
# its register the widest margin over setup and hold
proc balance_port_buffers {leaves masters} {
    set db [ord::get_db]
    set worst ""
    foreach leaf $leaves {
        foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
            set register [$iterm getInst]
            set buffer [port_buffer $register]
            if {$buffer eq ""} continue
            set pin [get_pins [$register getName]/D]
            set best [$buffer getMaster]
            set best_margin [expr {min([get_property $pin slack_max], [get_property $pin slack_min])}]
            foreach name $masters {
                $buffer swapMaster [$db findMaster $name]
                set margin [expr {min([get_property $pin slack_max], [get_property $pin slack_min])}]
                if {$margin > $best_margin} {
                    set best [$buffer getMaster]
                    set best_margin $margin
                }
            }
            $buffer swapMaster $best
            if {$worst eq "" || $best_margin < $worst} {
                set worst $best_margin
            }
        }
    }
    return $worst
}
