.. ============================================================================
.. integration.rst
.. Slice hand-off views and their use at the top
.. ============================================================================

==================================================
Quote Acknowledgment Reconciler: Slice Hand-off
==================================================

1. Design
=========

The slice ``qar_slice`` is handed to the top, and to chip integration, as a
hard block with the views below. ``make slice-handoff`` builds them from a
clean checkout into ``build/qar_slice/handoff/`` and writes their SHA-256
sums to ``READY`` there. Every view comes from the routed slice after its
electrical ECO stage (``eco.odb``), and the layout, netlist and parasitics
are those that the sign-off command passed.

2. Views
========

The views are listed below.

====================== =========================================================
File                   Content
====================== =========================================================
``qar_slice.lef``      abstract: outline, pins, M6 supply straps as pins, every
                       used layer up to M6 as an obstruction
``qar_slice_ss.lib``   timing view at SS (0.63 V, 100 C)
``qar_slice_tt.lib``   timing view at TT
``qar_slice_ff.lib``   timing view at FF
``qar_slice.gds``      layout, with the macros as empty cells
``qar_slice.v``        final netlist with scan chains and lockup latches
``qar_slice.spef``     parasitics extracted after the ECO
``qar_slice.sdc``      the constraints that the views were written from
====================== =========================================================

Each timing view is written in an OpenROAD session of its own, with one
corner loaded, from an SDC without a driving cell on ``clk``, so that neither
another corner's clock-to-output nor the clock port's driver enters its arcs.
Every figure through a macro rests on the macro's typical view and is an
estimate.

3. Clock
========

The view's ``clk`` pin carries the slice's own insertion as clock tree paths,
146.5 to 193.0 ps at SS. The top hangs each slice on a branch of its tree
whose arrival puts the slice's internal registers near the mean arrival of
the top's registers, and does not rely on the tree builder's macro balance.

4. Power
========

The slice's supply pins are its M6 straps, 11 VSS and 12 VDD, symmetric about
the horizontal centre line so that a copy placed MX meets the same top straps.
The top must land on them from M7 at most 5.4 um apart along each strap, the
spacing at which the slice's static IR drop was judged (0.51% at 54.0 mW).
The feed points are in the sign-off configuration's power fragment, generated
by ``make feed-points``.

5. Scan
=======

The slice has eight chains, ``scan_in[k]`` to ``scan_out[k]``, of 174 or 175
mux flops each, and each ends in a lockup latch that is transparent while
``clk`` is low. Each stage inverts, since the scan flop has only QN. The
chain lengths are in the flow's ``reports/scan_chains.rpt``. The scan ports
carry nothing while ``scan_en`` is low, and ``scan_en`` is also the clock
gates' test enable.
