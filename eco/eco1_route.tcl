# Detailed routing of the release 1.1 ECO: nets without wires are routed on their new guides, and every
# other net keeps its wires as they are
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_eco1.odb 0_start.sdc
source flow/setup.tcl
set block [::mbd::block]
namespace eval ::eco1 {
    variable reports $::env(MBD_WORK)/reports
}

proc ::eco1::fail {message} {
    utl::error FLW 1201 "ECO1: $message"
}

# A kept net keeps its wires and gives up its guides, which are saved for a later round
proc ::eco1::keep {net} {
    set saved {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend saved [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set ::eco1::cleared [$net getName] $saved
    $net clearGuides
}

# Kept nets lose their guides, so that the router leaves their wires in place. A pin that the router can not
# reach (DRT-1231) has the nets around it routed again, with their guides back.
set ::eco1::cleared {}
set signal_nets 0
set routed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    incr signal_nets
    if {[$net getWire] eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
            ::eco1::fail "net [$net getName] is to be routed again but has no global route"
        }
        incr routed
        continue
    }
    ::eco1::keep $net
}

proc ::eco1::reroute {net} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[dict exists $::eco1::cleared [$net getName]]} {
        foreach saved [dict get $::eco1::cleared [$net getName]] {
            lassign $saved layer via_layer x0 y0 x1 y1 congested jumper to_term
            set guide [odb::dbGuide_create $net $layer $via_layer [odb::Rect guide_box $x0 $y0 $x1 $y1] $congested]
            $guide setIsJumper $jumper
            $guide setIsConnectedToTerm $to_term
        }
        dict unset ::eco1::cleared [$net getName]
    }
    dict set ::eco1::touched [$net getName] $net
}
set ::eco1::touched {}

# Nets named in the router's remaining violations, and the kept nets with a wire within 1 um of one
proc ::eco1::violation_nets {report} {
    set names {}
    set boxes {}
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            set net [[::mbd::block] findNet $name]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set names $name $net
            }
        }
        if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line match x0 y0 x1 y1]} {
            lappend boxes [list [::mbd::dbu [expr {$x0 - 1}]] [::mbd::dbu [expr {$y0 - 1}]] \
                [::mbd::dbu [expr {$x1 + 1}]] [::mbd::dbu [expr {$y1 + 1}]]]
        }
    }
    close $channel
    set decoder [odb::dbWireDecoder]
    foreach net [[::mbd::block] getNets] {
        if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [dict exists $names [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $decoder begin $wire
        set hit 0
        while {!$hit && [set op [$decoder next]] < 12} {
            if {$op != 4 && $op != 5} continue
            lassign [lrange [$decoder getPoint] end-1 end] x y
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    set hit 1
                    break
                }
            }
        }
        if {$hit} {
            dict set names [$net getName] $net
        }
    }
    return $names
}

# Rounds of detailed routing. A round that ends with violations is followed by one in which every net that a
# violation names, and every kept net with a wire point within 1 um of one, is routed again, and every other
# net keeps its wires. Routing the named nets alone stalled at the same 983 violations in two rounds, shorts
# and spacing on M1 to M6 against wires that stayed put.
set drc_report $::eco1::reports/eco1_drc.rpt
set log [open $::eco1::reports/eco1_route_rounds.rpt w]
set rounds 6
for {set round 1} {$round <= $rounds} {incr round} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 6 -verbose 1} message]
    set route_log [utl::teeStringEnd]
    set iterations [regexp -all -inline {Number of violations = (\d+)} $route_log]
    puts $log "round $round: [dict size $::eco1::touched] nets routed again so far; violations by pass: [lmap {m n} $iterations {set n}]"
    flush $log
    if {$failed} {
        set stuck 0
        foreach {match inst_name pin_name} [regexp -all -inline {Pin (\S+)/(\w+) does not have access point} $route_log] {
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $inst_name]]
            }
            if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} continue
            # The pin's own net alone came back to the same pin in the first trial, so every signal net of the
            # cells within 1 um of it is routed again as well
            set box [$inst getBBox]
            foreach other [$block getInsts] {
                set near [$other getBBox]
                if {[$near xMax] < [$box xMin] - 1000 || [$near xMin] > [$box xMax] + 1000 ||
                    [$near yMax] < [$box yMin] - 1000 || [$near yMin] > [$box yMax] + 1000} continue
                foreach iterm [$other getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
                    ::eco1::reroute $net
                    incr stuck
                }
            }
        }
        if {$stuck == 0} {
            ::eco1::fail "detailed routing failed: $message"
        }
        puts $log "round $round: stopped in pin access, $stuck nets around the pins routed again"
        utl::warn FLW 1202 "ECO1: detailed routing stopped in pin access, $stuck more nets routed again"
        continue
    }
    set violated [::eco1::violation_nets $drc_report]
    puts $log "round $round: [dict size $violated] nets in the remaining violations"
    flush $log
    if {![dict size $violated]} break
    if {$round == $rounds} {
        close $log
        ::eco1::fail "[dict size $violated] nets are still in router violations after $rounds rounds"
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $violated [$net getName]] || ![llength [$net getGuides]]} continue
        ::eco1::keep $net
    }
    dict for {name net} $violated {
        ::eco1::reroute $net
    }
}
close $log
if {![design_is_routed]} {
    ::eco1::fail "unrouted nets are left"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set summary [open $::eco1::reports/eco1_route.rpt w]
puts $summary "signal nets        $signal_nets"
puts $summary "routed on new guides  $routed"
puts $summary "kept nets routed again for violations and pin access  [dict size $::eco1::touched]"
close $summary
puts [exec cat $::eco1::reports/eco1_route.rpt]
write_db $::env(RESULTS_DIR)/5_route.odb
