.. ============================================================================
.. floorplan_top.rst
.. Floorplan, pins and power grid of qar_top
.. ============================================================================

=====================================================
Quote Acknowledgment Reconciler: Top-Level Floorplan
=====================================================

1. Floorplan
============

The top level places the eight hardened slices in two rows of four about a
horizontal spine, which holds the top's own logic. The lower row (slices 0 to
3, west to east) is placed R0 with its pins facing up to the spine, and the
upper row (slices 4 to 7) is placed MX with its pins facing down. The event
and position ports enter at the west end of the spine, the registration ports
at the north edge above the centre channel and the exception and register
ports at the east end. Figures are from run 5, on the slice's provisional
abstract (Quote Acknowledgment Reconciler: Top Placement Run Record,
section 3).

2. Die Size
===========

The die follows from the slice's outline, the channel and the spine, as
derived below. Every size is a whole number of sites (0.054 um) across and of
rows (0.270 um) up.

=============================== =============================== ============
Quantity                        Rule                            Value (um)
=============================== =============================== ============
Slice outline, W x H            slice abstract                  125.28 x 62.64
Channel, c                      at most 12 um                   10.80
Spine height, S                 section 4                       45.36
Die width                       4 W + 5 c                       555.12
Die height                      2 H + S + 2 c                   192.24
Core                            die less one row top and bottom 555.12 x 191.70
=============================== =============================== ============

3. Slice Rows and Channels
==========================

Slice i sits in column i mod 4, and column c starts at x = 10.80 + 136.08 c
(10.80, 146.88, 282.96 and 419.04 um). The rows are given in the table below.
Each slice is found by its master, and its index is read from its instance
name. Rows are cut 1.08 um around every slice, and the remaining rows get
taps at the platform's 25 um spacing.

===================== =========== ====== ======== ==================
Row                   Slices      Orient y (um)   Pins face
===================== =========== ====== ======== ==================
Lower                 0 to 3      R0     10.80    up, to the spine
Upper                 4 to 7      MX     118.80   down, to the spine
===================== =========== ====== ======== ==================

Every channel, between two slices and between a slice and the die's edge, is
10.80 um wide. The centre channel runs from x = 272.16 to 282.96 um.

4. Spine
========

The spine runs the full width of the die from y = 73.44 to 118.80 um. Its
height is set by horizontal routing rather than by its cells, because the
slices take M1 to M6 and M8 carries power, so every horizontal top signal
runs in the spine or in the edge channels. At run 5, 1,074 nets cross the
widest vertical cut (x = 325 um), and the cells fill 15.6 % of the spine.

The height was settled at the first global route, on one netlist at three
heights (runs 4a to 4c). The band east of the die's centre was the hottest, as
shown below, and 45.36 um was adopted.

====================================== ========= ========= =========
Spine height (um)                      30.24     39.96     45.36
====================================== ========= ========= =========
Mean use, x = 300 to 350 um            87.8 %    78.2 %    71.4 %
Gcells above 80 %, same band           86.7 %    44.7 %    20.4 %
Extra global-route passes              6         4         4
====================================== ========= ========= =========

5. Pins
=======

Each port belongs to exactly one edge group, as listed below, and the
floorplan stops when a port matches none or several. North and south pins
are centred on the centre channel. The north group is widened just enough to
give each of its pins two M5 tracks with a fifth to spare.

====== ================================== ===== ======================= ========
Edge   Ports                              Count Span (um)               Layers
====== ================================== ===== ======================= ========
West   ev_*, pos_*, clk, rst_n            276   y = 73.44 to 118.80     M4, M6
North  leg_*                              114   x = 270.99 to 284.13    M5
East   exc_*, csr_*, cfg_clk, cfg_rst_n   151   y = 73.44 to 118.80     M4, M6
South  scan_*                             25    x = 272.16 to 282.96    M5
====== ================================== ===== ======================= ========

6. Power Grid
=============

The grid's layers are given below. Offsets count from the core's edge to the
centre of the first strap, which is VSS. Top signals route up to M7.

====== ==================== =========== ============ ============
Layer  Use                  Width (um)  Pitch, each  Offset (um)
                                        net (um)
====== ==================== =========== ============ ============
M1, M2 rails in every row   0.018       0.54         0
M7     straps, on slices    0.544       5.4          2.7
M8     straps               1.6         21.6         9.45
M9     straps, supply pins  1.6         21.6         5.4
====== ==================== =========== ============ ============

The M7 straps are vertical, so a slice placed MX meets the same straps as one
placed R0, and they cross each of the slice's M6 straps (every 5 um for each
net). Each slice receives 242 to 276 M6 to M7 via arrays on each net. The M8
offset centres a VSS strap on the die's horizontal centre line, which is the
spine's, so the whole grid maps onto itself, net for net, under MX. The rails
reach M7 through via stacks at every crossing.

