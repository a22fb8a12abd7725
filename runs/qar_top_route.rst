.. ============================================================================
.. qar_top_route.rst
.. Top flow runs from scan to routing
.. ============================================================================

======================================================================
Quote Acknowledgment Reconciler: Top Clock Tree and Route Record
======================================================================

1. Design
=========

The top's scan chains are stitched after global placement, and its clock
tree, routing and final stages follow as make targets with content hashes
(``top-cts``, ``top-route``, ``top-final``). Each stage loads SS and FF in
one session, with the slice's timing view of each corner. Setup is repaired
at SS and hold at FF, with ``scan_en`` free while hold is repaired so that
the shift paths are seen. The GDS merges the slice's own layout.

2. Scan
=======

Chains 8 to 10 take the top's ``clk`` flops in three bands and chain 11 the
``cfg_clk`` flops. The position flops (``pos_valid`` and ``pos_data``) hang on
a short clock branch from the pin and arrive about 500 ps before the other
flops, so every shift path out of them failed hold by up to 477 ps at FF in
the first tree run::

  0 |  0 |  0 |  0 |  +0.0% | -477.558 | -90599.156 | ev_in_data[46]$_DFF_P_/SI

They now end chain 8, where every shift path runs into them and none out of
them. Chains 0 to 7 end in ``scan_end_k``, a rising-edge flop by the scan
pins.

3. Clock Tree Runs
==================

3.1 Slices on the tree builder's macro tree
-------------------------------------------

In the first runs the tree builder put the eight slices and the 60 clock
gates on one macro tree, with the slices' insertion delay from their views::

  [INFO CTS-0011]  Clock net "clk" for macros has 68 sinks.
  [INFO CTS-0011]  Clock net "clk_regs" for registers has 1943 sinks.

Its balancing left the registers behind the gates at up to 709 ps and the
position flops at 90 ps, and hold repair started from 4,632 endpoints at FF.
That run was stopped during hold repair.

3.2 Slices on branches chosen by arrival
----------------------------------------

The slices now leave the tree before it is built, as the slice's own macros
do. Afterwards the stage reads the top registers' mean arrival and the
slice's internal insertion, the mean of its view's early and late clock tree
paths (170.7 ps), and hangs each slice on a ``BUFx12f`` beside its pin, fed
from the tree net whose arrival comes nearest the target. Within 100 um the
west column found no net early enough. With 300 um and 0.1 ps a micron
for the wire, the first slice pass read:

================= =============== ===============
Slice             Arrival (ps)    Target (ps)
================= =============== ===============
0 and 4 (west)    395.8, 399.5    300.1
1, 2, 3           336.3 to 339.6  300.1
5, 6, 7           312.6 to 341.6  300.1
================= =============== ===============

The first tree stage on that basis (run 7) read -175.9 ps of setup, on the
scan hop from slice 3 to slice 4::

  Startpoint: g_slice[3].u_slice (falling edge-triggered flip-flop clocked by clk)
  Endpoint: g_slice[4].u_slice (rising edge-triggered flip-flop clocked by clk)
  -175.9   slack (VIOLATED)

The chain crosses the die there in half a cycle from the lockup latch.
Nothing launched on a hop between slices is captured while ``scan_en`` is
low, so the func SDC now declares those hops false, with that reason, and
shift mode times them. The next tree stage (run 8) read -13.7 ps of setup
and -3.1 ps of hold after repair, and the route stage's repair +10.3 ps of
setup with 234 hold buffers.

3.3 Run 9 on the routed slice's views
-------------------------------------

Run 9 (commit 644d51b) took the top from the slice's signed-off views, with
the scan hops false in func and the M7 landings every 5.4 um. Placement read
+30.9 ps at SS. The tree stage read a slice insertion of 169.7 ps and a top
register mean of 461.4 ps, and hung the slices 9 to 122 ps after their
target of 291.7 ps. After repair it read +13.6 ps of setup and -5.2 ps of
hold. The global route had no overflow (13.7% of the routing resources in
use, M7 0.2%), and its repair left +11.3 ps of setup and inserted hold
buffers from a worst -23.7 ps at FF, on the event input registers.

4. Detailed Routing
===================

4.1 Run 9: one marker, and the database lost
--------------------------------------------

The detailed router ran on twelve threads. Its passes ended with 13,359,
2,203, 1,688, 136, 46, 20, 6 and 5 markers, and from its 21st pass to its
64th it held one, at up to 36.8 GB. It took 2 h 35 min. The router's own
report (reports/route_drc.rpt)::

  violation type: Metal Spacing
          srcs: net:VSS net:net6939
          bbox = (283.4280, 102.8870) - (283.4460, 102.9010) on Layer M3

``net6939`` is a branch of the ``scan_en`` buffer tree, driven by
``load_slew6945`` (``BUFx16f``) at (283.1, 103.1) um and reaching 17 scan
flops of the sequence check. The ``VSS`` shape on M3 is a pad of the grid's
via stacks from the M2 rails to the M7 straps. After extraction the stage
read -15.0 ps of setup at SS (total -67.2 ps), on a path from an event
register through a hold buffer (``HB4xp67``, 110 ps) into the sequence
check, and -0.3 ps of hold at FF.

The stage stopped on the marker with an error, and make deleted its
database, as it does for a stage that fails, so that 2 h 35 min of routing
was lost. Two changes followed (commit 6189556):

- The route stage stops the router after 30 passes, since run 9 reached
  one marker by its 21st pass, and keeps its database with the markers.
- A new stage, ``make top-eco`` (flow/top/eco.tcl), reads the routed
  database with its extracted parasitics. It repairs setup and hold there,
  locks the unchanged cells while it legalizes the changed ones, and routes
  again only the nets whose pins changed or moved together with every
  signal net that a router marker names. The final stage reads its
  database and stops on any marker left.

Before the top's run, the ECO stage was run once on the routed slice's
database, with a made-up marker naming ``scan_en``: it read the marker,
rerouted three nets and ended with no marker (24 minutes of detailed
routing on three threads).

