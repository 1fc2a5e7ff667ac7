# erat

`erat` is the second-level effective-to-real address translation cache of one
core's load-store unit. It answers two lookups a cycle, one from each
load-store pipe, from 1,536 translations in 256 sets of six ways, with one copy
of the entry arrays per port in six 256x256 SRAM macros and a 256x64 back-tag
macro. The table walker fills it, the core removes entries by segment, and the
fabric removes them by page on its own 600 MHz clock. It is closed flat on the
ASAP7 kit cut to seven metal layers at 850 MHz. `erat8` is a second product
from the same sources: the block at eight ways, 2,048 translations in eight
256x256 macros and the back-tag macro, nine macros in all, built from patches
of its own (eco/erat8_ways.patch) and laid out as a level of its own.

![routed block](runs/routed.png)

The picture is the routed block after its ECO round (south bank of port 0,
north bank of port 1, back-tag macro in the west band, fill cells hidden),
made by `scripts/picture.tcl` from the release 1.1 build (commit eb3927c).
runs/erat8.png is the routed derivative.

## Status

**Release 1.3** is built from commit 3829450; the commits after it change
documents and records only. `erat` and its ECO 1 are signed off again and
rebuild exactly as in release 1.2. The derivative `erat8` is signed off as
a level of its own.

- `erat`: `SIGNOFF PASS erat: 30 passed; not applicable: frozen, antenna,
  levels, faults`, `record` 17 of 17, with `--release`, and every project
  check passing, in a fresh clone pulled forward to commit e1868c4, whose
  base inputs equal 3829450's (runs/releases.rst).
- `erat_eco1`: `SIGNOFF PASS erat_eco1: 31 passed; not applicable:
  antenna, levels, faults`, `record` 17 of 17, with `--release`, in the same
  build, and `make check-eco1` passing.
- `erat8`: `SIGNOFF PASS erat8: 30 passed; not applicable: frozen,
  antenna, levels, faults`, `record` 17 of 17, with `--release`, every
  project check passing, and its views checked, in a fresh clone of its own
  (under erat8 below).

signoff/pending is empty. The RTL is frozen at commit 7b639b8; ECO 1 and
the derivative are patches in eco/, applied to copies under build/.

Open items and known weaknesses:

- `erat8`: its builds did not run as one `make signoff` (runs/releases.rst).
  The mutant draws were not run again on its rebased testbench patch
  beyond the sign-off's own draw.
- Mutant 109 of the first draw and mutants 12, 95 and 108 of the second
  survive at both way counts: they change only the fabric crossing's reset
  handshake, and no test that doc/interface.rst allows can show them
  (doc/verification.rst).
- The ECO round's acceptance has failed only in its test session, and
  neither Liberty nor the SDC sets a fanout limit, so that part of it
  judges nothing. The clock stage's plan judges SS and FF on the SPEF from
  before its changes are routed, and the reroute of a moved buffer can shift
  its branch by more than the plan's aim of 7 ps (Clock tree to the
  specification's targets, Plan judged at SS and FF).
- The cause of the DRT-1231 stops on scan-enable pins in the ECO round and
  the clock stage is not known. Both now retry, first with the named pins'
  nets' wires removed, then with every signal wire but the clock nets'
  removed. In the derivative's release build the first retry cleared both
  stops; on its first layout it stopped on the same pin, and the second
  retry has not been seen to run (runs/erat8.rst).
- Every figure of a path through a macro, the IR drop and the power rest on
  the SRAMs' typical-only views and are estimates.

The table below holds `erat`'s figures, from the ECO databases of the
release builds of 1.1, 1.2 and 1.3, which agree; the utilization comes from
`make check-floorplan`. The hand-off views passed their checks
(runs/liberty_check.rst).

| target | specification | measured | run |
|---|---|---|---|
| lookup rate, both ports offered every cycle | 2 a cycle less 2 cycles a fill (`lookup_rate_pct` at least 99.9) | 100.0% | sign-off `goals`, bench `test=workload` |
| lookup latency | result at most 5 cycles after sampling | 4 cycles, checked on every result | bench, all runs |
| testbench quality | mutants 85% of 30, 70% of 20 in control; coverage 90% | 30 of 30, 19 of 20; lines 431 of 431, branches 144 of 144 | sign-off `mutants`, `coverage` |
| gate-level runs | bench passes on both netlists from random starts | 22 of 22 | sign-off `gatesim` |
| segment sweep acknowledgment | 264 + 2 per fill accepted meanwhile | checked on every sweep | bench `test=sweep`, `test=random` |
| cells | about 50,000 | 45,435 at synthesis, 47,081 placed and routed (fill and taps aside) | sign-off `size`, `make check-slvt` |
| setup at SS, 0.63 V, 100 C, 1,176 ps | slack at least 0 | +39.3 ps (estimate: macros typical-only) | sign-off `slack` |
| hold at SS and FF | slack at least 0 | +32.3 ps at SS, +8.2 ps at FF | sign-off `slack` |
| clock skew, `core_clk` | at most 59 ps at SS and FF | 52.1 ps at SS, 45.8 ps at FF | `make check-clock` |
| clock insertion delay, `core_clk` | at most 300 ps at SS, 210 ps at FF | 279.5 ps; 200.0 ps at FF | `make check-clock` |
| `fabric_clk` skew and insertion | 83 ps; 300 and 210 ps | 2 ps; 75.5 and 49.6 ps | `make check-clock` |
| clock-pin slew at TT | at most 60 ps | 46.6 ps, none of 4,829 pins over | sign-off `clocks` |
| slew at SS and FF | at most 320 ps | none over; worst 309.2 ps at SS, 305.7 ps at FF | sign-off `electrical` |
| SLVT share | at most 35% | 1.6% (758 of 47,081 cells) | `make check-slvt` |
| starting utilization | 46% | 46.8% (cells, taps and macros over the core) | `make check-floorplan` |
| aspect | 1.2 on the die, at most 52,700 um2 | 1.2000, die 248.832 by 207.360 um, 51,598 um2 | `make check-floorplan`, sign-off `goals` |
| static IR drop per rail | at most 3% | 2.065% on VDD (14.5 mV), 2.005% on VSS (estimate: macros typical-only) | sign-off `ir` |
| DRC and LVS | clean | clean; 105 of 525 windows drawn by the deck | sign-off `drc`, `lvs` |
| no shape above M7, M7 reservation empty | none | 0 shapes on the 1,296 reserved tracks | `make check-layers`, `make check-gds` |
| layer-use report | delivered | M5 grid 19.5%, signal 9.9%; M6 11.9%, 13.4%; M7 grid 33.0%, reserved 33.3%, signal 0.7% | `make check-layers`, `make views` |
| scan | 16 chains flushed on the final netlist | 16 of 16 | `make check-scan` |
| power on the workload at TT | reported | 53.3 mW (estimate: macros typical-only) | sign-off `power` |

