# Result line and settings of the own timing scripts

fconfigure stdout -buffering line

proc fail {message} {
  puts "RESULT FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { fail "$name is not set" }
  return $default
}

proc picoseconds {time} { format %.1f $time }
