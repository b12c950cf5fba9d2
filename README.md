# Figurine-SBUF

Figurine-SBUF is one slice of the 4 MB shared cell buffer of a 25.6 Tb/s
switch. It stores 256-bit cells in 16 single-port banks of 256 cells, takes
four writes and four reads in every cycle of its 900 MHz core clock, and
returns a 12-bit pointer for every cell that it stores. A one-cycle matcher
gives each arriving cell a bank that no read uses in that cycle, preferring
the emptiest. The banks sit in four hardened bank tiles (`sbuf_tile`, eight
fakeram_256x128 SRAMs each) under the top `sbuf_slice`. The design is built
in ASAP7 and is timed at SS (0.63 V, 100 C).

![Routed bank tile after its two-round ECO stage, with fill (tile-route-6, 63ce520)](runs/images/sbuf_tile_route6.png)

The specification is [doc/plan.rst](doc/plan.rst) (function, pipeline,
floorplan, clocking and budgets) with
[doc/interface.rst](doc/interface.rst) (ports, registers and every outcome at
the ports). [doc/design_review.rst](doc/design_review.rst) lists the faults
found in the plan and the test or run that covers each.

## Status

The design is not signed off. The RTL is frozen (see below).

The tile's committed flow runs through detailed route, an ECO of up to
three rounds, fill, GDS and views. It rebuilt the tile from its grid stage
(runs/tile-route-6); after the second ECO round the flow read setup
+15.7 ps and hold +5.1 ps on extracted wires, and the route left 5 markers
at the tile's east edge. That layout is now the tile of record. Its full
sign-off passed 24 checks, DRC, LVS, IR drop (0.44%), gate-level simulation
and mutants among them, with no slew miss and hold +7.0 ps. Two stay open:
setup -1.07 ps at one input path (`wr_valid[0]` to the input-data clock
gate) and 8 routing markers (the route's 5, and 3 M5 spacing misses beside
an SRAM clock climb that the router does not report). The flow read that
input path at +15.7 ps because its ECO and final sessions read the
constraints before the extracted parasitics, so the input delay's reference
register arrived 16.7 ps early; they now read the parasitics first and
see the miss (-1.0 ps). A route that leaves markers now calls for another
ECO round (the tile runs up to three), and the slew size-up now takes scan
flip-flops. None of these changes has run through the tile yet. Since
flow/platform.tcl changed (it had fixed every stage at 8 threads), the
next `make` rebuilds both levels from synthesis.

The slice was rebuilt by `make` from synthesis on tile-route-6's views
with the new grid of M8 and M9 meshes (runs/slice-grid-1), in
runs/slice-route-3. Its global route has no overflow, and its detailed
route ended with 0 violations after 8 passes (85 minutes at 8 threads). Its
ECO stage failed. The repair read +4.0 ps setup and +5.0 ps hold before its
route. The route then stopped twice at DRT-1231, on the scan enable pins of
two flip-flops that no repair had moved. The third attempt, made in the
same session, ended at 10,276 markers that no later pass worked on. The
stage then failed because its script was edited while the session was
still reading it, and `make` deleted the ECO's database. Each attempt after
DRT-1231 is now a session of its own, which reads the ECO's database again
(flow/eco_route.sh). A probe of that stage on a copy of the slice's routed
database stopped at the same two pins in its first two sessions; the third
routed to 0 violations after 8 passes (64 minutes), and the extraction
after it read setup -15.5 ps (an input path into the read command), hold
+0.1 ps and no slew miss. That probe layout went no further.

So that the new grid and the rebuilt tile are judged on a routed slice, the
route's database went through the committed final stage and GDS commands
by hand, with no ECO, and had a full sign-off run. Routing, DRC (no judged
marker on 308 of 1,540 windows), LVS and IR drop (1.85% VSS, 1.55% VDD
against 2.5%) pass there, and so do equivalence, gate-level simulation,
crossings, power (289.6 mW), bench, coverage and mutants. Open there:
setup -78.0 ps, output setup -15.8 ps and hold -13.6 ps, 25 slew misses and
25 clock pins at 81.4 ps of slew, as before any ECO, and the levels and
record checks. The project's own checks on that layout with tile-route-6:
all 51 scan chains shift, all 13 metrics pass (IR sum 2.29% against 3%),
and flat timing is as listed below. Every open check stands in
[signoff/pending](signoff/pending). The figures below come from the runs
named, which are recorded in [runs/](runs/README.rst), and from commit
1c5fb46 or earlier.

