.. ============================================================================
.. runs.rst
.. Table of flow runs at both levels
.. ============================================================================

==================================================
Quote Acknowledgment Reconciler: Runs
==================================================

1. Runs
=======

Every flow run that decided something is listed below, failed ones too.
Timing is at SS with ideal clocks and placement parasitics, except for the
routed slice, whose setup (SS) and hold (FF) come from the flow's own
extraction after its clock tree, and whose DRC count is the router's. The
DRC column of a sign-off row is the sign-off command's DRC deck's. The records are in Quote Acknowledgment Reconciler: Slice
Placement Run Record, Slice Clock Tree and Route Record, and Top Placement
Run Record.

===== ======== ======== ============ =============== ======== ========= ================= ==== ===============
Level Run      Commit   Stage        WNS (ps)        TNS (ps) Hold (ps) Overflow          DRC  Cell area (um2)
===== ======== ======== ============ =============== ======== ========= ================= ==== ===============
slice 1 to 4   128b357  placement    +36.6 to +82.6  0        n/a       0                 n/a  1,178 (run 4)
slice 5        ea05bbc  placement    +12.8           0        n/a       0                 n/a  1,382
slice 6        e10f8d3  placement    +71.4           0        n/a       0                 n/a  1,409
slice 7        bae0931  placement    +66.7           0        n/a       0                 n/a  1,400
slice 8        4f05792  placement    +39.2           0        n/a       0                 n/a  1,378
slice route 1  27d843f  routed       +50.1           0        +8.2      0                 0    n/a
slice 9        0fb8402  placement    +33.3           0        n/a       0                 n/a  1,380
slice 10       0fb8402  routed       +41.7           0        +10.7     0                 0    1,524
slice 11       ea40d21  ECO, routed  +55.2           0        +10.8     0                 0    1,524
slice 12       e85c228  ECO, routed  +49.4           0        +5.8      0                 0    1,524
slice 13       5e19848  ECO, routed  +49.4           0        +5.8      0                 0    1,524
slice 14       bd58914  ECO, routed  +49.4           0        +5.8      0                 0    1,524
slice 15       b7f62f6  placement    +32.9           0        n/a       0                 n/a  1,522
slice 15       b7f62f6  clock tree   +53.3           0        +15.0     n/a               n/a  1,663
slice 15       b7f62f6  ECO, routed  +47.5           0        +13.1     0                 0    1,671
slice 16       2b90b60  ECO, routed  +47.5           0        +13.1     0                 0    1,671
slice 17       993d4c7  ECO, routed  +24.5           0        +12.0     0                 0    1,741
slice 18       cd8e930  ECO, routed  +25.5           0        +13.9     0                 0    1,696
top   2 and 3  bring-up global route n/a             n/a      n/a       0 after 18 passes n/a  n/a
top   4a to 4c bring-up global route -107.6 to -75.3 n/a      n/a       0                 n/a  n/a
top   5        0ae6091  placement    +49.5           0        n/a       0                 n/a  3,898
top   5        0ae6091  global route -16.9           -123.4   n/a       0 after 4 passes  n/a  3,898
top   7        ea40d21  clock tree   -175.9          -1,078.6 -18.7     n/a               n/a  n/a
top   8        718ef81  clock tree   -13.7           -13.7    -3.1      n/a               n/a  n/a
top   8        718ef81  GRT repair   +10.3           0        -21.5     0                 n/a  n/a
top   9        644d51b  placement    +30.9           0        n/a       0                 n/a  3,911
top   9        644d51b  clock tree   +13.6           0        -5.2      n/a               n/a  n/a
top   9        644d51b  GRT repair   +0.9            0        -16.8     0                 n/a  n/a
top   9        644d51b  routed       -15.0           -67.2    -0.3      0                 1    n/a
top   10       6189556  routed       -15.0           -67.2    -0.3      0                 1    n/a
top   11       5e19848  clock tree   +13.6           0        -5.2      n/a               n/a  n/a
top   11       5e19848  GRT repair   +13.7           0        -18.2     0                 n/a  n/a
top   11       5e19848  routed       -25.4           -134.3   +2.7      0                 2    n/a
top   12       5936408  placement    -33.4           -264.7   n/a       0                 n/a  3,912
top   12       5936408  clock tree   -32.4           -524.7   +14.9     n/a               n/a  n/a
top   12       5936408  GRT repair   -8.5 (log)      n/a      -0.3      0                 n/a  n/a
top   12       5936408  router       stopped         n/a      n/a       0                 44   n/a
top   12b      c4fce61  clock tree   -32.4           -524.7   +14.9     n/a               n/a  n/a
top   12b      c4fce61  GRT repair   -8.5 (log)      n/a      -0.3      0                 n/a  n/a
top   12b      c4fce61  routed       -4.4            -7.8     +0.3      0                 1    n/a
top   12b      c4fce61  sign-off     -4.4            -17.4    +4.2      n/a               1    4,480
top   12b      b4eaec3  ECO          +2.8            0        +4.2      n/a               0    4,480
top   13       bd58914  placement    +6.6            0        n/a       0                 n/a  3,937
top   13       bd58914  clock tree   -28.0           -214.4   +14.9     n/a               n/a  n/a
top   13       bd58914  GRT repair   +23.5           n/a      -7.9      0                 n/a  n/a
top   13       bd58914  routed       +13.0           0        +3.9      0                 1    n/a
top   13       bd58914  ECO          +13.0           0        +5.3      n/a               0    n/a
top   13       e5a1560  sign-off     +13.0           0        +4.9      n/a               0    4,522
top   14a      b7f62f6  placement    -138.0          n/a      n/a       0                 n/a  n/a
top   14a      b7f62f6  router       stopped         n/a      n/a       0                 4647  n/a
top   14c      5aef5d5  placement    -10.0           n/a      n/a       0                 n/a  n/a
top   15       2b90b60  placement    +6.6            0        n/a       0                 n/a  4,023
top   15       2b90b60  clock tree   +2.4 (SS)       0        +12.9     n/a               n/a  n/a
top   15       2b90b60  GRT repair   +30.0           n/a      -13.0     0                 n/a  n/a
top   15       2b90b60  routed       -4.8            -14.3    +2.2      0                 8    n/a
top   15       84d91e3  ECO          +12.9           0        -1.7      n/a               0    n/a
top   15b      57d8812  ECO          +12.9           0        +2.2      n/a               0    n/a
top   15b      57d8812  sign-off     +4.6            0        +2.2      n/a               0    4,648
top   16       cffa0ba  placement    +51.5           0        n/a       0                 n/a  4,036
top   16       cffa0ba  clock tree   -21.8           -113.9   +14.6     n/a               n/a  n/a
top   16       cffa0ba  GRT repair   +30.0           n/a      -9.2      0                 n/a  n/a
top   16       cffa0ba  routed       +8.3            0        -8.6      0                 1    n/a
top   16       cffa0ba  ECO          +19.3           0        -6.4      n/a               0    n/a
top   16b      884b045  patch        n/a             n/a      +1.2      n/a               0    n/a
top   16b      884b045  ECO          +17.7           0        +2.3      n/a               0    n/a
top   16b      884b045  sign-off     +16.0           0        +2.3      n/a               0    4,651
===== ======== ======== ============ =============== ======== ========= ================= ==== ===============

