5.10 Replace Rule
-----------------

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
Reconciler: Interface Changes for the Replace Rule, section 1). It is set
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
