set ::clock_tree_built 1
source flow/common.tcl
set start_db [environment ECO_START_DB build/flow/6_final.odb]
set start_chains [environment ECO_START_CHAINS [file dirname $start_db]/reports/scan_chains.txt]
set base_netlist [environment ECO_BASE_NETLIST build/flow/1_synth.v]
set new_netlist [environment ECO_NETLIST build/eco1/flow/1_synth.v]
foreach path [list $start_db $start_chains $base_netlist $new_netlist] {
  if {![file readable $path]} {
    utl::error FLW 1100 "eco1: $path is missing"
  }
}
read_db $start_db
prepare_design

set block [ord::get_db_block]
set db [ord::get_db]
set reports $flow_out/reports
set eco_route_script [file join $flow_dir eco.tcl]

# start state
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set start_cells [cell_state]
set start_pins [net_pins]
global_route -start_incremental

# netlist difference
# The release's net names go to the comparison, which reads a named net of the release in
# place of rebuilding its cone only where this database still has it.
set channel [open $flow_out/eco1_start_nets.txt w]
foreach net [$block getNets] {
  puts $channel [$net getName]
}
close $channel
set python [environment PYTHON_EXE python3]
exec $python [file join $flow_dir eco1_diff.py] $base_netlist $new_netlist $flow_out/eco1_patch.txt \
  $reports/eco1_diff.txt $flow_out/eco1_start_nets.txt >@ stdout 2>@ stderr

# names
# Registers keep the netlist's names; other new cells and nets take an eco1 prefix on the last
# part of the name, since Yosys numbers (_123_) restart with every synthesis.
proc database_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc new_name {name} {
  set scope [join [lrange [split $name .] 0 end-1] .]
  set leaf [lindex [split $name .] end]
  database_name [expr {$scope eq "" ? "eco1_$leaf" : "$scope.eco1_$leaf"}]
}

# registers of the release by their netlist name without Yosys's type suffix
set register_of {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set name [string map {\\[ [ \\] ]} [$inst getName]]
    dict set register_of [regsub {\$_\w+_$} $name {}] $inst
  }
}

proc patch_net {reference} {
  set kind [lindex $reference 0]
  switch $kind {
    new {
      set name [new_name [lindex $reference 1]]
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
      }
      return $net
    }
    output {
      lassign $reference kind register pin
      if {![dict exists $::register_of $register]} {
        utl::error FLW 1101 "eco1: no register $register in the database"
      }
      set net [[[dict get $::register_of $register] findITerm $pin] getNet]
    }
    net {
      set net [$::block findNet [database_name [lindex $reference 1]]]
    }
    port {
      set bterm [$::block findBTerm [lindex $reference 1]]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
    default {
      utl::error FLW 1102 "eco1: reference $reference is not understood"
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 1103 "eco1: the database has no net for $reference"
  }
  return [tap $net]
}

# A start net that the new logic reads feeds it through a buffer of its own, placed at the net's
# driver, so that the start net gains one input pin and no wire. Read directly, join_load and
# advance took the new loads and the release's paths through them lost 28 ps (trial 3).
set taps {}
proc tap {net} {
  if {[dict exists $::taps $net]} {
    return [lindex [dict get $::taps $net] 0]
  }
  set scope [join [lrange [split [$net getName] .] 0 end-1] .]
  set leaf [lindex [split [$net getName] .] end]
  set name [expr {$scope eq "" ? "eco1_tap_$leaf" : "$scope.eco1_tap_$leaf"}]
  set buffer [odb::dbInst_create $::block [$::db findMaster $::tap_master] ${name}_buffer]
  set output [odb::dbNet_create $::block $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    utl::error FLW 1121 "eco1: [$net getName] has no driver to tap"
  }
  dict set ::taps $net [list $output $buffer [pin_centre $driver]]
  dict set ::new_cells [$buffer getName] $buffer
  return $output
}

proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# logic
# New registers are scan flops of the drive and threshold voltage that synthesis chose, as the
# scan swap makes them. New gates are SLVT, since the new accumulator starts from the release's
# length adder late in the cycle (the LVT netlist missed setup by 39 ps in trial 1).
set tap_master BUFx2_ASAP7_75t_SL
set new_cells {}
set new_registers {}
set rewired {}
set channel [open $flow_out/eco1_patch.txt r]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  set command [lindex $line 0]
  switch $command {
    register {
      lassign $line command name master_name
      if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
        utl::error FLW 1104 "eco1: $name is a $master_name, which has no scan twin"
      }
      set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
      set inst [odb::dbInst_create $block $master [database_name $name]]
      dict set register_of [regsub {\$_\w+_$} $name {}] $inst
      dict set new_cells [$inst getName] $inst
      lappend new_registers $inst
      set cell_of($name) $inst
    }
    cell {
      lassign $line command name master_name
      set master [$db findMaster [regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_SL}]]
      if {$master eq "NULL"} {
        utl::error FLW 1105 "eco1: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master [new_name $name]]
      dict set new_cells [$inst getName] $inst
      set cell_of($name) $inst
    }
    pin {
      set inst $cell_of([lindex $line 1])
      [$inst findITerm [lindex $line 2]] connect [patch_net [lrange $line 3 end]]
    }
    rewire {
      lassign $line command register pin
      set inst [dict get $register_of $register]
      set iterm [$inst findITerm $pin]
      set old_net [$iterm getNet]
      $iterm disconnect
      $iterm connect [patch_net [lrange $line 3 end]]
      lappend rewired $old_net
    }
  }
}
close $channel

