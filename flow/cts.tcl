source flow/common.tcl
load_checkpoint 4_scan

set block [ord::get_db_block]
set db [ord::get_db]
set reports $flow_out/reports

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# groups of at most limit points {x y object}, by halving the longer side
proc split_points {points limit} {
  set count [llength $points]
  if {$count <= $limit} {
    return [list $points]
  }
  set x_values [lsort -integer [lmap point $points {lindex $point 0}]]
  set y_values [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis 1
  if {[lindex $x_values end] - [lindex $x_values 0] >= [lindex $y_values end] - [lindex $y_values 0]} {
    set axis 0
  }
  set sorted [lsort -integer -index $axis $points]
  set groups [expr {($count + $limit - 1) / $limit}]
  set cut [expr {$count * ($groups / 2) / $groups}]
  return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [split_points [lrange $sorted $cut end] $limit]]
}

proc group_center {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# a clock buffer at x, y driving the pins of points; answers its input as a point
proc drive_points {name master_name x y points} {
  set buffer [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach point $points {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $x $y [$buffer findITerm A]]
}

# one buffer level over the points, a buffer for each group at its centre
proc buffer_level {prefix master_name points limit} {
  set level {}
  set index 0
  foreach group [split_points $points $limit] {
    lappend level [drive_points ${prefix}_$index $master_name {*}[group_center $group] $group]
    incr index
  }
  return $level
}

# clock gates split by place
# A gate drives its registers with no buffer below it, so that gated and free registers sit the
# same number of stages from the root. Gates with more registers than a leaf cluster are cloned,
# one clone for each group of nearby registers.
set gate_master [$db findMaster $clock_gate_cell]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  $gate swapMaster $gate_master
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks [list {*}[center $iterm] $iterm]
    }
  }
  set groups [split_points $sinks $clock_leaf_size]
  lassign [group_center [lindex $groups 0]] x y
  $gate setLocation $x $y
  for {set index 1} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    set clone [odb::dbInst_create $block $gate_master [$gate getName]_clone$index]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$output getName]_clone$index]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $net
    }
    lassign [group_center $group] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr clones
  }
}
utl::info FLW 606 "[llength $gates] clock gates with $clones clones, at most $clock_leaf_size registers a gate"

# core clock leaves
# Every register and sram is one leaf driver below the taps: a clock gate, a buffer over up to
# a cluster of free registers, or a buffer of its own at each sram, whose clock pin is as heavy
# as a whole cluster.
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set leaves {}
set free_registers {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  set point [list {*}[center $iterm] $iterm]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend leaves $point
  } elseif {[[$inst getMaster] isBlock]} {
    lappend leaves [drive_points clk_macro_[llength $leaves] $clock_leaf_cell {*}[center $iterm] [list $point]]
  } else {
    lappend free_registers $point
  }
}
set leaves [concat $leaves [buffer_level clk_leaf $clock_leaf_cell $free_registers $clock_leaf_size]]

# quadrant trees
# Two buffer levels below each tap, with a fanout that gives every quadrant the same depth.
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set quadrants {}
foreach leaf $leaves {
  lassign $leaf x y
  dict lappend quadrants [expr {($x >= $middle_x) + 2 * ($y >= $middle_y)}] $leaf
}
set taps {}
dict for {quadrant points} $quadrants {
  set fanout [expr {max(2, int(ceil(pow([llength $points], 1.0 / 3))))}]
  set twigs [buffer_level clk_twig_$quadrant $clock_tree_cell $points $fanout]
  set branches [buffer_level clk_branch_$quadrant $clock_tree_cell $twigs $fanout]
  set tap_x [expr {$quadrant % 2 ? ($middle_x + [$core xMax]) / 2 : ([$core xMin] + $middle_x) / 2}]
  set tap_y [expr {$quadrant / 2 ? ($middle_y + [$core yMax]) / 2 : ([$core yMin] + $middle_y) / 2}]
  lappend taps [drive_points clk_tap_$quadrant $clock_trunk_cell $tap_x $tap_y $branches]
  utl::info FLW 607 [format "quadrant %d: %d leaves, fanout %d, %d twigs, %d branches" \
    $quadrant [llength $points] $fanout [llength $twigs] [llength $branches]]
}

