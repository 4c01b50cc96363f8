# SCAN FLOP SWAP
# scan_replace crashes on asap7, and swapMaster refuses a master with more pins, so each DFFHQN is replaced by a
# new SDFH of the same drive and name. CLK, D and QN keep their nets and SE joins scan_en. SI is tied back to the
# flop's own QN until the chains are stitched after global placement: a one-flop loop in shift that pulls on no
# placement. The reset synchronizer flops (DFFASRHQN) have no scan twin and stay as they are.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 920 "no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 921 "no SDFHx${drive}_ASAP7_75t_${vt} for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach term {CLK D QN} {
    set net [[$inst findITerm $term] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 924 "$name/$term is not connected"
    }
    dict set nets $term $net
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets { [$flop findITerm $term] connect $net }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
utl::info FLW 922 "$swapped flops replaced by scan flops"

set left 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} { incr left }
}
if {$left} {
  utl::error FLW 923 "$left DFFHQN flops left without a scan twin"
}
