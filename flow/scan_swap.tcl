set block [ord::get_db_block]
set db [ord::get_db]

# plain flop to scan flop, same drive
set scan_twin {
  dfxtp sdfxtp dfxbp sdfxbp dfrtp sdfrtp dfrtn sdfrtn dfrbp sdfrbp
  dfstp sdfstp dfsbp sdfsbp dfbbp sdfbbp dfbbn sdfbbn edfxtp sedfxtp edfxbp sedfxbp
}

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  utl::error FLW 910 "scan_en has no net"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  # spare flops stay off the chains, so that a change of metal alone can use them
  if {[string match $::env(SPARE_INSTANCES) [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__([a-z]+)_([0-9]+)$} $master -> kind drive]} {
    continue
  }
  if {![dict exists $scan_twin $kind]} {
    continue
  }
  set twin ""
  foreach size [list $drive 2 1] {
    set twin [$db findMaster sky130_fd_sc_hd__[dict get $scan_twin $kind]_$size]
    if {$twin ne "NULL"} {
      break
    }
  }
  if {$twin eq "NULL"} {
    lappend kept [$inst getName]
    continue
  }

  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  $inst rename ${name}__plain
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_en
  odb::dbInst_destroy $inst
  if {$dont_touch} {
    $scan setDoNotTouch 1
  }
  incr swapped
}

# a swapped flop is a new instance, so the exceptions that named the old one were
# dropped; the stage's constraints are read again to bind them to the scan flops
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

utl::info FLW 911 "scan: $swapped flops swapped for scan flops"
if {[llength $kept]} {
  utl::error FLW 912 "scan: no scan twin for [llength $kept] flops, first [lindex $kept 0]"
}