![Slice routed on tile-route-6's views with the new grid, before any ECO, after fill (slice-route-3, ef5ab4d flow)](runs/images/sbuf_slice_route3.png)

| Target                                         | Required          | Measured                           | Run (commit)              |
|------------------------------------------------|-------------------|------------------------------------|---------------------------|
| Writes sustained                               | 4.0 cells a cycle | 4.0                                | bench `workload` (8685755) |
| Reads sustained                                | 4.0 cells a cycle | 4.0                                | bench `workload` (8685755) |
| Read latency, all 16 banks                     | same, at most 9   | 8 to 8 cycles                      | bench `workload` (8685755) |
| No bank read and written in one cycle          | assertion         | holds in all 10 bench runs         | bench (8685755)           |
| Mutants caught, slice (all / control)          | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20              | `signoff --only mutants` (156c07c) |
| Mutants caught, tile (all / control)           | 26 of 30 / 14 of 20 | 30 of 30 / 18 of 20              | `signoff --only mutants` (156c07c) |
| Line and branch coverage                       | 90%               | 100% / 100%                        | `signoff --only coverage` (156c07c) |
| No control output unknown after reset          | none              | none in 353 core and 96 ring cycles | `make check-fourstate` (4b45fcb, CI) |
| Tile setup after clock tree (estimated)        | met               | +22.0 ps, hold +5.0 ps             | tile-route-2 (e21540b)    |
| Tile global route overflow                     | none              | 0                                  | tile-route-2 (e21540b)    |
| Tile detailed route                            | no violation      | 0 after 27 passes                  | tile-route-3 (a1b8b07)    |
| Tile setup, extracted (SS), second route       | met               | +5.0 ps                            | tile-route-2 (4b45fcb)    |
| Tile hold, extracted (FF), second route        | met               | -68.6 ps at SRAM inputs            | tile-route-2 (4b45fcb)    |
| Tile setup / hold, extracted, before the ECO   | met               | -20.4 ps / -5.7 ps                 | tile-route-3 (a1b8b07)    |
| Tile setup / hold, sign-off, ECO layout        | met               | -1.07 ps (SS, one input path) / +7.0 ps (FF) | sign-off, tile-route-6 (63ce520) |
| Tile slew limit, sign-off, ECO layout          | none over         | none over, worst 311.9 ps          | sign-off, tile-route-6 (63ce520) |
| Tile routing / DRC / LVS, sign-off, ECO layout | no violation      | 8 markers (M2 end-of-line, M3 and M5 spacing) / pass (57 of 285 windows) / pass | sign-off, tile-route-6 (63ce520) |
| Tile static IR drop / power (sign-off)         | at most 0.5%      | 0.44% / 61.9 mW                    | sign-off, tile-route-6 (63ce520) |
| Tile clock skew / slew / port skew (sign-off)  | see specification | 68.7 ps / 53.4 ps / 35.5 ps        | sign-off, tile-route-6 (63ce520) |
| Tile SRAMs against registers at FF (estimated) | see specification | -5.4 to -1.3 ps (before: about +130 ps) | tile-route-3 (a1b8b07) |
| Tile rebuild: global route / detailed route    | met, no violation | -57.0 ps (hold -24.9 ps), no overflow / 1 marker after 40 passes (clk pin) | tile-route-6 (01a579d) |
| Tile rebuild after the ECO (flow, extracted)   | met, no violation | setup +15.7 ps, hold +5.1 ps, no slew miss / 5 router markers | tile-route-6 (63ce520) |
| Tile utilization                               | 53% at floorplan  | 52.6% at floorplan, 55.7% placed   | tile-route-2 (c3cda51)    |
| Slice setup after the tree and chain order (estimated) | met       | -5.2 ps, hold +6.6 ps, 4,287 hold cells | slice-route-3 (ef5ab4d)   |
| Slice global route overflow                    | none              | 0                                  | slice-route-3 (ef5ab4d)   |
| Slice detailed route                           | no violation      | 0 after 8 passes                   | slice-route-3 (ef5ab4d)   |
| Slice setup / hold, sign-off, before any ECO   | met               | -78.0 ps (SS) / -13.6 ps (FF)      | sign-off, slice-route-3 (ef5ab4d flow, final stage by hand) |
| Slice routing / LVS / DRC, sign-off            | pass              | pass / pass / pass (no judged marker on 308 of 1,540 windows) | sign-off, slice-route-3 (ef5ab4d flow, final stage by hand) |
| Slice static IR drop / power, sign-off         | at most 2.5%      | 1.85% (VSS), 1.55% (VDD) / 289.6 mW | sign-off, slice-route-3 (ef5ab4d flow, final stage by hand) |
| Slice ECO stage (committed flow)               | few nets, no violation | 310 cells changed, 4,639 nets; +4.0 ps / +5.0 ps before its route; route failed (2 DRT-1231 stops, then 10,276 markers) | slice-route-3 (f3a4778 ECO scripts) |
| Flat timing, func SS setup / FF hold; shift FF hold | met          | -78.0 ps / -13.6 ps; -9.5 ps (shift SS passes) | `make check-flat`, tile-route-6 and slice-route-3 (scratch final); reports in runs/flat |
| Slice scan chains                              | all shift         | 51 of 51 pass                      | `make check-scan-slice`, slice-route-3 (scratch final) |
| Sum of IR drops of both levels                 | at most 3%        | 2.29% (tile 0.44%, slice 1.85%)    | `make check-metrics`, tile-route-6 and slice-route-3 |
| Channel between south and north tiles          | at most 12 um     | 8.64 um                            | slice floorplan           |
| SLVT share                                     | at most 32%       | tile 0.2%, slice 0.2% of cell area | `make check-metrics`, tile-route-6 and slice-route-3 |
| Scan chains per domain                         | about 600, within 10% | tile 6 chains of 544 to 545, all shift correctly | `make check-scan-tile` on tile-route-6 (63ce520) |

Closed: the specification, the reference model and the Murphi models, the
full RTL, the testbench with its ten runs, the constraints by mode, the
sign-off configuration, the tile's flow through GDS and views and the
slice's through detailed route, the tile's SRAM clocks with a repeater at
each channel's top, fed by a foot buffer aimed on the global route, the
tile's ECO stage with its patches kept, the slice's clock trees, grid and
scan chains ordered by clock-tree leaf, the spine foot's overflow
(design-review finding 9), the slice's IR drop and grid DRC (on a routed
layout, at sign-off), and the project's own checks (four-state reset
simulation, scan shift, flat timing, and the SLVT, utilization, channel,
skew and IR-sum metrics), each seen to fail on a bad input and each now run
on real layouts of both levels. The tile's DRC and LVS pass at sign-off,
and so do the slice's routing, DRC and LVS on its routed layout before any
ECO.

