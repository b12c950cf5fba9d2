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

STATUS_TABLE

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
