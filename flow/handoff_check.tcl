source flow/setup.tcl
set view $::env(HANDOFF_VIEW)
set handoff $::env(HANDOFF_DIR)
set dump_file $::env(HANDOFF_DUMP)

proc need {file} {
    if {![file isfile $file] || [file size $file] == 0} { error "missing or empty: $file" }
    return $file
}

proc write_shapes {out name boxes} {
    foreach box $boxes {
        set layer [$box getTechLayer]
        set layer [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
        puts $out "shape $name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}

# Buffers and inverters are followed back, so that a port held by a tie cell reads as constant.
proc source_of {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
            }
            return -
        }
        set inst [$driver getInst]
        set inputs [lmap iterm [$inst getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
        if {![llength $inputs]} { return constant }
        if {[llength $inputs] > 1 || [[lindex $inputs 0] getNet] eq "NULL"} { return [[$inst getMaster] getName] }
        set net [[lindex $inputs 0] getNet]
    }
    return -
}

# the routed layout, with the loads of each input and the source of each output
proc write_layout {out} {
    set die [[block] getDieArea]
    puts $out "units [[block] getDbUnitsPerMicron]"
    puts $out "design [[block] getName] [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
    foreach bterm [[block] getBTerms] {
        set name [$bterm getName]
        puts $out "pin $name [$bterm getIoType] [$bterm getSigType]"
        foreach bpin [$bterm getBPins] { write_shapes $out $name [$bpin getBoxes] }
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            puts $out "port $name 0 -"
        } elseif {[$bterm getIoType] eq "INPUT"} {
            set sinks [llength [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]]
            puts $out "port $name $sinks -"
        } else {
            puts $out "port $name - [source_of $net]"
        }
    }
}

set out [open $dump_file w]
switch $view {
    abstract {
        read_lef [need $tech_lef]
        read_lef -library [need $handoff/ndpsync.lef]
        puts $out "units [[[ord::get_db] getTech] getDbUnitsPerMicron]"
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                puts $out "macro [$master getName] [$master getType] [$master getWidth] [$master getHeight]"
                foreach mterm [$master getMTerms] {
                    set name [$mterm getName]
                    puts $out "pin $name [$mterm getIoType] [$mterm getSigType]"
                    foreach mpin [$mterm getMPins] { write_shapes $out $name [$mpin getGeometry] }
                }
            }
        }
    }
    def {
        read_lef [need $tech_lef]
        foreach lef $cell_lefs { read_lef [need $lef] }
        foreach master $macro_masters { read_lef [need $platform_dir/lef/$master.lef] }
        read_def [need $handoff/ndpsync.def]
        write_layout $out
    }
    odb {
        read_db [need $handoff/ndpsync.odb]
        write_layout $out
    }
    slow - typical - fast {
        read_liberty [need $handoff/ndpsync_$view.lib]
        foreach cell [get_lib_cells */*] {
            puts $out "cell [get_name [get_property $cell library]] [get_name $cell] [get_property $cell area]"
        }
    }
    default { error "unknown view $view" }
}
close $out

if {$view in {slow typical fast}} {
    foreach cell [get_lib_cells */*] { report_lib_cell [get_full_name $cell] >> $dump_file }
}
