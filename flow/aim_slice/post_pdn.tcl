# NOTCH EDGE
# Open the core margin beside the notch again, for the result pins
foreach obstruction $::notch_margin_blocks {
  odb::dbObstruction_destroy $obstruction
}
