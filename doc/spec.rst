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

A fill or cancel whose version matches no slot, is not newer than every slot
and finds REPL free claims REPL in the same way, with ``repl_claim`` set and
``repl_by`` cleared. Its registration, still on its way or already passed,
then finds the deficit. REPL is free when it is empty, or when it holds a
version older than both v and LIVE. A REPL newer than LIVE (or with LIVE
empty) is still waiting for its ack, so it stays.

An ack, fill or cancel of the version that PEND holds as a reject claim is a
claim only when that version is newer than the versions in LIVE and REPL.
Otherwise it leaves PEND as it is and takes no free REPL. An ack then gives
the result of section 5.4, and a fill or a cancel gives NOMATCH.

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
a reject claim is a claim (5.3) when that version is newer than the versions
in LIVE and REPL, so that its registration still fills in its prices and
sizes. Such a claim empties PEND, and the rejects that the reject claim
remembered are dropped. Any other ack of that version leaves PEND as it is
and gives STALE when the version is older than LIVE, and NOMATCH otherwise.
Rules that do not name ``repl_by`` leave it unchanged, and an emptied slot is
written as zeros.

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

With the replace rule ECO, a fill that this section resolves against REPL
can also change LIVE (section 5.10).

A PEND reject claim does not match a fill or a cancel. For a fill that is not
a duplicate, ``filled`` is qty and ``notional`` is qty times the event's own
price, whatever the slot, so a fill against a version that has left the
record still reports its notional (with result NOMATCH). A cancel reports
``filled`` and ``notional`` as 0.

A fill that draws on a registered slot (an unclaimed LIVE, PEND or REPL)
compares its price with the slot's quoted price on its side and sets the
update's ``price`` bit when they differ. A fill against REPL compares with
REPL's price only, also when the replace rule carries it into LIVE (section
5.10.2). The update also reports the record's
state bits after the event, and whether the record had not been written
since reset (section 3.3), so
that claims, pending versions and the displacement of REPL can be seen
downstream.

For every event, ``slot`` names the slot that the event matched before the
update (0 for a claim and for a duplicate). ``remaining`` is the size on the
event's side of the version that the event names, after the update, in the
slot that then holds it. An ack of PEND therefore reports the size from LIVE.
``remaining`` is 0 for a duplicate, for a claimed slot (a reject claim
included), for a version that the update removed (a reject) and when no slot
holds the version.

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
rule reads it. The replace rule of section 5.10 does not read it either,
because it compares the versions of LIVE and REPL.

5.10 Replace Rule
-----------------

