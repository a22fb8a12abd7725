.. ============================================================================
.. floorplan_slice.rst
.. Slice outline, macro row, pins and power grid
.. ============================================================================

==================================================
Quote Acknowledgment Reconciler: Slice Floorplan
==================================================

1. Design
=========

The slice ``qar_slice`` is a hard block of 125.28 x 62.64 um with eight
``fakeregfile_128x64`` macros in one row along its south edge and every signal
pin on its north edge. The record update logic is placed in the band between
the macro row and the pins, so that the one-cycle loop from the macros' read
data to their write data stays short. The block routes on M1 to M6, and its M6
power straps are the pins through which the top feeds it.

2. Outline
==========

The core holds the macros and 1.25 times the synthesized standard-cell area at
53% utilization. The factor covers the scan flops, the clock tree, repair
buffers and the room kept for the ECO. The outline is 2:1. Its height is a
multiple of 2.16 um, which is eight rows and 45 M4 tracks, so that the mirrored
copies in the top's upper row keep rows and tracks on grid. The core is set in
by 1.08 um (four rows) on every side, which keeps the edge rails and their vias
inside the outline and keeps the pins clear of the rows.

The core area needed is (2,247.2 + 1.25 x 1,177.7) / 0.53 = 7,017.4 um2, with
the areas that the floorplan stage measured on the netlist of placement run 4
(section 7). The outline height is the smallest multiple of 2.16 um whose core
is at least that large. The derivation is summarized below.

=================================== ==================================
Item                                Value
=================================== ==================================
macro area, 8 x 8.36 x 33.6 um      2,247.2 um2
synthesized standard-cell area      1,177.7 um2
core area needed                    7,017.4 um2
outline                             125.28 x 62.64 um
core                                123.12 x 60.48 um (7,446.3 um2)
=================================== ==================================

A height of 60.48 um would leave a core of 6,928 um2, short of the need.

3. Macro Row
============

Each record lane k is a pair of macros: ``u_bank0_lanek`` is placed R180 and
``u_bank1_lanek`` MX. All macro pins lie on one long edge on M4, with the read
data at the low end (0 to 9.1 um) in R0. In the pair, both pin edges face a
shared channel of 10 um, and the read data comes to the north end, next to the
update logic. The channel holds the lane's bank select and write-data drivers.
The four pairs abut back to back, lane 0 to the west, flush with the south and
west core edges, which leaves 16.2 um of rows east of the row. Rows shorter
than 14 um beside a macro get no tap, so no such segment is made outside the
channels, whose rows end in tap cells. The macros are found by their master and
instance name and are fixed before placement.

The macro positions are listed below (lower left corner in um, run 4).

===================== ====== ======= ======= =====================
Macro                 Orient x       y       Channel to the east
===================== ====== ======= ======= =====================
u_bank0_lane0         R180   1.080   1.080   9.44 to 19.44
u_bank1_lane0         MX     19.440  1.080
u_bank0_lane1         R180   27.800  1.080   36.16 to 46.16
u_bank1_lane1         MX     46.160  1.080
u_bank0_lane2         R180   54.520  1.080   62.88 to 72.88
u_bank1_lane2         MX     72.880  1.080
u_bank0_lane3         R180   81.240  1.080   89.60 to 99.60
u_bank1_lane3         MX     99.600  1.080
===================== ====== ======= ======= =====================

Rows are cut 2 um from every macro edge. In run 4 the cells in the pair
channels take 19% to 42% of the channels' row area, so no blockage is set in
them.

4. Pins
=======

Every signal pin is on M5 at the north edge, which is a vertical layer that
leaves the edge straight and stays below the top's M7. The pins are 0.024 x
0.192 um on M5 tracks, 0.24 um apart, and no pin stands on a track that an M5
strap runs along. ``clk`` is on the track nearest the middle (62.652 um). The
order is fixed by the floorplan stage, so it is the same in all eight
placements, and MX keeps it in the upper row.

