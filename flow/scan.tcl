# =============================================================================
# scan.tcl  Scan flop swap and scan enable
# =============================================================================

source [file dirname [info script]]/load.tcl

read_db $results/2_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]

# -----------------------------------------------------------------------------
# Flop swap
# -----------------------------------------------------------------------------

# Each DFFHQN or DFFLQN takes the SDFH or SDFL of its own drive and Vt, which
# keeps the inverting QN output. Flops with an asynchronous set or reset (the
# reset synchronizers) have no scan twin and stay as they are.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match DFF* [$master getName]]} {
    continue
  }
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
    lappend kept "[$inst getName] ([$master getName])"
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 20 "[$master getName] has no scan twin"
  }
  set name [$inst getName]
  set region [$inst getRegion]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  if {$region ne "NULL"} {
    $region addInst $inst
  }
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }

  # Scan input looped to the flop's own output until the chains are
  # stitched after global placement; it loads QN as a chain will.
  [$inst findITerm SE] connect $enable
  [$inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}
utl::info FLW 21 "$swapped flops swapped to scan flops"
foreach name $kept {
  utl::info FLW 22 "kept without scan: $name"
}

global_connect
save_checkpoint 3_scan
