# Release 1.1 on the released layout: the change's cells in free sites, stitched into the scan chains and
# hung on the existing clock leaves, with incremental routing of the changed nets and their neighbours
source $::env(SCRIPTS_DIR)/load.tcl
load_design 0_start.odb 0_start.sdc
source flow/setup.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [::mbd::block]
set tech [ord::get_db_tech]
set ::clock_tree_built 1
source flow/flow.sdc
set_propagated_clock [all_clocks]
foreach corner {WC BC} {
    read_spef -corner $corner $::env(RESULTS_DIR)/0_start.spef
}

namespace eval ::eco1 {
    variable reports $::env(MBD_WORK)/reports
}
file mkdir $::eco1::reports
source $::env(ECO1_POINTS)

proc ::eco1::fail {message} {
    utl::error FLW 1201 "ECO1: $message"
}

# Database names carry escapes before '/', '[' and ']'
proc ::eco1::db_name {name} {
    return [string map {/ \\/ [ \\[ ] \\]} $name]
}

proc ::eco1::register {name} {
    if {![dict exists $::eco1::registers $name]} {
        ::eco1::fail "register $name is not in the released database"
    }
    return [dict get $::eco1::registers $name]
}

proc ::eco1::register_qn {name} {
    return [[[::eco1::register $name] findITerm QN] getNet]
}

# Released cells, nets and registers
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set start_pins {}
foreach net [$block getNets] {
    dict set start_pins [$net getName] [llength [$net getITerms]]
}
set ::eco1::registers {}
foreach inst [$block getInsts] {
    if {[::mbd::is_flop $inst]} {
        dict set ::eco1::registers [regsub {\$.*$} [::mbd::name $inst] {}] $inst
    }
}
utl::info FLW 1210 "ECO1: [dict size $start_cells] cells and [dict size $::eco1::registers] registers in the released layout"

# Where the change's ports meet the released netlist
set bind [dict create \
    test_mode [[$block findBTerm test_mode] getNet] \
    rst_core_n [[$block findBTerm rst_core_n] getNet] \
    ahb_hresetn [[$block findBTerm ahb_hresetn] getNet] \
    core_reset_sync_qn [::eco1::register_qn u_core_reset_sync/data_out] \
    fab_reset_sync_qn [::eco1::register_qn u_fab_reset_sync/data_out] \
    request_sync_qn [::eco1::register_qn u_ahb/u_request_sync/data_out] \
    request_seen_qn [::eco1::register_qn u_ahb/request_seen] \
    request_write_qn [::eco1::register_qn u_ahb/request_write] \
    request_data_15_qn [::eco1::register_qn {u_ahb/request_data[15]}] \
    ev_done_qn [::eco1::register_qn u_export/ev_done]]
for {set bit 0} {$bit < 10} {incr bit} {
    dict set bind "request_address_qn\[$bit\]" [::eco1::register_qn "u_ahb/request_address\[[expr {$bit + 2}]\]"]
}
for {set bit 0} {$bit < 3} {incr bit} {
    dict set bind "state_qn\[$bit\]" [::eco1::register_qn "u_trigger/state\[$bit\]"]
}
for {set bit 0} {$bit < 16} {incr bit} {
    dict set bind "dropped_count_qn\[$bit\]" [::eco1::register_qn "u_flowlog/dropped_count\[$bit\]"]
}

set taps {}
# Each released net that the change reads feeds it through a buffer of its own, placed beside the net's
# driver, so that the released driver sees one short load and the change's wires have a driver to size.
# Ports are tapped ahead of their input buffers, where the released net is a short stub.
set tap 0
dict for {port net} $bind {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "eco1_tap$tap"]
    set output [odb::dbNet_create $block "eco1_tap${tap}_out"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    dict set bind $port $output
    lappend taps $buffer
    incr tap
}

