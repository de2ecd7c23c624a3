# Clock arrival at every sink for one corner and mode, from the final layout and its parasitics.
# Run by scripts/clock_report, which sets MBD_CLOCK_CORNER (SS, FF), MBD_CLOCK_MODE (func, shift),
# MBD_CLOCK_DB, MBD_CLOCK_SPEF, MBD_CLOCK_OUT, MBD_CONSTRAINTS (folder of the mode files) and optionally MBD_CHECK_PATCH
source flow/setup.tcl

set corner $::env(MBD_CLOCK_CORNER)
set mode $::env(MBD_CLOCK_MODE)
set libraries /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach file [lsort [glob $libraries/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_${corner}_nldm_*.lib*]] {
    read_liberty $file
}
read_liberty $libraries/fakeram_256x64.lib
read_liberty $libraries/fakeregfile_128x64.lib
read_db $::env(MBD_CLOCK_DB)
if {[info exists ::env(MBD_CHECK_PATCH)] && $::env(MBD_CHECK_PATCH) ne ""} {
    source $::env(MBD_CHECK_PATCH)
}
read_spef $::env(MBD_CLOCK_SPEF)

set ::clock_tree_built 1
source $::env(MBD_CONSTRAINTS)/mbd_$mode.sdc
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, as in shift mode, so the
# gated sinks would have no arrival. The gate's own arc is the same either way, so we lift that value at the
# gates' SE pins alone.
if {$mode eq "shift"} {
    foreach inst [[::mbd::block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set_case_analysis 0 [sta::find_pin [[$inst findITerm SE] getName]]
        }
    }
}

set block [::mbd::block]

# Sinks by clock and class: flop clock pins and SRAM clock pins
set sinks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[::mbd::is_flop $inst]} {
        set pins [list [$inst findITerm CLK]]
        set class flop
    } elseif {[$master isBlock]} {
        set pins [lmap name {clk rclk wclk} {set pin [$inst findITerm $name]; if {$pin eq "NULL"} continue; set pin}]
        set class sram
    } else {
        continue
    }
    foreach pin $pins {
        set clock [::mbd::clock_port $pin]
        if {$clock eq ""} {
            set clock none
        }
        lappend sinks [list $clock $class $pin]
    }
}

# Port registers: the functional ports' first and last registers
set port_registers [::mbd::port_registers]

set out [open $::env(MBD_CLOCK_OUT) w]
foreach sink $sinks {
    lassign $sink clock class pin
    set sta_pin [sta::find_pin [$pin getName]]
    set late [get_property $sta_pin arrival_max_rise]
    set early [get_property $sta_pin arrival_min_rise]
    set slew [get_property $sta_pin slew_max_rise]
    set name [::mbd::name [$pin getInst]]
    set port [expr {[dict exists $port_registers $name] ? 1 : 0}]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
        set late NA
        set early NA
    }
    puts $out [join [list $corner $mode $clock $class $port $late $early $slew [::mbd::name $pin]] "\t"]
}
close $out
