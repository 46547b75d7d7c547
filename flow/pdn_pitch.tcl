# the grid's channel repair adds met5 straps off the chip grid's pitch in the channels above and
# below the twiddle bank, where only one supply crosses; they are taken out with their met4 vias
# and their pin shapes, because the chip continues every met5 strap at its own pitch, and the
# met4 stripes in those channels stay joined to the supply through the row rails
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strap_pitch 180.0
set strap_centres {VDD 45.0 VSS 135.0}
set removed 0
foreach {name centre} $strap_centres {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    set off_pitch {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set phase [expr {fmod($y - $centre + 10 * $strap_pitch, $strap_pitch)}]
      if {min($phase, $strap_pitch - $phase) > 0.01} {
        lappend off_pitch $box
      }
    }
    foreach strap $off_pitch {
      set x0 [$strap xMin]
      set x1 [$strap xMax]
      set y0 [$strap yMin]
      set y1 [$strap yMax]
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getTopLayer] getName] ne "met5"} continue
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
          odb::dbSBox_destroy $box
        }
      }

      # the strap is also a shape of the supply pin, which is written again without it
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          set kept {}
          set dropped 0
          foreach pin_box [$bpin getBoxes] {
            set layer [$pin_box getTechLayer]
            if {[$layer getName] eq "met5" && [$pin_box yMin] == $y0 && [$pin_box yMax] == $y1} {
              incr dropped
            } else {
              lappend kept [list $layer [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
            }
          }
          if {$dropped == 0} continue
          set status [$bpin getPlacementStatus]
          odb::dbBPin_destroy $bpin
          set pin [odb::dbBPin_create $bterm]
          foreach shape $kept {
            odb::dbBox_create $pin {*}$shape
          }
          $pin setPlacementStatus $status
        }
      }
      utl::info FLW 990 [format "pdn: %s met5 strap at y %.2f um off the %.0f um pitch removed" $name [expr {($y0 + $y1) / 2.0 / $dbu}] $strap_pitch]
      odb::dbSBox_destroy $strap
      incr removed
    }
  }
}
utl::info FLW 991 "pdn: $removed met5 straps off the chip grid's pitch removed"
