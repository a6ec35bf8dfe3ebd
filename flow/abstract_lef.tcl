# Abstract of the routed block for the chip floorplan

read_db $::env(HANDOFF_DB)

# Each layer in use is blocked whole. The chip reaches the signal pins at the
# edges and the TopMetal1 supply pins from its TopMetal2 grid.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