Open on the tile (tile-route-6): setup -1.07 ps at one input path and 8
routing markers. The flow's fixes for both (constraints read after the
parasitics, a third ECO round after a route that leaves markers, scan
flip-flops in the slew size-up) are committed and not yet run on the tile;
the M5 spacing beside the SRAM clock climbs, which the router does not
report, has no fix yet. Open on the slice: a layout from the committed flow
through its ECO and its recorded sign-off. The ECO stage failed in
slice-route-3 (above), and the sign-off figures for the slice come from its
routed layout before any ECO: setup -78.0 ps in the matcher, output setup
-15.8 ps at a tile's scan output, hold -13.6 ps, 25 slew misses and 25
clock pins at 81.4 ps of slew against 60. The worst input paths lose 70 to
80 ps to the tree: the input delays count from the registers' mean
arrival, and the read command's registers are clocked that much earlier.
The flow's own drop stage (`make slice-ir`) reads the grid with the
platform's resistances and read 2.3% on the old grid where sign-off read
7.75%, so it does not predict sign-off. `make signoff` has not run from a
clean checkout: at 8 threads the tile's stages took about 3.7 hours and the
slice's about 3.5 hours in these runs, more than a session; every stage
now runs at the THREADS that make is given (they all ran at 8 before).
Two tile mutants survive: a write
enable stuck at 1 in the bitmap's next state, which the bitmap's clock gate
masks whenever it differs, and a clock gate's test enable stuck at 1, which
only clocks registers that reload their own values. Neither changes a port
in functional mode, as read from the RTL and seen in a simulation with the
test enable held high, so no functional test can catch them. The slice's
one survivor, in a synchronizer's unreset edge detector, is unobservable at
the ports for the same kind of reason.

