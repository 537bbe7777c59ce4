proc environment {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {text} {
  puts "FAIL $text"
  puts "$::script_name: fail"
  exit 1
}