4.2 Run 10
----------

Run 10 starts again from run 9's tree database with the same inputs up to
the router, on twelve threads, so that its passes repeat run 9's: its first
two passes ended with 13,359 and 2,203 markers again, and after 30 passes
it left the same one marker, at the same place, on the same net. The stage
read the same figures as run 9: -28.0 ps of setup and -9.4 ps of hold at
the global route, +0.9 ps and -16.8 ps after its repair, and after
extraction -15.0 ps of setup at SS (total -67.2 ps) and -0.3 ps of hold at
FF. It took 2 h 16 min, and its database now stands for the ECO stage.

4.3 The ECO stage on run 10
---------------------------

First attempt, commit 6189556. The repair on the extracted parasitics
(repair_design at a 10% margin: 15 buffers on 20 nets; setup: 12 cells
swapped to a faster threshold voltage, one cloned; hold: 4 buffers, with
``ev_in_valid`` left at -0.3 ps, RSZ-0064) read +11.7 ps of setup. The
router then stopped in its first pass::

  [ERROR DRT-1231] Pin u_exc_queue/g_store\[4\].store_value\[19\]$_DFF_P_/SE does not have access point

on a scan flop whose net the stage had not changed. Commit 68f102d let the
stage reroute that pin's net and call the router again, and also rerouted
the signal nets of the cells abutting each changed cell (66 cells, 144 nets
in all, the ``scan_en`` and select trees among them). That run's second
attempt routed, but its markers went 2,029, 682, 631, 359 and then 355 from
the fourth pass to the 30th, in the spine between x = 220 and 340 um and at
the west edge: 180 shorts, 90 end-of-line keep-outs and 66 spacings, on
M2 and M3 mostly, on the select net of the dispatch unit, on ``scan_en``
branches and on a 115 um net of a wire buffer that the repair had added. It
read -2.7 ps of setup at SS and +0.2 ps of hold at FF (eco_summary.rpt).
Its database is kept outside the project's build for the flat timing below.

The second attempt (commit 8d27e66) drops the cells beside the changed
ones and runs repair_design without a margin: 19 cells changed, 42 nets
rerouted. It met DRT-1231 on the same pin, and its retry's markers went 741,
430, 401, 138 and then 134 from the fifth pass to the 30th, in the same
places as before (x = 240 to 300 um in the spine, and the west edge): 62
shorts, 49 spacings and 18 end-of-line keep-outs, on M2 to M4 mostly, on
``op_ev_data`` nets to the slices and on the repair's new nets. It read
-1.7 ps of setup at SS and +0.1 ps of hold at FF. Both attempts that called
the router a second time in one session stalled, while the run on the
slice, which needed no second call, ended clean. The next attempt should
reroute that pin's net before the first call, so that the router runs once.

4.4 Run 11 from an empty build
------------------------------

Run 11 (commit 5e19848, twelve threads) rebuilt both levels from an empty
build folder. The slice's flow repeated its signed-off run exactly
(+49.4 ps and +5.8 ps after its ECO stage), and ``signoff run`` on it gave
SIGNOFF PASS again (28 checks, 25 minutes on three cores). The top took
19 minutes from synthesis to the end of its clock tree stage, and its
placement and tree figures repeated run 9's (+30.9 ps placed; +13.6 ps and
-5.2 ps after the tree).

One change reached the route stage. Runs 9 and 10 had lost 15.9 ps of
setup between the global route's estimate and extraction, so the repair at
global route now aims at a 30 ps setup margin, and the hold repair keeps
it. That repair reached +13.7 ps (not 30 ps) and left hold at -18.2 ps
against its estimate, after 199 hold buffers.
The router then ran 30 passes in 2 h 31 min at up to 38.9 GB, ending with
13,750, 2,438, 1,855, 146, 61 and 27 markers and then 2 from its 26th pass.
Both are M3 spacings between a signal and a ``VSS`` via pad of the grid,
one on run 10's ``scan_en`` branch::

  violation type: Metal Spacing
          srcs: net:VSS net:net6939
          bbox = (283.4280, 102.8870) - (283.4460, 102.9010) on Layer M3

After extraction the stage read -25.4 ps of setup at SS (total -134.3 ps),
on event inputs into ``ev_in_data``, and +2.7 ps of hold at FF. The margin
did not carry through: the global route's estimate overstated setup by
39 ps on these paths.

4.5 The ECO stage on run 11
---------------------------

Three ECO runs started from run 11's routed database on twelve threads.
None met DRT-1231 this time. The table gives their router markers after
each pass.

========= ======== ============================================= =====================
Attempt   Commit   Repair                                        Markers by pass
========= ======== ============================================= =====================
1         295444d  3 buffers on 6 slew nets, 24 cells to a        661, 258, 254, then
                   faster threshold voltage (+10.2 ps at SS), 11  stopped
                   hold buffers (from -8.1 ps to +1.7 ps)
2         15b00df  the same, with the 24 swapped cells keeping    333 halfway through
                   their wires                                    pass 0, then stopped
3         e1ebfb6  none (``TOP_ECO_REPAIR=0``): the two marker    292 after pass 0,
                   nets alone                                     then stopped
========= ======== ============================================= =====================

Attempt 2 met exactly the markers of attempt 1 at the same point of its
first pass, so the swapped cells' nets were not their cause. Attempt 3
routes only the two nets that the route stage's markers name, and its first
pass ended with 292 markers, so most of the ECO router's markers lie in
wiring that the stage does not touch. The route stage's own router had
ended with two. Why the saved database reads differently to a second router
session has not been found. No attempt finished, so no report names those
markers. All three were stopped by hand to leave time for a full sign-off
run.

The final database and GDS were then built from the routed database with
its two markers in place (``make top-final TOP_FINAL_SOURCE=route``, commit
02a60cf). That was the top's first final stage, and it stopped at once on
``filler_placement``, which took the flavors' filler pairs as nested lists
(DPL-0039); the masters now go as one flat list. The GDS merge took about a
minute (168 MB).

5. Flat Timing on the First ECO Database
========================================

