# North pin file from the transaction layer's channel order

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# Pin slots
# Every other track of M5 and M7, dropping those whose pin would touch a vertical strap of the
# same layer. pdngen centres the first strap of a pair on its offset from the core edge. The two layers' slots merge in x, so neighbouring pins alternate layers.
set strap_clearance 0.072
set slots {}
foreach {layer_name grid} [list M5 $grid_m5 M7 $grid_m7] {
  set layer [$tech findLayer $layer_name]
  set half_width [expr {[$layer getWidth] / 2.0 / $dbu}]
  set track_x [[$block findTrackGrid $layer] getGridX]
  set strap_width [dict get $grid width]
  set pair_offset [expr {$strap_width + [dict get $grid spacing]}]
  for {set index 0} {$index < [llength $track_x]} {incr index 2} {
    set x [expr {[lindex $track_x $index] / double($dbu)}]
    set phase [expr {fmod($x - $core_x - [dict get $grid offset] + $strap_width / 2, [dict get $grid pitch])}]
    set blocked 0
    foreach strap_left [list 0.0 $pair_offset [dict get $grid pitch]] {
      if {$phase + $half_width + $strap_clearance > $strap_left &&
          $phase - $half_width - $strap_clearance < $strap_left + $strap_width} {
        set blocked 1
      }
    }
    if {!$blocked} {
      lappend slots [list $x $layer_name]
    }
  }
}
set slots [lsort -real -index 0 $slots]

# Channel order
# Headers take the west 40 um: Req, RwD header, NDR, DRS header, D2H Req, H2D Rsp, then the
# device-memory headers. Each field runs from its low bit eastwards.
set header_fields {
  m2s_req_ {valid opcode snp_type meta_field meta_value tag addr ld_id credit}
  m2s_rwd_ {valid opcode snp_type meta_field meta_value tag addr ld_id poison credit}
  s2m_ndr_ {valid opcode meta_field meta_value tag ld_id credit}
  s2m_drs_ {valid opcode meta_field meta_value tag ld_id poison credit}
  d2h_req_ {valid opcode cqid nt addr credit}
  h2d_rsp_ {valid opcode data pre cqid credit}
  dmem_rreq_ {valid addr tag credit}
  dmem_rdat_ {valid tag poison credit}
  dmem_wreq_ {valid addr tag credit}
  dmem_wrsp_ {valid tag credit}
}
set header_pins {}
foreach {prefix fields} $header_fields {
  foreach field $fields {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq "$prefix$field"} {
        lappend bits [list -1 $name]
      } elseif {[regexp "^$prefix$field\\\[(\[0-9\]+)\\\]\$" $name -> bit]} {
        lappend bits [list $bit $name]
      }
    }
    if {[llength $bits] == 0} {
      error "north port $prefix$field not found"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend header_pins [lindex $bit 1]
    }
  }
}

# Data buses, bit-interleaved as RwD, DRS, read data and write data, with the RwD byte
# enable ahead of its byte and the write mask after it
set data_pins {}
for {set byte 0} {$byte < 64} {incr byte} {
  lappend data_pins "m2s_rwd_byte_en\[$byte\]"
  for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
    lappend data_pins "m2s_rwd_data\[$bit\]" "s2m_drs_data\[$bit\]" "dmem_rdat_data\[$bit\]" "dmem_wreq_data\[$bit\]"
  }
  lappend data_pins "dmem_wreq_mask\[$byte\]"
}

# Spread each group evenly over the slots of its span
set corner_margin 1.0
set header_end 40.0
set north_pin_file $build_dir/hdmb_north.pins
set file [open $north_pin_file w]
puts $file "# pin layer x_um"
foreach {pins span_left span_right} [list $header_pins $corner_margin $header_end \
                                          $data_pins $header_end [expr {$die_width - $corner_margin}]] {
  set span_slots {}
  foreach slot $slots {
    set x [lindex $slot 0]
    if {$x >= $span_left && $x < $span_right} {
      lappend span_slots $slot
    }
  }
  set pin_count [llength $pins]
  set slot_count [llength $span_slots]
  if {$slot_count < $pin_count} {
    error "north edge from $span_left to $span_right um has $slot_count slots for $pin_count pins"
  }
  for {set index 0} {$index < $pin_count} {incr index} {
    set slot [lindex $span_slots [expr {$index * $slot_count / $pin_count}]]
    puts $file [format "%s %s %.3f" [lindex $pins $index] [lindex $slot 1] [lindex $slot 0]]
  }
  puts "north pins: $pin_count on $slot_count slots from $span_left to $span_right um"
}
close $file
