==================================================
Quote Acknowledgment Reconciler: Design Review
==================================================

1. Plan Review
==============

The plan was reviewed before design work by working concrete cases through
it. Each finding below gives the failing case, its severity, the fix made to
the plan, and the test or run that must show the fix holds.

====== ========================================= ======== ============================================ ==================================
Item   Failing case                              Severity Fix                                          Covered by
====== ========================================= ======== ============================================ ==================================
DR-01  LIVE v1, registrations v2 and v3, ack v3  serious  on an ack of PEND the newer of the old LIVE  record model, bench run
       before ack v2: v2 was lost and a fill              and the old REPL stays in REPL, and a state  ``test=acks``
       of 10 on it found no slot                          bit names the slot that displaced REPL
DR-02  one same-slice collision leaves the       serious  dispatch the oldest queued or arriving       bench run ``test=workload``
       queue head waiting one cycle in eight,             registration whose slice differs from the    (legs_per_cycle)
       so registrations settle near 0.875                 event's, keeping order within a slice
       per cycle
DR-03  a slice holds its result after valid      serious  result data is all zeros while its valid is  RTL assertion in the slice, bench
       falls and the OR merge adds it to the              low                                          run ``test=merge``
       next slice's update
DR-04  the update's fields need 161 bits         minor    the update carries only the remaining size   interface, section 3 (160 bits
                                                          on the event's side                          all used)
DR-05  eight separate result buses put about     serious  each column ORs and registers its two        top's first global route
       1,140 wires across the spine's middle              slices' results, then one OR chain runs west (overflow, congestion picture)
DR-06  a series quiet across the 32-bit wrap     serious  sequence check classes every event; the      bench run ``test=wrap``
       drops a fresh fill as stale                        slice tests only repeats against the record
DR-07  chains 0 to 7 end in a lockup latch that  serious  a rising-edge top flip-flop ends chains 0 to shift-mode timing at the top, scan
       changes at the falling edge and misses             7 before ``scan_out``                        shift simulation (first full pass)
       the 5.0 ns output budget
DR-08  a short ``rst_n`` pulse during a          serious  the ``clk``-side handshake registers are     bench run ``test=csr_reset``
       register access cleared ack, and the               reset from ``cfg_rst_n`` synchronized into
       request was served twice                           ``clk``; ``rst_n`` only delays service
DR-09  missing seq 101, then 102 applied, then   serious  missing numbers are held below E and such an bench run ``test=gaps``, record
       the late 101 was dropped as a duplicate            event is classed late and applied            model
DR-10  the record-update budget left out OCV     serious  553 ps for resolution before derate, a 50 ps placed slack of the record-update
       and the ECO reserve, and the read data             ECO reserve, macros placed R180 (bank 0) and loop at SS (slice placement run)
       pins sat 25 to 34 um from the logic                MX (bank 1)
DR-11  scan and routing growth take the slice    serious  core sized as (2,247 um2 + 1.25 x            floorplan check on the placed and
       from 53% to 56 to 61%                              synthesized cell area) / 0.53                routed slice
DR-12  the slice's drop was measured on an       serious  the top's straps land on the slice's M6 at   ir check at both levels (first
       ideal feed along every strap                       20 um or less, and the slice's run is fed at full pass)
                                                          exactly those points
DR-13  ``pos_out`` sits outside the port         minor    ``pos_out`` is a timing offset with the      top's clocks check
       register clock window                              pin-timing reason
====== ========================================= ======== ============================================ ==================================

2. Second Review
================

A second set of cases was found by reading the plan and the requirements.
Each held for the plan. The fixes below are in the specification, sections
5 and 6.

====== ========================================= ======== ============================================ ==================================
Item   Failing case                              Severity Fix                                          Covered by
====== ========================================= ======== ============================================ ==================================
R2-1   expected 1000, event 1100 applied to X,   serious  missing numbers are held as ranges (first,   bench run ``test=gaps``
       then the first copy of 1010 for X: a               last) that lose a number only when its event
       64-number map misses it and the slice              arrives; a full table or a split without a
       drops a real fill                                  free entry is logged (GAP_UNTRACKED,
                                                          RANGE_LOST)
R2-2   registrations v2, v3, v4 before any ack   serious  notional is the event's quantity times the   bench run ``test=replaced``
       push v2 out of the record; ack 2 and a             event's own price; a fill with no slot
       fill of 10 on v2 then have no price                reports NOMATCH
R2-3   an ack and a fill of version 5 reach the  serious  an event naming a version newer than every   bench run ``test=replaced``,
       slice before its registration, which               slot claims LIVE and keeps the filled        record model
       waits behind events; the later                     quantity as a deficit; the registration then
       registration leaves v5 pending with its            fills in prices and the sizes less the
       full size                                          deficit
R2-4   ``rst_n`` pulsed with the session above   serious  after a core reset the expected number is    bench run ``test=core_reset``
       2^31: the next event looks like a repeat           not valid, so the first event is fresh and
       of an empty record and every event after           loads it
       it is dropped
