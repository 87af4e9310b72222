# SINGARAJA-PME

SINGARAJA-PME is the particle-mesh Ewald convolution engine of the molecular
dynamics accelerator. It loads a 16 x 16 x 16 charge grid, runs forward FFTs
along X, Y and Z, multiplies by the tabulated influence function of an
orthorhombic box, runs the inverse FFTs and streams out the potentials with one
block exponent. It is hardened as one flat ASAP7 block at 1.0625 GHz with two
butterfly lanes, a 64-entry flip-flop register file and nine 256 x 64 SRAMs,
and placed four times on the chip.

![Routed block, 341.28 x 85.32 um, M1 to M7](doc/layout.png)

Release 1.5 is the delivered release, commit 49c7ef5. It is release 1.4
with the response channels of the control port closed with the port
(specification 9.2 and 10.9), again in metal only, so that a read or write
response still held when `s_axi_aresetn` closes the port is dropped and no
transfer completes from the fourth `axi_clk` edge on. Its RTL and bench
patches are in `eco/release_1_5/`, applied after release 1.4's, and
`eco/release_1_5/eco.tcl` moves one pin on each of the two OA21 gates before
the BVALID and RVALID registers to the port's open net, on release 1.4's
final database, with no spare used. Run r19
(`runs/r19_release_1_5_build.rst`) built it on the databases of run r18.
Its sign-off, `signoff/singaraja_pme_eco_1_5.toml` with `--release` (`make
eco-1.5-signoff-run RELEASE=1`), ended in SIGNOFF PASS with 32 checks
passed and nothing pending, with no cell added, removed, resized or moved
and 2 nets routed again, and every project check passed on the changed
database. Its views are in `views/eco_1_5/`. Release 1.4's patches and
change script remain part of the build, because release 1.5 is made on
release 1.4's database and its patches apply after release 1.4's.

Release 1.4 is release 1.3 with one change of function made in metal only:
CORE_RESET_IRQ_EN, bit 1 of IRQ_ENABLE, lets a core reset raise `done_irq`
(interface 3.2, specification 10.8). The change lives in `eco/`. Patches to
the RTL and the benches are applied to a copy under `build/`, and
`eco/eco.tcl` maps the new register and its logic onto 11 spare cells of the
final database of release 1.3, with every cell and base layer where it was,
as a flow variant of its own (`build/flow/results/asap7/singaraja_pme/eco`).
Run r16 (`runs/r16_release_1_4_build.rst`) records it. Its sign-off,
`signoff/singaraja_pme_eco.toml`, is OPEN with 30 checks passed: only the
goals on cells added and removed stay pending, because the frozen check
counts the renamed spare flop by name (`tool:` rows in `signoff/pending`),
and `make eco-cells` finds no cell added, removed, resized or moved.
Release 1.4 is commit f32755d. Its release run r17
(`runs/r17_release_1_4.rst`), `make eco-release NUM_CORES=10 RELEASE=1` from
a clean clone, signed off release 1.3 again with SIGNOFF PASS `--release`
and every stage database equal to run r15's, and made release 1.4's
databases equal to run r16's. Release 1.4's sign-off with `--release` ends
in SIGNOFF FAIL on the same two open goals, with the other 31 checks
passed, so the command ends with a failure status.

Release 1.3 is commit cfccc0f, built from a clean clone in run r15
(`runs/r15_release_1_3.rst`). `make signoff NUM_CORES=10 RELEASE=1`
(`signoff run --release`) ended in SIGNOFF PASS with 31 checks, with the
lock compared and nothing pending, and every project check passed. The
build repeated run r14 database for database, so the figures of the r14
record (`runs/r14_release_1_3_build.rst`) are those of the release. Release
1.3 adds 31 groups of spare cells for metal-only changes, drives the `clk`
tree from a buffer beside its pin and times every register behind a clock
gate in `shift`. Release 1.2 (commit 68e26e4, run r13), release 1.1 (commit
ab70487, run r12) and release 1.0 (commit 4df2a2b, run r11) stay buildable
from their commits.

## Targets and results

