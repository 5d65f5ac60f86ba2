# The port buffers stay held from repair to the end, as in the tile. Released here, repair removed 125 of the
# in_tdata buffers or turned them into hold delay cells, which left those inputs on logic with no buffer (S-F8).

source [file join [file dirname [info script]] scan_stitch.tcl]

# RELEASE THE GUIDES
# The placement areas steer global placement alone. Left in place, they kept every buffer that repair added on a
# net from the spine into an area out of it: such buffers piled up against the areas' edges, at the spine's foot
# and below the row stations, where global routing overflowed.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
