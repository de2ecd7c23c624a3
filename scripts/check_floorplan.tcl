# Holds a placed mbd database to the floorplan and scan targets of the flow.
# usage: openroad -no_init -exit scripts/check_floorplan.tcl
#   MBD_CHECK_DB (default build/mbd/placed.odb), MBD_CHECK_PATCH (optional script run on the database first)
source flow/setup.tcl

set database build/mbd/placed.odb
if {[info exists ::env(MBD_CHECK_DB)]} {
    set database $::env(MBD_CHECK_DB)
}
if {![file exists $database]} {
    puts "FAIL database: $database does not exist"
    exit 1
}
read_db $database
if {[info exists ::env(MBD_CHECK_PATCH)]} {
    source $::env(MBD_CHECK_PATCH)
}

set block [::mbd::block]
set failures 0
set lines {}
proc result {name ok detail} {
    upvar #0 failures failures lines lines
    set line [format "%-4s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    lappend lines $line
    puts $line
    if {!$ok} {
        incr failures
    }
}

proc box_um {box} {
    return [list [::mbd::um [$box xMin]] [::mbd::um [$box yMin]] [::mbd::um [$box xMax]] [::mbd::um [$box yMax]]]
}

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [::mbd::core_box] core_x0 core_y0 core_x1 core_y1
lassign [::mbd::band_geometry] ram_width ram_height band_width band_height

# Outline
set ratio [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
result outline [expr {abs($ratio / $::mbd::aspect - 1.0) <= 0.02}] \
    [format "die %.2f x %.2f um, %.3f:1 against %.1f:1" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $ratio $::mbd::aspect]

# Cell utilization of this database, for the record
# Fill, decap, tap and end-cap cells are left out, as they are from the starting utilization that sized the core.
# The clock tree and the repair buffers stay in, so the figure grows with each stage after placement.
proc physical_only {master} {
    if {[string match "ENDCAP*" [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        return 1
    }
    return [regexp {^(FILLER|DECAP|TAPCELL|PHY_EDGE)} [$master getName]]
}

set cell_area 0.0
set macro_area 0.0
set logic_count 0
set physical_count 0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[::mbd::um [$master getWidth]] * [::mbd::um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    lappend cells $inst
    if {[physical_only $master]} {
        incr physical_count
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr logic_count
    }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
result utilization 1 [format "%.1f%% cell utilization of %s (%d cells of %.0f um2 and %d macros of %.0f um2 in a core of %.0f um2, %d fill, decap and tap cells left out)" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] [file tail $database] $logic_count $cell_area \
    [llength $macros] $macro_area $core_area $physical_count]

# Macros: placed, inside the core, apart, and no cell inside a halo
set bad {}
foreach macro $macros {
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend bad "[::mbd::name $macro] is [$macro getPlacementStatus]"
    }
    if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
        lappend bad "[::mbd::name $macro] is outside the core"
    }
}
result macros_placed [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join $bad "; "] : "[llength $macros] macros"}]

set intruders {}
foreach macro $macros {
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    set hx0 [expr {$x0 - $::mbd::halo_x + 1e-6}]
    set hy0 [expr {$y0 - $::mbd::halo_y + 1e-6}]
    set hx1 [expr {$x1 + $::mbd::halo_x - 1e-6}]
    set hy1 [expr {$y1 + $::mbd::halo_y - 1e-6}]
    foreach cell $cells {
        if {[$cell getPlacementStatus] eq "NONE"} continue
        lassign [box_um [$cell getBBox]] cx0 cy0 cx1 cy1
        if {$cx0 < $hx1 && $hx0 < $cx1 && $cy0 < $hy1 && $hy0 < $cy1} {
            lappend intruders "[::mbd::name $cell] in the halo of [::mbd::name $macro]"
        }
    }
    foreach other $macros {
        if {$other eq $macro} continue
        lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
        if {$ox0 < $x1 - 1e-6 && $x0 < $ox1 - 1e-6 && $oy0 < $y1 - 1e-6 && $y0 < $oy1 - 1e-6} {
            lappend intruders "[::mbd::name $other] overlaps [::mbd::name $macro]"
        }
    }
}
result macro_halos [expr {[llength $intruders] == 0}] \
    [expr {[llength $intruders] ? "[llength $intruders]: [join [lrange $intruders 0 4] {; }]" : [format "halo %.3f x %.3f um clear" $::mbd::halo_x $::mbd::halo_y]}]

