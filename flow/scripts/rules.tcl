# Product layout rules added to a run-time copy of the ASAP7 platform
#
# Run as: openroad -no_init -exit flow/scripts/rules.tcl
# with PLATFORM_DIR (the installed asap7 platform) and KIT_DIR (output folder).
# Every rule here only takes resources away from the tools (tracks, layers,
# sites), so nothing the stock kit forbids becomes legal.

proc write_file {path text} {
  set out [open $path w]
  puts -nonewline $out $text
  close $out
}

set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)
file mkdir $kit

# Run-time copy of the platform files the rules touch
file copy -force $platform/openRoad/make_tracks.tcl $kit/stock_make_tracks.tcl
file copy -force $platform/fastroute.tcl $kit/stock_fastroute.tcl

# Reserved tracks
#
# M6 (horizontal) and M7 (vertical) have a 0.064 um pitch and their first
# track at 0.016 um. Track n is reserved when n is a multiple of 5, so the
# reserved tracks sit at 0.016 + 0.32 k and the four free ones at 0.080,
# 0.144, 0.208 and 0.272 um past each of them. Only the free tracks are made,
# so the router can put no preferred-direction wire or via landing on a
# reserved one. A slice is reserved on M6 (the top routes there over it), the
# top on M7 (the chip routes there). The slice outline is 0.032 um above a
# multiple of 0.32 um tall, so its MX copy keeps the same tracks reserved.
set pitch 0.064
set first 0.016
set period [expr {5 * $pitch}]
set free_offsets {}
foreach n {1 2 3 4} {
  lappend free_offsets [format %.3f [expr {$first + $n * $pitch}]]
}

proc track_lines {layer direction stock_offset stock_pitch free_offsets period} {
  set lines ""
  foreach offset $free_offsets {
    if {$direction eq "horizontal"} {
      append lines "make_tracks $layer -x_offset $stock_offset -x_pitch $stock_pitch\
        -y_offset $offset -y_pitch $period\n"
    } else {
      append lines "make_tracks $layer -x_offset $offset -x_pitch $period\
        -y_offset $stock_offset -y_pitch $stock_pitch\n"
    }
  }
  return $lines
}

set stock_file [open $kit/stock_make_tracks.tcl]
set stock [split [string trim [read $stock_file]] "\n"]
close $stock_file

foreach {level layer direction wrong_offset wrong_pitch} {
  grd_slice M6 horizontal 0.012 0.048
  grd_top   M7 vertical   0.016 0.064
} {
  set text "# Routing tracks for $level: stock ASAP7 tracks, with one $layer track in\n"
  append text "# five (0.016 + 0.32 k um) left out for the level above\n"
  foreach line $stock {
    if {[lindex $line 1] eq $layer} {
      append text [track_lines $layer $direction $wrong_offset $wrong_pitch $free_offsets $period]
    } elseif {[string trim $line] ne ""} {
      append text "$line\n"
    }
  }
  write_file $kit/make_tracks_$level.tcl $text
}

# Clock trunk layers
#
# The global router gives the -clock layer range to clock nets that drive
# only other clock buffers (the trunks); leaf nets to the registers keep the
# signal range. Stock layer adjustment (0.25) is kept.
foreach {level signal_layers trunk_layers} {
  grd_slice M2-M6 M5-M6
  grd_top   M2-M7 M6-M7
} {
  set text "# Global routing for $level: stock adjustment, clock trunks on $trunk_layers\n"
  append text "set_global_routing_layer_adjustment $signal_layers 0.25\n"
  append text "set_routing_layers -signal $signal_layers -clock $trunk_layers\n"
  write_file $kit/fastroute_$level.tcl $text
}

# Padding for cells with six or more signal pins
#
# One site (0.054 um) on each side. Supply pins do not count; clock pins do.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavor {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $lefs {
  read_lef $lef
}

set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isCore]} {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins >= 6} {
      lappend padded [$master getName]
    }
  }
}
set padded [lsort $padded]

set text "# One site of padding each side of every cell with six or more signal pins\n"
append text "# ([llength $padded] masters over the R, L and SL libraries). Source before each\n"
append text "# legalization; only masters loaded in the session are named.\n"
append text "set padded_masters {\n"
foreach name $padded {
  append text "  $name\n"
}
append text "}\n\n"
append text "set loaded_masters {}\n"
append text "foreach name \$padded_masters {\n"
append text "  if {\[\[ord::get_db\] findMaster \$name\] ne \"NULL\"} {\n"
append text "    lappend loaded_masters \$name\n"
append text "  }\n"
append text "}\n"
append text "set_placement_padding -masters \$loaded_masters -left 1 -right 1\n"
write_file $kit/padding.tcl $text

puts "rules: [llength $padded] padded masters, tracks and trunk layers written to $kit"
