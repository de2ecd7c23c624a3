# Pins by edge, in bus order, on the tracks of M4 (west, east) and M5 (north, south)
source flow/setup.tcl

set die [[::mbd::block] getDieArea]
set die_width [::mbd::um [$die xMax]]
set die_height [::mbd::um [$die yMax]]
lassign [::mbd::band_geometry] ram_width ram_height band_width band_height

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Spreads pins evenly from start to end (um) along one edge, on the layer's track grid
proc place_row {pins edge start end} {
    set layer [expr {$edge in {west east} ? $::mbd::pin_layer_horizontal : $::mbd::pin_layer_vertical}]
    # A pin is one track wide and runs along its layer's direction, or the router finds no access to it
    set size [expr {$edge in {west east} ? {0.192 0.024} : {0.024 0.192}}]
    set die [[::mbd::block] getDieArea]
    set step [expr {($end - $start) / max([llength $pins], 1)}]
    set position [expr {$start + $step / 2.0}]
    foreach pin $pins {
        set track [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
        switch $edge {
            west { set location [list 0 $track] }
            east { set location [list [::mbd::um [$die xMax]] $track] }
            south { set location [list $track 0] }
            north { set location [list $track [::mbd::um [$die yMax]]] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

set west_edge [::mbd::band_west]
set strip_top [expr {$die_height - $::mbd::margin - $band_height}]

# West: occupancy rows
place_row [concat occ_valid [bus occ_row 3] [bus occ_data 256]] west 2.0 [expr {$die_height - 2.0}]

# North: AHB-Lite, clk_fab and the interrupt above the west column, clk_core at the middle
set ahb [concat ahb_hresetn ahb_hsel [bus ahb_htrans 2] ahb_hwrite [bus ahb_hsize 3] [bus ahb_haddr 12] \
    [bus ahb_hwdata 32] ahb_hready [bus ahb_hrdata 32] ahb_hreadyout ahb_hresp irq]
place_row $ahb north 2.0 [expr {$west_edge - 6.0}]
place_row {clk_fab rst_core_n} north [expr {$west_edge - 6.0}] $west_edge
place_row clk_core north [expr {$die_width / 2.0 - 1.0}] [expr {$die_width / 2.0 + 1.0}]

# South: descriptors under their flops, scan at the east end
set dsc [concat dsc_valid [bus dsc_hash 32] [bus dsc_queue 7] [bus dsc_len 14]]
place_row $dsc south $west_edge [expr {$west_edge + $::mbd::sketch_offset + 8.0}]
set scan {scan_en test_mode}
for {set i 0} {$i < 17} {incr i} {
    lappend scan "scan_in\[$i\]" "scan_out\[$i\]"
}
place_row $scan south [expr {$die_width - 40.0}] [expr {$die_width - 2.0}]

# East, below the band: export stream
place_row [concat exp_ready exp_valid exp_last [bus exp_data 64]] east 2.0 [expr {$strip_top - 2.0}]

# Every port must have a place
foreach bterm [[::mbd::block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} {
        ::mbd::fail 932 "port [$bterm getName] has no pin side"
    }
}
