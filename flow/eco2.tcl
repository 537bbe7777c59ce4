set ::clock_tree_built 1
source flow/common.tcl
source [file join $flow_dir spares.tcl]
set start_db [environment ECO_START_DB build/eco1/flow/6_final.odb]
set start_chains [environment ECO_START_CHAINS [file dirname $start_db]/reports/scan_chains.txt]
foreach path [list $start_db $start_chains] {
  if {![file readable $path]} {
    utl::error FLW 1200 "eco2: $path is missing"
  }
}
read_db $start_db
prepare_design

set block [ord::get_db_block]
set db [ord::get_db]
set reports $flow_out/reports
set units [$block getDbUnitsPerMicron]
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

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc um {value} {
  expr {$value / double($::units)}
}

proc sum {values} {
  tcl::mathop::+ 0 {*}$values
}

set start_cells [cell_state]
set start_pins [net_pins]
global_route -start_incremental

# logic and free sites
# Fill marks the free sites: each row's run of abutting fill cells is one free run, and a spare
# takes sites only where fill stood.
set logic {}
set fill_by_row {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name]} {
    set box [$inst getBBox]
    dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst [$inst getOrient]]
  } elseif {[$master getType] eq "CORE" && ![string match TAPCELL* $name]} {
    lappend logic [centre $inst]
  }
}
set free_runs {}
dict for {y cells} $fill_by_row {
  set cells [lsort -integer -index 0 $cells]
  dict set fill_by_row $y $cells
  lassign [lindex $cells 0] run_x0 run_x1 inst orient
  foreach cell [lrange $cells 1 end] {
    lassign $cell x0 x1
    if {$x0 == $run_x1} {
      set run_x1 $x1
    } else {
      lappend free_runs [list $y $run_x0 $run_x1 $orient]
      lassign $cell run_x0 run_x1 inst orient
    }
  }
  lappend free_runs [list $y $run_x0 $run_x1 $orient]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
utl::info FLW 1201 [format "eco2: %d standard cells, %d free runs of %.0f um2" [llength $logic] [llength $free_runs] \
  [expr {[sum [lmap run $free_runs {expr {[lindex $run 2] - [lindex $run 1]}}]] * [um $row_height] / $units}]]

# The nearest free sites to a point for a cell of a width: the run is cut at the cell, and the
# fill under it is removed.
proc take_sites {target width} {
  lassign $target tx ty
  set best -1
  set best_distance 0
  set index 0
  foreach run $::free_runs {
    lassign $run y x0 x1
    if {$x1 - $x0 >= $width && ($best < 0 || abs($y - $ty) < $best_distance)} {
      set x [expr {$x0 + round(($tx - $width / 2 - $x0) / double($::site_width)) * $::site_width}]
      set x [expr {max($x0, min($x, $x1 - $width))}]
      set distance [expr {abs($x + $width / 2 - $tx) + abs($y + $::row_height / 2 - $ty)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
        set best_x $x
      }
    }
    incr index
  }
  if {$best < 0} {
    utl::error FLW 1202 "eco2: no free run of [um $width] um"
  }
  lassign [lindex $::free_runs $best] y x0 x1 orient
  set pieces {}
  if {$best_x > $x0} {
    lappend pieces [list $y $x0 $best_x $orient]
  }
  if {$best_x + $width < $x1} {
    lappend pieces [list $y [expr {$best_x + $width}] $x1 $orient]
  }
  set ::free_runs [lreplace $::free_runs $best $best {*}$pieces]
  set kept {}
  foreach cell [dict get $::fill_by_row $y] {
    lassign $cell fx0 fx1 fill
    if {$fx1 > $best_x && $fx0 < $best_x + $width} {
      odb::dbInst_destroy $fill
      incr ::fill_removed
    } else {
      lappend kept $cell
    }
  }
  dict set ::fill_by_row $y $kept
  list $best_x $y $orient
}
set fill_removed 0

proc place_cell {inst target} {
  lassign [take_sites $target [[$inst getMaster] getWidth]] x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# clock leaves
# A leaf is ungated when the walk from it through buffers and inverters reaches a clock port.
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
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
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

# sinks and the box of their pins, as the flow's leaf split measures them
proc leaf_state {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend points [centre $iterm]
    }
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  list [llength $points] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

# half perimeter of a leaf's box with one more pin, and how far that pin lies outside the box
proc leaf_span {state point} {
  lassign $state sinks x0 y0 x1 y1
  lassign $point x y
  set outside [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
  list [expr {$x1 - $x0 + $y1 - $y0 + $outside}] $outside
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves $net]} {
    continue
  }
  set clock [clock_source $net]
  if {$clock in {core_clk apb_clk}} {
    dict set leaves $net [list $clock {*}[leaf_state $net]]
  }
}
set leaf_span_limit [expr {$clock_leaf_span_um * $units}]
set leaf_reserved {}
utl::info FLW 1203 "eco2: [dict size $leaves] ungated leaves, at most $clock_leaf_size sinks and $clock_leaf_span_um um of span each"

# The leaf with room that a flop at a point reaches with the least move, nearest first.
# A flop's own pin lies up to 1 um from where it is aimed, which the span keeps in hand.
proc nearest_leaf {clock point} {
  set best ""
  foreach {net state} $::leaves {
    lassign $state leaf_clock sinks
    if {[dict exists $::leaf_reserved $net]} {
      incr sinks [dict get $::leaf_reserved $net]
    }
    if {$leaf_clock ne $clock || $sinks >= $::clock_leaf_size} {
      continue
    }
    lassign [leaf_span [lrange $state 1 end] $point] span outside
    set move [expr {max(0, $span + $::units - $::leaf_span_limit)}]
    if {$move > $outside} {
      continue
    }
    lassign $state leaf_clock sinks x0 y0 x1 y1
    set distance [expr {$outside + abs(($x0 + $x1) / 2 - [lindex $point 0]) + abs(($y0 + $y1) / 2 - [lindex $point 1])}]
    if {$best eq "" || $move < $best_move || $move == $best_move && $distance < $best_distance} {
      set best $net
      set best_move $move
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    return {}
  }
  list $best $best_move
}

# a point moved by a distance toward a box
proc toward {point box distance} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x1 - $x : 0)}]
  set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y1 - $y : 0)}]
  set outside [expr {abs($dx) + abs($dy)}]
  if {$outside == 0 || $distance <= 0} {
    return $point
  }
  set share [expr {min(1.0, double($distance) / $outside)}]
  list [expr {round($x + $dx * $share)}] [expr {round($y + $dy * $share)}]
}

