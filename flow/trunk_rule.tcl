# CLOCK TRUNK RULE (DR-10)
# Nets of the three trees that reach no register or macro (the OCC outputs, the root gates' inputs and the tree's
# upper levels) carry the rule clock_trunk, double spacing on M6 and M7 at the minimum width (since r33; r31's
# double width broke the deck's width rules M6.W.3 and M7.W.3), where the router takes clock trunks.
# cts.tcl creates the rule and sets it after the tree's repair, because the repairer stops on clock
# nets that carry one. Each later session that repairs takes the rule off first (trunk_rule_clear) and sets it
# again before its global route (trunk_rule_apply), so that every global and detailed route sees it.
# Up to r28 the global-route stage took the rule off for good: with M6 and M7 at an adjustment of 0.15 the
# router ended each round of congestion iterations with overflow, took the rule off one trunk net and started
# again (about 12 minutes a round). With M6 and M7 at 0 (layers.tcl) r29's tree routed globally with the rule
# on all 773 trunk nets and no overflow.

proc trunk_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set sinks 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        incr sinks
      }
    }
    if {$loads && !$sinks && [llength [$net getBTerms]] == 0} {
      lappend nets $net
    }
  }
  return $nets
}

proc trunk_rule_apply {} {
  set rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
  if {$rule eq "NULL"} {
    error "trunk rule: no rule clock_trunk in the database"
  }
  set count 0
  foreach net [trunk_nets] {
    $net setNonDefaultRule $rule
    incr count
  }
  if {$count == 0} {
    error "trunk rule: no trunk net found"
  }
  puts "trunk nets on the double-spacing rule: $count"
  return $count
}

proc trunk_rule_clear {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr count
    }
  }
  puts "trunk rule taken off $count nets for repair"
  return $count
}