``make flat-timing`` ran on the first ECO attempt's database (a netlist
written from it, with its SPEF), with the slice's final netlist and SPEF:
the top is routed there but still holds 354 router markers, so the figures
are for development, not sign-off.

========= ====== =========== =========== ==========
Session   Check  Worst (ps)  TNS (ps)    Violators
========= ====== =========== =========== ==========
func SS   setup  -686.5      -5,621.9    75
func FF   hold   -12.0       -12.0       1
shift SS  setup  +507.5      0           0
shift FF  hold   -192.0      -28,854.5   162
========= ====== =========== =========== ==========

Read from the path reports and an endpoint listing of func SS:

- Eight of the 75 setup misses are the scan hops from slice 3 to slice 4
  (up to -686.5 ps). The func constraints declare the hops false with
  ``-through`` on the slices' scan pins, which are hierarchical pins in the
  flat netlist; the exception did not take effect there, though no pin of it
  was dropped. Shift mode times the same hops with +507.5 ps to spare.
- The other 67 are event inputs into ``ev_in_data`` (up to -45.6 ps). The
  ports' budgets count from the mean clock arrival, which in the flat
  netlist includes the slices' 11,224 registers (mean 509.2 ps at SS,
  against 437.6 ps for the top's 5,096), since the slices' clock pins come
  late of their target (section 3.3).
- func FF: ``pos_data[84]`` to ``scan_out[8]``, -12.0 ps. Chain 8 ends on
  the position flops, which hang on the short branch from the clock pin,
  while ``scan_out[8]`` is budgeted from the mean arrival.
- shift FF: the position outputs, down to -192.0 ps. The shift constraints
  budget ``pos_valid`` and ``pos_data`` from the mean arrival, where the func
  constraints time them against the clock pin.
- Clock insertion at SS: top registers 80.1 to 508.5 ps (mean 437.6),
  slice registers 429.4 to 572.6 ps (mean 509.2); 332 slew and 2
  capacitance misses are counted at SS, 199 and 2 at FF.

``make check-scan-top`` on the netlist of the first ECO attempt (commit
a70133b, which names the check's instance lists by level, after both
netlists named final.v had shared one list): passed, 12 chains, 16,336
flops, Verilator, 283 s.

The shift constraints now time the position outputs against the clock pin,
as func does (commit after 8d27e66). The shift FF session on the same
database then read -14.3 ps over one endpoint, ``pos_data[84]`` to
``scan_out[8]``, in place of -192.0 ps over 162.

6. First Full Sign-off Run of the Top
=====================================

