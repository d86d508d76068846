# Top M7 power wires, after pdngen
#
# A reserved M7 track sits every 0.32 um (0.016 + 0.32 k), so each net gets
# minimum-width (0.032 um) wires on free tracks: in one 0.32 um window every
# 2.56 um, VDD on the track at 0.080 and VSS on the one at 0.208. Each wire
# runs the full height of the block and takes a V6 via wherever it crosses
# M6 of its own net (the slices' supply pins and the top's spine straps),
# and V7 vias into every M8 strap of its net. The nets are 0.128 um apart,
# which keeps the cuts of different nets clear of each other.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set um [$block getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set die [$block getDieArea]

set pitch [expr {round(2.56 * $um)}]
set half_width [expr {round(0.016 * $um)}]
set cut_pitch [expr {round(0.128 * $um)}]
set cut_margin [expr {round(0.05 * $um)}]

# Horizontal shapes of a net on one layer: {y_low y_high x_low x_high}
proc net_shapes {net layer} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend shapes [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      }
    }
  }
  return $shapes
}

# Supply pin shapes of every slice on M6, in top coordinates
proc slice_pin_shapes {block net_name layer} {
  set shapes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "grd_slice"} {
      continue
    }
    set box [$inst getBBox]
    set mirrored [expr {[$inst getOrient] eq "MX"}]
    foreach mpin [[$master findMTerm $net_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $layer} {
          continue
        }
        if {$mirrored} {
          set y_low [expr {[$box yMax] - [$shape yMax]}]
          set y_high [expr {[$box yMax] - [$shape yMin]}]
        } else {
          set y_low [expr {[$box yMin] + [$shape yMin]}]
          set y_high [expr {[$box yMin] + [$shape yMax]}]
        }
        lappend shapes [list $y_low $y_high [expr {[$box xMin] + [$shape xMin]}] \
          [expr {[$box xMin] + [$shape xMax]}]]
      }
    }
  }
  return $shapes
}

# Vias from one M7 wire into the horizontal shapes that it crosses; at most
# one cut across a minimum-width shape, a column of cuts along a wider one.
# Returns their centres.
proc via_places {x half_width shapes cut_pitch cut_margin} {
  set places {}
  foreach shape $shapes {
    lassign $shape y_low y_high x_low x_high
    if {$x - 2 * $half_width < $x_low || $x + 2 * $half_width > $x_high} {
      continue
    }
    if {$y_high - $y_low < 2 * $cut_margin + $cut_pitch} {
      lappend places [expr {($y_low + $y_high) / 2}]
      continue
    }
    for {set y [expr {$y_low + $cut_margin}]} {$y <= $y_high - $cut_margin} {incr y $cut_pitch} {
      lappend places $y
    }
  }
  return $places
}

set wires 0
set skipped 0
set slice_vias 0
set strap_vias 0
set mesh_vias 0
foreach {net_name centre} {VDD 0.080 VSS 0.208} {
  set net [$block findNet $net_name]
  set slice_shapes [slice_pin_shapes $block $net_name $m6]
  set strap_shapes [net_shapes $net $m6]
  set mesh_shapes [net_shapes $net $m8]
  set swire [odb::dbSWire_create $net ROUTED]

  for {set x [expr {round($centre * $um)}]} {$x + $half_width <= [$die xMax]} {incr x $pitch} {
    set slice_places [via_places $x $half_width $slice_shapes $cut_pitch $cut_margin]
    set strap_places [via_places $x $half_width $strap_shapes $cut_pitch $cut_margin]
    set mesh_places [via_places $x $half_width $mesh_shapes $cut_pitch $cut_margin]

    # A wire that meets no shape of its net would be a floating piece of the
    # supply, as the edge wires of top-route-3 were
    if {![llength $mesh_places] && ![llength $slice_places] && ![llength $strap_places]} {
      incr skipped
      continue
    }
    odb::dbSBox_create $swire $m7 [expr {$x - $half_width}] [$die yMin] \
      [expr {$x + $half_width}] [$die yMax] STRIPE $odb::dbSBox_VERTICAL
    incr wires
    foreach y [concat $slice_places $strap_places] {
      odb::dbSBox_create $swire $via67 $x $y STRIPE
    }
    foreach y $mesh_places {
      odb::dbSBox_create $swire $via78 $x $y STRIPE
    }
    incr slice_vias [llength $slice_places]
    incr strap_vias [llength $strap_places]
    incr mesh_vias [llength $mesh_places]
  }
  puts "Top M7 power: $net_name meets [llength $slice_shapes] slice pin wires"
}

puts "Top M7 power: $wires minimum-width wires, $slice_vias V6 vias to slice pins,\
  $strap_vias V6 vias to spine straps, $mesh_vias V7 vias to the mesh, $skipped tracks left empty"