# Ring band: against the north and east core edges, pins of each channel's macros facing the channel,
# clock pins at the band's midline
set wrong {}
set ring [::mbd::ring_macros]
set band_top 0.0
set band_right 0.0
set band_middle [expr {$core_y1 - $band_height / 2.0}]
dict for {group slices} $ring {
    dict for {slice inst} $slices {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set band_top [expr {max($band_top, $y1)}]
        set band_right [expr {max($band_right, $x1)}]
        set row [expr {($y0 + $y1) / 2.0 > $band_middle ? "north" : "south"}]
        dict lappend rows $slice,$row [list $x0 $inst]
    }
}
foreach key [lsort [dict keys $rows]] {
    lassign [split $key ,] slice row
    set pair [lsort -real -index 0 [dict get $rows $key]]
    if {[llength $pair] != 2} {
        lappend wrong "slice $slice has [llength $pair] macros in the $row row"
        continue
    }
    foreach side {left right} entry $pair {
        set inst [lindex $entry 1]
        set expected [dict get $::mbd::ring_orient $row $side]
        if {[$inst getOrient] ne $expected} {
            lappend wrong "[::mbd::name $inst] ($row $side of channel $slice) is [$inst getOrient], not $expected"
        }
    }
}
if {$band_top < $core_y1 - 0.5 || $band_right < $core_x1 - 0.5} {
    lappend wrong [format "band ends at x %.2f y %.2f, short of the core's east and north edges" $band_right $band_top]
}
result ring_band [expr {[llength $wrong] == 0 && [dict size $ring] == 4}] \
    [expr {[llength $wrong] ? [join $wrong "; "] : "16 macros, 4 channels, pins facing their channels"}]

# Sketch and log pairs: pins facing across their channel
set wrong {}
foreach master [list $::mbd::regfile_master $::mbd::ram_master] {
    set pairs [expr {$master eq $::mbd::ram_master ? [::mbd::log_macros] : [::mbd::instances_of $master]}]
    set sorted [lsort -real -index 0 [lmap inst $pairs {list [::mbd::um [[$inst getBBox] xMin]] $inst}]]
    foreach {left right} $sorted {
        foreach entry [list $left $right] expected {MY R0} {
            set inst [lindex $entry 1]
            if {[$inst getOrient] ne $expected} {
                lappend wrong "[::mbd::name $inst] is [$inst getOrient], not $expected"
            }
        }
    }
}
result facing_pairs [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join $wrong "; "] : "sketch and log pairs face their channels"}]

# Pins by edge
proc pin_edge {bterm} {
    upvar #0 die_x0 x0 die_y0 y0 die_x1 x1 die_y1 y1
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        return none
    }
    lassign [box_um [[lindex $pins 0] getBBox]] px0 py0 px1 py1
    if {abs($px0 - $x0) < 1e-3} { return west }
    if {abs($px1 - $x1) < 1e-3} { return east }
    if {abs($py0 - $y0) < 1e-3} { return south }
    if {abs($py1 - $y1) < 1e-3} { return north }
    return inside
}

set sides {
    {^occ_} west
    {^dsc_} south
    {^exp_} east
    {^(ahb_|irq$|clk_fab$|clk_core$|rst_core_n$)} north
    {^(scan_|test_mode$)} south
}
set wrong {}
set checked 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set edge [pin_edge $bterm]
    set expected ""
    foreach {pattern side} $sides {
        if {[regexp $pattern $name]} {
            set expected $side
            break
        }
    }
    incr checked
    if {$expected eq ""} {
        lappend wrong "$name has no side in the plan"
    } elseif {$edge ne $expected} {
        lappend wrong "$name is on the $edge edge, not $expected"
    } else {
        lassign [box_um [[lindex [$bterm getBPins] 0] getBBox]] px0 py0 px1 py1
        set x [expr {($px0 + $px1) / 2}]
        set y [expr {($py0 + $py1) / 2}]
        if {[string match exp_* $name] && $y > $core_y1 - $band_height} {
            lappend wrong "$name is beside the ring band"
        }
        if {[regexp {^(scan_|test_mode$)} $name] && $x < ($die_x0 + $die_x1) / 2} {
            lappend wrong "$name is not at the east end of the south edge"
        }
        if {$name eq "clk_core" && abs($x - ($die_x0 + $die_x1) / 2) > 0.05 * ($die_x1 - $die_x0)} {
            lappend wrong [format "clk_core is at x %.1f, away from the middle" $x]
        }
        if {[regexp {^(ahb_|irq$|clk_fab$)} $name] && $x > [::mbd::band_west]} {
            lappend wrong [format "%s is at x %.1f, east of the west column" $name $x]
        }
    }
}
result pin_sides [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? "[llength $wrong]: [join [lrange $wrong 0 4] {; }]" : "$checked ports on their edges"}]

