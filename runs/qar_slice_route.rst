.. ============================================================================
.. qar_slice_route.rst
.. Slice flow runs from clock tree to routing
.. ============================================================================

==================================================================
Quote Acknowledgment Reconciler: Slice Clock Tree and Route Record
==================================================================

1. Design
=========

The slice's clock tree, routing and final stages follow placement as make
targets with their own content hashes (``slice-cts``, ``slice-route``,
``slice-final`` and ``slice-views-route``). Each stage loads SS and FF in one
session. Setup is repaired at SS and hold at FF, and the macro's typical view
serves both corners under the SDC's 10% derate, so every figure through a
macro is an estimate.

The tree of ``clk`` is built by the tree builder on the registers and the six
clock gates. The eight macros are taken off ``clk`` before the tree is built,
because the tree builder would give them a tree of their own. Afterwards each
macro gets a ``BUFx16f`` beside its ``rclk`` and ``wclk`` pins, and the eight
are fed by one ``BUFx16f`` trunk buffer in the middle of the macro row. The
trunk is fed from the ungated branch four levels above the register leaves.
Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``) and routed
on M5 and M6. The SDC is read again with ``::clock_tree_built`` set, so that
the clock is propagated and the port budgets move to the registers' mean
arrival. Setup is then repaired with a margin of 60 ps, hold with a margin of
10 ps, and setup once more with a margin of 50 ps, without removing buffers,
so that the record update loop keeps its 50 ps.

Routing runs on M2 to M6, with a timing repair at global route before the
detailed route. The kit's technology LEF has no antenna rules and the kit has
no diode cell, so no antenna repair is run. Slack after routing is from
parasitics extracted by OpenRCX with the platform's rules, read at both
corners.

2. Clock Tree Runs
==================

2.1 Bring-up
------------

The first run stopped in the tree builder on its dummy loads::

  [ERROR CTS-0118] No phyiscal master cell found for dummy cell CKINVDCx5p33_ASAP7_75t_R.

The tree is now built with ``-dont_use_dummy_load``.

Hanging each macro clock pin on the nearest leaf buffer chose leaves of the
gated forwarding tree, for example
``u_bank0_lane0.u_macro/rclk on clknet_leaf_26_forward_clk``, which would have
stopped the macros with the forwarding clock. The search now follows each
leaf back to the ``clk`` port and skips any that pass a clock gate. The
nearest ungated leaves were then 36 to 65 um away, and the macros came
333 ps after the registers::

  170.7         network latency s1_slot[22]$_SDFF_PP0_/CLK
          503.6 network latency u_bank0_lane0.u_macro/rclk

A macro clock pin loads its net with about 25 fF. One ``BUFx4`` for a lane's
four pins, fed from the level above the leaves, still gave 388.9 ps with a
slew of 324 ps at its output (101.8 fF). Setup was repaired, but hold at FF
started at -152.9 ps on 965 endpoints and the run was stopped. Sessions
without repair then tried stronger buffers and earlier feed points. One
``BUFx16f`` for each macro, fed from the level three above the leaves, gave
229 to 241 ps against a register mean of 207.6 ps.

Two runs of that version stopped after the detailed placement that follows
hold repair, with ``Signal 11 received``. ``optimize_mirroring`` was taken out
first, with no change. A run with markers between the steps showed that the
crash came from reading the slack of a path found before the later reports,
which had freed it. The loop's slack is now read at once by the flow's
``path_slack``.

The corner lists were first read by a file pattern, which also took
``asap7sc7p5t_SIMPLE_*_FF_nldm_250407`` beside the 211120 files at FF::

  [WARNING STA-1111] cell asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/XOR2xp5_ASAP7_75t_R B -> Y timing group combinational not found in cell asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120/XOR2xp5_ASAP7_75t_R.

The files are now named one by one, as in the kit's WC and BC lists.

2.2 Runs on Commit 4f05792
--------------------------

The RTL changed in commit 4f05792 while this work was in progress, so the
first ``make slice-cts`` after it synthesized and placed the slice again
(placement WNS +39.2 ps, which is also the loop). The three runs below are on
that placement. Figures are at SS for setup and FF for hold, with placement
parasitics.

