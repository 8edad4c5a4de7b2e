# Routed layout without its fill

read_db $::env(SPARE_START_DB)
remove_fillers
write_def $::env(SPARE_OUT_DEF)
