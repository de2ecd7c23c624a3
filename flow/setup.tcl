# mbd flow settings and helpers, shared by the hooks and scripts/check_floorplan.tcl
namespace eval ::mbd {
    variable reports [expr {[info exists ::env(MBD_WORK)] ? "$::env(MBD_WORK)/reports" : "build/mbd/reports"}]

    # Outline: fixed at RTL freeze (commit b2fc736), where 52% starting utilization of the synthesized area
    # (6,196.6 um2 of cells and 13,763.9 um2 of macros) at 1.6:1 gave this core. Later RTL keeps it.
    variable utilization 0.52
    variable aspect 1.6
    variable margin 1.08
    variable core_size {248.454 154.440}

    # Regions: ring band against the north and east core edges, the west column beside it, the south strip below it
    variable channel 15.0
    variable back_gap 1.08
    variable mid_gap 2.16
    variable halo_x 0.324
    variable halo_y 1.08
    # The core grid keeps only half a row from the macros: at the full halo, the rail on the halo's edge under
    # each ring macro lost its vias to M5 and fed its row sideways, which put the worst VSS drop (1.92%, run 008)
    # on a clock buffer in that row
    variable pdn_halo_y 0.27

    # Ring band orientation by row and by side of the channel (pins face the channel)
    variable ring_orient {north {left R180 right MX} south {left MY right R0}}

    # Layers
    variable top_signal_layer M7
    variable supply_pin_layer M9
    variable pin_layer_horizontal M4
    variable pin_layer_vertical M5

    variable ram_master fakeram_256x64
    variable regfile_master fakeregfile_128x64
    variable sync_pattern {(^|/)u_[^/]*sync[^/]*/[^/]+$}
}

proc ::mbd::block {} {
    return [ord::get_db_block]
}

proc ::mbd::um {dbu} {
    return [expr {double($dbu) / [[::mbd::block] getDbUnitsPerMicron]}]
}

proc ::mbd::dbu {um} {
    return [expr {round($um * [[::mbd::block] getDbUnitsPerMicron])}]
}

# An instance's hierarchical name without the escapes that flattening leaves in the database
proc ::mbd::name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# Instances of a master, sorted by name
proc ::mbd::instances_of {master} {
    set found {}
    foreach inst [[::mbd::block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [::mbd::name $inst] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Ring macros by group and slice, from the generate indices in their names
proc ::mbd::ring_macros {} {
    set ring {}
    foreach inst [::mbd::instances_of $::mbd::ram_master] {
        if {[regexp {g_group\[(\d+)\].*g_slice\[(\d+)\]} [::mbd::name $inst] -> group slice]} {
            dict set ring $group $slice $inst
        }
    }
    return $ring
}

proc ::mbd::log_macros {} {
    set log {}
    foreach inst [::mbd::instances_of $::mbd::ram_master] {
        if {![regexp {g_group\[\d+\].*g_slice\[\d+\]} [::mbd::name $inst]]} {
            lappend log $inst
        }
    }
    return $log
}

proc ::mbd::is_sync {inst} {
    return [regexp $::mbd::sync_pattern [::mbd::name $inst]]
}

proc ::mbd::is_flop {inst} {
    set master [$inst getMaster]
    if {![$master isCore]} {
        return 0
    }
    return [regexp {^(DFF|SDF)} [$master getName]]
}

proc ::mbd::core_box {} {
    set box [[::mbd::block] getCoreArea]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {::mbd::um $value}]
}

# Macro size and band size, 197 x 86 um for ASAP7's fakeram
proc ::mbd::band_geometry {} {
    set master [[ord::get_db] findMaster $::mbd::ram_master]
    set width [::mbd::um [$master getWidth]]
    set height [::mbd::um [$master getHeight]]
    set band_width [expr {8 * $width + 4 * $::mbd::channel + 3 * $::mbd::back_gap}]
    set band_height [expr {2 * $height + $::mbd::mid_gap}]
    return [list $width $height $band_width $band_height]
}

proc ::mbd::fail {id message} {
    utl::error FLW $id $message
}

# South strip: descriptor flops west of the sketch pairs, then table, log pair and export
namespace eval ::mbd {
    variable sketch_offset 22.0
    variable log_gap 8.0
}

proc ::mbd::snap {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Stops the run on anything check_setup reports: unconstrained endpoints, unclocked registers,
# ports without delays, loops
proc ::mbd::require_constrained {stage} {
    utl::teeStringBegin
    check_setup -verbose
    set log [utl::teeStringEnd]
    if {[regexp {Warning: There (is|are) \d+} $log]} {
        ::mbd::fail 920 "check_setup is not clean after $stage"
    }
}

# The port that clocks a pin, through buffers, inverters and clock gates
proc ::mbd::clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# West edge of the ring band, which is also the east edge of the west column
proc ::mbd::band_west {} {
    lassign [::mbd::core_box] x0 y0 x1 y1
    lassign [::mbd::band_geometry] width height band_width band_height
    return [expr {$x0 + [::mbd::snap [expr {$x1 - $band_width - $x0}] 0.054]}]
}

# Buffers and the hold repair's delay cells count as a port's buffer
proc ::mbd::is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

# A buffer between each scan port and its logic. The chains are stitched after the flow buffers the ports,
# and the repairs may leave a port on a bare flop pin, so the stitching and the ECO both call this.
proc ::mbd::buffer_scan_ports {} {
    set block [::mbd::block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
    lassign [::mbd::core_box] x0 y0 x1 y1
    set added 0
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction index]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend loads $iterm
            }
        }
        if {$direction eq "in"} {
            set bare 0
            foreach iterm $loads {
                if {![::mbd::is_buffer [$iterm getInst]]} {
                    incr bare
                }
            }
            if {$bare == 0} continue
        } else {
            if {$driver eq "" || [::mbd::is_buffer [$driver getInst]]} continue
        }

        # A port buffered before keeps its names, so a second buffer takes a suffix
        set name scan_${direction}_port_buffer_$index
        set net_name scan_${direction}_port_net_$index
        for {set copy 1} {[$block findInst $name] ne "NULL" || [$block findNet $net_name] ne "NULL"} {incr copy} {
            set name scan_${direction}_port_buffer_${index}_$copy
            set net_name scan_${direction}_port_net_${index}_$copy
        }
        set buffer [odb::dbInst_create $block $master $name]
        set inner [odb::dbNet_create $block $net_name]
        if {$direction eq "in"} {
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $inner
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        } else {
            $bterm connect $inner
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        }

        # Next to the pin, inside the core; legalisation moves it onto a row
        set box [$bterm getBBox]
        set x [::mbd::um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [::mbd::um [expr {([$box yMin] + [$box yMax]) / 2}]]
        set x [expr {min(max($x, $x0 + 1.0), $x1 - 2.0)}]
        set y [expr {min(max($y, $y0 + 1.0), $y1 - 2.0)}]
        $buffer setLocation [::mbd::dbu $x] [::mbd::dbu $y]
        $buffer setPlacementStatus PLACED
        incr added
    }
    if {$added > 0} {
        global_connect
    }
    utl::info FLW 975 "$added scan ports buffered"
    return $added
}

# Port registers: the functional ports' first and last registers, as a dict of instance names (timing loaded)
proc ::mbd::port_registers {} {
    set found [dict create]
    set inputs [get_ports {occ_* dsc_* exp_ready ahb_*}]
    set outputs [get_ports {exp_valid exp_last exp_data[*] ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
    foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] [get_fanin -to $outputs -flat -startpoints_only]] {
        if {[get_property $pin is_port]} continue
        dict set found [get_full_name [$pin instance]] 1
    }
    return $found
}
