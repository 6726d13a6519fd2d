# lite_clk behind the clk tree, once the tree is built

proc mean_latency {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && ![string match *INF* $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# The two clocks are edge-aligned at the pins and their domains exchange data, so the small lite_clk
# tree is held back by buffers at its root until its mean arrival matches that of clk. Otherwise
# every path from lite_clk into clk misses hold by the difference.
set core_latency [mean_latency clk]
set delay_count 0
while {[mean_latency lite_clk] < $core_latency - 10.0 && $delay_count < 12} {
  incr delay_count
  set lite_net [[$block findBTerm lite_clk] getNet]
  insert_buffer -net [$lite_net getName] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name lite_clk_delay_$delay_count -net_name lite_clk_delay_$delay_count
  estimate_parasitics -placement
}
puts [format "lite_clk held back by %d buffers: mean arrival %.1f ps against %.1f ps of clk" \
  $delay_count [mean_latency lite_clk] $core_latency]
