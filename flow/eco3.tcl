# wire shapes
# A wire's segments and vias come from its path walk, which leaves out the router's patches.
# The decoder reports those, and each patch's corners follow its opcode in the wire's data.
# Each shape is a via's name and place, or a layer and box.
proc wire_shapes {net} {
  set wire [$net getWire]
  set shapes {}
  if {$wire eq "NULL"} {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        lappend shapes [list via [$via getName] [$point getX] [$point getY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode <= $odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set layer [expr {$layer eq [$via getTopLayer] ? [$via getBottomLayer] : [$via getTopLayer]}]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set index [$decoder getJunctionId]
      lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x1 y1 x2 y2
      lappend shapes [list [$layer getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  return $shapes
}

proc find_via {block name} {
  set via [[[$block getDataBase] getTech] findVia $name]
  if {$via eq "NULL"} {
    set via [$block findVia $name]
  }
  return $via
}

# routing session
# The detailed router moves neighbours and clock trunks whatever their fixed or dont-touch flags
# say, and a top layer lowered on a routed database stops at its old guides (DRT-0155). The fix's
# nets are therefore routed in a scratch session read from the DEF, in which every other net is
# made special with its shapes as special wires, which the router leaves alone. A session read
# from the .odb crashes there.
if {[info exists ::env(ECO3_ROUTE_DEF)]} {
  source flow/common.tcl
  read_def $::env(ECO3_ROUTE_DEF)
  set block [ord::get_db_block]
  set reports $flow_out/reports
  set channel [open $::env(ECO3_ROUTE_NETS) r]
  set routed [dict create]
  foreach name [split [string trim [read $channel]] \n] {
    dict set routed $name 1
  }
  close $channel

  # A special wire keeps only its layer's own spacing, so a clock trunk's double spacing is held
  # by widening its shapes by the difference. M1 keeps its shapes, since wider ones there would
  # cover pins of the cells beside the trunk's buffers.
  proc rule_margins {net} {
    set margins {}
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
      return $margins
    }
    foreach layer [[[$net getBlock] getTech] getLayers] {
      if {[$layer getRoutingLevel] < 2 || [set layer_rule [$rule getLayerRule $layer]] eq "NULL"} {
        continue
      }
      set margin [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
      if {$margin > 0} {
        dict set margins [$layer getName] $margin
      }
    }
    return $margins
  }

  proc hold_net {net} {
    set shapes [wire_shapes $net]
    set margins [rule_margins $net]
    $net setSpecial
    if {[$net getWire] eq "NULL"} {
      return 0
    }
    set block [$net getBlock]
    set tech [[$block getDataBase] getTech]
    set swire [odb::dbSWire_create $net ROUTED]
    set rectangles {}
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind name x y
        set via [find_via $block $name]
        odb::dbSBox_create $swire $via $x $y NONE
        foreach box [$via getBoxes] {
          if {[dict exists $margins [[$box getTechLayer] getName]]} {
            lappend rectangles [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      } else {
        lappend rectangles $shape
      }
    }
    foreach rectangle $rectangles {
      lassign $rectangle layer x1 y1 x2 y2
      set margin [expr {[dict exists $margins $layer] ? [dict get $margins $layer] : 0}]
      odb::dbSBox_create $swire [$tech findLayer $layer] [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
        [expr {$x2 + $margin}] [expr {$y2 + $margin}] NONE
    }
    odb::dbWire_destroy [$net getWire]
    return [llength $shapes]
  }

  set held 0
  set shapes 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $routed [$net getName]]} {
      incr shapes [hold_net $net]
      incr held
    }
  }
  utl::info FLW 1330 "eco3 route: $held nets held as $shapes special shapes, [dict size $routed] nets to route"

  set top_layer $::env(ECO3_TOP_LAYER)
  set_routing_layers -signal [lindex $signal_layers 0]-$top_layer
  # overflow left in the guides is the detailed router's to clear
  global_route -allow_congestion -congestion_report_file $reports/eco3_congestion.rpt
  file delete -force $reports/eco3_drc.rpt
  detailed_route \
    -output_drc $reports/eco3_drc.rpt \
    -verbose 1
  set markers 0
  if {[file readable $reports/eco3_drc.rpt]} {
    set channel [open $reports/eco3_drc.rpt r]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  if {$markers} {
    utl::error FLW 1331 "eco3 route: detailed route left $markers drc markers, see $reports/eco3_drc.rpt"
  }
  write_db $::env(ECO3_ROUTE_OUT)
  exit
}

set ::clock_tree_built 1
source flow/common.tcl
source [file join $flow_dir spares.tcl]
set start_db [environment ECO_START_DB build/eco2/flow/6_final.odb]
if {![file readable $start_db]} {
  utl::error FLW 1300 "eco3: $start_db is missing"
}
read_db $start_db
prepare_design

set block [ord::get_db_block]
set reports $flow_out/reports
set units [$block getDbUnitsPerMicron]
set eco3_script [file normalize [info script]]
set eco_script [file join $flow_dir eco.tcl]

# start state
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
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

proc um {value} {
  format %.2f [expr {$value / double($::units)}]
}

# metal and cut layers of a wire
proc wire_layers {net} {
  set block [$net getBlock]
  set layers {}
  foreach shape [wire_shapes $net] {
    if {[lindex $shape 0] ne "via"} {
      dict set layers [lindex $shape 0] 1
      continue
    }
    foreach box [[find_via $block [lindex $shape 1]] getBoxes] {
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  return [dict keys $layers]
}

proc compare_layers {first second} {
  set tech [ord::get_db_tech]
  expr {[[$tech findLayer $first] getNumber] - [[$tech findLayer $second] getNumber]}
}

set start_cells [cell_state]
set start_pins [net_pins]

# fix table
source [environment ECO3_FIX [file join $flow_dir eco3_fix.tcl]]
set island apb_west
set island_high [$block findNet spare_${island}_high]
set island_low [$block findNet spare_${island}_low]
if {$island_high eq "NULL" || $island_low eq "NULL"} {
  utl::error FLW 1301 "eco3: island $island has no tie nets"
}
set island_set [lindex [lsearch -inline -index 0 $spare_islands $island] 6]
set spares {}
foreach name $fix_spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp "^spare_${island}_(.+)_(\[0-9\]+)\$" $name -> kind index]
      || ![dict exists $spare_kinds $kind] || $index >= [dict get $spare_sets $island_set $kind]} {
    utl::error FLW 1302 "eco3: $name is no spare of the $island island"
  }
  if {[[$inst getMaster] getName] ne [dict get $spare_kinds $kind] || [$inst getPlacementStatus] ne "FIRM"
      || ![$inst isDoNotTouch]} {
    utl::error FLW 1303 "eco3: $name is not a fixed, dont-touch [dict get $spare_kinds $kind]"
  }
  # the flop's clock, scan input and scan enable stay on the tree and the chain
  set tie [expr {$kind in $spare_high_kinds ? $island_high : $island_low}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$kind eq "flop" && $pin in {CLK SI SE}} {
      continue
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
      utl::error FLW 1304 "eco3: $name/$pin is not on [$tie getName]"
    }
    if {[$iterm isOutputSignal] && $kind ne "flop" && [$iterm getNet] ne "NULL"} {
      utl::error FLW 1304 "eco3: $name/$pin already drives [[$iterm getNet] getName]"
    }
  }
  dict set spares $name $inst
}

# Every pin of the table that is not on a named spare must be a load of a start gate.
set start_gate_nets {}
foreach {name purpose} $fix_start_gates {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1305 "eco3: no start gate $name"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set start_gate_nets [$iterm getNet] $name
    }
  }
}
set connections {}
set moved_loads {}
foreach {inst_name pin net_name} $fix_connections {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL"} {
    utl::error FLW 1306 "eco3: no pin $inst_name/$pin"
  }
  if {![dict exists $spares $inst_name]} {
    set old [$iterm getNet]
    if {$old eq "NULL" || ![dict exists $start_gate_nets $old]} {
      utl::error FLW 1307 "eco3: $inst_name/$pin is neither on a named spare nor a load of a start gate"
    }
    dict lappend moved_loads [dict get $start_gate_nets $old] $inst_name/$pin
  }
  lappend connections $iterm $net_name
}

