# ============================================================================
# sram_clock_detach.tcl -- SRAM clock pins taken off before the tree
# ============================================================================

# The tree builder puts macros on a tree of their own, which clocks them far
# ahead of the registers and costs many hold buffers. The SRAM clock pins
# are taken off their nets here and fed from the register tree, through
# clock buffers of their own, once that tree is built.
set block        [ord::get_db_block]
set ::sram_clock_pins {}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm $::env(SRAM_CLOCK_PIN)]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend ::sram_clock_pins [$inst getName] [$net getName]
  $iterm disconnect
}

utl::info FLW 930 "Took [expr {[llength $::sram_clock_pins] / 2}] SRAM clock pins off their nets."
