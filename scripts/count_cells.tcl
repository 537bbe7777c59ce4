if {![info exists ::env(COUNT_INPUT)] || ![file isfile $::env(COUNT_INPUT)]} {
  error "count_cells: no input [expr {[info exists ::env(COUNT_INPUT)] ? $::env(COUNT_INPUT) : {(COUNT_INPUT unset)}}]"
}
set input $::env(COUNT_INPUT)
set platform_out [expr {[info exists ::env(PLATFORM_OUT)] ? $::env(PLATFORM_OUT) : "build/platform"}]

# instance and master of every cell
set instances {}
if {[file extension $input] eq ".odb"} {
  if {[info commands ::ord::get_db] eq ""} {
    error "count_cells: an odb needs openroad"
  }
  read_db $input
  set block [[[ord::get_db] getChip] getBlock]
  set micron [$block getDbUnitsPerMicron]
  set area_of {}
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    lappend instances [$instance getName] [$master getName]
    if {![dict exists $area_of [$master getName]]} {
      dict set area_of [$master getName] [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    }
  }
} else {
  set channel [open $input r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $line -> master name]} {
      if {$master ni {module input output inout wire assign}} {
        lappend instances [string trimleft $name \\] $master
      }
    }
  }
  close $channel

  # areas from the lefs the flow reads
  set lefs [glob -nocomplain $platform_out/lef/*.lef]
  if {![llength $lefs]} {
    error "count_cells: no lef under $platform_out/lef for the areas"
  }
  set area_of {}
  foreach path $lefs {
    set channel [open $path r]
    while {[gets $channel line] >= 0} {
      if {[regexp {^MACRO\s+(\S+)} $line -> master]} {
        continue
      }
      if {[regexp {^\s+SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
        dict set area_of $master [expr {$width * $height}]
      }
    }
    close $channel
  }
}
if {![llength $instances]} {
  error "count_cells: $input holds no cell"
}

# by unit and by the level below it
set counts {}
set areas {}
set physical 0
set macro_count 0
set standard_count 0
set standard_area 0.0
foreach {name master} $instances {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr physical
    continue
  }
  if {![dict exists $area_of $master]} {
    error "count_cells: no size for $master"
  }
  if {[string match fakeram* $master]} {
    incr macro_count
    continue
  }
  set area [dict get $area_of $master]
  set parts [split [string map {\\ ""} $name] .]
  if {[llength $parts] > 1 && [string match u_* [lindex $parts 0]]} {
    set unit [lindex $parts 0]
    set below [expr {[llength $parts] > 2 ? "$unit.[lindex $parts 1]" : "$unit (own)"}]
  } else {
    set unit top
    set kind [regsub {[0-9_]*$} [lindex $parts 0] ""]
    set below "top [expr {$kind eq "" ? "synthesis" : $kind}]"
  }
  foreach key [list $unit $below] {
    dict incr counts $key
    dict set areas $key [expr {([dict exists $areas $key] ? [dict get $areas $key] : 0.0) + $area}]
  }
  incr standard_count
  set standard_area [expr {$standard_area + $area}]
}

set lines [list "input $input" [format "%-40s %8s %10s" unit cells area_um2]]
foreach unit [lsort [dict keys $counts]] {
  if {[string first " " $unit] >= 0 || [string first . $unit] >= 0} {
    continue
  }
  lappend lines [format "%-40s %8d %10.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
  foreach below [lsort -dictionary [dict keys $counts]] {
    if {[string match "$unit.*" $below] || [string match "$unit *" $below]} {
      lappend lines [format "  %-38s %8d %10.1f" $below [dict get $counts $below] [dict get $areas $below]]
    }
  }
}
lappend lines [format "%-40s %8d %10.1f" "standard cells" $standard_count $standard_area]
lappend lines [format "%-40s %8d" macros $macro_count]
lappend lines [format "%-40s %8d" "taps, fill and decap (not counted)" $physical]

set text [join $lines "\n"]
if {[info exists ::env(COUNT_REPORT)]} {
  file mkdir [file dirname $::env(COUNT_REPORT)]
  set channel [open $::env(COUNT_REPORT) w]
  puts $channel $text
  close $channel
}
puts $text

# against the planned count, when asked
# The plan's 50,000 instances are an estimate, so a count within 10% of it passes.
if {[info exists ::env(COUNT_PLANNED)]} {
  set limit [expr {int($::env(COUNT_PLANNED) * 1.1)}]
  if {$standard_count > $limit} {
    puts "count_cells: fail, $standard_count instances as placed against $::env(COUNT_PLANNED) planned (at most $limit)"
    exit 1
  }
  puts "count_cells: pass, $standard_count instances as placed against $::env(COUNT_PLANNED) planned (at most $limit)"
}