This rule came after the RTL freeze, and the ECO of the slice implements it
(the ECO's patch in eco/, its layout in the ECO sign-off configurations).
The frozen design does not carry fills; every other rule holds in both.

When the quoting engine replaces a quote, the exchange counts a fill against
the replaced version against the version that replaced it as well. A version
replaces another at the exchange when the exchange acknowledges it, so the
record takes LIVE, which holds the newest acknowledged version, as the
replacing version. A fill that names the version in REPL therefore takes its
quantity from two slots when LIVE holds a newer version. REPL's size on the
fill's side falls as in section 5.5, and LIVE's size on that side falls by
the same quantity, which is called the carry. The fill is one trade, so
``filled`` and ``notional`` are reported once, as in section 5.5.

In normal operation LIVE holds v1 and the engine registers v2, which waits
in PEND. The ack of v2 makes it LIVE and moves v1 to REPL. A fill of v1 that
was already under way then reduces v1 in REPL and v2 in LIVE. When the
engine registers v3 before v2 is acknowledged, v2 moves from PEND to REPL
and a fill of v2 reduces v2 alone, because v3 has not been acknowledged.
After the ack of v3, a fill of v2 reduces v2 in REPL and v3 in LIVE.

5.10.1 Replacing Version
~~~~~~~~~~~~~~~~~~~~~~~~

The replacing version is the version in LIVE, registered or claimed, and
only while it is newer than the version in REPL. A claim in LIVE stands for
an ack that the exchange has sent (section 5.3), so it counts as well. PEND
is never the replacing slot, because its version has not been acknowledged.
When LIVE is empty, or its version is older than REPL's or 128 versions
away, nothing is carried. This is the case while REPL holds a version that
still waits for its ack, for example after PEND was displaced into REPL by a
newer registration or a reject claim, after the reject of a registered PEND,
or after a late registration or a fill took a free REPL.

The rule compares versions and reads no state bit. Neither value of
``repl_by`` shows which slot holds the replacing version. The bit is clear,
for example, after the reject of a registered PEND, while REPL still waits
for its ack. ``repl_by`` is therefore set and cleared as in sections 3.1 and
5.9, and no rule reads it. A ``repl_by`` that stays set after a reject of
REPL empties that slot is not read either. A fill that then claims the empty
REPL clears it (section 5.3) and is carried as any other REPL claim.

The record does not hold the versions between REPL and LIVE. A version
between them that was rejected never replaced REPL at the exchange. One that
was acknowledged has itself been replaced by LIVE's version, and one whose
registration is still on its way will later take REPL (section 5.7, sixth
row). In every case the version in LIVE, which the exchange holds live, is
taken as the replacing version.

The rule follows the slot that holds the named version when the fill is
resolved. A fill of LIVE is never carried, also when PEND holds a newer
version, and the same fill resolved after the ack of that version finds its
version in REPL and is carried (section 5.10.3).

5.10.2 Carry
~~~~~~~~~~~~

The rule applies to a fill or cancel that section 5.5 resolves against
REPL, either by matching REPL, claimed or not, or by claiming REPL (section
5.3). It is tested on the record that section 5.5 leaves. REPL then holds
the event's version in every case, so the test compares LIVE's version with
the event's version. In every row the result, ``slot`` and ``remaining`` of
the update are those that section 5.5 gives for the version in REPL. The
``price`` bit compares the event's price with REPL's quoted price on the
event's side only, as in section 5.5, and is clear when REPL is claimed.
LIVE's price is never compared. The effect on LIVE is given below, first
match first.

=================================== ==========================================
Case                                Effect on LIVE
=================================== ==========================================
cancel                              no change
LIVE empty, or LIVE not newer than  no change
the event's version
LIVE claimed                        the deficit on the side grows by qty,
                                    saturating at 65,535
otherwise                           the size on the side falls by qty,
                                    saturating at 0
=================================== ==========================================

A fill is carried when one of the last two rows applies. Bit 159 of the
update reports a carried fill that changed LIVE (Quote Acknowledgment
Reconciler: Interface, section 9.1). It is set
when qty is not 0 and LIVE's size on the side was above 0 before the event,
or, for a claimed LIVE, when qty is not 0 and the deficit was below 65,535.
A carry that finds the size at 0 or the deficit at 65,535 changes nothing,
and the bit stays clear.

The whole qty is carried, also when REPL's own size was smaller and the
result is OVERFILL, because the exchange filled the whole quantity. A carry
larger than LIVE's size leaves that size at 0. This is not an overfill, and
the result stays the one that REPL gives. OVERFILL reports a fill larger
than the version that it executed against and is counted in OVERFILLS, while
a replacing version that is smaller than the fills of the version it
replaced is ordinary quoting. LIVE's new size is not in the update. It is
reported in ``remaining`` by the next event that names LIVE's version.

A claimed LIVE has no size yet. Its deficit grows by the carry, so that its
registration takes the carried fills off the registered size together with
its own (section 5.7). Because both subtractions saturate at 0, the size is
the same as if the registration had arrived before the fill, unless the
deficit saturates. A claimed REPL keeps its own rule of section 5.5, so its
deficit grows and the result is CLAIMED, and its carry follows the table as
for a registered REPL.

Cancels, acks, rejects and registrations carry nothing. The exchange's rule
names fills only, and a cancel removes quantity that was never traded. An
ack or a reject of REPL changes no size, and a duplicate (section 5.2)
changes nothing. These operations keep their rules in sections 5.4 to 5.7.

5.10.3 Limits
~~~~~~~~~~~~~

The record holds one replaced version, so a fill is carried only while its
version is in REPL. A version leaves REPL when another version is displaced
into it (an ack of PEND, a registration or a reject claim that moves PEND,
or a claim of LIVE), when a fill or cancel claims REPL, and when a late
registration takes a free REPL. An ack of REPL moves it to LIVE, and a
reject of REPL empties the slot. A later fill against a version that has
left the record reports NOMATCH and carries nothing, so LIVE then keeps qty
more than the exchange holds. The update still reports ``filled`` and
``notional``, so the receiver can see such a fill.

The carry follows the order in which the slice resolves events, not the
exchange's order. The record has no room for the number of the ack that
made LIVE's version LIVE, because all 256 bits are assigned, so the slice
cannot order a fill against that ack. Events are resolved out of the
exchange's order only when one of them is late (section 6.1). A late fill
whose number lies below that of the ack is carried, although the exchange
had not yet replaced its version. A fill that is resolved before a late ack
of a newer version matches LIVE or REPL and is not carried, although the
exchange had already replaced the version that it names. The record does
not correct either case.

A receiver finds both cases from the update fields. In the first, the
fill's update has class late, bits 159 and 154 set, and a ``seq`` below the
``seq`` of the update that made LIVE's version LIVE. That update is an ack
with result APPLIED and ``slot`` PEND or REPL, or an ack, fill or cancel
with result CLAIMED whose version became LIVE. In the second, an ack of
class late makes its version LIVE (result APPLIED), and the fills of older
versions of the series that were resolved before it with a higher ``seq``
have bit 159 clear. Those are the fills that the exchange carried and the
record did not.

The limits of section 5.8 are unchanged, and the rule adds no state bit, so
the record stays 256 bits in the same macros.

5.10.4 Record Update
~~~~~~~~~~~~~~~~~~~~

The carry is part of the one-cycle record update (section 7.3). The record
that a fill against REPL writes must hold the new sizes of both REPL and
LIVE, and bit 159 must be formed in the same cycle from LIVE's size or
deficit as read before the update. The forwarding register and the macros
take that whole record, so an operation on the series in the next cycle or
later sees both sizes. No part of the carry may be kept outside the record
or applied in a later stage. Because a fill matches one slot only, LIVE's
subtractor and deficit adder are otherwise idle in that cycle and can take
the carry. PEND is never written by a fill, so the remembered rejects that a
reject claim holds in its slot bits (section 3.1) cannot change.

5.10.5 Directed Sequences
~~~~~~~~~~~~~~~~~~~~~~~~~

Each sequence below is given as the slice receives it, on one series whose
record has never been written. It must be run twice at the slice, once with
its operations in consecutive cycles of the slice, so that each operation
takes its record from the forwarding register, and once with one idle cycle
between operations, so that each reads the record from the macros.

Sequences 1 to 8, 10, 12 and 13 keep the limits of section 5.8 and are also run
by the top-level testbench. Where an event reaches the slice before the
registration of its version, the testbench offers the registration first and
sends an event for the same slice in every cycle until that event has been
dispatched, so that the registration waits in the queue (section 7.1). Events
of other series that it sends for this take numbers of their own, so the
numbers given here fix only the order of the sequence's own events.
Sequences 9 and 11 are run at the slice only, because their registrations
reach the slice in an order or at a distance that the limits exclude.

An operation is written as follows. R v2 80/80 registers version 2 with bid
and ask size 80, bid price 100 and ask price 102, unless other prices are
given. F v1 b30 #4 is a fill of version 1 on the bid side (a for the ask
side) with qty 30, sequence number 4 and class fresh, at the quoted price of
its side (100 on the bid, 102 on the ask) unless "at" gives another. "late"
and "repeat" mark the other classes. C is a cancel, A an ack and J a reject,
and acks and rejects name the bid side.