The top is fed from a grid of bumps on M9. Each net's M9 straps are 21.6 um
apart, and a net has a bump on every second of its straps and every 43.2 um
along it, so the bump pitch is 43.2 um in both directions for each net. The
VSS bumps are offset from the VDD bumps by 21.6 um along the straps and by
10.8 um across them, because an offset of 21.6 um across would fall on a VDD
strap. VSS rows run through the die's centre line, which gives 65 VSS and 52
VDD bumps. The sign-off IR run is fed at exactly these points, which
``make feed-points`` generates from the grid.

The M7 straps land on every M6 strap of a slice every 5.4 um for each net.
The pitch was 10.8 um until the slice's IR run read 9.8 mV (1.4%) at its west
macro, whose current the M6 straps carried between landings. The columns'
origins are not multiples of 5.4 um, so a slice receives 242 to 276 landings
on each net. The slice's own IR run is fed at the landings of
``g_slice[2].u_slice``, the sparsest placement on both nets.

Two cut pitches are set explicitly, because pdngen's default arrays break the
deck's cut spacing. V6 (M6 to M7, 32 nm cuts) has a pitch of 0.078 um and V8
(M8 to M9, 40 nm cuts) one of 0.114 um. M8 and M9 have no resistance in the
platform's RC values, so the grid check gives them the extraction rules'
8.4e-3 and 8.9e-3 kOhm/um.

7. Regions
==========

Global placement holds each spine unit in a fence of the spine's full height.
A box's width is its members' cell area divided by 0.45 and by the spine's
height. It is anchored at the die's west or east edge or centred on a column
or on the die. A later box is cut back 1.08 um short of an earlier one, and the
floorplan stops when that would pack a box beyond 0.70. Members are found by
name pattern, and a pattern that matches nothing stops the floorplan. The
boxes of run 5 are listed below.

======== ========================================== ========= ===================
Region   Members                                    Cells     x (um)
======== ========================================== ========= ===================
west     ev_in and pos_out registers                276       0.00 to 4.97
merge0   u_merge_0                                  644       70.52 to 76.41
merge1   u_merge_1                                  644       206.60 to 212.49
merge2   u_merge_2                                  644       342.68 to 348.57
merge3   u_merge_3                                  483       479.30 to 484.06
middle   ev_mid registers, u_seq_check,             14,072    225.83 to 329.29
         u_leg_queue, u_dispatch
east     u_exc_queue, u_csr                         5,317     512.24 to 555.12
======== ========================================== ========= ===================

The position registers keep the port's own name (``pos_data``, ``pos_valid``)
after synthesis and are matched by it. ``u_exc_select``, the slices' reset
registers, the reset synchronizers and the top's glue logic are left free.
The fences are removed after global placement, so that repair buffers and
legalization are not bound by them. Synthesis keeps the modules
(``SYNTH_HIERARCHICAL`` with ``synth -hieropt``), so that combinational cells
carry their unit's name as well as registers.

8. Scan Flip-Flops
==================

``scan_replace`` crashes on ASAP7, so every ``DFFHQNxN`` is rebuilt by odb as
the ``SDFHxN`` of the same drive and Vt, under its own name, as in the slice.
SE is tied to ``scan_en`` and SI to the flop's own QN until the chains are
stitched. The six flops with an asynchronous reset, in the reset
synchronizers, have no scan twin and are left as they are.

9. Scan Chains
==============

The chains are stitched after global placement, before repair, so that
repair and the clock tree see them. Each level splits its scan flops into
bands of equal count from south to north and threads each band from west to
east through SI and QN. ``SDFHxN`` has only QN, so every stage inverts. A
synchronizer's first stage is never the last flop of a chain. The chains are
listed below.

=========== ============================================ =====================
Chain       Contents                                     End
=========== ============================================ =====================
0 to 7      chain k of slices 0 to 7 in turn             ``scan_end_k``, a
                                                         rising-edge flop at
                                                         the scan pins
8 to 10     the top's ``clk`` flops, a third each        ``scan_out``
11          the top's ``cfg_clk`` flops                  ``scan_out``
=========== ============================================ =====================

In the slice, each of the eight chains holds 174 or 175 flops and ends in a
lockup latch (``scan_lockup_k``, ``DLLx1``, transparent while the clock is
low) on its last flop's clock. ``scan_end_k`` retimes the latch's output to
the rising edge before ``scan_out``. Each level writes its chains to
``reports/scan_chains.rpt``.
