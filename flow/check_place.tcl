read_db $::env(LAYOUT_DB)

# legal cells and macros
check_placement -verbose

# every supply pin on a grid that reaches the block pins
set failed 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "place check: $net grid: $message"
    set failed 1
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "place check: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      set failed 1
    }
  }
}
if {$failed} {
  exit 1
}
puts "place check: placement legal, every supply pin connected, both grids whole"
