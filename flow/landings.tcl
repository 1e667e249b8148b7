# Landings kept through a held-net route
# A rerouted net keeps every V1 landing that it has on a cell pin, so that V0 and M1 stay as they
# were. Each landing goes to the net that now holds its pin and stays there as a fixed via. Its M2
# enclosure becomes a terminal of that net in place of the pin, so that the router joins the
# terminals on M2 and above and lands only on pins that had no landing (a taken spare's output).

# M1 shapes of a pin in die coordinates, from the master's shapes and the cell's orientation
proc pin_boxes {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [$inst getLocation] x0 y0
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M1"} continue
      set xs [list [$box xMin] [$box xMax]]
      set ys [list [$box yMin] [$box yMax]]
      if {$orient in {MY R180}} {
        set xs [lmap x $xs { expr {$width - $x} }]
      }
      if {$orient in {MX R180}} {
        set ys [lmap y $ys { expr {$height - $y} }]
      }
      if {$orient ni {R0 MX MY R180}} {
        error "landings: [$inst getName] has orientation $orient"
      }
      lappend boxes [list [expr {$x0 + [tcl::mathfunc::min {*}$xs]}] [expr {$y0 + [tcl::mathfunc::min {*}$ys]}] \
        [expr {$x0 + [tcl::mathfunc::max {*}$xs]}] [expr {$y0 + [tcl::mathfunc::max {*}$ys]}]]
    }
  }
  return $boxes
}

# Every V1 landing of the layout by 1 um square, for the placing of new ones
set landing_points [dict create]
proc note_landing {x y} {
  global landing_points
  dict lappend landing_points "[expr {$x / 1000}] [expr {$y / 1000}]" [list $x $y]
}

# Place for a new landing on a pin without one, as {x y}, or {} where none is free. The V1 goes on a
# vertical M1 bar of the pin and on an M2 track, with its M1 enclosure (18 x 22 nm) inside the bar,
# so that the M1 mask stays as it was. It keeps 36 nm between V1 centres and 46 nm between M2
# enclosures on one track from every other landing.
proc new_landing {iterm tracks} {
  global landing_points
  set best {}
  set best_cost {}
  foreach box [pin_boxes $iterm] {
    lassign $box x_min y_min x_max y_max
    if {$x_max - $x_min != 18} continue
    set x [expr {$x_min + 9}]
    foreach y $tracks {
      if {$y - 11 < $y_min || $y + 11 > $y_max} continue
      set free 1
      set nearest {}
      for {set bx [expr {$x / 1000 - 1}]} {$bx <= $x / 1000 + 1} {incr bx} {
        for {set by [expr {$y / 1000 - 1}]} {$by <= $y / 1000 + 1} {incr by} {
          if {![dict exists $landing_points "$bx $by"]} continue
          foreach point [dict get $landing_points "$bx $by"] {
            lassign $point px py
            set dx [expr {abs($px - $x)}]
            set dy [expr {abs($py - $y)}]
            if {($dx < 36 && $dy < 36) || ($dy == 0 && $dx < 46)} {
              set free 0
            }
            set distance [expr {$dx + $dy}]
            if {$nearest eq "" || $distance < $nearest} {
              set nearest $distance
            }
          }
        }
      }
      if {!$free} continue
      # The place farthest from other landings wins.
      set cost [expr {$nearest eq "" ? -1000000 : -$nearest}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best [list $x $y]
        set best_cost $cost
      }
    }
  }
  return $best
}

# V1 landings of a net's wire, as {via x y}
proc wire_landings {net} {
  set landings {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        if {[[$shape getTechLayer] getName] eq "M1"} {
          error "landings: [$net getName] has an M1 wire, which a landing cannot keep"
        }
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} continue
      lappend landings [list $via {*}[$shape getViaXY]]
    }
  }
  return $landings
}