========================== ======== ======= ======= ======= ====== ======== ======
Run                        Tree     Tree    Setup   Hold    Loop   Hold     Cells
                           setup    hold    (ps)    (ps)    (ps)   buffers
                           (ps)     (ps)
========================== ======== ======= ======= ======= ====== ======== ======
C1: one BUFx16f a macro    +17.6    -35.0   +14.8   +9.9    +22.3  1,223    10,799
C2: trunk for the macros   +28.9    -22.9   +12.3   +10.1   +28.9  904      10,481
C3: setup margins 60, 50   +28.9    -22.9   +55.4   +10.1   +60.8  903      10,481
========================== ======== ======= ======= ======= ====== ======== ======

In C1 the macros sat between 202 and 241 ps, because lane 0 is fed over
101 um and lane 2 over 48 um. The loop's worst path ran from lane 0 to lane
2, and hold repair had put two buffers on its write data (35.8 and 70.9 ps).
In C2 one trunk buffer in the middle of the macro row feeds the eight macro
buffers, which brings the macros to 210.4 to 223.0 ps, and fewer hold buffers
were needed. The loop was still 21 ps short of its reserve. In C3 setup is
repaired with the larger margins, which took 11 resizes and one buffer and
left hold as it was.

The clock in C3 is summarized below (SS, placement parasitics).

=============================================== =====================
Item                                            Value
=============================================== =====================
register clock latency, earliest to latest      172.9 to 239.0 ps
register skew                                   66.1 ps
macro clock latency                             210.4 to 223.0 ps
mean register latency, before repair            204.7 ps
clock buffers                                   187, 8 delay, 9 macro
=============================================== =====================

``report_clock_skew -setup`` gives 203.9 ps, but that figure is taken to the
``CLK`` pin of a clock gate (``u_forward_gate.u_icg/CLK`` at 64.0 ps), so
the register skew above is read from ``report_clock_latency``.

3. Routing Runs
===============

