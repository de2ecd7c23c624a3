# Latency of clk_core and the SRAM clock pins, after the tree builder and ahead of timing repair
source flow/setup.tcl
source flow/clock_targets.tcl

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc ::mbd::arrival {iterm} {
    return [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
}

proc ::mbd::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The clock and gating of a net of a clock tree: {clock gated} up to the port through buffers and clock
# gates, or {} for a net that is no part of a tree
proc ::mbd::tree_net {net} {
    set gated 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $gated]
            }
        }
        set driver [::mbd::driver $net]
        if {$driver eq ""} {
            return {}
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            set gated 1
            set input [[$driver getInst] findITerm CLK]
        } elseif {[string match BUF* $master]} {
            set input [[$driver getInst] findITerm A]
        } else {
            return {}
        }
        set net [$input getNet]
        if {$net eq "NULL"} {
            return {}
        }
    }
    return {}
}

proc ::mbd::flop_clock_pins {clock} {
    set pins {}
    foreach inst [[::mbd::block] getInsts] {
        if {![::mbd::is_flop $inst]} continue
        set pin [$inst findITerm CLK]
        if {[lindex [::mbd::tree_net [$pin getNet]] 0] eq $clock} {
            lappend pins $pin
        }
    }
    return $pins
}

proc ::mbd::mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [::mbd::arrival $pin]}]
    }
    return [expr {$sum / max([llength $pins], 1)}]
}

