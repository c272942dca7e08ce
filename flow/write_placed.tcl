write_def $::env(PLACED_DEF)