# chains
# Each spare flop joins the chain of the nearest flop of its clock that does not sample its own
# scan input, ahead of that flop, and takes its scan-enable net. A flop whose D and SI share a
# net is a synchronizer's second stage, which stays behind its first.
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
    utl::error FLW 1204 "eco2: $start_chains: line not understood: $line"
  }
}
close $channel
set chain_flops {}
dict for {name chain} $chain_of {
  set inst [$block findInst $name]
  if {[[$inst findITerm SI] getNet] ne [[$inst findITerm D] getNet]} {
    dict lappend chain_flops [lindex $chain 2] [list $inst {*}[centre $inst]]
  }
}

proc stitch {flop clock} {
  lassign [centre $flop] x y
  set best ""
  foreach entry [dict get $::chain_flops $clock] {
    lassign $entry inst fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set scan_in [$best findITerm SI]
  set link [$scan_in getNet]
  $scan_in disconnect
  [$flop findITerm SI] connect $link
  set output [odb::dbNet_create $::block [$flop getName]_scan]
  [$flop findITerm QN] connect $output
  $scan_in connect $output
  [$flop findITerm SE] connect [[$best findITerm SE] getNet]
  set chain [dict get $::chain_of [$best getName]]
  set position [lsearch -exact $::members($chain) [$best getName]]
  set ::members($chain) [linsert $::members($chain) $position [$flop getName]]
  dict set ::chain_of [$flop getName] $chain
  dict lappend ::chain_flops $clock [list $flop $x $y]
  return [list $best $chain]
}

# islands
# Each island aims at the mean place of the standard cells in its region. Its flops go first,
# each at the side nearest the leaf that takes it, and its other cells around the aim, widest
# first. Where no leaf takes a flop at the aim, the flop stands out toward its leaf.
set spare_masters {}
foreach {kind master_name} $spare_kinds {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 1205 "eco2: no master $master_name"
  }
  dict set spare_masters $kind $master
}
set shift_limit [expr {$spare_shift_um * $units}]
set island_report {}
set flop_report {}
set island_centres {}
set spare_cells {}
set spare_flops {}
foreach island $spare_islands {
  lassign $island name clock x0 y0 x1 y1 set_name
  set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]
  lassign $box bx0 by0 bx1 by1
  set count 0
  set sum_x 0
  set sum_y 0
  foreach point $logic {
    lassign $point x y
    if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
      incr count
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {$count == 0} {
    utl::error FLW 1206 "eco2: island $name has no standard cells in its region"
  }
  set aim [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set room 0
  foreach run $free_runs {
    lassign $run y x0 x1
    if {abs($y + $row_height / 2 - [lindex $aim 1]) <= 10 * $units} {
      set room [expr {$room + max(0, min($x1, [lindex $aim 0] + 10 * $units) - max($x0, [lindex $aim 0] - 10 * $units))}]
    }
  }
  set flop_leaves {}
  for {set index 0} {$index < [dict get $spare_sets $set_name flop]} {incr index} {
    set leaf [nearest_leaf $clock $aim]
    if {$leaf eq {}} {
      utl::error FLW 1207 "eco2: island $name has no ungated $clock leaf with room"
    }
    lassign $leaf leaf_net move
    if {$move > $shift_limit} {
      utl::error FLW 1208 [format "eco2: a flop of island %s is %.1f um from the span of its nearest leaf %s, more than %s um" \
        $name [um $move] [$leaf_net getName] $spare_shift_um]
    }
    dict incr leaf_reserved $leaf_net
    lappend flop_leaves $leaf_net $move
  }

  # spares, widest first
  set cells {}
  dict for {kind number} [dict get $spare_sets $set_name] {
    for {set index 0} {$index < $number} {incr index} {
      lappend cells [list $kind $index [[dict get $spare_masters $kind] getWidth]]
    }
  }
  set island_cells {}
  foreach cell [lsort -integer -decreasing -index 2 [lsort -index 0 $cells]] {
    lassign $cell kind index
    set inst [odb::dbInst_create $block [dict get $spare_masters $kind] spare_${name}_${kind}_$index]
    if {$kind eq "flop"} {
      lassign [lrange $flop_leaves [expr {2 * $index}] end] leaf_net leaf_move
      place_cell $inst [toward $aim [lrange [dict get $leaves $leaf_net] 2 end] [expr {$leaf_move + 2 * $units}]]
      lappend spare_flops [list $inst $name $clock $leaf_net]
    } else {
      place_cell $inst $aim
    }
    lappend island_cells [list $inst $kind]
    dict set spare_cells [$inst getName] $inst
  }

  # ties
  set high [odb::dbNet_create $block spare_${name}_high]
  set low [odb::dbNet_create $block spare_${name}_low]
  foreach cell $island_cells {
    lassign $cell inst kind
    switch -- $kind {
      tie_high {
        [$inst findITerm [lindex $tie_high_cell 1]] connect $high
      }
      tie_low {
        [$inst findITerm [lindex $tie_low_cell 1]] connect $low
      }
      flop {
        [$inst findITerm D] connect $low
      }
      default {
        set net [expr {$kind in $spare_high_kinds ? $high : $low}]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $net
          }
        }
      }
    }
  }

  set xs [lmap cell $island_cells {lindex [centre [lindex $cell 0]] 0}]
  set ys [lmap cell $island_cells {lindex [centre [lindex $cell 0]] 1}]
  set island_centre [list [expr {[sum $xs] / [llength $xs]}] [expr {[sum $ys] / [llength $ys]}]]
  dict set island_centres $name $island_centre
  lappend island_report [format "%-22s %-8s %-8s aim %6.1f %6.1f free %5.1f um2 centre %6.1f %6.1f cells %d flops out %4.1f %4.1f um" \
    $name $clock $set_name [um [lindex $aim 0]] [um [lindex $aim 1]] [expr {[um $room] * [um $row_height]}] \
    [um [lindex $island_centre 0]] [um [lindex $island_centre 1]] [llength $island_cells] \
    {*}[lmap {net move} $flop_leaves {um $move}]]
}
utl::info FLW 1209 "eco2: [dict size $spare_cells] spares in [llength $spare_islands] islands, $fill_removed fill cells removed under them"

