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

Release 1.0 is commit 66ff1f6 (tag `release-1.0`). The frozen design and
the ECO of the replace rule are signed off at both levels. In a fresh
clone whose build folder began empty, `make signoff THREADS=12 RELEASE=1`
at 66ff1f6 (run C) rebuilt every layout, frozen and ECO, to GDS, each
repeating the signed-off one, and passed 27 of 27 steps in 5 h 2 min:
SIGNOFF PASS on `qar_slice`, `qar_top`, `qar_slice-eco` and `qar_top-eco`
with the record check comparing, again with `signoff run --release` on
each, every own check, and the hand-off views of both designs
(runs/release_1.0.rst, section 1). signoff/pending is empty. F1 of the
closure is open.

Closed:

- Slice run 16 (commit 2b90b60) gives SIGNOFF PASS, its figures recorded
  in runs/signoff.csv (commit fbb995d); run again at commit c805966 with
  the record check comparing, it passes 29 checks, record 16 of 16
  (runs/qar_slice_signoff_run16.txt).
- Top run 15b (run 15's route at commit 2b90b60, ECO stage of commit
  57d8812) gives SIGNOFF PASS with 30 checks, drc, lvs and the record
  comparison among them (runs/qar_top_signoff_run15b.txt). The last hold miss,
  -4.4 ps at `scan_out[8]`, is closed by a scripted ECO step on the routed
  database that swaps the port's buffer for a hold buffer of the same size
  and moves one via (runs/qar_top_route.rst, section 15).
- Flat timing of both levels passes at SS and FF in both modes, with no slew
  or capacitance violation on the 2,187 nets across the level boundary
  (runs/flat_timing_run15b.txt). Its budgets count from the top's own
  registers, as the top's sign-off does.
- `make handoff-frozen` builds the frozen design's hand-off views of both
  levels (GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and the
  SDC of each mode); doc/integration.rst gives what chip integration needs.
- The ECO of the replace rule: its specification (section 5.10), interface
  (section 9), review (design review, section 5), RTL, model and test
  patches are under eco/. `make eco-slice` builds the changed registers'
  cones from the patched RTL's synthesis into the frozen routed slice:
  389 cone cells and 12 buffers added, 264 frozen cells removed, none
  moved; each frozen net that a cone reuses by value is proved equal by
  ABC's SAT solver first (15 of 238 nominated matches refuted). Every net
  is routed again along its frozen wire, since a route with the other
  frozen wires held stood still (trials 5 to 9). Slice ECO trial 13
  (commit cfde80d) gives SIGNOFF PASS as `qar_slice-eco`, 29 checks, setup
  +2.0 ps at SS, hold +6.1 ps at FF (runs/qar_slice_eco_signoff_trial13.txt,
  run record runs/qar_slice_eco.rst, section 5). The top with that slice
  gives SIGNOFF PASS as `qar_top-eco` (commit 35f1a65), 30 checks, setup
  +4.6 ps at SS, hold +2.2 ps at FF, power 444.6 mW
  (runs/qar_top_signoff_eco_trial13.txt); its database is the frozen
  top's, read again with the ECO slice's abstract, and its frozen check
  passes 27 of 27 items. Flat timing with the ECO slice at all eight
  placements passes: func SS +2.0 ps, func FF +2.2 ps
  (runs/flat_timing_eco_trial13.txt). Both ECO configurations were run
  again at commit d9f295b with the record check comparing: SIGNOFF PASS,
  record 16 of 16 and 17 of 17 (runs/qar_slice_eco_signoff_trial13_compare.txt
  and runs/qar_top_signoff_eco_trial13_compare.txt).
- `make handoff-eco` builds the ECO's hand-off views of both levels, 18
  files (runs/handoff_eco_manifest.txt, commit 35f1a65).
- CI passes in a fresh clone with an empty HOME, 16 of 16 steps, at commits
  57d8812, 9610956, a498857, b811902, d9f295b, 8cae77d and 66ff1f6 (run at four threads in
  place of the committed eight).