Routing ran once to the end, on the database of clock tree run C3. The first
attempt stopped at the detailed router's arguments::

  [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The layers are now set once by ``set_routing_layers`` for both routers.

Global routing finished without overflow (96,084 um). The slack under the
global route estimate fell to +12.4 ps at SS and +6.0 ps at FF, and the loop
to +29.7 ps. The repair at global route then inserted 15 buffers, resized 61
cells and added 20 hold buffers. After the incremental global route the
detailed router reached zero violations in its seventh pass, in 34.5 minutes
on four threads (peak 5.7 GB)::

  [INFO DRT-0199]   Number of violations = 4447.
  [INFO DRT-0199]   Number of violations = 1027.
  [INFO DRT-0199]   Number of violations = 898.
  [INFO DRT-0199]   Number of violations = 68.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.

Most of the first pass's violations were end-of-line keep-outs and shorts on
M2. The routed wire length is 77,128 um, on M2 to M6 only. ``check_antennas``
found 0 net and 0 pin violations, which says nothing here because the
technology has no antenna rules.

The figures at each step are given below. Up to the repair they use the
global route estimate, and after routing the parasitics that OpenRCX
extracted, read at SS and FF.

========================== ========== ========= ========= ======
Step                       Setup SS   Hold FF   Loop SS   Cells
                           (ps)       (ps)      (ps)
========================== ========== ========= ========= ======
clock tree (C3, placement) +55.4      +10.1     +60.8     10,481
global route               +12.4      +6.0      +29.7
repair at global route     +50.1      +10.1     +51.1     10,516
detailed route, extracted  +50.1      +8.2      +71.8     10,516
========================== ========== ========= ========= ======

After routing, the worst setup path runs from ``rst_n`` to
``res_data[130]$_SDFF_PP0_``, and the worst hold path from
``s1_index[0]$_DFF_P_`` to the write data of ``u_bank0_lane3.u_macro``. The
loop keeps 71.8 ps at SS, which holds the 50 ps reserve for the ECO. Cell
area is 1,492.5 um2 and the utilization 50.2%, with 18.4% of the cells in
SLVT.

4. Fill, GDS and Views
======================

``final.tcl`` placed 101,796 filler cells (``FILLER`` and ``FILLERxp5`` of
the three flavors) and wrote ``final.odb``. No metal fill was inserted. The
GDS is streamed by the flow's DEF-to-GDS script, with the layer map of the
kit's KLayout technology. The stream's LEF paths are written out in full, so
that the vias are kept. The macro's cell is left empty
(``GDS_ALLOW_EMPTY``)::

  [WARNING] LEF Cell 'fakeregfile_128x64' ignored. Matches GDS_ALLOW_EMPTY.
  [INFO] No orphan cells in the final layout

The first stream stopped on that line, since the stage stops on any warning.
It is now excepted, along with KLayout's notes on the DEF's unit and on
joining short path ends. In the GDS, which measures 125.28 x 62.64 um, a
count gave 510,997 V1 shapes, 2,565 V5 shapes and none on M7.

The views were written from ``route.odb`` with its extracted parasitics, one
corner a session, from the routed SDC without the driving cell on ``clk``.
The first entry of the clock-to-output table of ``res_valid`` is 291.1 ps at
SS, 212.1 ps at TT and 167.4 ps at FF, so the corners did not mix.
``make slice-views-route`` replaces the provisional views in the same
folder.

5. Not Checked
==============

The scan chains are not stitched yet, and every SI pin is still tied to its
own flop's QN. The functional SDC holds ``scan_en`` at 0 in every stage, so
no shift path was timed or repaired for hold. Shift mode must be timed and
repaired once the chains exist.

Only 8.2 ps of hold is left at FF after routing. Flat timing at the top can
read a block's hold a few picoseconds worse, so the hold margin of the
repairs may need to grow. Most hold buffers sit on the macros' write data,
because the macros are clocked 6 to 18 ps after the register mean and the
macro's hold check is derated by 10%.

The macro clock buffers are placed by the stage's own script, fed four
levels above the register leaves. That level is found by counting, so a
different tree may need another level. Register skew after routing was not
reported, and clock slew at TT was not checked. The registers on port paths
spread over 66 ps at SS after the tree, against the sign-off limit of 5% of
the period or 30 ps about the mean.

IR drop, DRC, LVS and metal fill were not run. ``optimize_mirroring`` was
taken out of the tree stage while the crash was traced, and was not put
back.

The sign-off timing check alone was run on ``final.odb`` and ``final.gds``
(``signoff run signoff/qar_slice.toml --only timing``). Its parasitics, slack
and corner items passed, and its electrical item failed on slew at FF in
both modes::

  FAIL  electrical   11 of 13 items passed, 63 s
          fail slew/func/FF: 12 pins over; worst _13349_/C 0.3245 ns (at most 0.32), _13346_/A2 0.3244 ns (at most 0.32)
  PASS  slack        36 of 36 items passed, 64 s

The twelve pins are loads of ``net778``, which the placement stage's
``repair_design`` buffered with a ``BUFx10`` (``place778``) that drives 70
loads. That repair saw only SS. The fix is a ``repair_design`` with both
corners loaded after the tree, which needs the slice to be routed again and
was not started before the deadline. Sign-off read +54.0 ps of setup at SS
(the flow +50.1 ps) and +8.2 ps of hold at FF (the flow +8.2 ps). The other
sign-off checks were not run.

5. Second Pass: Scan, Two-Corner Repair, ECO and Sign-off
=========================================================

5.1 Scan and clock tree
-----------------------

The chains were stitched after global placement (run 9, commit 0fb8402):
eight chains of 174 or 175 flops, each ending in a lockup latch. Placement
read +33.3 ps at SS and 48.7% utilization. The tree stage now repairs slew
at both corners and lifts the case on ``scan_en`` while hold is repaired, so
that the 1,394 paths from QN to the next SI are seen. With a hold margin of
20 ps and plain buffers the first attempt stopped::

  [INFO RSZ-0046] Found 1887 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2261 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

The kit's hold cells (``HB1xp67`` to ``HB4xp67``), which the flow's don't-use
list bars, are now freed for hold repair alone, the margin is 15 ps and the
buffer cap is 40% of the cells. The tree stage then found 1,037 endpoints and
inserted 894 hold buffers: +60.1 ps of setup at SS and +14.8 ps of hold at FF
under placement parasitics, with 50.6% utilization.

5.2 Routing and the first full sign-off run
-------------------------------------------

Routing (run 10) gave 0 router violations, and +41.7 ps of setup at SS and
+10.7 ps of hold at FF, extracted. The first full ``signoff run`` on it took
10.5 minutes and failed five checks:

======================= ==============================================================
Check                   Finding
======================= ==============================================================
routing                 8,338 Min_Area markers on M2, 942 corner spacing on M3, and more
drc                     7,473 of V1.M2.EN.2, 758 of M3.S.6, 144 of M2.S.6
electrical              23 to 34 pins up to 361 ps against the 320 ps slew limit
gatesim                 every run from the second random start, at 7 ns
ir                      1.13% on VDD and 1.40% on VSS, against 1.0%
======================= ==============================================================

The command noted the cause of the first two::

  note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

Both levels now write the routed database before extraction. The slew
misses lie on two long select nets that fan out to all four lanes. The global
route's estimate kept them under the limit and the extracted wires did not,
so ``repair_design`` at both corners in the tree and route stages could not
see them. A stage on the routed database (``eco.tcl``) now reads the
extracted parasitics, repairs with 20% margin, and reroutes only the nets
whose pins it changed or moved. The gate-level failure was the bench's: it
judged ``csr_ack`` one ``cfg_clk`` edge before a register port reset can act
from a random start, and it now follows the interface (section 8).

After a route with the patches kept (run 11, identical figures to run 10) the
ECO stage gave the following.

========================== ========== ========= ========= ======= ===========
Step                       Setup SS   Hold FF   Loop SS   Slew    Router
                           (ps)       (ps)      (ps)      pins    violations
========================== ========== ========= ========= ======= ===========
route, extracted           +41.7      +10.7     +58.6     34      0
ECO, extracted             +55.2      +10.8     +65.3     0       0
========================== ========== ========= ========= ======= ===========

It inserted two buffers and rerouted 55 nets. The second full run (commit
718ef81) passed 25 checks, gatesim and drc among them, and failed only ir
with the same figures, and the electrical pending row, under which nothing
failed any more::

  FAIL  ir           0 of 2 items passed, 579 s
          fail drop/VDD: 1.1329 % (at most 1), 7.93 mV at clkbuf_u_bank1_lane0 (16.686, 2.97)
          fail drop/VSS: 1.3984 % (at most 1), 9.79 mV at u_bank0_lane0.u_macro (5.26, 18.12)

5.3 IR drop
-----------

The command's own ir script was run again by hand with other feeds, as a
diagnosis and not as a check. With every M5 strap fed ideally the worst drop
was still 7.0 mV, at the ``BUFx16f`` macro clock buffers, which sat 3.7 um
along 18 nm rails from the nearest M5 pair (``clkbuf_u_bank1_lane0`` at
x = 16.09 um, pair at 12.28 um). The macros read 1.2 mV in that run and 3.6
to 9.8 mV with the real feed, so their drop lies in the M6 straps between the
top's landings. With landings added halfway between the real ones the macros
read at most 5.9 mV, and the buffers still 7.4 to 8.3 mV.

Two changes follow. The top's M7 straps now land every 5.4 um for each net
(276 VDD and 242 VSS feed points on the sparsest slice), and the tree stage
sets each macro clock buffer and the trunk buffer under the nearest core M5
strap that exists (``clkbuf_u_bank1_lane0`` now at x = 11.77 um).

6. Run 15: Remembered Rejects
=============================

Slice run 15 rebuilt the slice from synthesis on the RTL that closes record
case C7 (commit b7f62f6), with the reset and result budgets of commit
9d9100b and the outline held at the freeze's 125.28 x 62.64 um (commit
e1a9b97).