# connections
# The spares are dont-touch, which refuses any connection, so the named spares alone are
# released for the rewiring.
dict for {name inst} $spares {
  $inst setDoNotTouch 0
}
set created {}
foreach {iterm net_name} $connections {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    lappend created $net_name
  }
  $iterm disconnect
  $iterm connect $net
}
dict for {name inst} $spares {
  $inst setDoNotTouch 1
}

dict for {name inst} $spares {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend pins [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
    }
  }
  lassign [$inst getLocation] x y
  utl::info FLW 1308 [format "eco3: spare %-24s %-20s at %7s %7s um  %s" $name [[$inst getMaster] getName] [um $x] [um $y] [join $pins]]
}
foreach {name purpose} $fix_start_gates {
  set inst [$block findInst $name]
  set loads [expr {[dict exists $moved_loads $name] ? [join [dict get $moved_loads $name] {, }] : "none"}]
  utl::info FLW 1309 "eco3: start gate $name [[$inst getMaster] getName] loses $loads ($purpose)"
}

# nets whose pins changed
set fix_nets {}
dict for {name pins} [net_pins] {
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
    lappend fix_nets [$block findNet $name]
  }
}
set layers_before {}
foreach net $fix_nets {
  foreach layer [wire_layers $net] {
    dict set layers_before $layer 1
  }
}
utl::info FLW 1310 "eco3: [llength $fix_nets] nets with changed pins ([llength $created] new): [join [lmap net $fix_nets {$net getName}]]"