``signoff run signoff/qar_top.toml -j 10 --record`` ran on the final
database and GDS of run 11, built from the routed database with its two
router markers (commit 02a60cf). It took 53 minutes, most of it in the DRC
deck (224 of the die's 1,120 windows) and the routing check, and ended::

  SIGNOFF FAIL qar_top (not signed off): 21 passed; failed: structure, routing, ir, drc, lvs, slack, electrical, sdc

The checks that failed are listed below with their figures. Each stands in
signoff/pending, except structure, whose three names are now listed with
their reasons; a run of structure alone then passed 7 of 7.

=========== =============================================================
Check       Finding
=========== =============================================================
structure   ``exc_data[3]`` constant (codes run from 1 to 5), ``csr_addr[1:0]`` unread
routing     the two M3 spacings to ``VSS`` via pads that the router left
drc         65,277 V6 cuts closer than 45 nm, in the core grid's M2 to M7 stacks
lvs         1,768 n-wells reach no tap, outside the spine
ir          VDD 12.7% (89.1 mV), VSS 7.5% (52.7 mV), at the slices
slack       setup func SS -17.0 ps (8 event inputs); hold FF -2.3 ps func, -3.4 ps shift
electrical  slew over 320 ps on up to 52 pins, worst 364.3 ps at FF
sdc         shift budget of the position outputs, read against the mean arrival
=========== =============================================================

The grid (7 of 7), power, clocks (16 of 16), crossings, equivalence, bench,
coverage, mutants and gate-level simulation (24 of 24) passed, as did the
levels check against the slice's passing run.

The project's own checks on the same final netlist: ``make check-scan-top``
passed (12 chains, 16,336 flops, 431 s), ``make check-scan-hop-top`` passed,
``make check-vt-top`` read 20.0% SLVT, and ``make check-floorplan-top``
passed. Flat timing, with route.spef, gave the figures below. The first
pass read -700.1 ps at func SS on the scan hops from slice 3 to slice 4: the
hop's net runs straight from one slice's output buffer to the next slice's
hold buffer, so the func exception's two ``-through`` points are two
hierarchical pins on one flat net, and OpenSTA did not apply it. The flat
script now cuts the same hops from the slices' lockup latches through the
next slice's ``scan_in``.

========= ====== =========== =========== ==========
Session   Check  Worst (ps)  TNS (ps)    Violators
========= ====== =========== =========== ==========
func SS   setup  -68.8       -1,815.0    75
func FF   hold   -12.6       -12.6       1
shift SS  setup  +514.1      0           0
shift FF  hold   -13.9       -13.9       1
========= ====== =========== =========== ==========

The func SS misses are event inputs into ``ev_in_data``, whose budgets count
from a flat mean arrival of 485.7 ps that includes the slices' registers,
where the top's own mean is 436.2 ps. The hold misses are ``pos_data[84]``
to ``scan_out[8]``, the end of chain 8.

7. Run 12: Fixes Read from the First Sign-off Run
=================================================

Each change below answers one failed check of section 6. All of them went
into one run, started from the slice's views, because the router alone
takes close to three hours at twelve threads.

7.1 lvs: n-wells without a tap
------------------------------

Section 6 placed the untied wells outside the spine; that was wrong. A
KLayout script of this session (not kept) merged the n-well layer of run
11's GDS and found every one of its 4,315 wells over a tap's n-well. The
first five places that the check names are all in the upper slices, in
rows that span a whole slice (for instance 284.04 to 407.16 um at
137.295 um), each with eight ``TAPCELL_ASAP7_75t_R`` over it. The check's
own log of masters (``layout/export.log``) lists only the masters placed at
the top, where the taps were ``TAPCELL_ASAP7_75t_L``; the slice's taps are
``TAPCELL_ASAP7_75t_R``, a master that the top did not place. The top's
rows now take ``TAPCELL_ASAP7_75t_R`` too (flow/top/floorplan.tcl), so that
both levels place the same tap cell. The flavor of a tap cell changes only
its threshold-voltage marker layer.

7.2 drc: V6 spacing in the core grid
------------------------------------

The core grid's connection from the M2 rails to the M7 straps now has a
cut pitch of 78 nm (flow/top/pdn.tcl). On the new pdn.odb the smallest
spacing between two cuts of one via is 46 nm on V6 and V7, 54 nm on V4,
60 nm on V2 and V3 and 74 nm on V8, read from the block vias' boxes by a
script of this session (not kept); the deck wants 45 nm on V6 and V7.

7.3 ir: the top's feed into the slices
--------------------------------------

The sign-off run's current file shows where the drop came from:

- 20 mA ran along 10 um of one M9 strap from a bump at y = 31.32 um to the
  next M8 strap of its net, since the M8 straps of a net were 21.6 um apart
  and the bump lay between two of them.
- Up to 8 mA ran along the slices' M6 straps toward each strap's middle.
  The analysis draws a hardened block's current at the centre of each
  rectangle of its supply pins, and the slice's abstract gave each M6 strap
  as one rectangle 123 um long.

A grid-only probe then sized the fix on the floorplan of run 11: the
slices' power (54.0 mW each, from the sign-off run) drawn through their
pins, VDD fed at bumps 43.2 um apart, the kit's resistances as the
sign-off run's IR script lists them, no power for the top's own cells. The
probe was a script of this session; its committed form is ``make
top-ir-probe`` (flow/top/ir_probe.tcl), which takes its feed points from
signoff/qar_top_power.toml.

===== ============================= ================ ================ ===========
Probe M8 and M9 straps (each net)   Slice M6 pins    Feed per bump    Worst drop
===== ============================= ================ ================ ===========
A     1.6 um every 21.6 um          whole straps     one point        11.5%
D     1.6 um every 21.6 um          whole straps     10.8 um pad      9.8%
B     1.6 um every 5.4 um           whole straps     one point        4.2%
C     1.6 um every 5.4 um           whole straps     10.8 um pad      3.2%
E3    1.6 um every 21.6 um          5.4 um pieces    one point        5.9%
E2    1.6 um every 5.4 um           5.4 um pieces    10.8 um pad      0.46%
===== ============================= ================ ================ ===========

Probe A, the old grid, read 11.5% where the sign-off run read 12.7% with
the top's own cells drawing too. Run 12 takes all three changes:

- M8 and M9 straps every 5.4 um on each net, 1.6 um wide, 1.1 um apart
  (flow/top/pdn.tcl). Signals stop at M7, so these layers carry nothing
  else.
- Each bump's pad is a 16.2 um square, the project's choice, and feeds the
  net's M9 straps under it at points 1.8 um apart along each
  (flow/top/feed_points.tcl). VSS bumps now sit half a bump pitch off in
  both directions, a checkerboard.
- The slice's abstract gives each M6 supply strap as pieces of 5.4 um
  (flow/slice/views.tcl). The pieces end 1.08 um past a multiple of the
  landing pitch, where no landing of either net falls in any slice column.
  A first cut ended them on the multiples themselves; pdngen then put the
  landings that fell across two pieces over one piece only, and
  ``make feed-points`` moved the slice's VDD feed points by 0.136 um, so
  that cut was dropped before placement. The slice's feed points with the
  pieces as built are the committed ones, unchanged.

7.4 slack: the event inputs
---------------------------

The capture flops of ``ev_data`` and ``ev_valid`` clock 26 ps before the
mean register arrival at SS and 76 ps after it at FF: the register tree
that reaches them has long wires, whose delay does not scale between the
corners, and the mean is set by the gated branches, whose cells do. So the
input needs about 90 ps of data delay at FF for hold, within a setup window
of about 300 ps at SS. The path from ``ev_data[61]`` held two
``HB4xp67_ASAP7_75t_R``, 267 ps at SS, for 44 ps of hold slack at FF, and
missed setup by 17.0 ps. The Liberty views give HB4xp67 an SS to FF delay
ratio of 1.95 in R, 1.75 in L and 1.62 in SL. Hold repair at both the tree
and the global route now takes its cells from the L and SL flavors only
(flow/top/hold_cells.tcl).

7.5 electrical and routing
--------------------------

- The slews over 320 ps were on one net of ``u_seq_check`` with 20 loads.
  The global route's repair checked slew before its timing repairs, which
  add buffers. A second ``repair_design`` now follows them, with a margin
  of 25% on slew.
- The router now removes a grid via with a shape on M3 that one of its
  final markers touches (``-repair_pdn_vias M3``), for the two M3 spacings
  of run 11. It does so after its last pass, so the marker count in the
  route log is the count before the removal.

7.6 Not changed
---------------

- sdc: the shift budget of ``pos_valid`` and ``pos_data``. The locked
  budget for every port in shift mode counts from the mean clock arrival,
  with a minimum of 0; the position flops sit on the short branch from the
  clock pin that the plan gives them for the func budget, so budgeting them
  so in shift mode would need about 190 ps of hold delay at FF on the
  position outputs (section 5), which the func budget cannot give.
- The scan-hop exception in the func constraints now names its proof
  (make check-scan-hop-slice and check-scan-hop-top).

7.7 Run 12 to the router
------------------------

Run 12 (commit 5936408, twelve threads) rebuilt the slice's views with the
split supply pins, then the top from synthesis, since synthesis reads the
slice's abstract. ``make feed-points`` on the new pdn.odb left the slice's
feed points unchanged and wrote the top's bump points (52 VDD bumps with
1,368 points, 65 VSS bumps with 1,755). ``make top-ir-probe`` on that
pdn.odb read 0.21% of drop on VDD with the slices at 54.0 mW each; it
fails as it should on a power fragment without VDD points.

