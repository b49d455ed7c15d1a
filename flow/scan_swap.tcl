source flow/setup.tcl
load_stage 3_power_grid

set scan_enable [[block] findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }
set library_masters {}
foreach {plain scan} $scan_flop_map {
    dict set library_masters $plain [[ord::get_db] findMaster $scan]
}

# names, connections and channel groups are kept; the asynchronous synchronizer flops have no scan twin
set swapped 0
set kept {}
foreach inst [[block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $library_masters $master_name]} {
        if {[[$inst getMaster] isSequential]} { dict incr kept $master_name }
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set connections [[$iterm getMTerm] getName] $net }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create [block] [dict get $library_masters $master_name] $name]
    dict for {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$group ne "NULL"} { $group addInst $scan_inst }
    incr swapped
}
puts "scan swap: $swapped flops swapped, left as they are: $kept"

save_stage 4_scan
