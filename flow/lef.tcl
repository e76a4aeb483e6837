# Abstract LEF of a level's final database, for the hand-off views
read_db $::env(LEF_DB)
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
