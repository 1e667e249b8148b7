# Pin file of a final hdmb database, checked against the flow's north pin file

read_db $::env(PINS_DB)
if {[info exists ::env(PINS_EDIT)] && $::env(PINS_EDIT) ne ""} {
  source $::env(PINS_EDIT)
}
set pin_file $::env(PIN_FILE)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set failures 0

# Pins by edge
# A pin's location is the middle of its edge on the die boundary. The north edge runs west to east
# and the west edge north to south, as the flow places them.
set edges {north {} east {} south {} west {}}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies $name
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    puts "FAIL port $name has [llength $bpins] pins, one with one shape expected"
    incr failures
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] == [$die yMax]} {
    dict lappend edges north [list $name $layer $x [$die yMax] $x]
  } elseif {[$box xMax] == [$die xMax]} {
    dict lappend edges east [list $name $layer [$die xMax] $y [expr {-$y}]]
  } elseif {[$box yMin] == [$die yMin]} {
    dict lappend edges south [list $name $layer $x [$die yMin] [expr {-$x}]]
  } elseif {[$box xMin] == [$die xMin]} {
    dict lappend edges west [list $name $layer [$die xMin] $y [expr {-$y}]]
  } else {
    puts "FAIL port $name is not on the die boundary"
    incr failures
  }
}

set file [open $pin_file w]
puts $file "# pin direction edge layer x_um y_um"
set north {}
foreach side {north east south west} {
  foreach pin [lsort -integer -index 4 [dict get $edges $side]] {
    lassign $pin name layer x y
    set direction [string tolower [[$block findBTerm $name] getIoType]]
    puts $file [format "%s %s %s %s %.3f %.3f" $name $direction $side $layer [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}]]
    if {$side eq "north"} {
      lappend north [format "%s %s %.3f" $name $layer [expr {$x / double($dbu)}]]
    }
  }
}
close $file

# North order
# The neighbours' pins are made from the flow's north pin file, so the layout must match it line by line.
set planned {}
set file [open $::env(NORTH_PINS)]
while {[gets $file line] >= 0} {
  if {[string index $line 0] ne "#"} {
    lassign $line name layer x
    lappend planned [format "%s %s %.3f" $name $layer $x]
  }
}
close $file
if {[llength $planned] == 0} {
  puts "FAIL $::env(NORTH_PINS) lists no pin"
  incr failures
}
set mismatches 0
for {set index 0} {$index < max([llength $north], [llength $planned])} {incr index} {
  set placed [lindex $north $index]
  set wanted [lindex $planned $index]
  if {$placed ne $wanted} {
    if {$mismatches < 10} {
      puts "FAIL north pin [expr {$index + 1}]: '$placed' in the layout, '$wanted' planned"
    }
    incr mismatches
  }
}
incr failures $mismatches

set counts {}
foreach side {north east south west} {
  lappend counts "[llength [dict get $edges $side]] $side"
}
puts "pins: [join $counts {, }], supplies [join $supplies { }] left out, $mismatches north pins off the plan, file $pin_file"
if {$failures} {
  puts "$failures pin-file checks failed"
  exit 1
}