An update is given as result, ``slot`` and ``remaining``, followed by
"price" when the ``price`` bit is set, "carried" when bit 159 is set with
bit 154, and "new" when bit 159 is set without bit 154. Every fill that is
not a duplicate reports ``filled`` qty and ``notional`` qty times its price.
A record is given by its valid slots, each with its version and bid and ask
sizes (the deficits of a claim), followed by ``repl_by`` when it is set.
"claim" marks ``live_claim`` or ``repl_claim``, and a reject claim lists the
versions that it remembers. "Slots unchanged" means that only the last
applied number changed, and "record unchanged" that the record is not
written.

The rows of the table in section 5.10.2 are covered on both sides as given
below. A carry that changed LIVE and one that found it at its limit are
listed apart, because bit 159 differs.

=============================== ===== ========================================
Row                             Side  Sequence and steps
=============================== ===== ========================================
cancel                          ask   1, step 11
LIVE empty                      bid   4, steps 3 and 5
LIVE not newer                  bid   3, step 7. 8, step 7. 9, step 4. 10,
                                      step 10
LIVE not newer                  ask   2, step 5. 11, step 6
LIVE claimed, deficit grew      bid   6, steps 4 and 5. 7, steps 4 and 5
LIVE claimed, deficit grew      ask   5, step 4
LIVE claimed, deficit at limit  bid   6, step 6
otherwise, size fell            bid   1, steps 6 and 8. 3, step 9. 7, step
                                      8. 8, step 9. 10, step 18
