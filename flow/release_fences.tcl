# The channel fences only steer placement. They go once the cells are legal, so that later
# hold buffers at the macro inputs can stand in the channels too.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {[string match channel_* [$group getName]]} {
    odb::dbGroup_destroy $group
  }
}
foreach region [$block getRegions] {
  if {[string match channel_* [$region getName]]} {
    odb::dbRegion_destroy $region
  }
}