====== ========================================= ======== ============================================ ==================================

3. Model Findings
=================

The record model (Quote Acknowledgment Reconciler: Models, section 4) found
the cases below in the rules as first written. Each changed the
specification.

====== ========================================= ======== ============================================ ==================================
Item   Failing case                              Severity Fix                                          Covered by
====== ========================================= ======== ============================================ ==================================
C1     three registrations before any answer     minor    a limit of the record: at most two           specification, section 5.8
       push the oldest version out, and its               unanswered registered versions per series
       ack reports NOMATCH
C2     an ack of v2 claims LIVE, a fill of v1    serious  a fill or cancel older than a held version   bench run ``test=acks``, record
       reports NOMATCH, and v1's registration             and newer than REPL claims REPL with its     model
       then lands at its full size                        deficit
C3     a reject claim of v2 hides a later ack    serious  claims by acks, fills and cancels look past  bench run ``test=acks``, record
       of v1, which reports NOMATCH                       a reject claim, which stays if it is newer   model
C4     after a core reset the first event loads  minor    a resuming session loads SEQ_EXPECT before   specification, section 5.8
       E, so older numbers arriving later are             traffic
       dropped as repeats
C5     the engine counts v1 as answered when the minor    a version counts as answered once the        record model with ANSWER_SEEN
       exchange acks it, registers v3, and the            reconciler has emitted its ack or reject
       slice sees three registrations before
       the ack of v1
C6     rejects of v2 and v3 both overtake their  serious  a late arrival takes REPL only when REPL is  directed test ``make test-c6``,
       registrations, v3's reject claim                   empty or older than both it and LIVE         record model
       replaces v2's, and the late registration
       of v2 pushes the unanswered v1 out
C7     rejects of v1 and v3 overtake their       serious  a PEND reject claim remembers older         directed test ``make test-c7``,
       registrations, v2 is acked, and the late           rejected versions in its spare slot bits,    record model (section 4)
       registration of v2 is dropped, so v2's             and a late registration of a remembered
       claim in LIVE is never settled                     version is dropped before it can take REPL
====== ========================================= ======== ============================================ ==================================

4. Review of the Remembered Rejects
===================================

The rules that close C7 (specification, sections 3.1 and 5.3 to 5.8) were
worked case by case, message by message, from the requirements and the
specification before their RTL, in a review kept apart from their writing.
The findings and what became of them are given below. Twenty-one other cases,
C6 and C7 among them, gave the right end state.

====== ========================================= ======== ============================================ ==================================
Item   Failing case                              Severity Fix                                          Covered by
====== ========================================= ======== ============================================ ==================================
R3-1   legs sent to the exchange before their    serious  a version counts as registered once the      ``make test-records`` case r3_1,
       registration is taken: 18 registrations            registration port takes it, and a leg must   bench check COVER_R3_1 in every
       of one series in flight, v0 leaves the             not be sent before then (section 5.8,        run
       mask and C7 returns                                interface section 4)
R3-2   reject v1, ack v2, reject v3 in sequence  moderate accepted as a limit of the record and stated ``make test-records`` case r3_2
       order: the ack claims LIVE and drops the           in section 5.8: LIVE ends right, and the
       mask, so v1's registration takes REPL              version that REPL held reports NOMATCH with
       and pushes out v0, whose later fill                its notional
       reports NOMATCH
R3-3   ack of the version that PEND holds as a   moderate a reject claim matches no ack, fill or       ``make test-records`` case r3_3
       reject claim: the ack table and its note           cancel, so the ack is a claim (CLAIMED, slot
       disagree, result and slot undefined                0, remaining 0)
R3-4   REJECT_LOST gives the new claim's         moderate section 5.8 states that the versions lost    ``make test-records`` case r3_4,
       version, not the versions lost                     lie 65 or more below it; LOST and CLAIMED    mask sweep in bench run
                                                          are defined for the new rows                 ``test=acks``
R3-5   whether a reject claim counts as a slot   minor    stated in section 5.3: it counts in every    ``make test-records`` case r3_5
       for rejects and registrations is left              test but the claim test of an ack, fill or
       to inference                                       cancel
R3-6   a late reject older than a settled LIVE   minor    a reject older than a registered LIVE is     ``make test-records`` case r3_6
       reports LOST though nothing is lost                STALE (section 5.6, fifth row); one exactly
                                                          128 away is STALE
R3-7   mask index and shift not stated modulo    minor    both are taken modulo 256 (sections 3.1 and  ``make test-records`` case r3_7
       256; across the wrap a plain                       5.8)
       subtraction gives a negative shift
R3-8   the engine's limits stated twice, in      minor    stated once in section 5.8 and cited by the  specification and interface text;
       different forms; a LOST update not said            interface; an answer counts whatever its     no LOST counter was added, so a
       to be an answer; no counter of LOST                result                                       dropped REJECT_LOST shows only in
                                                                                                       EXC_DROPS