Slice cell area is the placed standard-cell area from the placement summary,
except for runs 1 to 4, where it is the synthesized area of run 4. Top run 5
used the RTL of commit bae0931, with the scripts committed in 0ae6091, and
the slice's provisional views from slice run 7. Those views carry the
slice's pre-tree clock latency, so that run did not time the paths from the
slices into the merge registers. Slice run 13 and top run 11 started from an
empty build folder; the slice repeated run 12 exactly.

Top run 12's GRT repair figures are the repair's own last lines, read with
``scan_en`` free; the stage writes its summary only after the router, which
the kernel stopped for want of memory in its ninth pass with 44 markers
(runs/qar_top_route.rst, section 7.8). Run 12b rebuilt the top from its
grid with capped V7 and V8 arrays and repeated run 12's figures to the
router.

Top run 14c's router result was lost with its machine. Top run 15's clock
tree row gives setup with SS alone; its ECO row's hold is the shift mode's at
FF (func +2.2 ps), and its DRC column counts the markers that the ECO stage
left, the two it cleared included (runs/qar_top_route.rst, section 14). Run
15b is run 15's route taken again through the ECO stage with the port
buffer step and the hold sessions' new reading order (section 15 there); its
sign-off DRC column is the kit deck's.

The slice ECO of the replace rule is not in this table: its trials 1 to 13
are in runs/qar_slice_eco.rst. Trial 13 (commit cfde80d) is the signed-off
ECO slice, and the top with it was signed off as qar_top-eco at commit
35f1a65, on the frozen top's route of run 15b.

Slice run 17 (``make slice-final``) had the PEND repair's first form and
left the record-update loop below the ECO's reserve. Slice run 18 and top
run 16 were built by ``make signoff THREADS=12`` in the working build
folder on the flow inputs of commit cffa0ba, with slice ECO trial 14
beside top run 16's router (runs/qar_slice_route.rst, section 7;
runs/qar_top_route.rst, section 16). Top run 16's ECO row gives hold in
the func mode at FF; the shift mode read -15.9 ps there. Top run 16b is
run 16's routed database taken through the patch stage and the ECO and
final stages again (``make top-final THREADS=8``, commit 884b045; section
17 there). Its patch row gives hold at FF in the shift mode on the
patch's extraction (func +2.3 ps) and the markers that the router's
checker found new after the last round; its ECO row gives hold in func
(shift +1.1 ps).

Release 1.1 (commit 6f389dd) rebuilt every layout in a fresh clone from
an empty build folder with one ``make signoff THREADS=12 RELEASE=1``, and
each repeated slice run 18, slice ECO trial 14 and top run 16b
(runs/release_1.1.rst). Release 1.0 rebuilt every layout in a fresh clone
from an empty build folder; its runs are in runs/release_1.0.rst. Each layout repeated the
signed-off one of the working build folder. Run C, at commit 66ff1f6, is
the release run: one ``make signoff`` from the empty folder that passed
every step.
