# Wide clock leaves cut into pieces, each driven by a copy of the leaf's buffer
source flow/setup.tcl

# The tree builder keeps the leaves of a gated group to 30 flops but not to the cluster diameter: one table
# leaf spanned 113 x 10 um, and its far flops saw 72 ps of clock slew at TT. A leaf whose flops spread over
# more than 60 um (half perimeter) is cut along its longer side into pieces of about 40 um.
set span_max 60.0
set piece_length 40.0

set block [::mbd::block]
set leaves {}
foreach inst [$block getInsts] {
    if {![::mbd::is_flop $inst]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
        dict set leaves [$net getName] $net
    }
}

set cut 0
set added 0
dict for {name net} $leaves {
    set driver ""
    set sinks {}
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[::mbd::is_flop [$iterm getInst]]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list [::mbd::um $x] [::mbd::um $y] $iterm]
        } else {
            incr others
        }
    }
    # Only leaves: a net that also drives buffers of the tree below it stays whole
    if {$others > 0 || $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $span_max} continue

    set axis [expr {$width >= $height ? 0 : 1}]
    set pieces [expr {int(ceil(max($width, $height) / $piece_length))}]
    set sorted [lsort -real -index $axis $sinks]
    set count [llength $sorted]

    # The piece nearest the buffer keeps it
    set leaf_buffer [$driver getInst]
    lassign [$leaf_buffer getLocation] bx by
    set home_position [::mbd::um [expr {$axis == 0 ? $bx : $by}]]
    set home 0
    set best 1e9
    for {set i 0} {$i < $pieces} {incr i} {
        set group [lrange $sorted [expr {$i * $count / $pieces}] [expr {($i + 1) * $count / $pieces - 1}]]
        set centre [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink $axis}]] / [llength $group]}]
        if {abs($centre - $home_position) < $best} {
            set best [expr {abs($centre - $home_position)}]
            set home $i
        }
    }

    set input [[$leaf_buffer findITerm A] getNet]
    for {set i 0} {$i < $pieces} {incr i} {
        if {$i == $home} continue
        set group [lrange $sorted [expr {$i * $count / $pieces}] [expr {($i + 1) * $count / $pieces - 1}]]
        set copy [odb::dbInst_create $block [$leaf_buffer getMaster] clk_leaf_piece_$added]
        set piece [odb::dbNet_create $block clk_leaf_piece_net_$added]
        $piece setSigType [$net getSigType]
        [$copy findITerm A] connect $input
        [$copy findITerm Y] connect $piece
        foreach sink $group {
            set iterm [lindex $sink 2]
            $iterm disconnect
            $iterm connect $piece
        }
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
        $copy setLocation [::mbd::dbu $x] [::mbd::dbu $y]
        $copy setPlacementStatus PLACED
        incr added
    }
    utl::info FLW 1021 [format "leaf %s: %d sinks over %.1f x %.1f um cut into %d pieces" \
        [string map {\\ {}} $name] $count $width $height $pieces]
    incr cut
}
if {$added > 0} {
    global_connect
}
utl::info FLW 1022 "$cut wide clock leaves cut, $added leaf buffers added"