otherwise, size fell            ask   2, step 8. 5, step 6. 8, step 11.
                                      11, step 10
otherwise, size at 0            bid   1, step 9
otherwise, size at 0            ask   5, step 7
=============================== ===== ========================================

Sequence 1 carries fills into a registered LIVE on the bid side, saturates
it, and shows that a fill of LIVE, a stale ack, a duplicate and a cancel
carry nothing. v2 is registered with bid price 101, so steps 6 and 8 show
that the ``price`` bit compares with REPL only.

==== =================== ========================== ===================================
Step Operation           Update                     Record after
==== =================== ========================== ===================================
1    R v1 100/100        none                       PEND v1 100/100
2    A v1 #1             APPLIED, PEND, 100         LIVE v1 100/100
3    R v2 60/60, bid     none                       LIVE v1 100/100, PEND v2 60/60
     price 101
4    F v1 b10 #2         APPLIED, LIVE, 90          LIVE v1 90/100, PEND v2 60/60
5    A v2 #3             APPLIED, PEND, 60          LIVE v2 60/60, REPL v1 90/100
6    F v1 b30 #4         APPLIED, REPL, 60, carried LIVE v2 30/60, REPL v1 60/100
7    A v1 #5             STALE, REPL, 60            slots unchanged
8    F v1 b40 #6 at 101  APPLIED, REPL, 20, price,  LIVE v2 0/60, REPL v1 20/100
                         carried
9    F v1 b40 #7         OVERFILL, REPL, 0          LIVE v2 0/60, REPL v1 0/100
10   F v1 b40 #7 repeat  DUPLICATE, none, 0,        record unchanged
                         filled 0
11   C v1 a30 #8         APPLIED, REPL, 70          LIVE v2 0/60, REPL v1 0/70
12   F v2 a10 #9         APPLIED, LIVE, 50          LIVE v2 0/50, REPL v1 0/70
==== =================== ========================== ===================================

Sequence 2 fills v2 on the ask side while v3, registered after it, waits
for its ack. The fill reduces v2 alone, and the fill after the ack of v3 is
carried into LIVE.

==== =================== ========================== ===================================
Step Operation           Update                     Record after
==== =================== ========================== ===================================
1    R v1 100/100        none                       PEND v1 100/100
2    A v1 #1             APPLIED, PEND, 100         LIVE v1 100/100
3    R v2 80/80          none                       LIVE v1 100/100, PEND v2 80/80
4    R v3 50/50          none                       LIVE v1 100/100, PEND v3 50/50,
                                                    REPL v2 80/80, ``repl_by``
5    F v2 a20 #2         APPLIED, REPL, 60          LIVE v1 100/100, PEND v3 50/50,
                                                    REPL v2 80/60, ``repl_by``
6    A v2 #3             APPLIED, REPL, 80          LIVE v2 80/60, PEND v3 50/50,
                                                    REPL v1 100/100
7    A v3 #4             APPLIED, PEND, 50          LIVE v3 50/50, REPL v2 80/60
8    F v2 a10 #5         APPLIED, REPL, 50, carried LIVE v3 50/40, REPL v2 80/50
9    F v3 a45 #6         OVERFILL, LIVE, 0          LIVE v3 50/0, REPL v2 80/50
==== =================== ========================== ===================================

Sequence 2 is also run with steps 4 and 5 in the opposite order. The fill
then matches PEND, and the result must not depend on the order. At the top,
the first order is made by offering R v3 several cycles before F v2, and the
second by offering it in the cycle in which F v2 is taken. Only the steps
that differ are listed below, and steps 6 to 9 give the results above.