# cells left without loads
# The rewired inputs' old cones lose their loads; every cell whose outputs reach nothing is
# removed, and its inputs are looked at in turn.
set removed {}
set candidates $rewired
while {[llength $candidates]} {
  set net [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  if {[llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} {
    continue
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    continue
  }
  set dead 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set dead 0
    }
  }
  if {!$dead} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && ![$input isSpecial] && [$iterm isInputSignal]} {
      lappend candidates $input
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
set channel [open $reports/eco1_removed.txt w]
puts $channel [join $removed \n]
close $channel
utl::info FLW 1106 "eco1: [dict size $new_cells] cells added ([llength $new_registers] registers), [llength $rewired] inputs rewired, [llength $removed] cells without loads removed"

# first placement
# Each new cell starts at the mean of the pins that it connects, among them other new cells'
# estimates. Scan, clock and repair work from there, and the legalizer then takes the nearest
# free sites.
set anchors {}
dict for {name inst} $new_cells {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      if {![dict exists $new_cells [[$other getInst] getName]]} {
        lappend points [pin_centre $other]
      }
    }
  }
  dict set anchors $name $points
}
set estimate {}
dict for {name points} $anchors {
  if {[llength $points]} {
    dict set estimate $name [list [tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] \
      [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] [llength $points]]
  }
}
set fixed {}
dict for {net tap} $taps {
  lassign $tap output buffer point
  dict set fixed [$buffer getName] $point
}
set located $fixed
for {set pass 0} {$pass < 20} {incr pass} {
  set next $fixed
  dict for {name inst} $new_cells {
    if {[dict exists $fixed $name]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    if {[dict exists $estimate $name]} {
      lassign [dict get $estimate $name] sum_x sum_y count
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name ne $name && [dict exists $located $other_name]} {
          lassign [dict get $located $other_name] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
    }
    if {$count} {
      dict set next $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  set located $next
}
dict for {name inst} $new_cells {
  if {![dict exists $located $name]} {
    utl::error FLW 1107 "eco1: $name connects to nothing placed"
  }
  lassign [dict get $located $name] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# scan
# Each new register joins the chain of the nearest flop that does not sample its own scan input,
# ahead of that flop, and takes that flop's scan-enable net. A flop whose D and SI share a net is
# the second stage of a synchronizer, which stays behind its first.
set chain_of {}
set chain_order {}
set channel [open $start_chains r]
while {[gets $channel line] >= 0} {
  # names keep their backslashes, which list commands would drop
  if {[regexp {^chain (\S+) (\S+) (\S+) } $line -> in_port out_port clock]} {
    set chain [list $in_port $out_port $clock]
    lappend chain_order $chain
    set members($chain) {}
  } elseif {[regexp {^[0-9]+ (\S+)$} $line -> name]} {
    lappend members($chain) $name
    dict set chain_of $name $chain
  } else {
    utl::error FLW 1119 "eco1: $start_chains: line not understood: $line"
  }
}
close $channel

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set chain_changes {}
foreach register $new_registers {
  lassign [centre $register] x y
  set best ""
  set best_distance 0
  foreach name [dict keys $chain_of] {
    set inst [$block findInst $name]
    if {[lindex [dict get $chain_of $name] 2] ne "core_clk"} {
      continue
    }
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm D] getNet]} {
      continue
    }
    lassign [centre $inst] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  set follower [$block findInst $best]
  set scan_in [$follower findITerm SI]
  set link [$scan_in getNet]
  $scan_in disconnect
  [$register findITerm SI] connect $link
  $scan_in connect [[$register findITerm QN] getNet]
  [$register findITerm SE] connect [[$follower findITerm SE] getNet]
  set chain [dict get $chain_of $best]
  set position [lsearch -exact $members($chain) $best]
  set members($chain) [linsert $members($chain) $position [$register getName]]
  dict set chain_of [$register getName] $chain
  lappend chain_changes "[$register getName] ahead of $best in [lindex $chain 0]"
}
set channel [open $reports/scan_chains.txt w]
foreach chain $chain_order {
  puts $channel "chain [join $chain { }] [llength $members($chain)] inverting"
  set position 0
  foreach name $members($chain) {
    puts $channel "$position $name"
    incr position
  }
}
close $channel
set channel [open $reports/eco1_chains.txt w]
puts $channel [join $chain_changes \n]
close $channel
utl::info FLW 1109 "eco1: [llength $chain_changes] registers stitched into their nearest chains"

# clock
# New registers run on core_clk without a gate, so they go on leaves whose path from the port
# passes no clock gate. A leaf takes at most as many sinks as the fullest such leaf of the
# release, and each register takes the nearest leaf with room.
proc clock_source {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      return [$inst getName]
    }
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net $input
  }
}

