.. ============================================================================
.. release_1.0.rst
.. Run record of release 1.0: make signoff from an empty build folder
.. ============================================================================

=====================================================================
Quote Acknowledgment Reconciler: Release 1.0 Run Record
=====================================================================

1. The Release Run
==================

Release 1.0 is commit 66ff1f6 and its run C. In a fresh clone of the
repository whose build folder began empty, on this machine (15 cores,
47 GB, no swap), ``make signoff THREADS=12 RELEASE=1`` started at 14:14 UTC
on 2026-12-25 and ended at 19:16 with exit status 0 (5 h 2 min). It rebuilt
the slice, the top and the ECO slice to GDS and passed 27 of 27 steps.
With ``RELEASE=1`` each configuration's ``signoff run --release`` follows
its own sign-off run, into build/release/NAME. Its summary
(build/signoff_all/summary.txt as written)::

  slice_layout         pass    1185 s
  slice_signoff        pass     814 s
     slice_signoff: SIGNOFF PASS qar_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  slice_release        pass     902 s
     slice_release: SIGNOFF PASS qar_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  eco_slice_layout     pass    5838 s
  eco_cases            pass    1017 s
  eco_slice_signoff    pass     799 s
     eco_slice_signoff: SIGNOFF PASS qar_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  eco_slice_release    pass     653 s
     eco_slice_release: SIGNOFF PASS qar_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  top_layout           pass   12308 s
  eco_top_layout       pass      36 s
  flat_timing          pass     308 s
  eco_flat_timing      pass     311 s
  slice_budgets        pass     542 s
  scan_slice           pass       6 s
  scan_top             pass     168 s
  scan_hop             pass      48 s
  xcheck               pass      14 s
  latency              pass       6 s
  floorplan            pass      23 s
  vt_share             pass      13 s
  feed_points          pass       2 s
  bad_inputs           pass     153 s
  record_cases         pass     217 s
  top_signoff          pass    2122 s
     top_signoff: SIGNOFF PASS qar_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  eco_top_signoff      pass    2075 s
     eco_top_signoff: SIGNOFF PASS qar_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
  top_release          pass    2026 s
     top_release: SIGNOFF PASS qar_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  eco_top_release      pass    2008 s
     eco_top_release: SIGNOFF PASS qar_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
  handoff              pass     192 s
  27 passed, 0 failed

Every sign-off run compared with runs/signoff.csv: record 16 of 16 items at
each slice configuration, 17 of 17 at each top. The release runs gave the
same verdicts as the sign-off runs: qar_slice 29 checks, qar_top 30,
qar_slice-eco 30 and qar_top-eco 31. The tops' drc checks took 2,115 s and
2,067 s at six threads each, side by side.

Commit 66ff1f6 differs from 8cae77d only in README.md and runs/ (the record
of runs A and B below), and from 6b935de, where run A began, in those files,
runs/signoff.csv (the renewed qar_top hold figure) and scripts/signoff.sh.
The tag ``release-1.0`` was first set on 8cae77d, whose passing run found
layouts built by run A; it now names 66ff1f6, the commit of the single run
that passed from the empty folder.

Run C repeats runs A and B:

- The slice (1,185 s) gave the 23 flow reports of slice run 16 in the
  working build folder byte for byte (setup +47.5 ps, hold +13.1 ps,
  record-update loop +72.5 ps).
- The ECO slice (5,838 s, beside the top's router at a lower priority) gave
  the 13 reports of trial 13 byte for byte.
- The top (12,308 s) gave 26 of run 15b's 27 reports byte for byte;
  route_memory.rpt differs, as it holds the machine's free memory. The
  router peaked at 23.7 GB resident.
- Flat timing read func SS +3.4 ps, func FF +2.2 ps, shift SS +588.6 ps and
  shift FF +2.3 ps for the frozen design, and func SS +2.0 ps with the ECO
  slice, the rest as before, with no slew, capacitance or fanout violation
  across the level boundary.
- The hand-off views: 14 of each design's 18 files have the SHA-256 sums
  of runs/handoff_frozen_manifest.txt and runs/handoff_eco_manifest.txt
  (every LEF, Liberty view, netlist and SDC). The SPEF files differ from
  run B's only in their ``*DATE`` line. The four GDS files were compared
  by geometry with ``scripts/gds_same.py`` (KLayout's LayoutDiff of layers,
  cells, instances, shapes and properties), against the working build
  folder's hand-off views and against run B's: all four SAME (172, 218,
  179 and 223 cells). The script gave DIFFER for the frozen slice against
  the ECO slice, and stopped with an error on a missing file. The differing
  bytes of the files are therefore outside the geometry; they were not
  decoded further.

CI passed 16 of 16 steps at 66ff1f6, in a fresh clone with an empty HOME,
at four threads in place of the committed eight, beside run C's router.

2. Runs A and B, Before It
==========================

Runs A and B came first, in another fresh clone, with the same command.

Run A, commit 6b935de, started 07:40 UTC on 2026-12-25 with the clone's
build folder empty. It built the slice, then the top beside the ECO slice,
and ran the slices' sign-off runs. Its summary (build/signoff_all/summary.txt
as written)::

  slice_layout         pass    1211 s
  eco_slice_layout     pass    5146 s
  slice_signoff        pass     568 s
     slice_signoff: SIGNOFF PASS qar_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  slice_release        pass     634 s
     slice_release: SIGNOFF PASS qar_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  eco_slice_signoff    FAIL     345 s  build/signoff_all/eco_slice_signoff.log
     eco_slice_signoff: SIGNOFF FAIL qar_slice-eco (not signed off): 22 passed; failed: design, bench, coverage, mutants, gatesim, power, ir, record; not applicable: antenna, rebuilt, levels, faults
  eco_slice_release    FAIL       0 s  not run: its sign-off run failed
  top_layout           pass   12664 s