==== =================== ========================== ===================================
Step Operation           Update                     Record after
==== =================== ========================== ===================================
4    F v2 a20 #2         APPLIED, PEND, 60          LIVE v1 100/100, PEND v2 80/60
5    R v3 50/50          none                       LIVE v1 100/100, PEND v3 50/50,
                                                    REPL v2 80/60, ``repl_by``
==== =================== ========================== ===================================

Sequence 3 rejects the version that displaced REPL and registers a newer
one. REPL stays newer than LIVE, so the fill of REPL is not carried until
the ack of v4.

==== =================== ========================== ===================================
Step Operation           Update                     Record after
==== =================== ========================== ===================================
1    R v1 100/100        none                       PEND v1 100/100
2    A v1 #1             APPLIED, PEND, 100         LIVE v1 100/100
3    R v2 80/80          none                       LIVE v1 100/100, PEND v2 80/80
4    R v3 50/50          none                       LIVE v1 100/100, PEND v3 50/50,
                                                    REPL v2 80/80, ``repl_by``
5    J v3 #2             APPLIED, PEND, 0           LIVE v1 100/100, REPL v2 80/80
6    R v4 40/40          none                       LIVE v1 100/100, PEND v4 40/40,
                                                    REPL v2 80/80
7    F v2 b20 #3         APPLIED, REPL, 60          LIVE v1 100/100, PEND v4 40/40,
                                                    REPL v2 60/80
8    A v4 #4             APPLIED, PEND, 40          LIVE v4 40/40, REPL v2 60/80
9    F v2 b10 #5         APPLIED, REPL, 50, carried LIVE v4 30/40, REPL v2 50/80
==== =================== ========================== ===================================

Sequence 4 fills REPL with LIVE empty, before and after the reject of PEND,
and ends with the ack of REPL.

==== =================== ========================== ===================================
Step Operation           Update                     Record after
==== =================== ========================== ===================================
1    R v1 100/100        none                       PEND v1 100/100
2    R v2 50/50          none                       PEND v2 50/50, REPL v1 100/100,
                                                    ``repl_by``
3    F v1 b10 #1         APPLIED, REPL, 90          PEND v2 50/50, REPL v1 90/100,
                                                    ``repl_by``
4    J v2 #2             APPLIED, PEND, 0           REPL v1 90/100
5    F v1 b10 #3         APPLIED, REPL, 80          REPL v1 80/100
6    A v1 #4             APPLIED, REPL, 80          LIVE v1 80/100
7    F v1 b10 #5         APPLIED, LIVE, 70          LIVE v1 70/100
==== =================== ========================== ===================================

Sequence 5 carries fills into a claimed LIVE on the ask side. Its
registration takes the carried deficit off its size, and the last fill
finds LIVE's size at 0.

==== =================== ========================== ===================================
Step Operation           Update                     Record after
==== =================== ========================== ===================================
1    R v1 100/100        none                       PEND v1 100/100
2    A v1 #1             APPLIED, PEND, 100         LIVE v1 100/100
3    A v2 #2             CLAIMED, none, 0           LIVE v2 claim 0/0, REPL v1 100/100
4    F v1 a30 #3         APPLIED, REPL, 70, carried LIVE v2 claim 0/30, REPL v1 100/70
5    R v2 50/50          none                       LIVE v2 50/20, REPL v1 100/70
6    F v1 a40 #4         APPLIED, REPL, 30, carried LIVE v2 50/0, REPL v1 100/30
7    F v1 a10 #5         APPLIED, REPL, 20          LIVE v2 50/0, REPL v1 100/20
==== =================== ========================== ===================================

Sequence 6 starts with a claim on the empty record, which sets bit 159 as
"new", and then saturates the deficit of a claimed LIVE.

==== =================== ========================== ===================================
Step Operation           Update                     Record after
==== =================== ========================== ===================================
1    A v1 #1             CLAIMED, none, 0, new      LIVE v1 claim 0/0
2    R v1 65,535/0       none                       LIVE v1 65,535/0
3    A v2 #2             CLAIMED, none, 0           LIVE v2 claim 0/0, REPL v1 65,535/0
4    F v1 b40,000 #3     APPLIED, REPL, 25,535,     LIVE v2 claim 40,000/0,
                         carried                    REPL v1 25,535/0
