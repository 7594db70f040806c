# Every rising-edge flop becomes the scan flop of its drive strength, SE on scan_en. SI stays open
# until the chains are stitched after global placement. The reset synchronizer and the first stage
# of every synchronizer keep their plain flops, so no chain shifts through a metastable stage.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  utl::error FLW 121 "port scan_en has no net"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  if {[string match u_reset_sync* $name] || [regexp {sync[^.]*[./]stage_1} $name]} {
    lappend kept $name
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 122 "no SDFHx${drive}_ASAP7_75t_${flavor} in the libraries"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  incr swapped
}

utl::info FLW 123 "$swapped flops swapped to scan flops, [llength $kept] kept out of the chains"
foreach name $kept {
  utl::info FLW 124 "not in a chain: $name"
}