# Nets cut open: the old driver feeds the change, and the change drives the old loads
set cmd_arm_n [$block findNet $::eco1::cmd_arm_n]
if {$cmd_arm_n eq "NULL"} {
    ::eco1::fail "the command net $::eco1::cmd_arm_n is not in the released database"
}
set cut [list [list cmd_arm_n_in cmd_arm_n_out $cmd_arm_n [$cmd_arm_n getITerms]]]
for {set bit 0} {$bit < 32} {incr bit} {
    set d [[::eco1::register "u_ahb/holding\[$bit\]"] findITerm D]
    lappend cut [list "holding_d_in\[$bit\]" "holding_d_out\[$bit\]" [$d getNet] [list $d]]
}
foreach entry $cut {
    lassign $entry in out net loads
    set new [odb::dbNet_create $block "eco1_[string map {_out {} {[} _ {]} {}} $out]"]
    foreach load $loads {
        if {![$load isOutputSignal]} {
            $load disconnect
            $load connect $new
        }
    }
    dict set bind $in $net
    dict set bind $out $new
}

# Gates that form the command a second time from the command gate's inputs (eco/locate.py): their pins on
# those inputs are tied to the patched command, so that the re-arm reaches every use of the command
if {![info exists ::eco1::cmd_arm_pins]} {
    ::eco1::fail "$::env(ECO1_POINTS) does not list the gates that form the command again"
}
foreach entry $::eco1::cmd_arm_pins {
    lassign $entry inst_name pin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [::eco1::db_name $inst_name]]
    }
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL"} {
        ::eco1::fail "pin $pin of $inst_name, which forms the command again, is not in the released database"
    }
    $iterm disconnect
    $iterm connect [dict get $bind cmd_arm_n_out]
}
utl::info FLW 1219 "ECO1: [llength $::eco1::cmd_arm_pins] pins of gates that form the command again tied to the patched command"

# The change's cells. Its flops become scan flops named after the patched RTL's registers.
set text [read [set channel [open $::env(ECO1_CHANGE)]]]
close $channel
if {[regexp {\n\s*assign\s} $text]} {
    ::eco1::fail "the change netlist holds an assign, which this script does not read"
}
set synth_text [read [set channel [open $::env(ECO1_SYNTH)]]]
close $channel
set new_cells $taps
set new_flops {}
foreach {match master name body} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);} $text] {
    set name [string trimleft $name \\]
    if {[string match DFF* $master]} {
        set register "u_regs/$name"
        if {[string first "\\$register " $synth_text] < 0} {
            ::eco1::fail "the patched synthesis has no register $register"
        }
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] [::eco1::db_name $register]]
        lappend new_flops $inst
    } else {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco1_[string map {_ {}} $name]"]
    }
    if {$inst eq "NULL"} {
        ::eco1::fail "cell $name of $master was not created"
    }
    lappend new_cells $inst
    foreach {match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
        set net [string trim [string trimleft [string trim $net] \\]]
        if {$net eq "clk"} continue
        if {![dict exists $bind $net]} {
            dict set bind $net [odb::dbNet_create $block "eco1_net[dict size $bind]"]
        }
        if {[dict get $bind $net] eq "NULL"} {
            ::eco1::fail "the change's net $net has no net in the database"
        }
        if {[catch {[$inst findITerm $pin] connect [dict get $bind $net]} message]} {
            ::eco1::fail "pin $pin of $name on net $net ([dict get $bind $net]): $message"
        }
    }
}
utl::info FLW 1211 "ECO1: [llength $new_cells] cells created, [llength $new_flops] of them flops"

