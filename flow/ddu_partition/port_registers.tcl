source $::env(DDU_ROOT)/flow/common/clock.tcl

# the register behind each registered port, with the port's place along its edge
proc registered_ports {block edge} {
    set die [$block getDieArea]
    set found {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] ne "SIGNAL" || [regexp {^(clk|uk_ready|im_ready|scan_en|test_mode|scan_in|scan_out)} $name]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set box [$bterm getBBox]
        set on_north [expr {[$box yMax] >= [$die yMax]}]
        if {$on_north != ($edge eq "north")} continue
        set register ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![is_register $inst]} continue
            if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
                set register $inst
            } elseif {[$bterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "D"} {
                set register $inst
            }
        }
        if {$register ne ""} {
            lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] $register]
        }
    }
    return [lsort -integer -index 0 $found]
}

# deals the registers in pin order over a few rows beside the edge, each as near its pin as the
# rows allow; the rows next to the edge stay free for the port buffers
proc line_up {block edge depth skip} {
    set core [$block getCoreArea]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set orients {}
    foreach row [$block getRows] {
        dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
    }
    set rows [lsort -integer [dict keys $orients]]
    if {$edge eq "north"} {
        set rows [lreverse $rows]
    }
    set rows [lrange $rows $skip [expr {$skip + $depth - 1}]]
    set cursor [lrepeat $depth [$core xMin]]
    set index 0
    foreach item [registered_ports $block $edge] {
        lassign $item pin register
        set lane [expr {$index % $depth}]
        set width [[$register getMaster] getWidth]
        set x [expr {$pin - $width / 2}]
        set x [expr {max($x, [lindex $cursor $lane])}]
        set x [expr {min($x, [$core xMax] - $width)}]
        set x [expr {[$core xMin] + (($x - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
        set y [lindex $rows $lane]
        $register setOrient [dict get $orients $y]
        $register setLocation $x $y
        $register setPlacementStatus FIRM
        lset cursor $lane [expr {$x + $width}]
        incr index
    }
    return $index
}

# each output register drives its port buffer straight, in the strongest LVT sizes, and neither
# cell nor net may change afterwards: repair otherwise slips hold cells between them. The
# register's other loads, its own hold mux and the next scan input, move behind a buffer of their
# own, where hold repair can still reach the scan path
proc direct_outputs {block register_cell buffer_cell load_cell} {
    set db [ord::get_db]
    set fixed {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL" || [string match scan_out* [$bterm getName]]} continue
        set buffer [driver_of [$bterm getNet]]
        if {$buffer eq "" || ![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
            utl::warn FLW 945 "[$bterm getName] has no port buffer"
            continue
        }
        set repeaters {}
        set register [driver_of [[$buffer findITerm A] getNet]]
        while {$register ne "" && [regexp {^(BUF|HB)} [[$register getMaster] getName]]} {
            lappend repeaters [$register getName]
            set register [driver_of [[$register findITerm A] getNet]]
        }
        if {$register eq "" || ![is_register $register]} {
            utl::warn FLW 946 "[$bterm getName] is not driven by a register through buffers"
            continue
        }
        if {[llength $repeaters]} {
            remove_buffers [get_cells $repeaters]
        }
        $register swapMaster [$db findMaster $register_cell]
        $buffer swapMaster [$db findMaster $buffer_cell]
        set output [[$buffer findITerm A] getNet]
        set loads [lmap iterm [$output getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getInst] eq $buffer} continue
            set iterm
        }]
        if {[llength $loads]} {
            set fanout [odb::dbInst_create $block [$db findMaster $load_cell] [$register getName]_load_buffer]
            set net [odb::dbNet_create $block [$register getName]_loads]
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $net
            }
            [$fanout findITerm A] connect $output
            [$fanout findITerm Y] connect $net
            $fanout setLocation {*}[$register getLocation]
            $fanout setPlacementStatus PLACED
        }
        lappend fixed $register $buffer $output [$bterm getNet]
    }
    foreach object $fixed {
        $object setDoNotTouch 1
    }
    return [expr {[llength $fixed] / 4}]
}
