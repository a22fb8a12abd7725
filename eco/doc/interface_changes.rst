=======================================================================
Quote Acknowledgment Reconciler: Interface Changes for the Replace Rule
=======================================================================

1. Position Update
==================

The replace rule (Quote Acknowledgment Reconciler: Specification, section
5.10) carries a fill of the version in REPL into LIVE when LIVE holds a
newer version. The position update reports a carried fill that changed LIVE
in bit 159. The update stays 160 bits, and every other field keeps its bits
and meaning (Quote Acknowledgment Reconciler: Interface, section 3). The
changed field is given below.

=========== ========= ========================================================
Bits        Field     Meaning
=========== ========= ========================================================
[159]       new or    with bit [154] clear, the record was empty before the
            carried   event. With bit [154] set, the event is a fill that the
                      replace rule carried into LIVE and that changed LIVE
=========== ========= ========================================================

Bit [154] is ``repl_valid`` in the ``state`` field of the same update. The
value of bit 159 in each case is given below.

=============================================== ========= ====================
Case                                            Bit 154   Bit 159
=============================================== ========= ====================
record empty before the event                   0         1
record not empty before the event               0         0
fill carried into a registered LIVE whose size  1         1
on the fill's side was above 0, qty above 0
fill carried into a claimed LIVE whose deficit  1         1
on the fill's side was below 65,535, qty
above 0
every other update, a carry that found LIVE's   1         0
size at 0 or its deficit at 65,535 included
=============================================== ========= ====================

The two meanings never meet. A record that was empty before an event holds
no REPL after it, because the first event on a record claims LIVE or PEND
and no rule fills REPL from an empty record. A carried fill always leaves
REPL valid, because it names REPL or claims it.

When bit 159 reports a carry, LIVE's size on the fill's side fell by qty,
saturating at 0, or, for a claimed LIVE, its deficit grew by qty, saturating
at 65,535. The amount and LIVE's new size are not in the update. LIVE's new
size is reported in ``remaining`` by the next event that names LIVE's
version. The replacing version is the version in LIVE, which the receiver
has from the last update of the series that made a version LIVE. That
update is an ack with result APPLIED and ``slot`` PEND or REPL, or an ack,
fill or cancel with result CLAIMED that claimed LIVE. The carry does not
depend on bit 155 (``repl_by``), which keeps its meaning.

2. Receivers Built to the Frozen Interface
==========================================

Every update whose bit 159 is clear has the format and meaning of the frozen
interface. Its sizes follow the exchange's new rule, so ``remaining`` of a
later event of LIVE's version, and an OVERFILL of that version, can differ
from what the frozen design gave.

An update of a carried fill that changed LIVE reaches a receiver built to
the frozen interface with bit 159 set, bit 154 set and result APPLIED,
OVERFILL or CLAIMED. Reading bit 159 alone, such a receiver takes the update
for the first event of a record that was empty, and it would drop what it
holds for the series. The frozen interface never sets bit 159 together with
bit 154, and a first event never gives ``slot`` REPL or result APPLIED or
OVERFILL, so a receiver that checks these fields finds the update
inconsistent. Every receiver must therefore be changed to read bit 159
together with bit 154 before the ECO is released.

No encoding within the 160 bits is safe from a receiver built to the frozen
interface. Every field other than bit 159 is defined for every fill against
REPL, and the result must stay APPLIED, OVERFILL or CLAIMED, because the top
counts OVERFILL by its code in OVERFILLS and is frozen. Bit 159 with bit 154
set is the one combination that the frozen interface never produces, and a
frozen receiver that ignores bit 159 misses only the report of the carry.

3. Result Codes
===============

No result code changes, and code 7 stays unused. A fill against REPL
reports APPLIED, OVERFILL or CLAIMED for the named version, with or without
the carry. A code of its own for the carry would hide which of these three
applies. A carry that takes LIVE's size to 0 is not an overfill, so
OVERFILLS keeps its meaning. ``remaining`` keeps its meaning as the size of
the named version after the update.

4. Unchanged
============

The ports of ``qar_top`` and of ``qar_slice`` keep their names, widths,
timing and latency. The exchange event, the registration, the exception
records, the registers and the counters are unchanged. The top passes bit
159 from the slices to ``pos_data`` without reading it, so the change lies
within the slice.

5. Edits When the ECO Is Merged
===============================

When the ECO is merged, the existing text of the specification and of the
interface changes as listed below. Section 3.1 of the specification keeps
its text, and section 5.9 keeps its text except for its last sentence.

* Specification, section 5.5. After the first table, the sentence "A fill
  that this section resolves against REPL can also change LIVE by the
  replace rule (section 5.10)." is added. The paragraph on the ``price`` bit
  gets the sentence "A fill against REPL compares with REPL's price only,
  also when the replace rule carries it into LIVE (section 5.10.2)."
* Specification, section 5.9. The last sentence becomes "The design records
  it and reports it in the update, and no rule reads it. The replace rule of
  section 5.10 does not read it either, because it compares the versions of
  LIVE and REPL."
* Interface, section 3, field table. The row of bit [159] is replaced by the
  row in section 1 above, and the two tables of section 1 follow the field
  table.
* Interface, section 3, result code table. The meaning of APPLIED becomes
  "the event changed the slot that it names, and a fill carried into LIVE
  also changed LIVE (bit 159)". The meaning of OVERFILL becomes "fill or
  cancel larger than the remaining size of the named version; size now 0".
