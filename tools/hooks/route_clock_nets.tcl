# clock nets go first in routing and give way last, with a length limit a little over
# their span, so that their wires keep close to the length on which the tree was
# balanced; through the crowded gaps between macros the router otherwise sent them
# round, up to 1.7 times their span
set block [ord::get_db_block]
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} continue
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / [$block getDbUnitsPerMicron]}]
  set_net_routing -max_length [expr {$::env(CLOCK_ROUTE_LENGTH_RATIO) * $span + $::env(CLOCK_ROUTE_LENGTH_MARGIN)}] [$net getName]
  incr clock_nets
}
utl::info FLW 964 "clock nets routed first with a length limit: $clock_nets"