Every figure above except the utilization comes from the base's ECO
database, its sign-off and the project's checks, in the release builds of
1.1 and 1.2, which agree; the utilization comes from `make check-floorplan`.
The hand-off views passed their checks, and `make liberty-check` compared
their Liberty with the block's own timing (runs/liberty_check.rst).


### erat8

`erat8` is signed off: `SIGNOFF PASS erat8: 30 passed; not applicable: frozen, antenna, levels, faults` with `--release`, `record` 17 of 17, and every project check passing. Its figures come from the ECO database of its
release build (commit 3829450), its sign-off and the project's checks
(runs/erat8.rst).

| target | specification | measured | run |
|---|---|---|---|
| lookup rate | `bench_lookup_rate_pct` at least 99.9 | 100% | sign-off `goals`, bench |
| testbench quality | as for `erat` | 30 of 30, 19 of 20; lines 100%, branches 100% | sign-off `mutants`, `coverage` |
| gate-level runs | bench passes on both netlists | 24 of 24 | sign-off `gatesim` |
| cells | at most 120,000 | 55,592 at synthesis, 59,377 placed and routed | sign-off `size`, `make check-slvt` |
| setup at SS | slack at least 0 | +53.3 ps (estimate: macros typical-only) | sign-off `slack` |
| hold at SS and FF | slack at least 0 | +16.6 ps at SS, +9.5 ps at FF | sign-off `slack` |
| clock skew, `core_clk` | at most 59 ps at SS and FF | 52 ps at SS, 40 ps at FF | `make erat8-check-clock` |
| clock insertion, `core_clk` | at most 300 ps at SS, 210 ps at FF | 282 ps at SS, 200 ps at FF | `make erat8-check-clock` |
| clock-pin slew at TT | at most 60 ps | 58.3 ps | sign-off `clocks` |
| SLVT share | at most 35% | 1.3% (778 of 59,377 cells) | `make erat8-check-slvt` |
| aspect and outline | 1.2, die at most 70,400 um2 | 1.2000, 285.120 by 237.600 um, 67,745 um2 | `make erat8-check-floorplan`, sign-off `goals` |
| starting utilization | 46% | 46.2% (cells, taps and macros over the core) | `make erat8-check-floorplan` |
| static IR drop | at most 3% a rail | 2.26% (15.8 mV) (estimate) | sign-off `ir` |
| DRC and LVS | clean | clean | sign-off `drc`, `lvs` |
| M7 reservation, layers | empty, nothing above M7 | 0 shapes on the 1,485 reserved tracks | `make erat8-check-layers`, `check-gds` |
| scan | 16 chains flushed | 16 of 16, 5,977 flops | `make erat8-check-scan` |
| power on the workload at TT | reported | 68.4 mW (estimate) | sign-off `power` |

Three trees were tried for the insertion delay on the wider die
(runs/erat8.rst, Clock tree). The release uses the second, a BUFx16f trunk,
which the clock stage brought within the targets.

## Releases

Release 1.1 is commit eb3927c. Release 1.2 is commit 950cb58, release 1.1's
layout with ECO 1 (runs/eco1.rst), which clears a parity counter on a read
too. Release 1.3 is built from commit 3829450 and adds the derivative `erat8`
(runs/erat8.rst, doc/specification.rst, section Derivative erat8, and the
integration notes' section of the same name). Each release's builds, times
and verdicts are in [runs/releases.rst](runs/releases.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `erat` |
| `tb/` | self-checking testbench `erat_tb`, reference model, macro models |
| `model/` | Murphi models of the invalidation protocol and the pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts configuration and the project's hook scripts |
| `scripts/` | seven-layer platform derivation, floorplan check, own sign-off checks, layout picture |
| `signoff/` | sign-off configuration, locked limits, IR sources, pending items |
| `eco/` | patches of ECO 1 and of the derivative `erat8`, applied by `make eco1-src` and `make erat8-src` to copies under `build/` |
| `doc/` | specification, interface, integration notes, design review, model checking, verification, commands |
| `runs/` | table of runs and their records |
| `tests/` | inputs of the project's own checks and the cases that make them fail |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the asap7 platform,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.
`make model` also needs Debian's `rumur` and a C compiler. Only a
`SIGNOFF PASS` line of that command counts as signed off.

## Commands

The test command is `bash .ci/run`, which runs the continuous integration
steps from a clean checkout. `make signoff` builds and signs off every level
(`erat` with its ECO 1, and the derivative `erat8`). The make targets, the
levels and the CI steps are described in
[doc/commands.rst](doc/commands.rst).
