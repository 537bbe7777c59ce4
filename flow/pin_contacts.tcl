# The detailed router's windows are made of whole gcells, 7 by 7 in its first iterations, at
# offsets of 0, -2 and -5 gcells in iterations 0 to 2 and at any offset later.
set pin_contact_window 7
set pin_contact_offsets {0 -2 -5}

# gcell lines, closed by the die edge
proc gcell_lines {block} {
  set grid [$block getGCellGrid]
  set die [$block getDieArea]
  set lines_x [$grid getGridX]
  set lines_y [$grid getGridY]
  if {[lindex $lines_x end] < [$die xMax]} {
    lappend lines_x [$die xMax]
  }
  if {[lindex $lines_y end] < [$die yMax]} {
    lappend lines_y [$die yMax]
  }
  return [list $lines_x $lines_y]
}

# gcells whose closed span holds a coordinate: one, or two on a line
proc gcell_spans {lines value} {
  set last [expr {[llength $lines] - 2}]
  set index [lsearch -sorted -integer -bisect $lines $value]
  set index [expr {min(max($index, 0), $last)}]
  set spans [list $index]
  if {[lindex $lines $index] == $value && $index > 0} {
    lappend spans [expr {$index - 1}]
  }
  return $spans
}

proc apply_orient {orient x y} {
  switch -- $orient {
    R0 { return [list $x $y] }
    R90 { return [list [expr {-$y}] $x] }
    R180 { return [list [expr {-$x}] [expr {-$y}]] }
    R270 { return [list $y [expr {-$x}]] }
    MY { return [list [expr {-$x}] $y] }
    MYR90 { return [list [expr {-$y}] [expr {-$x}]] }
    MX { return [list $x [expr {-$y}]] }
    MXR90 { return [list $y $x] }
  }
  error "unknown orientation $orient"
}

# every access point of the library, by master pin
proc access_point_table {block} {
  set table [dict create]
  foreach point [$block getAccessPoints] {
    set mpin [$point getMPin]
    if {$mpin eq "NULL"} {
      continue
    }
    dict lappend table $mpin [list [[$point getLayer] getName] {*}[$point getPoint]]
  }
  return $table
}

# pin shapes of a net as layer, box and owner; the owner is an instance pin or a port
proc net_pin_shapes {net} {
  set shapes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set transform [$inst getTransform]
    lassign [$transform getOffset] offset_x offset_y
    set orient [$transform getOrient]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        lassign [apply_orient $orient [$box xMin] [$box yMin]] x1 y1
        lassign [apply_orient $orient [$box xMax] [$box yMax]] x2 y2
        lappend shapes [list [$layer getName] \
          [expr {min($x1, $x2) + $offset_x}] [expr {min($y1, $y2) + $offset_y}] \
          [expr {max($x1, $x2) + $offset_x}] [expr {max($y1, $y2) + $offset_y}] $iterm]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] $bterm]
      }
    }
  }
  return $shapes
}

# Access points of a pin, as the router takes them: those of the instance's own orientation,
# which are kept relative to the instance's lower left corner and lie on its pin shapes. The
# points of the other track offset lie half a track pitch away and cannot be told from them,
# so two lists come back: every such point, and those in step with the pin's preferred point.
proc pin_access_points {owner shapes table pitch} {
  if {[catch {$owner getInst} inst]} {
    set points {}
    foreach bpin [$owner getBPins] {
      foreach point [$bpin getAccessPoints] {
        lappend points [list [[$point getLayer] getName] {*}[$point getPoint]]
      }
    }
    return [list $points $points]
  }
  set preferred [dict create]
  foreach point [$owner getPrefAccessPoints] {
    dict set preferred [$point getMPin] [lindex [$point getPoint] 0]
  }
  lassign [$inst getLocation] origin_x origin_y
  set points {}
  set in_step {}
  foreach mpin [[$owner getMTerm] getMPins] {
    if {![dict exists $table $mpin]} {
      continue
    }
    foreach point [dict get $table $mpin] {
      lassign $point layer relative_x relative_y
      set x [expr {$relative_x + $origin_x}]
      set y [expr {$relative_y + $origin_y}]
      foreach shape $shapes {
        lassign $shape shape_layer x1 y1 x2 y2 shape_owner
        if {$shape_owner eq $owner && $shape_layer eq $layer
            && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          lappend points [list $layer $x $y]
          if {![dict exists $preferred $mpin] || ($relative_x - [dict get $preferred $mpin]) % $pitch == 0} {
            lappend in_step [list $layer $x $y]
          }
          break
        }
      }
    }
  }
  return [list [lsort -unique $points] [lsort -unique $in_step]]
}

# pitch of the vertical tracks under the pins
proc track_pitch {block layer_name} {
  set grid [$block findTrackGrid [[$block getTech] findLayer $layer_name]]
  lassign [$grid getGridX] first second
  return [expr {$second - $first}]
}

# via layers and enclosures, by via name
proc via_geometry {via} {
  global via_geometry_cache
  set name [$via getName]
  if {[info exists via_geometry_cache($name)]} {
    return $via_geometry_cache($name)
  }
  set bottom [[$via getBottomLayer] getName]
  set top [[$via getTopLayer] getName]
  set boxes [dict create]
  foreach box [$via getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {$layer ne $bottom && $layer ne $top} {
      continue
    }
    set bound [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $boxes $layer]} {
      lassign [dict get $boxes $layer] x1 y1 x2 y2
      set bound [list [expr {min($x1, [lindex $bound 0])}] [expr {min($y1, [lindex $bound 1])}] \
        [expr {max($x2, [lindex $bound 2])}] [expr {max($y2, [lindex $bound 3])}]]
    }
    dict set boxes $layer $bound
  }
  set via_geometry_cache($name) [list $bottom [dict get $boxes $bottom] $top [dict get $boxes $top]]
  return $via_geometry_cache($name)
}

