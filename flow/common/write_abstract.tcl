# ============================================================================
# write_abstract.tcl -- LEF abstract of a saved block
# ============================================================================

read_db $::env(STAGE_ODB)
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
