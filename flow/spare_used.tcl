# spares that a change in metal only took. each must have every signal pin connected, and only a flop's clock
# pin may be on a clock, which it must be on. the release's spare check leaves such a spare's tie, output and
# clock problems to this file, and keeps its master, status and place problems.
set ::spare_clock_ports {clk clk_ring}

proc used_spare_problems {inst function} {
  set problems {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set port [clock_port $iterm]
    set clock_pin [expr {$function eq "flop" && [[$iterm getMTerm] getName] eq "CLK"}]
    if {[$iterm getNet] eq "NULL"} {
      lappend problems "[pin_name $iterm] of a used spare is open"
    } elseif {$clock_pin && $port ni $::spare_clock_ports} {
      lappend problems "[pin_name $iterm] of a used spare is on no clock net"
    } elseif {!$clock_pin && [$iterm isInputSignal] && $port in $::spare_clock_ports} {
      lappend problems "[pin_name $iterm] of a used spare is on a clock net of $port"
    }
  }
  return $problems
}

proc spare_problems_with_used {block reference used} {
  set problems {}
  foreach name $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![is_spare $inst]} {
      lappend problems "$name is listed as a used spare but is no spare of the layout"
    }
  }
  foreach problem [spare_problems $block $reference] {
    if {[regexp {^(\S+?)/\S+ (is not tied|drives net|is on a clock net)} $problem -> name] && $name in $used} continue
    if {[regexp {^tie net \S+ of group \S+ reaches (\S+?)/} $problem -> name] && $name in $used} continue
    lappend problems $problem
  }
  dict for {group cells} [spare_groups $block] {
    dict for {function inst} $cells {
      if {[$inst getName] in $used} {
        lappend problems {*}[used_spare_problems $inst $function]
      }
    }
  }
  return $problems
}
