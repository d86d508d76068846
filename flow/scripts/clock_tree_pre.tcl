# Before the clock tree: padding, clock wire estimate, SRAM clocks held back

source $::env(KIT_DIR)/padding.tcl

# Clock wires are estimated on the trunk layer. The platform's default
# (about 51 ohm/um) is nearly three times M5's, which builds a tree with
# far too many buffers.
set_wire_rc -clock -layer M5

# SRAM clock pins
#
# The tree builder puts macros on a tree of their own, balanced apart from
# the registers, which clocks the SRAMs well before the flops that feed
# them. So the SRAM clock pins leave their net here and are put on the
# register tree's nearest leaf after it is built (clock_tree_post.tcl).
set ::grd_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] || [[$iterm getMTerm] getSigType] eq "CLOCK"
        || [[$iterm getMTerm] getName] eq "clk"} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend ::grd_sram_clocks [list $iterm [$net getName]]
        $iterm disconnect
      }
    }
  }
}
puts "Clock tree: [llength $::grd_sram_clocks] SRAM clock pins held back"
