# Detailed routing of the release 1.1 ECO. The nets without wires (the change's nets) are routed on their new
# guides. Every other net keeps its released wires, which eco/fix_kept.py has copied into special wiring of
# the same net ("held"), so that the router's track assignment and workers see them as fixed shapes and route
# the new nets around them. A held net that a remaining violation names is let go and routed again; after
# routing, every held net drops its copy and is a plain net with its released wire again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_eco1_held.odb 0_start.sdc
source flow/setup.tcl
set block [::mbd::block]
namespace eval ::eco1 {
    variable reports $::env(MBD_WORK)/reports
}

proc ::eco1::fail {message} {
    utl::error FLW 1201 "ECO1: $message"
}

# A net's wire as text, for comparing it with the released one
proc ::eco1::wire_text {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set text {}
    while {[set op [$decoder next]] < 12} {
        switch -- $op {
            0 - 1 - 2 - 3 {lappend text P[[$decoder getLayer] getName]}
            4 - 5 {lappend text [lrange [$decoder getPoint] end-1 end]}
            6 {lappend text V[[$decoder getVia] getName]}
            7 {lappend text T[[$decoder getTechVia] getName]}
            8 {lappend text R}
        }
    }
    return $text
}

# The released wires and cells, read from the released final database
set released [odb::dbDatabase_create]
odb::read_db $released $::env(RESULTS_DIR)/0_start.odb
set released_block [[$released getChip] getBlock]
set ::eco1::released_wires {}
foreach net [$released_block getNets] {
    if {[$net isSpecial]} continue
    dict set ::eco1::released_wires [$net getName] [::eco1::wire_text $net]
}
set ::eco1::released_cells {}
foreach inst [$released_block getInsts] {
    dict set ::eco1::released_cells [$inst getName] 1
}
odb::dbDatabase_destroy $released

proc ::eco1::is_held {net} {
    return [expr {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

# A held net's guides are kept aside while it is held, since the router reads guides of special nets too
proc ::eco1::hold_guides {net} {
    set saved {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend saved [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set ::eco1::guides [$net getName] $saved
    $net clearGuides
}

# A held net gives up its copy and is a plain net with its released wire and its guides again
proc ::eco1::unhold {net} {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
        ::eco1::fail "held net [$net getName] was given a wire while held"
    }
    [dict get $::eco1::wires [$net getName]] attach $net
    dict unset ::eco1::wires [$net getName]
    if {[dict exists $::eco1::guides [$net getName]]} {
        foreach saved [dict get $::eco1::guides [$net getName]] {
            lassign $saved layer via_layer x0 y0 x1 y1 congested jumper to_term
            set guide [odb::dbGuide_create $net $layer $via_layer [odb::Rect guide_box $x0 $y0 $x1 $y1] $congested]
            $guide setIsJumper $jumper
            $guide setIsConnectedToTerm $to_term
        }
        dict unset ::eco1::guides [$net getName]
    }
}

# A net routed again from nothing, on its guides
proc ::eco1::reroute {net} {
    if {[::eco1::is_held $net]} {
        ::eco1::unhold $net
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
        ::eco1::fail "net [$net getName] is to be routed again but has no guides"
    }
    dict set ::eco1::rerouted [$net getName] 1
}

set ::eco1::rerouted {}
set ::eco1::guides {}
set ::eco1::wires {}
set signal_nets 0
set routed 0
set held 0
foreach net [$block getNets] {
    if {[::eco1::is_held $net]} {
        ::eco1::hold_guides $net
        # A held net's wire is taken off the net while the router runs and put back after: in a trial that
        # left it on, the held nets came out of the router without wires
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            ::eco1::fail "held net [$net getName] has no wire"
        }
        dict set ::eco1::wires [$net getName] $wire
        odb::dbWire_detach $wire
        incr held
        incr signal_nets
        continue
    }
    if {[$net isSpecial]} continue
    incr signal_nets
    if {[$net getWire] ne "NULL"} {
        ::eco1::fail "net [$net getName] has a wire but is not held"
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
        ::eco1::fail "net [$net getName] is to be routed but has no global route"
    }
    incr routed
}
utl::info FLW 1220 "ECO1: $held nets held on their released wires, $routed to route"

# A net is changed when its wire differs from the released one, or it is new
proc ::eco1::changed {net} {
    if {[::eco1::is_held $net]} {
        return 0
    }
    set name [$net getName]
    return [expr {![dict exists $::eco1::released_wires $name] || [dict get $::eco1::released_wires $name] ne [::eco1::wire_text $net]}]
}

# The router's violations, each as new (it names a changed net or a new cell) or as one that the released
# layout has as well (only unchanged nets, supplies and released cells)
proc ::eco1::violations {report} {
    set block [::mbd::block]
    set new {}
    set old 0
    set channel [open $report]
    set text [read $channel]
    close $channel
    set memo {}
    foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
        set sources [lindex [regexp -inline {srcs:([^\n]*)} $entry] 1]
        set names {}
        set is_new 0
        foreach {match kind name} [regexp -all -inline {(\w+):(\S+)} $sources] {
            if {$kind eq "net"} {
                set net [$block findNet $name]
                if {$net eq "NULL" || ([$net isSpecial] && ![::eco1::is_held $net])} continue
                if {![dict exists $memo $name]} {
                    dict set memo $name [::eco1::changed $net]
                }
                lappend names $name
                if {[dict get $memo $name]} {
                    set is_new 1
                }
            } elseif {$kind eq "inst" && ![dict exists $::eco1::released_cells $name]} {
                set is_new 1
            }
        }
        if {$is_new} {
            lappend new [list [string trim [lindex [split $entry \n] 0]] $names]
        } else {
            incr old
        }
    }
    return [list $new $old]
}

# Access points: the released cells carry the released route's, the new cells none, and with such a mixed
# catalog the router crashed in writing its own back (dbITerm::setAccessPoint, after routing). The catalog is
# cleared, so that pin access is worked out again for every cell; this changes no geometry.
proc ::eco1::clear_access_points {} {
    set block [::mbd::block]
    set masters {}
    set slots 0
    foreach inst [$block getInsts] {
        set slots [expr {max($slots, [$inst getPinAccessIdx] + 1)}]
        dict set masters [[$inst getMaster] getName] [$inst getMaster]
        $inst setPinAccessIdx -1
    }
    dict for {name master} $masters {
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                for {set slot 0} {$slot < $slots} {incr slot} {
                    $mpin clearPinAccess $slot
                }
            }
        }
    }
    # Read again after the clearing, which frees the pins' own access points
    foreach point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $point
    }
}