The table compares the specification's targets with the latest measured
figures. Each figure names its run (records in `runs/`, with the commit of
each run in `runs/runs.rst`). The figures are those of release 1.3. The
sign-off of release 1.5 (run r19) gives the same ones, but for hold at SS
(+25.36 ps), the worst port net (0.70 fF, as in release 1.4) and the spare
cells that release 1.4 used.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Function, bit-exact against the model | 7 cases, 12 bench runs | 12 of 12 pass on RTL, synthesized and final netlists | r01, r14, r15 |
| Convolution cycles, two lanes | at most 30,000 | 27,372 from the last grid-in beat to the first grid-out valid (CYCLES 27,359) | r01, r14, r15 |
| Grid load and unload | 1,024 beats each | 1,024 cycles each | r01 |
| Line and branch coverage | 90% | 100%, 100% | r14, r15 |
| Mutants caught (all, control) | 85%, 70% | 97%, 95% | r14, r15 |
| Standard cells | about 48,000 (ceiling 96,000) | 50,353 placed and 7,377 um2 without spares, 50,822 and 7,434 um2 with them | r14, r15 |
| Outline | 4:1 at 46% | 341.28 x 85.32 um (29,118 um2), 46.05% from synthesis, 49.8% routed | r14, r15 |
| Setup at SS, 941 ps, `func` and `shift` | 0 | +10.9 ps (`shift` +3,308.1 ps) | r14, r15 |
| Hold at FF and SS, both modes | 0 | +8.8 ps at FF, +26.0 ps at SS | r14, r15 |
| Slew, capacitance | Liberty limits (320 ps, 23.04 fF) | worst 290 ps, 16.7 fF; 0 pins over | r14, r15 |
| Clock slew, skew at port registers | 60 ps, 5% (47.05 ps) | 43.9 ps at TT, 24.4 ps | r14, r15 |
| SLVT share | at most 32% | 13.07% without spares, 12.95% with them | r14, r15 |
| Register-file distance | at most 60 um | 40.2 um | r14, r15 |
| Register-file flops behind clock gates | at least 90% | 100% (2,048 of 2,048) | r14, r15 |
| Static IR drop, SRAMs at 3 mW | 2% per rail | 1.54% worst rail | r14, r15 |
| Routing, DRC, LVS | no violation | 0, 0, pass | r14, r15 |
| Scan chains | 8, no clock mixing, flushed | 7 x 962 on `clk`, 135 on `axi_clk`, in clock-tree order, scan shift simulation passes | r14, r15 |
| Four-state reset simulation | no unknown control output | passes | r14, r15 |
| Power on the workload at TT | below 79.4 mW (r09) | 79.11 mW | r14, r15 |
| Hold buffers | at most 2,000, at most 300 ending only on scan inputs | 329, 30 | r14, r15 |
| Port registers | within 20 um of the pin, under 5 fF on each port net | worst 8.2 um, 0.67 fF | r14, r15 |
| Output transition at the model's first load, SS | at most 60 ps | 15 ps | r13 |
| Timing models against the block | 5 ps | 1.30 ps | r14, r15 |
| `clk` pin in the models | at most 5 fF, at most 25 ps rising at SS | 2.94 fF (SS), 3.39 fF (FF), 21.1 ps | r14, r15 |
| Scan flops without a clock | none in either mode | 0 of 6,869 (release 1.2: 2,049 in `shift`) | r14, r15 |
| Spare cells | at most 1% of the cell area, every cell within 30 um of a group | 469 in 31 groups, 56.88 um2 (0.77%), worst 29.21 um; release 1.4: 11 used, 30 groups complete, worst 42.44 um | r14, r15, r16 |

## Closed and open

Run r15 (`runs/r15_release_1_3.rst`) is the release run of release 1.3. It
took 2 h 40 min from an empty `build/`, 2 h 06 min of it from synthesis to
GDS, and wrote every stage database and the views exactly as run r14 did.
Run r14 (`runs/r14_release_1_3_build.rst`) built the same sources, traced the
changes against release 1.2 and wrote `runs/signoff.csv` with `make
signoff-run RECORD=1`. Every project check passed in both runs: the floorplan
and scan rules, `make check-layout`, `make port-check`, `make hold-buffers`,
`make clocked-registers`, `make spare-check`, `make scan-sim`, `make
reset-sim` and `make abstract-trial`. `make hold-loss`, which `make signoff`
does not run, passed on r14. Run r13 (`runs/r13_release_1_2.rst`) is the
record of release 1.2.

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
1.30 ps of the block's own, against a tolerance of 5 ps (r14). Hold repair
spends 329 cells (release 1.1: 4,869), 30 of them on scan inputs only, and
every port register lies within 8.2 um of its pin with at most 0.67 fF on
each port net (r14). The `clk` pin carries 2.94 fF in the SS models, every
scan flop has a clock in both modes, and 31 spare-cell groups reach every
cell within 30 um (r14).

Release 1.4 (run r16) closes the review of release 1.3: the setup drop from
r13 to r14 is traced to the first ECO stage, a spare flop taken into use
carries its register's name and is a function flop to every script, and the
spares of the change lay within 27.9 um of their nets. Every project check
passed on the changed database, the spare check reading the change's list of
used spares, and the top-level trial on the views of release 1.4 agreed
within 1.30 ps.

Run r18 (`runs/r18_release_1_5_preparation.rst`) rebuilt release 1.3 on a
new machine with every stage database equal to run r15's but that of global
route, and holds the tests of release 1.5 and a dry run of its change. Run
r19 made release 1.5's change on that build. Two nets were routed again,
every project check passed on the changed database, and the views differ
from release 1.4's by at most 0.59 ps.

