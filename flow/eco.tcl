set ::clock_tree_built 1
source flow/common.tcl
load_checkpoint 5_3_route

set block [ord::get_db_block]
set reports $flow_out/reports

# the scene commands answer in seconds
proc slack_summary {label} {
  set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ss] max]}]
  set setup_total [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ff] min]}]
  set hold_slow [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ss] min]}]
  utl::info FLW 1001 [format "%s: setup wns %.1f ps, tns %.1f ps at ss, hold wns %.1f ps at ff, %.1f ps at ss" \
    $label $setup $setup_total $hold $hold_slow]
}

# Parasitics of the routed wires, as sign-off extracts them: the kit's cut resistances (ohms,
# as in its setRC.tcl) on the technology, which has none, and one set of rules for both
# corners. The extractor keeps its result in the database, so the timer reads it back
# through a SPEF for each corner.
proc read_routed_parasitics {spef} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::kit_platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

define_process_corner -ext_model_index 0 X
read_routed_parasitics $flow_out/5_3_route.spef
slack_summary "routed"
report_checks -scenes ff -path_delay min -group_path_count 20 -digits 1 > $reports/eco_hold_before.rpt

# cells as routed
set port_buffer_cell BUFx4_ASAP7_75t_SL
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# port buffers
# An input that switches must meet a buffer or a register first. The flow leaves a few inputs
# on their logic (the two ready inputs, rdret_valid and the resets), so each gets a buffer
# beside its pin.
set port_buffer_master [[ord::get_db] findMaster $port_buffer_cell]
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
  utl::info FLW 1005 "$name: buffer for [llength $loads] loads"
}

# slew
# repair_design leaves the inverted APB reset of the start hold register (one INVx1 for 128
# loads, 1 ns of slew) as it is, so drivers of pins over their slew limit are sized up.
repair_design
set slew_report $reports/eco_slew.rpt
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
    utl::warn FLW 1006 "$name ($master_name) drives a net over its slew limit and has no larger size here"
    continue
  }
  $driver swapMaster [[ord::get_db] findMaster ${kind}x8[string map {f {}} $suffix]]
  utl::info FLW 1007 "$name sized from $master_name to [[$driver getMaster] getName]"
}

# repair
# Hold first with the delay cells that placement bars, then setup, each with a small margin.
# The router follows every change from the incremental start.
set eco_hold_margin 5
set eco_setup_margin 5
global_route -start_incremental
unset_dont_use [get_lib_cells */HB*]
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2} message]} {
  utl::warn FLW 1002 "hold repair stopped: $message"
}
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
detailed_placement
check_placement -verbose

# Nets of new, moved or resized cells lose their wires, so that the router lays them again
# to the pins where they now are.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $routed $name] && [dict get $routed $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 1003 "[dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# detailed route of the touched nets
file delete -force $reports/eco_drc.rpt
detailed_route \
  -output_drc $reports/eco_drc.rpt \
  -verbose 1
set markers 0
if {[file readable $reports/eco_drc.rpt]} {
  set channel [open $reports/eco_drc.rpt r]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}

# timing on the new wires
read_routed_parasitics $flow_out/5_4_eco.spef
slack_summary "after the eco"
utl::info FLW 1004 "eco: $markers drc markers"
report_checks -scenes ss -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/eco_paths.rpt
report_checks -scenes ff -path_delay min -group_path_count 20 -digits 1 > $reports/eco_hold.rpt

write_checkpoint 5_4_eco
