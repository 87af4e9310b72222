# SINGARAJA-PME

SINGARAJA-PME is the particle-mesh Ewald convolution engine of the molecular
dynamics accelerator. It loads a 16 x 16 x 16 charge grid, runs forward FFTs
along X, Y and Z, multiplies by the tabulated influence function of an
orthorhombic box, runs the inverse FFTs and streams out the potentials with one
block exponent. It is hardened as one flat ASAP7 block at 1.0625 GHz with two
butterfly lanes, a 64-entry flip-flop register file and nine 256 x 64 SRAMs,
and placed four times on the chip.

![Routed block, 341.28 x 85.32 um, M1 to M7](doc/layout.png)

Release 1.2 is commit 68e26e4, built from a clean checkout in run r13.
It places every port register beside its pin and spends 347 cells on hold
repair, against 4,869 in release 1.1. `make signoff NUM_CORES=10 RELEASE=1`
(`signoff run --release`) ended in SIGNOFF PASS with 31 checks, with the lock compared and nothing
pending, and every project check passed. Release 1.1 (commit ab70487, run
r12) and release 1.0 (commit 4df2a2b, run r11) stay buildable from their
commits. The views that chip integration takes are in `views/`, written by
`make views` and held equal to the built ones by the sign-off run. What is
closed and what is open is listed under "Closed and open" below.

## Targets and results

The table compares the specification's targets with the latest measured
figures. Each figure names its run (records in `runs/`, with the commit of
each run in `runs/runs.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Function, bit-exact against the model | 7 cases, 12 bench runs | 12 of 12 pass on RTL, synthesized and final netlists | r01, r13 |
| Convolution cycles, two lanes | at most 30,000 | 27,372 | r01, r13 |
| Grid load and unload | 1,024 beats each | 1,024 cycles each | r01 |
| Line and branch coverage | 90% | 100%, 100% | r13 |
| Mutants caught (all, control) | 85%, 70% | 97% (29 of 30), 95% (19 of 20) | r13 |
| Standard cells | about 48,000 (ceiling 96,000) | 50,388 placed, 7,377 um2 | r13 |
| Outline | 4:1 at 46% | 341.28 x 85.32 um (29,118 um2), 46.05% from synthesis, 49.6% routed | r13 |
| Setup at SS, 941 ps, `func` and `shift` | 0 | +25.3 ps (`shift` +4,005 ps) | r13 |
| Hold at FF and SS | 0 | +8.6 ps at FF, +32.4 ps at SS | r13 |
| Slew, capacitance | Liberty limits (320 ps, 23.04 fF) | worst 254 ps, 16.9 fF; 0 pins over | r13 |
| Clock slew, skew at port registers | 60 ps, 5% (47.05 ps) | 42.3 ps at TT, 17.0 ps | r13 |
| SLVT share | at most 32% | 13.14% | r13 |
| Register-file distance | at most 60 um | 40.2 um | r13 |
| Register-file flops behind clock gates | at least 90% | 100% (2,048 of 2,048) | r13 |
| Static IR drop, SRAMs at 3 mW | 2% per rail | 1.36% VDD, 1.43% VSS | r13 |
| Routing, DRC, LVS | no violation | 0, 0, pass | r13 |
| Scan chains | 8, no clock mixing, flushed | 7 x 962 on `clk`, 135 on `axi_clk`, in clock-tree order, scan shift simulation passes | r13 |
| Four-state reset simulation | no unknown control output | passes | r13 |
| Power on the workload at TT | below 79.4 mW (r09) | 79.01 mW | r13 |
| Hold buffers | at most 2,000, at most 300 ending only on scan inputs | 347, 30 | r13 |
| Port registers | within 20 um of the pin, under 5 fF on each port net | worst 9.0 um, 0.82 fF | r13 |
| Output transition at the model's first load, SS | at most 60 ps | 15 ps | r13 |
| Timing models against the block | 5 ps | 4.8 ps | r13 |

## Closed and open

Run r13 (`runs/r13_release_1_2.rst`) built commit 0c8fa79 from a clean
clone beside the locked limits to GDS and views. With the views committed,
`make signoff-run RECORD=1` on that build ended in SIGNOFF PASS with 30
checks and wrote `runs/signoff.csv`. `make signoff NUM_CORES=10 RELEASE=1`
of commit 68e26e4 then ran on the same build, whose content stamps found
every flow stage up to date. It wrote the views again, equal to the
committed ones, and `signoff run --release` ended in SIGNOFF PASS with 31
checks (`record` 16 of 16, `faults` 12 of 12). Every project check passed:
the floorplan and scan rules, `make check-layout`, `make port-check`, `make
hold-buffers`, `make scan-sim`, `make reset-sim`, `make views` with its LEF
check, and `make abstract-trial`, whose port slacks agree with the block's
within 4.8 ps at every mode and corner.

Closed: specification, interface, design review, reference model, the full
RTL and its testbench, coverage and mutants (in CI), constraints for both
modes, the flow to GDS with its own floorplan, grid, scan, clock-tree, ECO
and view scripts, every check of the sign-off run, and the locked outline
(`die_area_um2` from 28,900 to 29,120 um2, 29,118 measured). The RTL is
frozen at commit b709885 (specification 12.1). Since then every module with
a `LANES` parameter rejects any value but 2 at elaboration (`make
unit-lanes`), and the synthesized netlist of `LANES = 2` is unchanged
(`1_synth.odb` byte for byte, `1_2_yosys.v` apart from source attributes).
The hand-off views of both modes at SS and FF are committed and checked: the
LEF against the database and the pin file (`make views-lef-check`), the
models by reading them back, and in an empty top (`make abstract-trial`)
pin access on all 266 signal pins and the port slack of every model within
4.8 ps of the block's own, against a tolerance of 5 ps (r13). Hold repair
spends 347 cells (release 1.1: 4,869), 30 of them on scan inputs only, and
every port register lies within 9.0 um of its pin with at most 0.82 fF on
each port net (r13).

Open:

- The `clk` pin has 12.6 fF in its models, against 2.9 fF in release 1.1,
  because the first buffer of the clock tree now lies 96 um from the pin.
  Its transition at SS through the BUFx4 driver is 60 ps. The trial's worst
  differences, 4.7 to 4.8 ps at SS on the grid ports, are inside the 5 ps
  tolerance with little to spare and are thought to come from this pin,
  which was not traced (integration notes 3.1).
- Scan chains 5 and 6 start and end on register-file flops behind the
  register-file clock gates. In `shift` the timer passes no clock through a
  gate whose test enable is held at 1, so `scan_in[5:6]` and `scan_out[5:6]`
  have no timing check in `shift`, at the block or in the model. The scan
  shift simulation flushes both chains.
- The hold margin of 6 ps was set from the losses measured on the release
  1.1 build; the release 1.2 build's losses were not measured.
- Workload power is 79.01 mW, only 0.39 mW under release 1.1, because the
  nine SRAMs take 53.95 mW and did not change.
- Mutants 7 and 108 survive the sign-off mutants check, which runs only the
  top-level bench, since no port of the block shows them. Each fails a unit
  bench at its unit's ports (faults `mutant_7_load_open` and
  `mutant_108_request_hold`). A design assertion cannot catch them in the
  sign-off check either, because it reads the RTL without assertions. This
  was tried on a branch that was not merged: with the two invariants as
  assertions in `pme_control` and `pme_load`, both stayed survivors, and
  synthesis mapped the logic differently (50,093 cells against 50,188).
  Mutant 24 is caught from a random start, by two of the six reset runs
  only.
- The DRC deck ran on 63 of the die's 315 windows, which the tool draws.
- Figures through the SRAMs rest on their typical-only timing view and are
  estimates, and the SRAMs are black boxes to DRC and LVS.
- The timing models hold no on-chip variation and leave out the paths
  between `clk` and `axi_clk` and the reset bounds (integration notes 2 and
  3.1). They assume the clock pin transition of the block's own constraints.
  No chip has used the views yet.
- The accuracy of the fixed-point arithmetic is listed in specification 2.6.
- The first ECO routes the whole block again; only the local ECO after it
  keeps the wires of untouched nets. Its split of slow nets places the buffer
  at the load where a net has one slow load (`runs/r09_clean_build.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file, top `singaraja_pme` |
| `tb/` | top-level testbench |
| `tests/cases/` | vectors written by `model/make_cases.py` |
| `tests/unit/` | unit benches of the lane, the control port, the engine control and the load, and the lane-count check |
| `tests/gate/` | gate-level scan shift and four-state reset simulations |
| `tests/faults/` | damaging scripts that show the project's checks failing |
| `model/` | bit-exact reference model |
| `constraints/` | SDC of the modes `func` and `shift`, and the flow's SDC |
| `flow/` | OpenROAD-flow-scripts settings, Tcl hooks, ECO and hand-off views |
| `scripts/` | floorplan, scan and layout rules on a flow database |
| `signoff/` | sign-off configuration, limits and pending items |
| `views/` | hand-off views written by `make views`: LEF, pin order, Liberty models and SDC |
| `runs/` | run table, records, sign-off figures and layout pictures |

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off, together with OpenROAD-flow-scripts (`$FLOW_HOME`) and its ASAP7
platform, Yosys with `read_slang`, OpenROAD, KLayout, Verilator, Icarus
Verilog and Python 3 with NumPy.

## Commands

The test command, which continuous integration runs, is

    make ci

It checks the model's vectors, runs the unit benches (`make unit`,
Verilator: the lane, the control port, the engine control and the load) and
the check that every lane count other than 2 stops elaboration, runs
`signoff run --only lock,design,bench,coverage,mutants` (coverage is held to
90% of lines and branches), builds the design through detailed placement,
runs `signoff run --early` on the placed database, holds it to the floorplan
and scan rules (`scripts/check_floorplan.tcl`) and runs the four-state reset
simulation on the placed netlist. From a clean checkout it takes about 20
minutes on 8 threads.

    make signoff NUM_CORES=8

