# Routing of changed nets with every other wire held, for the A0 ECO and the B0 respin
# HELD_DIR holds the edited layout as TAG_edit.def and TAG_edit.odb, the nets to route in
# TAG_changed_nets.txt and the cells whose pins are new in TAG_release_cells.txt. STEP=route routes
# the changed nets in a session of their own, and STEP=final puts their wires into the edited
# database, writes OUTPUT_DB (and OUTPUT_DEF and OUTPUT_V where given) and exits with 3 where held
# nets must join another round (HELD_ROUND counts from 0). With HELD_INCREMENTAL set, a round after
# the first starts from the layout that stands (the last round that cut the markers) and routes only
# the nets of its markers.
set flow_dir [file dirname [file normalize [info script]]]
set held_dir $::env(HELD_DIR)
set tag $::env(HELD_TAG)
set changed_file $held_dir/${tag}_changed_nets.txt
set release_file $held_dir/${tag}_release_cells.txt
set routed_file $held_dir/${tag}_routed_nets.txt
set round [expr {[info exists ::env(HELD_ROUND)] ? $::env(HELD_ROUND) : 0}]
set incremental [expr {[info exists ::env(HELD_INCREMENTAL)] && $::env(HELD_INCREMENTAL)}]

source [file join $flow_dir lists.tcl]

# Shapes of a wire, each {via VIA X Y} or {wire LAYER X1 Y1 X2 Y2}
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Routing statements of a DEF (the text after "+ ROUTED") for the nets named in WANTED, a dict that
# holds DEF names or names without escapes
proc read_def_wiring {def_file wanted} {
  set statements [dict create]
  set channel [open $def_file]
  set in_nets 0
  set entry ""
  while {[gets $channel line] >= 0} {
    if {!$in_nets} {
      set in_nets [regexp {^NETS } $line]
      continue
    }
    if {[regexp {^END NETS} $line]} break
    append entry " " [string trim $line]
    if {![regexp {;$} [string trim $line]]} continue
    if {[regexp {^\s*-\s+(\S+)} $entry -> def_name]} {
      set name [string map {\\ {}} $def_name]
      if {([dict exists $wanted $def_name] || [dict exists $wanted $name]) &&
          [regexp {\+ ROUTED (.*?)(\+ [A-Z]+ |;$)} $entry -> statement]} {
        dict set statements $def_name $statement
      }
    }
    set entry ""
  }
  close $channel
  return $statements
}

