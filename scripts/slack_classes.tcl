# Setup slack by unit and path class on a placed or routed database, at SS in the functional mode.
# Environment: MBD_SLACK_DB, MBD_SLACK_SDC (mode file), MBD_SLACK_OUT, and MBD_SLACK_SPEF (else placement
# parasitics). Each endpoint counts once, at its worst path.
source flow/setup.tcl

set libraries /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach file [lsort [glob $libraries/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_SS_nldm_*.lib*]] {
    read_liberty $file
}
read_liberty $libraries/fakeram_256x64.lib
read_liberty $libraries/fakeregfile_128x64.lib
read_db $::env(MBD_SLACK_DB)
source $::env(MBD_SLACK_SDC)
if {[info exists ::env(MBD_SLACK_SPEF)] && $::env(MBD_SLACK_SPEF) ne ""} {
    set_propagated_clock [all_clocks]
    read_spef $::env(MBD_SLACK_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# Unit of a pin or port: the instance's first name component, or the port group
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[get_property [get_pins -quiet $name] is_port] eq "1" || [llength [get_ports -quiet $name]]} {
        return "port:[regsub {[\[_].*} $name {}]"
    }
    set inst [regsub {/[^/]+$} $name {}]
    if {[regexp {^(u_[a-z]+)} $inst -> unit]} {
        return $unit
    }
    return top
}

proc kind_of {pin} {
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]]} {
        return port
    }
    set inst [get_cells [regsub {/[^/]+$} $name {}]]
    set cell [get_property $inst ref_name]
    if {[string match fake* $cell]} { return sram }
    if {[string match ICG* $cell]} { return gate }
    return reg
}

set out [open $::env(MBD_SLACK_OUT) w]
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 0.0]
foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    set clock [get_property $path endpoint_clock]
    set group [expr {$clock eq "NULL" || $clock eq "" ? "unclocked" : [get_property $clock full_name]}]
    puts $out [join [list $slack [unit_of $start] [unit_of $end] "[kind_of $start]>[kind_of $end]" $group \
        [get_full_name $start] [get_full_name $end]] "\t"]
}
close $out
utl::info FLW 990 "[llength $paths] endpoints with negative setup slack written"
