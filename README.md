# Otsu-QAR: quote acknowledgment reconciler

The reconciler matches the exchange's replies for one trading session against
the mass-quote legs that the quoting engine has sent. It keeps a 256-bit record
per series, resolves every ack, reject, fill and cancel against it, and emits a
position update with the filled quantity and notional. It is built in ASAP7 for
900 MHz at the slow corner as eight identical slice partitions (`qar_slice`,
each with eight `fakeregfile_128x64` macros) around a spine of top logic
(`qar_top`).

![Routed slice: signal wires by layer over the macro row](runs/qar_slice_route.png)

![Top level at its first global route: routing use over the spine, slices obstructed](runs/qar_top_congestion.png)

![Routed top, run 13 after its ECO stage: signal wires by layer in the spine, slices as blocks](runs/qar_top_route.png)

The function, ports, register map, floorplan and clocking are specified in
Quote Acknowledgment Reconciler: Specification and its Interface document,
both under doc/, with the floorplans of each level, the slice's hand-off, the
model-checking results and the design review beside them.

## Status

The sign-off command passes both levels. Slice run 14 and top run 13
rebuilt the design from an empty build folder in this order, and `make
signoff THREADS=12` at commit e5a1560 then gave SIGNOFF PASS for
`qar_slice` (27 checks) and for `qar_top` (29 checks,
runs/qar_top_signoff_run13.txt). Apart from the lock's planned sizes and
record case C7, nothing is pending at either level. The top reads +13.0 ps of setup at
func SS and +4.9 ps of hold at shift FF (+5.3 ps at func FF), met in both
modes at SS, TT and FF, with drc, lvs, ir (0.95%), routing and electrical
clean (runs/qar_top_route.rst, section 11). That run failed two of its own
steps (runs/make_signoff.txt): flat timing, whose shift session left
`scan_en` free and so timed the position outputs that the design now
holds low in shift (-175.3 ps), and record case C7 of the record model,
which is open in the specification. Flat timing holds the position gates
at their shift value from commit d3cd26b on, and passes all four sessions
on the same databases, and a second `make signoff` at commit 4023d47 failed
only record case C7. The design is therefore not declared signed off:
`make signoff` still fails on record case C7, and the ECO of the replace
rule, which the exit criteria also ask for, has not been started.

