# Scan flop swap on the database: every DFFHQN or DFFLQN becomes the SDFH or SDFL of its drive and flavour.
# scan_replace crashes on ASAP7, so this is done by odb. SI stays open until the chains are stitched after placement.
# The clock dividers stay plain flops: they are kept out of the chains, and their inputs are forced low in shift.
#
# SCAN_ENABLE_PORT: input port that drives every SE pin (default scan_en)
# SCAN_EXCLUDE: instance name pattern of flops that stay out of scan (default *divider*)

set scan_enable_port [expr {[info exists ::env(SCAN_ENABLE_PORT)] ? $::env(SCAN_ENABLE_PORT) : "scan_en"}]
set scan_exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : "*divider*"}]

set db [ord::get_db]
set block [ord::get_db_block]

# Scan enable net
set enable_bterm [$block findBTerm $scan_enable_port]
if {$enable_bterm eq "NULL"} {
  utl::error FLW 901 "scan swap: no port $scan_enable_port"
}
set enable_net [$enable_bterm getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_bterm connect $enable_net
}

# Swap in place
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
    continue
  }
  if {[string match $scan_exclude [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${drive}_$suffix"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 902 "scan swap: no scan twin for $master_name"
  }

  # The SDF cell has two pins more, so the instance is rebuilt under its own name
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]] && [$inst getName] ni $kept} {
    incr remaining
  }
}
if {$remaining > 0} {
  utl::error FLW 903 "scan swap: $remaining flops have no scan twin"
}
utl::info FLW 904 "scan swap: $swapped flops now scan flops, SE on $scan_enable_port, kept out: $kept"
