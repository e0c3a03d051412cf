set failures 0
proc verdict {name failed detail} {
  if {$failed} {
    puts "FAIL  $name: $detail"
    incr ::failures
  } else {
    puts "PASS  $name: $detail"
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
