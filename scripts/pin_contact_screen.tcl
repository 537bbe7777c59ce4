set repository [file dirname [file dirname [file normalize [info script]]]]
set script_name [file rootname [file tail [info script]]]
source $repository/scripts/script_setup.tcl

set flow_out [environment FLOW_OUT build/flow]
set database [environment PIN_CONTACT_DB $flow_out/5_3_route.odb]
set report_path [environment PIN_CONTACT_REPORT $flow_out/reports/pin_contacts.txt]
if {![file readable $database]} {
  fail "input: $database is missing"
}
source $repository/flow/pin_contacts.tcl
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "input: $database holds no design"
}
if {![llength [$block getAccessPoints]]} {
  fail "input: $database holds no access points"
}

lassign [gcell_lines $block] lines_x lines_y
set table [access_point_table $block]
set pitch [track_pitch $block M1]

# every routed signal net
set contacts {}
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  incr nets
  foreach contact [stranded_pin_contacts $net $table $pitch $lines_x $lines_y] {
    lappend contacts [list [$net getName] {*}$contact]
  }
}

# one line a contact, then counts
file mkdir [file dirname $report_path]
set channel [open $report_path w]
puts $channel "database $database"
puts $channel "routed signal nets $nets"
puts $channel ""
puts $channel [format "%-44s %-64s %-3s %-4s %9s %9s %8s %s" net pin layer kind x_um y_um gap_um iterations]
set by_pin [dict create]
set by_kind [dict create]
set by_gap [dict create]
set by_iteration [dict create]
set stranded_nets [dict create]
foreach contact $contacts {
  lassign $contact net_name owner layer x y kind gap iterations
  if {[catch {$owner getInst}]} {
    set pin PIN/[$owner getName]
    set pin_name port
  } else {
    set pin_name [[$owner getMTerm] getName]
    set pin [[$owner getInst] getName]/$pin_name
  }
  puts $channel [format "%-44s %-64s %-3s %-4s %9.3f %9.3f %8.3f %s" $net_name $pin $layer $kind \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$gap / 1000.0}] [join $iterations ,]]
  dict incr by_pin $pin_name
  dict incr by_kind "$kind on $layer"
  dict incr by_gap [expr {$gap <= 5 ? "up to 5 nm" : $gap <= 20 ? "6 to 20 nm" : $gap <= 100 ? "21 to 100 nm" : "over 100 nm"}]
  dict incr by_iteration [expr {[llength $iterations] ? "cut off in iteration [join $iterations ,]" : "in no window of iterations 0 to 2"}]
  dict set stranded_nets $net_name 1
}
puts $channel ""
puts $channel "contacts in a gcell without an access point of their pin: [llength $contacts], on [dict size $stranded_nets] nets"
foreach {title counts} [list "by pin" $by_pin "by contact" $by_kind "by gap from the nearest access point to the gcell" $by_gap "by window" $by_iteration] {
  puts $channel "$title:"
  foreach key [lsort [dict keys $counts]] {
    puts $channel [format "  %-40s %6d" $key [dict get $counts $key]]
  }
}
close $channel
puts "pin_contact_screen: [llength $contacts] contacts on [dict size $stranded_nets] of $nets nets, see $report_path"
