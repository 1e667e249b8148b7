# Landings kept through a held-net route
# A rerouted net keeps every V1 landing that it has on a cell pin, so that the M1 mask stays as it
# was. Each landing goes to the net that now holds its pin and stays there as a fixed via. Its M2
# enclosure becomes a terminal of that net in place of the pin, so that the router joins the
# terminals on M2 and above. Taken spares get new landings inside their M1 pins.

# Shapes of a pin in die coordinates as {layer x1 y1 x2 y2}, from the master's shapes and the cell's
# orientation
proc pin_shapes {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [$inst getLocation] x0 y0
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL"} continue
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
      lappend boxes [list [[$box getTechLayer] getName] \
        [expr {$x0 + [tcl::mathfunc::min {*}$xs]}] [expr {$y0 + [tcl::mathfunc::min {*}$ys]}] \
        [expr {$x0 + [tcl::mathfunc::max {*}$xs]}] [expr {$y0 + [tcl::mathfunc::max {*}$ys]}]]
    }
  }
  return $boxes
}

# M1 shapes of a pin as {x1 y1 x2 y2}
proc pin_boxes {iterm} {
  set boxes {}
  foreach shape [pin_shapes $iterm] {
    if {[lindex $shape 0] eq "M1"} {
      lappend boxes [lrange $shape 1 4]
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

# Landings in the 1 um square of a point and the eight around it
proc landings_near {x y} {
  global landing_points
  set points {}
  for {set bx [expr {$x / 1000 - 1}]} {$bx <= $x / 1000 + 1} {incr bx} {
    for {set by [expr {$y / 1000 - 1}]} {$by <= $y / 1000 + 1} {incr by} {
      if {[dict exists $landing_points "$bx $by"]} {
        lappend points {*}[dict get $landing_points "$bx $by"]
      }
    }
  }
  return $points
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
  set places {}
  foreach box [pin_boxes $iterm] {
    lassign $box x_min y_min x_max y_max
    if {$x_max - $x_min != 18} continue
    set x [expr {$x_min + 9}]
    foreach y $tracks {
      if {$y - 11 < $y_min || $y + 11 > $y_max} continue
      set free 1
      set nearest 1000000
      foreach point [landings_near $x $y] {
        lassign $point px py
        set dx [expr {abs($px - $x)}]
        set dy [expr {abs($py - $y)}]
        if {($dx < 36 && $dy < 36) || ($dy == 0 && $dx < 100)} {
          set free 0
        }
        set nearest [expr {min($nearest, $dx + $dy)}]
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

# Patch for a new landing, to the left or right, that keeps 20 nm of corner spacing to the landings
# and patches of the tracks beside it and 31 nm to those on its own track, or none. Patches to the
# left alone broke corner spacing between the landings of neighbouring spare pins 54 nm apart.
proc free_patch {x y patches} {
  foreach patch {{-23 -9 0 9} {0 -9 23 9}} {
    set low [expr {$x + min(-14, [lindex $patch 0])}]
    set high [expr {$x + max(14, [lindex $patch 2])}]
    set free 1
    foreach point [landings_near $x $y] {
      lassign $point px py
      set dy [expr {abs($py - $y)}]
      if {($px == $x && $py == $y) || $dy > 36} continue
      set other_low [expr {$px - 14}]
      set other_high [expr {$px + 14}]
      if {[dict exists $patches "$px $py"]} {
        lassign [dict get $patches "$px $py"] x1 y1 x2 y2
        set other_low [expr {min($other_low, $px + $x1)}]
        set other_high [expr {max($other_high, $px + $x2)}]
      }
      set gap [expr {max($other_low - $high, $low - $other_high)}]
      if {($dy == 0 && $gap < 31) || ($dy > 0 && $gap > 0 && $gap < 20)} {
        set free 0
      }
    }
    if {$free} {
      return $patch
    }
  }
  return {}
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
proc landing_terminals {names file release_cells def_file {wiring_file ""}} {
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
        lappend owned [list [$owner getNet] $owner $via $x $y [$net getName]]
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
  # removal must leave the M1 mask as it was, and only where the pin left the net that it landed.
  # An input that stays on its tie net keeps its landing, which the tie net's wiring reached in A0: a
  # new one beside it had no way out but through another net's landing.
  foreach entry $owned {
    lassign $entry net iterm via x y source
    set inside 0
    if {$source eq [$net getName]} {
      lappend kept $entry
      continue
    }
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

  # Kept wiring as terminals
  set in_piece [dict create]
  set ::wiring_pieces {}
  if {$wiring_file ne ""} {
    set in_piece [wiring_terminals $names $owned $def_file $wiring_file]
  }

  # Terminals and obstructions
  # The global router leaves out a net with special wires, so the cut and M1 enclosure of each landing
  # stand as obstructions, and its M2 enclosure and patch as the terminal.
  set patches [read_patches $def_file]
  set channel [open $file w]
  set index 0
  set nets [dict create]
  foreach entry $owned {
    lassign $entry net iterm via x y
    if {[dict exists $in_piece "$x $y"]} {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      continue
    }
    set patch {}
    if {[dict exists $patches "$x $y"] && [dict exists $old_landings "$x $y"]} {
      set patch [dict get $patches "$x $y"]
    }
    # With kept wiring, a new landing gets a patch that brings M2 to its minimum area, so that the
    # router may leave it by a V2 on top as well as on M2.
    if {$wiring_file ne "" && ![dict exists $old_landings "$x $y"]} {
      set patch [free_patch $x $y $patches]
      if {[llength $patch]} {
        dict set patches "$x $y" $patch
      }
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
  if {$wiring_file ne ""} {
    piece_terminals
  }
}

# Kept wiring
# With HELD_KEEP_WIRING set, a rerouted net also keeps the A0 wiring that still joins its kept
# landings, and the router adds only the new connections. Each piece of kept wiring becomes one
# terminal of its net, with its metal on M2 and above as the terminal's shapes and its cuts and M1 as
# obstructions. A wire, via or patch of the net is cut away where it leads to a pin that left the
# net, to a landing that moves, or over a taken spare (or a marker of the round before), and every
# branch that then ends on no terminal goes too.

# Items of a routing statement, each {kind text boxes x y}: a wire segment, a via or a patch, with
# the path that draws it alone and its shapes as {layer x1 y1 x2 y2}
proc wiring_items {statement rule} {
  set tech [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set items {}
  set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $statement]]
  set layer NULL
  for {set index 0} {$index < [llength $tokens]} {incr index} {
    set token [lindex $tokens $index]
    switch -- $token {
      ROUTED - NEW {
        set layer [$tech findLayer [lindex $tokens [incr index]]]
        set taper ""
        if {[lindex $tokens [expr {$index + 1}]] eq "TAPER"} {
          incr index
          set taper " TAPER"
        }
        set width [$layer getWidth]
        if {$taper eq "" && $rule ne "NULL" && [set layer_rule [$rule getLayerRule $layer]] ne "NULL"} {
          set width [$layer_rule getWidth]
        }
        set point {}
      }
      ( {
        set values {}
        while {[set token [lindex $tokens [incr index]]] ne ")"} {
          lappend values $token
        }
        lassign $values x y extension
        if {$x eq "*"} { set x [lindex $point 0] }
        if {$y eq "*"} { set y [lindex $point 1] }
        set next [list $x $y $extension]
        if {[llength $point] && ($x != [lindex $point 0] || $y != [lindex $point 1])} {
          set half [expr {$width / 2}]
          set ends {}
          foreach end [list $point $next] {
            lappend ends [expr {[lindex $end 2] eq "" ? $half : [lindex $end 2]}]
          }
          lassign $point x1 y1
          if {$x1 > $x || $y1 > $y} {
            set ends [lreverse $ends]
          }
          if {$y1 == $y} {
            set box [list [expr {min($x1, $x) - [lindex $ends 0]}] [expr {$y - $half}] \
              [expr {max($x1, $x) + [lindex $ends 1]}] [expr {$y + $half}]]
          } elseif {$x1 == $x} {
            set box [list [expr {$x - $half}] [expr {min($y1, $y) - [lindex $ends 0]}] \
              [expr {$x + $half}] [expr {max($y1, $y) + [lindex $ends 1]}]]
          } else {
            error "landings: diagonal wire in '$statement'"
          }
          set text "[$layer getName]$taper ( [join $point] ) ( [join $next] )"
          lappend items [list wire $text [list [list [$layer getName] {*}$box]] $x $y]
        }
        set point $next
      }
      RECT {
        set values {}
        incr index
        while {[set token [lindex $tokens [incr index]]] ne ")"} {
          lappend values $token
        }
        lassign $point x y
        lassign $values x1 y1 x2 y2
        set text "[$layer getName]$taper ( $x $y ) RECT ( $x1 $y1 $x2 $y2 )"
        set box [list [$layer getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        lappend items [list rect $text [list $box] $x $y]
      }
      default {
        set via [$tech findVia $token]
        if {$via eq "NULL"} {
          set via [$block findVia $token]
        }
        if {$via eq "NULL" || ![llength $point]} {
          error "landings: cannot read '$token' in '$statement'"
        }
        lassign $point x y
        set boxes {}
        foreach box [$via getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
        lappend items [list via "[$layer getName]$taper ( $x $y ) $token" $boxes $x $y]
        if {$layer eq [$via getBottomLayer]} {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
        set width [$layer getWidth]
        if {$taper eq "" && $rule ne "NULL" && [set layer_rule [$rule getLayerRule $layer]] ne "NULL"} {
          set width [$layer_rule getWidth]
        }
        set point [list $x $y {}]
      }
    }
  }
  return $items
}

proc boxes_meet {a b} {
  lassign $a layer_a ax1 ay1 ax2 ay2
  lassign $b layer_b bx1 by1 bx2 by2
  expr {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

# Pieces of wiring that stay: the items that join TERMINALS (indices) once REMOVED (indices) are
# gone, as lists of indices, one list a piece with at least one terminal. A branch is cut back from
# its end until it meets a terminal or a junction. Patches stay with what they touch.
proc kept_pieces {items terminals removed} {
  set tech [[ord::get_db] getTech]
  set metal [dict create]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      dict set metal [$layer getName] 1
    }
  }

  # Items that touch, by 1 um square and layer
  set buckets [dict create]
  set count [llength $items]
  for {set index 0} {$index < $count} {incr index} {
    if {$index in $removed} continue
    foreach box [lindex $items $index 2] {
      lassign $box layer x1 y1 x2 y2
      if {![dict exists $metal $layer]} continue
      for {set x [expr {$x1 / 1000}]} {$x <= $x2 / 1000} {incr x} {
        for {set y [expr {$y1 / 1000}]} {$y <= $y2 / 1000} {incr y} {
          dict lappend buckets "$layer $x $y" [list $index $box]
        }
      }
    }
  }
  set neighbours [dict create]
  for {set index 0} {$index < $count} {incr index} {
    dict set neighbours $index {}
  }
  dict for {key entries} $buckets {
    foreach a $entries {
      foreach b $entries {
        lassign $a index_a box_a
        lassign $b index_b box_b
        if {$index_a >= $index_b || ![boxes_meet $box_a $box_b]} continue
        if {$index_b ni [dict get $neighbours $index_a]} {
          dict lappend neighbours $index_a $index_b
          dict lappend neighbours $index_b $index_a
        }
      }
    }
  }

  # Branch ends cut back
  # An item goes when it is no terminal and its neighbours all touch each other, since nothing then
  # needs it to stay joined. A segment that ends at a junction touches the via and the other segment
  # there, which touch each other.
  set alive [dict create]
  for {set index 0} {$index < $count} {incr index} {
    if {$index ni $removed} {
      dict set alive $index 1
    }
  }
  set changed 1
  while {$changed} {
    set changed 0
    foreach index [dict keys $alive] {
      if {$index in $terminals || [lindex $items $index 0] eq "rect"} continue
      set near {}
      foreach other [dict get $neighbours $index] {
        if {[dict exists $alive $other] && [lindex $items $other 0] ne "rect"} {
          lappend near $other
        }
      }
      set joined 1
      foreach a $near {
        foreach b $near {
          if {$a < $b && $b ni [dict get $neighbours $a]} {
            set joined 0
          }
        }
      }
      if {$joined} {
        dict unset alive $index
        set changed 1
      }
    }
  }
  foreach index [dict keys $alive] {
    if {[lindex $items $index 0] ne "rect"} continue
    set touching 0
    foreach other [dict get $neighbours $index] {
      if {[dict exists $alive $other] && [lindex $items $other 0] ne "rect"} {
        set touching 1
      }
    }
    if {!$touching} {
      dict unset alive $index
    }
  }

  # Pieces
  set pieces {}
  set seen [dict create]
  foreach start [dict keys $alive] {
    if {[dict exists $seen $start]} continue
    set piece {}
    set queue [list $start]
    dict set seen $start 1
    while {[llength $queue]} {
      set queue [lassign $queue index]
      lappend piece $index
      foreach other [dict get $neighbours $index] {
        if {[dict exists $alive $other] && ![dict exists $seen $other]} {
          dict set seen $other 1
          lappend queue $other
        }
      }
    }
    set has_terminal 0
    foreach index $piece {
      if {$index in $terminals} {
        set has_terminal 1
      }
    }
    if {$has_terminal} {
      lappend pieces [lsort -integer $piece]
    }
  }
  return $pieces
}

# Kept wiring of each net to route as terminals of its net, written to WIRING_FILE as NET PATH lines
# for the final step. Returns the points of the landings that the pieces hold.
proc wiring_terminals {names owned def_file wiring_file} {
  global release_layers
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set statements [read_def_wiring $def_file $wanted]
  # Landings by owner and by 1 um square, with room for a patch to either side on M2
  set owner_at [dict create]
  set landing_boxes [dict create]
  foreach entry $owned {
    lassign $entry net iterm via x y
    dict set owner_at "$x $y" [$net getName]
    dict lappend landing_boxes "[expr {$x / 1000}] [expr {$y / 1000}]" \
      [list [$net getName] [list M2 [expr {$x - 23}] [expr {$y - 9}] [expr {$x + 23}] [expr {$y + 9}]]]
  }
  set in_piece [dict create]
  set channel [open $wiring_file w]
  set piece_count 0
  set item_count 0
  set kept_count 0
  set stacked 0
  set legged 0
  foreach name $names {
    set net [$block findNet $name]
    if {![dict exists $statements $name]} continue
    set items [wiring_items "ROUTED [dict get $statements $name]" [$net getNonDefaultRule]]

    # Pins that kept wiring may end on besides landings: macro pins, ports and the M2 pins of scan
    # inputs, which A0 reached on M2 with no landing
    set fixed_shapes {}
    foreach iterm [$net getITerms] {
      set block_pin [[[$iterm getInst] getMaster] isBlock]
      foreach shape [pin_shapes $iterm] {
        set layer [$tech findLayer [lindex $shape 0]]
        if {$block_pin || [$layer getType] eq "ROUTING" && [$layer getName] ne "M1"} {
          lappend fixed_shapes [list $iterm $shape]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend fixed_shapes [list $bterm [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
      }
    }

    set terminals {}
    set removed {}
    set touched [dict create]
    set meeting [dict create]
    for {set index 0} {$index < [llength $items]} {incr index} {
      lassign [lindex $items $index] kind text boxes x y
      set layers [lmap box $boxes { lindex $box 0 }]
      if {$kind eq "via" && "M1" in $layers} {
        if {[dict exists $owner_at "$x $y"] && [dict get $owner_at "$x $y"] eq [$net getName]} {
          lappend terminals $index
        } else {
          lappend removed $index
        }
        continue
      }
      # A wire that ran over a pin whose landing went to another net, or that a new landing now
      # stands under, is cut.
      set cut 0
      foreach box $boxes {
        if {[lindex $box 0] in $release_layers && [over_released {*}[lrange $box 1 4]]} {
          set cut 1
        }
        lassign $box layer_name x1 y1 x2 y2
        for {set bx [expr {$x1 / 1000 - 1}]} {$bx <= $x2 / 1000 + 1} {incr bx} {
          for {set by [expr {$y1 / 1000 - 1}]} {$by <= $y2 / 1000 + 1} {incr by} {
            if {![dict exists $landing_boxes "$bx $by"]} continue
            foreach landing [dict get $landing_boxes "$bx $by"] {
              lassign $landing owner landing_box
              if {$owner ne [$net getName] && [boxes_meet $box $landing_box]} {
                set cut 1
              }
            }
          }
        }
      }
      if {$cut} {
        lappend removed $index
        continue
      }
      foreach fixed $fixed_shapes {
        lassign $fixed term shape
        foreach box $boxes {
          if {[boxes_meet $box $shape]} {
            dict lappend meeting $term [list $index $kind]
          }
        }
      }
    }
    incr item_count [llength $items]

    # Stacks and legs on kept landings
    # The router leaves a landing terminal only along M2 (none of 356 by a V2), so a landing whose M2
    # track is taken on both sides could only be left through another net's shape. Where A0 left a
    # landing by a V2 straight above it, that V2 and its M3 leg (up to 1 um) stay as terminals, and
    # the router may join the leg on M3. With HELD_KEEP_LEGS, an M2 leg (up to 1 um) that left the
    # landing for a via stays too, since a landing end where A0 ran on made a corner 19.7 nm from a
    # held V2. A leg whose via goes keeps that via's enclosure on its own layer as a patch, so that
    # its end stays as long as in A0.
    set keep_stacks [expr {[info exists ::env(HELD_KEEP_STACKS)] && $::env(HELD_KEEP_STACKS)}]
    set keep_legs [expr {[info exists ::env(HELD_KEEP_LEGS)] && $::env(HELD_KEEP_LEGS)}]
    foreach landing [expr {$keep_stacks || $keep_legs ? $terminals : {}}] {
      lassign [lindex $items $landing] kind text boxes x y
      set m2 [lsearch -inline -index 0 $boxes M2]
      set anchors {}
      if {$keep_legs} {
        lappend anchors [list $landing M2 $m2]
      }
      for {set index 0} {$keep_stacks && $index < [llength $items]} {incr index} {
        lassign [lindex $items $index] stack_kind stack_text stack_boxes stack_x stack_y
        if {$stack_kind ne "via" || $stack_x != $x || $stack_y != $y || $index in $removed} continue
        set m3 [lsearch -inline -index 0 $stack_boxes M3]
        if {![llength $m3] || "M1" in [lmap box $stack_boxes { lindex $box 0 }]} continue
        lappend anchors [list $index M3 $m3]
      }
      foreach anchor $anchors {
        lassign $anchor anchor_index layer_name anchor_box
        set legs {}
        for {set other 0} {$other < [llength $items]} {incr other} {
          lassign [lindex $items $other] leg_kind leg_text leg_boxes
          if {$leg_kind ne "wire" || $other in $removed} continue
          lassign [lindex $leg_boxes 0] leg_layer x1 y1 x2 y2
          if {$leg_layer ne $layer_name || ![boxes_meet [lindex $leg_boxes 0] $anchor_box] || max($x2 - $x1, $y2 - $y1) > 1000} continue
          if {![regexp {\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(-?\d+)\s+(-?\d+)[^)]*\)} $leg_text -> ax ay bx by]} continue
          lassign [expr {$ax == $x && $ay == $y ? [list $bx $by] : [list $ax $ay]}] far_x far_y
          set patch {}
          for {set via 0} {$via < [llength $items]} {incr via} {
            lassign [lindex $items $via] via_kind via_text via_boxes via_x via_y
            if {$via_kind ne "via" || $via_x != $far_x || $via_y != $far_y} continue
            set via_box [lsearch -inline -index 0 $via_boxes $leg_layer]
            if {[llength $via_box] && "M1" ni [lmap box $via_boxes { lindex $box 0 }]} {
              lassign $via_box -> px1 py1 px2 py2
              set patch [list rect "$leg_layer ( $far_x $far_y ) RECT ( [expr {$px1 - $far_x}] [expr {$py1 - $far_y}] [expr {$px2 - $far_x}] [expr {$py2 - $far_y}] )" \
                [list $via_box] $far_x $far_y]
            }
          }
          if {$layer_name eq "M2" && ![llength $patch]} continue
          lappend legs $other
          if {[llength $patch]} {
            lappend items $patch
          }
        }
        if {[llength $legs]} {
          lappend terminals $anchor_index {*}$legs
          incr [expr {$layer_name eq "M3" ? "stacked" : "legged"}]
        }
      }
    }

    # A via on such a pin is a terminal only where no wire or patch meets the pin: beside a wire it
    # kept a bare enclosure on M3 where the wiring above was cut (minimum-area markers).
    dict for {term entries} $meeting {
      set wires [lsearch -all -inline -not -index 1 $entries via]
      foreach entry [expr {[llength $wires] ? $wires : $entries}] {
        lassign $entry index kind
        lappend terminals $index
        dict lappend touched $index $term
      }
    }

    foreach piece [kept_pieces $items [lsort -unique $terminals] $removed] {
      # A landing alone is a bare landing, which the landing terminals below take. Any other via
      # alone (on an M2 pin, its wiring cut) goes, and its pin stays on the net: kept, it stood with a
      # bare enclosure on M3 (8 minimum-area markers).
      lassign [lindex $items [lindex $piece 0]] kind text boxes
      if {[llength $piece] == 1 && $kind eq "via"} {
        if {"M1" in [lmap box $boxes { lindex $box 0 }]} {
          incr kept_count
        }
        continue
      }
      incr kept_count [llength $piece]
      incr piece_count
      set shapes {}
      set upper {}
      foreach index $piece {
        lassign [lindex $items $index] kind text boxes x y
        puts $channel "[$net getName] $text"
        foreach box $boxes {
          lassign $box layer_name x1 y1 x2 y2
          set layer [$tech findLayer $layer_name]
          if {$layer_name in {M2 M3}} {
            lappend shapes $box
          } elseif {[$layer getType] eq "ROUTING" && $layer_name ne "M1"} {
            lappend upper $box
          } else {
            odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
          }
        }
        if {$kind eq "via" && "M1" in [lmap box $boxes { lindex $box 0 }]} {
          dict set in_piece "$x $y" 1
        }
        if {[dict exists $touched $index]} {
          foreach term [dict get $touched $index] {
            if {[$term getNet] ne "NULL"} {
              $term disconnect
            }
          }
        }
      }
      # A piece on a macro pin may have nothing on M2 or M3.
      if {![llength $shapes]} {
        set shapes $upper
        set upper {}
      }
      foreach box $upper {
        lassign $box layer_name x1 y1 x2 y2
        odb::dbObstruction_create $block [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
      }
      lappend ::wiring_pieces [list $net $shapes]
    }
  }
  close $channel
  puts "landings: $kept_count of $item_count wiring items kept in $piece_count pieces, $stacked stacks and $legged M2 legs kept on landings"
  return $in_piece
}

# Terminals of the kept pieces, made once every other terminal is known
# The global router takes one point of a terminal for all of it, that of its last shape: a new input
# on the bias net joined its piece by 65 um of M6 at the piece's far end, at the last shape written,
# which cost 11 ps of setup. A piece therefore offers only its M2 and M3 shapes, the rest standing
# as obstructions, and its last shape is the one on its top layer nearest to another terminal of
# its net. The router takes one pin a terminal (DRT-0302).
proc piece_terminals {} {
  set tech [[ord::get_db] getTech]
  set centre {{box} { list [expr {([lindex $box 1] + [lindex $box 3]) / 2}] [expr {([lindex $box 2] + [lindex $box 4]) / 2}] }}
  set others [dict create]
  foreach piece $::wiring_pieces {
    lassign $piece net shapes
    set points {}
    foreach iterm [$net getITerms] {
      foreach shape [pin_shapes $iterm] {
        lappend points [apply $centre $shape]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
    dict set others $net $points
  }
  set count 0
  foreach piece $::wiring_pieces {
    lassign $piece net shapes
    set points [dict get $others $net]
    foreach other $::wiring_pieces {
      if {[lindex $other 0] eq $net && $other ne $piece} {
        foreach shape [lindex $other 1] {
          lappend points [apply $centre $shape]
        }
      }
    }
    set layers [lmap shape $shapes { lindex $shape 0 }]
    set top [expr {"M3" in $layers ? "M3" : [lindex [lsort $layers] end]}]
    set best 0
    set best_cost {}
    for {set index 0} {$index < [llength $shapes]} {incr index} {
      if {[lindex $shapes $index 0] ne $top} continue
      lassign [apply $centre [lindex $shapes $index]] x y
      foreach point $points {
        set cost [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best $index
          set best_cost $cost
        }
      }
    }
    set bterm [odb::dbBTerm_create $net "held_piece_[incr count]"]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    foreach shape [concat [lreplace $shapes $best $best] [list [lindex $shapes $best]]] {
      lassign $shape layer_name x1 y1 x2 y2
      odb::dbBox_create $bpin [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
    }
    $bpin setPlacementStatus FIRM
  }
}
