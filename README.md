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
Both layouts hold a reserve of spare cells (56 groups of 16 cells and a
tie in `erat`, 76 in `erat8`, under 2% of the cell area), placed at global
placement and kept through every later step, so that a late change can be
made in the metal layers alone. ECO 2 is such a change: replacement mode 3
holds the set-dueling selector, built from two spare gates and five nets
rewired on M1 to M4 of ECO 1's layout (level `erat_eco2`).

![routed block](runs/routed.png)

The picture is the routed block after its ECO round (south bank of port 0,
north bank of port 1, back-tag macro in the west band, fill cells hidden),
made by `scripts/picture.tcl` from the release 1.4 build (commit ae6009e).
runs/erat8.png is the routed derivative from the same build.

## Status

Release 1.4 is built from commit ae6009e by one `make signoff
SIGNOFF_RECORD=1 SIGNOFF_ARGS="-j 8 --release"` in a fresh clone, stopped
once at global route to take that commit and started again; the commits
after it change records and documents only (runs/releases.rst, Release
1.4). Every level is signed off:

- `erat` (base with the reserve): `SIGNOFF PASS erat: 30 passed; not
  applicable: frozen, antenna, levels, faults`, `--release`, `record` 17 of
  17, every project check passing (runs/spare_cells.rst).
- `erat_eco1`: `SIGNOFF PASS erat_eco1: 31 passed; not applicable:
  antenna, levels, faults`, `--release`, `record` 17 of 17, `make
  check-eco1` passing.
- `erat_eco2`: `SIGNOFF PASS erat_eco2: 31 passed; not applicable:
  antenna, levels, faults`, `--release`, `record` 17 of 17, every project
  check passing. `equiv` compares the layout with an incremental synthesis,
  ECO 1's synthesized netlist with the ten changed registers' cones from
  the patched synthesis, checked equal to the patched synthesis on 65,536
  fresh vectors (runs/eco2.rst, Sign-off).
- `erat8` with the reserve: `SIGNOFF PASS erat8: 30 passed; not
  applicable: frozen, antenna, levels, faults`, `--release`, `record` 17 of
  17, every project check passing, after the clock stage's second round
  (runs/spare_cells.rst, erat8).

signoff/pending is empty. The RTL is frozen at commit 7b639b8; ECO 1, ECO 2
and the derivative are patches in eco/, applied to copies under build/.

Open items and known weaknesses:

- `erat_eco2`'s reference for `equiv` keeps ECO 1's synthesis for the
  unchanged logic. Its equality to the fresh synthesis of the
  twice-patched RTL rests on random vectors, not on a proof; `rtl` compares
  the final netlist with that RTL (14 of 17,751 points on random cycles).
- The base's FF hold slack is +0.7 ps with the reserve (+8.2 ps before).
- The testbench's reference model lets the logic enter and leave reset at
  the 2nd or 3rd edge, while the interface gives the 3rd, or the 4th with a
  late synchronizer; simulation always gives the 3rd (doc/verification.rst).
- The clock stage's plan stops after eight changes a round, and its first
  round on `erat` ended 3.8 ps inside the aim of 7 ps.
- Mutant 109 of the first draw and mutants 12, 95 and 108 of the second
  survive at both way counts: they change only the fabric crossing's reset
  handshake, which no test that doc/interface.rst allows can show
  (doc/verification.rst).
- The ECO round's acceptance has failed only in its test session, and
  neither Liberty nor the SDC sets a fanout limit, so that part of it
  judges nothing.
- DRT-1231 on scan-enable pins came from wires cut on their own SE bar
  (runs/drt1231.rst). The joining of such cuts before each incremental
  route fixed both reproduced stops, and the release build's clock stage
  joined two and routed in one attempt; the retries stay as a fallback.
- Every figure of a path through a macro, the IR drop and the power rest on
  the SRAMs' typical-only views and are estimates.

### erat_eco2

