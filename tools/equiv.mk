# ============================================================================
# equiv.mk -- equivalence of a placed netlist with its RTL
# ============================================================================

EQUIV_WALL_S     := 1800

# $(call placed_netlist,ODB,NETLIST): the netlist of a saved stage
placed_netlist    = STAGE_ODB=$(abspath $(1)) NETLIST_OUT=$(abspath $(2)) \
                      $(call pnr_script,tools/equiv/write_netlist.tcl)

# $(call prove_placed,TOP,JOB_DIR,NETLIST,STAGES,RTL,MACROS,CLOCKS): scan
# outputs removed from both sides, scan_en held low, macros as boxes
prove_placed      = EQUIV_TOP=$(1) EQUIV_DIR=$(2) EQUIV_NETLIST=$(abspath $(3)) \
                    EQUIV_STAGES=$(abspath $(4)) EQUIV_FILES="$(abspath $(5))" \
                    EQUIV_MACROS="$(6)" EQUIV_CLOCKS="$(7)" \
                    EQUIV_REMOVE_PORTS=scan_out EQUIV_HELD_LOW=scan_en \
                    EQUIV_LIB_DIR=$(abspath $(PLATFORM_DIR))/lib/NLDM \
                    EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_THREADS=$(THREADS) \
                      bash tools/equiv/prove.sh
