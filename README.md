# erat

`erat` is the second-level effective-to-real address translation cache of one
core's load-store unit. It answers two lookups a cycle, one from each
load-store pipe, from 1,536 translations in 256 sets of six ways, with one copy
of the entry arrays per port in six 256x256 SRAM macros and a 256x64 back-tag
macro. The table walker fills it, the core removes entries by segment, and the
fabric removes them by page on its own 600 MHz clock. It is closed flat on the
ASAP7 kit cut to seven metal layers at 850 MHz.

![placed block](runs/placed.png)

The picture is the placed block at six ways (south bank of port 0, north bank
of port 1, back-tag macro in the west band), from the CI flow on commit
c59e2ef.

## Status

**Not signed off.** The block is placed and CI passes (`bash .ci/run`: 6
passed, 0 failed, 39 minutes on commit c59e2ef). Clock tree, routing, GDS,
the hand-off views and the whole sign-off run are open, and the RTL is not
frozen. Figures below come from commit c59e2ef unless the run says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| lookup rate, both ports offered every cycle | 2 a cycle less 2 cycles a fill (`lookup_rate_pct` at least 99.9) | 100.0% | bench `test=workload` |
| lookup latency | result at most 5 cycles after sampling | 4 cycles, checked on every result | bench, all runs |
| testbench quality | mutants 85% of 30, 70% of 20 in control; coverage 90% | 30 of 30, 19 of 20; lines 100%, branches 100% | CI `mutants`; `signoff --only coverage` |
| segment sweep acknowledgment | 264 + 2 per fill accepted meanwhile | checked on every sweep | bench `test=sweep`, `test=random` |
| cells | about 50,000 | 43,775 at synthesis (49,375 at the trial synthesis that chose six ways) | CI flow, runs/trial_synthesis.rst |
| setup at SS, 0.63 V, 100 C, 1,176 ps | slack at least 0 | +104.8 ps after placement, ideal clocks, TNS 0 (estimate: macros typical-only) | CI flow, `make timing` |
| hold at SS and FF | slack at least 0 | not measured | open |
| SLVT share | at most 35% | 0 of 42,315 cells after placement | CI flow, `make check-floorplan` |
| starting utilization | 46% | 46.2% (cells, taps and macros over the core) | CI flow, `make check-floorplan` |
| aspect | 1.2 | 1.2000 (core 246.240 by 205.200 um) | CI flow, `make check-floorplan` |
| static IR drop per rail | at most 3% | 2.3% estimated by hand, not measured | flow/pdn.tcl |
| no shape above M7, M7 reservation empty | none | no shape on a reserved track after placement | CI flow, `make check-floorplan` |
| layer-use report | delivered | not yet (no routed database) | open |

A first clock tree and global route of an earlier version had +41.7 ps of
setup and +14.9 ps of hold slack and no overflow, and its detailed route did
not finish (runs/routing_first.rst). Open items are listed in
`signoff/pending`; the full sign-off rows join it once `make signoff` has run.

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
| `doc/` | specification, interface, integration notes, design review, model checking, verification |
| `runs/` | table of runs and their records |
| `tests/` | inputs of the project's own checks and the cases that make them fail |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the asap7 platform,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.
`make model` also needs Debian's `rumur` and a C compiler.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `signoff run signoff/erat.toml --only lock,design,bench,mutants`, the flow through placement with its checks, `signoff run --early` on the placed database, the floorplan and scan targets, and the four-state simulation |
| `make synth floorplan place` | the flow, each stage from the saved database of the stage before |
| `make model` | the Murphi models (outside CI) |
| `make check-floorplan` | floorplan, pin, macro, reservation and scan targets on the floorplan and placed databases |

`build/` holds every generated file and is never committed.
