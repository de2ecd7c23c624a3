# Scan stitching after global placement: 16 chains on clk_core and one on clk_fab, each in serpentine
# order over bands of the core, from scan_in[i] to scan_out[i] with SE on scan_en
source flow/setup.tcl

set block [::mbd::block]

# The net behind a port, past a port buffer if there is one
proc port_net {name} {
    set block [::mbd::block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

# Hands what the tie cell drives toward a scan output over to the chain's last QN
proc drive_scan_out {name qn} {
    set block [::mbd::block]
    set bterm [$block findBTerm $name]
    set sink $bterm
    set net [$bterm getNet]
    set driver ""
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set sink [$driver findITerm A]
        set net [$sink getNet]
    }
    $sink disconnect
    $sink connect $qn
    if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]] && [llength [$net getITerms]] == 1
        && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
}

# Scan flops by clock
set flops {clk_core {} clk_fab {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [::mbd::clock_port [$inst findITerm CLK]]
    if {![dict exists $flops $clock]} {
        ::mbd::fail 970 "scan flop [::mbd::name $inst] is clocked by '$clock'"
    }
    dict lappend flops $clock $inst
}

# Serpentine order over bands of 10 um
proc serpentine {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {int([::mbd::um $y] / 10.0)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

set chains {}
set core [serpentine [dict get $flops clk_core]]
set count [llength $core]
for {set i 0} {$i < 16} {incr i} {
    set first [expr {$i * $count / 16}]
    set last [expr {($i + 1) * $count / 16 - 1}]
    lappend chains $i clk_core [lrange $core $first $last]
}
lappend chains 16 clk_fab [serpentine [dict get $flops clk_fab]]

file mkdir $::mbd::reports
set report [open $::mbd::reports/scan_chains.rpt w]
foreach {index clock members} $chains {
    if {[llength $members] == 0} {
        ::mbd::fail 971 "scan chain $index on $clock is empty"
    }
    set previous [port_net "scan_in\[$index\]"]
    foreach flop $members {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    drive_scan_out "scan_out\[$index\]" $previous
    puts $report [format "%2d %-8s %5d %s %s" $index $clock [llength $members] \
        [::mbd::name [lindex $members 0]] [::mbd::name [lindex $members end]]]
}
close $report
::mbd::buffer_scan_ports
utl::info FLW 972 "stitched [expr {[llength $chains] / 3}] scan chains, [llength [dict get $flops clk_core]] flops on clk_core, [llength [dict get $flops clk_fab]] on clk_fab"

::mbd::require_constrained "scan stitching"
