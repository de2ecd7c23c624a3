# Outline fixed at RTL freeze (setup.tcl); the synthesized area gives the starting utilization
source flow/setup.tcl

set area 0.0
foreach inst [[::mbd::block] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [::mbd::um [$master getWidth]] * [::mbd::um [$master getHeight]]}]
}

set m $::mbd::margin
lassign $::mbd::core_size core_width core_height
set die_width [expr {$core_width + 2 * $m}]
set die_height [expr {$core_height + 2 * $m}]
set utilization [expr {$area / ($core_width * $core_height)}]
if {abs($utilization - $::mbd::utilization) > 0.02} {
    ::mbd::fail 932 [format "synthesized area %.1f um2 fills %.1f%% of the frozen core, against %.0f%% planned" \
        $area [expr {100 * $utilization}] [expr {100 * $::mbd::utilization}]]
}

lassign [::mbd::band_geometry] ram_width ram_height band_width band_height
if {$core_width < $band_width + 30 || $core_height < $band_height + 45} {
    ::mbd::fail 930 [format "core %.1f x %.1f um is too small for the ring band (%.1f x %.1f um)" \
        $core_width $core_height $band_width $band_height]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)
utl::info FLW 931 [format "synthesized area %.1f um2, core %.3f x %.3f um (%.1f%% starting utilization), die %.3f x %.3f um (%.3f:1)" \
    $area $core_width $core_height [expr {100 * $utilization}] $die_width $die_height [expr {$die_width / $die_height}]]
