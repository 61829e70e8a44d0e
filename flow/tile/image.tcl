# Tile layout picture, first step: the DEF that KLayout draws from

read_db $::env(IMAGE_SOURCE)
write_def $::env(IMAGE_DEF)