# Landings of the nets to route, given to their present nets as fixed vias and M2 terminals. The
# nets lose their other wires. The landings go to FILE as NET X Y VIA, for the final step.
proc landing_terminals {names file} {
  set block [ord::get_db_block]
  set m2 [[[ord::get_db] getTech] findLayer M2]
  set v2 [[[ord::get_db] getTech] findLayer V2]
  set bucket [expr {[$block getDefUnits]}]

  # Pins of the nets to route, by 1 um square
  set pins [dict create]
  foreach name $names {
    foreach iterm [[$block findNet $name] getITerms] {
      foreach box [pin_boxes $iterm] {
        lassign $box x_min y_min x_max y_max
        for {set x [expr {$x_min / $bucket}]} {$x <= $x_max / $bucket} {incr x} {
          for {set y [expr {$y_min / $bucket}]} {$y <= $y_max / $bucket} {incr y} {
            dict lappend pins "$x $y" [list $iterm {*}$box]
          }
        }
      }
    }
  }

  # Owner pin of each landing
  set owned {}
  set loose 0
  foreach name $names {
    set net [$block findNet $name]
    foreach landing [wire_landings $net] {
      lassign $landing via x y
      note_landing $x $y
      set owner NULL
      set key "[expr {$x / $bucket}] [expr {$y / $bucket}]"
      if {[dict exists $pins $key]} {
        foreach entry [dict get $pins $key] {
          lassign $entry iterm x_min y_min x_max y_max
          if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
            set owner $iterm
            break
          }
        }
      }
      if {$owner eq "NULL"} {
        puts "landings: [$net getName] has a landing at $x $y on no pin of a net to route"
        incr loose
        lappend owned [list $net NULL $via $x $y]
      } else {
        lappend owned [list [$owner getNet] $owner $via $x $y]
      }
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {$loose} {
    error "landings: $loose landings are on no pin of a net to route"
  }

  # New landings on output pins that have none (a taken spare's output)
  set tracks [lsort -integer -unique [[$block findTrackGrid $m2] getGridY]]
  set landed [dict create]
  foreach entry $owned {
    dict set landed [lindex $entry 1] 1
  }
  set via12 [[[ord::get_db] getTech] findVia VIA12]
  set placed 0
  foreach name $names {
    foreach iterm [[$block findNet $name] getITerms] {
      if {![$iterm isOutputSignal] || [dict exists $landed $iterm]} continue
      # Macro pins are on M4 and take no V1.
      set boxes [pin_boxes $iterm]
      if {![llength $boxes]} continue
      lassign $boxes first
      set near {}
      foreach y $tracks {
        if {abs($y - [lindex $first 1]) < 1000} {
          lappend near $y
        }
      }
      set point [new_landing $iterm $near]
      if {![llength $point]} {
        puts "landings: no free place for a landing on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        continue
      }
      lappend owned [list [$iterm getNet] $iterm $via12 {*}$point]
      note_landing {*}$point
      incr placed
    }
  }
  puts "landings: $placed new landings on output pins"

  # Terminals and obstructions
  # The global router leaves out a net with special wires, so the cut and M1 enclosure of each landing
  # stand as obstructions, and its M2 enclosure as the terminal.
  set channel [open $file w]
  set index 0
  set nets [dict create]
  foreach entry $owned {
    lassign $entry net iterm via x y
    dict set nets [$net getName] 1
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    set bterm [odb::dbBTerm_create $net "held_landing_[incr index]"]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      set corners [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      if {$layer eq $m2} {
        odb::dbBox_create $bpin $m2 {*}$corners
      } else {
        odb::dbObstruction_create $block $layer {*}$corners
      }
    }
    # A V2 straight on the enclosure leaves M2 under its minimum area, since the router takes the
    # terminal for a pin and adds no patch to it. The router therefore leaves each landing on M2.
    odb::dbObstruction_create $block $v2 [expr {$x - 9}] [expr {$y - 9}] [expr {$x + 9}] [expr {$y + 9}]
    $bpin setPlacementStatus FIRM
    puts $channel "[$net getName] $x $y [$via getName]"
  }
  close $channel
  puts "landings: $index landings kept on [dict size $nets] nets"
}