Top run 13 changed three things from run 12b, whose sign-off stayed open
on two clock branch slews and the shift budget of the position outputs:
the position outputs are held low while `scan_en` is high (an RTL change
for the sdc check's shift budget), slice clock feeds over 150 um take a
repeater at their middle, and the tree stage reports setup with SS alone.
The top's router took 1 h 33 min at twelve threads.

The RTL is frozen at commit 718ef81. Later RTL changes need a reason from a
report, a review or a failing test, named in the commit. One has been made
since: commit bd58914 holds the position outputs low while `scan_en` is
high, for the sign-off sdc check's shift budget of those outputs (run
12b's sign-off, item output_delay/shift).

The table below gives the targets against the measured figures. Each figure
names the commit and the run that produced it. The run table and the run
records are under runs/.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Events per cycle, sustained | 1.0 | 1.0 | e85c228, sign-off bench `test=workload` | met |
| Registrations per cycle, sustained | 1.0 | 1.0 | e85c228, sign-off bench `test=workload` | met |
| Latency, event pin to update pin | at most 12 cycles | 10 cycles, 18 events | e5a1560, `make signoff` (`make check-latency`) | met |
| Bench, coverage, mutants, gate-level simulation (slice) | pass | pass: 100% lines and branches, mutants 100%, gatesim 24 of 24 | e85c228, slice sign-off run 3 | met |
| Bench, coverage, mutants, gate-level simulation (top) | pass | pass: bench 16 of 16 (every run also pulses `scan_en` and checks that the position outputs read 0), 99.6% of lines and 99.4% of branches, mutants 30 of 30 and 20 of 20, gatesim 24 of 24 | e5a1560, top run 13, `make signoff` | met |
| Slice setup at SS, hold at FF, extracted | no violation | +49.4 ps, +5.8 ps (shift: +848.9, +5.8) | e85c228, slice sign-off run 3 | met, thin hold |
| Record-update loop at SS | +50 ps reserve for the ECO | +64.8 ps | e85c228, slice run 12, ECO stage | met |
| Slice IR drop, static, TT | at most 1.0% | 0.51% (3.55 mV) | e85c228, slice sign-off run 3 | met |
| Slice DRC, LVS, routing, antenna | clean | clean; antenna not applicable (no rules in the kit) | e85c228, slice sign-off run 3 | met |
| Slice utilization, routed | at most 53% | 50.6% | e85c228, `make check-floorplan-slice` on final.odb | met |
| Slice outline | 2:1 | 125.28 x 62.64 um | e85c228, same | met |
| SLVT share, slice | at most 32% | 18.2% | e85c228, `make check-vt-slice` on final.v | met |
| Slice scan chains | 8, each ending in a lockup latch | 8 chains of 174 or 175, 1,394 flops, shifted and checked | e85c228, `make check-scan-slice` | met |
| Top setup at SS, hold at FF | no violation | sign-off: setup func SS +13.0 ps, hold shift FF +4.9 ps and func FF +5.3 ps, met in func and shift at SS, TT and FF; before the ECO stage setup read -14.9 ps with SS alone | e5a1560, top run 13, ECO database, `make signoff` (runs/qar_top_route.rst, section 11) | met |
| Top global route | no overflow, congestion picture | 0 overflow, spine use 55 to 73%, 996 nets across the widest cut | 644d51b, top run 9, `make top-place-report` | met |
| Top channels | at most 12 um | widest 10.80 um (spine 45.36 um) | e5a1560, top run 13, `make signoff` (`make check-floorplan-top` on final.odb) | met |
| SLVT share, top | at most 32% | 21.1% on the final database | e5a1560, top run 13, `make signoff` (`make check-vt-top` on final.odb) | met |
| Top scan chains | 4 of the top's own; 0 to 7 through the slices, each ending in a top flop | 12 chains, 16,336 flops, shifted and checked on the final netlist | e5a1560, top run 13, `make signoff` (`make check-scan-top`, 243 s) | met |
| Top IR drop, static, TT | at most 2.0% | 0.95% (6.68 mV) on VSS, 0.53% on VDD | e5a1560, top run 13, `make signoff` | met |
| Top full sign-off | pass | SIGNOFF PASS, 29 checks passed, none pending for the top (run 12b: SIGNOFF OPEN on two clock branch slews and the shift budget of `pos_*`) | e5a1560, top run 13, `make signoff` (runs/qar_top_signoff_run13.txt) | met |
| Slice full sign-off | pass | SIGNOFF PASS, 27 checks passed | e5a1560, slice run 14, `make signoff` | met |
| `make signoff` from an empty build folder | pass | at 4023d47: 14 of 15 steps passed, both levels SIGNOFF PASS; failed: record case C7 (open in the specification). At e5a1560: 13 of 15, flat timing also failed (shift FF, fixed in d3cd26b) | 4023d47 and e5a1560, slice run 14 and top run 13 (runs/make_signoff.txt) | open (C7) |
| Flat timing, both levels, SS and FF | no violation | func SS +13.0 ps, func FF +5.3 ps, shift SS +552.9 ps, shift FF +5.3 ps; 327 slew violators counted at SS and 201 at FF, not judged by the script | d3cd26b, top run 13 after the ECO stage, `make flat-timing` (in `make signoff` at e5a1560 its shift FF session read -175.3 ps on the position outputs) | met |
| Four-state reset check | no unknown control output | pass, 532 clk and 59 cfg_clk edges | e5a1560, `make signoff` (`make check-xcheck` on the synthesized netlists) | met |
| ECO | pass with frozen outline, pins and macros | not started | | open |

Cell counts, at synthesis: the slice has 9,212 cells (commit e85c228), where
the requirements estimated 22,000, and the top's own logic about 23,800,
against an estimate of 17,000. With eight slices the design holds about 97,500
cells at synthesis, well below the estimated 193,000. Eight slices is the
largest accepted count, so it comes nearest that figure. No logic is added to
reach a size.

## Open items and weaknesses

- Record case C7 of the record model (specification, section 5.8) is open.
  `make model` and `make test-c7` fail on it, and it stands in
  signoff/pending (record_model).
- The locked planned sizes (44,000 and 34,000 cells) double the
  requirements' estimates; listed in signoff/pending (planned_cells).
- The slice's hold margin at FF is thin: +5.8 ps in the sign-off run, and
  flat timing reads hold inside a partition a few picoseconds worse.
- Each slice hangs on a clock branch chosen by arrival; in top run 13 the
  slices' pins came 10 to 72 ps after their target of 292.6 ps at the
  tree stage's estimate (run 9: 9 to 122 ps). A feed over 150 um takes a
  repeater at its middle, and the estimate that chooses the feed counts
  no repeater; the first choice of run 13 arrived 26 to 103 ps late on
  its four repeated feeds, and the second choice, corrected by that,
  moved two of them to nearer nets.
- OpenSTA 3.1.0 and OpenROAD 26Q2 drop the ASAP7 clock gate's clock arc
  when its SE pin is held at 1, so shift mode leaves gated registers
  unclocked in the project's own tools. The flow's hold repair and the flat
  timing script time shift with `scan_en` free instead, which checks both
  the D and the SI paths.
- Icarus 13 refuses parts of the RTL, so the four-state reset check runs on
  the synthesized netlists. The kit ships Verilog models for its R cells
  only; the scan shift check renames them for L and SL and uses its own
  models of the sequential cells, which it compares with the kit's.
- Every figure through `fakeregfile_128x64` rests on its typical view and is
  an estimate.
- The chip bumps of the top's IR feed are the project's own choice: 43.2 um
  apart for each net in a checkerboard, each with a 16.2 um pad on M9 that
  feeds the net's M9 straps under it (flow/top/feed_points.tcl, run 12).
- The top's IR analysis draws a hardened block's current at the centre of
  each rectangle of its supply pins. The slice's abstract therefore gives
  its M6 supply straps as 5.4 um pieces (flow/slice/views.tcl, run 12);
  with whole straps a grid-only probe read 11.5% on the old grid against
  5.9% with pieces (runs/qar_top_route.rst, section 7.3).
- The top's ECO stage changes no wire: it removes the grid's via stack at a
  router marker between the grid and a signal, and swaps threshold voltage
  flavors, which share footprints. Earlier versions that routed again on
  the routed database never finished clean (runs 10 and 11: 134 to 355
  markers), since the router's first passes rework the whole die at 20 to
  28 minutes a pass. A fix that needs a new cell or wire, such as run 13's
  clock feed repeaters, therefore needs a new route.
- The flow's own timing sessions load SS and FF together, and the port
  budgets' reference register is then chosen over both corners. In run
  12b the event inputs read about 0 ps of hold at FF in the route stage
  and +48 to +62 ps in sign-off. A probe of run 13's tree stage repaired
  the inputs' hold in a session with FF alone instead: at the placement
  estimate it read -85.1 ps where the two-corner session read -82.0 ps,
  put four HB4xp67 cells on every event input, and took setup with SS
  alone to -193.2 ps, so the two-corner repair stands
  (runs/qar_top_route.rst, section 11.3). The event inputs therefore
  carry three hold cells each, and the ECO stage makes them, their input
  buffers and their capture flops SL (137 swaps in run 13). The ECO stage
  keeps 25 ps of setup margin on input paths, since at SS sign-off's
  reference register clocked 17 ps later than the flow's in run 12b.
- The route stage's last markers in runs 10, 11 and 12b were M3 spacings
  between a signal and a `VSS` via pad of the grid's stacks, which
  `-repair_pdn_vias M3` did not remove (run 12b). The ECO stage removes that
  stack, and sign-off's routing check then passed.
- The repair at global route aimed at a 30 ps setup margin in run 11 and
  reached +13.7 ps, and extraction then read -25.4 ps on the event inputs,
  39 ps below the estimate.
- Flat timing passes on run 13 (commit d3cd26b). Its shift sessions leave
  `scan_en` free for the clock gates (the OpenSTA item above), and so they now
  set the position outputs' gate pins to their shift value; the first run
  of `make signoff` had timed those outputs in shift and read -175.3 ps.
  The script counts 327 slew violators at SS and 201 at FF against the
  libraries' limits in the flat netlist and does not judge them; sign-off
  judges slew per level and passes both. The func exception for the scan
  hops names two hierarchical pins that lie on one flat net, which
  OpenSTA did not apply; flat timing cuts the same hops from the slices'
  lockup latches through the next slice's `scan_in`, with that reason.
- The top's first full sign-off run (run 11) found V6 spacings in the core
  grid's stacks, n-wells that the wells check counted as untied, and 12.7%
  of static drop. Run 12 changed each (runs/qar_top_route.rst, section 7),
  and run 12b's full sign-off run passed drc, lvs and ir (0.74%). The drc
  deck runs on 224 of the die's 1,120 windows.
- Run 12's router was stopped by the kernel for want of memory (49 GB in its
  ninth pass). Run 12b capped the grid's V7 and V8 arrays and peaked at
  45.8 GB, run 13 at 38.7 GB by the router's own count (39.5 GB of the
  machine in use). The top's router runs twelve threads on a 47 GB machine
  with no swap, and no stage watches its memory.
