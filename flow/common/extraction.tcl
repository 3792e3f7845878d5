# the platform's via resistances from its setRC.tcl, in ohms
proc platform_cut_resistance {platform} {
    set reader [interp create -safe]
    $reader eval {
        set cuts {}
        proc set_wire_rc {args} {}
        proc set_layer_rc {args} {
            if {[llength $args] % 2 == 0 && [dict exists $args -via] && [dict exists $args -resistance]} {
                dict set ::cuts [dict get $args -via] [dict get $args -resistance]
            }
        }
    }
    $reader invokehidden source $platform/setRC.tcl
    set cuts [$reader eval {set cuts}]
    interp delete $reader
    if {![dict size $cuts]} {
        error "no via resistance in $platform/setRC.tcl"
    }
    dict map {layer resistance} $cuts {
        sta::resistance_ui_sta $resistance
    }
}

proc lef_rect {box} {
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    format "RECT %.4f %.4f %.4f %.4f ;" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

# a cell as LEF, from the database
proc write_master_lef {channel master} {
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set name [$master getName]
    lassign [$master getOrigin] x y
    puts $channel "MACRO $name"
    puts $channel "  CLASS [string map {_ { }} [$master getType]] ;"
    puts $channel [format "  ORIGIN %.4f %.4f ;" [expr {$x / $dbu}] [expr {$y / $dbu}]]
    puts $channel [format "  SIZE %.4f BY %.4f ;" [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]]
    foreach mterm [$master getMTerms] {
        puts $channel "  PIN [$mterm getName]"
        puts $channel "    DIRECTION [$mterm getIoType] ;"
        puts $channel "    USE [$mterm getSigType] ;"
        foreach mpin [$mterm getMPins] {
            puts $channel "    PORT"
            foreach box [$mpin getGeometry] {
                if {[$box isVia]} continue
                puts $channel "      LAYER [[$box getTechLayer] getName] ;"
                puts $channel "        [lef_rect $box]"
            }
            puts $channel "    END"
        }
        puts $channel "  END [$mterm getName]"
    }
    set obstructions [lmap box [$master getObstructions] {
        if {[$box isVia]} continue
        set box
    }]
    if {[llength $obstructions]} {
        puts $channel "  OBS"
        foreach box $obstructions {
            puts $channel "    LAYER [[$box getTechLayer] getName] ;"
            puts $channel "      [lef_rect $box]"
        }
        puts $channel "  END"
    }
    puts $channel "END $name"
}

# the loaded layout's LEF files: the platform's own, and one written here for the other cells
# (a partition's abstract)
proc layout_lefs {platform folder} {
    set lefs [list $platform/lef/[[ord::get_db_tech] getName].lef]
    set others {}
    foreach lib [[ord::get_db] getLibs] {
        set lef $platform/lef/[$lib getName].lef
        if {[file exists $lef]} {
            lappend lefs $lef
        } else {
            lappend others $lib
        }
    }
    if {[llength $others]} {
        set channel [open $folder/cells.lef w]
        puts $channel "VERSION 5.8 ;"
        puts $channel "BUSBITCHARS \"\[\]\" ;"
        puts $channel "DIVIDERCHAR \"/\" ;"
        foreach lib $others {
            foreach master [$lib getMasters] {
                write_master_lef $channel $master
            }
        }
        puts $channel "END LIBRARY"
        close $channel
        lappend lefs $folder/cells.lef
    }
    return $lefs
}

# Sign-off extracts the layout's DEF in OpenROAD, which keeps each wire segment as one resistor
# and puts its couplings at one end. The router's own extraction cuts wires into short pieces
# and read hold on long wires up to 7 ps better, so every timing on routed wires takes OpenROAD's
# extraction of the same DEF. The cut layers get the platform's via resistance, which the
# technology LEF lacks.
proc extract_signoff_spef {platform spef} {
    set work [file rootname $spef].extraction
    file mkdir $work
    file delete -force $spef
    write_def $work/layout.def

    set script [open $work/extract.tcl w]
    foreach lef [layout_lefs $platform $work] {
        puts $script [list read_lef $lef]
    }
    puts $script [list read_def $work/layout.def]
    dict for {layer resistance} [platform_cut_resistance $platform] {
        puts $script "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $resistance"
    }
    puts $script "define_process_corner -ext_model_index 0 X"
    puts $script [list extract_parasitics -ext_model_file $platform/rcx_patterns.rules]
    puts $script [list write_spef $spef]
    close $script

    exec openroad -exit -no_init -no_splash -threads [thread_count] $work/extract.tcl > $work/extract.log 2>@1
    if {![file exists $spef]} {
        error "extraction wrote no $spef, see $work/extract.log"
    }
    file delete $work/layout.def
}
