set repository [file dirname [file dirname [file normalize [info script]]]]

proc environment {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set violations {}
proc violation {rule text} {
  dict lappend ::violations $rule $text
}

proc finish {} {
  set total 0
  dict for {rule items} $::violations {
    foreach text [lrange $items 0 19] {
      puts "FAIL $rule: $text"
    }
    if {[llength $items] > 20} {
      puts "FAIL $rule: [expr {[llength $items] - 20}] more"
    }
    incr total [llength $items]
  }
  if {$total} {
    puts "check_floorplan: $total violations"
    exit 1
  }
  puts "check_floorplan: pass"
  exit 0
}

# inputs
set config $repository/flow/config.tcl
set flow_out [environment FLOW_OUT build/flow]
set placed_path [environment PLACED_DB $flow_out/4_place.odb]
set floorplan_path [environment FLOORPLAN_DB $flow_out/2_floorplan.odb]
set inputs [list $config $placed_path $floorplan_path]
set spares_path [environment FLOORPLAN_SPARES ""]
if {$spares_path ne ""} {
  lappend inputs $spares_path
}
set used_path [environment FLOORPLAN_SPARES_USED ""]
if {$used_path ne ""} {
  lappend inputs $used_path
  if {$spares_path eq ""} {
    violation input "FLOORPLAN_SPARES_USED names $used_path without an island table in FLOORPLAN_SPARES"
  }
}
foreach path $inputs {
  if {![file readable $path]} {
    violation input "$path is missing"
  }
}
if {[dict size $violations]} {
  finish
}
source $config
if {$spares_path ne ""} {
  source $spares_path
}

# spares that a metal-only fix uses
# The fix's table is read in an interpreter of its own, so that its names cannot overwrite the
# check's.
set used_spares {}
if {$used_path ne ""} {
  set reader [interp create]
  if {[catch {$reader eval [list source $used_path]; $reader eval {set fix_spares}} used_spares]} {
    violation input "$used_path gives no list fix_spares ($used_spares)"
  } elseif {![llength $used_spares]} {
    violation input "$used_path names no spare in fix_spares"
  }
  interp delete $reader
  if {[dict size $violations]} {
    finish
  }
}

read_db $placed_path
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_text {box} {
  return [format "(%.3f %.3f) (%.3f %.3f)" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set die [$block getDieArea]
set tolerance 0.1

# outline, as frozen
if {abs($core_width - $core_width_um) > 0.001 || abs($core_height - $core_height_um) > 0.001 ||
    abs($core_left - $core_margin_um) > 0.001 || abs($core_bottom - $core_margin_um) > 0.001} {
  violation outline [format "core is %.3f x %.3f um at (%.3f, %.3f), frozen at %.3f x %.3f um at (%.3f, %.3f)" \
    $core_width $core_height $core_left $core_bottom $core_width_um $core_height_um $core_margin_um $core_margin_um]
}
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
if {[$die xMin] != 0 || [$die yMin] != 0 ||
    abs($die_width - $core_width_um - 2 * $core_margin_um) > 0.001 ||
    abs($die_height - $core_height_um - 2 * $core_margin_um) > 0.001} {
  violation outline [format "die is %.3f x %.3f um, frozen at %.3f x %.3f um" $die_width $die_height \
    [expr {$core_width_um + 2 * $core_margin_um}] [expr {$core_height_um + 2 * $core_margin_um}]]
}
if {abs($core_width / $core_height - $core_aspect_ratio) > 0.01} {
  violation outline [format "core is %.3f x %.3f um, not %.2f:1 with the wide side north" \
    $core_width $core_height $core_aspect_ratio]
}

# utilization at the floorplan, from the synthesized cells
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_path
set floorplan_block [[$floorplan_db getChip] getBlock]
set floorplan_area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  set floorplan_area [expr {$floorplan_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set floorplan_core [$floorplan_block getCoreArea]
set utilization [expr {$floorplan_area / ([microns [$floorplan_core dx]] * [microns [$floorplan_core dy]])}]
if {abs($utilization - $core_utilization) > 0.01} {
  violation utilization [format "%.1f%% at the floorplan, planned %.1f%%" \
    [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
}
if {[$floorplan_core xMin] != [$core xMin] || [$floorplan_core yMin] != [$core yMin] ||
    [$floorplan_core xMax] != [$core xMax] || [$floorplan_core yMax] != [$core yMax]} {
  violation outline "placed core [box_text $core] differs from the floorplan's [box_text $floorplan_core]"
}

# routing layers
set routing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing [$layer getName]
  }
  if {[$layer getName] in $dropped_layers} {
    violation layers "the technology has [$layer getName]"
  }
}
if {$routing ne {M1 M2 M3 M4 M5 M6 M7}} {
  violation layers "routing layers are $routing, not M1 to M7"
}
if {$top_routing_layer ne "M7" || [lindex $signal_layers end] ne "M7" || [lindex $clock_layers end] ne "M7"} {
  violation layers "flow settings route up to $top_routing_layer, signals $signal_layers, clocks $clock_layers"
}

# macros by unit and index
proc macro_index {inst pattern} {
  if {![regexp -nocase $pattern [$inst getName] -> index]} {
    return -1
  }
  return [scan $index %d]
}

set banks {}
set staging {}
set output {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set master_name [$master getName]
  if {$master_name eq "fakeram7_256x32" && [regexp -nocase {harvest.*bank} $name]} {
    dict set banks [macro_index $inst {bank[^0-9]*([0-9]+)}] $inst
  } elseif {$master_name eq "fakeram7_64x256" && [regexp -nocase {data.*stag} $name]} {
    dict set staging [macro_index $inst {stag[^0-9]*([0-9]+)}] $inst
  } elseif {$master_name eq "fakeram7_64x256" && [regexp -nocase {data.*out} $name]} {
    dict set output [macro_index $inst {out[^0-9]*([0-9]+)}] $inst
  } else {
    violation macros "$name ($master_name) belongs to no region"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    violation macros "$name is [$inst getPlacementStatus], not fixed"
  }
}
foreach {unit count} {banks 16 staging 4 output 2} {
  for {set i 0} {$i < $count} {incr i} {
    if {![dict exists [set $unit] $i]} {
      violation macros "$unit macro $i is missing"
    }
  }
  if {[dict size [set $unit]] != $count} {
    violation macros "[dict size [set $unit]] $unit macros, planned $count"
  }
}
if {[dict exists $violations macros]} {
  finish
}

# geometry of one macro in microns: left bottom right top, and the side its pins face
proc macro_geometry {inst} {
  set box [$inst getBBox]
  set left [microns [$box xMin]]
  set right [microns [$box xMax]]
  set pin_side ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set side [expr {$x - $left < $right - $x ? "west" : "east"}]
    if {$pin_side eq ""} {
      set pin_side $side
    } elseif {$pin_side ne $side} {
      set pin_side mixed
    }
  }
  return [list $left [microns [$box yMin]] $right [microns [$box yMax]] $pin_side]
}

proc expect_near {rule name what value expected} {
  if {abs($value - $expected) > $::tolerance} {
    violation $rule [format "%s %s at %.3f um, planned %.3f um" $name $what $value $expected]
  }
}

# one facing pair: the west macro mirrored with pins east, the east one in R0 with pins west,
# a pin channel between them
proc check_pair {rule west east} {
  lassign [macro_geometry $west] west_left west_bottom west_right west_top west_pins
  lassign [macro_geometry $east] east_left east_bottom east_right east_top east_pins
  if {[$west getOrient] ne "MY" || $west_pins ne "east"} {
    violation $rule "[$west getName] is [$west getOrient] with pins $west_pins, planned MY with pins east"
  }
  if {[$east getOrient] ne "R0" || $east_pins ne "west"} {
    violation $rule "[$east getName] is [$east getOrient] with pins $east_pins, planned R0 with pins west"
  }
  expect_near $rule "channel of [$west getName]" width [expr {$east_left - $west_right}] $::macro_channel_um
  expect_near $rule "[$east getName]" bottom $east_bottom $west_bottom
  lappend ::channels [list $west_right $west_bottom $east_left $west_top] [list $west $east]
}

set channels {}
set bank_master [[dict get $banks 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set column_width [expr {2 * $bank_width + $macro_channel_um}]
set wide_master [[dict get $staging 0] getMaster]
set wide_width [microns [$wide_master getWidth]]
set wide_height [microns [$wide_master getHeight]]
set north_strip 8.0
set tag_top [expr {$core_top - $north_strip}]

# tag store: lane n's banks 4n to 4n+3 in column n, two facing pairs stacked under the north strip
for {set lane 0} {$lane < 4} {incr lane} {
  set column_left [expr {$core_left + $lane * $column_width}]
  for {set row 0} {$row < 2} {incr row} {
    set west [dict get $banks [expr {4 * $lane + 2 * $row}]]
    set east [dict get $banks [expr {4 * $lane + 2 * $row + 1}]]
    check_pair tag_store $west $east
    lassign [macro_geometry $west] left bottom right top
    expect_near tag_store [$west getName] "west edge" $left $column_left
    expect_near tag_store [$west getName] top $top [expr {$tag_top - $row * ($bank_height + $macro_stack_gap_um)}]
    lassign [macro_geometry $east] left bottom right top
    expect_near tag_store [$east getName] "east edge" $right [expr {$column_left + $column_width}]
  }
}

# staging: S0 and S2 face channel L above S1 and S3 facing channel H
set staging_left [expr {$core_left + 122.0}]
foreach {west east row} {0 2 0 1 3 1} {
  set west [dict get $staging $west]
  set east [dict get $staging $east]
  check_pair staging $west $east
  lassign [macro_geometry $west] left bottom right top
  expect_near staging [$west getName] "west edge" $left $staging_left
  expect_near staging [$west getName] top $top [expr {$tag_top - $row * ($wide_height + $macro_stack_gap_um)}]
}
set staging_right [expr {$staging_left + 2 * $wide_width + $macro_channel_um}]

# output buffer: O0 over O1 at the south-east corner, pins east toward the port strip
set output_left [expr {$core_right - $macro_channel_um - $wide_width}]
foreach index {0 1} {
  set inst [dict get $output $index]
  lassign [macro_geometry $inst] left bottom right top pins
  if {[$inst getOrient] ne "MY" || $pins ne "east"} {
    violation output_buffer "[$inst getName] is [$inst getOrient] with pins $pins, planned MY with pins east"
  }
  expect_near output_buffer [$inst getName] "west edge" $left $output_left
  expect_near output_buffer [$inst getName] bottom $bottom [expr {$core_bottom + (1 - $index) * ($wide_height + $macro_stack_gap_um)}]
  lappend channels [list $right $bottom $core_right $top] [list $inst]
}

# macros on the manufacturing grid with their pins on M4 tracks
set grid [$tech getManufacturingGrid]
set m4 [$tech findLayer M4]
set m4_tracks [$block findTrackGrid $m4]
lassign [$m4_tracks getGridPatternY 0] track_origin track_count track_step
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    violation macro_grid "[$inst getName] at ([microns $x] [microns $y]) is off the manufacturing grid"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {($centre - $track_origin) % $track_step} {
      violation macro_grid "[$inst getName] pins are off the M4 tracks ([[$iterm getMTerm] getName] at y [microns $centre])"
      break
    }
  }
}

# pin channels keep room for hold buffers, about five of the smallest buffer on every macro input
# A routed database has its hold buffers and fill in the channels, so with FLOORPLAN_ROUTED=1
# (the ECO level's final database) that room is not judged.
if {[environment FLOORPLAN_ROUTED 0]} {
  puts "check_floorplan: routed database, room for hold buffers not judged"
  set channels {}
}
set hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set hold_area [expr {[microns [$hold_master getWidth]] * [microns [$hold_master getHeight]]}]
set tightest ""
foreach {area facing} $channels {
  lassign $area left bottom right top
  set inputs 0
  foreach inst $facing {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        incr inputs
      }
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set overlap_x [expr {min([microns [$box xMax]], $right) - max([microns [$box xMin]], $left)}]
    set overlap_y [expr {min([microns [$box yMax]], $top) - max([microns [$box yMin]], $bottom)}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      set row_area [expr {$row_area + $overlap_x * $overlap_y}]
    }
  }
  set used 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x > $left && $x < $right && $y > $bottom && $y < $top && ![[$inst getMaster] isBlock]} {
      set used [expr {$used + [microns [$box getDX]] * [microns [$box getDY]]}]
    }
  }
  set needed [expr {5 * $inputs * $hold_area}]
  set margin [expr {($row_area - $used) / $needed}]
  if {$tightest eq "" || $margin < [lindex $tightest 0]} {
    set tightest [list $margin [[lindex $facing 0] getName] [expr {$row_area - $used}] $needed]
  }
  if {$row_area - $used < $needed} {
    violation channels [format "channel of %s has %.0f um2 free, %d macro inputs need %.0f um2 of hold buffers" \
      [[lindex $facing 0] getName] [expr {$row_area - $used}] $inputs $needed]
  }
}
if {$tightest ne ""} {
  puts [format "check_floorplan: tightest channel beside %s, %.0f um2 free for %.0f um2 of hold buffers" {*}[lrange $tightest 1 end]]
}

# keep-outs: no standard cell in a macro's halo or in a hard blockage
set halo 1.08
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [expr {round($halo * $dbu) - 1}]
    lappend keepouts "halo of [$inst getName]" [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    lappend keepouts "blockage [box_text $box]" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach {what area} $keepouts {
    lassign $area left bottom right top
    if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
      violation keepout "[$inst getName] lies in the $what"
    }
  }
}