# clock and scan of the spare flops
# Each flop takes the leaf with room that it reaches with the least move, from its own pin.
set clock_changes {}
set chain_changes {}
set scan_links {}
set leaf_reserved {}
foreach entry $spare_flops {
  lassign $entry flop island clock net
  set pin [centre [$flop findITerm CLK]]
  lassign [dict get $leaves $net] leaf_clock sinks
  if {$sinks >= $clock_leaf_size || [lindex [leaf_span [lrange [dict get $leaves $net] 1 end] $pin] 0] > $leaf_span_limit} {
    set leaf [nearest_leaf $clock $pin]
    if {$leaf eq {} || [lindex $leaf 1] > 0} {
      utl::error FLW 1210 "eco2: [$flop getName] reaches no ungated $clock leaf within $clock_leaf_span_um um of span"
    }
    set net [lindex $leaf 0]
  }
  [$flop findITerm CLK] connect $net
  dict set leaves $net [list $clock {*}[leaf_state $net]]
  lassign [dict get $leaves $net] leaf_clock sinks lx0 ly0 lx1 ly1
  lassign [stitch $flop $clock] follower chain
  lappend scan_links [$flop getName] [$follower getName]
  lappend flop_report [format "%-36s %-20s sinks %2d span %4.1f um  ahead of %s in %s" [$flop getName] [$net getName] \
    $sinks [um [expr {$lx1 - $lx0 + $ly1 - $ly0}]] [$follower getName] [lindex $chain 0]]
}

