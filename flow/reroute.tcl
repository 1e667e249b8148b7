# Router check and reroute of hdmb, for the route and ECO stages

# Router check on the written routes
# The router counts its violations inside each pass, and on the first clean run a line-end patch that
# it left on net2680 overlapped the M4 pad of a VSS grid via stack, while its own count read 0. The
# router's checker, run on the finished routes, finds such shorts. Returns the signal nets of every
# short and the count of markers of each type.
# The checker works by GCell, and on the routing grid of 0.57 um a whole-die check did not end in 18
# minutes. A grid of 1.86 um took 2 minutes. The routing grid is put back afterwards, since the
# guides of a reroute are counted in it.
proc route_check {report} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [$block getGCellGrid]
  set lines_x [$grid getGridX]
  set lines_y [$grid getGridY]
  set step [expr {int(13 * [$block getDbUnitsPerMicron] / 7)}]
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
  drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file $report \
    -marker_name route_check
  $grid resetGrid
  foreach {lines add} [list $lines_x addGridPatternX $lines_y addGridPatternY] {
    $grid $add [lindex $lines 0] [llength $lines] [expr {[lindex $lines 1] - [lindex $lines 0]}]
  }
  if {![file readable $report]} {
    error "route check wrote no report $report"
  }
  set nets {}
  set counts {}
  set type ""
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      dict incr counts $type
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources] && $type eq "Short"} {
      # Database names keep their escapes (wdata\[55\]), so the line is split, not read as a list.
      foreach source [split [string trim $sources] " "] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          set net [$block findNet $name]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set nets $name 1
          }
        }
      }
    }
  }
  close $file
  return [list [dict keys $nets] $counts]
}

# Check and reroute
# Each net in a short loses its wires and is routed again, keeping every other wire, up to the
# given number of rounds. A short still there after them is reported and left to sign-off, which
# fails on it, so that a long run still ends in a database to look at.
proc route_clean {report_dir tag rounds} {
  set block [ord::get_db_block]
  for {set round 0} {1} {incr round} {
    lassign [route_check $report_dir/${tag}_check_$round.rpt] nets counts
    puts "$tag: router check round $round, markers by type: [expr {[dict size $counts] ? $counts : {none}}]"
    if {![dict exists $counts Short]} {
      return
    }
    if {![llength $nets] || $round == $rounds} {
      puts "$tag: WARNING [dict get $counts Short] shorts left after $round reroutes, nets: $nets"
      return
    }
    foreach name $nets {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "$tag: rerouting [llength $nets] nets: [join [lrange $nets 0 9] { }]"
    detailed_route_retry $report_dir/${tag}_reroute_$round.rpt
  }
}

# Detailed route of a routed block
# On a block with most nets routed, the router can stop with DRT-1231 on a pin of a net that was not
# touched, which then has no access point. That net loses its wires too, and the route starts again,
# up to four times.
proc detailed_route_retry {report} {
  set block [ord::get_db_block]
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![llength $pins]} {
      error $message
    }
    foreach {line pin} $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      puts "reroute: $pin has no access point, [$net getName] loses its wires"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  error "detailed route stopped on pins without access points $attempt times"
}
