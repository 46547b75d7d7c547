read_db $::env(LAYOUT_DB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set half [expr {round($::env(STRAP_WIDTH) * $dbu / 2.0)}]

# met5 straps
# they carry no signal, so widening them about their centres after routing leaves every wire
# and via in place; the pin shapes are the same straps and are written again at the new width
set widened 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    set straps {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
      if {[$box getDX] <= [$box getDY]} continue
      lappend straps $box
    }
    foreach box $straps {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {$centre - $half}] \
        [$box xMax] [expr {$centre + $half}] STRIPE
      odb::dbSBox_destroy $box
      incr widened
    }
  }
  foreach bterm [$net getBTerms] {
    set shapes {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend shapes [list [$box getTechLayer] [$box xMin] [expr {$centre - $half}] [$box xMax] [expr {$centre + $half}]]
      }
      odb::dbBPin_destroy $pin
    }
    foreach shape $shapes {
      set pin [odb::dbBPin_create $bterm]
      $pin setPlacementStatus FIRM
      odb::dbBox_create $pin {*}$shape
    }
  }
}
if {$widened == 0} {
  utl::error FLW 993 "straps: no met5 strap found"
}
utl::info FLW 992 "straps: $widened met5 straps widened to $::env(STRAP_WIDTH) um"
write_db $::env(LAYOUT_DB_OUT)