Open:

- Release 1.5 drops a held response only when `s_axi_aresetn` closes the
  port. A response held across a core reset still completes, as interface
  section 4 states. Its new bench cases cover OKAY responses to ID and
  IRQ_ENABLE only.
- Release 1.4's sign-off is OPEN, not PASS: the goals `cells_added` and
  `cells_removed` read 1 each for the renamed spare flop (`tool:`).
- Release 1.4's models differ from release 1.3's at every port, by up to
  1.67 ps on the control port at SS, and not only at `done_irq`, because the
  control port's reference flop moved with the new clock sink (r16).
- After the change, 812 cells lie beyond 30 um of a complete spare group, the
  worst 42.44 um, in the south-west corner whose group it used. Before it,
  the worst cell lay 29.21 um from its group, and only one `unload` group
  sits over the grid-out pins.
- The used logic spares keep their `spare_` names, so the hold-buffer,
  layout and floorplan checks still count them as spares.
- The clock slew of a routed leaf can exceed the tree's estimate by a factor
  of two; the local ECO repairs pins over 55 ps at SS after routing (r14).
- Workload power is 79.11 mW, because the nine SRAMs take 53.95 mW and did
  not change.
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
| `views/` | hand-off views written by `make views`: LEF, pin order, Liberty models and SDC; release 1.4's in `views/eco/`, release 1.5's in `views/eco_1_5/` |
| `eco/` | release 1.4: RTL and bench patches, the metal-only change, its comparisons with release 1.3 and its benches; release 1.5 in `eco/release_1_5/` |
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
Verilator: the lane, the control port, the engine control and the load),
the control port's unit benches of releases 1.4 and 1.5 on their patched RTL
(`make eco-unit`, `make eco-1.5-unit`) and the check that every lane count
other than 2 stops elaboration. It then runs `signoff run --only
lock,design,bench,coverage,mutants` (coverage is held to 90% of lines and
branches) twice, side by side on half the threads each: on release 1.3's
configuration `signoff/singaraja_pme.toml` (`make test`) and on that of the
delivered release 1.5, `signoff/singaraja_pme_eco_1_5.toml`, after building
its patched sources (`make release-test`). Last, it builds the design through
detailed placement, runs `signoff run --early` on the placed database, holds
it to the floorplan and scan rules (`scripts/check_floorplan.tcl`) and runs
the four-state reset simulation on the placed netlist. CI took 38 min
(2,264 s) with release 1.4's configuration in `make release-test`, so it
exceeds its 20-minute aim. With release 1.5's configuration, a local run
of `.ci/run` on commit 49c7ef5, from a clean clone with an empty HOME,
passed in 46 min (2,764 s), pinned to 6 cores beside a sign-off run (run
r19). It has not been timed on 8 free threads.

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

    make eco-release NUM_CORES=10 RELEASE=1

builds and signs off release 1.3 exactly as `make signoff` does and then
release 1.4 from its final database: the patched RTL is synthesized with the
release's own script (`make eco-synth`), `make eco-apply` and `make
eco-finish` make the change and its GDS, and `make eco-signoff-post` writes
release 1.4's views into `build/eco/views`, runs `signoff run
signoff/singaraja_pme_eco.toml` and every project check on the changed
database (`make eco-checks`), with the comparisons against release 1.3
(`make eco-cells`, `make eco-rerouted`, `make eco-views-compare`) and the
benches of the change (`make eco-unit`, `make eco-test-runs`, `make
eco-locked-bench`). Once both databases are built, the two sign-offs run side
by side, logged in `build/eco/release_1_3.log` and
`build/eco/release_1_4.log`. `make eco-slack-compare` compares the two
sign-offs' endpoint slack afterwards. Release 1.3 alone is still `make
signoff`.

    make eco-1.5-release NUM_CORES=10 RELEASE=1

builds releases 1.3 and 1.4 as above and then release 1.5 from release 1.4's
final database (`make eco-1.5-apply eco-1.5-finish`, in the flow variant
`eco_1_5`). Once the three databases are built, the three sign-offs and
their checks run side by side, release 1.5's (`make eco-1.5-signoff-post`)
with its views in `build/eco_1_5/views`, `signoff run
signoff/singaraja_pme_eco_1_5.toml` on the synthesized patched RTL (`make
eco-1.5-synth`), every project check on the changed database (`make
eco-1.5-checks`), the comparisons with release 1.4 (`make eco-1.5-rerouted`,
`make eco-1.5-views-compare`) and the benches (`make eco-1.5-unit`, `make
eco-1.5-test-runs`, `make eco-1.5-locked-bench`), logged in
`build/eco_1_5/release_1_5.log`. `make eco-1.5-slack-compare` compares the
endpoint slack of the sign-offs of releases 1.4 and 1.5 afterwards, and
`make eco-1.5-images` draws the two changed nets.
