# SCAN FLOP SWAP
# Each DFFHQN becomes the SDFH of its drive and Vt, with SE on scan_en. Until the chains
# are stitched after global placement, SI takes the flop's own QN, which gives QN the
# load of its chain link and adds no cell.
set db [ord::get_db]
set block [ord::get_db_block]

set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
  error "scan swap: the design has no scan_en port"
}
set scan_enable [$scan_port getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan swap: no SDFHx${drive}_$flavour for [$inst getName]"
  }

  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

if {$swapped == 0} {
  error "scan swap: no DFFHQN found"
}
puts "Scan swap: $swapped flops now SDFH with SE on scan_en"