# reach
# distance from each standard cell to the nearest spare; an island whose centre lies further
# than the best distance so far plus its radius is skipped
set islands_by_place {}
dict for {name island_centre} $island_centres {
  lassign $island_centre cx cy
  set points {}
  set radius 0
  foreach inst [dict values $spare_cells] {
    if {[string match spare_${name}_* [$inst getName]]} {
      set point [centre $inst]
      lappend points $point
      set radius [expr {max($radius, hypot([lindex $point 0] - $cx, [lindex $point 1] - $cy))}]
    }
  }
  lappend islands_by_place [list $cx $cy $radius $points]
}
set reach 0
set farthest {}
foreach point $logic {
  lassign $point x y
  set nearest -1
  foreach island $islands_by_place {
    lassign $island cx cy radius points
    if {$nearest >= 0 && hypot($x - $cx, $y - $cy) - $radius >= $nearest} {
      continue
    }
    foreach spare $points {
      set distance [expr {hypot($x - [lindex $spare 0], $y - [lindex $spare 1])}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
      }
    }
  }
  if {$nearest > $reach} {
    set reach $nearest
    set farthest $point
  }
}
utl::info FLW 1211 [format "eco2: reach %.1f um, from the cell at %.1f %.1f um (at most %s um)" [um $reach] \
  [um [lindex $farthest 0]] [um [lindex $farthest 1]] $spare_reach_um]

set channel [open $reports/eco2_islands.txt w]
puts $channel [join $island_report \n]
puts $channel ""
puts $channel [join $flop_report \n]
puts $channel [format "reach %.1f um" [um $reach]]
close $channel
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
set changed_nets 0
dict for {name pins} [net_pins] {
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
    incr changed_nets
  }
}
utl::info FLW 1221 "eco2: $changed_nets nets new or with changed pins before repair ([llength [lsort -unique [lmap entry $flop_report {lindex $entry 1}]]] clock leaves)"
if {[environment ECO2_PLAN_ONLY 0]} {
  utl::info FLW 1212 "eco2: plan only, see $reports/eco2_islands.txt"
  exit
}
global_connect