- Record case C7 is closed in the specification (section 5.8), the record
  model, the RTL and the directed tests (`make test-records`: C6, C7 and
  eight review cases); design review, section 4.
- The record's `qar_top` hold figure had come from top run 15's failing
  sign-off (-4.4 ps), which the record check passed within its 2% of the
  period; it is renewed from run 15b's database (+2.174 ps, commit
  d893595, runs/qar_top_slack_record_run15b.txt).
- F2: `make signoff` compares with runs/signoff.csv, and `make record`
  renews it; the record check compared and passed at both levels (slice 16
  of 16, top 17 of 17).
- F3: the slice's timing views carry the pin limits of the cells behind its
  pins, and flat timing fails on any violation across the level boundary.
- F4: the top's router peaked at 23.7 GB at twelve threads in run 15; the
  stage needs 40 GB free to start and stops itself at a floor.
- The four-state reset check runs again: Icarus 13 crashed on the size of a
  queue argument of an automatic task in the case driver (commit f4b1cb9).

Open:

- F1: the budgets measured on run 15 (runs/slice_budgets_run15.txt) derive
  700 ps for the operations, 514 ps for the results and 354 ps for the
  reset; the slice still carries 667, 517 and 443 ps, since changing them
  rebuilds both levels. The pin table, with each group's flat slack at all
  eight placements, is runs/slice_pins_run15.txt.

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
| Directed record cases | pass | 10 of 10 | f4b1cb9, `make test-records` | met |
| Bench, coverage, mutants (top) | pass | bench 16 of 16, coverage and mutants pass | 57d8812, top sign-off run 15b | met |
| Slice setup at SS, hold at FF, extracted | no violation | +47.5 ps, +13.1 ps | 2b90b60, slice run 16 | met |
| Record-update loop at SS | +50 ps reserve for the ECO | +72.5 ps | 2b90b60, slice run 16 | met |
| Slice outline | frozen, at most 7,848 um2 | 125.28 x 62.64 um (7,847.5 um2) | 2b90b60, slice run 16 | met |
| Slice full sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, record compared 16 of 16 | c805966, slice run 16, `signoff run` | met |
| Top outline | at most 106,720 um2 | 106,720 um2 | 57d8812, top sign-off run 15b | met |
| Top setup at SS, hold at FF | no violation | +4.6 ps, +2.2 ps | 57d8812, top sign-off run 15b | met |
| Top power | | 444.5 mW (each slice at 54.37 mW of its own run) | 57d8812, top sign-off run 15b | figure |
| Top full sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks; record compared, 17 of 17 | 57d8812, top run 15b, `signoff run` | met |
| Flat timing, SS and FF, both modes | no violation, none across the level boundary | setup +3.4 ps (func SS), hold +2.2 ps (func FF), 0 boundary violations on 2,187 nets | 57d8812, top run 15b, `make flat-timing` | met |
| Top router memory | inside the machine | 23.7 GB peak, 13.4 GB least available | 84d91e3, top run 15 | met |
| ECO slice | SIGNOFF PASS as qar_slice-eco | SIGNOFF PASS, 29 checks; setup +2.0 ps, hold +6.1 ps; cells_added 401 (goal at most 500), nets_rerouted 10,530 (at most 13,500), cells_moved 0; record compared 16 of 16 at d9f295b | cfde80d, slice ECO trial 13, `signoff run` | met |
| ECO record-update loop at SS | spend at most the +50 ps reserve | +2.0 ps left | cfde80d, slice ECO trial 13 | met (reserve spent) |
| ECO top | SIGNOFF PASS as qar_top-eco | SIGNOFF PASS, 30 checks; setup +4.6 ps, hold +2.2 ps; frozen 27 of 27 items; record compared 17 of 17 at d9f295b | 35f1a65, top with slice ECO trial 13, `signoff run` | met |
| Flat timing with the ECO slice | no violation, none across the level boundary | setup +2.0 ps (func SS), hold +2.2 ps (func FF), shift +588.6 ps and +2.3 ps | cfde80d, slice ECO trial 13, `make flat-timing` with the ECO slice (the steps of `make eco-flat-timing`) | met |
| CI in a fresh clone, empty HOME | pass | 16 of 16 steps (at four threads) | 66ff1f6, `.ci/run` | met |
| Hand-off views | build from make, frozen and ECO | frozen: 18 files, both levels (runs/handoff_frozen_manifest.txt); ECO: 18 files (runs/handoff_eco_manifest.txt) | 57d8812 `make handoff-frozen`; 35f1a65 `make handoff-eco`; rebuilt by release run C at 66ff1f6 (14 of 18 files equal by SHA-256, SPEF by all but the date line, GDS by geometry with `scripts/gds_same.py`) | met |
| `make signoff` from an empty build folder | pass, record compared | 27 of 27 steps, four SIGNOFF PASS (record 16 of 16 at each slice, 17 of 17 at each top), every layout rebuilt and equal to the signed-off one | 66ff1f6, release run C (runs/release_1.0.rst) | met |
| Release 1.0 | `signoff run --release` on every configuration | SIGNOFF PASS on all four (29, 30, 30 and 31 checks) | 66ff1f6, release run C | met |

