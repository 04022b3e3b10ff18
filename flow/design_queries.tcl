# instance paths of the synchronizer wrappers, read from the hierarchical netlist of synthesis
proc netlist_modules {netlist} {
  set modules [dict create]
  set module ""
  set handle [open $netlist r]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)} $line -> name]} {
      set module [string trimleft $name "\\"]
      dict set modules $module {}
    } elseif {$module ne "" && [regexp {^\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $line -> type name]} {
      if {$type in {module input output inout wire assign}} continue
      dict lappend modules $module [list [string trimleft $type "\\"] [string trimleft $name "\\"]]
    }
  }
  close $handle
  return $modules
}

proc synchronizer_paths {modules module prefix} {
  set paths {}
  foreach child [dict get $modules $module] {
    lassign $child type name
    if {![dict exists $modules $type]} continue
    if {[string match {tkf_sync*} $type] || [string match {tkf_reset_sync*} $type]} {
      lappend paths "$prefix$name/"
    } else {
      lappend paths {*}[synchronizer_paths $modules $type "$prefix$name/"]
    }
  }
  return $paths
}

proc in_synchronizer {inst paths} {
  set plain [string map {\\ ""} [$inst getName]]
  foreach path $paths {
    if {[string first $path $plain] == 0} {
      return 1
    }
  }
  return 0
}

# clock port behind a clock pin, traced through clock gates and buffers
proc clock_port {iterm} {
  global clock_of_net
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set key [$net getName]
  if {[info exists clock_of_net($key)]} {
    return $clock_of_net($key)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      set inputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          lappend inputs $pin
        }
      }
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set port [clock_port [$inst findITerm CLK]]
      } elseif {[llength $inputs] == 1} {
        set port [clock_port [lindex $inputs 0]]
      }
    }
  }
  set clock_of_net($key) $port
  return $port
}

# side of a macro that holds its signal pins
proc pin_edge {inst} {
  set box [$inst getBBox]
  set pins [odb::Rect]
  set first 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {$first} {
      $pins init [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]
      set first 0
    } else {
      $pins merge $pin
    }
  }
  set sides [dict create \
    west [expr {[$pins xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pins xMax]}] \
    south [expr {[$pins yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pins yMax]}]]
  return [lindex [lsort -integer -stride 2 -index 1 $sides] 0]
}

# instances of one master, by name
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# clock port behind a pin through buffers and inverters alone, or "" where a clock gate or other logic lies between
proc ungated_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      set inputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          lappend inputs $pin
        }
      }
      if {[llength $inputs] == 1 && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        set next [[lindex $inputs 0] getNet]
      }
    }
    set net $next
  }
  return ""
}

# full name of an instance pin, for the timer
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