# pins
proc pin_place {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      continue
    }
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    return {}
  }
  set box [lindex $boxes 0]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set die [[ord::get_db_block] getDieArea]
  set edge ""
  if {[$box xMin] <= [$die xMin]} {
    set edge left
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge right
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge bottom
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge top
  }
  return [list $edge $x $y]
}

set tag_right [expr {$core_left + 4 * $column_width}]
set corner_right [expr {$core_left + 60.0}]
set corner_top [expr {$core_bottom + 40.0}]
foreach bterm [$block getBTerms] {
  set name [string map {\\ ""} [$bterm getName]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set place [pin_place $bterm]
  if {![llength $place]} {
    violation pins "$name is not placed"
    continue
  }
  lassign $place edge x y
  set where [format "%s edge at (%.3f %.3f)" $edge $x $y]
  if {[regexp {^upd_(valid|addr)\[([0-9]+)\]$} $name -> field bit]} {
    set lane [expr {$field eq "valid" ? $bit : $bit / 14}]
    set left [expr {$core_left + $lane * $column_width}]
    if {$edge ne "top" || $x < $left || $x > $left + $column_width} {
      violation pins "$name on the $where, planned on the north edge above tag column $lane"
    }
  } elseif {[string match rdreq_* $name]} {
    if {$edge ne "top" || $x < $tag_right || $x > $staging_left} {
      violation pins "$name on the $where, planned on the north edge between the tag store and staging"
    }
  } elseif {[string match rdret_* $name]} {
    if {$edge ne "top" || $x < $staging_left || $x > $staging_right} {
      violation pins "$name on the $where, planned on the north edge above staging"
    }
  } elseif {[string match rec_* $name]} {
    if {$edge ne "right" || $y < $core_bottom || $y > $core_bottom + 2 * $wide_height + $macro_stack_gap_um} {
      violation pins "$name on the $where, planned on the east edge beside the output buffer"
    }
  } elseif {[regexp {^(apb_|core_clk|core_rst_n|scan_)} $name]} {
    if {!(($edge eq "bottom" && $x <= $corner_right) || ($edge eq "left" && $y <= $corner_top))} {
      violation pins "$name on the $where, planned in the south-west corner"
    }
  } else {
    violation pins "$name has no planned edge"
  }
}

# scan: every flop a scan flop, with SE and every clock gate's SE on scan_en through buffers only
proc driving_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] eq "NULL"} {
    continue
  }
  set master_name [$master getName]
  if {[string match ICG* $master_name]} {
    set enable [$inst findITerm SE]
    if {[driving_port [$enable getNet]] ne "scan_en"} {
      violation scan "clock gate [$inst getName] has SE off scan_en"
    }
    continue
  }
  incr flops
  if {![string match SDFH* $master_name]} {
    violation scan "[$inst getName] is a $master_name, not a scan flop"
    continue
  }
  if {[driving_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
    violation scan "[$inst getName] has SE off scan_en"
  }
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    violation scan "[$inst getName] has SI unconnected"
  }
}
if {!$flops} {
  violation scan "no flops found"
}

