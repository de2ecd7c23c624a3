# Judges one share of the standard cells of a database: MBD_SHARE is hold (hold-buffer area) or slvt (SLVT cells).
# MBD_CHECK_DB names the database, MBD_CHECK_PATCH an optional script run on it first.
source flow/setup.tcl
source flow/cell_shares.tcl

read_db $::env(MBD_CHECK_DB)
if {[info exists ::env(MBD_CHECK_PATCH)] && $::env(MBD_CHECK_PATCH) ne ""} {
    source $::env(MBD_CHECK_PATCH)
}
set shares [::mbd::cell_shares]

switch $::env(MBD_SHARE) {
    hold {
        set figure [dict get $shares hold_pct]
        set limit $::mbd::hold_area_max_pct
        puts [format "hold_buffers: %d buffers, %.1f of %.1f um2 of standard cells, %.2f%% (limit %.0f%%)" \
            [dict get $shares hold] [dict get $shares hold_area] [dict get $shares cell_area] $figure $limit]
    }
    slvt {
        set figure [dict get $shares slvt_pct]
        set limit $::mbd::slvt_max_pct
        puts [format "vt_share: %d SLVT of %d standard cells, %.2f%% (limit %.0f%%)" \
            [dict get $shares slvt] [dict get $shares cells] $figure $limit]
    }
}
if {$figure > $limit} {
    puts "MISS $::env(MBD_SHARE) share [format %.2f $figure]% over $limit%"
    exit 1
}
