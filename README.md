# SINGARAJA-PME

SINGARAJA-PME is the particle-mesh Ewald convolution engine of the molecular
dynamics accelerator. It loads a 16 x 16 x 16 charge grid, runs forward FFTs
along X, Y and Z, multiplies by the tabulated influence function of an
orthorhombic box, runs the inverse FFTs and streams out the potentials with one
block exponent. It is hardened as one flat ASAP7 block at 1.0625 GHz with two
butterfly lanes, a 64-entry flip-flop register file and nine 256 x 64 SRAMs,
and placed four times on the chip.

![Routed block, 341.28 x 85.32 um, M1 to M7](doc/layout.png)

The block is **signed off** at its targets: a full `signoff run` in both
modes at SS, TT and FF on the database of a clean build (r09) ended in
SIGNOFF PASS with 29 checks passed and nothing pending. The limits of that
verdict are listed under "Closed and open" below.

## Targets and results

The table compares the specification's targets with the latest measured
figures. Each figure names its run (records in `runs/`, with the commit of
each run in `runs/runs.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Function, bit-exact against the model | 7 cases, 12 bench runs | 12 of 12 pass on RTL, synthesized and final netlists | r01, r09 |
| Convolution cycles, two lanes | at most 30,000 | 27,372 | r01, r09 |
| Grid load and unload | 1,024 beats each | 1,024 cycles each | r01 |
| Line and branch coverage | 90% | 99.7%, 99.3% | r09 |
| Mutants caught (all, control) | 85%, 70% | 93%, 95% | r09 |
| Standard cells | about 48,000 (ceiling 96,000) | 55,101 placed, 7,717 um2 | r09 |
| Outline | 4:1 at 46% | 341.28 x 85.32 um (29,118 um2), 46.05% from synthesis, 50.9% routed | r09 |
| Setup at SS, 941 ps, `func` and `shift` | 0 | +15.9 ps (`shift` +3,994 ps) | r09 |
| Hold at FF and SS | 0 | +3.9 ps at FF, +11.4 ps at SS | r09 |
| Slew, capacitance | Liberty limits (320 ps, 23.04 fF) | worst 275 ps, 18.4 fF; 0 pins over | r09 |
| Clock slew, skew at port registers | 60 ps, 5% (47.05 ps) | 35.9 ps at TT, 33.1 ps | r09 |
| SLVT share | at most 32% | 12.04% | r09 |
| Register-file distance | at most 60 um | 41.6 um | r09 |
| Register-file flops behind clock gates | at least 90% | 100% (2,048 of 2,048) | r09 |
| Static IR drop, SRAMs at 3 mW | 2% per rail | 1.85% VDD, 1.90% VSS | r09 |
| Routing, DRC, LVS | no violation | 0, 0, pass | r09 |
| Scan chains | 8, no clock mixing, flushed | 7 x 962 on `clk`, 135 on `axi_clk`, scan shift simulation passes | r09 |
| Four-state reset simulation | no unknown control output | passes | r09 |
| Power on the workload | (recorded) | 79.4 mW | r09 |

## Closed and open

The last full sign-off run (r09, `make signoff-run RECORD=1` at commit
4b09818 on the database built by `make signoff` at e56b82e) ended in SIGNOFF
PASS: 29 checks passed, and frozen, antenna, rebuilt, levels and record had
nothing to judge. `signoff/pending` is empty. The project's own checks passed
on the same database: `scripts/check_floorplan.tcl`, `make check-layout`,
`make scan-sim`, `make reset-sim` and `make views`
(`runs/r09_clean_build.rst`). An uninterrupted `make signoff NUM_CORES=10`
on another clean checkout (r10, 07:11 to 09:41) exited 0 with SIGNOFF PASS
and built databases byte for byte equal to r09's.

Closed: specification, interface, design review, reference model, the full
RTL and its testbench, coverage and mutants (in CI), constraints for both
modes, the flow to GDS with its own floorplan, grid, scan, clock-tree, ECO
and view scripts, and every check of the sign-off run, slew included. The
RTL is frozen at commit b709885 (specification 12.1), and the outline of the
frozen netlist is stated in specification 10.1 and set as a goal on
`die_area_um2`.

Open:

- The DRC deck ran on 63 of the die's 315 windows, which the tool draws.
- Figures through the SRAMs rest on their typical-only timing view and are
  estimates, and the SRAMs are black boxes to DRC and LVS.
- The three surviving mutants and why no port-level test catches them are in
  `runs/r01_rtl_bench.rst`. The accuracy of the fixed-point arithmetic is
  listed in specification 2.6.
- The views are checked by reading them back, not by a top-level run.
- The first ECO routes the whole block again; only the local ECO after it
  keeps the wires of untouched nets. Its split of slow nets places the buffer
  at the load where a net has one slow load, which does not shorten the wire
  (`runs/r09_clean_build.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file, top `singaraja_pme` |
| `tb/` | top-level testbench |
| `tests/cases/` | vectors written by `model/make_cases.py` |
| `tests/unit/` | unit benches of the lane and the control port |
| `tests/gate/` | gate-level scan shift and four-state reset simulations |
| `tests/faults/` | damaging scripts that show the project's checks failing |
| `model/` | bit-exact reference model |
| `constraints/` | SDC of the modes `func` and `shift`, and the flow's SDC |
| `flow/` | OpenROAD-flow-scripts settings, Tcl hooks, ECO and hand-off views |
| `scripts/` | floorplan, scan and layout rules on a flow database |
| `signoff/` | sign-off configuration, limits and pending items |
| `runs/` | run table, records, sign-off figures and layout pictures |

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off, together with OpenROAD-flow-scripts (`$FLOW_HOME`) and its ASAP7
platform, Yosys with `read_slang`, OpenROAD, KLayout, Verilator, Icarus
Verilog and Python 3 with NumPy.

## Commands

The test command, which continuous integration runs, is

    make ci

It checks the model's vectors, runs the unit benches of the lane and the
control port (`make unit`, Verilator), runs `signoff run --only
lock,design,bench,coverage,mutants` (coverage is held to 90% of lines and
branches), builds the design through detailed placement, runs `signoff run
--early` on the placed database, holds it to the floorplan and scan rules
(`scripts/check_floorplan.tcl`) and runs the four-state reset simulation on
the placed netlist. From a clean checkout it takes about 20 minutes on 8
threads.

    make signoff NUM_CORES=8

builds every stage from a clean checkout to GDS (`synth`, `floorplan`,
`place`, `cts`, `grt`, `route`, `eco`, `eco-local`, `finish`, `gds`), then runs `signoff
run signoff/singaraja_pme.toml` and the project's own checks: the floorplan
and scan rules, `make check-layout` (register-file distance, clock-gated
share, SLVT share and utilization on the final database), `make scan-sim`,
`make reset-sim` and `make views`. Each stage keeps its database in
`build/flow/` and is rebuilt only when its inputs' content changes. `make
views` writes the hand-off views (LEF, SS and FF Liberty, netlist, SPEF, SDC,
pin order) into `build/views/`, and the GDS is `build/flow/final.gds`. Build
results go to `build/`.
