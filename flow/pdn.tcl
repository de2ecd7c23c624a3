# Power grid: M1 and M2 rails on the rows, M5 to M7 mesh, M8 and M9 straps from the top with the pins on M9
source flow/setup.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $::mbd::supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at half the M6 pitch: a sketch macro (8.4 um wide) otherwise sits under one or two M5 straps, which
# carry its whole current and gave 2.3% of static drop. M8 and M9 at 10.8 um halve the path to the top.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays break the 45 nm cut spacing, and default V8 arrays the metal rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# The SRAMs' supply stripes run on M4 under the M5 straps
define_pdn_grid -name rams -voltage_domains CORE -macro -cells [list $::mbd::ram_master $::mbd::regfile_master] \
    -halo [list $::mbd::halo_x $::mbd::pdn_halo_y $::mbd::halo_x $::mbd::pdn_halo_y]
add_pdn_connect -grid rams -layers {M4 M5}
