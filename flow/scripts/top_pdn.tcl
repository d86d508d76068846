# Top power grid: rails and straps around the slices, M8/M9 mesh
#
# The M7 wires that join the slices' M6 supply pins to the mesh are added
# after pdngen by top_pdn_m7.tcl: with one M7 track in five reserved they
# must be minimum-width wires on free tracks.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M9

# Rails and straps in the spine, channels and margins
#
# The slices block M1 to M6, so these straps stop at the slice edges: M5
# runs down the channels and margins, M6 along the spine and margins. Over
# the slices the top uses M6 only on its reserved tracks, for signals.
#
# The spine's horizontal tracks are the top's scarcest resource (wire plan).
# M6 straps of 0.288 um every 2.56 um took 12 of every 40 M6 tracks there;
# the spine's own cells draw little, and the M7 wires feed the M6 straps
# every 2.56 um, so the straps are 0.16 um (the next width in the layer's
# width table) every 5.12 um, which frees about a fifth of the spine's M6
# (top-grt-5: overflow 10,973 to 5,981). The top's drop is not yet measured
# with them.
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.16 -spacing 0.096 -pitch 5.12 -offset 0.4

# Mesh for the chip's bumps, a VDD and a VSS strap every 20 um each way
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.4 -pitch 20.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 20.0 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114