proc ::mbd::centre {box} {
    return [list [::mbd::um [expr {([$box xMin] + [$box xMax]) / 2}]] [::mbd::um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc ::mbd::place_near {inst x y} {
    $inst setLocation [::mbd::dbu $x] [::mbd::dbu $y]
    $inst setPlacementStatus PLACED
}

proc ::mbd::arrivals {pins} {
    return [lmap pin $pins {::mbd::arrival $pin}]
}

# Takes a buffer out, moving its loads back onto its input net
proc ::mbd::bypass {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

proc ::mbd::find_inst {prefix} {
    set found ""
    foreach inst [[::mbd::block] getInsts] {
        if {[string match $prefix* [$inst getName]]} {
            set found $inst
        }
    }
    return $found
}

# Root delay: buffers between a clock's pin and its trunk, one at a time, while the latest flop stays inside
# the window
proc ::mbd::pad_root {clock} {
    set block [::mbd::block]
    set bterm [$block findBTerm $clock]
    lassign [::mbd::centre [$bterm getBBox]] x y
    set flops [::mbd::flop_clock_pins $clock]
    set start [tcl::mathfunc::max {*}[::mbd::arrivals $flops]]
    set latest $start
    set added 0
    while {$added < 40} {
        incr added
        insert_buffer -net [[$bterm getNet] getName] -buffer_cell $::mbd::root_buffer -buffer_name ${clock}_delay_$added \
            -location [list $x [expr {$y - 2.0 - 0.6 * $added}]]
        estimate_parasitics -placement
        set next [tcl::mathfunc::max {*}[::mbd::arrivals $flops]]
        if {$next > $::mbd::flop_arrival_high} {
            ::mbd::bypass [::mbd::find_inst ${clock}_delay_$added]
            estimate_parasitics -placement
            incr added -1
            break
        }
        set latest $next
    }
    utl::info FLW 1011 [format "%s: %d flops, latest arrival %.1f ps after the tree, %.1f ps with %d root delay buffers" \
        $clock [llength $flops] $start $latest $added]
}

# Leaf nets of a clock: each net that drives flops, with those flops' clock pins
proc ::mbd::leaf_nets {clock} {
    set leaves {}
    foreach pin [::mbd::flop_clock_pins $clock] {
        dict lappend leaves [$pin getNet] $pin
    }
    return $leaves
}

# Early leaves: a leaf whose earliest flop is under the window gets a buffer in front of its flops, as long as
# its latest flop stays inside; three rounds at most
proc ::mbd::lift_leaves {clock} {
    set lifted 0
    set raised {}
    set refused {}
    for {set round 1} {$round <= 3} {incr round} {
        set changed 0
        dict for {net pins} [::mbd::leaf_nets $clock] {
            if {[dict exists $refused [$net getName]]} continue
            set times [::mbd::arrivals $pins]
            if {[tcl::mathfunc::min {*}$times] >= $::mbd::flop_arrival_low} continue
            if {[tcl::mathfunc::max {*}$times] + 15.0 > $::mbd::flop_arrival_high} continue
            set driver [::mbd::driver $net]
            if {$driver eq ""} continue
            lassign [::mbd::centre [[$driver getInst] getBBox]] x y
            # Only the flops go behind the lift: a net that also clocks a gate or a buffer would delay the
            # whole branch below it
            insert_buffer -load_pins [lmap pin $pins {sta::find_pin [$pin getName]}] -buffer_cell $::mbd::clock_buffer \
                -buffer_name ${clock}_lift -location [list [expr {$x + 0.5}] $y]
            lappend raised $net
            incr changed
        }
        if {$changed == 0} break
        incr lifted $changed
        estimate_parasitics -placement

        # A lift that costs more than the 15 ps allowed for it comes out again
        set dropped 0
        foreach net $raised {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isOutputSignal] && [string match ${clock}_lift* [$inst getName]]} {
                    set flops {}
                    foreach pin [[[$inst findITerm Y] getNet] getITerms] {
                        if {[::mbd::is_flop [$pin getInst]]} {
                            lappend flops $pin
                        }
                    }
                    set times [::mbd::arrivals $flops]
                    if {[llength $times] > 0 && [tcl::mathfunc::max {*}$times] > $::mbd::flop_arrival_high} {
                        ::mbd::bypass $inst
                        dict set refused [$net getName] 1
                        incr dropped
                    }
                }
            }
        }
        set raised {}
        if {$dropped > 0} {
            utl::info FLW 1017 "$clock: $dropped lifts over [format %.0f $::mbd::flop_arrival_high] ps taken out again"
            incr lifted -$dropped
            estimate_parasitics -placement
        }
    }
    set times [::mbd::arrivals [::mbd::flop_clock_pins $clock]]
    utl::info FLW 1016 [format "%s: %d leaves lifted, flops from %.1f to %.1f ps" $clock $lifted \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Trunk: a strong buffer at each clock pin drives the wire down to the tree's root, which the port's own
# driver (a BUFx2 in the SDC) would otherwise drive
foreach clock {clk_core clk_fab} {
    set bterm [[::mbd::block] findBTerm $clock]
    lassign [::mbd::centre [$bterm getBBox]] x y
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $::mbd::clock_buffer -buffer_name ${clock}_trunk \
        -net_name ${clock}_trunk_net -location [list $x [expr {$y - 1.5}]]
}
estimate_parasitics -placement

foreach clock {clk_core clk_fab} {
    ::mbd::pad_root $clock
    ::mbd::lift_leaves $clock
}

set block [::mbd::block]
set buffer_master [[ord::get_db] findMaster $::mbd::clock_buffer]
set flops [::mbd::flop_clock_pins clk_core]

# SRAM clock pins in clusters of neighbours
set clusters {}
foreach entry $::mbd::macro_clock_pins {
    lassign $entry inst_name pin_name clock
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [::mbd::centre [$iterm getBBox]] x y
    set home ""
    dict for {index cluster} $clusters {
        if {[dict get $cluster clock] eq $clock && abs([dict get $cluster x] - $x) + abs([dict get $cluster y] - $y) < 30.0} {
            set home $index
            break
        }
    }
    if {$home eq ""} {
        set home [dict size $clusters]
        dict set clusters $home [dict create clock $clock x $x y $y pins {}]
    }
    dict set clusters $home pins [concat [dict get $clusters $home pins] [list $iterm]]
}
foreach clock [lsort -unique [lmap {index cluster} $clusters {dict get $cluster clock}]] {
    if {$clock ne "clk_core"} {
        ::mbd::fail 1014 "SRAM clock pins on $clock, which has no SRAM branch"
    }
}

proc ::mbd::new_buffer {name master x y} {
    set inst [odb::dbInst_create [::mbd::block] [[ord::get_db] findMaster $master] $name]
    ::mbd::place_near $inst $x $y
    return $inst
}

# Connects a chain of buffers from a net onward, making the nets between them as needed
proc ::mbd::wire_chain {chain from} {
    set previous $from
    foreach inst $chain {
        set input [$inst findITerm A]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $previous
        set previous [[$inst findITerm Y] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create [::mbd::block] [$inst getName]_net]
            $previous setSigType CLOCK
            [$inst findITerm Y] connect $previous
        }
    }
}

proc ::mbd::drop_buffer {inst} {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
}

# The SRAM branch leaves the trunk where it ends, at the register tree's root, through pads common to every
# cluster. Each cluster then has repeaters every 75 um to its place, pads of its own and a driver for its pins.
# insert_buffer may add a number to the name it is given
set trunk ""
foreach inst [$block getInsts] {
    if {[string match clk_core_trunk* [$inst getName]]} {
        set trunk $inst
    }
}
set trunk_net [[$trunk findITerm Y] getNet]
set root_x 0.0
set root_y 0.0
foreach iterm [$trunk_net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf* [[$iterm getInst] getName]]} {
        lassign [::mbd::centre [[$iterm getInst] getBBox]] root_x root_y
    }
}
set root [::mbd::new_buffer clk_sram_root $::mbd::clock_buffer [expr {$root_x + 1.0}] $root_y]
set common {}
::mbd::wire_chain [list $root] $trunk_net
set root_net [[$root findITerm Y] getNet]

