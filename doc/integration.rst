.. ============================================================================
.. integration.rst
.. Hand-off views of both levels and their use in chip integration
.. ============================================================================

=========================================
Quote Acknowledgment Reconciler: Hand-off
=========================================

1. Design
=========

The slice ``qar_slice`` and the top ``qar_top`` are handed to chip
integration as hard blocks. ``make handoff`` builds their views into
``build/handoff/frozen`` (the frozen design) and ``build/handoff/eco`` (the
design after the replace rule ECO), one folder a level in each, and writes
a manifest of SHA-256 sums with the commit it was built from. The slice's
views come from its routed database after its electrical stage (for the
ECO, after the ECO's last session), the top's from its final database with
the slices' views of the same variant. The top's SPEF is the extraction
of its patch stage, made after the stage's new cells were routed; the ECO
stage's port buffer swaps after it change no net's pins.

The views of release 1.1 (commit 6f389dd) were built by its release run
from an empty build folder, on the slice, the ECO slice and the top that
the run built; their manifests are runs/handoff_frozen_manifest.txt and
runs/handoff_eco_manifest.txt. The ECO changes the slice alone: its
outline, pins, pin order and macro placement are those of the frozen
slice, and the top's netlist, placement, wires and SPEF stay as they are,
so the top's views of the ECO variant differ from the frozen ones only
through the slice's timing views. The ECO slice's record-update loop keeps
+20.5 ps of setup at SS, where the frozen slice keeps +65.9 ps.

2. Views
========

Each level's folder holds the files below (``NAME`` is ``qar_slice`` or
``qar_top``).

====================== =========================================================
File                   Content
====================== =========================================================
``NAME.lef``           abstract: outline, pins, supply pins, every used layer as
                       an obstruction (the slice up to M6)
``NAME_ss.lib``        timing view at SS (0.63 V, 100 C), with pin limits on
                       the slice's pins
``NAME_tt.lib``        timing view at TT
``NAME_ff.lib``        timing view at FF
``NAME.gds``           layout, with the macros as empty cells
``NAME.v``             final netlist with scan chains and lockup latches
``NAME.spef``          extracted parasitics
``NAME_func.sdc``      the functional constraints
``NAME_shift.sdc``     the scan shift constraints
====================== =========================================================

Each timing view is written in an OpenROAD session of its own, with one
corner loaded, from an SDC without a driving cell on ``clk``, so that neither
another corner's clock-to-output nor the clock port's driver enters its arcs.
Every figure through a macro rests on the macro's typical view and is an
estimate.

3. Clock
========

The slice view's ``clk`` pin carries the slice's own insertion as clock tree
paths, 146.5 to 193.0 ps at SS. The top hangs each slice on a branch of its
tree whose arrival puts the slice's internal registers near the mean arrival
of the top's registers, and does not rely on the tree builder's macro
balance. In the top's sign-off in the release run of release 1.1 the mean
arrival of ``clk`` at the top's registers, midway between early and late,
from which the port budgets count, is 447.0 ps at SS, 345.7 ps at TT and
290.5 ps at FF, and no register on a port path is more than 48.7 ps from
it (the limit is 55.6 ps); for ``cfg_clk`` it is 127.8 ps at SS and
71.8 ps at FF. Flat, at func SS, the top's 5,099 registers see 98.1 to
550.4 ps (mean 480.1 ps, late arrival) and the slices' 11,224 registers
473.2 to 570.6 ps (runs/flat_timing_run16b.txt). The clock tree's slew at
TT is at most 35.6 ps at register clock pins; clock-gate clock pins reach
117 ps.

4. Power
========

The slice's supply pins are its M6 straps, 11 VSS and 12 VDD, symmetric about
the horizontal centre line so that a copy placed MX meets the same top straps.
The top must land on them from M7 at most 5.4 um apart along each strap, the
spacing at which the slice's static IR drop was judged (0.51% at 54.0 mW).
The feed points are in the sign-off configuration's power fragment, generated
by ``make feed-points``.

