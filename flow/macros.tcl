# Macro placement: ring band in the north-east, sketch and log pairs flush with the south core edge.
# place_macro moves each macro onto the M4 tracks, up to 24 nm off the row grid.
source flow/setup.tcl

lassign [::mbd::core_box] core_x0 core_y0 core_x1 core_y1
lassign [::mbd::band_geometry] ram_width ram_height band_width band_height

proc place_at {inst x y orient} {
    lassign [::mbd::core_box] core_x0 core_y0
    set x [expr {$core_x0 + [::mbd::snap [expr {$x - $core_x0}] 0.054]}]
    set y [expr {$core_y0 + [::mbd::snap [expr {$y - $core_y0}] 0.27]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# Ring band: slice s sits around channel s, group g at north-left, north-right, south-left, south-right
set ring [::mbd::ring_macros]
if {[dict size $ring] != 4} {
    ::mbd::fail 940 "expected 4 ring groups of $::mbd::ram_master, found [dict size $ring]"
}
set band_x0 [::mbd::band_west]
set north_y [expr {$core_y1 - $ram_height}]
set south_y [expr {$north_y - $::mbd::mid_gap - $ram_height}]
set sites [dict create \
    0 [list north left $north_y] 1 [list north right $north_y] \
    2 [list south left $south_y] 3 [list south right $south_y]]
for {set slice 0} {$slice < 4} {incr slice} {
    set left_x [expr {$band_x0 + $slice * (2 * $ram_width + $::mbd::channel + $::mbd::back_gap)}]
    set right_x [expr {$left_x + $ram_width + $::mbd::channel}]
    for {set group 0} {$group < 4} {incr group} {
        lassign [dict get $sites $group] row side y
        set x [expr {$side eq "left" ? $left_x : $right_x}]
        place_at [dict get $ring $group $slice] $x $y [dict get $::mbd::ring_orient $row $side]
    }
}

# Sketch: two facing pairs, back to back
set sketch [::mbd::instances_of $::mbd::regfile_master]
set regfile [[ord::get_db] findMaster $::mbd::regfile_master]
set regfile_width [::mbd::um [$regfile getWidth]]
set x [expr {$band_x0 + $::mbd::sketch_offset}]
foreach {left right} $sketch {
    place_at $left $x $core_y0 MY
    place_at $right [expr {$x + $regfile_width + $::mbd::channel}] $core_y0 R0
    set x [expr {$x + 2 * $regfile_width + $::mbd::channel + $::mbd::back_gap}]
}

# Flow log: one facing pair
lassign [::mbd::log_macros] left right
set x [expr {$x + $::mbd::log_gap}]
place_at $left $x $core_y0 MY
place_at $right [expr {$x + $ram_width + $::mbd::channel}] $core_y0 R0