# Pin drivers, strongest first. Four SRAM clock pins load 100 fF, and weaker drivers slow the edge there past
# the clock slew limit.
set driver_sizes {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
dict for {index cluster} $clusters {
    set pins [dict get $cluster pins]
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [::mbd::centre [$pin getBBox]] pin_x pin_y
        set sum_x [expr {$sum_x + $pin_x}]
        set sum_y [expr {$sum_y + $pin_y}]
    }
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins]}]
    set length [expr {abs($x - $root_x) + abs($y - $root_y)}]
    set count [expr {max(1, int(ceil($length / 75.0)))}]
    set repeaters {}
    for {set k 1} {$k <= $count} {incr k} {
        set fraction [expr {double($k) / ($count + 1)}]
        lappend repeaters [::mbd::new_buffer clk_sram_${index}_repeater$k $::mbd::clock_buffer \
            [expr {$root_x + $fraction * ($x - $root_x)}] [expr {$root_y + $fraction * ($y - $root_y)}]]
    }
    set driver [::mbd::new_buffer clk_sram_$index [lindex $driver_sizes 1] $x $y]
    set net [odb::dbNet_create $block clk_sram_${index}_net]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    foreach pin $pins {
        $pin connect $net
    }
    ::mbd::wire_chain [concat $repeaters [list $driver]] $root_net
    dict set clusters $index x $x
    dict set clusters $index y $y
    dict set clusters $index repeaters $repeaters
    dict set clusters $index pads {}
    dict set clusters $index driver $driver
    dict set clusters $index size 1
    dict set clusters $index last {}
    dict set clusters $index frozen 0
}

