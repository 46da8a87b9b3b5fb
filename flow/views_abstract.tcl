read_db $::env(RESULTS_DIR)/6_final.odb

# ABSTRACT
# Every layer that holds a shape, M1 to M7 here, is obstructed over the block, so the top routes
# over it on M8 and M9 only and reaches the pins at the edges.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/potoo_fdm.lef
