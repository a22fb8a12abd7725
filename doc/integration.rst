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
the slices' views of the same variant. At this commit ``make handoff`` has
not been run, since no ECO slice and no signed-off top exist yet.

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

6. Slice Pins and Budgets
=========================

The slice's port budgets by interface group, func mode, from the slice's
sign-off configuration (its common part):

================ ============================== =================================
Group            Budget                         Derivation
================ ============================== =================================
``op_*``         inputs 0 to 667 ps             kept from the first cut; to be
                                                measured again on top run 15
``res_*``        outputs -32 to 517 ps          top run 13 at all eight
                                                placements (make slice-budgets)
``rst_n``        input -23 to 443 ps            top run 13, as for ``res_*``
``scan_*``       0 to 333 ps in func; shift     the lockup latch at each chain
                 0 to 6.0 ns in, 4.0 ns out     end opens at the falling edge
================ ============================== =================================

``make slice-budgets`` writes the pin table (every pin by edge, offset and
layer, grouped by interface) and the flat slack of each group at each of the
eight placements into ``build/slice_budgets``. Its run on top run 15 is the
source of these figures once committed under runs/; at this commit it has
not been committed, so the table is not reproduced here.

7. Estimates
============

Every figure through ``fakeregfile_128x64`` rests on its typical view, read
at every corner, and is an estimate: the slice's record-update loop, the
read and write paths, the macro's power and the IR drop that it causes.
