==================================================
Quote Acknowledgment Reconciler: Specification
==================================================

1. Design
=========

The reconciler matches the exchange's replies for one trading session against
the quote legs that the quoting engine has sent. The engine registers each leg
(series, version, bid and ask price and size) as it is sent. The session
decoder delivers ack, reject, fill and cancel events against those legs, each
with a session sequence number. The reconciler keeps one record per series,
resolves every event against it and emits one position update per event. It
logs sequence gaps and undeliverable traffic as exception records, and it is
configured and observed through a register port.

The design is built in ASAP7 for 900 MHz at the slow corner (SS, 0.63 V,
100 C). It consists of ``SLICES`` identical slices (8 planned, 6 to 8
accepted), hardened once as the partition ``qar_slice`` and placed as
``g_slice[0].u_slice`` to ``g_slice[7].u_slice`` (slice 0 to slice 7), and the
top level ``qar_top``, which holds the spine logic. Ports, field layouts and registers are given in the interface
document (Quote Acknowledgment Reconciler: Interface).

2. Series and Slices
====================

A series index has 11 bits. Bits [10:8] select the owning slice, bits [7:0]
the record within it. Bit 0 selects the bank (0 even, 1 odd) and bits [7:1]
the word within the bank. A series whose slice index is ``SLICES`` or more is
absent. Each slice holds 256 records of 256 bits in two banks of four
``fakeregfile_128x64`` macros, one 64-bit lane of the record per macro.

3. Record
=========

3.1 Layout
----------

The record layout is given below. A slot holds one quote version.

=========== ======================================================
Bits        Field
=========== ======================================================
[31:0]      last applied sequence number
[103:32]    LIVE slot
[175:104]   PEND slot
[247:176]   REPL slot
[255:248]   state bits
=========== ======================================================

Each slot is laid out as below.

=========== ======================================================
Slot bits   Field
=========== ======================================================
[7:0]       version
[23:8]      bid price
[39:24]     bid size
[55:40]     ask price
[71:56]     ask size
=========== ======================================================

The state bits are listed below.

===== ============ ============================================================
Bit   Name         Meaning when set
===== ============ ============================================================
248   live_valid   LIVE holds a version
249   pend_valid   PEND holds a version
250   repl_valid   REPL holds a version
251   repl_by      the version that displaced REPL is in PEND (clear: in LIVE)
252   live_claim   LIVE was claimed by an event before its registration arrived
253   repl_claim   REPL holds such a claimed version
254   pend_reject  PEND holds a reject that arrived before its registration
255   seq_valid    the last applied sequence number is set
===== ============ ============================================================

A claimed slot has no prices yet, and its two size fields hold the quantity
filled or cancelled on each side so far (the deficit). A reject claim is held
only in PEND. Its slot bits [71:8] then hold the remembered rejects, a mask in
which bit i (slot bit 8 + i) marks version (p - 1 - i) mod 256, where p is
the reject claim's version (section 5.8). Prices and sizes of an empty slot are 0.

3.2 Slots
---------

LIVE holds the newest acknowledged version with its remaining sizes. PEND
holds the newest registered version that is not yet acknowledged, and is
always newer than LIVE. REPL holds the version most recently displaced from
LIVE or PEND, kept for fills that were already under way. No two valid slots
hold the same version.

3.3 Empty Records
-----------------

A 256-bit valid array in flip-flops marks the records that have been written
since reset. A record whose bit is clear reads as all zeros, so no slot is
valid and ``seq_valid`` is clear. Every operation writes its record back and
sets its bit, so no initialization sweep of the memories is needed. The one
exception is a duplicate (section 5.2), whose record is already stored and
is not written again.

4. Versions and Sequence Numbers
================================

Versions are compared in 8-bit serial arithmetic: version a is newer than b
when (a - b) mod 256 lies in 1 to 127. Sequence numbers are compared in 32-bit
serial arithmetic: a is above b when (a - b) mod 2^32 lies in 1 to 2^31 - 1,
and at or below b otherwise. A version is "newer than every slot" when it is
newer than the version of each valid slot, which holds trivially in an empty
record.

5. Record Resolution
====================

5.1 Operations
--------------

A slice takes one operation per cycle, either an event or a registration. Each
operation reads its record, applies the rules below, writes the record back and,
for an event, emits one result. Back-to-back operations on one series see each
other's writes. In the tables, v is the operation's version and "match" means
a valid slot with version v.

