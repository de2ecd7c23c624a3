# Parasitics of the routed database for the ECO stage, in a session of their own. Extracted in the ECO's own
# session, they left the detailed router with 851,063 violations on unchanged wires a third of the way into
# its first pass, against 119 without the extraction.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_routed.odb 5_3_routed.sdc

# Extraction reads a via's resistance from the technology, which the platform's LEF leaves at zero. We set
# the platform's own values (setRC.tcl, in ohms per cut), which the sign-off extraction uses too.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The slow corner takes the rules' maximum RC and the fast one their minimum, as sign-off does. The
# platform's rules hold one model (index 0), so both extractions read that model.
define_process_corner -ext_model_index 0 X
foreach name {slow fast} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_4_eco_$name.spef
}