## RTL freeze

The RTL is frozen at commit 7d159cd, with the outlines below. A later change
to the RTL needs a reason from a report, a review or a failing test.

| Level        | Width       | Height      |
|--------------|-------------|-------------|
| `sbuf_slice` | 430.272 um  | 346.68 um   |
| `sbuf_tile`  | 180.144 um  | 146.88 um   |

## Layout of the repository

| Folder         | Content                                                      |
|----------------|--------------------------------------------------------------|
| `rtl/`         | SystemVerilog, one module a file                             |
| `tb/`          | Self-checking testbench and the SRAM simulation model        |
| `model/`       | Python reference model, case generator, Murphi models        |
| `tests/cases/` | Generated test inputs and expected outputs, and a bad input  |
| `constraints/` | SDC by level and mode, in ps and fF                          |
| `flow/`        | Yosys and OpenROAD scripts, one a stage, and the floorplan check |
| `checks/`      | The project's own checks beside sign-off                     |
| `signoff/`     | Sign-off configuration, locked limits and open items         |
| `designs/`     | Design descriptions for the sign-off tool                    |
| `runs/`        | Table of runs, run records, layout pictures, report excerpts |

## Tools

The flow needs the tools of an ASAP7 OpenROAD installation: Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and
Python 3. The ASAP7 platform is read where OpenROAD-flow-scripts installs it
(`$FLOW_HOME/platforms/asap7`), and nothing of it is copied here. `make model`
needs rumur (Debian package `rumur`).

The project's sign-off is the installed `signoff` command, which the project
needs and does not contain. Only its verdict SIGNOFF PASS signs a level off.
Items that it does not pass yet stand in [signoff/pending](signoff/pending)
with their figures.

## Commands

| Command                | What it does                                                  |
|------------------------|---------------------------------------------------------------|
| `make ci`              | The test command: bench, coverage, mutants and early checks of both levels, the four-state reset simulation, the tile's flow through placement, and the floorplan check |
| `make tile-place`      | The tile through synthesis, floorplan, grid, scan and placement |
| `make tile-cts`, `tile-grt`, `tile-aim`, `tile-route`, `tile-eco`, `tile-final`, `tile-gds` | The tile's later stages, each from the one before |
| `make tile-views`      | The tile's LEF abstract and Liberty views, one corner a session |
| `make slice-place`, `slice-cts`, ..., `slice-gds` | The same stages of the slice, on the tile's views |
| `make signoff`         | Both levels to GDS, then `signoff` at each level and the project's own checks |
| `make check-fourstate`, `check-scan`, `check-flat`, `check-metrics` | The project's own checks, one at a time |
| `make model`           | The two Murphi models (outside CI)                            |
| `python3 model/sbuf_cases.py` | Regenerates `tests/cases/` from the reference model   |

`make ci` passed on a clean clone with an empty HOME in 9 minutes (527 s)
at commit d3b64a8.

Every OpenROAD stage runs at 8 threads, or at `THREADS=N` given to make.
A run repeats exactly only at the same count, and the recorded runs used 8.

`build/` holds every result and is not committed. A clean checkout rebuilds
everything from the committed files. Make redoes a stage only when the
content of its inputs changes.
