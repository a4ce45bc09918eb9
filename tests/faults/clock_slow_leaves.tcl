# ============================================================================
# clock_slow_leaves.tcl -- deliberate test bug: weak final clock buffers
# ============================================================================

read_db build/flow/final.odb
set block [ord::get_db_block]
set weak [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]

# Final-level nets of the clk tree, the ones that reach flop clock pins
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_*_clk_regs [$net getName]]} continue
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      incr flops
    }
  }
  if {$driver ne "" && $flops > 0} {
    lappend leaves [list [$net getName] $driver]
  }
}

# Eight of them get a hold buffer as driver
foreach leaf [lrange [lsort -index 0 $leaves] 0 7] {
  [lindex $leaf 1] swapMaster $weak
}
puts "clock_slow_leaves.tcl: [llength [lrange $leaves 0 7]] of [llength $leaves] final clock buffers weakened"

file delete build/flow/final.odb
write_db build/flow/final.odb