set leaf_load {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaf_load $net] || [clock_source $net] ne "core_clk"} {
    continue
  }
  # every sink counts, clock gates and memories too
  dict set leaf_load $net [expr {[llength [$net getITerms]] - 1}]
}
set leaf_capacity [tcl::mathfunc::max {*}[dict values $leaf_load]]
set leaf_centre {}
dict for {net load} $leaf_load {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaf_centre $net [centre [$iterm getInst]]
    }
  }
}
set clock_changes {}
foreach register $new_registers {
  lassign [centre $register] x y
  set best ""
  set best_distance 0
  dict for {net load} $leaf_load {
    if {$load >= $leaf_capacity} {
      continue
    }
    lassign [dict get $leaf_centre $net] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$register findITerm CLK] connect $best
  dict incr leaf_load $best
  dict lappend clock_changes [$best getName] [$register getName]
}
dict for {net names} $clock_changes {
  utl::info FLW 1110 "eco1: $net takes [llength $names] new registers, [dict get $leaf_load [$block findNet $net]] sinks in all (at most $leaf_capacity)"
}
global_connect

# repair of the new logic
# Start cells and the nets that the patch left as they were are held, so that repair acts only on
# paths through new or rewired pins: setup by sizing and threshold voltage of new cells, hold by
# delay cells on new nets. A start flop whose scan input now comes from a new register is freed
# for hold repair alone, which inserts a cell ahead of its pin and leaves the flop as it is.
# Release 1.0 ends inside the hold margin elsewhere, which this stage leaves as signed off.
set touched_pins {}
dict for {name pins} [net_pins] {
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
    dict set touched_pins $name 1
  }
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched_pins [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
# Placement estimates read the new adder's path about 17 ps better, and its scan links' hold
# 1 ps better, than the extraction of the routed trial did, so the new logic takes wider
# margins than the release's 2 ps of setup and 8 ps of hold.
estimate_parasitics -placement
set eco_setup_margin 25
set eco_hold_margin 12
repair_timing -setup -setup_margin $eco_setup_margin -skip_gate_cloning -skip_buffering -skip_buffer_removal \
  -skip_pin_swap
foreach register $new_registers {
  set follower [[lindex [lmap iterm [[[$register findITerm QN] getNet] getITerms] {
    expr {[[$iterm getMTerm] getName] eq "SI" ? $iterm : [continue]}
  }] 0] getInst]
  $follower setDoNotTouch 0
}
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap
set_dont_use $dont_use_cells
foreach object $held {
  $object setDoNotTouch 0
}
slack_summary 1111 "eco1, repaired, placement estimate"
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    dict set new_cells [$inst getName] $inst
  }
}

