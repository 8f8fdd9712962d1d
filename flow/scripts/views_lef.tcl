read_db $::env(LEVEL_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(CELL).lef
