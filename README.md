# Figurine-SBUF

Figurine-SBUF is one slice of the 4 MB shared cell buffer of a 25.6 Tb/s
switch. It stores 256-bit cells in 16 single-port banks of 256 cells, takes
four writes and four reads in every cycle of its 900 MHz core clock, and
returns a 12-bit pointer for every cell that it stores. A one-cycle matcher
gives each arriving cell a bank that no read uses in that cycle, preferring
the emptiest. The banks sit in four hardened bank tiles (`sbuf_tile`, eight
fakeram_256x128 SRAMs each) under the top `sbuf_slice`. The design is built
in ASAP7 and is timed at SS (0.63 V, 100 C).

![Placed bank tile](runs/images/sbuf_tile_place.png)

The specification is [doc/plan.rst](doc/plan.rst) (function, pipeline,
floorplan, clocking and budgets) with
[doc/interface.rst](doc/interface.rst) (ports, registers and every outcome at
the ports). [doc/design_review.rst](doc/design_review.rst) lists the faults
found in the plan and the test or run that covers each.

## Status

The design is not signed off. Both levels are placed on the designed
floorplan; neither has a clock tree in the committed flow, routing or GDS
yet, so every check after placement stands open in
[signoff/pending](signoff/pending). The figures below come from commit
1fe7f48 and the runs named, which are recorded in [runs/](runs/README.rst).

| Target                                         | Required          | Measured                           | Run                       |
|------------------------------------------------|-------------------|------------------------------------|---------------------------|
| Writes sustained                               | 4.0 cells a cycle | 4.0                                | bench `workload`          |
| Reads sustained                                | 4.0 cells a cycle | 4.0                                | bench `workload`          |
| Read latency, all 16 banks                     | same, at most 9   | 8 to 8 cycles                      | bench `workload`          |
| No bank read and written in one cycle          | assertion         | holds in all 10 bench runs         | bench                     |
| Mutants caught (slice, all / control)          | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20              | `signoff --only mutants`  |
| Line and branch coverage                       | 90%               | 100% / 100%                        | `signoff --only coverage` |
| Tile setup WNS after placement (SS, ideal clock) | -56 ps or better | +24.8 ps, TNS 0                  | tile-place-1              |
| Slice setup WNS after placement                | -56 ps or better  | -409.1 ps as run; -3.9 ps re-timed with the tile-insertion allowance (estimate) | slice-place-1 |
| Tile utilization at floorplan                  | 53%               | 52.7%                              | tile-place-1              |
| Channel between south and north tiles          | at most 12 um     | 8.64 um                            | slice floorplan           |
| SLVT share                                     | at most 32%       | tile 0.0%, slice 0.1%              | tile-place-1, slice-place-1 |
| Scan chains per domain                         | about 600, within 10% | tile 6 chains of 544 to 545    | tile-place-1              |
| Tile global route overflow                     | none              | 10,791 (trial)                     | tile-groute-1             |
| Static IR drop, flat timing, DRC, LVS          | see specification | not run                            |                           |

Closed: the specification, the reference model and the Murphi models, the
full RTL, the testbench with its ten runs, the constraints by mode, the
sign-off configuration (lock, design, bench, coverage and mutants pass at
both levels, and the early checks pass on the placed tile and the slice's
netlist), and the flow through detailed placement of both levels.

Open: the slice's placement timing at the tile pins (the committed flow has
not been rerun whole with its allowance for the tile's insertion delay), the
tile's routing congestion, the clock trees, routing, GDS, hand-off views,
the full sign-off at both levels, and the project's own scripts for flat
timing, scan shift, four-state reset simulation, IR sum, skew and insertion.
The tile's mutant run is a fault of the tool (listed with the reason 'tool:'
in signoff/pending), and the slice's mutant run, whose draw covers the tile's
logic, stands in for it.

## Layout of the repository

| Folder         | Content                                                      |
|----------------|--------------------------------------------------------------|
| `rtl/`         | SystemVerilog, one module a file                             |
| `tb/`          | Self-checking testbench and the SRAM simulation model        |
| `model/`       | Python reference model, case generator, Murphi models        |
| `tests/cases/` | Generated test inputs and expected outputs, and a bad input  |
| `constraints/` | SDC by level and mode, in ps and fF                          |
| `flow/`        | Yosys and OpenROAD scripts, one a stage, and the floorplan check |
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
| `make ci`              | The test command: bench, mutants and early checks of both levels, the tile's flow through placement, and the floorplan check |
| `make tile-place`      | The tile through synthesis, floorplan, grid, scan and placement |
| `make slice-place`     | The slice through placement, on the tile's views             |
| `make model`           | The two Murphi models (outside CI)                            |
| `python3 model/sbuf_cases.py` | Regenerates `tests/cases/` from the reference model   |

`build/` holds every result and is not committed. A clean checkout rebuilds
everything from the committed files. Make redoes a stage only when the
content of its inputs changes.
