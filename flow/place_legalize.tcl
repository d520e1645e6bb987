# The legalizer treats a partial blockage as a hard one and would empty the channels, so the channel
# blockages turn soft once global placement has spread the cells under their density limit.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] < 100} {
    $blockage setSoft
    $blockage setMaxDensity 0
  }
}