R3-9   ``repl_by`` stays set after the version   minor    a reject of a registered PEND and a          ``make test-records`` case r3_9
       that displaced REPL is rejected                    registration that finds its reject claim
                                                          clear ``repl_by``
====== ========================================= ======== ============================================ ==================================

5. Review of the Replace Rule
=============================

The replace rule was reviewed by working directed cases on one series
through its draft. Each finding below gives the failing case, its severity,
the fix made to the draft and the test that must show the fix holds.
Sections are those of Quote Acknowledgment Reconciler: Specification, with
the replace rule as section 5.10, and "Interface Changes" is section 9 of
Quote Acknowledgment Reconciler: Interface, whose sections 9.1 to 9.4 were
sections 1 to 4 of the draft. The edits that the draft listed for the merge
(its section 5) are made in the specification, sections 5.5 and 5.9, and in
the opening of the interface's section 9.

====== ========================================= ======== ============================================ ==================================
Item   Failing case                              Severity Fix                                          Covered by
====== ========================================= ======== ============================================ ==================================
1      a fill of v2 in REPL was carried into     High     a fill of REPL is carried only into LIVE,    sequence 2 in both orders and
       PEND v3 before its ack, so v3 ended at 0           registered or claimed, and only when LIVE    sequence 3 of section 5.10.5, each
       or 10 and OVERFILLS differed by one                is newer than REPL. The PEND rows are gone,  in consecutive cycles and with idle
       with the order in which R v3 reached the           no rule reads ``repl_by``, and the normal    cycles, and at the top with R v3
       slice                                              operation example is rewritten (sections     offered early and in the cycle of
                                                          5.10, 5.10.1 and 5.10.2)                     F v2
2      a late fill below the ack of v2 was       Medium   stated as a limit of the record in section   sequences 12 and 13, with
       carried, and a fill resolved before a              5.10.3, with how a receiver detects both     ``class`` and bit 159 checked in
       late ack of v2 was not, against the                cases from ``class``, bits 159 and 154 and   every update
       exchange's order                                   ``seq``
3      bit 159 was set for a carry that removed  Medium   bit 159 with bit 154 set now means that a    sequence 1, steps 8 and 9,
       nothing, a frozen receiver read it as a            carried fill changed LIVE, and a table gives sequence 5, steps 6 and 7, and
       new record, and the reduced version could          its value in every case. The replacing       sequence 6, steps 1, 5 and 6
       not be found                                       version is LIVE's. Interface Changes,
                                                          section 2, says what a frozen receiver sees
                                                          and requires every receiver to be changed
                                                          before release. The width stays 160 bits
4      the ``price`` bit was undefined for a     Low      the bit compares with REPL's price only and  sequence 1, steps 6 and 8, and
       fill of v1 at 100 or 101 with REPL v1 at           is clear for a claimed REPL (section         sequence 7, step 5
       100 and LIVE v2 at 101                             5.10.2), with the edit of section 5.5 listed
                                                          in Interface Changes, section 5
5      the remembered rejects were checked only  Medium   a fill never writes PEND (section 5.10.4).   sequences 10 and 11, both timings,
       inside the record, and sequence 3 broke            Sequence 10 keeps the engine limits and      with NOMATCH in the last step as
       the engine limits of section 5.8                   turns into NOMATCH at step 18 when a carry   the result of a faulty carry
                                                          clears mask bit 16. Its ask-side copy,
                                                          sequence 11, is run at the slice only,
                                                          because mask bits 48 to 63 hold no version
                                                          with a registration on its way under the
                                                          limits
6      every carried fill was on the bid side,   Low      carries on the ask side in sequences 2, 5,   sequences 2, 5, 8, 9 and 11, both
       and no sequence had a REPL claim carried           8 and 11, a REPL claim into a registered     timings, and the coverage table of
       into a registered LIVE, a REPL claim               LIVE after a stale ``repl_by`` in sequence   section 5.10.5 with its side
       newer than LIVE or a stale ``repl_by``             8, and a REPL claim newer than LIVE in       column
                                                          sequence 9. A saturated PEND needs no test,
                                                          because PEND takes no carry
7      sections 3.1, 5.5, 5.9 and 5.10 and the   Low      section 3.1 is kept, because no rule reads   none beyond items 1 and 6
       APPLIED code disagreed, a stale                    ``repl_by`` and section 5.10.1 says why. The
       ``repl_by`` was given a wrong reason, not          edits of sections 5.5 and 5.9 and of the
       every way REPL is overwritten was named,           APPLIED and OVERFILL meanings are listed for
       and "unchanged" hid a new sequence number          the merge in Interface Changes, section 5.
                                                          Sections 5.10.1, 5.10.3 and 5.10.5 are
                                                          corrected
====== ========================================= ======== ============================================ ==================================

The cases that the review found to pass were worked again under the
revised rule and give the outcomes that it lists. Its case 13 now rests on
sequence 10 of section 5.10.5, which replaces the former sequence 3.
