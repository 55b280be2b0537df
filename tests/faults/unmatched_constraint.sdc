# ============================================================================
# unmatched_constraint.sdc -- deliberate test bug: a path to no register
# ============================================================================
set_false_path -to [get_pins u_no_such_block/data_q/D]
