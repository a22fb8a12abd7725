# Otsu-QAR: quote acknowledgment reconciler

The reconciler matches the exchange's replies for one trading session against
the mass-quote legs that the quoting engine has sent. It keeps a 256-bit record
per series, resolves every ack, reject, fill and cancel against it, and emits a
position update with the filled quantity and notional. It is built in ASAP7 for
900 MHz at the slow corner as eight identical slice partitions (`qar_slice`,
each with eight `fakeregfile_128x64` macros) around a spine of top logic
(`qar_top`).

![Routed slice: signal wires by layer over the macro row](runs/qar_slice_route.png)

The function, ports and registers are in Quote Acknowledgment Reconciler:
Specification and its Interface document, with the floorplans, the slice's
hand-off, the model-checking results and the design review beside them under
doc/. Run records are under runs/, the ECO of the replace rule under eco/.

## Status

The frozen design is not signed off at this commit. Record case C7 is
closed in the specification, the record model, the RTL and the directed
tests, and the slice was rebuilt on it (slice run 15), but the top has not
been routed on the new slice: top runs 14a and 14b were stopped because their
router did not converge (runs/qar_top_route.rst, section 13).

- Record case C7 (specification, section 5.8) is closed: a PEND reject claim
  remembers older rejected versions, and a late registration of one is
  dropped. A rejected version that the record cannot remember is reported
  as result LOST with a REJECT_LOST exception record, and the quoting engine
  keeps a version step limit that makes this impossible in legal traffic.
  The rules were reviewed case by case before the RTL (design review,
  section 4), `make model` passes every model at its stated size, and `make
  test-records` passes C6, C7 and the eight review cases.
- Slice run 15 (commit b7f62f6) passed 28 of the sign-off command's checks
  in a run of its own and failed only the record check, whose figures the
  change moved (runs/qar_slice_route.rst, section 6). The record-update loop
  keeps +72.5 ps at SS for the ECO.
- The last signed-off top is run 13 on the slice without the remembered
  rejects (SIGNOFF PASS at commit e5a1560, runs/history.rst). Its figures
  below are marked as such.
- The ECO of the replace rule has its specification section, review, RTL
  patch, model patch and test patch under eco/, each run on the patched copy
  (`make -f Makefile -f eco/eco.mk eco-tests`: 14 of 14 cases). Its physical
  ECO on the frozen slice database, and the top's ECO sign-off, are not
  started.

The RTL is frozen at commit 718ef81. Two changes have been made since, each
naming its reason: commit bd58914 holds the position outputs low while
`scan_en` is high (sign-off sdc item output_delay/shift), and commit b7f62f6
closes record case C7 (`make test-c7`).

## Targets

Each figure names the commit and the run that produced it.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Events and registrations per cycle, sustained | 1.0 each | 1.0 each | e85c228, sign-off bench `test=workload` | met |
| Latency, event pin to update pin | at most 12 cycles | 10 cycles | e5a1560, `make check-latency` | met |
| Record model | every model passes at its stated size | record 614,725 states and pipeline 12,800, both pass; VERSIONS=4 passes | 0c63329, `make model` | met |
| Directed record cases | pass | 10 of 10 (C6, C7, review cases R3-1 to R3-9 but R3-8) | b7f62f6, `make test-records` | met |
| Bench, coverage, mutants (slice) | pass | bench 15 of 15, mutants pass, gatesim 24 of 24 | b7f62f6, slice run 15, sign-off run of its own | met |
| Bench, coverage, mutants (top) | pass | bench 16 of 16, 99.1% of lines and 98.9% of branches, mutants 30 of 30 and 20 of 20 | b7f62f6 RTL, `signoff run --only bench,coverage,mutants` | met |
| Slice setup at SS, hold at FF, extracted | no violation | +47.5 ps, +13.1 ps | b7f62f6, slice run 15, ECO stage | met |
| Record-update loop at SS | +50 ps reserve for the ECO | +72.5 ps | b7f62f6, slice run 15, ECO stage | met |
| Slice outline | frozen, at most 7,848 um2 | 125.28 x 62.64 um (7,847.5 um2) | b7f62f6, slice run 15 | met |
| Slice utilization, routed | at most 53% | 52.6% | b7f62f6, slice run 15, ECO stage | met |
| Slice full sign-off | SIGNOFF PASS | 28 passed, record failed on the moved figures (cell area, cells, wire) | b7f62f6, slice run 15 | open until recorded |
| Top setup at SS, hold at FF | no violation | run 13: +13.0 ps, +4.9 ps; run 14 not routed | e5a1560, top run 13 (slice without the remembered rejects) | open |
| Top full sign-off | SIGNOFF PASS | run 13: SIGNOFF PASS, 29 checks; run 14 not routed | e5a1560, top run 13 | open |
| Flat timing, both levels, SS and FF | no violation, no slew or capacitance violation across the level boundary | run 13: setup and hold met; 327 slew violators at SS, all on nets across the boundary, which the check now fails | 50d4b73 script, top run 13 databases | open |
| Top router memory | inside the machine | run 13: 38.7 GB at twelve threads; the stage now needs 40 GB free to start and stops itself before the machine runs out | ca608fd, `make check-bad-inputs` shows both | met with 8 GB to spare |
| `make signoff` from an empty build folder | pass, record compared | not run at this commit | | open |
| ECO of the replace rule | SIGNOFF PASS as qar_slice-eco and qar_top-eco | specification, RTL, model and test patches done; physical ECO not started | f72cff3, `eco-tests` 14 of 14 | open |

