# nets under the scope, each as {duty, toggles per second, toggles}, and the window in seconds
proc read_net_activity {path scope} {
  if {![file readable $path]} { fail "cannot read $path" }
  set channel [open $path r]
  set text [read $channel]
  close $channel

  set unit_seconds {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15}
  set timescale ""
  set duration ""
  set path_names {}
  set in_net 0
  set nets {}
  set line_number 0
  foreach line [split $text \n] {
    incr line_number
    set line [string trim $line]
    if {$line eq ""} continue
    if {$in_net} {
      if {$line eq ")"} {
        set in_net 0
      } elseif {[regexp {^\((\S+)\s+(.*)\)$} $line -> name fields]} {
        set values {}
        foreach {match key count} [regexp -all -inline {\((T0|T1|TX|TZ|TC|IG|TB)\s+(\d+)\)} $fields] {
          dict set values $key $count
        }
        if {![dict exists $values T1] || ![dict exists $values TC]} {
          fail "$path:$line_number: no T1 or TC in '$line'"
        }
        set prefix [join [lrange $path_names [llength $scope] end] /]
        set name [regsub -all {\\(.)} $name {\1}]
        if {$prefix ne ""} { set name $prefix/$name }
        if {[lrange $path_names 0 [expr {[llength $scope] - 1}]] eq $scope} {
          dict set nets $name [list [dict get $values T1] [dict get $values TC]]
        }
      } else {
        fail "$path:$line_number: unparsed line '$line'"
      }
    } elseif {[regexp {^\(INSTANCE\s+(\S+)$} $line -> name]} {
      lappend path_names [regsub -all {\\(.)} $name {\1}]
    } elseif {$line eq "(NET"} {
      set in_net 1
    } elseif {[regexp {^\)+$} $line]} {
      set path_names [lrange $path_names 0 end-[string length $line]]
    } elseif {[regexp {^\(TIMESCALE\s+(\d+)\s*(\w+)\)$} $line -> number unit]} {
      if {![dict exists $unit_seconds $unit]} { fail "$path: unknown time unit $unit" }
      set timescale [expr {$number * [dict get $unit_seconds $unit]}]
    } elseif {[regexp {^\(DURATION\s+(\d+)\)$} $line -> duration]} {
    } elseif {[regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)\M} $line]} {
    } else {
      fail "$path:$line_number: unparsed line '$line'"
    }
  }
  if {$timescale eq "" || $duration eq "" || $duration == 0} { fail "$path: no TIMESCALE or DURATION" }
  if {[dict size $nets] == 0} { fail "$path: no net under scope [join $scope /]" }

  set window [expr {$duration * $timescale}]
  set activity {}
  dict for {name entry} $nets {
    lassign $entry high toggles
    dict set activity $name [list [expr {double($high) / $duration}] [expr {$toggles / $window}] $toggles]
  }
  return [list $activity $window]
}