set drc_report $::eco1::reports/eco1_drc.rpt
set log [open $::eco1::reports/eco1_route_rounds.rpt w]
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
    ::eco1::clear_access_points
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 30 -verbose 1} message]
    set route_log [utl::teeStringEnd]
    set passes [regexp -all -inline {Number of violations = (\d+)} $route_log]
    puts $log "round $round: violations by pass: [lmap {m n} $passes {set n}]"
    flush $log
    if {$failed} {
        # A pin that the router can not reach (DRT-1231): every signal net of the cells within 1 um of it is
        # routed again from nothing, as its own net alone came back to the same pin in a trial
        set stuck 0
        foreach {match inst_name pin_name} [regexp -all -inline {Pin (\S+)/(\w+) does not have access point} $route_log] {
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} continue
            set box [$inst getBBox]
            foreach other [$block getInsts] {
                set near [$other getBBox]
                if {[$near xMax] < [$box xMin] - 1000 || [$near xMin] > [$box xMax] + 1000 ||
                    [$near yMax] < [$box yMin] - 1000 || [$near yMin] > [$box yMax] + 1000} continue
                foreach iterm [$other getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || ([$net isSpecial] && ![::eco1::is_held $net]) || [$net getSigType] eq "CLOCK"} continue
                    ::eco1::reroute $net
                    incr stuck
                }
            }
        }
        if {$stuck == 0} {
            ::eco1::fail "detailed routing failed: $message"
        }
        puts $log "round $round: stopped in pin access, $stuck nets around the pin routed again"
        utl::warn FLW 1202 "ECO1: detailed routing stopped in pin access, $stuck nets routed again"
        continue
    }
    lassign [::eco1::violations $drc_report] new old
    puts $log "round $round: [llength $new] violations name a changed net or a new cell, $old name only released objects"
    flush $log
    if {![llength $new]} break
    if {$round == $rounds} {
        close $log
        ::eco1::fail "[llength $new] violations name a changed net or a new cell after $rounds rounds"
    }
    # The next round routes again from nothing every net that a new violation names
    foreach item $new {
        foreach name [lindex $item 1] {
            ::eco1::reroute [$block findNet $name]
        }
    }
}
close $log
foreach net [$block getNets] {
    if {[::eco1::is_held $net]} {
        ::eco1::unhold $net
    }
}
if {![design_is_routed]} {
    set open {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend open [$net getName]
        }
    }
    ::eco1::fail "unrouted nets are left: [llength $open] without a wire, such as [lrange $open 0 9]"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Every net whose wire is not the released one counts as routed again
set changed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [::eco1::changed $net]} {
        incr changed
    }
}
set summary [open $::eco1::reports/eco1_route.rpt w]
puts $summary "signal nets                 $signal_nets"
puts $summary "held on released wires     $held"
puts $summary "routed on new guides        $routed"
puts $summary "routed again for pin access or violations  [dict size $::eco1::rerouted]"
puts $summary "nets with other wires than released  $changed"
close $summary
puts [exec cat $::eco1::reports/eco1_route.rpt]
write_db $::env(RESULTS_DIR)/5_route.odb