The top's static IR drop, with ideal supplies at its 1,368 VDD and 1,755 VSS
feed points and each slice drawing the 54.42 mW of its own run, is 0.57%
(3.98 mV) on VDD and 0.72% (5.06 mV) on VSS, against 2% for the two levels
together (top sign-off in the release run of release 1.1). The top's
share is therefore 0.6 to 0.7% and each slice's 0.43% on VDD and 0.49% on
VSS (slice sign-off, same run). The two were not analysed together; if
their worst points fell on one cell, the sum would be 1.2%. The top's power
at TT on the workload bench is 444.9 mW.

5. Scan
=======

The slice has eight chains, ``scan_in[k]`` to ``scan_out[k]``, of 174 or 175
mux flops each, and each ends in a lockup latch that is transparent while
``clk`` is low. Each stage inverts, since the scan flop has only QN. The
chain lengths are in the flow's ``reports/scan_chains.rpt``. The scan ports
carry nothing while ``scan_en`` is low, and ``scan_en`` is also the clock
gates' test enable.

The top has twelve chains. Chains 0 to 7 pass through the slices' chains
from slice to slice, chains 8 to 10 hold the top's own ``clk`` flops, and
chain 11 holds the ``cfg_clk`` flops alone. ``make check-scan-top`` shifts
every chain of the final netlist. The port buffer of ``scan_out[8]`` is a
hold buffer (HB2xp67), since chain 8 ends on an early-clocked position flop
(runs/qar_top_route.rst, section 15). From top run 16b on, the port
buffers of 15 ``ev_data`` inputs are hold buffers too, and bits 5, 83 and
84 carry one more hold buffer (HB4xp67) beside their register, since the
event input registers sit on a late clock leaf (runs/qar_top_route.rst,
section 17).

Top ports and budgets
---------------------

Every budget counts from the mean clock arrival at the top's registers, in
func mode (constraints/qar_top_func.sdc):

========================================== ========= ============ ===========
Ports                                      Clock     Input max    Output max
========================================== ========= ============ ===========
``ev_valid``, ``ev_data``                  clk       722 ps
``pos_valid``, ``pos_data``                clk                    722 ps from
                                                                  the clock pin
``leg_valid``, ``leg_data``; ``leg_ready`` clk       555 ps       555 ps
``exc_ready``; ``exc_valid``, ``exc_data`` clk       444 ps       444 ps
``csr_*``                                  cfg_clk   4,000 ps     4,000 ps
``scan_in``, ``scan_out``                  clk and   333 ps       333 ps
                                           cfg_clk
========================================== ========= ============ ===========

Every minimum delay is 0. With eight slices the registration's tag
(``leg_data[111:83]``) is not read (Interface, section 4).

6. Slice Pins and Budgets
=========================

The slice's port budgets by interface group, func mode, are derived by
``make slice-budgets`` on the routed top at all eight placements, so that
the top and the slice keep equal margins in the worst placement. The slice
carries the figures derived on top run 15. Derived again on top run 16,
which was built with them, they move as given below, with the margins that
run 16 leaves (runs/slice_budgets_run16.txt).

================ ======================= =========== ==========================
Group            Budget in the slice     Derived on  Margin left on run 16
                 (from run 15)           run 16      (top, slice)
================ ======================= =========== ==========================
``op_*``         inputs -17 to 700 ps    0 to 677 ps setup 64 ps, 64 ps;
                                                     hold 2 ps, 43 ps
``res_*``        outputs -38 to 514 ps   -47 to      setup 369 ps, 369 ps;
                                         510 ps      hold 3 ps, 3 ps
``rst_n``        input 0 to 354 ps       -25 to      setup 225 ps, 224 ps;
                                         485 ps      hold 19 ps, 19 ps
``scan_*``       0 to 333 ps in func;    kept        the lockup latch at each
                 shift 0 to 6.0 ns in,               chain end opens at the
                 4.0 ns out                          falling edge
================ ======================= =========== ==========================

Every group keeps positive flat slack across the boundary at all eight
placements in run 16. The pin table (every slice pin by edge, offset and
layer, grouped by interface) and each group's flat slack at each placement
are runs/slice_pins_run16.txt.

7. Estimates
============

Every figure through ``fakeregfile_128x64`` rests on its typical view, read
at every corner, and is an estimate: the slice's record-update loop, the
read and write paths, the macro's power and the IR drop that it causes.