# hold on the scan links
# Every start cell, every spare gate and every net but the scan links is held, so that repair
# only puts delay cells on the links, ahead of a spare flop or of the flop that follows it. The links take the hold margin
# of release 1.1's new scan links, which covers the gap between placement estimates and the
# routed extraction.
set link_nets {}
foreach {flop follower} $scan_links {
  dict set link_nets [[[$block findInst $flop] findITerm SI] getNet] 1
  dict set link_nets [[[$block findInst $flop] findITerm QN] getNet] 1
}
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]
      || [dict exists $spare_cells [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach {flop follower} $scan_links {
  [$block findInst $follower] setDoNotTouch 0
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $link_nets $net]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
estimate_parasitics -placement
set eco_hold_margin 12
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap
set_dont_use $dont_use_cells
foreach object $held {
  $object setDoNotTouch 0
}
slack_summary 1213 "eco2, repaired, placement estimate"

# delay cells from the repair take free sites nearest to where repair put them
set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![dict exists $spare_cells [$inst getName]]} {
    lappend repair_cells $inst
  }
}
foreach inst $repair_cells {
  lassign [take_sites [centre $inst] [[$inst getMaster] getWidth]] x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach inst [dict values $spare_cells] {
  $inst setDoNotTouch 1
}
utl::info FLW 1214 "eco2: [llength $repair_cells] delay cells on scan links; spares fixed and dont-touch"
check_placement -verbose
global_connect
write_db $flow_out/eco2_placed.odb

# nets to route
# A net is routed if it is new or its pins changed: tie nets, leaves that took spare flops, scan
# links and scan-enable nets. Every other net keeps its wires, apart from those that the
# pin-contact screen finds (see flow/eco.tcl).
set touched {}
dict for {name pins} [net_pins] {
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
    set net [$block findNet $name]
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
utl::info FLW 1215 "eco2: [llength $touched] nets to route, [llength $stranded] untouched nets meet a pin away from its access points and are routed again too"
set touched [concat $touched $stranded]
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco2_congestion.rpt

# detailed route
# The routing session of flow/eco.tcl routes the database and writes 5_4_eco.odb into this
# stage's folder. A DRT-1231 stop on a pin of a net that kept its wires gives that net to the
# router too.
set route_db $flow_out/eco2_unrouted.odb
set eco_route_attempts 6
for {set attempt 1} {1} {incr attempt} {
  write_db $route_db
  set route_log $reports/eco2_route_$attempt.log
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
      utl::warn FLW 1216 "eco2: $cell/$pin has no access point: [$net getName] is routed again too"
      continue
    }
  }
  set message "no error line"
  regexp {\[ERROR [^\n]*} $log message
  utl::error FLW 1217 "eco2: detailed route failed ($message), see $route_log"
}
file delete -force $route_db
utl::info FLW 1218 "eco2: [llength $touched] nets routed, 0 drc markers"

# timing on the new wires
exec env ECO_EXTRACT_DB=$flow_out/5_4_eco.odb ECO_EXTRACT_SPEF=$flow_out/5_4_eco.spef \
  openroad -exit -no_init -threads [ord::thread_count] $eco_route_script > $flow_out/5_4_eco_rcx.log 2>@1
foreach corner {ss ff} {
  read_spef -corner $corner $flow_out/5_4_eco.spef
}
slack_summary 1219 "eco2, routed"
report_checks -scenes ss -path_delay max -group_path_count 5 -format end -digits 1 > $reports/eco2_setup.rpt
report_checks -scenes ff -path_delay min -group_path_count 5 -format end -digits 1 > $reports/eco2_hold.rpt
# scan links: spare flops' scan inputs and the flops behind them. Names with escaped brackets
# are matched by object, without the backslashes that the database keeps and the timer drops.
set link_cells {}
foreach {flop follower} $scan_links {
  dict set link_cells [string map {\\ {}} $flop] 1
  dict set link_cells [string map {\\ {}} $follower] 1
}
set link_pins {}
foreach cell [get_cells *] {
  if {[dict exists $link_cells [get_full_name $cell]]} {
    foreach pin [get_pins -of_objects $cell] {
      if {[string match */SI [get_full_name $pin]]} {
        lappend link_pins $pin
      }
    }
  }
}
report_checks -scenes ff -path_delay min -to $link_pins -group_path_count 5 -format end -digits 1 \
  > $reports/eco2_scan_links_hold.rpt
report_checks -scenes ss -path_delay max -to $link_pins -group_path_count 5 -format end -digits 1 \
  > $reports/eco2_scan_links_setup.rpt
report_check_types -scenes ss -max_slew -max_capacitance -violators > $reports/eco2_design_rules.rpt

# figures of the stage against the start database
set end_cells [cell_state]
set added 0
set resized 0
set moved 0
dict for {name state} $end_cells {
  if {[string match FILLER* [lindex $state 0]]} {
    continue
  }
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
set removed 0
dict for {name state} $start_cells {
  if {![string match FILLER* [lindex $state 0]] && ![dict exists $end_cells $name]} {
    incr removed
  }
}
utl::info FLW 1220 "eco2: cells added $added ([dict size $spare_cells] spares, [llength $repair_cells] delay cells), removed $removed, resized $resized, moved $moved; $fill_removed fill cells removed; nets routed again [llength $touched]"