5    F v1 b40,000 #4     OVERFILL, REPL, 0,         LIVE v2 claim 65,535/0,
                         carried                    REPL v1 0/0
6    F v1 b10 #5         OVERFILL, REPL, 0          slots unchanged
7    R v2 65,535/65,535  none                       LIVE v2 0/65,535, REPL v1 0/0
==== =================== ========================== ===================================

Sequence 7 carries a REPL claim and a fill of a claimed REPL into a claimed
LIVE, then registers both versions. Step 5 shows that a fill of a claimed
REPL leaves the ``price`` bit clear. Its last fill names a version that has
left the record.

==== =================== ========================== ===================================
Step Operation           Update                     Record after
==== =================== ========================== ===================================
1    R v1 100/100        none                       PEND v1 100/100
2    A v1 #1             APPLIED, PEND, 100         LIVE v1 100/100
3    A v3 #2             CLAIMED, none, 0           LIVE v3 claim 0/0, REPL v1 100/100
4    F v2 b10 #3         CLAIMED, none, 0, carried  LIVE v3 claim 10/0,
                                                    REPL v2 claim 10/0
5    F v2 b5 #4 at 101   CLAIMED, REPL, 0, carried  LIVE v3 claim 15/0,
                                                    REPL v2 claim 15/0
6    R v2 80/80          none                       LIVE v3 claim 15/0, REPL v2 65/80
7    R v3 50/50          none                       LIVE v3 35/50, REPL v2 65/80
8    F v2 b5 #5          APPLIED, REPL, 60, carried LIVE v3 30/50, REPL v2 60/80
9    F v1 b10 #6         NOMATCH, none, 0           slots unchanged
==== =================== ========================== ===================================

Sequence 8 rejects REPL while ``repl_by`` is set and leaves the bit stale.
The next fill claims the empty REPL, which clears the bit, and is carried
into the registered LIVE v1, not into PEND. The ack of v3 then moves v1 back
into REPL, and a fill of v1 on the ask side is carried into v3.

==== =================== ========================== ===================================
Step Operation           Update                     Record after
==== =================== ========================== ===================================
1    R v0 100/100        none                       PEND v0 100/100
2    A v0 #1             APPLIED, PEND, 100         LIVE v0 100/100
3    R v1 100/100        none                       LIVE v0 100/100, PEND v1 100/100
4    A v1 #2             APPLIED, PEND, 100         LIVE v1 100/100, REPL v0 100/100
5    R v2 80/80          none                       LIVE v1 100/100, PEND v2 80/80,
                                                    REPL v0 100/100
6    R v3 50/50          none                       LIVE v1 100/100, PEND v3 50/50,
                                                    REPL v2 80/80, ``repl_by``
7    F v2 b20 #3         APPLIED, REPL, 60          LIVE v1 100/100, PEND v3 50/50,
                                                    REPL v2 60/80, ``repl_by``
8    J v2 #4             APPLIED, REPL, 0           LIVE v1 100/100, PEND v3 50/50,
                                                    ``repl_by``
9    F v0 b10 #5         CLAIMED, none, 0, carried  LIVE v1 90/100, PEND v3 50/50,
                                                    REPL v0 claim 10/0
10   A v3 #6             APPLIED, PEND, 50          LIVE v3 50/50, REPL v1 90/100
11   F v1 a10 #7         APPLIED, REPL, 90, carried LIVE v3 50/40, REPL v1 90/90
==== =================== ========================== ===================================

Sequence 9 makes a REPL claim newer than LIVE, which is not carried, and
carries the same version after the ack of v3. It is run at the slice only,
because R v3 reaches the slice before R v2.

==== =================== ========================== ===================================
Step Operation           Update                     Record after
==== =================== ========================== ===================================
1    R v1 100/100        none                       PEND v1 100/100
2    A v1 #1             APPLIED, PEND, 100         LIVE v1 100/100
3    R v3 50/50          none                       LIVE v1 100/100, PEND v3 50/50
4    F v2 b10 #2         CLAIMED, none, 0           LIVE v1 100/100, PEND v3 50/50,
                                                    REPL v2 claim 10/0
5    R v2 80/80          none                       LIVE v1 100/100, PEND v3 50/50,
                                                    REPL v2 70/80