The order from west to east is given below, with the pin centres.

===== ============================================= ===== ==============
Group Pins                                          Count x (um)
===== ============================================= ===== ==============
1     ``scan_in[0]`` to ``scan_in[7]``              8     18.20 to 19.88
2     ``res_valid``, ``res_data[0]`` to ``[159]``   161   20.12 to 62.17
3     ``rst_n``, ``clk``, ``scan_en``               3     62.41 to 62.89
4     ``op_ev_valid``, ``op_ev_data[0]`` to         115   63.13 to 92.80
      ``[113]``
5     ``op_leg_valid``, ``op_leg_data[0]`` to       81    93.04 to 114.06
      ``[79]``
6     ``scan_out[0]`` to ``scan_out[7]``            8     114.30 to 116.41
===== ============================================= ===== ==============

The results leave from the west half because each column merges its two
slices' results in a register beside the column and the merge chain runs west
to ``pos_out``. The upper and lower slice of a column then have their result
pins at the same x, across the spine from each other. The operations enter
from the east half, so that the data runs through the slice from east to west
in pipeline order. The scan chains run from slice i to slice i + 1, which is
the next column to the east except where a chain passes from the lower row to
the upper, so ``scan_in`` is at the west end and ``scan_out`` at the east end.

5. Power Grid
=============

The grid runs from the M1 and M2 rails to M6 straps, and the M6 straps are the
block's supply pins. The layers are listed below (widths, pitches and offsets
in um, offsets from the core edge to the first strap's centre).

========= ========== ======= ======= ======== ===================================
Layer     Use        Width   Pitch   Offset   Note
========= ========== ======= ======= ======== ===================================
M1, M2    rails      0.018   0.54    0        on the cell rows
M5        core       0.120   5.4     0.3      VSS and VDD 0.072 apart
M5        macro      0.120   2.4     0.6      four pairs over each macro, onto
                                              its M4 supply bars
M6        core       0.288   5.0     centred  VSS and VDD alternate every 2.5
========= ========== ======= ======= ======== ===================================

The M6 straps are symmetric about the horizontal centre line (31.32 um). VSS is
on the line and the nets alternate every 2.5 um outwards, 11 VSS and 12 VDD
straps in all, so each net has a pitch of 5 um. The top's vertical M7 straps
cross every one of them, 5.4 um apart for each net. Mirrored in the top's upper row, the slice shows the same straps at
the same heights. The power stage checks this symmetry and stops if a strap has
no mirror.

The slice's static IR drop is judged with the block fed only at the top's M7
landings, so the drop along a strap between landings counts. The feed points
are those of ``g_slice[2].u_slice``, the sparsest placement on both nets (276
VDD and 242 VSS landings, at most 5.4 um apart along a strap). They are
generated from the top's grid by ``make feed-points`` into the sign-off
configuration's power fragment.

6. Taps
=======

Tap cells (``TAPCELL_ASAP7_75t_R``) form a checkerboard, 50 um apart in a row
and offset by 25 um in alternate rows, and every row segment ends in one. No
cell is then more than 25 um from a tap in its own row. The placement stage
checks the 30 um limit and stops if a cell is beyond it.

7. Placement Results
====================

The slice was placed with the RTL and constraints of the project at the time
of run 4 of the placement run record (Quote Acknowledgment Reconciler: Slice
Placement Run Record, section 2). The clocks are ideal at this stage. The
figures at SS are given below.

========================================== ==================
Figure                                     Run 4
========================================== ==================
WNS                                        +39.7 ps
TNS                                        0 ps
record update loop, worst slack            +39.7 ps
standard cells, without taps               9,260
SLVT share                                 18.3%
cell and macro area over core area         48.4%
global route overflow (M2 to M6)           0
========================================== ==================

The record update loop is the worst path. It runs from the read data of lane 0
in the west to the write data of lane 3 in the east, through 15 gates and two
buffers, and all figures through the macro are estimates, because the macro
has only a typical view.