- The half-cycle path from slice 7's lockup latches to `scan_end_0` and
  `scan_end_1` depends on slice 7's clock branch, which the ECO stage made
  SL in run 12b. The slew of 332 to 344 ps at the end of 280 um of
  unbuffered feed that run 12b's sign-off found is gone in run 13, whose
  repeaters keep every branch input under 112 ps at the tree stage.
- Top synthesis ran again in run 12, since it reads the slice's abstract,
  and gave 25,142 cells where run 11 had 25,149; placement then read
  -33.4 ps of setup at SS on `u_seq_check` where run 11 read +30.9 ps.
- The position outputs are held low while `scan_en` is high (commit
  bd58914), so that the shift budget of every port counts from the mean
  register clock, as the locked limits give it. Before, the position flops'
  short clock branch, which the func budget needs, made a shift budget
  from the mean need about 190 ps of hold delay on those outputs. The
  bench checks the gating in every run.
- The func false path on the scan hops between slices lies inside one
  clock. `make check-scan-hop-slice` proves it on the slice netlist: with
  `scan_en` at 0, no scan input reaches a state element or an output
  (commit 2a1d366, on the slice's final.v and, in CI, on its placed
  netlist). `make check-scan-hop-top` shows every slice's `scan_en` at 0
  with the port at 0; it passed on run 11's final netlist (commit 02a60cf)
  and on run 12b's after its ECO stage (commit b4eaec3).
  The constraint's comment names both checks from run 12 on.
