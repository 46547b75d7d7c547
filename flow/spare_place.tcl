set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set work_dir $::env(RESULTS_DIR)

# spare groups by name
set groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match $::env(SPARE_INSTANCES) $name]} {
    set dot [string first ".u_group." $name]
    dict lappend groups [string range $name 0 [expr {$dot - 1}]] $inst
  }
}
if {[dict size $groups] == 0} {
  utl::error FLW 932 "spare: no instance matches $::env(SPARE_INSTANCES)"
}

# the global placement for the plan: core, macros with their halos, blockages and the cells
lassign $::env(SPARE_MACRO_HALO) halo_x halo_y
set layout [file join $work_dir spare_layout.txt]
set file [open $layout w]
set core [$block getCoreArea]
puts $file [format "core %.3f %.3f %.3f %.3f" {*}[lmap v [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($v) / $dbu}}]]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $file [format "obstacle %.3f %.3f %.3f %.3f" {*}[lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($v) / $dbu}}]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master getType] eq "BLOCK"} {
    puts $file [format "macro %.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $dbu - $halo_x}] [expr {double([$box yMin]) / $dbu - $halo_y}] \
      [expr {double([$box xMax]) / $dbu + $halo_x}] [expr {double([$box yMax]) / $dbu + $halo_y}]]
    continue
  }
  if {[$inst isFixed] || [string match $::env(SPARE_INSTANCES) [$inst getName]]} {
    continue
  }
  puts $file [format "cell %.3f %.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]
}

# the nets' bounding boxes, for the wire demand; clock nets are still stars here and the spare
# groups' own ties are left out
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength $iterms] > 100} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  puts $file [format "net %.3f %.3f %.3f %.3f" [expr {double([tcl::mathfunc::min {*}$xs]) / $dbu}] [expr {double([tcl::mathfunc::min {*}$ys]) / $dbu}] \
    [expr {double([tcl::mathfunc::max {*}$xs]) / $dbu}] [expr {double([tcl::mathfunc::max {*}$ys]) / $dbu}]]
}
close $file

set plan [file join $work_dir spare_plan.txt]
set command [list python3 $::env(SPARE_PLAN) $layout --groups [dict size $groups] \
  --radius $::env(SPARE_RADIUS) --footprint {*}$::env(SPARE_FOOTPRINT) --clearance $::env(SPARE_CLEARANCE) \
  --corner-clearance $::env(SPARE_CORNER_CLEARANCE) --step $::env(SPARE_PLAN_STEP) --bin $::env(SPARE_PLAN_BIN) \
  --room-percentile $::env(SPARE_ROOM_PERCENTILE) --out $plan]
# one thread, so that the plan repeats exactly
set ::env(OPENBLAS_NUM_THREADS) 1
set ::env(OMP_NUM_THREADS) 1
if {[catch {exec {*}$command 2>@1} message]} {
  utl::error FLW 933 "spare: the plan failed: $message"
}
utl::info FLW 934 $message

# rows and the fixed cells in them (taps, and groups already placed)
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && [[$inst getMaster] getType] ne "BLOCK"} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc row_at {rows x y} {
  foreach row $rows {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
      return $row
    }
  }
  return ""
}

# four rows a group, flop and tie first; the tie keeps a free site on each side
set layout_rows {
  {u_flop u_tie}
  {u_buf_8 u_mux2 u_inv_2}
  {u_xor2 u_xnor2 u_nand2 u_nor2}
  {u_inv_4 u_buf_2 u_nand3 u_nor3 u_a21oi u_o21ai}
}
set group_names [lsort -dictionary [dict keys $groups]]
set file [open $plan]
set placed 0
foreach line [split [string trim [read $file]] \n] {
  lassign $line word index x y
  set group [lindex $group_names $index]
  set members [dict create]
  foreach inst [dict get $groups $group] {
    dict set members [lindex [split [$inst getName] .] end] $inst
  }
  set origin_y [expr {[$core yMin] + int(round(($y * $dbu - [$core yMin]) / double($row_height) - 2.0)) * $row_height}]
  foreach names $layout_rows {
    set row_y [expr {$origin_y + [lsearch $layout_rows $names] * $row_height}]
    set width 0
    foreach name $names {
      incr width [[[dict get $members $name] getMaster] getWidth]
    }
    set row [row_at $rows [expr {int($x * $dbu)}] $row_y]
    if {$row eq ""} {
      utl::error FLW 935 "spare: no row at ($x, [expr {double($row_y) / $dbu}]) for $group"
    }
    set row_x0 [[$row getBBox] xMin]
    set cursor [expr {$row_x0 + (int($x * $dbu - $width / 2) - $row_x0) / $site_width * $site_width}]
    foreach name $names {
      set inst [dict get $members $name]
      set pad [expr {$name eq "u_tie" ? $site_width : 0}]
      set cell_width [expr {[[$inst getMaster] getWidth] + 2 * $pad}]
      set moved 1
      while {$moved} {
        set moved 0
        foreach span [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}] {
          lassign $span low high
          if {$cursor < $high && $cursor + $cell_width > $low} {
            set cursor [expr {$row_x0 + ($high - $row_x0 + $site_width - 1) / $site_width * $site_width}]
            set moved 1
          }
        }
      }
      if {$cursor + $cell_width > [[$row getBBox] xMax]} {
        utl::error FLW 936 "spare: $group runs past the end of its row"
      }
      $inst setPlacementStatus PLACED
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {$cursor + $pad}] $row_y
      $inst setPlacementStatus FIRM
      dict lappend taken $row_y [list $cursor [expr {$cursor + $cell_width}]]
      set cursor [expr {$cursor + $cell_width}]
      incr placed
    }
  }
  dict unset groups $group
}
close $file
if {[dict size $groups]} {
  utl::error FLW 937 "spare: [dict size $groups] groups have no place in the plan"
}
utl::info FLW 938 "spare: $placed cells in [llength $group_names] groups placed and fixed"
