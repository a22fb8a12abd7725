==================================================
Replace Rule ECO: Review Answers
==================================================

1. Replace Rule Review
======================

The replace rule was reviewed by working directed cases on one series
through its draft. Each finding below gives the failing case, its severity,
the fix made to the draft and the test that must show the fix holds.
Sections are those of Quote Acknowledgment Reconciler: Specification, with
the replace rule as section 5.10, and "Interface Changes" is Quote
Acknowledgment Reconciler: Interface Changes for the Replace Rule.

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