# Kept wires on M1 and M2, by row. A new cell may not sit under a kept M1 shape, nor under the M2 wire of a
# clock net or of a net of more than six pins, and it prefers places where no other M2 wire crosses it, so
# that its pins can be reached without moving kept wires. Wires of the first kind are held in m1_shapes. A
# large net routed again around a new cell can find one of its own pins closed in by kept wires (DRT-1231 on
# a topk scan enable, 44 pins, in the first trial), so only small nets are moved aside.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::eco1::site_width $site_width
set ::eco1::row_height $row_height
set ::eco1::m2_cost 2000
set ::eco1::rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict lappend ::eco1::rows [expr {$y / $row_height}] [list $x $y [expr {$x + [$row getSiteCount] * $site_width}] [$row getOrient]]
}
set decoder [odb::dbWireDecoder]
set M1_shapes {}
set M2_shapes {}
proc ::eco1::add_shape {variable box net} {
    upvar #0 $variable shapes
    lassign $box x0 y0 x1 y1
    for {set r [expr {$y0 / $::eco1::row_height}]} {$r * $::eco1::row_height < $y1} {incr r} {
        dict lappend shapes $r [list $x0 $x1 $net]
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} continue
    set name [$net getName]
    set hard [expr {[$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 6}]
    $decoder begin $wire
    set last {}
    set layer ""
    while {[set op [$decoder next]] < 12} {
        switch -- $op {
            0 - 1 - 2 {
                set layer [[$decoder getLayer] getName]
                set last {}
            }
            4 - 5 {
                set point [lrange [$decoder getPoint] end-1 end]
                if {[llength $last] && $layer in {M1 M2}} {
                    lassign $last x0 y0
                    lassign $point x1 y1
                    # An M2 wire reaches 150 nm past its ends here: the scan flops' SE and SI pins are on M2,
                    # and a kept M2 wire that ended just beside one broke the end-of-line keep-out in the
                    # first trial, which the router does not see between a held wire and a cell
                    set reach [expr {$layer eq "M2" ? 150 : 9}]
                    ::eco1::add_shape ::[expr {$layer eq "M2" && !$hard ? "M2" : "M1"}]_shapes [list [expr {min($x0, $x1) - $reach}] [expr {min($y0, $y1) - 9}] \
                        [expr {max($x0, $x1) + $reach}] [expr {max($y0, $y1) + 9}]] $name
                }
                set last $point
            }
            6 - 7 {
                set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                if {[llength $last] && [[$via getBottomLayer] getName] eq "M1"} {
                    lassign $last x y
                    ::eco1::add_shape ::M1_shapes [list [expr {$x - 18}] [expr {$y - 18}] [expr {$x + 18}] [expr {$y + 18}]] $name
                }
                set layer [[$via getTopLayer] getName]
            }
        }
    }
}
set ::eco1::m1_shapes $M1_shapes
set ::eco1::m2_shapes $M2_shapes
set m1_shapes $M1_shapes
set m2_shapes $M2_shapes
utl::info FLW 1212 "ECO1: kept M1 and M2 wires read on [dict size $m1_shapes] and [dict size $m2_shapes] rows"

proc ::eco1::overlap {intervals x0 x1} {
    set count 0
    foreach interval $intervals {
        if {[lindex $interval 0] < $x1 && $x0 < [lindex $interval 1]} {
            incr count
        }
    }
    return $count
}

proc ::eco1::center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::eco1::is_placed {inst} {
    return [expr {[$inst getPlacementStatus] ni {NONE UNPLACED}}]
}

# Aim of a new cell: the mean place of the placed cells that drive what it reads and take what it drives.
# A tap aims at its released driver alone.
proc ::eco1::aim {inst} {
    set xs {}
    set ys {}
    set tap [string match eco1_tap* [$inst getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] eq "CLOCK"} continue
        if {$tap && [$iterm isOutputSignal]} continue
        if {![$iterm isOutputSignal]} {
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![::eco1::is_placed $cell]} continue
            if {[$other isOutputSignal] != [$iterm isOutputSignal]} {
                lassign [::eco1::center $cell] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc ::eco1::gaps {r occupied} {
    set taken [lsort -integer -index 0 [expr {[dict exists $occupied $r] ? [dict get $occupied $r] : {}}]]
    set gaps {}
    foreach segment [dict get $::eco1::rows $r] {
        lassign $segment x_start y x_end orient
        set cursor $x_start
        foreach interval $taken {
            if {[lindex $interval 1] <= $x_start || [lindex $interval 0] >= $x_end} continue
            if {[lindex $interval 0] > $cursor} {
                lappend gaps [list $cursor [lindex $interval 0] $x_start $y $orient]
            }
            set cursor [expr {max($cursor, [lindex $interval 1])}]
        }
        if {$cursor < $x_end} {
            lappend gaps [list $cursor $x_end $x_start $y $orient]
        }
    }
    return $gaps
}

proc ::eco1::overlap {intervals x0 x1} {
    set count 0
    foreach interval $intervals {
        if {[lindex $interval 0] < $x1 && $x0 < [lindex $interval 1]} {
            incr count
        }
    }
    return $count
}

# Places cells in free sites, largest first: each takes the site nearest its aim that has no kept M1 wire
# over it, where a kept M2 wire across the cell costs as much as 2 um of distance. Cells aimed only at other
# cells of the set are placed after those. With aim_here, a cell aims at where it stands, as the repairs left
# their buffers along the wires.
proc ::eco1::place_cells {cells report {aim_here 0}} {
    set site_width $::eco1::site_width
    set row_height $::eco1::row_height
    set occupied {}
    foreach inst [[::mbd::block] getInsts] {
        if {[lsearch -exact $cells $inst] >= 0 || ![::eco1::is_placed $inst]} continue
        set box [$inst getBBox]
        for {set r [expr {[$box yMin] / $row_height}]} {$r * $row_height < [$box yMax]} {incr r} {
            dict lappend occupied $r [list [$box xMin] [$box xMax]]
        }
    }
    set here {}
    foreach inst $cells {
        if {$aim_here} {
            dict set here $inst [::eco1::center $inst]
        }
        $inst setPlacementStatus NONE
    }
    set waiting [lsort -integer -decreasing -index 1 [lmap inst $cells {list $inst [[$inst getMaster] getWidth]}]]
    while {[llength $waiting]} {
        set next {}
        set placed 0
        foreach entry $waiting {
            lassign $entry inst width
            set aim [expr {[dict exists $here $inst] ? [dict get $here $inst] : [::eco1::aim $inst]}]
            if {$aim eq ""} {
                lappend next $entry
                continue
            }
            lassign $aim tx ty
            set best {}
            set target_row [expr {int($ty / $row_height)}]
            for {set reach 0} {$reach < 60 && ($best eq "" || $reach * $row_height < [lindex $best 0])} {incr reach} {
                foreach r [lsort -unique [list [expr {$target_row - $reach}] [expr {$target_row + $reach}]]] {
                    if {![dict exists $::eco1::rows $r]} continue
                    set wires1 [expr {[dict exists $::eco1::m1_shapes $r] ? [dict get $::eco1::m1_shapes $r] : {}}]
                    set wires2 [expr {[dict exists $::eco1::m2_shapes $r] ? [dict get $::eco1::m2_shapes $r] : {}}]
                    foreach gap [::eco1::gaps $r $occupied] {
                        lassign $gap g0 g1 x_start y orient
                        if {$g1 - $g0 < $width} continue
                        set start [expr {$x_start + (int(max($g0, min($g1 - $width, $tx - $width / 2)) - $x_start) / $site_width) * $site_width}]
                        set start [expr {max($start, $g0)}]
                        set nearby1 [lmap shape $wires1 {expr {[lindex $shape 1] > $g0 && [lindex $shape 0] < $g1 ? $shape : [continue]}}]
                        set nearby2 [lmap shape $wires2 {expr {[lindex $shape 1] > $g0 && [lindex $shape 0] < $g1 ? $shape : [continue]}}]
                        foreach step {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8 12 -12 16 -16 24 -24 32 -32 48 -48 64 -64} {
                            set x [expr {$start + $step * $site_width}]
                            if {$x < $g0 || $x + $width > $g1} continue
                            set cost [expr {abs($x + $width / 2 - $tx) + abs($y + $row_height / 2 - $ty)}]
                            if {$best ne "" && $cost >= [lindex $best 0]} continue
                            if {[::eco1::overlap $nearby1 $x [expr {$x + $width}]]} continue
                            set cost [expr {$cost + $::eco1::m2_cost * [::eco1::overlap $nearby2 $x [expr {$x + $width}]]}]
                            if {$best eq "" || $cost < [lindex $best 0]} {
                                set best [list $cost $r $x $y $orient]
                            }
                        }
                    }
                }
            }
            if {$best eq ""} {
                ::eco1::fail "no free site for [$inst getName]"
            }
            lassign $best cost r x y orient
            puts $report [format "%-28s %-24s aim %7.2f %7.2f placed %7.2f %7.2f cost %.2f" [$inst getName] \
                [[$inst getMaster] getName] [::mbd::um $tx] [::mbd::um $ty] [::mbd::um $x] [::mbd::um $y] [::mbd::um $cost]]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict lappend occupied $r [list $x [expr {$x + $width}]]
            incr placed
        }
        if {$placed == 0} {
            ::eco1::fail "[llength $next] new cells join nothing that has a place"
        }
        set waiting $next
    }
}

set placement_report [open $::eco1::reports/eco1_placement.rpt w]
::eco1::place_cells $new_cells $placement_report
global_connect
utl::info FLW 1213 "ECO1: [llength $new_cells] cells placed in free sites"

# A clock net is gated when a clock gate drives it or any net on its way back to the port. The first trial
# looked at the leaf's own driver only, and hung flops on leaves below the register map's clock gate, where
# the bench on the final netlist read LAST_FRAME's dropped count as 0.
proc ::eco1::gated {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return 1
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    ::eco1::fail "the clock net [$net getName] does not lead back to a port within 64 cells"
}

# Clock: each new flop hangs on the nearest ungated clk_core leaf that has room, which is a leaf of fewer
# than 32 sinks with them, whose latest sink is at least 20 ps inside the 350 ps insertion limit. Only those
# leaves are routed again. The released registers' clock arrivals (SS, on the released parasitics) are kept
# for the scan order below.
set leaves {}
set ::eco1::arrival {}
dict for {name inst} $::eco1::registers {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set clock_net [$clock_pin getNet]
    if {[dict exists $leaves [$clock_net getName]]} continue
    if {[::mbd::clock_port $clock_pin] ne "clk_core"} continue
    set sinks 0
    set gated 0
    set late 0.0
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set gated [string match ICG* [[[$iterm getInst] getMaster] getName]]
            continue
        }
        incr sinks
        set arrival [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
        if {[string is double -strict $arrival]} {
            set late [expr {max($late, $arrival)}]
            dict set ::eco1::arrival [[$iterm getInst] getName] $arrival
        }
    }
    if {$gated || [::eco1::gated $clock_net] || $late > 330.0} continue
    dict set leaves [$clock_net getName] [list $clock_net $sinks $late]
}
set clock_report [open $::eco1::reports/eco1_clock.rpt w]
set ::eco1::leaf_taken {}
set ::eco1::leaf_of {}
set ::eco1::leaves $leaves

# Hangs a flop on the leaf with room whose nearest sink, new flops included, is nearest to it, leaving out the
# leaves in `barred`
proc ::eco1::hang {flop barred report} {
    lassign [::eco1::center $flop] fx fy
    set best {}
    dict for {name leaf} $::eco1::leaves {
        lassign $leaf clock_net sinks late
        if {$name in $barred} continue
        set taken [expr {[dict exists $::eco1::leaf_taken $name] ? [dict get $::eco1::leaf_taken $name] : 0}]
        if {$sinks + $taken >= 32} continue
        foreach iterm [$clock_net getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getInst] eq $flop} continue
            lassign [::eco1::center [$iterm getInst]] x y
            set distance [expr {abs($x - $fx) + abs($y - $fy)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $name $clock_net $sinks $late [$iterm getInst]]
            }
        }
    }
    if {$best eq ""} {
        ::eco1::fail "no clk_core leaf with room for [$flop getName]"
    }
    lassign $best distance name clock_net sinks late sink
    # A flop that is more than 5 um from its leaf's nearest sink moves to the free site nearest that sink, by
    # the placement rule above: in the first trial flops up to 33 um from their leaves took a leaf's clock
    # slew to 61.4 ps at TT (limit 60)
    if {$distance > 5000} {
        lassign [::eco1::center $sink] x y
        $flop setLocation [expr {$x - [[$flop getMaster] getWidth] / 2}] [[$sink getBBox] yMin]
        ::eco1::place_cells [list $flop] $report 1
        lassign [::eco1::center $flop] fx fy
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    }
    [$flop findITerm CLK] connect $clock_net
    dict incr ::eco1::leaf_taken $name
    dict set ::eco1::arrival [$flop getName] $late
    dict set ::eco1::leaf_of [$flop getName] [list $name $distance]
}

