# Scan swap: plain flops become SDFH/SDFL scan flops of the same drive and Vt
#
# scan_replace crashes on ASAP7, so the swap is done in odb. The scan flop has
# extra SE and SI pins, which swapMaster refuses, so each flop is rebuilt
# under its own name. SE goes to scan_en now; SI stays open until
# scan_stitch.tcl builds the chains after global placement. The synchronizer
# flops (u_stage1 and u_stage2 inside grd_sync and grd_reset_sync) stay as
# they are. ASAP7's scan flops have only QN, like the flops they replace.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 911 "No scan_en net to drive the scan enables"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[1-3])_(.*)$} $master_name -> edge drive flavor]} {
    continue
  }
  if {[regexp {[/.]u_stage[12]$} $name]} {
    incr kept
    continue
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_master [$db findMaster SDF${edge}${drive}_$flavor]
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan swap: $swapped flops replaced by scan flops, $kept synchronizer flops kept"
