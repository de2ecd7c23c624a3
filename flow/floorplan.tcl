# Outline from the synthesized area at the starting utilization, keeping the die at the aspect ratio
source flow/setup.tcl

set area 0.0
foreach inst [[::mbd::block] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [::mbd::um [$master getWidth]] * [::mbd::um [$master getHeight]]}]
}
set core_area [expr {$area / $::mbd::utilization}]

# Die height h from (aspect h - 2 margin) (h - 2 margin) = core area
set a $::mbd::aspect
set m $::mbd::margin
set b [expr {-2.0 * $m * ($a + 1.0)}]
set c [expr {4.0 * $m * $m - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

set core_height [::mbd::snap [expr {$die_height - 2 * $m}] 0.54]
set core_width [::mbd::snap [expr {$a * $die_height - 2 * $m}] 0.054]
set die_width [expr {$core_width + 2 * $m}]
set die_height [expr {$core_height + 2 * $m}]

lassign [::mbd::band_geometry] ram_width ram_height band_width band_height
if {$core_width < $band_width + 30 || $core_height < $band_height + 45} {
    ::mbd::fail 930 [format "core %.1f x %.1f um is too small for the ring band (%.1f x %.1f um)" \
        $core_width $core_height $band_width $band_height]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)
utl::info FLW 931 [format "synthesized area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um (%.3f:1)" \
    $area $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]
