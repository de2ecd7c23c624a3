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

# Kept nets lose their guides, so that the router leaves their wires in place. A pin that the router can not
# reach (DRT-1231) has the nets around it routed again, with their guides back.
set cleared {}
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
    set saved {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend saved [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set cleared [$net getName] $saved
    $net clearGuides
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
set ::eco1::cleared $cleared
set ::eco1::touched {}

set drc_report $::eco1::reports/eco1_drc.rpt
for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} break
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
    if {$stuck == 0 || $attempt == 4} {
        ::eco1::fail "detailed routing failed: $message"
    }
    utl::warn FLW 1202 "ECO1: detailed routing stopped in pin access, $stuck more nets routed again"
}
if {![design_is_routed]} {
    ::eco1::fail "unrouted nets are left"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set summary [open $::eco1::reports/eco1_route.rpt w]
puts $summary "signal nets        $signal_nets"
puts $summary "routed on new guides  $routed"
puts $summary "routed again for pin access  [dict size $::eco1::touched]"
close $summary
puts [exec cat $::eco1::reports/eco1_route.rpt]
write_db $::env(RESULTS_DIR)/5_route.odb
