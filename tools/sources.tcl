proc read_sources {file_list top} {
  set include_options {}
  set sources {}
  set list [open $file_list]
  foreach line [split [read $list] \n] {
    set line [string trim [regsub {//.*$} $line {}]]
    if {$line eq "" || [string match #* $line]} continue
    if {[regexp {^\+incdir\+(.*)$} $line -> dirs]} {
      foreach dir [split [string trimright $dirs +] +] {
        lappend include_options -include $dir
      }
    } elseif {[regexp {^-I\s*(.*)$} $line -> dir]} {
      lappend include_options -include $dir
    } else {
      lappend sources $line
    }
  }
  close $list
  read_rtl -top $top {*}$include_options {*}$sources
}