# Lets a flop go from its leaf
proc ::eco1::unhang {flop} {
    lassign [dict get $::eco1::leaf_of [$flop getName]] name
    [$flop findITerm CLK] disconnect
    dict incr ::eco1::leaf_taken $name -1
    dict unset ::eco1::leaf_of [$flop getName]
}

# The worst clock-pin slew of a leaf's sinks, at SS on the parasitics loaded
proc ::eco1::leaf_slew {clock_net} {
    set worst 0.0
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
        if {[string is double -strict $slew]} {
            set worst [expr {max($worst, $slew)}]
        }
    }
    return $worst
}

# A leaf's slew on the routed layout once it takes new flops, foreseen from its routed slew (the released
# parasitics) scaled by its slew on placement parasitics with the new flops over that without them
proc ::eco1::foreseen_slew {name} {
    set clock_net [lindex [dict get $::eco1::leaves $name] 0]
    set before [dict get $::eco1::estimated $name]
    return [expr {$before > 0.0 ? [dict get $::eco1::routed $name] * [::eco1::leaf_slew $clock_net] / $before : 1e9}]
}

# Routed slews first, from the released parasitics; the worst of them meets the limit at every corner
set ::eco1::routed {}
set ::eco1::slew_bound 0.0
dict for {name leaf} $leaves {
    dict set ::eco1::routed $name [set slew [::eco1::leaf_slew [lindex $leaf 0]]]
    set ::eco1::slew_bound [expr {max($::eco1::slew_bound, $slew)}]
}
estimate_parasitics -placement
set ::eco1::estimated {}
dict for {name leaf} $leaves {
    dict set ::eco1::estimated $name [::eco1::leaf_slew [lindex $leaf 0]]
}

