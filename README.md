# Otsu-QAR: quote acknowledgment reconciler

The reconciler matches the exchange's replies for one trading session against
the mass-quote legs that the quoting engine has sent. It keeps a 256-bit record
per series, resolves every ack, reject, fill and cancel against it, and emits a
position update with the filled quantity and notional. It is built in ASAP7 for
900 MHz at the slow corner as eight identical slice partitions (`qar_slice`,
each with eight `fakeregfile_128x64` macros) around a spine of top logic
(`qar_top`).

![Routed top, run 15: signal wires by layer over the eight slices](runs/qar_top_route.png)

The function, ports and registers are in Quote Acknowledgment Reconciler:
Specification and its Interface document, with the floorplans, the slice's
hand-off, the model-checking results and the design review beside them under
doc/. Run records are under runs/, the ECO of the replace rule under eco/.

## Status

The design is not signed off at this commit, and release 1.0 is not made.
The frozen slice passes sign-off; the frozen top is routed on it but its
sign-off run is not complete in this record; the ECO of the replace rule has
its scripts but no final slice yet. `make signoff` has not been run from an
empty build folder at one commit.

- Record case C7 is closed in the specification (section 5.8), the record
  model, the RTL and the directed tests (`make test-records`: C6, C7 and
  eight review cases). Design review, section 4.
- Slice run 16 (commit 2b90b60, from an empty build folder on this machine)
  repeats run 15 and gives SIGNOFF PASS with 28 checks; its figures are in
  runs/signoff.csv (commit fbb995d).
- Top run 15 (commit 2b90b60's RTL and constraints, flow of commit 84d91e3)
  routed with 8 router markers, all cleared by its ECO stage
  (runs/qar_top_route.rst, section 14). Its sign-off run gives SIGNOFF FAIL
  with 27 checks passed: hold at `scan_out[8]` misses by 4.4 ps at FF, and
  the registration's tag bits are unread in the final netlist. Both are in
  signoff/pending with their causes; the hold miss needs a metal ECO with a
  hold cell, which was not made.
- F1: the budgets measured on run 15 (runs/slice_budgets_run15.txt) derive
  700 ps for the operations, 514 ps for the results and 354 ps for the reset,
  each with equal top and slice margins; the slice still carries 667, 517
  and 443 ps, since changing them rebuilds both levels. The pin table with
  each group's flat slack at all eight placements is
  runs/slice_pins_run15.txt.
- F3 is fixed at its cause: the slice's timing views carry the pin limits of
  the cells behind each pin, so the top's repair sees the slew at every slice
  input (412 nets buffered). Flat timing fails on any slew or capacitance
  violation on a net that crosses the level boundary.
- F4: the top's router peaked at 23.7 GB at twelve threads in run 15 (13.4
  GB left on the machine); the stage needs 40 GB free to start and stops
  itself at a floor.
