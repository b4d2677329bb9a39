# The delay chain ahead of ctrl_clk is sized on placement estimates, and routing can leave
# ctrl_clk later than core_clk by more than the 15 ps that the clocks may lie apart. This turns
# the first CTRL_CLOCK_TRIM buffers of the chain, from its end at the tree, into the SLVT cell of
# the same footprint, so every wire stays as routed.
set block [ord::get_db_block]
set fast_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
for {set stage 0} {$stage < $::env(CTRL_CLOCK_TRIM)} {incr stage} {
  set buffer [$block findInst ctrl_clk_delay_$stage]
  if {$buffer eq "NULL"} {
    error "ctrl_clock_trim: no ctrl_clk_delay_$stage to trim"
  }
  # the chain is dont_touch from the tree stage on, and stays so
  $buffer setDoNotTouch 0
  $buffer swapMaster $fast_master
  $buffer setDoNotTouch 1
}
puts "ctrl_clock_trim: $::env(CTRL_CLOCK_TRIM) buffers of the ctrl_clk delay chain on BUFx4_ASAP7_75t_SL"