foreach flop $new_flops {
    ::eco1::hang $flop {} $placement_report
}

# The leaf's slew: the wire that new flops add to a leaf sets its clock slew, which a stronger driver barely
# moves. Each leaf that takes new flops is held, by its foreseen slew at SS, to the worst routed slew of the
# released leaves, which meets the limit at every corner. While a leaf is over, its new flop that stands
# furthest from the leaf's other sinks goes to the nearest other leaf, and that leaf is barred to it.
estimate_parasitics -placement
set barred {}
for {set round 1} {$round <= 16} {incr round} {
    set over {}
    dict for {name count} $::eco1::leaf_taken {
        if {$count > 0 && [set slew [::eco1::foreseen_slew $name]] > $::eco1::slew_bound} {
            lappend over [list $name $slew]
        }
    }
    if {![llength $over]} break
    foreach entry $over {
        lassign $entry name slew
        set far {}
        foreach flop $new_flops {
            if {[dict exists $::eco1::leaf_of [$flop getName]] && [lindex [dict get $::eco1::leaf_of [$flop getName]] 0] eq $name} {
                set distance [lindex [dict get $::eco1::leaf_of [$flop getName]] 1]
                if {$far eq "" || $distance > [lindex $far 0]} {
                    set far [list $distance $flop]
                }
            }
        }
        set flop [lindex $far 1]
        dict lappend barred [$flop getName] $name
        puts $clock_report [format "leaf %-10s %5.1f ps foreseen, over the bound %5.1f ps: %s moves to another leaf" $name \
            $slew $::eco1::slew_bound [::mbd::name $flop]]
        ::eco1::unhang $flop
        ::eco1::hang $flop [dict get $barred [$flop getName]] $placement_report
    }
    estimate_parasitics -placement
}
if {[llength $over]} {
    ::eco1::fail "clock leaves [join [lmap entry $over {lindex $entry 0}]] stay over the slew bound after 16 rounds"
}
foreach flop $new_flops {
    lassign [dict get $::eco1::leaf_of [$flop getName]] name distance
    lassign [dict get $leaves $name] clock_net sinks late
    puts $clock_report [format "%-36s leaf %-10s %2d sinks, latest %6.1f ps, %5.1f um away" [::mbd::name $flop] $name \
        $sinks $late [::mbd::um $distance]]
}
dict for {name count} $::eco1::leaf_taken {
    if {$count > 0} {
        puts $clock_report [format "leaf %-10s %2d new flops, slew at SS %5.1f ps routed, %5.1f to %5.1f ps on placement parasitics, %5.1f ps foreseen (bound %5.1f ps)" \
            $name $count [dict get $::eco1::routed $name] [dict get $::eco1::estimated $name] \
            [::eco1::leaf_slew [lindex [dict get $leaves $name] 0]] [::eco1::foreseen_slew $name] $::eco1::slew_bound]
    }
}
close $clock_report

