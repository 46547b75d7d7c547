set block [ord::get_db_block]

# spare cells and the revision's tie cells, with the nets between them, are left out of every
# repair, buffering and tie split, so that each stays as synthesis wrote it
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $::env(SPARE_INSTANCES) $name] && ![string match $::env(REVISION_TIE_INSTANCES) $name]} {
    continue
  }
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      $net setDoNotTouch 1
    }
  }
  incr kept
}
utl::info FLW 930 "spare: $kept spare and revision cells kept as synthesized"
if {$kept == 0} {
  utl::error FLW 931 "spare: no instance matches $::env(SPARE_INSTANCES) or $::env(REVISION_TIE_INSTANCES)"
}