# three M7 straps of each supply centred on each of its feed lines, across the core
set m7 [$tech findLayer M7]
foreach {net_name feed} [list VDD $vdd_feed_offset_um VSS $vss_feed_offset_um] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    violation feed "no net $net_name"
    continue
  }
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} {
        continue
      }
      if {[$box getDX] != round(0.544 * $dbu) || [$box yMin] > [$core yMin] || [$box yMax] < [$core yMax]} {
        violation feed [format "%s M7 strap at x %.3f is %.3f um wide from y %.3f to %.3f" $net_name \
          [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [$box getDX]] [microns [$box yMin]] [microns [$box yMax]]]
      }
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set lines 0
  for {set x [expr {round($feed * $dbu)}]} {$x < [$die xMax]} {incr x [expr {round($feed_pitch_um * $dbu)}]} {
    set near {}
    foreach centre $centres {
      if {abs($centre - $x) <= $dbu} {
        lappend near $centre
      }
    }
    set near [lsort -integer $near]
    if {[llength $near] != 3 || [lindex $near 1] != $x} {
      violation feed [format "%s feed line at x %.3f has M7 straps at {%s}" $net_name [microns $x] [lmap centre $near {microns $centre}]]
    }
    incr lines
    set centres [lmap centre $centres {expr {abs($centre - $x) <= $dbu ? [continue] : $centre}}]
  }
  foreach centre $centres {
    violation feed [format "%s M7 strap at x %.3f is on no feed line" $net_name [microns $centre]]
  }
  puts "check_floorplan: $net_name on $lines feed lines"
}

