# Tile abstract for the top, written from the tile's own database until the tile flow writes its views.
# Every layer that the tile occupies is closed over the whole outline, so the top's signals stay on M7.
read_db $::env(TILE_DB)
write_abstract_lef -bloat_occupied_layers build/vtx_top/tile/vtx_tile.lef
