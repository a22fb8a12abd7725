# Otsu-QAR: quote acknowledgment reconciler

The reconciler matches the exchange's replies for one trading session against
the mass-quote legs that the quoting engine has sent. It keeps a 256-bit record
per series, resolves every ack, reject, fill and cancel against it, and emits a
position update with the filled quantity and notional. It is built in ASAP7 for
900 MHz at the slow corner as eight identical slice partitions (`qar_slice`,
each with eight `fakeregfile_128x64` macros) around a spine of top logic
(`qar_top`).

![Routed top, run 16: signal wires by layer over the eight slices](runs/qar_top_route_run16.png)

The function, ports and registers are in Quote Acknowledgment Reconciler:
Specification and its Interface document, with the floorplans, the slice's
hand-off, the model-checking results and the design review beside them under
doc/. Run records are under runs/, the ECO of the replace rule under eco/.

## Status

Release 1.1 is commit 6f389dd (tag `release-1.1`): one `make signoff
THREADS=12 RELEASE=1` from an empty build folder in a fresh clone gave
SIGNOFF PASS on `qar_slice`, `qar_top`, `qar_slice-eco` and `qar_top-eco`,
each in its sign-off run and in its release run, with every own step
passing (27 steps) and every record compared (runs/release_1.1.rst). It
holds the PEND and reset repairs of the RTL, the slice's port budgets
derived on the routed top and the top's patch stage. Its layouts repeat
slice run 18, slice ECO trial 14 and top run 16b of the working build
folder. The clone had no lock beside it when the run began, so the slice's
two runs inside it read the lock check as not applicable; run again in the
same clone and build folder with the lock beside it, both gave SIGNOFF PASS
with 29 checks, lock among them (runs/release_1.1_slice_lock.txt). Release
1.0 (commit 66ff1f6, tag `release-1.0`, runs/release_1.0.rst) is the
design before the repairs.

Closed:

- The PEND repair (commits b48f4af and cd8e930): an ack, fill or cancel of
  the version that a PEND reject claim holds, when it is no claim, leaves
  PEND as it is (Specification, section 5.3). The reset repair (commit
  b48f4af): `leg_ready` clears asynchronously with the core reset, so no
  registration is taken at the first edge after `rst_n` falls. The directed
  cases `pend_nomatch` and `reset_leg_ready` (`make test-records`) fail on
  the RTL before the repairs (9 and 32 mismatches) and pass after them, and
  also run on the ECO's RTL (`make eco-tests`).
- F1: the slice carries the budgets derived on top run 15 (commit
  993d4c7): operations -max 700 / -min -17 ps, results -max 514 / -min -38
  ps, reset -max 354 / -min 0 ps.
- Slice run 18: SIGNOFF PASS with 29 checks, record 16 of 16; the
  record-update loop keeps +65.9 ps at SS for the ECO (runs/qar_slice_route.rst,
  section 7; runs/qar_slice_signoff_run18_compare.txt).
- Slice ECO trial 14 on slice run 18: SIGNOFF PASS as `qar_slice-eco` with
  30 checks, frozen among them, record 16 of 16 (runs/qar_slice_eco.rst,
  section 6). The ECO's scripts ran unchanged; only its [frozen] table of
  removed cells was written anew.
- The ECO of the replace rule is specified in Specification, section 5.10,
  Interface, section 9, and the design review, section 5. Its RTL, model
  and test patches are under eco/. `make eco-slice` builds the changed
  registers' cones from the patched RTL's synthesis into the frozen routed
  slice, and proves each reused frozen net equal by value first.
- `make handoff` builds the hand-off views of both levels, frozen and ECO
  (GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC
  of each mode); the release run built them (runs/handoff_frozen_manifest.txt,
  runs/handoff_eco_manifest.txt). doc/integration.rst gives what chip
  integration needs.
- Record case C7 is closed in the specification (section 5.8), the record
  model, the RTL and the directed tests (design review, section 4).
- F2: `make signoff` compares with runs/signoff.csv, and `make record`
  renews it. F3: the slice's timing views carry the pin limits of the cells
  behind its pins, and flat timing fails on any violation across the level
  boundary.
- The four-state reset check runs on the synthesized netlists (Icarus 13
  refuses parts of the RTL).