Size: the slice holds the record store of 256 series in eight
`fakeregfile_128x64` macros and its update, forwarding and notional logic,
10,536 cells at synthesis (commit 2b90b60; 9,220 at the freeze). The
requirements estimated 22,000 cells a slice; with eight slices, the largest
count accepted, the estimate is not reached, and no logic is added to reach
it. The locked limits therefore plan the slice at its measured size, with a
ceiling of 18,500 cells, twice the 9,220 of the freeze. The top's own logic
is 26,357 cells after placement in run 15 (estimate 17,000).

## Weaknesses

- The slice ECO's route rebuilds every wire of the slice, since a route
  with the other frozen wires held did not converge, and the router does
  not route, in a later call of the same session, a net that was held when
  it first read the design (DRT-0218). The ECO spent the record-update
  loop's reserve (+2.0 ps left at SS), so a later change on that loop has
  no margin. Its buffer rule (a frozen driver near its capacitance limit,
  or a logic cell with 8 new loads or more) was set from trial 12's two
  failing nets, not derived.
- Trial 12 showed that the ECO's extraction, in a session of its own,
  counted vias at 0 ohm, 11.7 ps better than sign-off; it now takes the
  kit's via resistances and matched sign-off on that route. The frozen
  stages extract in sessions that load the kit's RC settings first; their
  own figures were not compared with sign-off's in this way.
- The top's hold margin is small: +2.2 ps at FF at sign-off, and the
  `scan_out[8]` fix rests on one hand-placed via move, which the sign-off
  DRC and LVS runs passed.
- No counter of LOST updates exists, so a dropped REJECT_LOST record shows
  only in EXC_DROPS (design review, R3-8).
- OpenSTA drops the ASAP7 clock gate's clock arc when SE is held at 1, so
  the flow times shift with `scan_en` free. Every figure through
  `fakeregfile_128x64` rests on its typical view and is an estimate.
- Icarus 13 refuses parts of the RTL, so the four-state reset check runs on
  the synthesized netlists.
- Flat timing's bad-input case (`make check-flat-bad`, constraints without
  the budget helper) needs the routed databases, so it runs in `make
  signoff` and not in CI.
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
| `make signoff` | every level, frozen and ECO, to GDS, the sign-off command on all four configurations (the record check compares with runs/signoff.csv), every own check and the hand-off views; work without shared inputs runs side by side, and `RELEASE=1` adds each configuration's release run after its sign-off run |
| `make record` | renews runs/signoff.csv from a sign-off run of each level, after a change that moves the figures |
| `make flat-timing` | flat timing of both levels in sta, SS and FF, both modes, judging slew and capacitance on every net across the level boundary |
| `make check-flat-bad` | flat timing's bad-input case, on the routed databases |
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
