# ============================================================================
# scan_chains.tcl -- ring and core scan chains of the top
# ============================================================================

set stitch       [file join [file dirname [file normalize [info script]]] .. common scan_stitch.tcl]
set first_port   $::env(SCAN_PORT_OFFSET)
set top_chains   $::env(SCAN_CHAINS)

# ----------------------------------------------------------------------------
# Ring chain, on the first of the top's ports
# ----------------------------------------------------------------------------
# The ring domain's registers take a chain of their own, so that no chain
# mixes the two clocks.
set ::env(SCAN_CLOCK_PORT)  ring_clk
set ::env(SCAN_PORT_OFFSET) $first_port
set ::env(SCAN_CHAINS)      1
source $stitch

# ----------------------------------------------------------------------------
# Core chains, on the rest
# ----------------------------------------------------------------------------
set ::env(SCAN_CLOCK_PORT)  core_clk
set ::env(SCAN_PORT_OFFSET) [expr {$first_port + 1}]
set ::env(SCAN_CHAINS)      [expr {$top_chains - 1}]
source $stitch

# ----------------------------------------------------------------------------
# Every scan register on a chain
# ----------------------------------------------------------------------------
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    utl::error FLW 970 "Scan register [$inst getName] is on no chain."
  }
}
