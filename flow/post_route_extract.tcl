# Extraction of one corner for the post-route stage (flow/post_route.tcl), in a session of its own: an
# extraction in the session that routes afterwards changed the wires that the detailed router read
# (DRT-1010, non-orthogonal wires on kept nets). Inputs from the environment: EXTRACT_DB, EXTRACT_RULES,
# EXTRACT_SPEF, and EXTRACT_CUTS (via layer and resistance in ohms per cut, as sign-off sets them).
read_db $::env(EXTRACT_DB)
foreach {layer ohms} $::env(EXTRACT_CUTS) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF).tmp
file rename -force $::env(EXTRACT_SPEF).tmp $::env(EXTRACT_SPEF)
