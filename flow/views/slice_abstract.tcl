read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

# The top routes M1 to M7 over the whole die, banks included, so the chip sees each of them
# blocked. The grid on M8 and M9 is blocked as well, and its M9 straps are the supply pins.
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
