# Plain channels between the top's north and south slices, at most 10 um

read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit 10.0
set failures 0

foreach {north south} {u_slice0 u_slice2 u_slice1 u_slice3} {
  set upper [$block findInst $north]
  set lower [$block findInst $south]
  if {$upper eq "NULL" || $lower eq "NULL"} {
    puts "FAIL  channel $north / $south: instance missing"
    incr failures
    continue
  }
  set channel [expr {double([[$upper getBBox] yMin] - [[$lower getBBox] yMax]) / $dbu}]
  if {$channel > 0 && $channel <= $limit} {
    puts [format "PASS  channel %s / %s %.3f um (at most %.0f um)" $north $south $channel $limit]
  } else {
    puts [format "FAIL  channel %s / %s %.3f um (at most %.0f um)" $north $south $channel $limit]
    incr failures
  }
}

if {$failures} {
  puts "check_channels: $failures failures"
  exit 1
}
puts "check_channels: all passed"