6    A v3 #3             APPLIED, PEND, 50          LIVE v3 50/50, REPL v2 70/80
7    F v2 b10 #4         APPLIED, REPL, 60, carried LIVE v3 40/50, REPL v2 60/80
==== =================== ========================== ===================================

Sequence 10 checks that a fill of REPL leaves the remembered rejects of a
reject claim in PEND unchanged. The rejects of v6 to v23 reach the slice
before their registrations, and the reject claim v23 remembers v6 in mask
bit 16, the lowest bit of PEND's bid size field. The fill in step 10 finds
``repl_by`` set. A design that takes its qty of 1 off PEND's bid size field
clears that bit, whether it saturates or wraps, so that R v6 in step 12
takes REPL, v1 leaves the record, and step 18 gives NOMATCH, none, 0 in
place of the result below. At the top, each reject is sent after the
registration of its version has been taken, and each registration after the
update of the reject before it, so that at most two versions are
unanswered. The registrations of v6 to v23 are held in the queue until the
update of step 11 has been emitted.

==== =================== ========================== ===================================
Step Operation           Update                     Record after
==== =================== ========================== ===================================
1    R v1 100/100        none                       PEND v1 100/100
2    A v1 #1             APPLIED, PEND, 100         LIVE v1 100/100
3    R v2 80/80          none                       LIVE v1 100/100, PEND v2 80/80
4    J v6 #2             CLAIMED, none, 0           LIVE v1 100/100, PEND v6 reject
                                                    claim, REPL v2 80/80, ``repl_by``
5    J v10 #3            CLAIMED, none, 0           as step 4, PEND v10 reject claim
                                                    (v6)
6    J v14 #4            CLAIMED, none, 0           as step 4, PEND v14 reject claim
                                                    (v6, v10)
7    J v18 #5            CLAIMED, none, 0           as step 4, PEND v18 reject claim
                                                    (v6, v10, v14)
8    J v22 #6            CLAIMED, none, 0           as step 4, PEND v22 reject claim
                                                    (v6, v10, v14, v18)
9    J v23 #7            CLAIMED, none, 0           as step 4, PEND v23 reject claim
                                                    (v6, v10, v14, v18, v22)
10   F v2 b1 #8          APPLIED, REPL, 79          as step 9, REPL v2 79/80
11   A v2 #9             APPLIED, REPL, 79          LIVE v2 79/80, PEND v23 reject
                                                    claim (v6, v10, v14, v18, v22),
                                                    REPL v1 100/100
12   R v6 40/40          none                       as step 11, PEND v23 reject claim
                                                    (v10, v14, v18, v22)
13   R v10 40/40         none                       as step 11, PEND v23 reject claim
                                                    (v14, v18, v22)
14   R v14 40/40         none                       as step 11, PEND v23 reject claim
                                                    (v18, v22)
15   R v18 40/40         none                       as step 11, PEND v23 reject claim
                                                    (v22)
16   R v22 40/40         none                       as step 11, PEND v23 reject claim
17   R v23 40/40         none                       LIVE v2 79/80, REPL v1 100/100
18   F v1 b10 #10        APPLIED, REPL, 90, carried LIVE v2 69/80, REPL v1 90/100
==== =================== ========================== ===================================

Sequence 11 is the ask-side copy of sequence 10. The reject claim v60
remembers v11 in mask bit 48, the lowest bit of PEND's ask size field, and a
faulty carry of step 6 makes step 10 give NOMATCH, none, 0. A remembered
version 49 or more below the reject claim has no registration on its way
under the limits of section 5.8, so this sequence lies outside them and is
run at the slice only.

==== =================== ========================== ===================================
Step Operation           Update                     Record after
==== =================== ========================== ===================================
1    R v1 100/100        none                       PEND v1 100/100
2    A v1 #1             APPLIED, PEND, 100         LIVE v1 100/100
3    R v2 80/80          none                       LIVE v1 100/100, PEND v2 80/80
4    J v60 #2            CLAIMED, none, 0           LIVE v1 100/100, PEND v60 reject
                                                    claim, REPL v2 80/80, ``repl_by``
5    J v11 #3            CLAIMED, none, 0           as step 4, PEND v60 reject claim
                                                    (v11)