- The top's ECO stage no longer repeats the route stage's extraction, but
  the slice ECO's and the top's corner setup are still written twice.
- `make signoff` ran at commit e5a1560 on a build folder that this session
  had begun empty and filled with the same make targets, so its layout
  steps found every stage up to date (0 and 1 s); the layouts themselves
  took 24 minutes for the slice and about 2 h for the top at twelve
  threads. It failed flat timing and record case C7 (runs/make_signoff.txt). A
  second run at commit 4023d47 failed only record case C7 (14 of 15 steps).## Tools

The project needs these tools on the machine:

- `signoff`, the machine's sign-off command, which judges every level;
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
  OpenSTA, Verilator, Icarus Verilog and KLayout;
- rumur (Debian package `rumur`) for `make model`, which is not run in CI.

## Building and testing

`build/` is a working folder that is never committed. Each flow stage is
redone when its inputs' content changes. Flow runs use eight threads for the
slice and twelve for the top.

| Command | What it does |
|---|---|
| `make slice-place` | slice synthesis, floorplan, power grid, placement and scan chains |
| `make slice-final slice-views-route` | slice clock tree, routing, ECO, fill, GDS and timing views |
| `make slice-handoff` | the slice's hand-off views in one folder |
| `make top-final` | top synthesis, floorplan, grid, placement, scan, clock tree, routing, ECO and GDS |
| `make top-final TOP_FINAL_SOURCE=route` | the top's final database and GDS from the routed database, with its router markers listed (run 11's sign-off run) |
| `make top-eco` | the ECO stage on the routed top: grid vias at the router's markers and threshold voltage swaps, with no wire changed |
| `make top-final-picture` | the routed top's layout picture |
| `make feed-points` | IR feed points of both levels, from the top's grid |
| `make top-ir-probe` | grid-only static IR probe of the top's pdn.odb with the slices' power (sizing, no verdict) |
| `make check-floorplan-slice check-vt-slice` | floorplan, scan and SLVT targets |
| `make check-scan-slice check-scan-top` | scan shift simulation through every chain |
| `make check-scan-hop-slice check-scan-hop-top` | proof that no scan hop between slices is captured in func mode |
| `make check-xcheck check-latency` | four-state reset simulation; latency from pin to pin |
| `make flat-timing` | flat timing of both levels in sta, SS and FF, both modes |
| `make signoff` | every level to GDS, the sign-off command, and every own check |
| `make model` | the Murphi models of the record rules and the slice pipeline |
| `make ci` | the continuous-integration steps |

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks on both levels, the
slice's flow through placement, `signoff run --early` on both levels, the
four-state and latency simulations, the scan shift simulation of the placed
slice, the scan hop proof on the placed slice and the synthesized top, the
record case C6, and the project's own floorplan and
threshold-voltage checks, each check with its bad inputs. In a fresh clone with an
empty HOME, `.ci/run` passed 14 of 14 steps at commit 04472a5 in 601 s (at e5a1560 in 660 s).