- The replace rule is in the specification (section 5.10), the interface
  (section 9) and the design review (section 5). Its RTL, model and test
  patches are under eco/. The physical ECO (`make eco-slice`) builds 379 new
  cells from the patched RTL's cones on the frozen routed slice, with 269
  frozen cells removed and every other cell locked; its trials are in
  runs/qar_slice_eco.rst. The trial on the global route's parasitics was
  still in detailed routing at this commit, and no ECO slice has been signed
  off. `qar_slice-eco`, `qar_top-eco`, the top's hand-off views and `make
  handoff` are written but not yet run.

The RTL is frozen at commit 718ef81. Changes since, each naming its reason:
commit bd58914 (position outputs held low in shift, sign-off item
output_delay/shift), commit b7f62f6 (record case C7, `make test-c7`) and
commit 2b90b60 (the lost reject's fields in a register of their own, for
hold: up to 363 ps of hold delay in top run 14).

## Targets

Each figure names the commit and the run that produced it.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Events and registrations per cycle, sustained | 1.0 each | 1.0 each | fbb995d, slice sign-off run 16 (bench figures) | met |
| Latency, event pin to update pin | at most 12 cycles | 10 cycles | e5a1560, `make check-latency` | met |
| Record model | every model passes at its stated size | record 614,725 states, VERSIONS=4 passes | 0c63329, `make model` | met |
| Directed record cases | pass | 10 of 10 | 2b90b60, `make test-records` | met |
| Bench, coverage, mutants (top) | pass | bench 16 of 16, coverage and mutants pass | 2b90b60, `signoff run --only lock,design,bench,coverage,mutants` | met |
| Slice setup at SS, hold at FF, extracted | no violation | +47.5 ps, +13.1 ps | 2b90b60, slice run 16 | met |
| Record-update loop at SS | +50 ps reserve for the ECO | +72.5 ps | 2b90b60, slice run 16 | met |
| Slice outline | frozen, at most 7,848 um2 | 125.28 x 62.64 um (7,847.5 um2) | 2b90b60, slice run 16 | met |
| Slice full sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | fbb995d, slice run 16 (`--record`) | met |
| Top setup at SS, hold at FF | no violation | sign-off: setup +4.6 ps at SS; hold -4.4 ps at scan_out[8] at FF in both modes | 84d91e3, top run 15, sign-off run | open (pending) |
| Top full sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 passed (drc, lvs, ir, electrical, routing, levels among them), slack and structure failed, both in signoff/pending | 84d91e3, top run 15, `signoff run --record` | open |
| Flat timing, SS and FF, both modes | no violation, none across the level boundary | boundary: 0 slew or capacitance violations on 2,187 nets (run 13: 327); setup -24.2 ps on event inputs, hold -19.3 ps on scan_out[8] | 84d91e3, top run 15, `make flat-timing` | open (pending) |
| Top router memory | inside the machine | 23.7 GB peak, 13.4 GB least available | 84d91e3, top run 15 | met |
| ECO of the replace rule | SIGNOFF PASS as qar_slice-eco and qar_top-eco | scripts written; no final ECO slice | a696728, runs/qar_slice_eco.rst | open |
| `make signoff` from an empty build folder | pass, record compared | not run | | open |
| Release 1.0 | `signoff run --release` on every configuration | not run | | open |

Size: the slice holds the record store of 256 series in eight
`fakeregfile_128x64` macros and its update, forwarding and notional logic,
10,536 cells at synthesis (commit 2b90b60; 9,220 at the freeze). The
requirements estimated 22,000 cells a slice; with eight slices, the largest
count accepted, the estimate is not reached, and no logic is added to reach
it. The locked limits therefore plan the slice at its measured size, with a
ceiling of 18,500 cells, twice the 9,220 of the freeze. The top's own logic
is 26,357 cells after placement in run 15 (estimate 17,000).

## Open items and weaknesses

- CI at commit e7b224e, in a fresh clone with an empty HOME and four
  threads in place of eight, passed 15 of 16 steps. The four-state reset
  check (`make check-xcheck`) failed: vvp stopped with a segmentation fault
  (exit 139) before printing a verdict, on the synthesized netlists of this
  commit, in CI and on the working machine alike. Its cause is not traced;
  it passed at commit e5a1560.
- The slice ECO's trial on the global route's parasitics hit its two-hour
  limit in detailed routing with 30 markers, so no ECO slice exists.

- Top shift hold at `scan_out[8]`, -1.7 ps at FF in run 15: chain 8 ends on
  `pos_out_data[76]`, which hangs on the early clock branch of the position
  flops, every cell of the path is already of the slowest flavor, and the
  fix (a hold cell) needs a new route.
- The slice ECO repairs timing on the placement or global-route estimate and
  then routes the whole slice again: in the trial on the placement estimate
  extraction read 68 ps worse than the estimate (-49.3 ps at SS). Its
  detailed route takes 45 minutes and more at three threads.
- The slice's port budgets for the operations keep 667 ps and are to be
  measured again on top run 15 (`make slice-budgets`), and the integration
  notes' pin table with them.
- No counter of LOST updates exists, so a dropped REJECT_LOST record shows
  only in EXC_DROPS (design review, R3-8).
- OpenSTA drops the ASAP7 clock gate's clock arc when SE is held at 1, so
  the flow times shift with `scan_en` free. Every figure through
  `fakeregfile_128x64` rests on its typical view and is an estimate.
- Icarus 13 refuses parts of the RTL, so the four-state reset check runs on
  the synthesized netlists.
- The ECO scripts repeat the slice flow's corner loading and reports, since
  the frozen stages' scripts are inputs of the frozen database and were not
  changed.
- Earlier weaknesses and the status up to top run 13 are in runs/history.rst.

## Tools

The project needs these tools on the machine:

- `signoff`, the machine's sign-off command, which judges every level;
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
  OpenSTA, Verilator, Icarus Verilog and KLayout;
- rumur (Debian package `rumur`) for `make model`, which is not run in CI.

## Building and testing

`build/` is a working folder that is never committed. Each flow stage is
redone when its inputs' content changes. Flow runs use twelve threads; the
top's router is pinned at twelve and needs 40 GB of free memory to start.

| Command | What it does |
|---|---|
| `make slice-final slice-views-route` | the slice from synthesis to GDS and its timing views |
| `make top-final` | the top from synthesis to GDS |
| `make signoff` | every level to GDS, the sign-off command on both levels (the record check compares with runs/signoff.csv), and every own check |
| `make record` | renews runs/signoff.csv from a sign-off run of each level, after a change that moves the figures |
| `make flat-timing` | flat timing of both levels in sta, SS and FF, both modes, judging slew and capacitance on every net across the level boundary |
| `make slice-budgets` | the slice's port budgets and pin table measured on the routed top |
| `make model` | the Murphi models of the record rules and the slice pipeline |
| `make test-records` | the directed record cases (C6, C7 and the review cases) |
| `make eco-tests` | the replace rule's directed cases on the patched RTL |
| `make eco-slice eco-top` | the ECO on the frozen routed slice, and the top's GDS with the ECO slice |
| `make handoff` | hand-off views of both levels, frozen and ECO |
| `make release` | `signoff run --release` on every configuration |
| `make ci` | the continuous-integration steps |

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks on both levels, the
slice's flow through placement, `signoff run --early` on both levels, the
four-state and latency simulations, the scan shift simulation of the placed
slice, the scan hop proof, the directed record cases, and the project's own
floorplan and threshold-voltage checks, each check with its bad inputs.
