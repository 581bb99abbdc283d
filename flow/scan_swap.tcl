# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

source [file join $::env(HHD_FLOW_DIR) scan_procs.tcl]

set scan_enable [port_net $block scan_en]

# release the registers kept through the dead-logic sweep
foreach name $::hhd_kept_registers {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 0
  }
}

# swap every plain flop for its scan twin, keeping size and threshold
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Swapped $swapped flops for scan flops"

# every clock gate opens while scan_en is high
set gates [lsearch -all -inline -glob [lmap inst [$block getInsts] { list [[$inst getMaster] getName] $inst }] ICG*]
set opened 0
foreach entry $gates {
  set test_pin [[lindex $entry 1] findITerm SE]
  set old_net [$test_pin getNet]
  if {$old_net eq $scan_enable} {
    continue
  }
  if {$old_net ne "NULL"} {
    $test_pin disconnect
  }
  $test_pin connect $scan_enable
  drop_idle_tie $old_net
  incr opened
}
puts "Tied $opened more clock gates to scan_en"