# Scan: every flop but the synchronizer stages is a scan flop
set wrong {}
set scan_flops {}
set sync_flops 0
foreach inst $cells {
    if {![::mbd::is_flop $inst]} continue
    set master [[$inst getMaster] getName]
    if {[::mbd::is_sync $inst]} {
        incr sync_flops
        if {[string match SDF* $master]} {
            lappend wrong "synchronizer stage [::mbd::name $inst] is a scan flop"
        }
    } elseif {![string match SDFH* $master]} {
        lappend wrong "[::mbd::name $inst] is a $master"
    } else {
        lappend scan_flops $inst
    }
}
result scan_flops [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? "[llength $wrong]: [join [lrange $wrong 0 4] {; }]" : "[llength $scan_flops] scan flops, $sync_flops synchronizer stages"}]

# Scan chains: from each SI back through buffers and inverters to a QN or a scan input
proc source_of {iterm_or_net} {
    set net $iterm_or_net
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            return [list flop $inst]
        }
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return [list other $inst]
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

set successor {}
set heads {}
set unstitched 0
set wrong {}
foreach flop $scan_flops {
    set from [source_of [[$flop findITerm SI] getNet]]
    lassign $from kind object
    if {$kind eq "flop" && $object eq $flop} {
        incr unstitched
    } elseif {$kind eq "flop"} {
        if {[dict exists $successor $object]} {
            lappend wrong "[::mbd::name $object] feeds two scan inputs"
        }
        dict set successor $object $flop
    } elseif {$kind eq "port" && [regexp {^scan_in\[(\d+)\]$} $object -> index]} {
        dict set heads $index $flop
    } else {
        lappend wrong "SI of [::mbd::name $flop] comes from [expr {$kind eq "" ? "nothing" : $kind}]"
    }
}
if {$unstitched == [llength $scan_flops]} {
    result scan_chains 1 "not stitched yet: each SI takes its own QN"
} else {
    set seen 0
    set summary {}
    for {set index 0} {$index < 17} {incr index} {
        if {![dict exists $heads $index]} {
            lappend wrong "scan_in\[$index\] starts no chain"
            continue
        }
        set flop [dict get $heads $index]
        set clock [::mbd::clock_port [$flop findITerm CLK]]
        set length 0
        while 1 {
            incr length
            incr seen
            if {[::mbd::clock_port [$flop findITerm CLK]] ne $clock} {
                lappend wrong "chain $index mixes $clock with [::mbd::clock_port [$flop findITerm CLK]]"
            }
            if {![dict exists $successor $flop] || $length > [llength $scan_flops]} break
            set flop [dict get $successor $flop]
        }
        set tail [source_of [[$block findBTerm "scan_out\[$index\]"] getNet]]
        if {$tail ne [list flop $flop]} {
            lappend wrong "scan_out\[$index\] is not driven by the end of chain $index"
        }
        set expected_clock [expr {$index == 16 ? "clk_fab" : "clk_core"}]
        if {$clock ne $expected_clock} {
            lappend wrong "chain $index runs on $clock, not $expected_clock"
        }
        lappend summary $length
    }
    if {$seen != [llength $scan_flops]} {
        lappend wrong "[expr {[llength $scan_flops] - $seen}] scan flops are on no chain"
    }
    result scan_chains [expr {[llength $wrong] == 0}] \
        [expr {[llength $wrong] ? "[llength $wrong]: [join [lrange $wrong 0 4] {; }]" : "17 chains of [join $summary /] flops"}]
}

# Layers: signals up to M7, supply pins on M9
set tech [[ord::get_db] getTech]
set top [[$tech findLayer $::mbd::top_signal_layer] getRoutingLevel]
set wrong {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[$layer getName] ne $::mbd::supply_pin_layer} {
                    lappend wrong "supply pin [$bterm getName] on [$layer getName]"
                }
            } elseif {[$layer getRoutingLevel] > $top} {
                lappend wrong "pin [$bterm getName] on [$layer getName]"
            }
        }
    }
}
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        lappend wrong "no $net pin"
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    # A routed wire is read path by path, shape by shape
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    set high ""
    while {$high eq "" && [$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            if {[[$shape cget -layer] getRoutingLevel] > $top} {
                set high [[$shape cget -layer] getName]
                break
            }
        }
    }
    if {$high ne ""} {
        lappend wrong "net [$net getName] routed on $high"
    }
}
set routing_top [$block getMaxRoutingLayer]
if {$routing_top > $top} {
    lappend wrong "the block allows routing up to level $routing_top"
}
result layers [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 4] "; "] : "signals up to $::mbd::top_signal_layer, supply pins on $::mbd::supply_pin_layer"}]

file mkdir $::mbd::reports
set report [open $::mbd::reports/[expr {[info exists ::env(MBD_CHECK_PATCH)] ? "check_floorplan_patched.rpt" : "check_floorplan.rpt"}] w]
puts $report "database $database"
puts $report [join $lines "\n"]
close $report

if {$failures} {
    puts "check_floorplan: $failures check(s) failed"
    exit 1
}
puts "check_floorplan: all checks passed"
