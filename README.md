# SINGARAJA-PME

SINGARAJA-PME is the particle-mesh Ewald convolution engine of the molecular
dynamics accelerator. It loads a 16 x 16 x 16 charge grid, runs forward FFTs
along X, Y and Z, multiplies by the tabulated influence function of an
orthorhombic box, runs the inverse FFTs and streams out the potentials with one
block exponent. It is hardened as one flat ASAP7 block at 1.0625 GHz with two
butterfly lanes, a 64-entry flip-flop register file and nine 256 x 64 SRAMs,
and placed four times on the chip.

![Placement of the block, 341 x 85 um](doc/layout.png)

The block is **not signed off**. The committed flow reaches detailed
placement, and a first clock tree and global route were run on that placement
(r04). Detailed routing, GDS and the full sign-off run have not been done.

## Targets and results

The table compares the specification's targets with the latest measured
figures. Each figure names the run that produced it (records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Function, bit-exact against the model | 7 cases, 12 bench runs | 12 of 12 pass | r01 |
| Convolution cycles, two lanes | at most 30,000 | 27,372 | r01 |
| Grid load and unload | 1,024 beats each | 1,024 cycles each | r01 |
| Line and branch coverage | 90% | 99.7%, 99.3% | r01 |
| Mutants caught (all, control) | 85%, 70% | 93%, 95% | r01 |
| Standard cells | about 48,000 (ceiling 96,000) | 48,201 placed | r02 |
| Outline | 4:1 at 46% | 341.28 x 85.32 um, 46.05% | r02 |
| Setup WNS at SS, 941 ps | 0 at sign-off (-47 ps at placement) | -43.6 ps placed, ideal clocks | r02 |
| Setup WNS at SS after global route | 0 | -14.9 ps (reset pin bound only) | r04 |
| Hold WNS at FF after global route | 0 | +11.3 ps | r04 |
| Global-route overflow | 0 | 0 | r04 |
| SLVT share | at most 32% | 13.1% placed, 11.6% routed globally | r02, r04 |
| Register-file distance | at most 60 um | 41.6 um placed | r02 |
| Register-file flops behind clock gates | at least 90% | 100% by construction (one gate per entry) | r01 |
| Scan chains | 8, no clock mixing | 8 (7 on `clk`, 1 on `axi_clk`) | r02 |
| Hold at FF, static IR drop, DRC, LVS | per the limits | not run | |

## Closed and open

Closed: specification, interface, design review table, reference model, the
full RTL, the testbench, coverage and mutants on the RTL, constraints for both
modes, and the flow through detailed placement with the floorplan checks.

Open: timing repair after the clock tree, routing, GDS, gate-level simulation,
equivalence and the full sign-off run in both modes at both corners. The three
surviving mutants and why no port-level test catches them are in
`runs/r01_rtl_bench.rst`, and the project's own checks shown failing on bad
inputs in `runs/r03_project_checks.rst`. The scan shift simulation and the
four-state reset simulation are not written yet. The accuracy of the fixed-
point arithmetic that the specification defines is listed in its section 2.6.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file, top `singaraja_pme` |
| `tb/` | top-level testbench |
| `tests/cases/` | vectors written by `model/make_cases.py` |
| `tests/unit/` | unit benches of the lane and the control port |
| `model/` | bit-exact reference model |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts settings and Tcl hooks |
| `scripts/` | floorplan and scan checks on the placed database |
| `signoff/` | sign-off configuration and limits |
| `runs/` | run table and records |

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off, together with OpenROAD-flow-scripts (`$FLOW_HOME`) and its ASAP7
platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and
Python 3 with NumPy.

## Commands

The test command, which continuous integration runs, is

    make ci

It checks the model's vectors, runs `signoff run --only
lock,design,bench,coverage,mutants`, builds the design through detailed
placement, runs `signoff run --early` on the placed database and holds it to
the floorplan and scan rules (`scripts/check_floorplan.tcl`). From a clean
checkout it took 20 minutes on 8 threads. Other targets are `make synth`,
`make floorplan`, `make place` and `make images`. Build results go to
`build/`.
