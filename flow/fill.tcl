# STRAP BLOCKAGES OFF
# The placement blockages under the M3 straps have served once every cell is placed and
# routed. They go before the fillers, so that filler and decap cells close every row; the
# later repairs place their few cells without them.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr removed
}
utl::report "Placement blockages removed before the fillers: $removed"