6.1 Area and outline
--------------------

The remembered rejects add a 64-bit mask, a shifter for a new reject claim,
a 64-to-1 lookup for a late registration and a decoder that sets or clears
one bit. Synthesis of the slice, macros included, read 3,406 um2 at the
freeze (9,220 cells), 3,535 um2 with the mask (10,536 cells) and 3,599 um2
with a first form of the shifter that was meant to be smaller (a 65-bit
shift and a thermometer of the leaving bits). The first form is kept. Until
commit e1a9b97 the floorplan sized the outline from each synthesized netlist,
and the larger form gave 129.6 x 64.8 um in one run, which was stopped at
its routing stage. The floorplan now keeps the frozen outline and reports
the sizing rule's figure beside it, which for this netlist is again 125.28 x
62.64 um.

6.2 Record-update loop
----------------------

The loop must keep 50 ps of setup at SS for the ECO. Its figures on the way
are given below, from the flow's summaries (global route estimate up to the
repair, OpenRCX parasitics after routing).

========================================= ========== =========
Form                                      Placement  After ECO
                                          loop (ps)  loop (ps)
========================================= ========== =========
lookup by decoder and 64-input OR         +8.6       n/a
lookup by a shift of the mask             +42.9      n/a
as above, review fixes, repair margin 50  +32.3      +48.5
as above, repair margin 60 (run 15)       +32.9      +72.5
========================================= ========== =========

