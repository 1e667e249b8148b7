# SLVT share of the standard cells in a database

read_db $::env(VT_DB)
if {[info exists ::env(VT_EDIT)] && $::env(VT_EDIT) ne ""} {
  source $::env(VT_EDIT)
}
set limit [expr {[info exists ::env(VT_LIMIT)] ? $::env(VT_LIMIT) : 35.0}]

# Taps, fillers and macros are not counted.
set counts {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set share [expr {100.0 * [dict get $counts SL] / $total}]
set summary [format "%d standard cells: LVT %d, RVT %d, SLVT %d (%.2f%%), limit %.1f%%" \
  $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $limit]
if {$share > $limit} {
  puts "FAIL slvt_share $summary"
  exit 1
}
puts "PASS slvt_share $summary"