# trunk from the port to the taps
# Repeaters lie on the straight line from the port to the middle of the core, one at the port
# and one every trunk step, and the last one drives the four taps. The one at the port keeps
# the load on the outside driver small.
set centre_x $middle_x
set centre_y $middle_y
set head [drive_points clk_trunk_centre $clock_trunk_cell $centre_x $centre_y $taps]
lassign [center [lindex [$port getBPins] 0]] port_x port_y
set length [expr {abs($centre_x - $port_x) + abs($centre_y - $port_y)}]
set repeaters [expr {int($length / [ord::microns_to_dbu $trunk_step_um])}]
for {set index $repeaters} {$index >= 0} {incr index -1} {
  set fraction [expr {double($index) / ($repeaters + 1)}]
  set x [expr {int($port_x + $fraction * ($centre_x - $port_x))}]
  set y [expr {int($port_y + $fraction * ($centre_y - $port_y))}]
  set head [drive_points clk_trunk_$index $clock_trunk_cell $x $y [list $head]]
}
[lindex $head 2] connect $port_net
utl::info FLW 608 [format "trunk of %d repeaters over %.0f um to the taps" $repeaters [ord::dbu_to_microns $length]]

global_connect
detailed_placement

# apb clock tree
# The apb registers sit in the southwest corner, and the stock builder serves them.
clock_tree_synthesis \
  -root_buf $clock_tree_cell \
  -buf_list $clock_tree_cell \
  -sink_clustering_enable \
  -sink_clustering_size $clock_leaf_size \
  -sink_clustering_max_diameter 30 \
  -clk_nets apb_clk
detailed_placement

# timing with the built tree
# Port budgets count from the registers' mean clock arrival, which the constraints take from
# the tree once it is marked built.
set ::clock_tree_built 1
prepare_design
estimate_parasitics -placement
slack_summary 601 "after the tree"
report_clock_skew -setup > $reports/cts_skew.rpt

# clock pin slew
# Sign-off allows 60 ps at the clock pins at the typical corner. On the first routed database
# the worst pin read 80.8 ps there, 113 ps at SS with the extracted wires and 110 ps with the
# estimate here, so gates and leaf buffers with a clock pin over 80 ps at SS take the next
# size up.
set clock_slew_limit 80
set larger_size {ICGx3_ASAP7_75t_SL ICGx5_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set resized 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $larger_size $master_name]} {
    continue
  }
  set output GCLK
  if {![string match ICG* $master_name]} {
    if {![string match clk_* [$inst getName]]} {
      continue
    }
    set output Y
  }
  set slew 0.0
  set net [get_nets -of_objects [get_pins [$inst getName]/$output]]
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  if {$slew > $clock_slew_limit} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $larger_size $master_name]]
    incr resized
  }
}
utl::info FLW 609 "$resized clock drivers sized up for a clock pin over $clock_slew_limit ps"

# slew
# repair_design leaves the inverted APB reset of the start hold register (one INVx1 for 128
# loads, 1 ns of slew) as it is, so drivers of pins over their slew limit are sized up.
estimate_parasitics -placement
repair_design
set slew_report $reports/cts_slew.rpt
report_check_types -max_slew -violators > $slew_report
set channel [open $slew_report r]
set drivers {}
foreach line [split [read $channel] \n] {
  if {![regexp {^(\S+)\s.*VIOLATED} $line -> pin_name]} {
    continue
  }
  set net [get_nets -of_objects [get_pins $pin_name]]
  foreach driver_pin [get_pins -of_objects $net -filter "direction==output"] {
    set driver [sta::sta_to_db_inst [get_cells -of_objects $driver_pin]]
    dict set drivers [$driver getName] $driver
  }
}
close $channel
dict for {name driver} $drivers {
  set master_name [[$driver getMaster] getName]
  if {![regexp {^(INV|BUF)x[0-9p]+(f?_ASAP7_75t_[A-Z]+)$} $master_name -> kind suffix]} {
    utl::warn FLW 611 "$name ($master_name) drives a net over its slew limit and has no larger size here"
    continue
  }
  $driver swapMaster [[ord::get_db] findMaster ${kind}x8[string map {f {}} $suffix]]
  utl::info FLW 612 "$name sized from $master_name to [[$driver getMaster] getName]"
}

estimate_parasitics -placement
slack_summary 601 "after sizing and port buffers"

# setup at the slow corner, then hold with margin, mostly at the fast corner
repair_timing -setup -setup_margin $setup_slack_margin -repair_tns 100
repair_hold 30 605

# port buffers
# An input that switches must meet a buffer or a register first. After hold repair most
# inputs meet a delay cell, and the few left on their logic (the two ready inputs,
# rdret_valid and the resets) each get a buffer beside the pin. Global route repairs them.
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [$net getITerms]
  set logic 0
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] && ![regexp {^(BUF|HB)} [$master getName]]} {
      incr logic
    }
  }
  if {!$logic} {
    continue
  }
  set name [$port getName]
  set tag [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$tag]
  set buffered [odb::dbNet_create $block ${tag}_buffered]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  utl::info FLW 610 "$name: buffer for [llength $loads] loads"
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
slack_summary 601 "after repair"

# reports
report_checks -scenes ss -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/cts_paths.rpt
report_checks -scenes ff -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.rpt

write_checkpoint 5_1_cts