=============== ============ ============ ==================================
Stage           Setup SS     Hold FF      Note
=============== ============ ============ ==================================
placement       -33.4 ps     n/a          ``u_seq_check``, 16 levels; run 11: +30.9 ps
tree, repaired  -32.4 ps     +14.9 ps     3,513 hold buffers, L and SL only
global route    -8.5 ps      -0.3 ps      repair's own figures, ``scan_en`` free
=============== ============ ============ ==================================

The repairs' worst path, after the tree and at global route, runs from
slice 7's lockup latch, launched on the falling edge, to ``scan_end_1`` and
``scan_end_0`` at the south edge: half a cycle, with slice 7's clock pin
125 ps late. Slices 0, 4 and 7 came 123 to 127 ps after their target of
299.9 ps, the other five 23 to 31 ps after it. Each slice's branch buffer
stands at the slice's clock pin and takes its input from a tree net up to
300 um away, whose wire the choice counts at 0.1 ps a micron; the branch
buffer of slice 7 took 181 ps in the estimate after the tree. The run 11
sign-off read +13.9 ps on the same path.

7.8 Run 12's router stopped for want of memory
----------------------------------------------

The router ran its first eight passes in 1 h 50 min, ending with 14,518,
3,649, 3,271, 255, 61, 46, 44 and 44 markers. Forty per cent into its ninth
pass it held 43.2 GB, and the kernel stopped it at 06:20 (``Out of memory:
Killed process 3331 (openroad.bin) ... anon-rss:49006904kB``); the stage
then deleted its unfinished database, as it does on any failure, and left
groute.odb. Run 11's router had peaked at 38.9 GB. The router's region
queries (its log, ``DRT-0033``) held 1,054,725 V7 cuts and 1,406,300 V8
cuts: with the M8 and M9 straps every 5.4 um, each of some 7,300 crossings
of a net carried a full array of 7 by 21 cuts on V7 or 14 by 14 on V8. The
connections from M7 to M8 and from M8 to M9 now take at most three by three
cuts (flow/top/pdn.tcl), run 12b below.

7.9 Run 12b
-----------

Run 12b rebuilt the top from its grid with the capped via arrays. Its
pdn.odb holds 64,575 cuts each on V7 and V8, and 313,104 on V6 as before;
the smallest spacing between two cuts of one via stays 46 nm on V6 and V7
and 74 nm on V8. The feed points came out unchanged, and ``make
top-ir-probe`` read 0.38% of drop on VDD, against 0.21% with the full
arrays. Placement repeated run 12's exactly (-33.4 ps at SS, 25,142 cells).
The tree and the global route's repair also repeated run 12's figures
(-32.4 ps and +14.9 ps after the tree; -8.5 ps and -0.3 ps in the repair),
and the router started at 07:05 with 64,575 V7 and 64,575 V8 cuts in its
region queries.
At 08:40 its router had repeated run 12's first four passes (14,518, 3,649,
3,271 and 255 markers), with at most 20.5 GB of the machine's memory in
use (sampled each minute); this record landed while it ran.

7.10 Run 12b routed
-------------------

The router's ninth pass reached 45.8 GB by its own count and passed; it
ended its 30 passes at 10:19 with 9, 5, then 2 and at last 1 marker: an M3
spacing between ``VSS`` and net6922 at (521.136, 77.999) um, again at a via
pad of the grid, and ``-repair_pdn_vias M3`` removed no via ("Removed 0 pdn
vias on layer M3"). After extraction the route stage read -4.4 ps of setup
at SS (total -7.8 ps) and +0.3 ps of hold at FF, against -25.4 ps and
+2.7 ps in run 11. ``make top-final TOP_FINAL_SOURCE=route`` built the
final database and GDS with that marker in place. On them
``make check-vt-top`` read 20.0% SLVT, ``make check-floorplan-top`` and
``make check-scan-hop-top`` passed.

A sign-off run of some groups, ``signoff run signoff/qar_top.toml --only
lvs,routing,grid,placement,power,ir -j 8``, passed placement (4 of 4),
power (4 of 4) and grid (7 of 7), and failed lvs only on its pending row:
nothing now fails under ``qar_top:lvs:wells``, so the wells check passes
with the slice's tap cell at the top, and the row is removed. ir failed
only on its pending row too: the worst static drop is 0.74% (5.1 mV)
against the 2.0% limit, where run 11 read 12.7%, and the ir row is removed.
routing (5 of 8) failed on the one router marker, as M3 spacing, corner
spacing and end-of-line keep-out at (521.159, 78.006) um; those rows now
name run 12b's marker. No full sign-off run of run 12b was made.

8. Full Sign-off Run of Run 12b
===============================

``signoff run signoff/qar_top.toml -j 10 --record`` ran on the final
database and GDS of run 12b, with the router's one marker in place (commit
c4fce61). It took 47 minutes and ended::

  SIGNOFF FAIL qar_top (not signed off): 24 passed; failed: drc; open: routing, slack, electrical, sdc

The table compares it with run 11's full run (section 6).

=========== ========================================== ==========================================
Check       Run 11                                     Run 12b
=========== ========================================== ==========================================
drc         65,277 V6 cuts closer than 45 nm           passes; only the pending row failed
lvs         1,768 n-wells without a tap                passes, 7 of 7
ir          12.7% VDD, 7.5% VSS                        passes
slack       setup -17.0 ps (8 endpoints), hold -3.4 ps setup -4.4 ps at func SS (5 of 12,008
                                                       endpoints, 17.4 ps in all), hold met in
                                                       every mode and corner (+4.2 ps at FF)
electrical  slew over 320 ps on up to 52 pins          slew over 320 ps on 3 pins at SS, worst
                                                       343.7 ps
routing     2 markers                                  1 marker (5 items at one place)
sdc         shift budget of the position outputs       the same
=========== ========================================== ==========================================

