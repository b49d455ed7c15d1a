# spare clusters from the sites file, inputs tied low, outputs open
proc place_spare_clusters {path} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set recipe {}
    set sites {}
    foreach line $lines {
        switch -- [lindex $line 0] {
            recipe { lappend recipe [lrange $line 1 end] }
            ties { lassign [lrange $line 1 end] tie_master fanout }
            site { lappend sites [lrange $line 1 end] }
        }
    }
    if {![llength $recipe] || ![llength $sites] || ![info exists fanout]} { error "$path holds no spare recipe or sites" }

    set db [ord::get_db]
    set cells 0
    foreach site $sites {
        lassign $site index x y
        set group [channel_group_at $x $y]
        set inputs {}
        set made {}
        set counts {}
        foreach entry $recipe {
            set pins [lassign $entry function master count]
            for {set k 0} {$k < $count} {incr k} {
                dict incr counts $function
                set name spare_${index}_${function}_[expr {[dict get $counts $function] - 1}]
                set inst [odb::dbInst_create [block] [$db findMaster $master] $name]
                lappend made $inst
                foreach pin $pins { lappend inputs [$inst findITerm $pin] }
            }
        }

        # each tie serves up to its fanout of inputs
        set ties [expr {([llength $inputs] + $fanout - 1) / $fanout}]
        for {set t 0} {$t < $ties} {incr t} {
            set tie [odb::dbInst_create [block] [$db findMaster $tie_master] spare_${index}_tie_$t]
            set net [odb::dbNet_create [block] spare_${index}_low_$t]
            [$tie findITerm L] connect $net
            foreach iterm [lrange $inputs [expr {$t * $fanout}] [expr {($t + 1) * $fanout - 1}]] { $iterm connect $net }
            $net setDoNotTouch 1
            lappend made $tie
        }

        # gates and ties under dont_touch, flops free for the tree builder
        foreach inst $made {
            if {![string match *_flop_* [$inst getName]]} { $inst setDoNotTouch 1 }
        }

        # in a row around the site, for the legalizer to spread
        set offset [expr {-0.3 * [llength $made] / 2}]
        foreach inst $made {
            $inst setLocation [microns [expr {$x + $offset}]] [microns $y]
            $inst setPlacementStatus PLACED
            if {$group ne "NULL"} { $group addInst $inst }
            set offset [expr {$offset + 0.3}]
            incr cells
        }
    }
    puts "spares: [llength $sites] clusters, $cells cells with ties"
}

proc channel_group_at {x y} {
    foreach region [[block] getRegions] {
        foreach box [$region getBoundaries] {
            if {[microns $x] >= [$box xMin] && [microns $x] <= [$box xMax] && [microns $y] >= [$box yMin] && [microns $y] <= [$box yMax]} {
                return [[block] findGroup [$region getName]]
            }
        }
    }
    return NULL
}

# The metal revision's tie pairs stand beside the capture flop of their read-data bit, so that a metal-only
# revision changes short wires there.
proc metal_revision_ties {} {
    set ties {}
    foreach inst [[block] getInsts] {
        if {[regexp {g_metal_rev\\?\[(\d+)\\?\]\.u_bit\.u_(high|low)$} [$inst getName] -> bit side]} {
            lappend ties [list $inst $bit $side]
        }
    }
    if {[llength $ties] != 16} { error "expected 16 metal revision ties, found [llength $ties]" }
    return $ties
}

# held from the first placement on, because the unread tie of each pair has no load
proc keep_metal_revision {} {
    foreach entry [metal_revision_ties] {
        set inst [lindex $entry 0]
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
        }
    }
}

proc place_metal_revision {} {
    foreach inst [[block] getInsts] {
        if {[regexp {^u_control\.rdata\\?\[(\d+)\\?\]} [$inst getName] -> bit] && [[$inst getMaster] isSequential]} {
            dict set flops $bit $inst
        }
    }
    set ties [metal_revision_ties]

    foreach entry $ties {
        lassign $entry inst bit side
        if {![dict exists $flops $bit]} { error "no read-data flop for metal revision bit $bit" }
        set box [[dict get $flops $bit] getBBox]
        set x [expr {[$box xMin] + ($side eq "high" ? -[microns 0.5] : [microns 0.5])}]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus PLACED
    }
    puts "metal revision: [llength $ties] ties placed beside the read-data flops"
}

# spares and revision ties keep their places from here on
proc fix_spares {} {
    set fixed 0
    foreach inst [[block] getInsts] {
        if {[string match spare_* [$inst getName]] || [regexp {g_metal_rev\\?\[\d+\\?\]\.u_bit\.u_} [$inst getName]]} {
            $inst setPlacementStatus FIRM
            incr fixed
        }
    }
    puts "spares: $fixed cells fixed"
}
