# SWAP FLOPS FOR SCAN FLOPS
# scan_replace fails on this kit, and swapMaster refuses a master with more pins, so every
# DFFHQNx1 outside the reset synchronizers is rebuilt under its own name as the SDFHx1 of
# its threshold voltage. Both have QN only, so D, CLK and QN keep their nets. SI and SE
# stay open until the chains are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} $master_name -> vt]} {
    continue
  }
  if {[regexp {^u_(core|reg)_reset_sync/} [$inst getName]]} {
    incr kept
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}

# ANY OTHER FLOP STOPS THE FLOW
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name] && ![regexp {^SDFHx1_} $master_name] \
      && ![regexp {^u_(core|reg)_reset_sync/} [$inst getName]]} {
    utl::error FLW 911 "[$inst getName] is a $master_name, which has no scan equivalent in the chains"
  }
}
utl::info FLW 912 "Swapped $swapped flops to SDFHx1, kept $kept reset synchronizer flops"
