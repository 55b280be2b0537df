# ============================================================================
# estimates.tcl -- wire estimates that foretell the final extraction
# ============================================================================

# The layer values alone put the clock tree 100 ps later at global routing
# than extraction finds it, and its registers 40 ps further apart, so that
# hold repair padded every input. The extraction rules hold for the rest of
# the step, also where the flow reads the platform's layer values again.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
