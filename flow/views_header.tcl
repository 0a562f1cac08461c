# the first line of a written view names the script that made it, in place of the writer's own comment line
proc replace_header {from to header} {
  set file [open $from]
  set text [read $file]
  close $file
  if {[regexp {^(#|/\*)[^\n]*\n} $text stamp]} {
    set text [string range $text [string length $stamp] end]
  }
  set file [open $to w]
  puts -nonewline $file "$header\n$text"
  close $file
  file delete $from
}
