# The placement fences have served global placement and are removed here,
# because check_placement fails on a fenced region when no row starts at the
# lower core edge.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
}

# The column repeaters were kept through the buffer removal at the start of
# global placement. From here on the resizer may size them like any other cell.
foreach inst [$block getInsts] {
  if { [string match broadcast_column* [$inst getName]] } {
    $inst setDoNotTouch 0
  }
}