5.2 Duplicates
--------------

An event of class repeat (section 6) is dropped as a duplicate when
``seq_valid`` is set and its number is at or below the last applied number.
Its result is DUPLICATE, ``filled`` is 0 and the record is left unchanged.
Every other event is applied by the rules below, and then the last applied
number becomes the event's number if ``seq_valid`` was clear or the number is
above it, and ``seq_valid`` is set. An applied event never lowers
the last applied number.

5.3 Claims
----------

An ack, fill or cancel whose version matches no slot and is newer than every
slot is a claim. A reject claim in PEND matches no ack, fill or cancel and
does not count here, because the claimed version can be older than the
rejected one. In every other test, those of a reject and a registration
included, a reject claim in PEND counts as a valid slot. The exchange has
acknowledged a version whose registration has not reached the slice (it can
wait in the registration queue behind events for its slice). A claim makes
the version LIVE with its prices at 0, and ``live_claim`` set. Before that,
if PEND holds a registered version, it moves to REPL. Otherwise REPL takes
the newer of the old LIVE and the old REPL. ``repl_by`` is cleared. PEND is
then emptied, unless it holds a reject claim newer than the claimed version,
which stays. A fill or cancel claim then records its quantity as the deficit
on its side. The result is CLAIMED.

A reject whose version matches no slot and is newer than every slot is a
reject claim. If PEND holds a registered version it moves to REPL with
``repl_by`` set. PEND then holds v with ``pend_reject`` set. If PEND held a
reject claim, that version and the rejects that it remembered are remembered
by the new claim (section 5.8), and otherwise the new claim remembers none.
The result is CLAIMED.

A fill or cancel whose version matches no slot, is older than a held version
and finds REPL free claims REPL in the same way, with ``repl_claim`` set and
``repl_by`` cleared. Its registration, still on its way or already passed,
then finds the deficit. REPL is free when it is empty, or when it holds a
version older than both v and LIVE. A REPL newer than LIVE (or with LIVE
empty) is still waiting for its ack, so it stays.

5.4 Ack
-------

The rules for an ack are given below, first match first.

=================================== ==========================================
Case                                Effect, result
=================================== ==========================================
matches a registered PEND           LIVE takes PEND. REPL takes the newer of
                                    the old LIVE and the old REPL (either may
                                    be empty). PEND is emptied, ``repl_by``
                                    cleared. APPLIED, slot PEND
matches REPL, REPL newer than LIVE, REPL and LIVE swap, ``repl_by`` cleared.
REPL not claimed                    APPLIED, slot REPL
matches LIVE or REPL otherwise      no change. STALE
newer than every slot               claim (5.3). CLAIMED
otherwise, older than LIVE          no change. STALE
otherwise                           no change. NOMATCH
=================================== ==========================================

When LIVE is empty, "older than LIVE" is false and REPL counts as newer than
LIVE. Of two versions exactly 128 apart neither is newer, and "the newer of
the old LIVE and the old REPL" then keeps REPL. A claimed slot moves with its
claim bit wherever the rules move it. An ack of the version that PEND holds as
a reject claim is therefore a claim (5.3), so that its registration still
fills in its prices and sizes. It empties PEND, and the rejects that the
reject claim remembered are dropped. Rules that do not name ``repl_by`` leave it unchanged,
and an emptied slot is written as zeros.

5.5 Fill and Cancel
-------------------

A fill or a cancel names a version, a side and a quantity. The rules are
given below, first match first.

=================================== ==========================================
Case                                Effect, result
=================================== ==========================================
matches a claimed slot              the deficit on the side grows by qty,
                                    saturating at 65,535. CLAIMED
matches an unclaimed slot           the size on the side falls by qty. If qty
                                    is larger, the size becomes 0 and the
                                    result is OVERFILL, else APPLIED
newer than every slot               claim (5.3) with deficit qty. CLAIMED
REPL free (5.3)                     REPL claim (5.3) with deficit qty. CLAIMED
otherwise                           no change. NOMATCH
=================================== ==========================================

A PEND reject claim does not match a fill or a cancel. For a fill that is not
a duplicate, ``filled`` is qty and ``notional`` is qty times the event's own
price, whatever the slot, so a fill against a version that has left the
record still reports its notional (with result NOMATCH). A cancel reports
``filled`` and ``notional`` as 0.