With the decoder, the late registration's lookup sat on the REPL select and
cost 30 ps. In the third row the route stage's repair brought the loop to
+50.8 ps at global route, and detailed routing took 2.3 ps off it. The route
stage now repairs setup with a 60 ps margin.

6.3 Results
-----------

Run 15's route stage ended with no router marker, and its ECO stage changed
nothing. ``eco_summary.rpt``::

  record_loop_ps       72.5
  wns_ps               47.5
  cells                11940
  slvt_pct             20.5
  cell_um2             1670.9
  utilization          52.6
  setup_ss_ps          47.5
  hold_ff_ps           13.1

A sign-off run with its own output folder (``signoff run
signoff/qar_slice.toml -j 3 --out build/signoff_slice_check``) passed 28
checks, bench 15 of 15, gatesim 24 of 24, mutants, ir and drc among them,
and failed only the record check, on the figures that the change moved::

  fail cell_area_um2: 1621.5, recorded as 1475 (within 29.5)
  fail synth_cells: 10536, recorded as 9212 (within 184)
  fail wire_length_um: 88377, recorded as 78990 (within 1.58e+03)

7. Runs 17 and 18: PEND Repair and Derived Budgets
==================================================

Slice run 17 rebuilt the slice from synthesis on the RTL of commit b48f4af,
which keeps a reject claim in PEND under an ack, fill or cancel of its
version that is no claim (Specification, section 5.3), and with the func
budgets derived on top run 15 (commit 993d4c7). The budgets are given below.

============ ================== ==================
Group        Before (ps)        Derived (ps)
============ ================== ==================
operations   -max 667, -min 0   -max 700, -min -17
results      -max 517, -min -32 -max 514, -min -38
reset        -max 443, -min -23 -max 354, -min 0
============ ================== ==================

7.1 Record-update loop
----------------------

Run 17 left the loop at +48.1 ps after its ECO stage, below the 50 ps that
the frozen slice keeps for the ECO. Its worst loop path ran from
``u_bank1_lane1.u_macro/rdata_out[41]`` (PEND's version) through a
placement buffer driving 86 loads (``place1043``, 129 ps on the next gate
at 99.7 ps slew) to ``u_bank0_lane2.u_macro/wdata_in[37]`` (PEND's mask).
The repair had put the claim flag, which settles last, into ``pend_kept``,
the select that keeps PEND's 72 bits. Commit cd8e930 clears PEND for that
claim at PEND's last select instead, as the claim already selects REPL's
content. A SAT miter of ``qar_slice_update`` in yosys proves the two forms
equal, and the same miter against the module of commit 6181f11 finds a
difference. Run 18 is run 17 on that RTL. The loop at each stage is given
below (placement and global route on estimated parasitics, the rest on the
flow's extraction).

=========================== ============= =============
Stage                       Run 17 (ps)   Run 18 (ps)
=========================== ============= =============
placement                   +32.9         +33.2
clock tree                  +62.1         +60.6
global route, after repair  +60.5         +64.3
detailed route              +48.8         +65.8
ECO stage                   +48.1         +65.9
=========================== ============= =============

7.2 Results
-----------

Run 18's route stage ended with no router marker, and its ECO stage
rerouted 3 nets. ``eco_summary.rpt``::

  record_loop_ps       65.9
  wns_ps               25.5
  cells                12239
  slvt_pct             20.1
  cell_um2             1696.2
  utilization          53.0
  setup_ss_ps          25.5
  hold_ff_ps           13.9

The worst setup path runs from ``op_ev_valid`` to the enable of the event
stage's clock gate (``u_s0_event_gate.u_icg``). It lost 22 ps against run
16, in line with the 33 ps later arrival that the derived operations budget
allows.
