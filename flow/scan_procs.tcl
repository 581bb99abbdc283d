# Scan helpers

# Return the net on a port, made if the port has none.
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Remove a tie cell whose net no longer reaches any load or port.
proc drop_idle_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set iterms [$net getITerms]
  foreach iterm $iterms {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm $iterms {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

# Return the nets on the signal inputs of an instance.
proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Return the instance that drives a net, else NULL.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Return the clock port that drives a clock net, through clock gates, buffers and inverters.
proc clock_root {net} {
  set start $net
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[info exists ::scan_clock_root($net)]} {
      set ::scan_clock_root($start) $::scan_clock_root($net)
      return $::scan_clock_root($net)
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set ::scan_clock_root($start) [[lindex $bterms 0] getName]
      return $::scan_clock_root($start)
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    set inputs [input_nets $driver]
    if {[llength $inputs] != 1} {
      break
    }
    set net [lindex $inputs 0]
  }
  set ::scan_clock_root($start) ""
  return ""
}
