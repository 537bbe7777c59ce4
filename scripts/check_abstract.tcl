set repository [file dirname [file dirname [file normalize [info script]]]]
set script_name [file rootname [file tail [info script]]]
source $repository/scripts/script_setup.tcl

# agreement asked of every port's slack, in ps
set tolerance 5.0

set corner [environment ABSTRACT_CORNER SS]
set handoff [environment HANDOFF build/handoff]
set work [environment ABSTRACT_WORK build/handoff_work]
set late_liberty [environment ABSTRACT_LIB $handoff/lib/iseo_dss_$corner.lib]
set early_liberty [environment ABSTRACT_MIN_LIB $handoff/lib/iseo_dss_${corner}_min.lib]
set netlist [environment ABSTRACT_NETLIST $handoff/iseo_dss.v]
set spef [environment ABSTRACT_SPEF $handoff/spef/iseo_dss_$corner.spef]
set arrival [environment ABSTRACT_ARRIVAL $work/arrival_func_$corner.txt]
set report_path [environment ABSTRACT_REPORT $work/check_abstract_$corner.txt]
foreach path [list $late_liberty $early_liberty $netlist $spef $arrival] {
  if {![file readable $path]} {
    fail "input: $path is missing"
  }
}

# block ports from the netlist
set ports {}
set inside 0
set channel [open $netlist r]
while {[gets $channel line] >= 0} {
  if {!$inside} {
    set inside [regexp {^\s*module\s+iseo_dss\M} $line]
  } elseif {[regexp {^\s*endmodule} $line]} {
    break
  } elseif {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $line -> direction range name]} {
    lappend ports [list $direction [string trim $range] $name]
  }
}
close $channel
if {![llength $ports]} {
  fail "input: $netlist declares no ports of iseo_dss"
}

# wrapper top, the block as the top instantiates it
file mkdir $work
set wrapper $work/check_abstract_top.v
set lines [list "module iseo_dss_wrapper ([join [lmap port $ports {lindex $port 2}] {, }]);"]
foreach port $ports {
  lassign $port direction range name
  lappend lines [string map {"  " " "} "  $direction $range $name;"]
}
lappend lines "  iseo_dss block ([join [lmap port $ports {string cat . [lindex $port 2] ( [lindex $port 2] )}] {, }]);" endmodule
set channel [open $wrapper w]
puts $channel [join $lines "\n"]
close $channel

# The wrapper's own nets join each port to the block's pin. Read ahead of the block's
# extraction, they let the block's port nets join the driver at the wrapper's port.
set bits {}
foreach port $ports {
  lassign $port direction range name
  set kind [dict get {input I output O inout B} $direction]
  if {$range eq ""} {
    lappend bits [list $name $kind]
  } else {
    regexp {\[(\d+):(\d+)\]} $range -> first last
    for {set i [expr {min($first, $last)}]} {$i <= max($first, $last)} {incr i} {
      lappend bits [list "$name\[$i\]" $kind]
    }
  }
}
set lines {{*SPEF "ieee 1481-1999"} {*DESIGN "iseo_dss_wrapper"} {*DATE ""} {*VENDOR ""} {*PROGRAM ""}
  {*VERSION ""} {*DESIGN_FLOW "PIN_CAP NONE"} {*DIVIDER /} {*DELIMITER :} {*BUS_DELIMITER []}
  {*T_UNIT 1 PS} {*C_UNIT 1 FF} {*R_UNIT 1 KOHM} {*L_UNIT 1 HENRY} {} *PORTS}
foreach bit $bits {
  lappend lines [join $bit]
}
foreach bit $bits {
  lassign $bit name kind
  lappend lines {} "*D_NET $name 0" *CONN "*P $name $kind" "*I block:$name $kind" *RES "1 $name block:$name 0.000001" *END
}
set channel [open [file rootname $wrapper].spef w]
puts $channel [join $lines "\n"]
close $channel

