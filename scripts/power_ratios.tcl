set idle_max_pct 15.0
set quarter_max_pct 40.0

# release 1.3 bounds: at most 5% over release 1.2's idle power (0.509 mW), and at most 2% over its workload
# and quarter figures (19.783 and 5.987 mW)
set max_mw {idle 0.535 workload 20.18 quarter 6.11}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# standard-cell power of each run, from the logs of the power report
set power {}
foreach path $argv {
  set channel [open $path r]
  foreach line [split [read $channel] \n] {
    if {[regexp {^FIGURE power_(workload|idle|quarter)_mw (\S+)$} $line -> run value]} {
      if {![string is double -strict $value]} { fail "$path: unreadable figure '$line'" }
      dict set power $run $value
    }
  }
  close $channel
}
foreach run {workload idle quarter} {
  if {![dict exists $power $run]} { fail "no power figure for test=$run in $argv" }
}

set workload [dict get $power workload]
if {$workload <= 0.0} { fail "no standard-cell power in test=workload" }
set idle_pct [expr {100.0 * [dict get $power idle] / $workload}]
set quarter_pct [expr {100.0 * [dict get $power quarter] / $workload}]
foreach run {workload idle quarter} {
  puts [format "FIGURE power_%s_mw %s" $run [dict get $power $run]]
}
puts [format "FIGURE power_idle_pct %.2f" $idle_pct]
puts [format "FIGURE power_quarter_pct %.2f" $quarter_pct]

set misses 0
if {$idle_pct > $idle_max_pct} {
  puts [format "FAIL idle power is %.2f%% of full load, above %.0f%%" $idle_pct $idle_max_pct]
  incr misses
}
if {$quarter_pct > $quarter_max_pct} {
  puts [format "FAIL quarter-load power is %.2f%% of full load, above %.0f%%" $quarter_pct $quarter_max_pct]
  incr misses
}
dict for {run bound} $max_mw {
  if {[dict get $power $run] > $bound} {
    puts [format "FAIL test=%s draws %s mW, above %s mW" $run [dict get $power $run] $bound]
    incr misses
  }
}
if {$misses} { exit 1 }
puts "POWER PASS"