Size: the slice holds the record store of 256 series in eight
`fakeregfile_128x64` macros and its update, forwarding and notional logic,
10,536 cells at synthesis (commit b7f62f6, 9,220 at the freeze). The
requirements estimated 22,000 cells a slice; with eight slices, the largest
count accepted, the estimate is not reached, and no logic is added to reach
it. The locked limits therefore plan the slice at its measured size, with a
ceiling of 18,500 cells, twice the 9,220 of the freeze. The top's own
logic is about 26,400 cells after placement in run 14 (estimate 17,000).

## Open items and weaknesses

- The top is not routed on slice run 15. Runs 14a and 14b ended their first
  router passes with 25,686 markers (run 13: 15,127) and converged far more
  slowly; the cause is not yet found (runs/qar_top_route.rst, section 13).
- The slice's port budgets for the reset and the results come from run 13's
  top (make slice-budgets); the operations keep 667 ps, since flat timing
  read up to 211 ps less slack than the view at slice 3, where the slice
  inputs carried slews up to 695 ps. The budgets are to be measured again on
  the next routed top, and the integration notes' pin table with them.
- Flat timing now fails on slew and capacitance violations across the level
  boundary. On run 13 all 327 violators at SS are there: 315 on operation
  feeds from the top and 12 on the scan hop from slice 3 to slice 4. A
  design-wide slew limit in the top's constraints gave 1,449 buffers at
  placement and is taken out again for run 14c.
- The REJECT_LOST fields are captured from the early clocked position flops
  and needed up to 363 ps of hold delay at the top (62 hold cells).
- No counter of LOST updates exists, so a dropped REJECT_LOST record shows
  only in EXC_DROPS (design review, R3-8).
- A rejected version's late registration can still take a free REPL when an
  ack, fill or cancel claims a newer version first; fills of the version
  that REPL held then report NOMATCH (specification, section 5.8).
- OpenSTA drops the ASAP7 clock gate's clock arc when SE is held at 1, so
  the flow times shift with `scan_en` free. Every figure through
  `fakeregfile_128x64` rests on its typical view and is an estimate.
- Icarus 13 refuses parts of the RTL, so the four-state reset check runs on
  the synthesized netlists, and the kit has Verilog models for its R cells
  only.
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
| `make -f Makefile -f eco/eco.mk eco-tests` | the replace rule's directed cases on the patched RTL |
| `make ci` | the continuous-integration steps |

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks on both levels, the
slice's flow through placement, `signoff run --early` on both levels, the
four-state and latency simulations, the scan shift simulation of the placed
slice, the scan hop proof, the directed record cases, and the project's own
floorplan and threshold-voltage checks, each check with its bad inputs.
