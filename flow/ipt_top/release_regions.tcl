# The regions steer global placement alone. Repair and legalisation keep every cell outside a
# group out of the regions and would push new buffers to the region edges, so the regions are
# removed before repair.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
puts "regions left: [llength [$block getRegions]], groups left: [llength [$block getGroups]]"