# supply straps take at most a quarter of the M6 and M7 tracks
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [$block findTrackGrid $layer]
  if {$horizontal} {
    set positions [$tracks getGridY]
    set low [$core yMin]
    set high [$core yMax]
  } else {
    set positions [$tracks getGridX]
    set low [$core xMin]
    set high [$core xMax]
  }
  set track_half [expr {[$layer getWidth] / 2}]
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {$horizontal} {
          set low_edge [$box yMin]
          set high_edge [$box yMax]
        } else {
          set low_edge [$box xMin]
          set high_edge [$box xMax]
        }
        set reach [expr {[$layer getSpacing [expr {$high_edge - $low_edge}]] + $track_half}]
        lappend spans [list [expr {$low_edge - $reach}] [expr {$high_edge + $reach}]]
      }
    }
  }
  set spans [lsort -integer -index 0 [lsort -unique $spans]]
  set taken 0
  set total 0
  set index 0
  foreach position $positions {
    if {$position < $low || $position > $high} {
      continue
    }
    incr total
    while {$index < [llength $spans] && [lindex $spans $index 1] <= $position} {
      incr index
    }
    for {set i $index} {$i < [llength $spans] && [lindex $spans $i 0] < $position} {incr i} {
      if {[lindex $spans $i 1] > $position} {
        incr taken
        break
      }
    }
  }
  set share [expr {$total ? 100.0 * $taken / $total : 100.0}]
  puts [format "check_floorplan: straps take %.1f%% of the %s tracks (%d of %d)" $share $layer_name $taken $total]
  if {$share > 25.0} {
    violation tracks [format "straps take %.1f%% of the %s tracks, at most 25%%" $share $layer_name]
  }
}

