# Elaborates bsc_env from a file list into module NAME and keeps it in the stash. CHECKS
# tells what becomes of the assertions that the defines turn on: assert, assume or none.
proc read_side {name files defines checks} {
  yosys design -reset
  yosys read_liberty -lib $::env(MACRO_LIB)
  yosys read_slang --allow-use-before-declare {*}$defines --top bsc_env {*}$files
  yosys hierarchy -top bsc_env
  yosys proc
  yosys memory
  yosys flatten

  # ONE CLOCK
  # The gate of ctrl_clk becomes an enable on core_clk. Its latch leaves a multiplexer on
  # core_clk with an x arm, which is taken out, so that core_clk drives clock pins alone and
  # the enable is the phase flop as the gate sees it before the rising edge.
  yosys formalff -declockgate
  yosys opt_expr -mux_undef w:core_clk %a %co1:+\[S\] t:\$mux %i
  yosys opt_clean
  yosys select -assert-none w:ctrl_clk %a %co1:+\[CLK\] t:\$*dff* %i
  yosys select -assert-none w:core_clk %a %co1:-\[CLK,clk,TRG\] t:* %i
  yosys select -assert-none t:\$*dlatch*
  yosys select -assert-none t:\$*dff* r:CLK_POLARITY=0 %i

  # An x of the RTL (a case default that no branch reaches) reads as 0 in both copies.
  yosys setundef -zero
  yosys opt_clean

  # MACROS
  # Each macro is cut at its pins: its inputs become outputs that are compared, and its
  # outputs become inputs that both copies share.
  yosys expose -evert t:fakeram_256x64
  yosys select -assert-none t:fakeram_256x64

  # ASSERTIONS
  switch $checks {
    assume {
      yosys chformal -assert2assume
      yosys async2sync
      yosys chformal -lower
    }
    assert {
      yosys async2sync
      yosys chformal -lower
    }
    none {
      yosys chformal -remove
    }
  }

  yosys rename bsc_env $name
  yosys design -stash $name
}

# The two copies side by side in one design.
proc load_sides {} {
  yosys design -reset
  yosys design -copy-from gold -as gold gold
  yosys design -copy-from gate -as gate gate
}

# From here on every flop takes the one global clock, and the design is written as AIGER
# with all flops starting at 0.
proc write_aig {top file} {
  yosys hierarchy -top $top
  yosys formalff -clk2ff
  yosys opt -fast
  yosys techmap
  yosys opt -fast
  yosys dffunmap
  yosys setundef -init -zero
  yosys aigmap
  yosys opt_clean
  yosys write_aiger $file
}