builds every stage from a clean checkout to GDS (`synth`, `floorplan`,
`place`, `cts`, `grt`, `route`, `eco`, `eco-local`, `finish`, `gds`). It
then writes the hand-off views (`make views`), runs `signoff run
signoff/singaraja_pme.toml`, which holds the committed views in `views/`
equal to the built ones, and the project's own checks: the floorplan and scan
rules, `make check-layout` (register-file distance, clock-gated share, SLVT
share and utilization on the final database), `make port-check` (each port
register within 20 um of its pin and each port net under 5 fF of wire, on the
final database and its extracted parasitics), `make hold-buffers` (hold
buffers by endpoint kind), `make clocked-registers` (scan flops without a
clock in `func` and `shift`), `make spare-check` (spare-cell groups, their
ties, reach and area), `make scan-sim`, `make reset-sim` and `make
abstract-trial` (the views read into an empty top, with pin access and the
boundary timed against the block). `make hold-loss`, which is not part of
`make signoff`, measures the hold slack that each endpoint lost from the
clock tree stage and from global routing to sign-off. Each stage keeps its database in
`build/flow/` and is rebuilt only when its inputs' content changes. `make
views` writes the views into `build/views/` and checks the LEF against the
database (`make views-lef-check`). The netlist and SPEF stay there, and the
GDS is `build/flow/final.gds`. Build results go to `build/`.
