# SCAN CHAIN SHARES
# Sixteen chains shared among the clock domains by flop count: each domain with flops gets one, and each further
# chain goes to the domain with the most flops per chain. Used by chains.tcl and scan_reorder.tcl, so that the
# reorder after the tree cuts the same stripes.
proc scan_shares {counts chain_total} {
  set shares {}
  foreach name {lclk rclk aclk} {
    if {[dict exists $counts $name] && [dict get $counts $name]} {
      dict set shares $name 1
    }
  }
  for {set assigned [dict size $shares]} {$assigned < $chain_total} {incr assigned} {
    set best {}
    set best_load 0
    dict for {name share} $shares {
      set load [expr {double([dict get $counts $name]) / $share}]
      if {$load > $best_load} {
        set best $name
        set best_load $load
      }
    }
    dict incr shares $best
  }
  return $shares
}
