set idle_max_pct 15.0
set quarter_max_pct 40.0

# release 2.0 bounds at 869 ps: release 1.3's figures (run route-11) scaled by the clock ratio 943/869, the
# workload and quarter figures with 3% added, and idle as release 1.3's idle power less its leakage
# (0.450 mW, 0.488 mW scaled) with at most 0.09 mW of leakage on top
# psb_compact (release 2.1): release 2.0's figures (run route-12) with 2% added, and at most 0.09 mW of leakage
# psb_ram128: the same bounds as psb_compact
set bounds {
  psb         {idle 0.58 workload 22.55 quarter 6.73}
  psb_compact {idle 0.557 workload 22.32 quarter 6.69}
  psb_ram128  {idle 0.557 workload 22.32 quarter 6.69}
}
if {[lindex $argv 0] ne "-config" || ![dict exists $bounds [lindex $argv 1]]} {
  puts "FAIL usage: power_ratios.tcl -config [join [dict keys $bounds] |] POWER_FILE..."
  exit 1
}
set max_mw [dict get $bounds [lindex $argv 1]]
set argv [lrange $argv 2 end]
set max_leakage_mw {idle 0.09}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# standard-cell power of each run, from the logs of the power report
set power {}
set leakage {}
foreach path $argv {
  set channel [open $path r]
  foreach line [split [read $channel] \n] {
    if {[regexp {^FIGURE power_(workload|idle|quarter)_mw (\S+)$} $line -> run value]} {
      if {![string is double -strict $value]} { fail "$path: unreadable figure '$line'" }
      dict set power $run $value
    }
    if {[regexp {^FIGURE power_(workload|idle|quarter)_leakage_mw (\S+)$} $line -> run value]} {
      if {![string is double -strict $value]} { fail "$path: unreadable figure '$line'" }
      dict set leakage $run $value
    }
  }
  close $channel
}
foreach run {workload idle quarter} {
  if {![dict exists $power $run]} { fail "no power figure for test=$run in $argv" }
  if {![dict exists $leakage $run]} { fail "no leakage figure for test=$run in $argv" }
}

set workload [dict get $power workload]
if {$workload <= 0.0} { fail "no standard-cell power in test=workload" }
set idle_pct [expr {100.0 * [dict get $power idle] / $workload}]
set quarter_pct [expr {100.0 * [dict get $power quarter] / $workload}]
foreach run {workload idle quarter} {
  puts [format "FIGURE power_%s_mw %s" $run [dict get $power $run]]
  puts [format "FIGURE power_%s_leakage_mw %s" $run [dict get $leakage $run]]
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
dict for {run bound} $max_leakage_mw {
  if {[dict get $leakage $run] > $bound} {
    puts [format "FAIL test=%s leaks %s mW, above %s mW" $run [dict get $leakage $run] $bound]
    incr misses
  }
}
if {$misses} { exit 1 }
puts "POWER PASS"