The setup misses are ``ev_data[42]``, ``ev_data[101]`` and ``ev_data[108]``
into ``ev_in_data`` (-4.4, -3.3 and -1.9 ps) and the two half-cycle paths
from slice 7's lockup latches to ``scan_end_0`` and ``scan_end_1`` (-3.4
and -4.4 ps). Each event input path holds three ``HB4xp67_ASAP7_75t_L`` hold
cells (84 ps each at SS), yet sign-off read +48 to +62 ps of hold on them
at FF. The flow's sessions load SS and FF together, and the port budgets'
reference register is then chosen over both corners: a session with FF
alone read +59.1 ps of hold on ``ev_data[42]``, where the flow's read about
0 ps. At SS sign-off's reference register (``u_leg_queue/arrive_data[59]``,
438.0 ps) clocks 17 ps later than the one that the flow chooses
(``u_exc_queue/exc_data[0]``, 420.8 ps), even with SS alone loaded, so its
input paths read 17 ps less slack than the flow's.

The slew misses are the inputs of the branch buffers of slices 4 and 0
(343.7 and 332.5 ps at SS), at the end of about 280 um of unbuffered clock
wire from ``clkbuf_1_1_0_clk_regs`` (57.7 fF of wire), and ``place5458/A``
(327.5 ps), a data buffer 130 um from its inverter.

9. ECO Stage Without Wire Changes
=================================

The ECO stages of runs 10 and 11 called the router on the routed database,
and its first passes rerouted the whole die: each full pass takes 20 to 28
minutes at twelve threads (run 12b's log), and those runs stopped at 134 to
355 markers. The stage now changes no wire (commit b4eaec3,
flow/top/eco.tcl, eco_hold.tcl and eco_check.tcl). Its four sessions load
one corner and one mode each, as sign-off does:

1. SS, func. Every router marker between a grid net and a signal has the
   grid's via stack there removed, from the M2 to M3 via up to the M6 to M7
   via with the filled pads between them. Each path under its setup margin
   (10 ps; 25 ps from an input port, for the 17 ps reference offset of
   section 8) then takes faster threshold voltage flavors one step at a
   time: its capture register, its logic, the buffer that alone clocks a
   launching slice, and its hold cells last. A pin over its slew limit takes
   a faster driver, kept only where that meets the limit.
2. FF, func, and 3. FF, shift. A path under 2 ps of hold that runs through a
   swapped cell steps that cell back toward its routed flavor.
4. SS, func. The result is timed again for the reports.

The L, R and SL flavors share footprints and pin shapes, and the stage
stops if any instance moved or changed footprint. On run 12b the four
sessions took four minutes at eight threads. ``eco_summary.rpt``::

  route_markers          1
  grid_shapes_removed    13
  setup_endpoints_seen   22
  setup_unmet            2
  slew_unmet             2
  swaps                  76
  setup_ss_after_ps      2.8

The 13 shapes are the ``VSS`` stack at (521.1, 78.0) um: seven V3 cuts, the
V2, V4, V5 and V6 arrays and two filled pads. The 76 swaps are
``scan_end_0`` and ``scan_end_1`` and slice 7's branch buffer to SL, and on
15 event inputs the capture register, the input buffer and the hold cells
to R or SL. No swap was taken back at FF (hold 3.2 ps func and 1.0 ps
shift before and after, the worst paths running through no swapped cell).
``u_dispatch/_1207_`` went from R to SL for ``place5458/A``. The two clock
branch pins stayed over the limit (338.7 and 327.4 ps with an SL driver),
so that swap was undone.

``make top-final`` then built the final database and GDS from the ECO
database, and ``signoff run signoff/qar_top.toml -j 10 --record`` ran on them
(53 minutes). It ended::

  SIGNOFF FAIL qar_top (not signed off): 24 passed; failed: routing, drc, slack; open: electrical, sdc

routing, drc and slack failed only on pending rows under which nothing now
fails (the drc row was removed after section 8's run, once this run had
started), and those rows are removed. The figures:

=========== ============================== ======================================
Check       Run 12b, routed database       Run 12b, ECO database
=========== ============================== ======================================
routing     1 marker (5 items)             passes, 6 of 6 own items
slack       setup -4.4 ps at func SS       setup +2.8 ps at func SS
            (5 endpoints), hold +4.2 ps    (``scan_end_1``), hold +4.2 ps at FF;
                                           every mode and corner meets
electrical  3 pins over 320 ps at SS       2 pins: 343.7 and 332.5 ps at SS
sdc         shift budget of ``pos_*``      the same
=========== ============================== ======================================

drc (224 of 1,120 windows), lvs, grid, ir, power, placement and the rest
passed again. The project's own checks on the new final database:
``make check-vt-top CHECK_TOP_DB=build/qar_top/final.odb`` read 20.2% SLVT
(5,991 of 29,624 cells), ``check-floorplan-top`` on the same database and
``check-scan-hop-top`` passed.

What is left is the slew on the clock branch of slices 4 and 0, which needs
a repeater on about 280 um of wire and so a new route, and the shift budget
of the position outputs, which is unchanged from section 6.

A second full run at commit e4f658b, with those rows removed and the bench's
new drop count in the excfull run, read the same figures and ended
(runs/qar_top_signoff_eco.txt)::

  SIGNOFF OPEN qar_top (not signed off): 27 passed; open: electrical, sdc; not applicable: frozen, antenna, rebuilt, faults, record

On the same final netlist ``make check-scan-top`` passed (12 chains, 16,336
flops, 577 s) and ``make flat-timing FLAT_TOP_SPEF=build/qar_top/route.spef``
failed as before, on the event inputs (-42.1 ps at func SS against a flat
mean arrival) and on ``scan_out[8]`` (-24.8 ps hold at func FF).

10. Probe: a Repeater on the Long Slice Branches
================================================

One clock tree stage ran from run 12b's placed database in a folder outside
the build, with a copy of flow/top/cts.tcl that adds a BUFx12f halfway
along every slice branch longer than 150 um (slices 0, 4 and 7: 238, 281
and 286 um). The change is not committed. At the stage's placement
estimate:

============================== ================ ================
Figure                         Run 12b          With repeaters
============================== ================ ================
Branch input slew, slice 4     368.5 ps         102.9 ps
Branch input slew, slice 0     357.8 ps         80.3 ps
Branch input slew, slice 7     354.7 ps         105.9 ps
Slice 4 clock pin arrival      427.2 ps         396.7 ps
Setup at SS after the repair   -32.4 ps         -41.7 ps
Hold at FF after the repair    +14.9 ps         +14.6 ps
============================== ================ ================

Every repeater input stays under 122 ps. The worst setup paths are event
inputs into ``ev_in_data``, whose budget follows the reference register
that the stage chooses with SS and FF loaded together (section 8), so the
next run should take the repeaters together with a hold repair that times
FF in a session of its own. No route has been run with the repeaters.

11. Run 13: Slice Feed Repeaters and Quiet Position Outputs
===========================================================

Top run 13 started from an empty build folder at twelve threads, after
slice run 14, which repeated the slice's signed-off figures (+49.4 ps,
10,545 cells, 18.2% SLVT, no router marker) in 24 minutes and passed
sign-off again (runs/qar_slice_signoff.txt).

