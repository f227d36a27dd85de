# Wire-edit round of the top (make top-eco7): its input. The previous
# round's final database, without its fillers, as a database and as a DEF
# for flow/scripts/wire_edit.py, under the names that held_apply.tcl reads
# (6_2_eco_edit.odb here, 6_2_eco_rerouted.def from the edit), which then
# builds the round's database from the edited DEF and fills it again.
read_db $::env(RESULTS_DIR)/6_3_wires_in.odb
remove_fillers
write_db $::env(RESULTS_DIR)/6_2_eco_edit.odb
write_def $::env(RESULTS_DIR)/6_2_eco_edit.def
