# Name lists of the ECO steps, one name a line

proc read_list {file} {
  if {![file exists $file]} {
    return {}
  }
  set channel [open $file]
  set items [split [string trim [read $channel]] "\n"]
  close $channel
  return [lsearch -all -inline -not -exact $items ""]
}

proc write_list {file items} {
  set channel [open $file w]
  foreach item $items {
    puts $channel $item
  }
  close $channel
}