# untouched nets stranded on a pin
# A wire that meets a pin away from its access points can stop a later route with DRT-1231 (see
# flow/eco.tcl). Release 1.3 may route nothing but the fix's own nets, so such a net stops the
# stage.
source [file join $flow_dir pin_contacts.tcl]
lassign [gcell_lines $block] lines_x lines_y
set access_points [access_point_table $block]
set track_pitch [track_pitch $block M1]
set fix_names [dict create]
foreach net $fix_nets {
  dict set fix_names [$net getName] 1
}
set stranded {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $fix_names [$net getName]]} {
    continue
  }
  if {[llength [stranded_pin_contacts $net $access_points $track_pitch $lines_x $lines_y]]} {
    lappend stranded [$net getName]
  }
}
if {[llength $stranded]} {
  utl::error FLW 1311 "eco3: [llength $stranded] untouched nets meet a pin away from its access points: [join $stranded]"
}

# scratch route
# The fix's nets lose their wires and guides here, and the scratch session routes them on the DEF
# of this database up to the top layer of the fix.
set eco3_top_layer M4
foreach net $fix_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}
set route_def $flow_out/eco3_held.def
set route_nets $reports/eco3_nets.txt
set route_out $flow_out/eco3_routed.odb
write_def $route_def
set channel [open $route_nets w]
puts $channel [join [lmap net $fix_nets {$net getName}] \n]
close $channel
set route_log $reports/eco3_route.log
if {[catch {exec env ECO3_ROUTE_DEF=$route_def ECO3_ROUTE_NETS=$route_nets ECO3_ROUTE_OUT=$route_out \
    ECO3_TOP_LAYER=$eco3_top_layer openroad -exit -no_init -threads [ord::thread_count] $eco3_script \
    > $route_log 2>@1}]} {
  set channel [open $route_log r]
  set message "no error line"
  regexp {\[ERROR [^\n]*} [read $channel] message
  close $channel
  utl::error FLW 1312 "eco3: scratch route failed ($message), see $route_log"
}

# wires back into this database
# Paths, vias, patches and pins are copied opcode by opcode; vias, layers and pins are found by
# name, and each junction takes the id of its copied point.
proc copy_wire {source target} {
  set block [$target getBlock]
  set tech [[$block getDataBase] getTech]
  set wire [$source getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $target]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set junctions [dict create]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH} {
      $encoder newPath [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
    } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
      $encoder newPath [dict get $junctions [$decoder getJunctionValue]] [$decoder getWireType]
    } elseif {$opcode == $odb::dbWireDecoder_SHORT} {
      $encoder newPathShort [dict get $junctions [$decoder getJunctionValue]] \
        [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint]]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint_ext]]
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set name [expr {$opcode == $odb::dbWireDecoder_VIA ? [[$decoder getVia] getName] : [[$decoder getTechVia] getName]}]
      set via [find_via $block $name]
      if {$via eq "NULL"} {
        utl::error FLW 1313 "eco3: the scratch route of [$source getName] uses a via $name that this database lacks"
      }
      if {[$tech findVia $name] ne "NULL"} {
        dict set junctions [$decoder getJunctionId] [$encoder addTechVia $via]
      } else {
        dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
      }
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set index [$decoder getJunctionId]
      $encoder addRect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    } elseif {$opcode == $odb::dbWireDecoder_ITERM} {
      set iterm [$decoder getITerm]
      $encoder addITerm [[$block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
    } elseif {$opcode == $odb::dbWireDecoder_BTERM} {
      $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
    } else {
      utl::error FLW 1313 "eco3: the scratch route of [$source getName] has a wire opcode $opcode that the copy does not know"
    }
  }
  $encoder end
  foreach guide [$source getGuides] {
    set via_layer [$guide getViaLayer]
    if {$via_layer ne "NULL"} {
      set via_layer [$tech findLayer [$via_layer getName]]
    }
    odb::dbGuide_create $target [$tech findLayer [[$guide getLayer] getName]] $via_layer [$guide getBox] [$guide isCongested]
  }
}