# Scan: the new flops form one run, entered into the chain just ahead of the released clk_core scan flop
# nearest to them, so that only the net into that flop's scan input changes. The run goes leaf by leaf in the
# order of the leaves' clock arrival, nearest neighbour first within a leaf, so that no shift hop captures
# much later than it launches: in the first trial a nearest-neighbour run across leaves missed hold at FF by
# 11.8 ps on a direct QN to SI hop. Of the two directions (latest leaf first, or earliest first), the one
# whose worst hop, the entry and exit hops included, captures least later than it launches is taken. Their
# scan enable is a new net, tapped from the scan_en port before its buffer.
set xs [lmap flop $new_flops {lindex [::eco1::center $flop] 0}]
set ys [lmap flop $new_flops {lindex [::eco1::center $flop] 1}]
set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set best {}
dict for {name inst} $::eco1::registers {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[::mbd::clock_port [$inst findITerm CLK]] ne "clk_core"} continue
    if {![dict exists $::eco1::arrival [$inst getName]]} continue
    lassign [::eco1::center $inst] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $inst]
    }
}
set next [lindex $best 1]
set previous ""
foreach iterm [[[$next findITerm SI] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        set previous [$iterm getInst]
    }
}

# Leaves in the order of arrival, latest first, and each leaf's flops nearest neighbour first
proc ::eco1::leaf_run {flops} {
    set by_leaf {}
    foreach flop $flops {
        dict lappend by_leaf [lindex [dict get $::eco1::leaf_of [$flop getName]] 0] $flop
    }
    set order [lsort -real -decreasing -index 1 [lmap leaf [dict keys $by_leaf] {
        list $leaf [dict get $::eco1::arrival [[lindex [dict get $by_leaf $leaf] 0] getName]]}]]
    set run {}
    foreach entry $order {
        set left [dict get $by_leaf [lindex $entry 0]]
        lassign [::eco1::center [lindex $left 0]] px py
        while {[llength $left]} {
            set nearest {}
            foreach flop $left {
                lassign [::eco1::center $flop] x y
                set distance [expr {abs($x - $px) + abs($y - $py)}]
                if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                    set nearest [list $distance $flop]
                }
            }
            set flop [lindex $nearest 1]
            lappend run $flop
            set left [lsearch -all -inline -not -exact $left $flop]
            lassign [::eco1::center $flop] px py
        }
    }
    return $run
}
proc ::eco1::arrival_of {inst} {
    if {$inst eq "" || ![dict exists $::eco1::arrival [$inst getName]]} {
        return ""
    }
    return [dict get $::eco1::arrival [$inst getName]]
}