A fill that draws on a registered slot (an unclaimed LIVE, PEND or REPL)
compares its price with the slot's quoted price on its side and sets the
update's ``price`` bit when they differ. The update also reports the record's
state bits after the event, and whether the record was empty before it, so
that claims, pending versions and the displacement of REPL can be seen
downstream.

For every event, ``slot`` names the slot that the event matched before the
update (0 for a claim and for a duplicate). ``remaining`` is the size on the
event's side of the version that the event names, after the update, in the
slot that then holds it. An ack of PEND therefore reports the size from LIVE.
``remaining`` is 0 for a duplicate, for a claimed slot, for a version that
the update removed (a reject) and when no slot holds the version.

5.6 Reject
----------

The rules for a reject are given below, first match first.

=================================== ==========================================
Case                                Effect, result
=================================== ==========================================
matches PEND, no reject claim       PEND is emptied, ``repl_by`` cleared.
                                    APPLIED, slot PEND
matches REPL, REPL newer than LIVE, REPL is emptied. APPLIED, slot REPL
REPL not claimed
matches any other slot              no change. STALE
newer than every slot               reject claim (5.3). CLAIMED, or LOST when
                                    remembered rejects are dropped (5.8)
older than LIVE, LIVE not claimed   no change. STALE
1 to 64 versions older than a PEND  v is remembered in the reject claim.
reject claim                        CLAIMED
65 to 127 versions older than a     no change. LOST (5.8)
PEND reject claim
otherwise                           no change. STALE
=================================== ==========================================

Distances are taken modulo 256. A reject that is remembered or reports LOST
has ``slot`` 0 and ``remaining`` 0. A registered LIVE that is newer than the
reject shows that every registration up to LIVE's own has arrived, so the
fifth row needs no memory.

5.7 Registration
----------------

A registration names a version with its prices and sizes. The rules are given
below, first match first.

=================================== ==========================================
Case                                Effect
=================================== ==========================================
matches a claimed LIVE or REPL      the slot takes the prices, and each size
                                    becomes the registered size less the
                                    deficit, saturating at 0. The claim bit
                                    is cleared
matches PEND with a reject claim    PEND is emptied, ``repl_by`` cleared
matches any other slot              no change (repeated registration)
newer than every slot               if PEND holds a registered version it
                                    moves to REPL with ``repl_by`` set. PEND
                                    takes v. A reject claim in PEND is dropped
remembered in a PEND reject claim   v is no longer remembered. No other
                                    change (rejected version)
REPL free (5.3)                     REPL takes v, ``repl_by`` cleared
otherwise                           no change (stale registration)
=================================== ==========================================

The sixth row places a registration that arrives after its own version was
already passed by a claim, so that fills against it still find it. The fifth
row keeps the registration of a rejected version out of REPL, where it would
stand for a version still waiting for its ack.

5.8 Limits of the Record
------------------------

The record holds three versions. A series must not have more than two
registered versions that are not yet answered, where a version counts as
registered once the registration port has taken it and as answered once the
reconciler has emitted the position update of its ack or reject, whatever
its result. The quoting engine must not send a leg to the exchange before
the registration port has taken its registration. When it has more, the oldest unanswered version leaves the record,
and events against it report NOMATCH until a newer ack makes the record whole
again. Their notional is still correct, because it comes from the event.

A reject can overtake its registration, and the registrations of several
rejected versions of one series can be on their way at once, because
registrations wait behind events. The record must then know which of the late
registrations belong to rejected versions. A registration that finds its
reject claim in PEND drops it (section 5.7, second row). When a newer reject
claim replaces an older one, the older version is remembered in the new
claim's mask (section 3.1), with the rejects that the older claim remembered,
and a reject of an older version that matches no slot is remembered as well
(section 5.6). A late registration that finds its version remembered is
dropped and forgotten, so it does not take REPL (section 5.7, fifth row), and
REPL stays free for a registered version that is still waiting for its ack.
The remembered rejects leave with the reject claim, when a registration, an
ack or a newer claim empties PEND.

A reject that finds no reject claim in PEND is not remembered. When an ack,
fill or cancel claims a version newer than the reject claim, or a claim in
LIVE is newer than the rejected version, the rejected version's late
registration therefore takes a free REPL. LIVE then ends right, because the
claim is newer, but the version that REPL held leaves the record, and later
fills against it report NOMATCH with their notional. Case C7 with its events
in sequence order (reject v1, ack v2, reject v3) shows it.

