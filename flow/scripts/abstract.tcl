# ============================================================================
# abstract.tcl    Abstract LEF of the routed block
# ============================================================================

read_db $::env(RESULTS_DIR)/final.odb

# Every routing layer that holds a wire is blocked whole over the L, so the
# top level routes over the block only on M8 and M9 away from its straps
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/termite_rop.lef
