source flow/common.tcl
load_checkpoint 3_pdn

set block [ord::get_db_block]

# global placement
# Synthesis buffers go first. Timing-driven placement rebuffers those nets itself, and with
# the buffers left in it ran three times longer for the same slack.
remove_buffers
global_placement -timing_driven -density $place_density

# An output that logic drives directly gets a buffer of its own, which also feeds nothing
# inside. Repair had buffered rec_tvalid in every run until the sorted netlist of commit
# 696c647 left it on a NOR2 that also feeds an AND3, and sign-off's port buffer check failed.
set port_buffer [[ord::get_db] findMaster $port_buffer_cell]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [regexp {^(BUF|INV|TIE)} [[$driver getMaster] getName]]} {
    continue
  }
  # The port keeps its net, whose name is the port's, and the logic moves to a new net. The
  # other way round, the netlist names the logic's net like the port and loops (R16).
  set name [$bterm getName]
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$name]
  set inner_net [odb::dbNet_create $block ${name}_inner]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  [$buffer findITerm A] connect $inner_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  utl::info FLW 402 "$name: port buffer after [[$driver getMaster] getName] [$driver getName]"
}
estimate_parasitics -placement

# electrical repair
repair_design
detailed_placement
estimate_parasitics -placement

# setup repair at the slow corner
repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# reports
set reports $flow_out/reports
file mkdir $reports
report_checks -corner ss -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/place_paths.rpt
report_checks -corner ff -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt

set cells 0
set cell_area 0.0
set flops 0
set clock_gates 0
set buffers 0
set taps 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    incr taps
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match ICG* [$master getName]]} {
    incr clock_gates
  } elseif {[$master isSequential]} {
    incr flops
  } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
    incr buffers
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}

set summary [list \
  [format "wns_ss_ps %.1f" [sta::worst_slack -max]] \
  [format "tns_ss_ps %.1f" [sta::total_negative_slack -max]] \
  [format "worst_hold_ps %.1f" [sta::worst_slack -min]] \
  "standard_cells $cells" \
  "flops $flops" \
  "clock_gates $clock_gates" \
  "buffers_and_inverters $buffers" \
  "taps $taps" \
  "macros $macros" \
  [format "cell_area_um2 %.1f" $cell_area] \
  [format "macro_area_um2 %.1f" $macro_area] \
  [format "core_area_um2 %.1f" $core_area] \
  [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]]
set channel [open $reports/place_summary.rpt w]
puts $channel [join $summary "\n"]
close $channel
utl::info FLW 401 "placed: [join $summary {, }]"

write_checkpoint 4_place
