==================================================
Replace Rule ECO: Record Model Results
==================================================

1. Model Change
===============

The patch adds the replace rule (Quote Acknowledgment Reconciler:
Specification, section 5.10) to a copy of the record model, and the frozen
model stays as it is. A fill that section 5.5 resolves against REPL, by
matching REPL or by claiming it, is tested on the record that section 5.5
leaves. When LIVE holds a version newer than the fill's, a registered LIVE's
size on the fill's side falls by the quantity, saturating at 0, and a
claimed LIVE's deficit grows by it. Cancels carry nothing. The model holds
the bid side alone unless SIDES=2.

2. Property
===========

The property is stated from the exchange's meaning of the rule (section
5.10, first paragraphs), not from the record's slots. The exchange holds one
live version of the quote, the newest version that it has acknowledged. A
fill that it sends against an older version is also taken off the version
that is live when the fill is sent. The expected size of a version therefore
counts, besides its own fills and cancels, every fill of an older version
that the exchange sent after acknowledging it and before acknowledging a
newer one, once that fill has reached the slice. Both properties that check
sizes now count these fills: the held-version property for every held slot,
and the LIVE property for the final size of LIVE. Every other property is
unchanged.

Section 5.10.3 names two limits of the record, and the new setting
RULE_LIMITS (default true) leaves them out in the narrowest way found.

* A fill that finds no slot and no claim (result NOMATCH) is expected to
  carry nothing, because the record no longer holds its version.
* A fill that the slice resolves on the other side of the ack of a newer
  version than the exchange sent it may or may not be carried. The fill is
  on the wrong side when that ack was sent first and has not reached the
  slice, or when it was sent later but an ack, fill or cancel of its version
  has already reached the slice. For such fills the property accepts any
  size between carrying none of them and carrying all of them.

Every other fill must be carried exactly as the exchange carries it. With
RULE_LIMITS=false every fill is checked by the meaning alone.

3. Runs
=======

The runs below were made on the patched copy with the commands and the
300 s limit of the frozen model's check script, with two threads unless
marked. Times are wall-clock times on the shared machine.

=============================== ========== ========= ==============================
Settings                        States     Time      Result
=============================== ========== ========= ==============================
defaults                        667,240    22.01 s   passes
defaults, 1 thread              667,240    36.68 s   passes
FIRST_VERSION=255               667,240    22.31 s   passes
SIDES=2 SIZE_MAX=1              4,699,785  237.87 s  passes
VERSIONS=4                      2,716,882  102.31 s  passes
EVENTS=6 CANCELS=false          none       300.06 s  not decided, stopped at the
                                                     limit after about 8.9 million
                                                     states
EVENTS=5 CANCELS=false          1,761,847  75.87 s   passes
RULE_LIMITS=false, 1 thread     4,911      0.04 s    fails, order limit
NOMATCH limit kept, 1 thread    158,408    2.70 s    fails, NOMATCH limit
=============================== ========== ========= ==============================

The frozen model explores 614,725 states at the defaults (Quote
Acknowledgment Reconciler: Models, section 4.1), and the record of which
fills were left out adds the rest. The run at EVENTS=6 did not fit and
counts as failed, so EVENTS=5 was run in its place. The run at SIDES=2
left about 60 s of margin.

4. Mutants
==========

Two copies of the patched model were changed in one line each and checked
at the defaults with one thread. Both fail the held-version property, as
listed below.

================= ===================================== ======= ======= =========================
Copy              Change                                States  Time    Result
================= ===================================== ======= ======= =========================
no carry          the carry into LIVE is removed        4,909   0.04 s  fails, held-version
carry of cancels  cancels against REPL are carried too  4,945   0.05 s  fails, held-version
================= ===================================== ======= ======= =========================

Both traces have the same shape. The exchange acks v1 (seq 1) and v2
(seq 2) and then fills or cancels v1 (seq 3). The ack of v2 reaches the
empty record first and claims LIVE. The fill or cancel of v1 then claims
REPL. Without the carry, LIVE's deficit stays at 0 where the exchange took
the fill off v2. With cancels carried, LIVE's deficit becomes 1 where the
exchange took nothing.

