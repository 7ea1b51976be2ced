lassign $argv source target port

set file [open $source]
set text [read $file]
close $file

set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
if {![regsub "\\s*\\m$port,|,\\s*\\m$port\\M(?=\\s*\\))" $header {} header]} {
  error "$source: no port $port in the module header"
}
if {![regsub "(\\n\\s*)output((\\s*\\\[\[^\\\]\]*\\\])?\\s+$port\\s*;)" $body {\1wire\2} body]} {
  error "$source: no output declaration of $port"
}

set file [open $target w]
puts -nonewline $file $header$body
close $file
