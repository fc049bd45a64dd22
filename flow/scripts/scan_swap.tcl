# SCAN FLOP SWAP
# Every DFFHQN becomes the SDFH of the same drive and flavour. SDFH has two
# more pins than DFFHQN, so odb can't swap the master in place: a new
# instance takes the old one's name and nets. SE goes to scan_en here, SI is
# stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 910 "scan swap: no net scan_en"
}

set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} $old_master -> drive flavour]} {
    continue
  }
  set new_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  if {$new_master eq "NULL"} {
    utl::error FLW 911 "scan swap: no scan twin for $old_master"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $new_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain > 0} {
  utl::error FLW 912 "scan swap: $plain flops have no scan twin"
}
utl::info FLW 913 "scan swap: $swapped flops replaced by SDFH"
