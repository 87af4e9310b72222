# SINGARAJA-PME

SINGARAJA-PME is the particle-mesh Ewald convolution engine of the molecular
dynamics accelerator. It loads a 16 x 16 x 16 charge grid, runs forward FFTs
along X, Y and Z, multiplies by the tabulated influence function of an
orthorhombic box, runs the inverse FFTs and streams out the potentials with one
block exponent. It is hardened as one flat ASAP7 block at 1.0625 GHz with two
butterfly lanes, a 64-entry flip-flop register file and nine 256 x 64 SRAMs,
and placed four times on the chip.

![Routed block, 341.28 x 85.32 um, M1 to M7](doc/layout.png)

The block is **not signed off**. It has been taken from RTL to GDS, and a full
`signoff run` in both modes at SS, TT and FF on the routed database (r08)
failed only on 29 slew violations, which are listed in `signoff/pending`.

## Targets and results

The table compares the specification's targets with the latest measured
figures. Each figure names its run (records in `runs/`, with the commit of
each run in `runs/runs.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Function, bit-exact against the model | 7 cases, 12 bench runs | 12 of 12 pass on RTL, synthesized and final netlists | r01, r08 |
| Convolution cycles, two lanes | at most 30,000 | 27,372 | r01, r08 |
| Grid load and unload | 1,024 beats each | 1,024 cycles each | r01 |
| Line and branch coverage | 90% | 99.7%, 99.3% | r08 |
| Mutants caught (all, control) | 85%, 70% | 93%, 95% | r08 |
| Standard cells | about 48,000 (ceiling 96,000) | 55,039 placed, 7,710 um2 | r08 |
| Outline | 4:1 at 46% | 341.28 x 85.32 um (29,118 um2), 46.05% from synthesis, 50.8% routed | r08 |
| Setup at SS, 941 ps, `func` and `shift` | 0 | +5.2 ps (`shift` +3,991 ps) | r08 |
| Hold at FF and SS | 0 | +0.8 ps at FF, +4.8 ps at SS | r08 |
| Slew, capacitance | Liberty limits | 29 pins over 320 ps at SS, worst 359 ps (open) | r08 |
| Clock slew, skew at port registers | 60 ps, 5% or 30 ps | 49.8 ps, 30.6 ps | r08 |
| SLVT share | at most 32% | 12.04% | r08 |
| Register-file distance | at most 60 um | 41.6 um | r08 |
| Register-file flops behind clock gates | at least 90% | 100% (2,048 of 2,048) | r08 |
| Static IR drop, SRAMs at 3 mW | 2% per rail | 1.89% | r08 |
| Routing, DRC, LVS | no violation | 0, 0, pass | r08 |
| Scan chains | 8, no clock mixing, flushed | 7 x 962 on `clk`, 135 on `axi_clk`, scan shift simulation passes | r08 |
| Four-state reset simulation | no unknown control output | passes | r08 |
| Power on the workload | (recorded) | 79.4 mW | r08 |

## Closed and open

The last full sign-off run (r08, commit 9e7b09e, `signoff run --record`)
passed 28 checks and failed one, `electrical`, with 29 pins over the slew
limit at SS. That miss stands in `signoff/pending` with its figure and cause,
so a run now ends in SIGNOFF OPEN at best. The project's own checks passed on
the same database: `make check-layout`, `scripts/check_floorplan.tcl`, `make
scan-sim`, `make reset-sim` and `make views`.

Closed: specification, interface, design review, reference model, the full
RTL and its testbench, coverage and mutants (in CI), constraints for both
modes, the flow to GDS with its own floorplan, grid, scan, clock-tree, ECO
and view scripts, and setup, hold, routing, DRC, LVS, IR drop and crossings at
sign-off. The RTL is frozen at commit b709885 (specification 12.1), and the
outline of the frozen netlist is stated in specification 10.1 and set as a
goal on `die_area_um2`.

Open:

- The slew misses of r08, on two nets that the ECO's new route lengthened
  (`runs/r08_second_eco.rst`).
- `make signoff` has not yet run as one command from a clean checkout. The
  r08 database was built by its stages in turn (`make grt`, `route`, `eco`,
  `gds`), with `-o build/flow/routed.odb` for the ECO because the reset
  bounds in the constraints changed after the detailed route (r07, r08). The
  next clean build routes with the current constraints.
- The DRC deck ran on 63 of the die's 315 windows, which the tool draws.
- Figures through the SRAMs rest on their typical-only timing view and are
  estimates, and the SRAMs are black boxes to DRC and LVS.
- The three surviving mutants and why no port-level test catches them are in
  `runs/r01_rtl_bench.rst`. The accuracy of the fixed-point arithmetic is listed in
  specification 2.6.
- The views are checked by reading them back, not by a top-level run.
- The ECO routes the whole block again, because an incremental route of the
  changed nets failed in r07.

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