| target | specification | measured | run |
|---|---|---|---|
| metal-only change | no cell added, removed, moved or resized; at most 5 nets routed again; base layers, M7, V6, pins, clock tree kept | 0, 0, 0, 0; 5 nets; all kept | sign-off `frozen`, `goals` |
| masks changed | M1 to M6 and V1 to V5 at most | M1 to M4 and V1 to V3 | `make eco2-masks` (runs/eco2_masks.txt) |
| function | twice-patched RTL | `rtl` passes; `equiv` 4,829 of 4,829 registers against the incremental synthesis | sign-off `rtl`, `equiv`, `make check-eco2-incremental` |
| testbench | ECO 2 bench passes, fails on ECO 1's RTL | 16 of 16; fails at edge 15532 on ECO 1's RTL | sign-off `bench`, `make eco2-bench-base` |
| setup and hold | slack at least 0 | +63.1 ps at SS; hold +26.4 ps at SS, +0.7 ps at FF | sign-off `slack` |
| spare cells used | from one group near the change | 2 of group 39, 8.6 um away; 894 left | `make eco2`, `spare_reserve` |
| DRC and LVS | clean | clean | sign-off `drc`, `lvs` |

### erat

The table holds the figures of the base with the reserve, from the ECO
database of the release 1.4 build, its sign-off and the project's checks;
the utilization comes from `make check-floorplan`. The hand-off views passed
their checks, and `make liberty-check` compared their Liberty with the
block's own timing (runs/liberty_check.rst).

| target | specification | measured | run |
|---|---|---|---|
| lookup rate, both ports offered every cycle | 2 a cycle less 2 cycles a fill (`lookup_rate_pct` at least 99.9) | 100.0% | sign-off `goals`, bench `test=workload` |
| lookup latency | result at most 5 cycles after sampling | 4 cycles, checked on every result | bench, all runs |
| testbench quality | mutants 85% of 30, 70% of 20 in control; coverage 90% | 30 of 30, 19 of 20; lines 431 of 431, branches 144 of 144 | sign-off `mutants`, `coverage` |
| gate-level runs | bench passes on both netlists from random starts | 22 of 22 | sign-off `gatesim` |
| segment sweep acknowledgment | 264 + 2 per fill accepted meanwhile | checked on every sweep | bench `test=sweep`, `test=random` |
| cells | about 50,000 | 45,435 at synthesis, 47,031 placed and routed (fill, taps and unused spares aside) | sign-off `size`, `make check-slvt` |
| setup at SS, 0.63 V, 100 C, 1,176 ps | slack at least 0 | +63.1 ps (estimate: macros typical-only) | sign-off `slack` |
| hold at SS and FF | slack at least 0 | +26.1 ps at SS, +0.7 ps at FF | sign-off `slack` |
| clock skew, `core_clk` | at most 59 ps at SS and FF | 54.3 ps at SS, 54.6 ps at FF | `make check-clock` |
| clock insertion delay, `core_clk` | at most 300 ps at SS, 210 ps at FF | 262.9 ps; 192.6 ps at FF | `make check-clock` |
| `fabric_clk` skew and insertion | 83 ps; 300 and 210 ps | 1 ps; 74.7 and 48.9 ps | `make check-clock` |
| clock-pin slew at TT | at most 60 ps | 49.8 ps, none of 4,829 pins over | sign-off `clocks` |
| slew at SS and FF | at most 320 ps | none over; worst 309.9 ps at SS, 307.1 ps at FF | sign-off `electrical` |
| SLVT share | at most 35% | 1.6% (753 of 47,031 cells) | `make check-slvt` |
| starting utilization | 46% | 46.7% (cells, taps, spares and macros over the core) | `make check-floorplan` |
| aspect | 1.2 on the die, at most 52,700 um2 | 1.2000, die 248.832 by 207.360 um, 51,598 um2 | `make check-floorplan`, sign-off `goals` |
| static IR drop per rail | at most 3% | 2.061% on VDD (14.4 mV), 2.005% on VSS (estimate: macros typical-only) | sign-off `ir` |
| DRC and LVS | clean | clean; 105 of 525 windows drawn by the deck | sign-off `drc`, `lvs` |
| no shape above M7, M7 reservation empty | none | 0 shapes on the 1,296 reserved tracks | `make check-layers`, `make check-gds` |
| layer-use report | delivered | M5 grid 19.5%, signal 10.0%; M6 11.9%, 13.6%; M7 grid 33.0%, reserved 33.3%, signal 0.7% | `make check-layers`, `make views` |
| scan | 16 chains flushed on the final netlist | 16 of 16 | `make check-scan` |
| power on the workload at TT | reported | 53.2 mW (estimate: macros typical-only) | sign-off `power` |

