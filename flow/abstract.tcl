read_db $::env(FLOW_DIR)/route/pta_final.odb

# Every layer that holds a shape of the block is obstructed over the extent
# of its shapes. TopMetal2 carries nothing, so it stays free for the chip.
file mkdir $::env(FLOW_DIR)/views
write_abstract_lef -bloat_occupied_layers $::env(FLOW_DIR)/views/pta.lef