11.1 Changes
------------

- The position outputs are held low while ``scan_en`` is high (commit
  bd58914). In shift mode they are then constant, and their budget counts
  from the mean register clock as every other port's does, which the sdc
  check asks for. Synthesis maps each bit to a NOR2 of the flop's QN and
  ``scan_en``, and the flops are now named ``pos_out_valid`` and
  ``pos_out_data``, so the timing offset and the tree stage name them so.
- A slice clock feed longer than 150 um takes a BUFx12f repeater at its
  middle. The feed of each repeated slice is then chosen once more, with
  the estimate corrected by what the first choice measured.
- A session with SS alone reports setup after the tree stage
  (``cts_check_summary.rpt``), as sign-off loads the corner.

11.2 Tree stage
---------------

The first choice put repeaters on the feeds of slices 0, 3, 4 and 7 (211
to 243 um). Each arrived 26 to 103 ps later than the estimate, which
counts 0.1 ps a micron and no repeater, so the second choice moved slices 0
and 3 to nets within 150 um and kept repeaters on slices 4 and 7 only::

  g_slice\[0\].u_slice   feed 239 um, arrival 397.1 ps, correction 102.6 ps
  g_slice\[4\].u_slice   feed 211 um, arrival 365.0 ps, correction 72.9 ps

At the placement estimate (SS) the slices' clock pins arrive 302.5 to
365.0 ps, against a target of 292.6 ps (run 12b: up to 427.2 ps), and no
input of a slice branch buffer or repeater sees more than 111.9 ps of slew
(run 12b: 368.5 ps). After the repair:

============================== ================ ================
Figure                         Run 12b          Run 13
============================== ================ ================
Placement, setup at SS         -33.4 ps         +6.6 ps
Tree, setup at SS (SS and FF)  -32.4 ps         -28.0 ps
Tree, hold at FF (SS and FF)   +14.9 ps         +14.9 ps
Tree, setup at SS alone        not run          -59.2 ps
Worst branch input slew, SS    368.5 ps         111.9 ps
============================== ================ ================

With SS alone the worst paths are event inputs into ``ev_in_data``
(-45.1 to -59.2 ps), each through three HB4xp67 hold cells.

11.3 Probe: hold repair at FF alone
-----------------------------------

One tree stage kept the budgeted data inputs (``ev_*``, ``leg_valid``,
``leg_data``, ``exc_ready``: 454 nets) out of the two-corner hold repair
and repaired hold in a second session with FF alone, at a 25 ps margin.
That session read -85.1 ps before its repair, where the two-corner session
had read -82.0 ps on the same paths, so at the placement estimate the two
views agree. It inserted 3,172 hold buffers, four HB4xp67 on each event
input, and setup with SS alone fell to -193.2 ps (total -12,346.6 ps).
The change was taken out before the route, and the two-corner repair
stands as in run 12b.

11.4 Route
----------

The global route had no overflow (13.8% of the resources in use) and read
-28.8 ps of setup at SS and -4.7 ps of hold at FF. Its repair reached
+23.5 ps of setup and left -7.9 ps of hold on ``ev_in_data[52]``, which the
30 ps setup margin kept from more hold cells. The router started at 20:35
and ended its 30 passes at 22:03 (1 h 33 min, against 3 h 14 min in run
12b), at 38.7 GB by its own count and 39.5 GB of the machine in use,
sampled every 30 s. Its passes ended with::

  15127 3663 3242 290 57 42 40 39 39 8 7 7 3 3 3 3 3 2 1 1 ... 1

The one marker is again an M3 spacing between a signal (``net6797``) and
a ``VSS`` via pad of the grid, at (272.52, 117.47) um. After extraction,
with SS and FF loaded together, the stage read +13.0 ps of setup at SS and
+3.9 ps of hold at FF.

11.5 ECO stage and final database
---------------------------------

The ECO stage removed the grid's stack at the marker (12 shapes), found no
pin over its slew limit, and made 137 swaps from L to SL on 33 setup
endpoints: 79 HB4xp67 hold cells, 29 capture flops and 29 input buffers,
all on event inputs. With SS alone it read -14.9 ps before and +13.0 ps
after. With FF alone hold read +5.3 ps in both modes, and no swap was
stepped back. ``eco_summary.rpt``::

  setup_ss_before_ps     -14.9
  grid_shapes_removed    12
  setup_endpoints_seen   33
  setup_unmet            0
  slew_unmet             0
  swaps                  137
  setup_ss_after_ps      13.0
  hold_ff_after_ps       5.3

``signoff run signoff/qar_top.toml --only sdc,electrical,slack,routing
-j 12`` on the final database (commit bd58914 with the records after it)
passed slack (36 of 36: setup +13.0 ps at func SS, hold +5.3 ps at func
FF and +4.9 ps at shift FF) and routing (6 of 6). electrical and sdc
failed only on their pending rows, since nothing now fails under them, so
the rows for the clock branch slews and the shift budget of ``pos_*`` are
removed.

