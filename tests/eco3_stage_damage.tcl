# Damaged copies of release 1.2's final database for the release 1.3 stage's stops.
#   access: the access points of a master used once in the block are removed, so that the wires
#           of its untouched nets meet its pins away from any access point
#   ring:   routing blockages on M1 to M4 close a ring round a start gate's load that the fix
#           connects, so that its new net cannot leave the ring without a short
# DAMAGE names the kind, DAMAGE_START the database read, DAMAGE_OUT the copy written.
source flow/eco3_fix.tcl
set kind $::env(DAMAGE)
read_db $::env(DAMAGE_START)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# instances and nets that the fix table names
set fix_insts {}
set fix_net_names {}
foreach {inst_name pin net_name} $fix_connections {
  dict set fix_insts $inst_name 1
  dict set fix_net_names $net_name 1
}

switch $kind {
  access {
    set counts {}
    foreach inst [$block getInsts] {
      dict lappend counts [[$inst getMaster] getName] $inst
    }
    set chosen ""
    foreach name [lsort [dict keys $counts]] {
      set insts [dict get $counts $name]
      set inst [lindex $insts 0]
      if {[llength $insts] != 1 || [string match spare_* [$inst getName]] || [dict exists $fix_insts [$inst getName]]
          || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      # every signal pin on a routed net that the fix does not touch
      set routed 1
      set signal 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        incr signal
        if {[$net getWire] eq "NULL" || [dict exists $fix_net_names [$net getName]]} {
          set routed 0
        }
      }
      if {$routed && $signal} {
        set chosen $inst
        break
      }
    }
    if {$chosen eq ""} {
      puts "no master is used once with routed nets"
      exit 1
    }
    set master [$chosen getMaster]
    set removed 0
    foreach point [$block getAccessPoints] {
      set mpin [$point getMPin]
      if {$mpin ne "NULL" && [[$mpin getMTerm] getMaster] eq $master} {
        odb::dbAccessPoint_destroy $point
        incr removed
      }
    }
    if {!$removed} {
      puts "master [$master getName] has no access points"
      exit 1
    }
    set nets {}
    foreach iterm [$chosen getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    set nets [lsort $nets]
    puts "removed $removed access points of [$master getName], used once by [$chosen getName] on [join $nets]"
    set channel [open $::env(DAMAGE_OUT).nets w]
    puts $channel [join $nets \n]
    close $channel
  }
  ring {
    # the start gate's load furthest from the spares, the read multiplexer's gate
    set inst [$block findInst u_regs._642_]
    if {$inst eq "NULL" || ![dict exists $fix_insts [$inst getName]]} {
      puts "the fix table connects no u_regs._642_"
      exit 1
    }
    set box [$inst getBBox]
    set gap [expr {2 * $units}]
    set width [expr {$units / 2}]
    set x1 [expr {[$box xMin] - $gap}]
    set y1 [expr {[$box yMin] - $gap}]
    set x2 [expr {[$box xMax] + $gap}]
    set y2 [expr {[$box yMax] + $gap}]
    set tech [$block getTech]
    foreach layer_name {M1 M2 M3 M4} {
      set layer [$tech findLayer $layer_name]
      foreach {a b c d} [list \
          $x1 $y1 $x2 [expr {$y1 + $width}] \
          $x1 [expr {$y2 - $width}] $x2 $y2 \
          $x1 $y1 [expr {$x1 + $width}] $y2 \
          [expr {$x2 - $width}] $y1 $x2 $y2] {
        odb::dbObstruction_create $block $layer $a $b $c $d
      }
    }
    puts [format "ring of blockages on M1 to M4 round [$inst getName], %.2f by %.2f um" \
      [expr {($x2 - $x1) / double($units)}] [expr {($y2 - $y1) / double($units)}]]
  }
  default {
    puts "unknown damage $kind"
    exit 1
  }
}
write_db $::env(DAMAGE_OUT)
