# Slice M6 power wires and supply pins, after pdngen
#
# A reserved M6 track sits every 0.32 um (0.016 + 0.32 k), and with 0.072 um
# spacing to wide wires no strap wider than the minimum fits between two of
# them. So each net gets minimum-width (0.032 um) wires on free tracks: in one
# 0.32 um window every 2.56 um, VDD on the tracks at 0.080 and 0.208 and VSS
# on those at 0.144 and 0.272. Alternating the nets keeps the V5 cuts on one
# M5 strap 0.128 um apart. Every M6 wire is a supply pin, where the top's M7
# grid lands. Only wires that cross an M5 strap are made: a supply pin that
# reaches nothing makes OpenROAD's grid check fail the whole net.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set um [$block getDbUnitsPerMicron]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set core [$block getCoreArea]

# V5 cut as wide as the M6 wire, with the M5 overhang across the strap
# (11 nm on two opposite sides, as the kit's V5 rules ask)
set strap_via [odb::dbVia_create $block M5_M6_STRAP]
set params [odb::dbViaParams]
$params setBottomLayer $m5
$params setCutLayer [$tech findLayer V5]
$params setTopLayer $m6
$params setXCutSize [expr {round(0.024 * $um)}]
$params setYCutSize [expr {round(0.032 * $um)}]
$params setXBottomEnclosure [expr {round(0.011 * $um)}]
$params setYBottomEnclosure 0
$params setXTopEnclosure [expr {round(0.011 * $um)}]
$params setYTopEnclosure 0
$params setNumCutRows 1
$params setNumCutCols 1
$strap_via setViaParams $params

set pitch [expr {round(2.56 * $um)}]
set half_width [expr {round(0.016 * $um)}]
set wires 0
set vias 0
foreach {net_name centres} {VDD {0.080 0.208} VSS {0.144 0.272}} {
  set net [$block findNet $net_name]

  # M5 straps of this net from pdngen
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m5 && [$box getDX] > [expr {round(0.1 * $um)}]} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  set placed {}

  set swire [odb::dbSWire_create $net ROUTED]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]

  foreach centre $centres {
    for {set y [expr {round($centre * $um)}]} {$y + $half_width <= [$core yMax]} {incr y $pitch} {
      set crossings {}
      foreach strap $straps {
        lassign $strap x y_low y_high
        if {$y - $half_width >= $y_low && $y + $half_width <= $y_high && ![dict exists $placed $x,$y]} {
          lappend crossings $x
          dict set placed $x,$y 1
        }
      }
      if {![llength $crossings]} {
        continue
      }
      odb::dbSBox_create $swire $m6 [$core xMin] [expr {$y - $half_width}] \
        [$core xMax] [expr {$y + $half_width}] STRIPE $odb::dbSBox_HORIZONTAL
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m6 [$core xMin] [expr {$y - $half_width}] \
        [$core xMax] [expr {$y + $half_width}]
      $pin setPlacementStatus FIRM
      incr wires
      foreach x $crossings {
        odb::dbSBox_create $swire $strap_via $x $y STRIPE
        incr vias
      }
    }
  }
}

puts "Slice M6 power: $wires minimum-width wires, $vias V5 vias"
