source [file join [file dirname [info script]] tie_padding.tcl]
source [file join [file dirname [info script]] spare_place.tcl]

# the east-end blockage is hard only up to global placement, which keeps every
# register out of it, and soft from here on, because the taps under a hard
# blockage fail the placement check
foreach blockage [[ord::get_db_block] getBlockages] {
  $blockage setSoft
}