- The top's hold at FF and clock slew at TT (top run 16b: the patch stage
  on top run 16's routed database; runs/qar_top_route.rst, section 17).
  The event input registers sat on clock leaves fed over an 80 um wire,
  87 ps after the budget's reference register at FF; 15 port buffers
  became hold buffers of the same footprint and 3 hold buffers were added.
  The 12 register clock pins over the slew limit hung 70 to 100 um from
  their tree buffers on `u_exc_select`'s gated capture clock; 4 clock
  buffers now drive them from their centroids. 333 nets were routed with
  every other wire held, in three rounds: the router does not judge corner
  spacing against held wiring, and the first patch failed sign-off's
  routing check and DRC deck on 22 corner spacings
  (runs/qar_top_signoff_run16b_first.txt), so after each round the
  router's checker reads the whole die and frees the nets of each new
  marker for the next round.
- A register port reset: Interface, section 8, states the host's part (at
  least two rising edges of `cfg_clk` low, `csr_req` low at each but the
  first); no logic changed.

Open:

- The tops' rows of runs/signoff.csv keep run 15b's figures: top run 16b
  and the release run compared 17 of 17 within them, and `make record` was
  not run on them.
- F4: the top's router peaked at 32.3 GB of resident memory in run 16 and
  in the release run (23.7 GB in run 15), with 8.0 GB least available
  beside the ECO slice and the slices' sign-off runs. The guard's 40 GB at
  the start held, but the margin is smaller than the record of run 15
  showed.

The RTL is frozen at commit 718ef81. Changes since, each naming its reason:
commit bd58914 (position outputs held low in shift, sign-off item
output_delay/shift), commit b7f62f6 (record case C7, `make test-c7`),
commit 2b90b60 (the lost reject's fields in a register of their own, for
hold: up to 363 ps of hold delay in top run 14), commit b48f4af (the PEND
and reset repairs, `make test-records` cases `pend_nomatch` and
`reset_leg_ready`) and commit cd8e930 (the PEND repair's claim term at
PEND's last select, for the record-update loop, proved equal to b48f4af's
form).

## Targets

