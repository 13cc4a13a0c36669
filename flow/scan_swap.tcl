# SCAN FLIP-FLOP SWAP
# Every DFFHQN becomes the SDFH of the same drive and threshold voltage. Both
# have QN only, so the functional nets stay as they are. SE goes to scan_en, and
# SI stays open until the chains are stitched after global placement. The
# reset synchronizer flip-flops have no scan twin and are left alone.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The twin has two pins more, which swapMaster refuses, so a new instance
# takes the old one's nets and then its name.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 901 "$name: no scan twin for $master"
  }
  set scan [odb::dbInst_create $block $twin "${name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr left
  }
}
utl::info FLW 902 "Scan swap: $swapped flip-flops now SDFH, $left DFFHQN left."
if {$left > 0} {
  utl::error FLW 903 "Scan swap left $left DFFHQN flip-flops."
}
