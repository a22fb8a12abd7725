.. ============================================================================
.. qar_slice_eco.rst
.. Run record of the replace rule ECO on the frozen slice
.. ============================================================================

===============================================
Quote Acknowledgment Reconciler: Slice ECO Runs
===============================================

1. Method
=========

The ECO starts from the frozen slice's final database (slice run 16, the
repeat of run 15 on commit 2b90b60's RTL) and the netlist that synthesis
gives for the patched RTL (``make eco-synth``: 10,579 cells against the
frozen synthesis's 10,544). Its steps are scripts in eco/scripts, run by
``make eco-slice``:

1. ``eco_cone.py`` takes the fan-in of the 33 changed endpoints in the
   patched netlist: the 32 LIVE size bits of the record written back
   (``record_out[56:71]`` and ``record_out[88:103]``, each a net to two
   macros' write data and a forwarding register) and the D input of
   ``s2_report[127]``, the new-or-carried bit. The walk stops at register
   and macro outputs and at any net that the frozen routed netlist already
   drives with the same logic: the same cells over the same inputs, buffers
   passed through and commuting pins sorted, or the same values under 8,192
   random patterns of the register and macro outputs, for nets that take
   both values in at least a tenth of them.
2. ``slice_eco.tcl`` builds the cones as new cells, moves the endpoints'
   buffer trees onto the new outputs, removes the frozen logic that then
   drives nothing, places the new cells at the centre of what they connect
   to and legalizes them with every frozen cell locked, repairs setup by
   sizing the new cells, then steps cells on the paths still under the
   margin to a faster threshold voltage flavor (same footprint and place),
   taking back any step that drops hold at FF under its floor. It takes the
   wires off the new and changed nets and off every frozen net with wire on
   M1 to M4 within ``ECO_FREE_HALO_UM`` (2 um; 1 um in trial 6) of a new
   cell, routes those nets globally, and writes the database, its DEF and
   the route guides.
3. ``slice_eco_route.tcl`` reads that DEF in a session of its own, holds
   the wire of every other net as fixed special wiring of the same shapes
   (decoded by ``wire_shapes.tcl``, whose segments and vias equal the
   database's own path shapes on all 12,659 routed nets of the frozen
   slice), and routes only the nets without wire, along the placement
   step's guides. Each held net then gets its frozen wire back unchanged.
   With ``ECO_FREE_ALL=1``, which ``make eco-slice`` now sets since the
   held route did not converge (section 3), it holds nothing and routes
   every net again, each frozen net guided along its own wire.
4. ``slice_eco_swaps.tcl`` extracts a copy of the routed database in a
   session of its own (extraction drops the router's patches), and makes
   the same flavor steps against those parasitics.
5. The slice's own fill stage, GDS stream and timing views follow in the
   ECO's folder, ``build/qar_slice_eco``.

2. Trials
=========

Each trial ran the ECO's scripts on the same frozen database with three
threads, beside the top's router. None of them was committed as a result.

============================ ====================================================
Trial                        Outcome
============================ ====================================================
Whole cones                  1,580 cells from register and macro outputs. Not
                             placed: the cones duplicate the update's adders
Structural reuse             983 cells; setup at the placement estimate
                             -177.2 ps on a new MAJ ripple chain (the frozen
                             slice reads +60.1 ps there). Sizing alone reached
                             -130.3 ps
Reuse by value as well       379 cells, 269 frozen cells removed, -64.2 ps at
                             the placement estimate, -24.8 ps after sizing:
                             the worst paths were frozen ones slowed by the
                             new loads on reused nets
With flavor steps            +32.9 ps setup, but hold at FF fell to -6.2 ps;
                             a hold repair after it inserted 22 buffers and
                             took setup to -55.1 ps
With a hold floor            +18.6 ps setup, +6.8 ps hold at the placement
                             estimate, 47 frozen cells stepped. The
                             incremental global route then crashed
                             (signal 11 in GlobalRouter::updateDirtyRoutes),
                             since the script had destroyed removed cells'
                             nets while the router tracked them
Removal after the route      routed with 0 markers after 31 passes (45 min),
                             but extraction read -49.3 ps of setup at SS
                             (hold +11.4 ps): a new AND4x1 drove 5.8 fF in
                             110 ps, and the reused ``_13114_`` took 15 loads.
                             The placement estimate had read 68 ps too well.
                             Extraction in the same session stopped with a
                             Tcl error ("can't read key") that a fresh session
                             did not show, so it moved to the last session
============================ ====================================================

The next trial, at commit a696728's scripts, repairs against the global
route of the new and changed nets instead of the placement estimate. There
the new cells read -39.0 ps of setup before repair and +14.7 ps after sizing
and 19 flavor steps (17 of frozen cells). Hold at FF read -15.3 ps on a
frozen address path (``s1_index[7]`` to a macro's ``waddr_in``) that the ECO
does not touch, since the global route's estimate of the clock nets differs
from their extraction (+13.1 ps in the frozen slice). The hold floor then
took that figure. Its detailed route reached 30 markers by its 40th pass and
stayed there until the trial's two-hour limit ended it, so no extracted
figure exists. With markers left the script stops, and make eco-slice
fails.

Trial 4 (the scripts of the commit that records it, six threads) looked
at why the router took so long: its track assignment had taken about 100,000 wires,
the whole slice, since the incremental global route leaves a guide on
every net and the router routes every net with a guide. The script now
clears the guides of every routed net that the ECO did not touch, and
track assignment took 11,581 wires. The router's passes still walk the
whole slice (about three and a half minutes each) and read::

  5829 1671 1478 1165 919 835 756 678 664 648 620 562 554 552 538

most of them M2 shorts and end-of-line keep-outs. A probe on the top's
routed database, with every guide but three nets' cleared, showed the same:
its first pass ran over the whole die, at 8.3 GB where the top's full route
had used 10.2 GB at the same point, and was stopped. Trial 4 was stopped
after its fifteenth pass (about 55 minutes of routing) at 538 markers, since it would not have ended in the
session; like trial 3, it leaves no routed ECO slice. The next step is a
route in which the new nets alone are taken and the frozen wires stay as
they are. The first pass's time and memory were those of a full pass, which
suggests that it works every window of the slice again; this was not
traced in the router. The ECO then needs either a way to hold the frozen
wires fixed or a placement of the new cells that leaves their pins
reachable on free tracks.

3. Routes with the frozen wires held
====================================

From trial 5 on, the detailed route runs in a session of its own
(``slice_eco_route.tcl``, section 1, step 3), in which every net that keeps
its frozen wire is fixed special wiring of the same shapes. A probe on the
frozen slice, with the wires of 31 nets spread over the slice taken off and
every other net held, routed them in four passes to 0 markers, in 128 s
with the conversion (3 s). Trials 5 to 7 ran with eight or twelve threads,
on the placement and repair of trial 4, whose figures they share: setup
-39.0 ps at SS before repair and +14.7 ps after it, on the global route's
estimate.

======= =========================================================== ===============================================
Trial   Nets routed                                                 Outcome
======= =========================================================== ===============================================
5       1,454: the 1,138 new and changed nets, and 316 frozen nets  5308 2433 2355 1346 1151 1089 markers in six
        with wire on M1 or M2 over a new cell                       passes; stopped. After three passes, 1,050 of
                                                                    the 2,355 markers lay in one 10 um square
                                                                    (x 60 to 70, y 40 to 50 um), in the logic
                                                                    above the macros of bank 0 lane 2 and bank 1
                                                                    lane 1, where 94 new cells stand; no marker
                                                                    was between two held wires
6       2,976: as trial 5, and every frozen net with wire on M1 to  5591 2505 2418 888 651 305 303 303 279 in nine
        M4 within 1 um of a new cell (1,838)                        passes; the markers stood still from the sixth
                                                                    pass, 245 of the 279 in the same square.
                                                                    Stopped
7       as trial 6, then in rounds in the same session: after six   round 0 left 303 markers and freed 773 held
        passes the held nets in a marker or with wire on M1 to      nets; the router's second call stopped on
        M4 within 2 um of one are freed and routed by a second      DRT-0218 (a guide not joined to its pins), on
        call of the router                                          the read data nets of bank 1 lane 3's macro,
                                                                    with guides from a new global route and with
                                                                    the placement step's guides; guided along
                                                                    their own frozen wires, on 187 nets; with one
                                                                    global routing cell more on each side, on 64
8       probe on the frozen slice: a first route of 31 nets, then   the second call stopped on DRT-0218 on all six,
        six of trial 7's failing nets freed, with guides that cover though their guides covered their pins. The
        their pins, and a second call of the router                 same guides in a first call had routed 89 and
                                                                    319 freed nets (one at 5 markers after 20
                                                                    passes, beside two held nets). A net that was
                                                                    held when the router first read the design is
                                                                    not routed by a later call in that session, so
                                                                    the rounds were taken out of the script
9       3,694: as trial 6 with a halo of 2 um (2,556 frozen nets,   5874 2394 2349 835 447 360 247 233 227 182 178
        seven threads)                                              173 102 59 39 39 15 34 29 in 19 passes; stopped
                                                                    when trial 10 had routed
10      every net: ``ECO_FREE_ALL=1``, each frozen net guided along 5830 1450 1069 64 22 12 5 5 0 in nine passes
        its own wire (seven threads)                                (18 minutes for the first, about 70 in all):
                                                                    routed. Section 4
======= =========================================================== ===============================================

4. Sign-off of trial 10
=======================

Trial 10 is the first routed ECO slice. After the route, extraction read
-46.6 ps of setup at SS; 81 flavor steps took the ECO's own timing to
+3.0 ps (hold at FF +5.1 ps), with the record-update loop at +3.0 ps, so
the loop's reserve was spent. Flat timing on that first build, with the
ECO slice at all eight placements and the top as frozen, passed in all four
sessions: func SS +3.0 ps, func FF +2.2 ps, shift SS +588.6 ps, shift FF
+2.3 ps, with no violation across the level boundary
(runs/flat_timing_eco_trial10.txt). The layout picture is
runs/qar_slice_eco_route.png.

Its first sign-off run failed the routing and drc checks (8,055 M2
minimum-area and 9,901 V1 enclosure markers among others) and the grid
check (191,120 filler supply pins on no net). Both had causes in the
scripts: extraction drops the router's patch rectangles from the wires, and
the swaps session wrote the database after it; and a database read from a
DEF has no global connection rules, so the fill stage left its fillers
unconnected. The swaps session now extracts a copy in a session of its own
and adds the slice's connection rules. Run again on the same route, the
ECO's own timing read +7.2 ps of setup and +6.3 ps of hold, and the second
sign-off run (runs/qar_slice_eco_signoff_trial10.txt) passes routing, drc
(on 36 of 91 windows), lvs, grid, frozen (cells_added 379, cells_removed
269, cells_resized 63, cells_moved 0, nets_rerouted 10,493), goals,
slack (setup +0.1 ps, hold +5.1 ps), bench and coverage, and fails:

- equiv and rtl: 4 of 1,394 registers' next states (``forward_record[70]``,
  ``[71]``, ``[103]`` and ``s2_report[127]``) and 6 of 1,168 macro inputs
  differ from the patched RTL and its synthesis, and the final netlist has
  loops that neither has;
- structure and constrained: that loop, through ``eco_new_or_carried``;
- gatesim, power and ir: the loop oscillates in the gate simulation;
- electrical: one frozen cell, ``_12597_``, drives 24.0 fF against its
  23.04 fF limit at SS.

The loop's cause was read in the netlists and in ``cone.json``. In the
patched synthesis, the OR4 ``_18013_`` reads ``_02816_``, and its output
runs through an inverter, an AO32 and a buffer to ``new_or_carried``, the D
input of ``s2_report[127]``. ``eco_cone.py`` matched ``_02816_`` by value to
the frozen net ``record_new``, which is also the frozen root of that
target. ``slice_eco.tcl`` then moved every load of the root onto the new
output, the new OR4's input among them, so the cone closed on itself
through ``eco_new_or_carried``. The four registers and six macro inputs
that differ (record bits 70, 71 and 103 in the lane 1 macros' bits 6, 7
and 39, and ``s2_report[127]``) were not traced one by one; they may lie
behind the loop. The load move now leaves a new cell's input on the root.
With that change, the placement step alone was run again in a scratch
folder: a probe that walks the new cells' inputs back to new drivers found
the loop (``eco__18013_`` to ``eco__18016_``) in trial 10's placement and
no loop among the 379 new cells after the change. The probe covers loops
through new cells only, and is not one of the project's checks. The route,
swaps, sign-off and flat timing were not run again on the change.
qar_top-eco was not run, since the slice it would read fails.

Trial 11, the scripts of commit a498857 at ten threads (placement, then
the full route of trial 10), was started after that commit. Its route read
5944 and 1389 markers in its first two passes, about 20 minutes each beside
a CI run, and had not ended when the session closed, so it has no result.
The session closed before trial 11 ended. In the next session it was run
again at twelve threads and stopped in its second pass, once the
electrical failure's cause was found (section 5), so trial 11 has no
result.

5. Trials 12 and 13
===================

Trial 12 (commit b811902, twelve threads). ``_12597_``'s excess load came
from the ECO: the frozen net ``_06263_`` had 14 inputs, and 18 new cells
read it as an edge net, 28.4 fF at FF against the cell's 23.04 fF limit.
The placement step now gives the new inputs of such a net a buffer of
their own (``eco_capbuf_N``), inserted by the resizer's ``insert_buffer``.
The same edit made in the database stopped the repair that follows on
EST-0104 ("inconsistent parasitics state"), three times in a scratch
folder, with and without a global_connect call after it. The route
reached 0 markers in about 66 minutes. The ECO's own timing read +8.2 ps
of setup at SS and +8.5 ps of hold at FF. Its sign-off
(runs/qar_slice_eco_signoff_trial12.txt) passes 23 checks, electrical,
structure and constrained among them, so the loop is gone. It fails:

- equiv and rtl: the same 4 registers and 6 macro inputs as in trial 10,
  so the loop was not their cause;
- gatesim, power and ir: the gate simulation's updates differ from the
  bench's (the same fault);
- slack: -3.5 ps of setup at SS on a frozen path from ``select_forward``
  through ``_12596_`` (18 new loads) and ``_12655_`` (31 new loads) to a
  macro's write data, 6 endpoints, 11.2 ps in all.

Two causes were found, read in cone.json and in the paths:

- The matches by value. Random patterns only nominate a match; a proof
  was missing. ``eco_cone.py`` now proves each nominated match before it
  uses it. It writes the patched and the frozen cone as one miter in BLIF,
  down to the edges that both netlists share, and runs ABC's SAT solver.
  Only UNSATISFIABLE proves a match; a difference or an undecided run
  rejects it, and the cone then takes in the patched driver. Of the 238
  nominated matches, 15 are refuted, ``_02816_`` against ``record_new``
  (trial 10's loop) among them. The cone grows from 379 to 389 cells.
  That these 15 matches caused the 4 registers and 6 macro inputs is
  inferred; trial 13's sign-off decides it.
- The ECO's own extraction. The kit's technology LEF gives the cut layers
  no resistance, and the session of its own that extracts a copy (since
  trial 10's fix) did not load the kit's RC settings, which give them, so
  it counted every via at 0 ohm. It now sets each cut layer's resistance
  from those settings.
  On trial 12's route, that extraction read -3.48 ps of setup and +7.28 ps
  of hold: the figures of the sign-off's own extraction on the same
  database. The old extraction had read +8.2 ps. Before the swaps, the
  route reads -60.2 ps with the via resistances and -51.8 ps without.

The buffer rule also covers a frozen logic cell with 8 new loads or more,
since the frozen path above slowed where the new loads hung on
``_12596_`` and ``_12655_``. Trial 13's placement step gives 12 buffers.
Its repair then reads +31.3 ps of setup at the global route's estimate,
against +13.8 ps in trial 12.

Trial 13 (commit cfde80d, twelve threads) routed to 0 markers in about 80
minutes (43 markers stood for three passes before the last). After the
route, the extraction with the via resistances read -29.0 ps of setup at
SS; 55 flavor steps took it to +2.0 ps, with hold at FF at +6.1 ps and
the record-update loop at +2.0 ps. Its sign-off
(runs/qar_slice_eco_signoff_trial13.txt) gives SIGNOFF PASS with 29 checks:
equiv, rtl, gatesim, power, ir, slack (setup +2.0 ps, hold +6.1 ps),
electrical, frozen (cells_added 401, cells_removed 264, cells_resized 43,
cells_moved 0, nets_rerouted 10,530) and drc among them. Its figures were
recorded as the qar_slice-eco rows of runs/signoff.csv. With the refuted
matches out of the cone, equiv and rtl pass, which settles the inference
above. The layout picture,
runs/qar_slice_eco_route.png, is trial 13's.

Both ECO configurations were run again at commit d9f295b without
``--record``, so that the record check compares with runs/signoff.csv:
qar_slice-eco SIGNOFF PASS with 30 checks, record 16 of 16, and
qar_top-eco SIGNOFF PASS with 31 checks, record 17 of 17
(runs/qar_slice_eco_signoff_trial13_compare.txt,
runs/qar_top_signoff_eco_trial13_compare.txt).

6. Trial 14: on Slice Run 18
============================

Trial 14 took the ECO's unchanged scripts onto slice run 18, the frozen
slice that carries the PEND and reset repairs and the derived budgets
(commit cffa0ba, twelve threads, started by ``make signoff`` beside top run
16's router). The patched RTL differs from trial 13's only by the repair,
which both the frozen and the patched RTL carry. The cone tool found 33
targets, 440 cone cells and 380 edge nets, and refuted 11 matches by value
(15 in trial 13). The placement step added 8 buffers on its capacitance rule.
Its summary and the ECO stage's are given below.

========================== ============ ============
Figure                     Trial 13     Trial 14
========================== ============ ============
cells added                401          448
setup at SS before swaps   -29.0 ps     -72.6 ps
flavor swaps after route   55           28
setup at SS, final         +2.0 ps      +15.8 ps
hold at FF, final          +6.1 ps      +7.4 ps
record-update loop at SS   +2.0 ps      +20.5 ps
========================== ============ ============

The layout step stopped at its frozen-table check, since the ECO now
removes other frozen cells than the committed table listed (264 in both
trials, with other names in the new slice). The table was written anew by
``make eco-frozen-table``'s generator and committed (fa4a936). The sign-off
run then passed 29 checks, frozen among them (cells_added 448, cells_removed
264, cells_resized 27, cells_moved 0, nets_rerouted 10,900; setup +15.8 ps,
hold +2.9 ps at SS and +7.4 ps at FF), and failed the record check on the
two figures that the new slice moved::

  fail synth_cells: 10827, recorded as 10571 (within 211)
  fail wire_length_um: 94401, recorded as 91931 (within 1.84e+03)

The run with ``--record`` renewed the qar_slice-eco rows of
runs/signoff.csv (runs/qar_slice_eco_signoff_trial14.txt).
