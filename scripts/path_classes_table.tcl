proc fail {message} {
  puts "FAIL $message"
  exit 1
}

if {[llength $argv] < 4 || [lindex $argv 0] ne "-hold_margin" || ![string is double -strict [lindex $argv 1]]} {
  fail "usage: path_classes_table.tcl -hold_margin PS TABLE.rst SESSION.tsv ..."
}
set hold_margin [lindex $argv 1]
set argv [lrange $argv 2 end]
set table_file [lindex $argv 0]

# sessions
set order {}
set leads {}
foreach file [lrange $argv 1 end] {
  if {![file readable $file]} { fail "cannot read $file" }
  set source [open $file]
  set lines [split [string trimright [read $source] \n] \n]
  close $source
  if {![regexp {^session\t(func|shift)\t(SS|FF)\t(setup|hold)$} [lindex $lines 0] -> mode corner check]} {
    fail "$file does not begin with a session line"
  }
  if {[lindex $lines end] ne "end"} { fail "$file is cut short" }
  foreach line [lrange $lines 1 end-1] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "lead"} {
      set numbers [lrange $fields 1 3]
      if {[llength $fields] != 5 || [llength [lsearch -all -regexp $numbers {^-?\d+\.\d+$}]] != 3
          || ![string is integer -strict [lindex $fields 4]] || [lindex $fields 4] < 1} {
        fail "cannot read the line '$line' of $file"
      }
      if {[dict exists $leads $mode $check $corner]} { fail "two clock leads for $mode $check at $corner" }
      dict set leads $mode $check $corner [lrange $fields 1 end]
      continue
    }
    if {[llength $fields] != 8 || [lindex $fields 0] ne "class"
        || ![string is double -strict [lindex $fields 3]]
        || ![string is integer -strict [lindex $fields 6]] || ![string is integer -strict [lindex $fields 7]]} {
      fail "cannot read the line '$line' of $file"
    }
    lassign $fields - key label slack start finish logic cells
    set result_key ${check}_$corner
    if {$result_key ni {setup_SS hold_SS hold_FF}} { fail "$file holds $check at $corner, which the table does not use" }
    if {[dict exists $order $key $result_key]} { fail "class $key has two $check results at $corner" }
    dict set order $key label $label
    dict set order $key $result_key [list $slack $start $finish $logic $cells]
  }
}

# every class needs setup at SS and hold at SS and FF
dict for {key entry} $order {
  foreach result_key {setup_SS hold_SS hold_FF} {
    if {![dict exists $entry $result_key]} { fail "class [dict get $entry label] has no result for $result_key" }
  }
}

proc path_text {result} {
  lassign $result slack start finish
  return "``$start`` to ``$finish``"
}

proc slack_text {result} {
  format %+.1f [lindex $result 0]
}

set rows {}
lappend rows [list Class "Setup slack at SS (ps)" "Worst setup path" "Hold slack at SS (ps)" "Hold slack at FF (ps)" \
  "Worst hold path at FF" "Logic levels (cells), setup / hold at FF"]
set design_keys [lsearch -all -inline [dict keys $order] design_*]
foreach key [concat [lsearch -all -inline -not [dict keys $order] design_*] $design_keys] {
  set entry [dict get $order $key]
  set setup [dict get $entry setup_SS]
  set slow_hold [dict get $entry hold_SS]
  set hold [dict get $entry hold_FF]
  lappend rows [list [dict get $entry label] [slack_text $setup] [path_text $setup] [slack_text $slow_hold] \
    [slack_text $hold] [path_text $hold] "[lindex $setup 3] ([lindex $setup 4]) / [lindex $hold 3] ([lindex $hold 4])"]
}

set text ".. list-table:: Worst path of each class of path, setup at SS and hold at SS and FF\n"
append text "   :header-rows: 1\n   :widths: 15 8 26 8 8 26 9\n\n"
foreach row $rows {
  append text "   * - [lindex $row 0]\n"
  foreach cell [lrange $row 1 end] { append text "     - $cell\n" }
}

# limiting class, for each check and overall, leaving out the whole-design rows
proc ranked {order checks} {
  set found {}
  dict for {key entry} $order {
    if {[string match design_* $key]} continue
    set worst {}
    foreach check $checks {
      set slack [lindex [dict get $entry $check] 0]
      set check_text [string map {_SS " at SS" _FF " at FF"} $check]
      if {![llength $worst] || $slack < [lindex $worst 0]} { set worst [list $slack [dict get $entry label] $check_text] }
    }
    lappend found $worst
  }
  lsort -real -index 0 $found
}

# clock lead of the macros in each session, beside the macro classes
append text \n
foreach mode {func shift} {
  if {![dict exists $leads $mode]} { fail "no clock lead of the macros in mode $mode" }
  set parts {}
  foreach {check corner} {setup SS hold SS hold FF} {
    if {![dict exists $leads $mode $check $corner]} { fail "no clock lead of the macros for $mode $check at $corner" }
    lassign [dict get $leads $mode $check $corner] mean low high count
    lappend parts [format "%+.1f to %+.1f ps for %s at %s" $low $high $check $corner]
  }
  append text "SRAM clock lead in mode $mode (the registers' mean clock arrival less the clock-pin arrival of each of\n"
  append text "the $count macros): [join $parts {, }].\n\n"
}

foreach {title checks} {"setup at SS" setup_SS "hold at SS" hold_SS "hold at FF" hold_FF
    "any check" {setup_SS hold_SS hold_FF}} {
  lassign [ranked $order $checks] first second
  if {![llength $second]} { fail "fewer than two classes to rank" }
  lassign $first slack label check
  lassign $second next_slack next_label next_check
  append text [format "Limiting class, %s: %s, %s slack %+.1f ps, %.1f ps below the next, %s (%s slack %+.1f ps).\n\n" \
    $title $label $check $slack [expr {$next_slack - $slack}] $next_label $next_check $next_slack]
}

# a worst path of the design outside every class
foreach check {setup_SS hold_SS hold_FF} {
  set class_worst [lindex [ranked $order $check] 0 0]
  dict for {key entry} $order {
    if {![string match design_* $key]} continue
    set result [dict get $entry $check]
    if {[lindex $result 0] < $class_worst - 0.05} {
      append text [format "The worst %s path of %s, %+.1f ps from %s, lies in no class.\n\n" \
        [string map {_SS " at SS" _FF " at FF"} $check] [dict get $entry label] [lindex $result 0] [path_text $result]]
    }
  }
}

# the block's own hold margin on register-to-register paths, in both modes and at both corners
set margin_misses {}
foreach key {internal_func internal_shift} {
  if {![dict exists $order $key]} { fail "no class $key among the sessions" }
  foreach check {hold_SS hold_FF} {
    set slack [lindex [dict get $order $key $check] 0]
    if {$slack < $hold_margin} {
      lappend margin_misses [format "%s %s %+.1f ps" [dict get $order $key label] [string map {_SS " at SS" _FF " at FF"} $check] $slack]
    }
  }
}
if {[llength $margin_misses]} {
  append text [format "Register-to-register hold is under the margin of %+.1f ps: %s.\n\n" $hold_margin [join $margin_misses ", "]]
} else {
  append text [format "Register-to-register hold meets the margin of %+.1f ps in both modes at SS and FF.\n\n" $hold_margin]
}

set target [open $table_file w]
puts -nonewline $target $text
close $target
puts -nonewline $text
if {[llength $margin_misses]} { fail "register-to-register hold under $hold_margin ps" }
