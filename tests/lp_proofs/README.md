# Unit proofs of the low-power implementation

Release 1.3 is release 1.1's RTL with clock gates (`lp/lp.patch`). Every unit of 1.3 must
behave as 1.1's at its own ports, cycle for cycle, after the same reset. `make lp-units`
checks this for every module of the RTL folder, changed or not, and writes
`build/lp/units/units.txt`. `make lp-units-bad` runs the variants below, which must all be
rejected.

## Units

Each unit is proved in the equivalence checker as for the speed grade (`tools/unit_equiv.sh`):
the new RTL against its own netlist first, then release 1.1's RTL against that netlist, in
mode `reset` with free registers. The clock gates are not rewritten. The references read the
kit's sequential Liberty, so `ICGx2_ASAP7_75t_L` stays a library cell, and the checker takes
it from the cell's statetable, a latch and an AND gate, with each latch counted among the
registers. Registers behind a gate therefore keep their gated clock in the proof.

The SRAM wrapper is a box on both sides in every unit that holds it (`bsc_est_mem`,
`bsc_twiddle`, `bsc_tracker`), so those proofs compare its pins and rest on the wrapper proof
below.

| unit | clock | reset | mode |
|------|-------|-------|------|
| most units | `clk` | `rst=1`, one cycle | reset |
| `bsc_reset_sync` | `clk` | `rst_n_pin=0`, two cycles | reset |
| `bsc_sync`, `bsc_butterfly` | `clk` | none | settled |
| `bsc_sram_256x64` | `clk` | `rst=1`, first edge | miter in sby, ABC's pdr |
| `bsc` | `core_clk`, `ctrl_clk` | both pins | lockstep simulation |

`bsc_clock_gate` has no counterpart in 1.1. It is listed as proved inside the units that use
it.

## SRAM wrapper

In 1.1 the macro is clocked in every cycle and `ce_in` decides whether it acts. In 1.3 the
macro's clock is gated by `req_q`, the signal that drives `ce_in`, and the address and write
data registers are gated by `req`. The equivalence checker gave no answer on this pair (see
`tools/logs/lp-units.txt`), because 1.1's address register is loaded in every cycle
and 1.3's only with a request, and the two agree only while `req_q` is high. It is proved in
sby instead (`sram_proof.sh`).

Both wrappers are read with their macro instance cut out, and `sram_miter.sv` puts each on a
copy of `fakeram_ce_model.sv`. The model acts only at a rising edge of its own clock with
`ce_in` high. A read returns `read_data`, which both copies share. Any other edge, a write
included, leaves `rd_out` at a free value of its own. The array is left out. Sharing the read
data is sound because the miter also proves that 1.3's macro clock rises exactly at the edges
where 1.1's macro has `ce_in` high, with the same write enable, address and write data.

The miter runs `clk` as a toggling input under Yosys's multiclock mode, so the gate's latch
from `lp/icg_model.v` acts as in simulation. `rst` is held over the first rising edge.
`rdata`, `rd_pending` and the macro outputs power up alike in both releases, because the first
edge can pass a powered-up `rd_pending` into `rdata`, which no reset sets. All other state,
the gate latches included, powers up free.

The proof asserts:

- `rvalid` and `rdata` agree in every step after the first edge;
- 1.3's macro clock rises exactly where 1.1's macro acts, and never in between;
- at each such edge both macros see the same `ce_in`, `we_in`, `addr_in` and, for a write,
  `wd_in`.

`PORTS_ONLY=1` leaves the second and third assertions out, to show what the ports alone can
see.

## Rejected variants

| variant | checked by | expected |
|---------|------------|----------|
| `sram_gate_on_req.patch`: macro gate enabled by `req` | SRAM proof, ports alone, lockstep | not equivalent, failed |
| `sram_gate_tied_high.patch`: macro gate enable tied high | SRAM proof, lockstep | not equivalent, failed |
| `report_registered_take.patch`: `rpt_ready` taken through a flop | unit proof | not equivalent |
| `report_gated_used.patch`: `used` behind a gate enabled by `load` instead of the take | unit proof | not equivalent |

A gate tied high gives the same ports, because `ce_in` still blocks every access. The rule on
the macro clock catches it in the proof, and in the lockstep run the outputs stay alike and the
wrapper's own check of the macro clock stops the simulation.

## Top level

`bsc` has two clocks and reaches its reset through two-flop synchronizers. The checker counted
no clock tick during a reset of both pins, and allows one tick per clock at most, so the top
is compared in lockstep in the simulator (`tests/lp_lockstep/`). Release 1.1's modules are
renamed `gold_*` and 1.3's `lp_*`, and `bsc_pair.sv` stands in for `bsc`, drives the ports from
1.3 and compares all 35 outputs in the middle of every core cycle once both resets have been
released. It runs three seeds of random stimulus at every input for 200,000 cycles, and every
test of the bench, which must also pass its own checks.

The random stimulus never completes a report, and the bench keeps `rpt_ready` high during most
reports, so the report path at the top sees a few hundred words at most. The report unit's
handshake with a full FIFO and `rpt_ready` toggling is covered by the unit proof alone.