5. Rule and Meaning
===================

Within the limits of section 5.10.3 the rule gives the exchange's sizes in
every run of section 3 that was decided. Outside them the model finds the two limits, and no
other disagreement. The shortest history for each is given below.

With RULE_LIMITS=false the shortest trace is the second case of the order
limit. The engine registers v1 and v2, and the exchange acks v1 (seq 1),
acks v2 (seq 2) and fills v1 by 1 on the bid side (seq 3). Its steps at the
slice are listed below.

==== ===================== ================================================
Step Message               Record afterwards
==== ===================== ================================================
1    fill v1, seq 3        LIVE v1 claimed, deficit 1, CLAIMED
2    ack v2, seq 2, late   LIVE v2 claimed, deficit 0, REPL v1 claimed,
                           deficit 1, CLAIMED
==== ===================== ================================================

The exchange had acknowledged v2 before the fill, so it took the fill off
v2 as well, and LIVE's deficit should be 1.

With the order limit left out and the NOMATCH limit kept, the shortest trace
has a fill whose version never reached the record. The exchange acks v1
(seq 1) and v2 (seq 2), and the engine registers v3 once the ack of v2 has
reached the slice. The exchange then acks v3 (seq 3) and fills v1 by 1
(seq 4). Its steps at the slice are listed below.

==== ===================== ================================================
Step Message               Record afterwards
==== ===================== ================================================
1    ack v2, seq 2         LIVE v2 claimed, CLAIMED
2    ack v3, seq 3         LIVE v3 claimed, REPL v2 claimed, CLAIMED
3    fill v1, seq 4        unchanged, NOMATCH
==== ===================== ================================================

The exchange took the fill off v3, and LIVE keeps 1 more than the exchange
holds. Section 5.10.3 speaks of a version that has left the record, while
here v1 never entered it, because its ack is still on its way. The rule
that a fill is carried only while its version is in REPL covers the case.

An earlier form of the order test counted only acks as showing the ack of
a newer version. It failed in 18,496 states on the first case of the order
limit with LIVE made by a fill. The exchange acks v1 (seq 1), fills v1
(seq 2), acks v2 (seq 3) and fills v2 (seq 4). The fill of v2 reaches the
slice first and claims LIVE, and the late fill of v1 then claims REPL and
is carried into v2, although the exchange sent it before acknowledging v2.
Section 5.10.3 lets a receiver find this case from the update that made
LIVE's version LIVE, which can be a fill with result CLAIMED, so the test
now counts fills and cancels as well.

6. What the Model Leaves Out
============================

The model leaves out the parts of the rule listed below.

* Prices and the ``price`` bit. The rule compares the fill's price with
  REPL's quoted price only, and the model holds no prices.
* Bit 159, bit 154 and every other field of the update, including the
  result codes and ``remaining``. Whether a carry changed LIVE is not
  checked, only the sizes that it leaves.
* The deficit saturation at 65,535. A deficit cannot exceed the quantities
  of the history, so a carry into a claimed LIVE never reaches it, and
  sequence 6 of section 5.10.5 is not covered.
* Versions 128 apart, for which section 5.10.1 carries nothing. No two
  versions of the model lie that far apart.
* ``repl_by``, which the rule does not read, and the bit positions of the
  remembered rejects in the size fields of a PEND reject claim, which the
  model holds as a set. A carry that wrote those fields (section 5.10.4 and
  sequences 10 and 11 of section 5.10.5) therefore cannot be seen.
* The one-cycle record update and the forwarding of section 5.10.4. The
  model applies each event at once, and the pipeline model is unchanged.
* The exchange's own order of acks. The live version is taken as the
  newest acknowledged one, also when the exchange acknowledges an older
  version after a newer one, which a real exchange may never do.
* Quantities above 1, sizes above 2 (above 1 with two sides), more than
  four versions and more than five events in the runs that decided.