The mask covers the 64 versions below the reject claim. When a new reject
claim v replaces the claim p, each remembered version moves (v - p) mod 256
places up the mask, and any that falls past bit 63, p itself included when
v - p is more than 64, is dropped. The event then reports result LOST in
place of CLAIMED, and the versions lost lie 65 or more below v. A reject 65
to 127 versions older than a PEND reject claim cannot be remembered and
reports LOST as well, with its own version lost. One exactly 128 versions
away is neither older nor newer and is STALE. For every update with result
LOST the top makes a REJECT_LOST exception record with the event's number,
series and version (Quote Acknowledgment Reconciler: Interface, section 5).
A rejected version that the record could not remember and whose
registration is still on its way can later take REPL as in case C7 of Quote
Acknowledgment Reconciler: Models. A reject whose registration has already
passed can also be remembered, when its version has left the record while
LIVE holds a claim (case C8 of the same document). Its bit changes no
resolution, and a later LOST for it loses nothing.

The registration of a rejected version must therefore reach the slice
before the reject of a version 65 or more newer. This cannot be seen at the
ports, so the quoting engine keeps the following limit in its place. Each
version that it registers for a series must be newer than the one that it
registered before for that series, by at most 4. The registration port, the
registration queue and the pipeline up to the record hold at most 13
registrations (``leg_in``, ``leg_mid``, eight queue entries, the dispatch
register, S0 and S1). Because a leg reaches the exchange only after its
registration has been taken, every registration still on its way lies
within 48 versions of the newest registered version, and a reject names a
registered version. Events have no such limit.

After a core reset the first event loads the expected number whatever its
number, so events below it that arrive later are repeats. A session that
resumes after a core reset must therefore load SEQ_EXPECT with its next
number before traffic starts.

5.9 Replaced Versions
---------------------

``repl_by`` is kept for the replace rule of the exchange. It is set when PEND
displaces a version into REPL and cleared whenever the version that displaced
REPL is in LIVE. The design records it and reports it in the update, and no
rule reads it.

6. Sequence Check
=================

6.1 Classes
-----------

``seq_check`` in the top holds the expected number E, a flag that E is valid,
and a table of 16 missing ranges, each a first and a last number. It
classifies every event that is taken, in order, as below.

================================ =============================================
Case                             Class and effect
================================ =============================================
E not valid                      fresh. E becomes seq + 1 and valid
seq at or above E (serial)       fresh. If seq is above E, the numbers E to
                                 seq - 1 are missing: a GAP record is made and
                                 the range is held in a free entry, or, with
                                 none free, a GAP_UNTRACKED record is made.
                                 E becomes seq + 1
seq inside a held range          late. The number leaves its range (below)
otherwise                        repeat
================================ =============================================

"Inside" means first at or below seq and seq at or below last, in serial
arithmetic. Ranges made by ordinary gaps never overlap. Gaps of 2^31 numbers
or more can make serial ranges overlap, and the lowest entry that holds the
number then takes it. A late number leaves its range as
follows. A range of one number is freed. A number at either end moves that
end inwards. A number inside splits the range in two, the upper part going to
the lowest free entry. With no entry free, the upper part is abandoned and a
RANGE_LOST record gives its first number and count.

After a core reset E is not valid, so the first event is fresh whatever its
number and loads E. A register write of SEQ_EXPECT loads E, marks it valid
and frees every range.

6.2 Duplicates in the Slice
---------------------------

The class travels with the event to its slice. Only repeats are tested
against the record's last applied number (5.2), because a late event is below
numbers that were already applied, and because a plain 32-bit comparison would
misjudge a series that stayed quiet for 2^31 events (about 2.4 s at one event
per cycle).

7. Top Level
============

7.1 Dispatch
------------

Each taken event goes to the slice that owns its series. An event for an
absent slice is not dispatched, and an EVENT_NO_SLICE record is made. The
event's slice is busy in that cycle. Registrations wait in an eight-entry
queue. In each cycle the dispatcher sends at most one registration, the
oldest queued or arriving one whose slice is not the event's slice and that
has no older registration for its own slice waiting. Order is therefore kept
within a slice, and a registration that waited once cannot hold back later
ones. A registration for an absent slice is not queued, and a LEG_NO_SLICE
record is made.

7.2 Pipeline
------------