# The hops of a run with their capture arrival less launch arrival, and the worst of them
proc ::eco1::hops {run previous next} {
    set chain [concat [list $previous] $run [list $next]]
    set hops {}
    set worst -1e9
    for {set k 1} {$k < [llength $chain]} {incr k} {
        set from [::eco1::arrival_of [lindex $chain [expr {$k - 1}]]]
        set to [::eco1::arrival_of [lindex $chain $k]]
        if {$from eq "" || $to eq ""} continue
        set late [expr {$to - $from}]
        lappend hops [list [::mbd::name [lindex $chain [expr {$k - 1}]]] [::mbd::name [lindex $chain $k]] $late]
        set worst [expr {max($worst, $late)}]
    }
    return [list $worst $hops]
}
set down [::eco1::leaf_run $new_flops]
set up [lreverse $down]
lassign [::eco1::hops $down $previous $next] worst_down hops_down
lassign [::eco1::hops $up $previous $next] worst_up hops_up
if {$worst_down <= $worst_up} {
    set run $down
    set hops $hops_down
    set worst $worst_down
} else {
    set run $up
    set hops $hops_up
    set worst $worst_up
}
set next_si [$next findITerm SI]
[[lindex $run 0] findITerm SI] connect [$next_si getNet]
for {set k 1} {$k < [llength $run]} {incr k} {
    [[lindex $run $k] findITerm SI] connect [[[lindex $run [expr {$k - 1}]] findITerm QN] getNet]
}
$next_si disconnect
$next_si connect [[[lindex $run end] findITerm QN] getNet]

set scan_en_net [[$block findBTerm scan_en] getNet]
set scan_tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] eco1_tap_scan_en]
set scan_enable [odb::dbNet_create $block eco1_scan_enable]
[$scan_tap findITerm A] connect $scan_en_net
[$scan_tap findITerm Y] connect $scan_enable
foreach flop $new_flops {
    [$flop findITerm SE] connect $scan_enable
}
lappend new_cells $scan_tap
::eco1::place_cells [list $scan_tap] $placement_report

