# Landings kept through a held-net route
# A rerouted net keeps every V1 landing that it has on a cell pin, so that the M1 mask stays as it
# was. Each landing goes to the net that now holds its pin and stays there as a fixed via. Its M2
# enclosure becomes a terminal of that net in place of the pin, so that the router joins the
# terminals on M2 and above. Taken spares get new landings inside their M1 pins.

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

proc forget_landing {x y} {
  global landing_points
  set key "[expr {$x / 1000}] [expr {$y / 1000}]"
  dict set landing_points $key [lsearch -all -inline -not -exact [dict get $landing_points $key] [list $x $y]]
}

# Places for a new landing on a pin, as {x y} from the best. The V1 goes on a vertical M1 bar of
# the pin and on an M2 track, with its M1 enclosure (18 x 22 nm) inside the bar, so that the M1 mask
# stays as it was. It keeps 36 nm between V1 centres from every other landing, and no other landing
# stands on its track within 100 nm, so that the router can leave it on M2 to either side.
proc landing_places {iterm tracks} {
  global landing_points
  set places {}
  foreach box [pin_boxes $iterm] {
    lassign $box x_min y_min x_max y_max
    if {$x_max - $x_min != 18} continue
    set x [expr {$x_min + 9}]
    foreach y $tracks {
      if {$y - 11 < $y_min || $y + 11 > $y_max} continue
      set free 1
      set nearest 1000000
      for {set bx [expr {$x / 1000 - 1}]} {$bx <= $x / 1000 + 1} {incr bx} {
        for {set by [expr {$y / 1000 - 1}]} {$by <= $y / 1000 + 1} {incr by} {
          if {![dict exists $landing_points "$bx $by"]} continue
          foreach point [dict get $landing_points "$bx $by"] {
            lassign $point px py
            set dx [expr {abs($px - $x)}]
            set dy [expr {abs($py - $y)}]
            if {($dx < 36 && $dy < 36) || ($dy == 0 && $dx < 100)} {
              set free 0
            }
            set nearest [expr {min($nearest, $dx + $dy)}]
          }
        }
      }
      if {$free} {
        lappend places [list $x $y $nearest]
      }
    }
  }
  return [lmap place [lsort -integer -decreasing -index 2 $places] { lrange $place 0 1 }]
}

# M2 patches of the start DEF by their point, as "x y" -> {x1 y1 x2 y2} relative to it. The router
# adds a patch where a V2 stands on a landing, to give M2 its minimum area, and such a landing keeps
# its patch.
proc read_patches {def_file} {
  set patches [dict create]
  set channel [open $def_file]
  while {[gets $channel line] >= 0} {
    if {[string first RECT $line] >= 0 && [regexp {M2 \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> x y x1 y1 x2 y2]} {
      dict set patches "$x $y" [list $x1 $y1 $x2 $y2]
    }
  }
  close $channel
  return $patches
}

# V1 landings of a net's wire, as {via x y}
proc wire_landings {net} {
  set landings {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "wire"} {
      if {[[lindex $shape 1] getName] eq "M1"} {
        error "landings: [$net getName] has an M1 wire, which a landing cannot keep"
      }
      continue
    }
    lassign $shape kind via x y
    if {[[$via getBottomLayer] getName] ne "M1"} continue
    lappend landings [list $via $x $y]
  }
  return $landings
}

