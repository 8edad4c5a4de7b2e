# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Replace each plain flop by the scan flop of its size
# The two masters differ in pin count, so each flop is made anew under its
# own name and takes over the old flop's nets; SE and SI stay open until the
# chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN(x[0-9])_} $master_name {SDFH\1_} scan_name]} {
    continue
  }
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "SCAN: no scan twin $scan_name for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  incr swapped
}

# Report what is left
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name]} {
    incr plain
  } elseif {[string match SDF* $master_name]} {
    incr scan
  }
}
puts "Scan swap: $swapped flops swapped, $scan scan flops, $plain plain flops left"