set chain_report [open $::eco1::reports/eco1_chains.rpt w]
puts $chain_report "[llength $run] new flops, ahead of [::mbd::name $next]; worst hop captures [format %.1f $worst] ps after it launches (SS, released parasitics):"
foreach hop $hops {
    lassign $hop from to late
    puts $chain_report [format "  %-40s -> %-40s %6.1f ps" $from $to $late]
}
close $chain_report
utl::info FLW 1214 "ECO1: [llength $new_flops] flops on [llength [lmap {name count} $::eco1::leaf_taken {expr {$count > 0 ? $name : [continue]}}]] clock leaves, in the chain ahead of [::mbd::name $next]"

# Repair of the new paths on placement parasitics, with the plan's ECO margins of 8 ps setup and 5 ps hold.
# Released nets are held, so the repairs can only size cells and buffer new nets. A released cell that a
# repair sizes is set back to its own master afterwards, which keeps it in its place. The repairs' buffers
# and the cells they sized go to free sites by the same rule, and slew is repaired again on those places.
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_R}]
set restored 0
for {set round 1} {$round <= 3} {incr round} {
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    foreach net [$block getNets] {
        if {[dict exists $start_pins [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    estimate_parasitics -placement
    repair_design -slew_margin 15 -cap_margin 15
    if {$round == 1} {
        repair_timing -setup -setup_margin 8 -skip_buffer_removal
        unset_dont_use $delay_cells
        repair_timing -hold -hold_margin 5 -skip_buffer_removal
        set_dont_use $delay_cells
    }
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
    set changed_cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name]} {
            if {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
                $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $start_cells $name] 0]]
                incr restored
            }
        } elseif {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend changed_cells $inst
        }
    }
    utl::info FLW 1216 "ECO1: repair round $round changed [llength $changed_cells] new cells"
    if {![llength $changed_cells]} break
    ::eco1::place_cells $changed_cells $placement_report 1
}
close $placement_report
utl::info FLW 1217 "ECO1: $restored sizings of released cells set back to their own masters"
set new_cells [lmap inst [$block getInsts] {expr {[dict exists $start_cells [$inst getName]] ? [continue] : $inst}}]
global_connect
check_placement -verbose
estimate_parasitics -placement
set timing $::eco1::reports/eco1_timing.rpt
report_worst_slack -max -digits 1 > $timing
report_worst_slack -min -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -violators >> $timing
foreach corner {WC BC} delay {max min} {
    report_checks -path_delay $delay -corner $corner -through [get_pins -of_objects [get_cells eco1_*]] -group_path_count 5 \
        -endpoint_path_count 1 -format end >> $timing
}
utl::info FLW 1218 "ECO1: [llength $new_cells] new cells after repair"

# Nets routed again: every net of a new cell or with other pins than before, and the kept nets whose M1 or
# M2 wires run over a new cell, so that the router can move them off its pins
set touched {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {![dict exists $start_pins [$net getName]] || [dict get $start_pins [$net getName]] != [llength [$net getITerms]]} {
        dict set touched [$net getName] $net
    }
}
set changed [dict size $touched]
set neighbours {}
foreach inst $new_cells {
    set box [$inst getBBox]
    set r [expr {[$box yMin] / $row_height}]
    foreach layer {m1 m2} {
        set shapes [expr {[dict exists [set ${layer}_shapes] $r] ? [dict get [set ${layer}_shapes] $r] : {}}]
        foreach shape $shapes {
            lassign $shape x0 x1 name
            if {$x0 < [$box xMax] && [$box xMin] < $x1 && ![dict exists $touched $name]} {
                dict set touched $name [$block findNet $name]
                lappend neighbours $name
            }
        }
    }
}
set neighbours [lsort -unique $neighbours]
utl::info FLW 1215 "ECO1: $changed nets changed, [llength $neighbours] neighbours with wires over new cells"

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

set summary [open $::eco1::reports/eco1_change.rpt w]
puts $summary "cells added        [llength $new_cells] ([llength $new_flops] flops)"
puts $summary "nets routed again  [dict size $touched] ($changed changed, [llength $neighbours] neighbours)"
close $summary
puts [exec cat $::eco1::reports/eco1_change.rpt]
write_db $::env(RESULTS_DIR)/5_1_eco1.odb
# The netlist for eco/check_change.py, which compares it with the patched synthesis before routing
write_verilog $::env(RESULTS_DIR)/5_1_eco1.v