Each figure names the commit and the run that produced it.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Events and registrations per cycle, sustained | 1.0 each | 1.0 each | cffa0ba, slice run 18 sign-off (bench figures) | met |
| Latency, event pin to update pin | at most 12 cycles | 10 cycles | e5a1560, `make check-latency` | met |
| Record model | every model passes at its stated size | record 614,725 states, VERSIONS=4 passes | 0c63329, `make model` | met |
| Directed record cases | pass | 12 of 12 | e349a47, `make test-records` | met |
| Repairs of PEND and of `leg_ready` in reset | a case that fails before each repair and passes after it | `pend_nomatch` 9 mismatches before, pass after; `reset_leg_ready` 32 before, pass after; both pass on the ECO's RTL | e349a47 and cffa0ba, `make test-records`, `make eco-tests` | met |
| Bench, coverage, mutants (top) | pass | bench 16 of 16, coverage and mutants pass | 884b045, top run 16b sign-off | met |
| Slice setup at SS, hold at FF, extracted | no violation | +20.5 ps, +13.9 ps | cffa0ba, slice run 18 sign-off | met |
| Record-update loop at SS | +50 ps reserve for the ECO | +65.9 ps | cd8e930, slice run 18 | met |
| Slice outline | frozen, at most 7,848 um2 | 125.28 x 62.64 um (7,847.5 um2) | cd8e930, slice run 18 | met |
| Slice utilization and outline | 53%, 2:1 | 53.0% of the core, 125.28 x 62.64 um (2.000:1) | cffa0ba, slice run 18, `make check-floorplan-slice` | met |
| SLVT share of cells | at most 32% | slice 20.1% (2,464 of 12,239 cells), top 20.3% | cffa0ba, slice run 18 final database; 884b045, top run 16b final database; `make check-vt-slice check-vt-top` | met |
| Routing layers | slices M1 to M6, the top to M7, M8 and M9 for power | slice: 0 nets above M6; top: 0 nets above M7, supply nets at most M9 | cffa0ba and 884b045, sign-off routing check of slice run 18 and top run 16b | met |
| Top channels | at most 12 um wide | widest 10.8 um between slices (the spine, 45.36 um, is not a channel) | 31da905, top run 16b final database, `check_floorplan.tcl` | met |
| Static IR drop per rail, each level | 3% per rail, shared as 1% in the slice and 2% at the top | slice: VDD 0.43%, VSS 0.49%; top: VDD 0.57%, VSS 0.72% | cffa0ba and 884b045, sign-off ir check of slice run 18 and top run 16b | met |
| Scan chains | eight per slice, four at the top | slice: 8 chains, 1,394 flops shifted; top: 12 chains, the slices' 8 and 4 of its own, 16,338 flops shifted | cffa0ba, `make check-scan-slice check-scan-top` | met |
| Slice full sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, its figures renewed in the record (the run that compared failed only setup_slack_ns against run 16); run again comparing: SIGNOFF PASS, 29 checks, record 16 of 16 (runs/qar_slice_signoff_run18_compare.txt) | d06178f, slice run 18, `signoff run --record`, then `signoff run` | met |
| Top outline | at most 106,720 um2 | 106,720 um2 | cffa0ba, top run 16 | met |
| Top setup at SS, hold at FF, clock slew | no violation | setup +16.0 ps, hold +2.3 ps (both modes, all corners); clock slew 35.6 ps at TT, 0 of 5,193 register clock pins over 60 ps. Top run 16 before the patch: hold -6.4 ps (func) and -8.0 ps (shift), clock slew 88.8 ps on 12 pins | 884b045, top run 16b sign-off (runs/qar_top_signoff_run16b.txt) | met |
| Top power | | 444.9 mW (each slice at 54.42 mW of its own run) | 884b045, top run 16b sign-off | figure |
| Top full sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (drc, lvs, routing, ir, lock, levels and record, 17 of 17 within run 15b's figures, among them), in the sign-off run and in the release run. The first patch (f7f4200, one route round) failed only routing and drc, on 22 corner spacings (runs/qar_top_signoff_run16b_first.txt) | 884b045, top run 16b, `signoff run` (runs/qar_top_signoff_run16b.txt); 6f389dd, release 1.1 run (runs/release_1.1.rst) | met |
| Flat timing, SS and FF, both modes | no violation, none across the level boundary | func SS +16.0 ps, func FF +2.3 ps, shift SS +519.2 ps, shift FF +1.4 ps; 0 boundary violations (top run 16 before the patch: func FF -6.4 ps, shift FF -15.9 ps) | 884b045, top run 16b, `make flat-timing` (runs/flat_timing_run16b.txt) | met |
| Top router memory | inside the machine | 32.3 GB peak, 8.0 GB least available | 6f389dd, release 1.1 run (route_memory.rpt); top run 16: 32.3 GB, 8.2 GB | met |
| ECO slice | SIGNOFF PASS as qar_slice-eco | SIGNOFF PASS, 29 checks; setup +15.8 ps, hold +2.9 ps (SS) and +7.4 ps (FF); cells_added 448 (goal at most 500), nets_rerouted 10,900 (at most 13,500), cells_moved 0 | cffa0ba and fa4a936, slice ECO trial 14, `signoff run --record`; run again comparing: SIGNOFF PASS, 30 checks, record 16 of 16 | met |
| ECO record-update loop at SS | spend at most the +50 ps reserve | +20.5 ps left | cffa0ba, slice ECO trial 14 | met |
| ECO top | SIGNOFF PASS as qar_top-eco | SIGNOFF PASS, 31 checks (frozen, drc, lvs, routing, lock, levels and record 17 of 17 among them), in the sign-off run and in the release run; power 445.0 mW | 884b045, top run 16b with slice ECO trial 14, `signoff run` (runs/qar_top_signoff_eco_run16b.txt); 6f389dd, release 1.1 run | met |
| Flat timing with the ECO slice | no violation, none across the level boundary | func SS +15.8 ps, func FF +2.3 ps, shift SS +519.2 ps, shift FF +1.4 ps | 884b045, top run 16b with slice ECO trial 14, flat timing with the ECO slice's netlist and parasitics (runs/flat_timing_eco_run16b.txt) | met |
| CI in a fresh clone, empty HOME | pass | 16 of 16 steps (at four threads) | 884b045, `.ci/run` | met |
| `make signoff` from an empty build folder | pass, record compared | 27 of 27 steps passed, SIGNOFF PASS on all four configurations in their sign-off and release runs (qar_slice 28 and 28 checks, lock not applicable with no lock beside the clone, and 29 and 29 with it when run again; qar_top 30 and 30; qar_slice-eco 30 and 30; qar_top-eco 31 and 31), record compared in each; the layouts repeat slice run 18, slice ECO trial 14 and top run 16b | 6f389dd, release 1.1 run (runs/release_1.1.rst, runs/release_1.1_slice_lock.txt) | met |
| Release 1.1 | `signoff run --release` on every configuration | SIGNOFF PASS on all four (29 with the lock, 30, 30 and 31 checks); release 1.0 (66ff1f6, the RTL before the repairs) passed the same | 6f389dd, release 1.1 run | met |
| Hand-off views | build from make, frozen and ECO | 18 files of each design (runs/handoff_frozen_manifest.txt, runs/handoff_eco_manifest.txt) | 6f389dd, `make handoff` in the release 1.1 run | met |

Size: the slice holds the record store of 256 series in eight
`fakeregfile_128x64` macros and its update, forwarding and notional logic,
10,594 cells at synthesis (slice run 18; 9,220 at the freeze). The
requirements estimated 22,000 cells a slice; with eight slices, the largest
count accepted, the estimate is not reached, and no logic is added to reach
it. The locked limits therefore plan the slice at its measured size, with a
ceiling of 18,500 cells, twice the 9,220 of the freeze. The top's own logic
is 26,511 cells after placement in run 16 (estimate 17,000).

## Weaknesses

- The slice ECO's route rebuilds every wire of the slice, since a route
  with the other frozen wires held did not converge, and the router does
  not route, in a later call of the same session, a net that was held when
  it first read the design (DRT-0218). On slice run 18 the ECO leaves
  +20.5 ps of the record-update loop's reserve at SS (trial 14), and its
  hold at SS is +2.9 ps at sign-off. Its buffer rule (a frozen driver near
  its capacitance limit, or a logic cell with 8 new loads or more) was set
  from trial 12's two failing nets, not derived.
- Trial 12 showed that the ECO's extraction, in a session of its own,
  counted vias at 0 ohm, 11.7 ps better than sign-off; it now takes the
  kit's via resistances and matched sign-off on that route. The frozen
  stages extract in sessions that load the kit's RC settings first; their
  own figures were not compared with sign-off's in this way.
- The top's patch stage repairs at the end what the clock tree builder
  left: a late leaf for the event input registers and far-flung sinks on
  the gated capture clock of `u_exc_select`. It repairs only those two
  kinds (hold from an input port, register clock slew); a miss of another
  kind would stop its check. Its thresholds (2 ps of hold, 50 ps of clock
  slew at TT, a 1 um halo of freed nets) were set from run 16's figures,
  not derived, and the hold it leaves is thin (shift at FF +1.4 ps in flat
  timing). Port buffer swaps move a via onto the shared output bar, a
  hand-written wire edit that the sign-off DRC and LVS runs read.
- Clock pins of clock gates are not within 60 ps at TT: up to 117 ps on
  the gates of `u_exc_queue/g_store[12]` and `u_exc_select`'s record
  gate, on a clock net 112 um long, and 88.8 ps at `u_exc_select`'s
  capture gate (top run 16b, read in a TT session on the patch stage's
  extraction). Sign-off's clock slew item counts register clock pins, and
  the patch stage buffers only those.
- The patch stage's held route repeats the slice ECO's route script,
  since that script is an input of the slice ECO's stages; its timing
  sessions repeat `eco_read_corner` for the same reason. The router does
  not judge corner spacing against held wiring, so the route runs in
  rounds judged by the router's own checker, which counts 357 markers in
  the layout before the patch that sign-off does not (run 16b needed
  three of the four rounds allowed). The patch stage has run on one routed
  database only.
- The floorplan check reads every script of a settings folder for the
  floorplan's variables, so a variable of the same name in another
  script (the patch's `halo`, renamed in commit 31da905) is taken for the
  floorplan's.
- The top's router used 32.3 GB in run 16, 8.6 GB more than in run 15, and
  its memory guard's floor is the only protection of the work beside it.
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
| `make top-patch` | the top's patch stage on the routed database: hold on input port paths, clock slew at register pins, a held route in rounds |
| `make check-patch-bad` | the patch's timing check on the routed database before the patch (must fail) and after it (must pass) |
| `make signoff` | every level, frozen and ECO, to GDS, the sign-off command on all four configurations (the record check compares with runs/signoff.csv), every own check and the hand-off views; work without shared inputs runs side by side, and `RELEASE=1` adds each configuration's release run after its sign-off run |
| `make record` | renews runs/signoff.csv from a sign-off run of each level, after a change that moves the figures |
| `make flat-timing` | flat timing of both levels in sta, SS and FF, both modes, judging slew and capacitance on every net across the level boundary |
| `make check-flat-bad` | flat timing's bad-input case, on the routed databases |
| `make slice-budgets` | the slice's port budgets and pin table measured on the routed top |
| `make model` | the Murphi models of the record rules and the slice pipeline |
| `make test-records` | the directed record cases (C6, C7, the review cases, `pend_nomatch` and `reset_leg_ready`) |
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
