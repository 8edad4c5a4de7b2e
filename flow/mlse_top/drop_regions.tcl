# Regions after global placement

# Drop the band regions once global placement has put their cells in place
# Repair and legalization add cells that belong to no group, and the legalizer keeps
# those out of every region, which piles them up at the mouths of the channels.
set block [ord::get_db_block]
set count [llength [$block getRegions]]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "Dropped $count placement regions"