# each view in a session of its own, at this corner alone
set tables {}
foreach view {abstract netlist} {
  set table $work/check_abstract_${corner}_$view.txt
  set log $work/check_abstract_${corner}_$view.log
  file delete $table
  array set ::env [list ABSTRACT_VIEW $view ABSTRACT_CORNER $corner ABSTRACT_WRAPPER $wrapper \
    ABSTRACT_LIB $late_liberty ABSTRACT_MIN_LIB $early_liberty ABSTRACT_NETLIST $netlist \
    ABSTRACT_SPEF $spef ABSTRACT_ARRIVAL $arrival ABSTRACT_SLACK $table]
  set start [clock seconds]
  if {[catch {exec sta -no_init -no_splash -exit -threads [environment THREADS 1] \
                $repository/scripts/port_slack.tcl > $log 2>@1}] || ![file readable $table]} {
    set channel [open $log r]
    set tail [lrange [split [string trim [read $channel]] "\n"] end-5 end]
    close $channel
    fail "$view timing at $corner stopped, see $log: [join $tail { | }]"
  }
  puts "$corner: $view timed in [expr {[clock seconds] - $start}] s"
  set slacks {}
  set channel [open $table r]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {[llength $line] != 4 || [lindex $line 2] ni {setup hold} || [lindex $line 1] ni {rise fall}} {
      fail "$table: unparsed line '$line'"
    }
    lassign $line port edge check slack
    if {$slack ne "untimed" && ![string is double -strict $slack]} {
      fail "$table: unparsed line '$line'"
    }
    dict set slacks [list $port $edge $check] $slack
  }
  close $channel
  dict set tables $view $slacks
}

# port slacks, abstract against netlist
set abstract [dict get $tables abstract]
set flat [dict get $tables netlist]
set lines [list "corner $corner" "late liberty $late_liberty" "early liberty $early_liberty" "netlist $netlist" \
  "parasitics $spef" "tolerance_ps $tolerance"]
set failures {}
set worst {}
set timed {setup 0 hold 0}
foreach key [lsort -unique [concat [dict keys $abstract] [dict keys $flat]]] {
  lassign $key port edge check
  if {![dict exists $abstract $key] || ![dict exists $flat $key]} {
    lappend failures [list Inf "$port: $check ($edge) is in one view's table only"]
    continue
  }
  set value [dict get $abstract $key]
  set reference [dict get $flat $key]
  if {$value eq "untimed" && $reference eq "untimed"} {
    continue
  }
  if {$value eq "untimed" || $reference eq "untimed"} {
    lappend failures [list Inf "$port: $check ($edge) timed with the [expr {$value eq "untimed" ? "netlist" : "abstract"}] only"]
    continue
  }
  dict incr timed $check
  set difference [expr {$value - $reference}]
  lappend lines [format "%s %s %s abstract_ps %.2f netlist_ps %.2f difference_ps %.2f" \
    $port $edge $check $value $reference $difference]
  if {![dict exists $worst $check] || abs($difference) > abs([lindex [dict get $worst $check] 0])} {
    dict set worst $check [list $difference $port $edge]
  }
  if {abs($difference) > $tolerance} {
    lappend failures [list [expr {abs($difference)}] [format "%s: %s slack (%s) %.2f ps with the abstract, %.2f ps with the netlist" \
      $port $check $edge $value $reference]]
  }
}

set summary {}
foreach check {setup hold} {
  if {[dict exists $worst $check]} {
    lassign [dict get $worst $check] difference port edge
    lappend summary [format "%s %s worst difference %.2f ps at %s (%s), %d port edges timed" \
      $corner $check $difference $port $edge [dict get $timed $check]]
  } else {
    lappend failures [list Inf "no port has a $check check in both views"]
  }
}
set channel [open $report_path w]
puts $channel [join [concat $lines $summary] "\n"]
close $channel
puts [join $summary "\n"]
if {[llength $failures]} {
  foreach failure [lrange [lsort -real -decreasing -index 0 $failures] 0 19] {
    puts "FAIL [lindex $failure 1]"
  }
  puts "check_abstract: [llength $failures] port edges off by more than $tolerance ps or timed in one view only at $corner"
  exit 1
}
puts "check_abstract: pass"
exit 0