# Landings of the nets to route, given to their present nets as fixed vias and M2 terminals. The
# nets lose their other wires. The landings go to FILE as NET X Y VIA, for the final step.
proc landing_terminals {names file release_cells def_file} {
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
  set old_landings [dict create]
  set loose 0
  foreach name $names {
    set net [$block findNet $name]
    foreach landing [wire_landings $net] {
      lassign $landing via x y
      note_landing $x $y
      dict set old_landings "$x $y" 1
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

  # Landings of taken spares
  # The tie net landed a spare's inputs side by side on one M2 track, so that pins which now have
  # different nets could only be reached through each other's landing. Every signal pin of a taken
  # spare therefore gets a new landing, each on a track of its own. A pin without a free place keeps
  # its old landing, and an output without one is left to the router.
  set released [dict create]
  foreach name $release_cells {
    dict set released $name 1
  }
  set kept {}
  set old_place [dict create]
  # A landing moves only where its M1 enclosure lies inside one M1 shape of the pin, since its
  # removal must leave the M1 mask as it was.
  foreach entry $owned {
    lassign $entry net iterm via x y
    set inside 0
    # A flop's M2 obstructions leave no room, so its landings stay.
    if {$iterm ne "NULL" && [dict exists $released [[$iterm getInst] getName]] &&
        ![[[$iterm getInst] getMaster] isSequential]} {
      foreach box [pin_boxes $iterm] {
        lassign $box x_min y_min x_max y_max
        if {$x - 9 >= $x_min && $x + 9 <= $x_max && $y - 11 >= $y_min && $y + 11 <= $y_max} {
          set inside 1
        }
      }
    }
    if {$inside} {
      dict set old_place $iterm [list $via $x $y]
      forget_landing $x $y
    } else {
      lappend kept $entry
    }
  }
  set fixed [dict create]
  foreach entry $kept {
    dict set fixed [lindex $entry 1] 1
  }
  set owned $kept
  set tracks [lsort -integer -unique [[$block findTrackGrid $m2] getGridY]]
  set via12 [[[ord::get_db] getTech] findVia VIA12]
  set placed 0
  set fallback 0
  foreach name $release_cells {
    set inst [$block findInst $name]
    if {[[$inst getMaster] isSequential]} continue
    set candidates {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      if {[lsearch $names [[$iterm getNet] getName]] < 0 || [dict exists $fixed $iterm]} continue
      set boxes [pin_boxes $iterm]
      set near {}
      foreach y $tracks {
        if {abs($y - [lindex $boxes 0 1]) < 1000} {
          lappend near $y
        }
      }
      lappend candidates [list $iterm [landing_places $iterm $near]]
    }
    # Pins with the fewest places choose first, each on a track that no other pin of the cell takes.
    set used_tracks {}
    foreach candidate [lsort -command {apply {{a b} { expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]} }}} $candidates] {
      lassign $candidate iterm places
      set point {}
      foreach place $places {
        if {[lindex $place 1] ni $used_tracks && [llength [landing_places $iterm [list [lindex $place 1]]]]} {
          set point $place
          break
        }
      }
      if {[llength $point]} {
        lappend owned [list [$iterm getNet] $iterm $via12 {*}$point]
        lappend used_tracks [lindex $point 1]
        note_landing {*}$point
        incr placed
      } elseif {[dict exists $old_place $iterm]} {
        lassign [dict get $old_place $iterm] via x y
        lappend owned [list [$iterm getNet] $iterm $via $x $y]
        note_landing $x $y
        incr fallback
        puts "landings: [$inst getName]/[[$iterm getMTerm] getName] keeps its landing, no free place"
      } else {
        puts "landings: [$inst getName]/[[$iterm getMTerm] getName] has no free place for a landing"
      }
    }
  }
  puts "landings: $placed new landings on taken spares, $fallback kept"

  # Terminals and obstructions
  # The global router leaves out a net with special wires, so the cut and M1 enclosure of each landing
  # stand as obstructions, and its M2 enclosure and patch as the terminal.
  set patches [read_patches $def_file]
  set channel [open $file w]
  set index 0
  set nets [dict create]
  foreach entry $owned {
    lassign $entry net iterm via x y
    set patch {}
    if {[dict exists $patches "$x $y"] && [dict exists $old_landings "$x $y"]} {
      set patch [dict get $patches "$x $y"]
    }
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
    # A V2 straight on a bare enclosure leaves M2 under its minimum area, since the router takes the
    # terminal for a pin and adds no patch to it. The router therefore leaves such a landing on M2.
    if {[llength $patch]} {
      lassign $patch x1 y1 x2 y2
      odb::dbBox_create $bpin $m2 [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    } else {
      odb::dbObstruction_create $block $v2 [expr {$x - 2}] [expr {$y - 2}] [expr {$x + 2}] [expr {$y + 2}]
    }
    $bpin setPlacementStatus FIRM
    puts $channel "[$net getName] $x $y [$via getName] $patch"
  }
  close $channel
  puts "landings: $index landings kept on [dict size $nets] nets"
}