# Rounds of measurement against the flop mean, on legal places. While every cluster is early, common pads
# go in ahead of the SRAM root. Then each cluster takes a pad of its own when over 12 ps early, a size step
# of its driver when within 12 ps, and drops a pad, then a repeater, when over 12 ps late; a cluster late
# with neither takes a common pad out. A pad is about 20 ps, so a cluster within 12 ps with no size left stays.
set lead $::mbd::sram_lead_aim
set tolerance $::mbd::sram_lead_tolerance
set step 0.0
for {set round 1} {$round <= 16} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    set mean [::mbd::mean_arrival $flops]
    set errors {}
    dict for {index cluster} $clusters {
        set arrival [::mbd::mean_arrival [dict get $cluster pins]]
        dict set errors $index [expr {$arrival - ($mean - $lead)}]
        dict set clusters $index ahead [expr {$mean - $arrival}]
    }
    set latest [tcl::mathfunc::max {*}[dict values $errors]]
    set worst [tcl::mathfunc::max {*}[lmap error [dict values $errors] {expr {abs($error)}}]]
    utl::info FLW 1012 [format "SRAM clock pins, round %d: flop mean %.1f ps, errors %s ps, %d common pads" $round $mean \
        [join [lmap error [dict values $errors] {format %.1f $error}] " "] [llength $common]]
    set open [lmap index [dict keys $errors] {
        expr {abs([dict get $errors $index]) > $tolerance && ![dict get $clusters $index frozen] ? $index : [continue]}
    }]
    if {[llength $open] == 0} break

    # Common pads, with the delay of one measured on the first
    if {$step < 0} {
        set step [expr {max(1.0, $latest - $first_latest)}]
    }
    if {$latest < -$tolerance} {
        set count [expr {$step > 1.0 ? max(1, int(-$latest / $step)) : 1}]
        for {set i 0} {$i < $count} {incr i} {
            set pad [::mbd::new_buffer clk_sram_common[llength $common] $::mbd::clock_buffer $root_x [expr {$root_y - 0.6 * [llength $common]}]]
            set common [linsert $common 0 $pad]
        }
        ::mbd::wire_chain [concat $common [list $root]] $trunk_net
        if {$step == 0.0} {
            set step -1.0
            set first_latest $latest
        }
        continue
    }
    set late_unfixable 0
    dict for {index cluster} $clusters {
        set error [dict get $errors $index]
        if {abs($error) <= $tolerance || [dict get $cluster frozen]} continue

        # A size step that crossed the target settles on the better of its two sizes
        lassign [dict get $cluster last] last_error last_size
        if {$last_error ne "" && $last_error * $error < 0 && $last_size != [dict get $cluster size]} {
            if {abs($last_error) < abs($error)} {
                [dict get $cluster driver] swapMaster [[ord::get_db] findMaster [lindex $driver_sizes $last_size]]
                dict set clusters $index size $last_size
                dict set clusters $index ahead [expr {$lead - $last_error}]
            }
            dict set clusters $index frozen 1
            continue
        }
        dict set clusters $index last [list $error [dict get $cluster size]]
        set pads [dict get $cluster pads]
        set driver [dict get $cluster driver]
        set size [dict get $cluster size]
        set repeaters [dict get $cluster repeaters]
        if {$error < -12.0} {
            lappend pads [::mbd::new_buffer clk_sram_${index}_pad[llength $pads] $::mbd::clock_buffer \
                [expr {[dict get $cluster x] + 0.6 * [llength $pads]}] [expr {[dict get $cluster y] + 0.3}]]
        } elseif {$error < 0 && $size < [llength $driver_sizes] - 1} {
            incr size
        } elseif {$error > 0 && $error <= 12.0 && $size > 0} {
            incr size -1
        } elseif {$error > 12.0 && [llength $pads] > 0} {
            ::mbd::drop_buffer [lindex $pads end]
            set pads [lrange $pads 0 end-1]
        } elseif {$error > 12.0 && [llength $repeaters] > 1} {
            ::mbd::drop_buffer [lindex $repeaters end]
            set repeaters [lrange $repeaters 0 end-1]
        } elseif {$error > 12.0} {
            set late_unfixable 1
            continue
        } else {
            dict set clusters $index frozen 1
            continue
        }
        $driver swapMaster [[ord::get_db] findMaster [lindex $driver_sizes $size]]
        dict set clusters $index pads $pads
        dict set clusters $index repeaters $repeaters
        dict set clusters $index size $size
        ::mbd::wire_chain [concat $repeaters $pads [list $driver]] $root_net
    }
    if {$late_unfixable && [llength $common] > 0} {
        ::mbd::drop_buffer [lindex $common 0]
        set common [lrange $common 1 end]
        ::mbd::wire_chain [concat $common [list $root]] $trunk_net
    }
}

detailed_placement
estimate_parasitics -placement
set mean [::mbd::mean_arrival $flops]
dict for {index cluster} $clusters {
    dict set clusters $index ahead [expr {$mean - [::mbd::mean_arrival [dict get $cluster pins]]}]
}
dict for {index cluster} $clusters {
    utl::info FLW 1013 [format "clk_sram_%d: %d SRAM clock pins at %.1f, %.1f um, %d repeaters, %d pads, driver %s, %.1f ps ahead of the flop mean" \
        $index [llength [dict get $cluster pins]] [dict get $cluster x] [dict get $cluster y] \
        [llength [dict get $cluster repeaters]] [llength [dict get $cluster pads]] \
        [[[dict get $cluster driver] getMaster] getName] [dict get $cluster ahead]]
}
utl::info FLW 1015 "SRAM branch: [llength $common] common pads ahead of clk_sram_root"