# legalization
# Fill is taken out only inside the box of the new cells, and put back wherever no new cell
# landed. Start cells stay locked, so that only new cells move.
set margin [expr {20 * [$block getDbUnitsPerMicron]}]
set x_values {}
set y_values {}
dict for {name inst} $new_cells {
  lassign [$inst getLocation] x y
  lappend x_values $x
  lappend y_values $y
}
set window [list [expr {int([tcl::mathfunc::min {*}$x_values]) - $margin}] [expr {int([tcl::mathfunc::min {*}$y_values]) - $margin}] \
  [expr {int([tcl::mathfunc::max {*}$x_values]) + $margin}] [expr {int([tcl::mathfunc::max {*}$y_values]) + $margin}]]
lassign $window window_x0 window_y0 window_x1 window_y1
set fill_taken {}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[string match FILLER* [$master getName]] && [$box xMax] > $window_x0 && [$box xMin] < $window_x1
      && [$box yMax] > $window_y0 && [$box yMin] < $window_y1} {
    lappend fill_taken [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
    continue
  }
  if {[$inst getPlacementStatus] in {PLACED}} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set new_boxes {}
dict for {name inst} $new_cells {
  set box [$inst getBBox]
  lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fill_back 0
foreach fill $fill_taken {
  lassign $fill name master_name x y orient
  set master [$db findMaster $master_name]
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  set free 1
  foreach box $new_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} {
      set free 0
      break
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr fill_back
  }
}
utl::info FLW 1108 "eco1: new cells legalized; [expr {[llength $fill_taken] - $fill_back}] fill cells removed under them"

check_placement -verbose
global_connect
write_db $flow_out/eco1_placed.odb

# nets to route
# A net is routed again if it is new, gained or lost a pin, or meets a new cell. Every other net
# keeps its wires, apart from those that the pin-contact screen finds (see flow/eco.tcl).
set touched {}
dict for {name pins} [net_pins] {
  set net [$block findNet $name]
  set changed [expr {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins}]
  foreach iterm [$net getITerms] {
    if {[dict exists $new_cells [[$iterm getInst] getName]]} {
      set changed 1
      break
    }
  }
  if {$changed} {
    lappend touched $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set routed_again [dict create]
foreach net $touched {
  dict set routed_again $net 1
}
source [file join $flow_dir pin_contacts.tcl]
lassign [gcell_lines $block] lines_x lines_y
set access_points [access_point_table $block]
set track_pitch [track_pitch $block M1]
set stranded {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $routed_again $net]} {
    continue
  }
  if {[llength [stranded_pin_contacts $net $access_points $track_pitch $lines_x $lines_y]]} {
    odb::dbWire_destroy [$net getWire]
    lappend stranded $net
  }
}
utl::info FLW 1113 "eco1: [llength $touched] nets to route, [llength $stranded] untouched nets meet a pin away from its access points and are routed again too"
set touched [concat $touched $stranded]
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco1_congestion.rpt

# detailed route
# The routing session of flow/eco.tcl routes the database and writes 5_4_eco.odb into this
# stage's folder. A DRT-1231 stop on a pin of a net that kept its wires gives that net to the
# router too, as in the release's own ECO stage.
set route_db $flow_out/eco1_unrouted.odb
set eco_route_attempts 6
for {set attempt 1} {1} {incr attempt} {
  write_db $route_db
  set route_log $reports/eco1_route_$attempt.log
  if {![catch {exec env ECO_ROUTE_DB=$route_db \
      openroad -exit -no_init -threads [ord::thread_count] $eco_route_script > $route_log 2>@1}]} {
    break
  }
  set channel [open $route_log r]
  set log [read $channel]
  close $channel
  if {$attempt < $eco_route_attempts
      && [regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $log -> cell pin]
      && [$block findInst $cell] ne "NULL"} {
    set net [[[$block findInst $cell] findITerm $pin] getNet]
    if {[lsearch $touched $net] < 0 && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend touched $net
      utl::warn FLW 1114 "eco1: $cell/$pin has no access point: [$net getName] is routed again too"
      continue
    }
  }
  set message "no error line"
  regexp {\[ERROR [^\n]*} $log message
  utl::error FLW 1115 "eco1: detailed route failed ($message), see $route_log"
}
file delete -force $route_db
utl::info FLW 1116 "eco1: [llength $touched] nets routed, 0 drc markers"

# timing on the new wires
exec env ECO_EXTRACT_DB=$flow_out/5_4_eco.odb ECO_EXTRACT_SPEF=$flow_out/5_4_eco.spef \
  openroad -exit -no_init -threads [ord::thread_count] $eco_route_script > $flow_out/5_4_eco_rcx.log 2>@1
# This session holds the routed netlist, so only the parasitics are read.
foreach corner {ss ff} {
  read_spef -corner $corner $flow_out/5_4_eco.spef
}
slack_summary 1117 "eco1, routed"
report_checks -scenes ss -path_delay max -group_path_count 5 -format end -digits 1 > $reports/eco1_setup.rpt
report_checks -scenes ff -path_delay min -group_path_count 5 -format end -digits 1 > $reports/eco1_hold.rpt
# names with escaped brackets are matched by object, not by pattern, and without backslashes,
# which the database keeps and the timer drops
proc plain_name {name} {
  string map {\\ {}} $name
}
set plain_new_cells {}
dict for {name inst} $new_cells {
  dict set plain_new_cells [plain_name $name] 1
}
set new_pins {}
foreach cell [get_cells *] {
  if {[dict exists $plain_new_cells [plain_name [get_full_name $cell]]]} {
    lappend new_pins {*}[get_pins -of_objects $cell]
  }
}
# endpoints at new registers and at the flops behind them in their chains
set endpoint_cells {}
foreach register $new_registers {
  dict set endpoint_cells [plain_name [$register getName]] 1
  foreach iterm [[[$register findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      dict set endpoint_cells [plain_name [[$iterm getInst] getName]] 1
    }
  }
}
set new_endpoints {}
foreach cell [get_cells *] {
  if {[dict exists $endpoint_cells [plain_name [get_full_name $cell]]]} {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "input" && ![string match */CLK [get_full_name $pin]]} {
        lappend new_endpoints $pin
      }
    }
  }
}
report_checks -scenes ff -path_delay min -to $new_endpoints -group_path_count 5 -format end -digits 1 \
  > $reports/eco1_new_endpoints_hold.rpt
report_checks -scenes ss -path_delay max -through $new_pins -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/eco1_new_setup.rpt
report_checks -scenes ff -path_delay min -through $new_pins -group_path_count 5 -format full_clock_expanded \
  -digits 1 > $reports/eco1_new_hold.rpt
report_check_types -scenes ss -max_slew -max_capacitance -violators > $reports/eco1_design_rules.rpt

# figures of the stage against the start database
set end_cells [cell_state]
set added 0
set resized 0
set moved 0
dict for {name state} $end_cells {
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  set start [dict get $start_cells $name]
  if {[lindex $start 0] ne [lindex $state 0]} {
    incr resized
  }
  if {[lrange $start 1 end] ne [lrange $state 1 end]} {
    incr moved
  }
}
set removed_count 0
dict for {name state} $start_cells {
  if {![dict exists $end_cells $name]} {
    incr removed_count
  }
}
set units [$block getDbUnitsPerMicron]
set boxes {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
utl::info FLW 1120 [format "eco1: new cells lie within x %.1f to %.1f um, y %.1f to %.1f um" \
  [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] / double($units)}] \
  [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] / double($units)}] \
  [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] / double($units)}] \
  [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] / double($units)}]]
utl::info FLW 1118 "eco1: cells added $added, removed $removed_count, resized $resized, moved $moved; nets routed again [llength $touched]"