6    F v2 a1 #4          APPLIED, REPL, 79          as step 5, REPL v2 80/79
7    A v2 #5             APPLIED, REPL, 80          LIVE v2 80/79, PEND v60 reject
                                                    claim (v11), REPL v1 100/100
8    R v11 40/40         none                       as step 7, PEND v60 reject claim
9    R v60 40/40         none                       LIVE v2 80/79, REPL v1 100/100
10   F v1 a10 #6         APPLIED, REPL, 90, carried LIVE v2 80/69, REPL v1 100/90
==== =================== ========================== ===================================

Sequence 12 gives the first case of the order limit in section 5.10.3. It
delivers a fill after the ack of v2, although the exchange sent it before.
The results are those of the documented limit, and every update is checked
for ``class`` and bit 159.

==== =================== ========================== ===================================
Step Operation           Update                     Record after
==== =================== ========================== ===================================
1    R v1 100/100        none                       PEND v1 100/100
2    A v1 #1             APPLIED, PEND, 100         LIVE v1 100/100
3    R v2 60/60          none                       LIVE v1 100/100, PEND v2 60/60
4    A v2 #3             APPLIED, PEND, 60          LIVE v2 60/60, REPL v1 100/100
5    F v1 b10 #2 late    APPLIED, REPL, 90, carried LIVE v2 50/60, REPL v1 90/100
==== =================== ========================== ===================================

Sequence 13 gives the second case. It starts with steps 1 to 3 of sequence
12 and delivers a fill before the ack of v2, although the exchange sent it
after. Only the steps that differ are listed below.

==== =================== ========================== ===================================
Step Operation           Update                     Record after
==== =================== ========================== ===================================
4    F v1 b10 #3         APPLIED, LIVE, 90          LIVE v1 90/100, PEND v2 60/60
5    A v2 #2 late        APPLIED, PEND, 60          LIVE v2 60/60, REPL v1 90/100
==== =================== ========================== ===================================

6. Sequence Check
=================

6.1 Classes
-----------

``seq_check`` in the top holds the expected number E, a flag that E is valid,
and a table of 16 missing ranges, each a first and a last number. It
classifies every event that is taken, in order, as below.

====================================== =======================================
Case                                   Class and effect
====================================== =======================================
E not valid                            fresh. E becomes seq + 1 and valid
seq equal to E or above it (section 4) fresh. If seq is above E, the numbers
                                       E to seq - 1 are missing: a GAP record
                                       is made and the range is held in a free
                                       entry, or, with none free, a
                                       GAP_UNTRACKED record is made. E becomes
                                       seq + 1
seq inside a held range                late. The number leaves its range
                                       (below)
otherwise                              repeat
====================================== =======================================

A number 2^31 from E is not above E and is therefore not fresh. "Inside"
means first at or below seq and seq at or below last, in serial arithmetic.
Ranges made by ordinary gaps never overlap. Gaps that together span 2^31
numbers or more can make serial ranges overlap, and the lowest entry that
holds the number then takes it. A late number leaves its range as follows.
A range of one number is freed. A number at either end moves that end
inwards. A number inside splits the range in two, the upper part going to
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
(``qar_reset_sync``) and are then distributed as synchronous resets. The one
exception is the register of ``leg_ready``, which the core reset clears
asynchronously, so that no registration is taken at the first edge in reset.
Each slice receives a registered copy of the core reset.

A core reset (``rst_n`` alone) empties every record (through the valid
arrays), clears E, the range table, both queues, the pipeline and the
counters. The register port's handshake registers on the ``clk`` side are
reset from ``cfg_rst_n`` synchronized into ``clk``, not from ``rst_n``. A core
reset only stops a request from being served until the core leaves reset, so
it never performs a request twice and never changes read data that the
``cfg_clk`` side is sampling.

A register port reset (``cfg_rst_n`` alone) clears the ``cfg_clk`` side and
the ``clk``-side handshake registers. The flag that arms the port for its
next request has no reset. It is set at each rising edge of ``cfg_clk`` at
which ``csr_req`` is low, so a request taken before the reset is not taken
again until the host has lowered ``csr_req``. The host is reset with the
port: ``csr_req`` is low at each rising edge of ``cfg_clk`` in the reset but
the first. The core keeps running and keeps its state and counters. The
exact edges of both resets are given in section 8 of the interface document.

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