if {$::env(STEP) eq "route"} {

  # Routing in a scratch session
  # Every other net is made special, with its shapes as special wires, so that the router sees them
  # as fixed and works only where the changed nets run. The session starts from the DEF, since nets
  # made special in a session read from .odb are known to crash the router.
  set start_def $held_dir/${tag}_edit.def
  if {$incremental && $round > 0} {
    set routed [read_list $held_dir/${tag}_extra_nets.txt]
    set start_def $held_dir/${tag}_round_[read_list $held_dir/${tag}_standing.txt].def
  } else {
    set routed [concat [read_list $changed_file] [read_list $held_dir/${tag}_extra_nets.txt]]
  }
  if {![llength $routed]} {
    puts "held: no changed nets"
    write_list $routed_file {}
    exit
  }
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lib_tag {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${lib_tag}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeregfile_64x64.lef
  read_def $start_def
  set block [ord::get_db_block]

  set routed_set [dict create]
  foreach name $routed {
    dict set routed_set $name 1
  }

  # Released cells, by 1 um band of rows
  # A held net with an M1 or M2 shape or a V1 or V2 via over a cell with new pins (a taken spare's
  # output, a new buffer) can block the access to a pin that had none before, which left a short that
  # no routing pass cleared. Such a net is routed again with the changed nets.
  # Where landings are kept, every signal pin of a taken spare gets a new one, so the cell and 54 nm
  # around it are released.
  set keep_landings [expr {[info exists ::env(HELD_KEEP_LANDINGS)] && $::env(HELD_KEEP_LANDINGS)}]
  if {$keep_landings} {
    source [file join $flow_dir landings.tcl]
  }
  set band [expr {[$block getDefUnits]}]
  set release_boxes {}
  set release_cells [read_list $release_file]
  if {$incremental && $round > 0} {
    set release_cells {}
  }

  # Landings split apart
  # Two landings of one net less than 59 nm apart on an M2 track were joined by M2. Once their pins
  # are on different nets, their M2 enclosures stand 26 nm end to end, under the 31 nm of the end-of-
  # line rule, which no route mends. With HELD_SPLIT_LANDINGS set, the cell of the pin that left the
  # net is released, so that the pin gets a landing on another track where it has room.
  if {$keep_landings && [info exists ::env(HELD_SPLIT_LANDINGS)] && $::env(HELD_SPLIT_LANDINGS) && !($incremental && $round > 0)} {
    set points {}
    foreach name $routed {
      set landings [lsort -integer -index 2 [lsort -integer -index 1 [wire_landings [$block findNet $name]]]]
      for {set index 1} {$index < [llength $landings]} {incr index} {
        lassign [lindex $landings [expr {$index - 1}]] via x1 y1
        lassign [lindex $landings $index] via x2 y2
        if {$y1 == $y2 && $x2 - $x1 < 59} {
          lappend points [list $name $x1 $y1] [list $name $x2 $y2]
        }
      }
    }
    set split {}
    if {[llength $points]} {
      foreach inst [$block getInsts] {
        set box [$inst getBBox]
        foreach point $points {
          lassign $point name x y
          if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
          foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] eq $name} continue
            foreach pin [pin_boxes $iterm] {
              lassign $pin x_min y_min x_max y_max
              if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max && ![[$inst getMaster] isSequential]} {
                lappend split [$inst getName]
              }
            }
          }
        }
      }
    }
    set split [lsort -unique $split]
    puts "held: [llength $split] cells released for landings split apart: [join $split { }]"
    set release_cells [lsort -unique [concat $release_cells $split]]
  }
  set boxes {}
  foreach name $release_cells {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set margin [expr {$keep_landings ? 54 : 0}]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }

  # Markers of the layout that stands
  # A round after the first cuts its nets' wiring within 100 nm of each marker box that the final step
  # passes on, and a held net with a shape there joins the route. With kept wiring the boxes are the
  # markers' own, and after a round that was dropped they are wider on both levels.
  set keep_wiring [expr {$keep_landings && [info exists ::env(HELD_KEEP_WIRING)] && $::env(HELD_KEEP_WIRING)}]
  set release_layers {M2}
  set marker_boxes {}
  if {$incremental && $round > 0} {
    set marker_boxes [read_list $held_dir/${tag}_extra_boxes.txt]
  }
  if {[llength $marker_boxes]} {
    set release_layers {M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7}
    foreach line $marker_boxes {
      lassign $line x_min y_min x_max y_max
      lappend boxes [list [expr {$x_min - 100}] [expr {$y_min - 100}] [expr {$x_max + 100}] [expr {$y_max + 100}]]
    }
  }
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    for {set y [expr {$y_min / $band}]} {$y <= $y_max / $band} {incr y} {
      dict lappend release_boxes $y $box
    }
  }

  proc over_released {x_min y_min x_max y_max} {
    global release_boxes band
    for {set y [expr {$y_min / $band}]} {$y <= $y_max / $band} {incr y} {
      if {![dict exists $release_boxes $y]} continue
      foreach box [dict get $release_boxes $y] {
        lassign $box box_x_min box_y_min box_x_max box_y_max
        if {$x_min < $box_x_max && $x_max > $box_x_min && $y_min < $box_y_max && $y_max > $box_y_min} {
          return 1
        }
      }
    }
    return 0
  }

  # Corner spacing against held wires
  # The router's checker does not weigh corner spacing between a net and a special wire, so the new
  # wiring broke it against held wires 38 times, each found only by the check of the whole layout.
  # With HELD_CORNER_OBSTRUCTIONS set, every held shape on M2 and above also stands as an obstruction
  # during detailed routing, against which the checker does weigh it.
  set corner_obstructions [expr {[info exists ::env(HELD_CORNER_OBSTRUCTIONS)] && $::env(HELD_CORNER_OBSTRUCTIONS)}]
  set held_boxes {}

  set held 0
  set released 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[dict exists $routed_set [$net getName]]} {
      if {!$keep_landings && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set shapes [wire_shapes $wire]
      set blocking 0
      foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
          lassign $shape kind via x y
          set low [[$via getBottomLayer] getName]
          if {$keep_landings && $low eq "M1"} {
            note_landing $x $y
          }
          set box [$via getBBox]
          set corners [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        } else {
          lassign $shape kind layer
          set low [$layer getName]
          set corners [lrange $shape 2 5]
        }
        if {$low in [concat M1 $release_layers] && [over_released {*}$corners]} {
          set blocking 1
        }
      }
      if {$blocking} {
        if {!$keep_landings} {
          odb::dbWire_destroy $wire
        }
        lappend routed [$net getName]
        dict set routed_set [$net getName] 1
        incr released
        continue
      }
      set swire [odb::dbSWire_create $net ROUTED]
      foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
          lassign $shape kind via x y
          odb::dbSBox_create $swire $via $x $y NONE
          if {$corner_obstructions} {
            foreach box [$via getBoxes] {
              set layer [$box getTechLayer]
              if {[$layer getType] eq "ROUTING" && [$layer getName] ne "M1"} {
                lappend held_boxes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                  [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
              }
            }
          }
        } else {
          lassign $shape kind layer x_min y_min x_max y_max
          odb::dbSBox_create $swire $layer $x_min $y_min $x_max $y_max NONE
          if {$corner_obstructions && [$layer getName] ne "M1"} {
            lappend held_boxes [list $layer $x_min $y_min $x_max $y_max]
          }
        }
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  puts "held: $released nets over released cells routed again"
  puts "held: $held nets held, [llength $routed] nets to route"
  if {$keep_wiring} {
    landing_terminals $routed $held_dir/${tag}_landings.txt $release_cells $start_def $held_dir/${tag}_kept_wiring.txt
  } elseif {$keep_landings} {
    landing_terminals $routed $held_dir/${tag}_landings.txt $release_cells $start_def
  }

  # Nets that the router joins: those with two terminals or more
  set joined {}
  foreach name $routed {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend joined [$net getName]
    }
  }
  write_list $held_dir/${tag}_joined_nets.txt $joined

  # HELD_CLOCK_LAYERS narrows the layers of the clock nets to route, which are the only ones here.
  set clock_layers M4-M7
  if {[info exists ::env(HELD_CLOCK_LAYERS)]} {
    set clock_layers $::env(HELD_CLOCK_LAYERS)
  }
  set_routing_layers -signal M2-M7 -clock $clock_layers
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -verbose

  # The obstructions come after global routing, which already counts the special wires, and only
  # where a shape ends within 1 um of a routed net's guides (320,574 of 1.97 million on B0). Even so,
  # the router's first pass on stubborn tiles grows past 23 GB.
  if {[llength $held_boxes]} {
    set guide_file $held_dir/${tag}_guides.txt
    write_guides $guide_file
    set near [dict create]
    set channel [open $guide_file]
    while {[gets $channel line] >= 0} {
      if {[llength $line] != 5} continue
      lassign $line x1 y1 x2 y2
      for {set x [expr {($x1 - 1000) / 1000}]} {$x <= ($x2 + 1000) / 1000} {incr x} {
        for {set y [expr {($y1 - 1000) / 1000}]} {$y <= ($y2 + 1000) / 1000} {incr y} {
          dict set near "$x $y" 1
        }
      }
    }
    close $channel
    set count 0
    foreach box $held_boxes {
      lassign $box layer x1 y1 x2 y2
      if {[dict exists $near "[expr {$x1 / 1000}] [expr {$y1 / 1000}]"] || [dict exists $near "[expr {$x2 / 1000}] [expr {$y2 / 1000}]"]} {
        odb::dbObstruction_create $block {*}$box
        incr count
      }
    }
    puts "held: $count of [llength $held_boxes] held shapes on M2 and above stand as obstructions"
  }

  # Vias in pins
  # With HELD_VIA_IN_PIN set, every new V1 lands inside its M1 pin, so that the M1 mask stays as it
  # was. Without it, the router put 282 V1 landings whose M1 enclosure passed the pin end by 11 nm.
  set via_in_pin {}
  if {[info exists ::env(HELD_VIA_IN_PIN)] && $::env(HELD_VIA_IN_PIN)} {
    set via_in_pin {-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1}
  }
  # The router stops after 15 passes, or HELD_ROUTE_PASSES. A violation left by then goes to the
  # checker rounds of the final step, or else to sign-off, which fails on it.
  set passes [expr {[info exists ::env(HELD_ROUTE_PASSES)] ? $::env(HELD_ROUTE_PASSES) : 15}]
  # A round after the first routes a few nets, and HELD_LATER_PASSES gives it more passes.
  if {$incremental && $round > 0 && [info exists ::env(HELD_LATER_PASSES)]} {
    set passes $::env(HELD_LATER_PASSES)
  }
  detailed_route -output_drc $held_dir/${tag}_route_drc.rpt -droute_end_iter $passes -verbose 1 {*}$via_in_pin

  write_list $routed_file $routed

  # The routed nets go to the final step through the DEF, whose wiring statements the final step reads
  write_def $held_dir/${tag}_route.def

} elseif {$::env(STEP) eq "check"} {

  # Markers of the router's checker on the start layout, which incremental rounds leave aside: A0
  # signed off with 277 of them, which the sign-off deck does not judge. The check runs in a session
  # of its own, since the router keeps its copy of the design from one check to the next.
  source [file join $flow_dir setup.tcl]
  source [file join $flow_dir reroute.tcl]
  route_check $held_dir/${tag}_check_base.rpt

} elseif {$::env(STEP) eq "final"} {

  if {$incremental && $round > 0} {
    set ::env(INPUT_DB) $held_dir/${tag}_round_[read_list $held_dir/${tag}_standing.txt].odb
  }
  source [file join $flow_dir setup.tcl]
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  source [file join $flow_dir reroute.tcl]

  set base_report $held_dir/${tag}_check_base.rpt

  proc write_outputs {} {
    write_db $::env(OUTPUT_DB)
    if {[info exists ::env(OUTPUT_DEF)]} {
      write_def $::env(OUTPUT_DEF)
    }
    if {[info exists ::env(OUTPUT_V)]} {
      write_verilog $::env(OUTPUT_V)
    }
  }

  set routed [dict create]
  foreach name [read_list $routed_file] {
    dict set routed $name 1
  }
  if {![dict size $routed]} {
    puts "held: no changed nets, the edited database is written as it is"
    write_outputs
    exit
  }

  # Routed wires back into the edited database
  # Each routed net's wiring is read from the route step's DEF and encoded as the DEF reader would:
  # a path for each ROUTED or NEW, its points (with an extension where given), vias and patches.
  proc encode_wiring {net statement} {
    global tech block
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set rule [$net getNonDefaultRule]
    set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $statement]]
    set x {}
    set y {}
    for {set index 0} {$index < [llength $tokens]} {incr index} {
      set token [lindex $tokens $index]
      switch -- $token {
        + - ROUTED - NEW {
          if {$token eq "+"} continue
          set layer [$tech findLayer [lindex $tokens [incr index]]]
          # A net with a non-default rule takes its width from the rule, except on TAPER paths.
          if {[lindex $tokens [expr {$index + 1}]] eq "TAPER"} {
            incr index
            $encoder newPath $layer ROUTED
          } elseif {$rule ne "NULL" && [set layer_rule [$rule getLayerRule $layer]] ne "NULL"} {
            $encoder newPath $layer ROUTED $layer_rule
          } else {
            $encoder newPath $layer ROUTED
          }
        }
        ( {
          set values {}
          while {[set token [lindex $tokens [incr index]]] ne ")"} {
            lappend values $token
          }
          lassign $values point_x point_y extension
          if {$point_x ne "*"} { set x $point_x }
          if {$point_y ne "*"} { set y $point_y }
          if {$extension eq ""} {
            $encoder addPoint $x $y
          } else {
            $encoder addPoint $x $y $extension
          }
        }
        RECT {
          set values {}
          incr index
          while {[set token [lindex $tokens [incr index]]] ne ")"} {
            lappend values $token
          }
          $encoder addRect {*}$values
        }
        default {
          set via [$tech findVia $token]
          if {$via ne "NULL"} {
            $encoder addTechVia $via
          } elseif {[set via [$block findVia $token]] ne "NULL"} {
            $encoder addVia $via
          } else {
            error "held: [$net getName]: unknown wiring token $token"
          }
        }
      }
    }
    $encoder end
  }

  set count 0
  set statements [dict create]
  dict for {def_name statement} [read_def_wiring $held_dir/${tag}_route.def $routed] {
    set net [$block findNet $def_name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $def_name]]
    }
    dict set statements [$net getName] $statement
    incr count
  }

  # A net read from the DEF can carry escapes in its name that the database lacks.
  proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "held: no net $name"
    }
    return $net
  }

  # Kept landings join the routed wiring of their nets. Every rerouted net then gets its wiring anew,
  # since a net that was only partly rerouted still has its old wire in the edited database.
  set landings [dict create]
  if {[info exists ::env(HELD_KEEP_LANDINGS)] && $::env(HELD_KEEP_LANDINGS)} {
    foreach line [read_list $held_dir/${tag}_landings.txt] {
      regexp {^(\S+) (\S+) (\S+) (\S+) ?(.*)$} $line -> name x y via patch
      set path "M1 ( $x $y ) $via"
      if {$patch ne ""} {
        append path " NEW M2 ( $x $y ) RECT ( $patch )"
      }
      dict lappend landings [[find_net $name] getName] $path
    }
    if {[info exists ::env(HELD_KEEP_WIRING)] && $::env(HELD_KEEP_WIRING)} {
      foreach line [read_list $held_dir/${tag}_kept_wiring.txt] {
        regexp {^(\S+) (.*)$} $line -> name path
        dict lappend landings [[find_net $name] getName] $path
      }
    }
    dict for {name value} $routed {
      set net [find_net $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  dict for {name statement} $statements {
    if {[dict exists $landings $name]} {
      set statement "[join [dict get $landings $name] { NEW }] NEW $statement"
      dict unset landings $name
    }
    encode_wiring [find_net $name] "ROUTED $statement"
  }
  dict for {name paths} $landings {
    encode_wiring [find_net $name] "ROUTED [join $paths { NEW }]"
  }
  # With kept wiring, a net whose pieces already join all its pins has nothing to route.
  set expected 0
  dict for {name value} $routed {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr expected
    }
  }
  if {[info exists ::env(HELD_KEEP_WIRING)] && $::env(HELD_KEEP_WIRING)} {
    set expected [llength [read_list $held_dir/${tag}_joined_nets.txt]]
  }
  if {$count != $expected} {
    error "held: $count of $expected changed nets found routed"
  }
  puts "held: $count nets rerouted"

  # Router check against the held wires
  # The router sees held wires as special wires, and checks against them less than against nets:
  # on route_skew's layout it left an end-of-line keep-out on M5 and a corner spacing on M3 between
  # rerouted clock nets and held ones, which sign-off found. The router's checker on the whole
  # database sees both. Each net that meets a rerouted net in a marker joins the next round, which
  # routes it again with the changed nets, up to HELD_ROUNDS rounds.
  set rounds [expr {[info exists ::env(HELD_ROUNDS)] ? $::env(HELD_ROUNDS) : 5}]
  set report $held_dir/${tag}_check_$round.rpt
  route_check $report
  set extra [read_list $held_dir/${tag}_extra_nets.txt]
  if {$incremental} {
    set extra {}
  }

  # Markers as {type sources box}
  proc read_markers {report} {
    set markers {}
    set channel [open $report]
    while {[gets $channel line] >= 0} {
      if {[regexp {^violation type: (.+)$} $line -> type]} continue
      if {[regexp {^\s*srcs: (.*)$} $line -> sources]} continue
      if {[regexp {^\s*bbox = (.*)$} $line -> box]} {
        lappend markers [list $type $sources $box]
      }
    }
    close $channel
    return $markers
  }
  set base [dict create]
  if {$incremental} {
    foreach marker [read_markers $base_report] {
      dict set base "[lindex $marker 0] [lindex $marker 2]" 1
    }
  }
  set markers 0
  set marker_boxes {}
  set all_new 0
  set new_shorts 0
  set new_nets {}
  set found {}
  set type ""
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^violation type: (.+)$} $line -> type]} continue
    if {![regexp {^\s*srcs: (.*)$} $line -> sources]} continue
    gets $channel box_line
    if {[regexp {^\s*bbox = (.*)$} $box_line -> box] && [dict exists $base "$type $box"]} continue
    incr all_new
    if {$type eq "Short"} {
      incr new_shorts
    }
    set names {}
    foreach source [split [string trim $sources] " "] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend names $name
      }
    }
    # In incremental rounds every marker that the start layout lacks counts, whichever round left it.
    # Counting only those on the round's own nets left 26 markers of the A0 ECO's first round, beside
    # its one short, for sign-off to find.
    set touched $incremental
    foreach name $names {
      if {[dict exists $routed $name]} {
        set touched 1
      }
    }
    if {!$touched} continue
    incr markers
    puts "held: $type with [join $names { and }]"
    lappend found [list $type $names $box_line]
  }
  close $channel

  # Nets for the next round. While shorts remain, an incremental round takes only the nets of the
  # shorts: on B0 a round on every marker's nets cut the shorts from 7 to 3 but raised the markers
  # from 34 to 50, while a round on the shorts' nets alone cut them from 4 to 1 for 5 more corner-
  # spacing markers.
  set shorts_only [expr {$incremental && [llength [lsearch -all -index 0 $found Short]]}]
  foreach entry $found {
    lassign $entry type names box_line
    if {$shorts_only && $type ne "Short"} continue
    if {[regexp {\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $box_line -> x1 y1 x2 y2]} {
      set units [$block getDbUnitsPerMicron]
      lappend marker_boxes [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $units)} }]
    }
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {[dict exists $routed $name] && !$incremental} continue
      if {$name ni $extra && $name ni $new_nets} {
        lappend new_nets $name
      }
    }
  }
  puts "held: round $round, $markers router markers to mend, [llength $new_nets] held nets in them"

  # Rounds that stand
  # A round stands only if it leaves fewer shorts than the layout that stands, or as many shorts and
  # fewer markers. Otherwise it is dropped, and the next round starts again from the layout that
  # stands, with every held net that has a shape within 0.5 um of its markers, and after a second
  # dropped round within 1.5 um, routed again too (the route step adds 100 nm to each margin). A
  # round on the markers' own nets alone can leave the same markers, since the held wire beside
  # them leaves no other way.
  set margins {0 400 1400}
  set level 0
  set keep_wiring [expr {[info exists ::env(HELD_KEEP_WIRING)] && $::env(HELD_KEEP_WIRING)}]
  if {$incremental} {
    puts "held: round $round, $all_new markers not on the start layout, $new_shorts of them shorts"
    write_list $held_dir/${tag}_round_$round.count [list "$all_new $new_shorts"]
    write_list $held_dir/${tag}_round_$round.nets $new_nets
    write_list $held_dir/${tag}_round_$round.boxes $marker_boxes
    write_db $held_dir/${tag}_round_$round.odb
    write_def $held_dir/${tag}_round_$round.def
    set stands 1
    if {$round > 0} {
      set standing [read_list $held_dir/${tag}_standing.txt]
      set level [read_list $held_dir/${tag}_level.txt]
      lassign [lindex [read_list $held_dir/${tag}_round_$standing.count] 0] last_all last_shorts
      set stands [expr {$new_shorts < $last_shorts || ($new_shorts == $last_shorts && $all_new < $last_all)}]
    }
    if {$stands} {
      write_list $held_dir/${tag}_standing.txt $round
      set level 0
      write_outputs
    } else {
      incr level
      puts "held: WARNING round $round leaves no fewer shorts, or as many and no fewer markers, than round\
        $standing, whose layout stands"
      lassign [lindex [read_list $held_dir/${tag}_round_$standing.count] 0] markers
      set new_nets [read_list $held_dir/${tag}_round_$standing.nets]
      set marker_boxes [read_list $held_dir/${tag}_round_$standing.boxes]
    }
    write_list $held_dir/${tag}_level.txt $level
    if {$markers && $level >= [llength $margins]} {
      puts "held: WARNING $markers router markers left after round $round, with held nets released up to\
        [expr {[lindex $margins end] + 100}] nm from them"
      exit
    }
  } else {
    write_outputs
  }
  if {$markers && [llength $new_nets] && $round + 1 < $rounds} {
    if {$incremental} {
      write_list $held_dir/${tag}_extra_nets.txt $new_nets
    } else {
      write_list $held_dir/${tag}_extra_nets.txt [concat $extra $new_nets]
    }
    set margin [lindex $margins $level]
    set boxes {}
    if {$keep_wiring || $margin > 0} {
      foreach box $marker_boxes {
        lassign $box x1 y1 x2 y2
        lappend boxes [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
      }
    }
    write_list $held_dir/${tag}_extra_boxes.txt $boxes
    puts "held: [join $new_nets { }] join the next round, with held nets within [expr {$margin + 100}] nm of\
      [llength $boxes] marker boxes"
    exit 3
  }
  if {$markers} {
    puts "held: WARNING $markers router markers left on rerouted nets after round $round"
  }
}
