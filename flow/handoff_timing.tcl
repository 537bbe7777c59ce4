set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl

proc environment {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set handoff_library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {[info commands suppress_message] ne ""} {
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
}

# OpenSTA passes no rising edge through a clock gate whose SE or ENA is held at 1, so the
# gates' clock arcs are read without their when condition, as sign-off reads them.
proc ungated_copy {path} {
  set folder [environment HANDOFF_LIBERTY build/handoff_work/liberty]
  set copy $folder/[file tail $path]
  if {[file exists $copy] && [file mtime $copy] >= [file mtime $path]} {
    return $copy
  }
  set channel [open $path r]
  set lines {}
  set removed 0
  set previous ""
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $line] && [regexp {timing_type : combinational} $previous]} {
      incr removed
    } else {
      lappend lines $line
    }
    set previous $line
  }
  close $channel
  if {!$removed} {
    error "[file tail $path]: no clock gate arc with a when condition"
  }
  file mkdir $folder
  set channel [open $copy.[pid] w]
  puts -nonewline $channel [join $lines "\n"]
  close $channel
  file rename -force $copy.[pid] $copy
  return $copy
}

# one corner alone, since with several loaded the fast view takes the slow clock to output
proc load_corner_libraries {corner} {
  foreach vt $::vts {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      set path $::handoff_library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
      if {![file readable $path]} {
        error "$path is missing"
      }
      if {$group eq "SEQ"} {
        set path [ungated_copy $path]
      }
      read_liberty $path
    }
  }
  foreach macro $::macros {
    read_liberty $::handoff_library_dir/$macro.lib
  }
}

# Read into an instance, a port net joins the net above it and drops its coupling
# capacitance unless that is kept. Flat timing gives the same either way.
proc read_extracted {spef {instance ""}} {
  set channel [open $spef r]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $channel
  sta::set_path_divider $divider
  if {$instance eq ""} {
    read_spef $spef
  } else {
    read_spef -path $instance -keep_capacitive_coupling $spef
  }
  sta::set_path_divider /
}

# A mode's constraints as sign-off reads them, after the tree. With references 0 the budgets
# count from the clock pins, which spares the arrival search where no budget is timed, and
# with drivers 0 the driving cells are left out and kept in handoff_drivers. Loads are kept
# in handoff_loads.
proc read_mode_constraints {sdc {references 1} {drivers 1}} {
  set ::handoff_loads {}
  rename ::set_load ::handoff_set_load
  proc ::set_load {args} {
    foreach item [lindex $args end] {
      set ports [expr {[catch {get_full_name $item}] ? [get_ports $item] : [list $item]}]
      foreach port $ports {
        dict set ::handoff_loads [get_full_name $port] [lindex $args end-1]
      }
    }
    ::handoff_set_load {*}$args
  }
  set ::handoff_drivers {}
  if {!$drivers} {
    rename ::set_driving_cell ::handoff_set_driving_cell
    proc ::set_driving_cell {args} {
      lappend ::handoff_drivers $args
    }
  }

  set ::clock_tree_built $references
  uplevel #0 [list source $sdc]
  set_propagated_clock [all_clocks]

  rename ::set_load {}
  rename ::handoff_set_load ::set_load
  if {!$drivers} {
    rename ::set_driving_cell {}
    rename ::handoff_set_driving_cell ::set_driving_cell
  }
}

# the worst path of each arc is kept, and whether it meets a macro, which has a typical view only
proc keep_worst {name key value pin} {
  upvar $name margins
  if {[lindex $key 2] eq "early"} {
    set worse [expr {![dict exists $margins $key] || $value < [dict get $margins $key]}]
  } else {
    set worse [expr {![dict exists $margins $key] || $value > [dict get $margins $key]}]
  }
  if {$worse} {
    dict set margins $key $value
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[lsearch -exact $::macros $master] >= 0} {
      dict set ::handoff_macro_arcs $key $master
    } else {
      dict unset ::handoff_macro_arcs $key
    }
  }
}

# The drive delay at each input pin as a top computes it, with the port's net as one
# capacitance at the pin. Keys are {port edge side}. The delay calculator stays lumped after.
proc drive_delays {} {
  set_delay_calculator lumped_cap
  sta::worst_slack_cmd max
  set delays {}
  foreach port [all_inputs] {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set edges [$vertex out_edge_iterator]
    set load [expr {[$edges has_next] ? [lindex [[[$edges next] to_pin] vertices] 0] : ""}]
    $edges finish
    if {$load eq ""} {
      continue
    }
    foreach edge {rise fall} {
      foreach side {min max} {
        set start [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
        set end [sta::vertex_worst_arrival_path_rf $load $edge $side]
        if {$start ne "NULL" && $end ne "NULL"} {
          dict set delays [list [get_full_name $port] $edge $side] [expr {[$end arrival] - [$start arrival]}]
        }
      }
    }
  }
  return $delays
}

# Each input's setup and hold margin at each capturing clock, and each output's latest and
# earliest arrival from each launching clock, in ps and with the constraints' derates and
# drivers. Setup takes the latest data, hold the earliest. They leave out the input's own
# delay and count from the pins, so that a top adds the drive delay that it computes there.
# Keys are {port clock role edge}, role setup, hold, output (latest) or early, edge that of the port.
proc port_margins {} {
  set found {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach end [find_timing_paths -${edge}_from $port -path_delay min_max \
                     -group_path_count 10 -endpoint_path_count 1] {
        if {[$end target_clk] eq "NULL"} {
          continue
        }
        set clock [get_name [$end target_clk]]
        set source [get_full_name [lindex [get_property [$end target_clk] sources] 0]]
        set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        set check [$end margin]

        # the constraints' path delays from ports ignore clock latency
        if {[$end is_path_delay]} {
          set latency 0.0
          set clock_side ""
        } else {
          set latency [$end target_clk_delay]
          set clock_side [expr {[$end min_max] eq "max" ? "min" : "max"}]
        }
        if {[$end min_max] eq "max"} {
          set terms [list $data - $latency + $check - [list $name $edge max]]
          set role setup
        } else {
          set terms [list $latency - $data + $check + [list $name $edge min]]
          set role hold
        }
        if {$clock_side ne ""} {
          lappend terms [expr {$role eq "setup" ? "+" : "-"}] [list $source rise $clock_side]
        }
        lappend found [list $name $clock $role $edge] $terms [$end pin]
      }
    }
  }

  # every register launches on the rising edge
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach end [find_timing_paths -${edge}_to $port -path_delay min_max -group_path_count 10 -endpoint_path_count 1] {
        set clock [get_property $end startpoint_clock]
        if {$clock eq ""} {
          continue
        }
        set role [expr {[$end min_max] eq "max" ? "output" : "early"}]
        set source [get_full_name [lindex [get_property $clock sources] 0]]
        set terms [list [expr {[$end data_arrival_time] - [$clock time rise]}] - [list $source rise [$end min_max]]]
        lappend found [list $name [get_name $clock] $role $edge] $terms [get_property $end startpoint]
      }
    }
  }

  # drive delays replace those of the extracted port nets
  set drives [drive_delays]
  set margins {}
  set ::handoff_macro_arcs {}
  foreach {key terms pin} $found {
    set value [lindex $terms 0]
    foreach {sign term} [lrange $terms 1 end] {
      if {[llength $term] == 3} {
        if {![dict exists $drives $term]} {
          error "no drive delay at $term"
        }
        set term [dict get $drives $term]
      }
      set value [expr {$sign eq "+" ? $value + $term : $value - $term}]
    }
    keep_worst margins $key [expr {1e12 * $value}] $pin
  }
  return $margins
}