qar_slice-eco failed on a fault of the script, not of the design: its
bench, coverage, mutants, gatesim, power and ir checks stopped on a missing
file of the ECO's patched bench tree::

  ERROR bench        0 of 1 items passed, 0 s
          error run: the design's bench: there is no file build/eco/tb/qar_ref_pkg.sv

The tree is built by ``make eco-tree``, which the ECO's tests call, and
``make signoff`` ran those tests only after every sign-off run; the working
build folder had always held the tree from earlier runs. The record check
failed with it, on the three figures that those checks measure. Commit
8cae77d runs the ECO's tests ahead of the ECO slice's sign-off run. The
same commit also keeps every step that makes an ECO target away from the
ECO sign-off runs, since make writes the patched RTL and bench tree
(build/eco) anew for any ECO target, and the first order ran ECO flat
timing and the hand-off beside the ECO top's sign-off run.

Run A's script was stopped at 10:22 with the top's router in its 16th pass.
The top's layout step went on alone and ended at 11:31 (12,664 s for the step).

Run B, commit 8cae77d, in the same clone and build folder, started once
the top's layout step had ended. Commit 8cae77d changes scripts/signoff.sh
alone, which is an input of no flow stage, so every layout stage found its
inputs' content unchanged and was not redone: the layouts that run B signs
are the ones that run A built from the empty folder. It ended at 13:43 UTC with exit status 0. Its summary (build/signoff_all/summary.txt as written)::

  slice_layout         pass       0 s
  top_layout           pass       1 s
  eco_slice_layout     pass       1 s
  flat_timing          pass     369 s
  slice_signoff        pass     567 s
     slice_signoff: SIGNOFF PASS qar_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  slice_budgets        pass     673 s
  scan_slice           pass       8 s
  eco_cases            pass    1085 s
  slice_release        pass     590 s
     slice_release: SIGNOFF PASS qar_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  scan_top             pass     230 s
  scan_hop             pass      65 s
  xcheck               pass      19 s
  latency              pass       8 s
  floorplan            pass      33 s
  vt_share             pass      23 s
  feed_points          pass       4 s
  bad_inputs           pass     219 s
  eco_slice_signoff    pass     634 s
     eco_slice_signoff: SIGNOFF PASS qar_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  record_cases         pass     273 s
  eco_slice_release    pass     572 s
     eco_slice_release: SIGNOFF PASS qar_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  eco_top_layout       pass      38 s
  eco_flat_timing      pass     385 s
  top_signoff          pass    2724 s
     top_signoff: SIGNOFF PASS qar_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  eco_top_signoff      pass    2583 s
     eco_top_signoff: SIGNOFF PASS qar_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
  top_release          pass    2464 s
     top_release: SIGNOFF PASS qar_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  eco_top_release      pass    2368 s
     eco_top_release: SIGNOFF PASS qar_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
  handoff              pass     216 s
  27 passed, 0 failed

Every sign-off run compared with runs/signoff.csv: record 16 of 16 items at
each slice configuration, 17 of 17 at each top. The release runs
(``signoff run --release``, into build/release/NAME) gave the same verdicts
as the sign-off runs: qar_slice 29 checks, qar_top 30, qar_slice-eco 30 and
qar_top-eco 31. The tops' drc checks took 2,717 s and 2,574 s at six
threads each, side by side.

3. Repeatability of Runs A and B
================================

Every layout of the release repeats the one that was signed off in the
working build folder, stage by stage:

- The slice (20 minutes at twelve threads) gave the flow's summary of
  slice run 16 unchanged (setup +47.5 ps, hold +13.1 ps, record-update loop
  +72.5 ps), and its sign-off run the figures of runs/signoff.csv exactly.
- The ECO slice (86 minutes, beside the top's router, at a lower priority)
  gave trial 13's placement, route and ECO summaries unchanged; its router
  passed through the same marker counts (6,341, 1,383, 1,107, 117, 46, 43,
  43, 0).
- The top (synthesis to the clock tree in 8 minutes, the router 3 h 18 min
  at its pinned twelve threads, with the ECO slice's router beside it for
  the first 80 minutes) passed through run 15's marker counts and gave run
  15b's ECO summary unchanged (setup +12.9 ps at SS by the flow's own
  reading, hold +2.2 ps in func and +3.1 ps in shift at FF, 303 swaps, the
  port buffer at ``scan_out[8]``).
- Flat timing of the frozen design (run B) read func SS +3.4 ps, func FF
  +2.2 ps, shift SS +588.6 ps and shift FF +2.3 ps, with no slew,
  capacitance or fanout violation across the level boundary; with the ECO
  slice, func SS +2.0 ps and the rest as before: the figures of
  runs/flat_timing_run15b.txt and runs/flat_timing_eco_trial13.txt.

4. Hand-off Views of Run B
==========================

The hand-off step built both designs' views (build/handoff/frozen and
build/handoff/eco, 18 files each). Against the manifests in runs/, built in
the working build folder, 14 of each design's 18 files have equal SHA-256
sums: every LEF, Liberty view, netlist and SDC. The SPEF files differ only
in their ``*DATE`` line. The GDS files have the same sizes and differ in
1,074 to 1,744 bytes; their geometry was not compared, and the differing
bytes were not decoded.

5. Memory in Run A
==================

The top's router started with 46.4 GB available and peaked at 23.8 GB
resident (route_memory.rpt). With the ECO slice's router beside it, whose
own peak was 16.7 GB (16.5 GB in trial 13), the least
memory available on the machine was 13.2 GB. The ECO's stages start only
after the top's router has passed its guard of 40 GB free.