12. Sign-off of Run 13 and make signoff
=======================================

``make signoff THREADS=12`` ran at commit e5a1560. Its layout steps found
every stage up to date, since this session had built both levels from an
empty build folder with the same targets. ``runs/make_signoff.txt`` holds
its summary::

  slice_signoff    pass     280 s
     slice_signoff: SIGNOFF PASS qar_slice: 27 passed; ...
  top_signoff      pass    1370 s
     top_signoff: SIGNOFF PASS qar_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  flat_timing      FAIL     289 s  build/signoff_all/flat_timing.log
  record_c7        FAIL      25 s  build/signoff_all/record_c7.log
  13 passed, 2 failed

The table compares the top's sign-off with run 12b's after its ECO stage
(runs/qar_top_signoff_run13.txt).

=============== =============================== ===============================
Figure          Run 12b, ECO database           Run 13, ECO database
=============== =============================== ===============================
Verdict         SIGNOFF OPEN, 27 passed         SIGNOFF PASS, 29 passed
Setup, func SS  +2.8 ps                         +13.0 ps
Hold            +4.2 ps (FF)                    +4.9 ps (shift FF), +5.3 (func)
Worst slew, SS  343.7 ps (limit 320)            292.4 ps (``place5446/A``)
Shift budget    ``pos_*`` from the clock pin    every port from the mean
IR drop         0.74%                           0.95% (VSS), 0.53% (VDD)
Clock slew, TT  n/a                             33.4 ps (limit 60)
Port skew, SS   n/a                             29.8 ps (limit 55.6)
Coverage        pass                            99.6% lines, 99.4% branches
Mutants         30 of 30, 20 of 20              30 of 30, 20 of 20
=============== =============================== ===============================

The drc deck ran on 224 of the die's 1,120 windows, as before.

Flat timing failed its shift FF session on the 161 position outputs
(-175.3 ps, total -26,415.2 ps). Its shift sessions leave ``scan_en`` free
so that OpenSTA keeps the clock gates' arcs, and the position outputs,
which the design now holds low in shift, were then timed as in func. The
script now finds each output's gate back from its port through buffers,
and sets the gate's ``scan_en`` input to the value that holds the output
low (commit d3cd26b); on a small netlist whose gates take another port it
stops with "no scan_en gate on the way back". On the same databases it
then passed all four sessions::

  func_SS    setup         13.0           0.0          0    327 ... PASS
  func_FF    hold           5.3           0.0          0    201 ... PASS
  shift_SS   setup        552.9           0.0          0    327 ... PASS
  shift_FF   hold           5.3           0.0          0    201 ... PASS

The slew column counts violators against the libraries' limits in the
flat netlist, which the script reports and does not judge. Record case C7
fails as it is listed in signoff/pending. CI passed 14 of 14 steps at
commit e5a1560 in a fresh clone with an empty HOME, in 660 s.

A second ``make signoff THREADS=12`` at commit 4023d47 passed 14 of its 15
steps: both levels gave SIGNOFF PASS again (27 and 29 checks), flat
timing was up to date from the run of d3cd26b's script on the same
databases, and only record case C7 failed.

13. Run 14: Remembered Rejects and Slice Pin Slews
==================================================

Top run 14 started from slice run 15's views on the RTL of commit b7f62f6,
whose top also turns each LOST update into a REJECT_LOST record, with the
design-wide slew limit of commit 50d4b73 and the M1-M2 rail cuts at a
0.144 um pitch of commit 3d15ed3.

13.1 Placement and tree
-----------------------

Placement read -138.0 ps of setup at SS on ``u_seq_check`` (run 13: +6.6 ps)
with 26,398 cells (run 13: 25,142). The slew limit made repair_design buffer
463 nets with 1,449 buffers, most of them the operation feeds that reach four
slices each. The tree stage read -36.9 ps with SS and FF loaded and -72.3 ps
with SS alone, on ``ev_data`` inputs as in run 13 (-28.0 and -59.2 ps), and
inserted 4,191 hold buffers, where run 13's stage inserted 3,172. Of the
4,266 hold cells in the routed netlist, 871 feed the exception queue's store,
481 the sequence check's range table, 467 the registration queue and 62 the
new ``lost_mid_fields`` register, which takes its fields from the early
clocked ``pos_out_data`` flops and needed up to 363 ps of hold delay. The
global route had no overflow (14.8% of the resources in use, 587,784 um of
wire) and its repair reached +30.3 ps of setup and -1.6 ps of hold.

13.2 Router
-----------

Run 14a's router ended its first five passes with the markers below, where
run 13 had 15,127, 3,663, 3,242, 290 and 57::

  25686 10588 9735 5380 4647

Most were M3 shorts (2,673 after the third pass), M2 and M4 end-of-line
keep-outs (1,383 and 1,017) and M3 spacings. It was stopped in its sixth
pass, which had moved 27 markers in 40% of the die. Its memory peaked at
16.3 GB in the passes that ran, against 19.5 GB in run 13's, so the thinner
rail cuts took about a fifth off the router's memory in these passes.

Run 14b put the M1-M2 cuts back at their smallest pitch (commit 4124e3b),
since each cut at 0.144 um had its own M2 pad along the rail. Its first
pass ended with exactly 25,686 markers again, at 19.9 GB, so the cuts were
not the cause, and it was stopped in its second pass. A diagnosis run of
two passes on its global route, meant to write the markers' places, hit its
own 30 minute limit before writing them.

The markers therefore come from the netlist and placement that runs 14a and
14b share. The changes from run 13 there are the 1,449 slew buffers at the
slice inputs, about 1,000 more hold cells, and the new logic of the LOST
records. Run 14c removes the design-wide slew limit again, to see whether
the router's first pass returns to run 13's figure.

Run 14c's placement read -10.0 ps of setup at SS with 25,651 cells, against
-138.0 ps and 26,398 cells with the limit.