# Points where a net's wire is read onto a pin: vias, on their bottom layer when the bottom
# enclosure touches a pin shape of the net and on the top layer otherwise, and path ends that
# the wire cuts square (an extension of 0).
proc wire_contact_points {net shapes} {
  set points {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode <= $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y extension
      } else {
        lassign [$decoder getPoint] x y
        set extension -1
      }
      if {[llength $previous]} {
        lassign $previous previous_x previous_y previous_extension
        if {$previous_extension == 0} {
          lappend points [list $layer $previous_x $previous_y end]
        }
        if {$extension == 0} {
          lappend points [list $layer $x $y end]
        }
      }
      set previous [list $x $y $extension]
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      if {$opcode == $odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } else {
        set via [$decoder getTechVia]
      }
      lassign $previous x y
      lassign [via_geometry $via] bottom bottom_box top top_box
      set contact_layer ""
      foreach {via_layer box} [list $bottom $bottom_box $top $top_box] {
        lassign $box bx1 by1 bx2 by2
        foreach shape $shapes {
          lassign $shape shape_layer x1 y1 x2 y2
          if {$shape_layer eq $via_layer && $x + $bx1 <= $x2 && $x + $bx2 >= $x1
              && $y + $by1 <= $y2 && $y + $by2 >= $y1} {
            set contact_layer $via_layer
            break
          }
        }
        if {$contact_layer ne ""} {
          break
        }
      }
      if {$contact_layer ne ""} {
        lappend points [list $contact_layer $x $y via]
      }
      set layer [expr {$layer eq $top ? $bottom : $top}]
      set previous [list $x $y -1]
    }
  }
  return [lsort -unique $points]
}

# Contacts of a net that a window can hold without any access point of their pin. Each is a
# list of pin, layer, x, y, kind, the distance in dbu from the nearest access point to the
# contact's gcell, and the iterations (0 to 2) whose windows would cut the pin off.
proc stranded_pin_contacts {net table pitch lines_x lines_y} {
  if {[$net getWire] eq "NULL"} {
    return {}
  }
  set shapes [net_pin_shapes $net]
  set result {}
  set access [dict create]
  foreach contact [wire_contact_points $net $shapes] {
    lassign $contact layer x y kind
    set owners {}
    foreach shape $shapes {
      lassign $shape shape_layer x1 y1 x2 y2 owner
      if {$shape_layer eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        lappend owners $owner
      }
    }
    foreach owner [lsort -unique $owners] {
      if {![dict exists $access $owner]} {
        dict set access $owner [pin_access_points $owner $shapes $table $pitch]
      }
      # a contact on an access point was laid there by the router
      lassign [dict get $access $owner] every_point points
      if {[lsearch -exact $every_point [list $layer $x $y]] >= 0} {
        continue
      }
      set verdict [contact_windows $x $y $points $lines_x $lines_y]
      if {[llength $verdict]} {
        lappend result [list $owner $layer $x $y $kind {*}$verdict]
      }
    }
  }
  return $result
}

proc any_point_inside {points x1 y1 x2 y2} {
  foreach point $points {
    lassign $point layer x y
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# empty when every gcell holding the contact holds an access point too
proc contact_windows {x y points lines_x lines_y} {
  set spans_x [gcell_spans $lines_x $x]
  set spans_y [gcell_spans $lines_y $y]
  set distance -1
  foreach column $spans_x {
    foreach row $spans_y {
      set x1 [lindex $lines_x $column]
      set x2 [lindex $lines_x $column+1]
      set y1 [lindex $lines_y $row]
      set y2 [lindex $lines_y $row+1]
      if {[any_point_inside $points $x1 $y1 $x2 $y2]} {
        continue
      }
      foreach point $points {
        lassign $point layer point_x point_y
        set gap [expr {max($x1 - $point_x, $point_x - $x2, 0) + max($y1 - $point_y, $point_y - $y2, 0)}]
        if {$distance < 0 || $gap < $distance} {
          set distance $gap
        }
      }
      if {![llength $points]} {
        set distance 0
      }
    }
  }
  if {$distance < 0} {
    return {}
  }

  # windows of the first three iterations
  set iterations {}
  set last_x [expr {[llength $lines_x] - 1}]
  set last_y [expr {[llength $lines_y] - 1}]
  set iteration 0
  foreach offset $::pin_contact_offsets {
    set cut 0
    foreach column $spans_x {
      set start_x [expr {$offset + $::pin_contact_window * int(floor(($column - $offset) / double($::pin_contact_window)))}]
      set x1 [lindex $lines_x [expr {max($start_x, 0)}]]
      set x2 [lindex $lines_x [expr {min($start_x + $::pin_contact_window, $last_x)}]]
      foreach row $spans_y {
        set start_y [expr {$offset + $::pin_contact_window * int(floor(($row - $offset) / double($::pin_contact_window)))}]
        set y1 [lindex $lines_y [expr {max($start_y, 0)}]]
        set y2 [lindex $lines_y [expr {min($start_y + $::pin_contact_window, $last_y)}]]
        if {![any_point_inside $points $x1 $y1 $x2 $y2]} {
          set cut 1
        }
      }
    }
    if {$cut} {
      lappend iterations $iteration
    }
    incr iteration
  }
  return [list $distance $iterations]
}