set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $route_out
set routed_block [[$routed_db getChip] getBlock]
set routed 0
foreach net $fix_nets {
  set source [$routed_block findNet [$net getName]]
  if {$source eq "NULL" || [$source getWire] eq "NULL"} {
    utl::error FLW 1314 "eco3: the scratch route left [$net getName] without wires"
  }
  copy_wire $source $net
  if {[wire_shapes $net] ne [wire_shapes $source]} {
    utl::error FLW 1315 "eco3: the copy of [$net getName] differs from its scratch route"
  }
  incr routed
}
odb::dbDatabase_destroy $routed_db
if {$routed != [llength $fix_nets]} {
  utl::error FLW 1316 "eco3: $routed nets routed for [llength $fix_nets] with changed pins"
}

# the new wires on the pins
set fix_stranded {}
foreach net $fix_nets {
  if {[llength [stranded_pin_contacts $net $access_points $track_pitch $lines_x $lines_y]]} {
    lappend fix_stranded [$net getName]
  }
}
if {[llength $fix_stranded]} {
  utl::error FLW 1317 "eco3: the routes of [join $fix_stranded] meet a pin away from its access points"
}
set layers_after {}
foreach net $fix_nets {
  foreach layer [wire_layers $net] {
    dict set layers_after $layer 1
  }
}
utl::info FLW 1318 "eco3: $routed nets routed up to $eco3_top_layer, 0 drc markers, 0 pin contacts away from access points"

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
set removed 0
dict for {name state} $start_cells {
  if {![dict exists $end_cells $name]} {
    incr removed
  }
}
if {$added || $removed || $resized || $moved} {
  utl::error FLW 1322 "eco3: cells added $added, removed $removed, resized $resized, moved $moved, where a metal-only fix changes none"
}
write_checkpoint 5_4_eco
file delete -force $route_def $route_out

# timing on the new wires
exec env ECO_EXTRACT_DB=$flow_out/5_4_eco.odb ECO_EXTRACT_SPEF=$flow_out/5_4_eco.spef \
  openroad -exit -no_init -threads [ord::thread_count] $eco_script > $flow_out/5_4_eco_rcx.log 2>@1
foreach corner {ss ff} {
  read_spef -corner $corner $flow_out/5_4_eco.spef
}
slack_summary 1319 "eco3, routed"
report_checks -scenes ss -path_delay max -group_path_count 5 -digits 1 > $reports/eco3_setup.rpt
report_checks -scenes ff -path_delay min -group_path_count 5 -digits 1 > $reports/eco3_hold.rpt

# paths through the fix's nets; the tie nets carry none
set fix_timing_nets [get_nets [lmap net $fix_nets {$net getName}]]
report_checks -scenes ss -path_delay max -through $fix_timing_nets -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 > $reports/eco3_fix_setup.rpt
report_checks -scenes ff -path_delay min -through $fix_timing_nets -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 > $reports/eco3_fix_hold.rpt
# path slack comes in the constraints' unit, ps
set fix_slacks {}
foreach {corner delay} {ss max ff min} {
  set path [find_timing_paths -scenes $corner -path_delay $delay -through $fix_timing_nets]
  lappend fix_slacks [format "%s %.1f ps at %s" [expr {$delay eq "max" ? "setup" : "hold"}] \
    [get_property $path slack] $corner]
}
utl::info FLW 1320 "eco3: worst paths through the fix's nets: [join $fix_slacks {, }]"
report_check_types -scenes ss -max_slew -max_capacitance -violators > $reports/eco3_design_rules.rpt

utl::info FLW 1321 "eco3: cells added $added, removed $removed, resized $resized, moved $moved (fill included); nets routed $routed; the fix's nets use [join [lsort -command compare_layers [dict keys $layers_before]]] in the start database and [join [lsort -command compare_layers [dict keys $layers_after]]] now"
