.. ============================================================================
.. release_1.1.rst
.. Run record of release 1.1: make signoff from an empty build folder
.. ============================================================================

=====================================================================
Quote Acknowledgment Reconciler: Release 1.1 Run Record
=====================================================================

1. The Release Run
==================

Release 1.1 is commit 6f389dd. It holds the PEND and reset repairs of the
RTL (commits b48f4af and cd8e930), the slice's port budgets derived on the
routed top, and the top's patch stage. In a fresh clone of the repository
whose build folder began empty, on this machine (15 cores, 47 GB, no swap),
``make signoff THREADS=12 RELEASE=1`` started at 14:28 UTC on 2026-12-26
and ended at 20:48 UTC with exit status 0 (6 h 20 min). Its summary
(build/signoff_all/summary.txt as written)::

  slice_layout         pass    1230 s
  slice_signoff        pass    1021 s
     slice_signoff: SIGNOFF PASS qar_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  slice_release        pass    1367 s
     slice_release: SIGNOFF PASS qar_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  eco_slice_layout     pass    5904 s
  eco_cases            pass    1394 s
  eco_slice_signoff    pass    1065 s
     eco_slice_signoff: SIGNOFF PASS qar_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  eco_slice_release    pass    1003 s
     eco_slice_release: SIGNOFF PASS qar_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  top_layout           pass   13841 s
  eco_top_layout       pass      53 s
  flat_timing          pass     428 s
  eco_flat_timing      pass     445 s
  slice_budgets        pass     772 s
  scan_slice           pass      15 s
  scan_top             pass     278 s
  scan_hop             pass      76 s
  xcheck               pass      24 s
  latency              pass      11 s
  floorplan            pass      37 s
  vt_share             pass      21 s
  feed_points          pass       5 s
  bad_inputs           pass     402 s
  record_cases         pass     443 s
  top_signoff          pass    3511 s
     top_signoff: SIGNOFF PASS qar_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  eco_top_signoff      pass    3512 s
     eco_top_signoff: SIGNOFF PASS qar_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
  top_release          pass    3519 s
     top_release: SIGNOFF PASS qar_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  eco_top_release      pass    3429 s
     eco_top_release: SIGNOFF PASS qar_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
  handoff              pass     288 s
  27 passed, 0 failed

Every sign-off run compared with runs/signoff.csv: record 16 of 16 items at each slice
configuration and 17 of 17 at each top, in the sign-off runs and in the
release runs (``signoff run --release``, into build/release/NAME). The
tops' verdict lines are in runs/release_1.1_top_signoff.txt; their figures
are those of top run 16b's sign-off (setup +16.0 ps, hold +2.3 ps, power
444.86 mW, 24,477 timed endpoints). The tops' drc checks took about 3,500 s
each, at six threads, side by side, with the project's own checks beside
them.

The sign-off command compares the project's copies of the locked limits
with the lock beside the checkout (``../shared/lock``). The clone was made
in a folder that had none beside it, so the ``lock`` check of the slice's
sign-off run and release run in the summary above had nothing to compare
and reads not applicable. A link to the lock was put beside the clone at
15:43 UTC, while the top's router ran and before any other sign-off run
began. Every later run of the release compared the lock. The slice's
sign-off run and release run were then made again in the same clone and
build folder, each into a folder of its own
(``signoff run signoff/qar_slice.toml -j 4 --out build/signoff_lock/qar_slice``
and the same with ``--release`` into build/release_lock/qar_slice), beside
the top's router at the lowest priority, from 15:44 to 16:24 UTC. Both
gave SIGNOFF PASS with 29 checks, lock among them (0 of 2 locked files
missing or changed), record 16 of 16.

The commits after 6f389dd change documents and run records only: the
register port reset's host rule in the interface document and the
specification, this record, the README, the runs table, the integration
notes and the hand-off manifests.

2. Repeatability
================

Each layout of the release repeats the one that was signed off in the
working build folder:

- The slice (1,230 s) gave the 23 flow reports of slice run 18 byte for
  byte, and the same databases from floorplan to final (equal MD5 sums).
- The ECO slice (5,904 s, beside the top's router at a lower priority) gave
  the 16 reports of trial 14 byte for byte, and the same final database,
  DEF and netlist; its GDS differs in bytes and was not compared by
  geometry.
- The top (13,841 s) gave top run 16's databases from floorplan to route
  (equal MD5 sums; its netlist after synthesis differs in bytes, and the
  floorplan read from it is equal). Its router, at its pinned twelve
  threads, passed through run 16's 31 marker counts, from 15,982 to 1, in
  2 h 57 min, beside the ECO slice's layout (98 minutes) and the slices'
  sign-off runs, and peaked at 32.3 GB
  resident with 8.0 GB least available. The patch stage and the ECO and
  final stages then gave top run 16b's layout: the patch, ECO and final
  databases, the final DEF and the netlist are equal to those of the
  working build folder, and the patch's SPEF differs only in its ``*DATE``
  line. Of the 49 flow reports, 48 are equal to run 16b's; the router's
  memory report differs, as it holds the machine's free memory.
- Flat timing gave the figures of runs/flat_timing_run16b.txt and
  runs/flat_timing_eco_run16b.txt, clock tables included: func SS
  +16.0 ps (+15.8 ps with the ECO slice), func FF +2.3 ps, shift SS
  +519.2 ps and shift FF +1.4 ps, with no slew, capacitance or fanout
  violation across the level boundary. Only the sessions' times and
  memory differ.

3. Hand-off Views
=================

The hand-off step built both designs' views (build/handoff/frozen and
build/handoff/eco, 18 files each). runs/handoff_frozen_manifest.txt and
runs/handoff_eco_manifest.txt are copies of their manifests, with the
SHA-256 sum of every file and the commit. The views were not compared
with views of the working build folder, which were not built on top run
16b.
