# Parasitics at the typical corner, by the sign-off command's rules, for
# the clock nets' coupling to the change's wires. ECO_COUPLING_DB names the
# database and ECO_COUPLING_SPEF the parasitics it writes.

read_db $::env(ECO_COUPLING_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
write_spef $::env(ECO_COUPLING_SPEF)
