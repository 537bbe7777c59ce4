set repository [file dirname [file dirname [file normalize [info script]]]]
set script_name [file rootname [file tail [info script]]]
source $repository/scripts/script_setup.tcl

set flow_out [environment FLOW_OUT build/flow]
set database [environment SPARE_DB $flow_out/6_final.odb]
set chain_path [environment SPARE_CHAINS $flow_out/reports/scan_chains.txt]
set list_path [environment SPARE_LIST build/handoff/iseo_dss_spares.txt]
set table_path [environment SPARE_TABLE $repository/flow/spares.tcl]
set used_path [environment SPARE_USED ""]
file delete $list_path
set inputs [list $database $chain_path $table_path]
if {$used_path ne ""} {
  lappend inputs $used_path
}
foreach path $inputs {
  if {![file readable $path]} {
    fail "input: $path is missing"
  }
}
source $table_path

# spares that a metal-only fix uses, from its table's list fix_spares
# The fix's table is read in an interpreter of its own, so that its names cannot overwrite the
# script's.
set used {}
if {$used_path ne ""} {
  set reader [interp create]
  if {[catch {$reader eval [list source $used_path]; $reader eval {set fix_spares}} used]} {
    fail "input: $used_path gives no list fix_spares ($used)"
  }
  interp delete $reader
  if {![llength $used]} {
    fail "input: $used_path names no spare in fix_spares"
  }
}

# scan-in port of every chain flop
set chain_of [dict create]
set channel [open $chain_path]
set chain ""
while {[gets $channel line] >= 0} {
  set words [split $line]
  if {[lindex $words 0] eq "chain"} {
    set chain [lindex $words 1]
  } elseif {$chain ne "" && [llength $words] == 2 && [string is integer -strict [lindex $words 0]]} {
    dict set chain_of [lindex $words 1] $chain
  }
}
close $channel
if {![dict size $chain_of]} {
  fail "input: $chain_path lists no chain"
}

read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "input: $database holds no design"
}
set micron [$block getDbUnitsPerMicron]

# spares by island, in the table's order
set island_names [lmap island $spare_islands {lindex $island 0}]
set kinds [dict keys $spare_kinds]
set rows {}
set flops 0
set chained 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set island ""
  foreach candidate $island_names {
    if {[string match "spare_${candidate}_*" $name]} {
      set island $candidate
    }
  }
  set rest [string range $name [string length "spare_${island}_"] end]
  if {$island eq "" || ![regexp {^(.+)_([0-9]+)$} $rest -> kind number] || $kind ni $kinds} {
    fail "names: $name is not spare_<island>_<kind>_<n> with an island and kind of $table_path"
  }

  lassign [$inst getLocation] x y
  set leaf -
  set chain -
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL"} {
    incr flops
    set net [$clock getNet]
    set leaf [expr {$net eq "NULL" ? "none" : [$net getName]}]
    set chain none
    if {[dict exists $chain_of $name]} {
      set chain [dict get $chain_of $name]
      incr chained
    }
  }
  set row [list [lsearch $island_names $island] $name $island [[$inst getMaster] getName] \
    [format %.3f [expr {double($x) / $micron}]] [format %.3f [expr {double($y) / $micron}]] \
    [$inst getOrient] $leaf $chain]
  if {$used_path ne ""} {
    lappend row [expr {$name in $used ? "yes" : "no"}]
  }
  lappend rows $row
}
if {![llength $rows]} {
  fail "spares: $database holds no instance named spare_*"
}
set names [lmap row $rows {lindex $row 1}]
foreach name $used {
  if {$name ni $names} {
    fail "used: $name of $used_path is no spare of $database"
  }
}

# one spare a row
file mkdir [file dirname $list_path]
set channel [open $list_path.partial w]
set format "%-36s %-22s %-22s %9s %9s %-6s %-28s %s"
set header [list instance island master x_um y_um orient clock_leaf chain]
if {$used_path ne ""} {
  set format "%-36s %-22s %-22s %9s %9s %-6s %-28s %-24s %s"
  lappend header used
}
puts $channel [format $format {*}$header]
foreach row [lsort -integer -index 0 [lsort -dictionary -index 1 $rows]] {
  puts $channel [format $format {*}[lrange $row 1 end]]
}

# used and left spares of each island
set used_islands {}
if {$used_path ne ""} {
  set spare_count {}
  set used_count {}
  foreach row $rows {
    lassign $row order name island
    dict incr spare_count $island
    dict incr used_count $island [expr {$name in $used}]
  }
  puts $channel ""
  puts $channel [format "%-22s %6s %6s %6s" island spares used left]
  foreach island $island_names {
    if {![dict exists $spare_count $island]} {
      continue
    }
    set spares [dict get $spare_count $island]
    set taken [dict get $used_count $island]
    puts $channel [format "%-22s %6d %6d %6d" $island $spares $taken [expr {$spares - $taken}]]
    if {$taken} {
      lappend used_islands $island
    }
  }
}
close $channel
file rename -force $list_path.partial $list_path

set islands [llength [lsort -unique [lmap row $rows {lindex $row 2}]]]
puts "spare_list: [llength $rows] spares in $islands islands, $flops flops, $chained of them on a chain"
if {$used_path ne ""} {
  set taken [llength [lsort -unique $used]]
  puts "spare_list: $taken used as $used_path names them ([join $used_islands {, }]), [expr {[llength $rows] - $taken}] left"
}
puts "spare_list: written to $list_path"