The event path is listed below by the edge at which each register captures
the event. Edge 0 takes it at the port.

===== =================== =====================================================
Edge  Register            Work in the cycle before the edge
===== =================== =====================================================
0     ev_in               port
1     ev_mid              spine from the west edge to the middle
2     dispatch            sequence check, slice select, registration choice
3     slice S0            spine to the slice's pin edge
4     slice S1            macro read address, forward select
5     slice S2            record update and write-back, result
6, 7  slice S3, S4        notional multiply, slice output at the pin edge
8     merge               OR of the column's two result buses
9     pos_out             OR chain west, port register
10    receiver            port
===== =================== =====================================================

A registration is taken at edge 0 by ``leg_in`` at the north edge, is
arriving at edge 1 (``leg_mid``) and is dispatched at edge 2 at the earliest,
in the same cycle as an event taken with it.

7.3 Forwarding
--------------

The macros return the old word when a read and a write of one address meet at
one edge. The operation in S1 therefore takes the record written by the
operation one stage ahead when their series are equal. The comparison is made
in S0 and registered. An operation two stages ahead has already written its
record. The record update is one cycle, from the macros' read data through
forwarding and resolution to their write data.

7.4 Merge
---------

A slice drives its result bus to all zeros when its result is not valid. Each
column ORs its two slices' buses into a register beside the column, and the
columns' registers are ORed in a chain west into ``pos_out``. At most one
slice has a result in any cycle.

8. Reset
========

``rst_n`` and ``cfg_rst_n`` each pass a two-stage reset synchronizer
(``qar_reset_sync``) and are then distributed as synchronous resets. Each
slice receives a registered copy of the core reset.

A core reset (``rst_n`` alone) empties every record (through the valid
arrays), clears E, the range table, both queues, the pipeline and the
counters. The register port's handshake registers on the ``clk`` side are
reset from ``cfg_rst_n`` synchronized into ``clk``, not from ``rst_n``. A core
reset only stops a request from being served until the core leaves reset, so
it never performs a request twice and never changes read data that the
``cfg_clk`` side is sampling.

A register port reset (``cfg_rst_n`` alone) clears the ``cfg_clk`` side and
the ``clk``-side handshake registers. The core keeps running and keeps its
state and counters. The exact edges of both resets are given in section 8 of
the interface document.

9. Clocks and Scan
==================

``clk`` (1.111 ns) clocks the core, the slices and the ``clk`` side of the
register port. ``cfg_clk`` (10 ns, asynchronous to ``clk``) clocks only the
register port's own side at the east end. The request and acknowledge cross
through two-stage synchronizers (``qar_sync``), and address, write data and
read data cross as held data qualified by them.

Scan uses mux flip-flops. The mode ``shift`` runs both clocks at 10 ns with
``scan_en`` high. Each slice has eight chains, each ending in a lockup latch.
Chain k of slice i feeds chain k of slice i + 1, so chains 0 to 7 of the top
run through every slice, and they end in a rising-edge flip-flop of the top
before ``scan_out``. Chains 8 to 11 hold the top's own flip-flops, chain 11
the ``cfg_clk`` flip-flops alone. Clock gates (``qar_clock_gate``) take
``scan_en`` as their test enable. While ``scan_en`` is high, ``pos_valid``
and ``pos_data`` are held low, so that the receiver takes no update from the
shifting chains, and the position outputs take the shift budget from the
mean register clock, as every other port does.

10. Implementation Targets
==========================

The physical targets are given below. The sign-off command measures the
timing, power and layout checks. The project's own scripts measure the rest.

=========================== ===================================================
Target                      Value
=========================== ===================================================
core clock                  1.111 ns at SS (0.63 V, 100 C), hold at FF
uncertainty                 33 ps setup, 8 ps hold
on-chip variation           5% early and late, 10% on the macro (typical view)
SLVT share                  at most 32% of the cells at each level
slice utilization           53%, outline 2:1
top channels                at most 12 um between slices and to the die edge
routing                     slice M1 to M6, top signals to M7, power M8 and M9
static IR drop              3% per rail, 1.0% in the slice and 2.0% at the top
SRAM power for IR drop      1.5 mW per macro
scan chains                 eight per slice, four of the top's own
latency                     at most 12 cycles from ``ev_valid`` to ``pos_valid``
=========================== ===================================================

The spine between the two rows of slices is not a channel. Its height follows
from its routing.