# spare islands
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the port, or the first cell other than a buffer or inverter, behind a clock net
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# the flop whose QN, or the input port, feeds a scan net through buffers and inverters
proc scan_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name] && [[$driver getMTerm] getName] eq "QN"} {
      return [list flop [$inst getName]]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# The rules apply only when FLOORPLAN_SPARES names the island table, because releases 1.0 and 1.1
# have no spares.
if {$spares_path ne ""} {
  # expected sets
  set spare_master [dict create {*}$spare_kinds]
  set expected {}
  set island_clock {}
  set island_size {}
  foreach island $spare_islands {
    lassign $island island_name clock
    set set_name [lindex $island end]
    dict set island_clock $island_name $clock
    if {![dict exists $spare_sets $set_name]} {
      violation spare_set "island $island_name has the set $set_name, which the table does not define"
      continue
    }
    dict for {kind count} [dict get $spare_sets $set_name] {
      for {set index 0} {$index < $count} {incr index} {
        dict set expected spare_${island_name}_${kind}_$index [list $island_name $kind]
      }
      dict incr island_size $island_name $count
    }
  }

  # spare sets
  set spares {}
  set island_spares {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    set master_name [[$inst getMaster] getName]
    if {![dict exists $expected $name]} {
      violation spare_set "$name ($master_name) is in no island's set"
      continue
    }
    lassign [dict get $expected $name] island kind
    if {$master_name ne [dict get $spare_master $kind]} {
      violation spare_set "$name is $master_name, where the table gives [dict get $spare_master $kind]"
    }
    dict set spares $name [list $inst $island $kind]
    dict lappend island_spares $island $inst
  }
  dict for {island_name size} $island_size {
    if {![dict exists $island_spares $island_name]} {
      violation spare_set "island $island_name has none of its $size spares"
    }
  }
  dict for {name place} $expected {
    lassign $place island_name kind
    if {[dict exists $island_spares $island_name] && ![dict exists $spares $name]} {
      violation spare_set "$name is missing"
    }
  }

  # spares named as used, which are held to every rule but the ties
  set used {}
  foreach name $used_spares {
    if {![dict exists $expected $name]} {
      violation spare_used "$name is named in $used_path but is in no island's set"
      continue
    }
    dict set used $name [lindex [dict get $expected $name] 0]
  }

  # reach from every standard cell to the nearest unused spare; an island whose centre lies
  # further than the best distance so far plus its radius is skipped. A used spare is logic now,
  # so it counts among the cells.
  set islands_by_place {}
  set unused 0
  dict for {island_name insts} $island_spares {
    set points {}
    foreach inst $insts {
      if {![dict exists $used [$inst getName]]} {
        lappend points [inst_centre $inst]
        incr unused
      }
    }
    if {![llength $points]} {
      continue
    }
    set centre_x [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set centre_y [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set radius 0.0
    foreach point $points {
      set radius [expr {max($radius, hypot([lindex $point 0] - $centre_x, [lindex $point 1] - $centre_y))}]
    }
    lappend islands_by_place [list $island_name $centre_x $centre_y $radius $points]
  }
  set reach 0.0
  set farthest ""
  set beyond 0
  set cells 0
  if {![llength $islands_by_place]} {
    violation spare_reach "no island has spares"
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [regexp {^(FILLER|TAPCELL)} [$master getName]] ||
        ([string match spare_* [$inst getName]] && ![dict exists $used [$inst getName]]) ||
        ![llength $islands_by_place]} {
      continue
    }
    incr cells
    lassign [inst_centre $inst] x y
    set nearest ""
    set nearest_distance 0.0
    foreach island $islands_by_place {
      lassign $island island_name centre_x centre_y radius points
      if {$nearest ne "" && hypot($x - $centre_x, $y - $centre_y) - $radius >= $nearest_distance} {
        continue
      }
      foreach point $points {
        set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $island_name
          set nearest_distance $distance
        }
      }
    }
    if {$nearest_distance > $spare_reach_um} {
      incr beyond
    }
    if {$nearest_distance > $reach} {
      set reach $nearest_distance
      set farthest [list [$inst getName] [[$inst getMaster] getName] $x $y $nearest]
    }
  }
  if {$farthest ne ""} {
    puts [format "check_floorplan: spare reach %.1f um over %d cells, farthest %s (%s) at (%.3f %.3f) from island %s" \
      $reach $cells {*}$farthest]
  }
  if {$beyond} {
    violation spare_reach [format "%d cells lie farther than %.1f um from every island, the farthest %s at %.1f um" \
      $beyond $spare_reach_um [lindex $farthest 0] $reach]
  }

  # ties: spare gate inputs and spare flop data inputs on the island's own tie cells, and those
  # of a used spare at least driven
  set tied 0
  set rewired 0
  set flops_spare {}
  dict for {name spare} $spares {
    lassign $spare inst island_name kind
    if {$kind in {tie_high tie_low}} {
      continue
    }
    if {$kind eq "flop"} {
      lappend flops_spare $name
    }
    set tie_name spare_${island_name}_[expr {$kind in $spare_high_kinds ? "tie_high" : "tie_low"}]_0
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || ($kind eq "flop" && $pin ne "D")} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        violation spare_tie "$name/$pin is floating"
        continue
      }
      set driver [net_driver $net]
      set driver_name [expr {$driver eq "NULL" ? "nothing" : [[$driver getInst] getName]}]
      if {[dict exists $used $name]} {
        if {$driver eq "NULL" && ![llength [$net getBTerms]]} {
          violation spare_used "$name/$pin is on [$net getName], driven by nothing"
        } elseif {$driver_name ne $tie_name} {
          incr rewired
        }
        continue
      }
      if {$driver_name ne $tie_name} {
        violation spare_tie "$name/$pin is on [$net getName], driven by $driver_name, not by $tie_name"
        continue
      }
      incr tied
    }
  }

  # clock leaves of the spare flops
  set leaves {}
  foreach name $flops_spare {
    lassign [dict get $spares $name] inst island_name
    set clock [dict get $island_clock $island_name]
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      violation spare_clock "$name has CLK unconnected"
      continue
    }
    set source [clock_source $net]
    if {$source ne $clock} {
      violation spare_clock "$name is clocked through [$net getName] from [expr {$source eq "" ? "nothing" : $source}], not from $clock without a gate"
    }
    if {[dict exists $leaves [$net getName]]} {
      continue
    }
    set sinks 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr sinks
      lassign [inst_centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    dict set leaves [$net getName] [list $sinks $span]
    if {$sinks > $clock_leaf_size} {
      violation spare_clock "$name is on [$net getName] with $sinks sinks, at most $clock_leaf_size"
    }
    if {$span > $clock_leaf_span_um + 1e-6} {
      violation spare_clock [format "%s is on %s, whose sinks span %.1f um of half perimeter, at most %.1f um" \
        $name [$net getName] $span $clock_leaf_span_um]
    }
  }
  set most_sinks 0
  set widest 0.0
  dict for {leaf figures} $leaves {
    lassign $figures sinks span
    set most_sinks [expr {max($most_sinks, $sinks)}]
    set widest [expr {max($widest, $span)}]
  }

  # scan chains through the spare flops
  set previous {}
  set next {}
  set chain_enables {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set scan_in [[$inst findITerm SI] getNet]
    set source [scan_source $scan_in]
    dict set previous $name $source
    if {[lindex $source 0] eq "flop"} {
      dict lappend next [lindex $source 1] [list flop $name]
    }
    set enable [[$inst findITerm SE] getNet]
    if {![dict exists $spares $name] && $scan_in ne "NULL" && $enable ne "NULL"} {
      dict incr chain_enables [$enable getName]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![string match scan_* [$bterm getName]]} {
      continue
    }
    set source [scan_source [$bterm getNet]]
    if {[lindex $source 0] eq "flop"} {
      dict lappend next [lindex $source 1] [list port [$bterm getName]]
    }
  }
  set chains {}
  foreach name $flops_spare {
    set inst [lindex [dict get $spares $name] 0]
    if {![llength [dict get $previous $name]]} {
      violation spare_scan "$name has SI driven by neither a flop's QN nor a scan input port"
    }
    if {![dict exists $next $name]} {
      violation spare_scan "$name has QN on no scan input or scan output port"
    } elseif {[llength [dict get $next $name]] > 1} {
      violation spare_scan "$name has QN on [llength [dict get $next $name]] scan inputs"
    }
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || ![dict exists $chain_enables [$enable getName]]} {
      violation spare_scan "$name has SE on [expr {$enable eq "NULL" ? "no net" : [$enable getName]}], the SE of no other chain flop"
    }

    # the chain's ports, walked from the spare flop both ways
    set start [list flop $name]
    for {set step 0} {$step < $flops && [lindex $start 0] eq "flop"} {incr step} {
      set start [dict get $previous [lindex $start 1]]
    }
    set end [list flop $name]
    for {set step 0} {$step < $flops && [lindex $end 0] eq "flop" && [dict exists $next [lindex $end 1]]} {incr step} {
      set end [lindex [dict get $next [lindex $end 1]] 0]
    }
    if {[lindex $start 0] ne "port" || ![string match scan_*in* [lindex $start 1]] ||
        [lindex $end 0] ne "port" || ![string match scan_*out* [lindex $end 1]]} {
      violation spare_scan "$name lies on no chain from a scan input port to a scan output port"
      continue
    }
    dict lappend chains "[lindex $start 1] [lindex $end 1]" $name
  }

  # spares fixed and dont touch
  set fixed 0
  dict for {name spare} $spares {
    set inst [lindex $spare 0]
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED}} {
      violation spare_fixed "$name is $status, not FIRM or LOCKED"
    }
    if {![$inst isDoNotTouch]} {
      violation spare_fixed "$name is not dont touch"
    }
    if {$status in {FIRM LOCKED} && [$inst isDoNotTouch]} {
      incr fixed
    }
  }

  puts [format "check_floorplan: spares %d of %d in %d of %d islands, %d fixed, reach %.1f um (at most %.1f), %d inputs tied" \
    [dict size $spares] [dict size $expected] [dict size $island_spares] [llength $spare_islands] $fixed \
    $reach $spare_reach_um $tied]
  if {$used_path ne ""} {
    set used_islands [lsort -unique [dict values $used]]
    puts [format "check_floorplan: %d spares named as used in %s (%s), %d of their inputs off the ties, reach to the nearest of %d unused" \
      [dict size $used] $used_path [join $used_islands ", "] $rewired $unused]
  }
  puts [format "check_floorplan: %d spare flops on %d leaves of at most %d sinks and %.1f um (at most %d and %.1f), on %d chains" \
    [llength $flops_spare] [dict size $leaves] $most_sinks $widest $clock_leaf_size $clock_leaf_span_um [dict size $chains]]
}

puts [format "check_floorplan: utilization %.1f%% at the floorplan, %d flops, core %.3f x %.3f um" \
  [expr {100 * $utilization}] $flops $core_width $core_height]
finish
