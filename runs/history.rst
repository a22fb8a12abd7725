.. ============================================================================
.. history.rst
.. Status notes of the runs before the remembered rejects
.. ============================================================================

==================================================
Otsu-QAR: Status Before the Remembered Rejects
==================================================

These notes stood in the README up to commit 481c4f0, before record case C7
was closed, and are kept as the record of slice run 14 and top run 13. The
figures are those runs'.

1. Status at Top Run 13
=======================

The sign-off command passes both levels. Slice run 14 and top run 13
rebuilt the design from an empty build folder in this order, and ``make
signoff THREADS=12`` at commit e5a1560 then gave SIGNOFF PASS for
``qar_slice`` (27 checks) and for ``qar_top`` (29 checks,
runs/qar_top_signoff_run13.txt). Apart from the lock's planned sizes and
record case C7, nothing is pending at either level. The top reads +13.0 ps of setup at
func SS and +4.9 ps of hold at shift FF (+5.3 ps at func FF), met in both
modes at SS, TT and FF, with drc, lvs, ir (0.95%), routing and electrical
clean (runs/qar_top_route.rst, section 11). That run failed two of its own
steps (runs/make_signoff.txt): flat timing, whose shift session left
``scan_en`` free and so timed the position outputs that the design now
holds low in shift (-175.3 ps), and record case C7 of the record model,
which is open in the specification. Flat timing holds the position gates
at their shift value from commit d3cd26b on, and passes all four sessions
on the same databases, and a second ``make signoff`` at commit 4023d47 failed
only record case C7. The design is therefore not declared signed off:
``make signoff`` still fails on record case C7, and the ECO of the replace
rule, which the exit criteria also ask for, has not been started.

Top run 13 changed three things from run 12b, whose sign-off stayed open
on two clock branch slews and the shift budget of the position outputs:
the position outputs are held low while ``scan_en`` is high (an RTL change
for the sdc check's shift budget), slice clock feeds over 150 um take a
repeater at their middle, and the tree stage reports setup with SS alone.
The top's router took 1 h 33 min at twelve threads.

The RTL is frozen at commit 718ef81. Later RTL changes need a reason from a
report, a review or a failing test, named in the commit. One has been made
since: commit bd58914 holds the position outputs low while ``scan_en`` is
high, for the sign-off sdc check's shift budget of those outputs (run
12b's sign-off, item output_delay/shift).


2. Open Items and Weaknesses at Top Run 13
=========================================

- Record case C7 of the record model (specification, section 5.8) is open.
  ``make model`` and ``make test-c7`` fail on it, and it stands in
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
  timing script time shift with ``scan_en`` free instead, which checks both
  the D and the SI paths.
- Icarus 13 refuses parts of the RTL, so the four-state reset check runs on
  the synthesized netlists. The kit ships Verilog models for its R cells
  only; the scan shift check renames them for L and SL and uses its own
  models of the sequential cells, which it compares with the kit's.
- Every figure through ``fakeregfile_128x64`` rests on its typical view and is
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
  between a signal and a ``VSS`` via pad of the grid's stacks, which
  ``-repair_pdn_vias M3`` did not remove (run 12b). The ECO stage removes that
  stack, and sign-off's routing check then passed.
- The repair at global route aimed at a 30 ps setup margin in run 11 and
  reached +13.7 ps, and extraction then read -25.4 ps on the event inputs,
  39 ps below the estimate.
- Flat timing passes on run 13 (commit d3cd26b). Its shift sessions leave
  ``scan_en`` free for the clock gates (the OpenSTA item above), and so they now
  set the position outputs' gate pins to their shift value; the first run
  of ``make signoff`` had timed those outputs in shift and read -175.3 ps.
  The script counts 327 slew violators at SS and 201 at FF against the
  libraries' limits in the flat netlist and does not judge them; sign-off
  judges slew per level and passes both. The func exception for the scan
  hops names two hierarchical pins that lie on one flat net, which
  OpenSTA did not apply; flat timing cuts the same hops from the slices'
  lockup latches through the next slice's ``scan_in``, with that reason.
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
- The half-cycle path from slice 7's lockup latches to ``scan_end_0`` and
  ``scan_end_1`` depends on slice 7's clock branch, which the ECO stage made
  SL in run 12b. The slew of 332 to 344 ps at the end of 280 um of
  unbuffered feed that run 12b's sign-off found is gone in run 13, whose
  repeaters keep every branch input under 112 ps at the tree stage.
- Top synthesis ran again in run 12, since it reads the slice's abstract,
  and gave 25,142 cells where run 11 had 25,149; placement then read
  -33.4 ps of setup at SS on ``u_seq_check`` where run 11 read +30.9 ps.
- The position outputs are held low while ``scan_en`` is high (commit
  bd58914), so that the shift budget of every port counts from the mean
  register clock, as the locked limits give it. Before, the position flops'
  short clock branch, which the func budget needs, made a shift budget
  from the mean need about 190 ps of hold delay on those outputs. The
  bench checks the gating in every run.
- The func false path on the scan hops between slices lies inside one
  clock. ``make check-scan-hop-slice`` proves it on the slice netlist: with
  ``scan_en`` at 0, no scan input reaches a state element or an output
  (commit 2a1d366, on the slice's final.v and, in CI, on its placed
  netlist). ``make check-scan-hop-top`` shows every slice's ``scan_en`` at 0
  with the port at 0; it passed on run 11's final netlist (commit 02a60cf)
  and on run 12b's after its ECO stage (commit b4eaec3).
  The constraint's comment names both checks from run 12 on.
- The top's ECO stage no longer repeats the route stage's extraction, but
  the slice ECO's and the top's corner setup are still written twice.
- ``make signoff`` ran at commit e5a1560 on a build folder that this session
  had begun empty and filled with the same make targets, so its layout
  steps found every stage up to date (0 and 1 s); the layouts themselves
  took 24 minutes for the slice and about 2 h for the top at twelve
  threads. It failed flat timing and record case C7 (runs/make_signoff.txt). A
  second run at commit 4023d47 failed only record case C7 (14 of 15 steps).