### erat8

The figures of the derivative with the reserve, from the ECO database of
the release 1.4 build, its sign-off and the project's checks.

| target | specification | measured | run |
|---|---|---|---|
| lookup rate | `bench_lookup_rate_pct` at least 99.9 | 100% | sign-off `goals`, bench |
| testbench quality | as for `erat` | 30 of 30, 19 of 20; lines 100%, branches 100% | sign-off `mutants`, `coverage` |
| gate-level runs | bench passes on both netlists | 24 of 24 | sign-off `gatesim` |
| cells | at most 120,000 | 55,583 at synthesis, 59,372 placed and routed (unused spares aside) | sign-off `size`, `make erat8-check-slvt` |
| setup at SS | slack at least 0 | +87.7 ps (estimate: macros typical-only) | sign-off `slack` |
| hold at SS and FF | slack at least 0 | +19.4 ps at SS, +9.9 ps at FF | sign-off `slack` |
| clock skew, `core_clk` | at most 59 ps at SS and FF | 49 ps at SS, 40 ps at FF | `make erat8-check-clock` |
| clock insertion, `core_clk` | at most 300 ps at SS, 210 ps at FF | 284 ps at SS, 205 ps at FF | `make erat8-check-clock` |
| clock-pin slew at TT | at most 60 ps | 56.9 ps | sign-off `clocks` |
| SLVT share | at most 35% | 1.3% (769 of 59,372 cells) | `make erat8-check-slvt` |
| aspect and outline | 1.2, die at most 70,400 um2 | 1.2000, 285.120 by 237.600 um, 67,745 um2 | sign-off `goals` |
| starting utilization | 46% | 46.4% (cells, taps, spares and macros over the core) | `make erat8-check-floorplan` |
| static IR drop | at most 3% a rail | 2.28% (16.0 mV) (estimate) | sign-off `ir` |
| DRC and LVS | clean | clean | sign-off `drc`, `lvs` |
| M7 reservation, layers | empty, nothing above M7 | 0 shapes on the 1,485 reserved tracks | `make erat8-check-layers`, `check-gds` |
| scan | 16 chains flushed | 16 of 16, 5,977 flops | `make erat8-check-scan` |
| spare reserve | kept through every step | 76 groups, 1,216 spares, all in place | `spare_reserve` |
| power on the workload at TT | reported | 68.4 mW (estimate) | sign-off `power` |

## Releases

Release 1.1 is commit eb3927c. Release 1.2 is commit 950cb58, release 1.1's
layout with ECO 1 (runs/eco1.rst), which clears a parity counter on a read
too. Release 1.3 is built from commit 3829450 and adds the derivative `erat8`
(runs/erat8.rst, doc/specification.rst, section Derivative erat8, and the
integration notes' section of the same name). Release 1.4, built from
commit ae6009e, adds the spare reserve and ECO 2 (runs/spare_cells.rst, runs/eco2.rst).
Each release's builds, times and verdicts are in
[runs/releases.rst](runs/releases.rst).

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
| `eco/` | patches of ECO 1, ECO 2 and the derivative `erat8`, applied by `make eco1-src`, `make eco2-src` and `make erat8-src` to copies under `build/` |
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
(`erat` with ECO 1 and ECO 2, and the derivative `erat8`); a release adds
`SIGNOFF_RECORD=1 SIGNOFF_ARGS="-j 8 --release"`. The make targets, the
levels and the CI steps are described in
[doc/commands.rst](doc/commands.rst).
