==================================================
Quote Acknowledgment Reconciler: Models
==================================================

1. Models
=========

Two Murphi models check the record rules and the slice pipeline before the
RTL of the slice is trusted. Both are checked with rumur, which turns a model
into a C verifier that explores every reachable state.

1.1 Record Model
----------------

``model/record.m`` holds one series. Its state is the slice's record for that
series as laid out in section 3 of the specification (Quote Acknowledgment
Reconciler: Specification), the sequence check of section 6.1 and a legal
history.

The quoting engine registers versions in order, with sizes chosen freely, and
never has more than two registered versions that are not yet answered
(section 5.8). The exchange acks or rejects each registered version at most
once, in any order, and it fills or cancels acknowledged versions by any
quantity. A version counts as answered once its ack or reject has reached the
slice, which stands for the emitted position update of section 5.8. Each
event takes the next sequence number. E is valid at 1 before the first event,
as after the SEQ_EXPECT write that section 5.8 requires of a resumed session.

Registrations reach the slice in order, but events can reach it in any order
and any number of times, so acks of successive versions can swap, an event
can arrive late and an event can overtake its own registration. Every
message is resolved by the tables of sections 5.2 to 5.7 as they are
written, including the notes below them and the limits of section 5.8.

The mask of remembered rejects (section 3.1) is held as the set of the
model's versions that a PEND reject claim remembers. A version belongs to
the mask only while it lies 1 to MASK_WIDTH versions below the reject claim,
which stands for the 64 bits of the mask. A new reject claim v that replaces
the claim p adds p to the set and then drops every version more than
MASK_WIDTH below v, which is the shift by v - p of section 5.8. The set is
emptied whenever PEND is emptied or replaced.

The settings are constants at the top of the model. Their defaults are
listed below.

================= ======= ===================================================
Constant          Default Meaning
================= ======= ===================================================
VERSIONS          3       versions registered by the engine
EVENTS            4       events sent by the exchange
SIDES             1       sides with sizes (1 is the bid side alone)
SIZE_MAX          2       largest registered size
QTY_MAX           1       largest fill or cancel quantity
CANCELS           true    cancels are sent as well as fills
FIRST_VERSION     1       number of the first version
UNANSWERED        2       registered versions that may be unanswered at once
ANSWER_SEEN       true    an answer counts only once it has reached the slice
SEQ_LOADED        true    E is valid and set to 1 before the first event
ACKS_AHEAD        true    an ack can reach the slice before its registration
FILLS_AHEAD       true    a fill or cancel can do so
REJECTS_AHEAD     true    a reject can do so
MASK_WIDTH        64      versions below a reject claim that its mask covers
================= ======= ===================================================

ANSWER_SEEN=false counts an answer from the moment the exchange sends it.
This is not the rule of section 5.8, and it is kept to show C5 (section 3.5).

1.2 Pipeline Model
------------------

``model/pipeline.m`` follows one slice cycle by cycle through S0, S1 and S2
(sections 7.2 and 7.3 of the specification). An operation in S0 presents its
read address to its bank and compares its series with the operation in S1.
At the next edge it moves to S1 with the macro's read data, its bit of the
valid array and the registered compare. In S1 it takes the record held in S2
when the compare was equal, else the read data, or zeros when its bit is
clear. It writes its new record back at the edge that moves it to S2, sets
its bit and updates a reference store in one step. An operation can also
write nothing, as a duplicate does, and only a written record is forwarded.
A read and a write of one word at one edge return the old word. Each cycle
takes a new operation on any series or none, and a core reset can come in
any cycle. There is no stall and no bypass other than the one-stage forward.

Its constants are listed below.

========= ======= ============================================================
Constant  Default Meaning
========= ======= ============================================================
SERIES    3       series 0 and 2 in bank 0 (words 0 and 1), series 1 in bank 1
VALUES    2       distinct records that an operation can write
FORWARD   true    S1 uses the forwarded record when the compare was equal
========= ======= ============================================================

1.3 Running the Models
----------------------

rumur comes from the Debian package ``rumur`` (version 2025.02.02 was used)
and must be installed on the machine beforehand. ``model/run.sh`` installs
nothing and stops with an error when rumur, cc or timeout is missing.

Without arguments the script checks both models at their defaults in
``build/model/`` and exits 0 only when both pass. The ``model`` target of the
Makefile calls it in this way. With a model name and NAME=VALUE pairs it
checks one model with those constants changed in a copy. Two threads are
used unless MODEL_THREADS is set. MODEL_ERRORS=N lets the verifier go on past
the first failing state and count up to N of them without traces, so that
the whole state space of a failing model can be measured.

A run fails when the verifier reports an error, a deadlock or a liveness
failure, when it takes longer than 300 s and when its log holds no state
count. Both models pass at their defaults, so the script and the ``model``
target exit 0.

2. Properties
=============

The properties are given below. Invariants hold in every reachable state.

======== ========== ===================================================
Model    Checked as Property
======== ========== ===================================================
record   invariant  Valid slots hold distinct versions
record   invariant  PEND is newer than LIVE when both are valid
record   invariant  Claim bits are set only on valid slots
record   invariant  Every remembered version lies in the mask of the
                    PEND reject claim and was rejected
record   invariant  A held version carries exactly the fills and
                    cancels applied against it (as its deficit when
                    claimed)
record   invariant  Once every message is delivered, LIVE holds the
                    newest acknowledged version, not claimed, with its
                    registered sizes less every fill and cancel against
                    it, saturated at 0
record   assertion  The last applied number never falls
record   liveness   Every state can go on to deliver every message
both     deadlock   Some rule can always fire
pipeline invariant  S1 sees exactly the record of the reference store
pipeline invariant  A forwarded record is that of the same series in S2
pipeline invariant  The valid array marks the records written since
                    reset
pipeline invariant  Every record read through the valid array equals
                    the reference store
======== ========== ===================================================

3. Findings That Changed the Specification
==========================================

The record model, checked against earlier rules, found the six
counterexamples below. Each led to a revision of the specification, which is
named at the end of its section. A seventh, C7, is given in section 5 with
the checks of its revision, and section 5.3 gives C8, which the
specification accepts.
Each is the shortest sequence of messages, as the slice receives them, that
breaks a property. Versions are v1 to v3, and a sequence number gives the
exchange's order.

3.1 C1, Three Registrations Push Out an Acknowledged Version
------------------------------------------------------------

The engine registers v1, v2 and v3, and the exchange acks v1 (seq 1) and
answers nothing else. The messages are listed below.

==== ===================== ================================================
Step Message               Record afterwards
==== ===================== ================================================
1    registration v1       PEND v1
2    registration v2       PEND v2, REPL v1
3    registration v3       PEND v3, REPL v2
4    ack v1, seq 1         unchanged, NOMATCH
==== ===================== ================================================

LIVE stays empty although v1 is acknowledged. v1 left the record at step 3,
and an ack that is neither newer than every slot nor older than LIVE has no
row but NOMATCH. When v3 and then v2 are rejected after step 3, the record
is empty, so the late ack of v1 claims LIVE, and the claim is never settled
because its registration has already passed.

Section 5.8 answers C1 with the engine's limit of two unanswered registered
versions, which excludes this history. C5 (section 3.5) is a form of it that
the limit excludes only when an answer is counted at the reconciler.

3.2 C2, a Fill Ahead of a Late Registration Is Lost
---------------------------------------------------

The exchange acks v1 (seq 1) and v2 (seq 2) and fills 1 of v1 (seq 3). v1 is
registered with a bid size of 1. The messages are listed below.

==== ===================== ================================================
Step Message               Record afterwards
==== ===================== ================================================
1    ack v2, seq 2         LIVE v2 claimed, CLAIMED
2    fill v1, seq 3, qty 1 unchanged, NOMATCH
3    registration v1       REPL v1 with bid size 1
==== ===================== ================================================

The fill at step 2 was applied and counted, so the size should be 0. Later
fills of v1 report a remaining size 1 too high and can miss an overfill.

Section 5.3 (third paragraph) and the fourth row of the table in section 5.5
answer C2. The fill at step 2 now claims REPL with a deficit of 1, and the
registration at step 3 settles it to a size of 0.

3.3 C3, a Reject Claim Hides an Older Ack
-----------------------------------------

The exchange acks v1 (seq 1) and rejects v2 (seq 2). The messages are listed
below.

==== ===================== ================================================
Step Message               Record afterwards
==== ===================== ================================================
1    reject v2, seq 2      PEND v2 as a reject claim, CLAIMED
2    ack v1, seq 1         unchanged, NOMATCH
3    registration v1       REPL v1
4    registration v2       PEND empty
==== ===================== ================================================

LIVE stays empty although v1 is acknowledged, because the reject claim
counted as a slot in the test "newer than every slot".

Section 5.3 (first paragraph) answers C3. A reject claim in PEND no longer
counts against an ack, fill or cancel, so step 2 claims LIVE for v1 and the
reject claim stays in PEND. Step 3 settles LIVE and step 4 empties PEND.

3.4 C4, Numbers Below the First Event After Reset
-------------------------------------------------

With SEQ_LOADED=false, E is not valid when traffic starts, as after a core
reset without a SEQ_EXPECT write. The exchange acks v1 (seq 1) and fills 1
of v1 (seq 2). The messages are listed below.

==== ===================== ================================================
Step Message               Record afterwards
==== ===================== ================================================
1    registration v1       PEND v1
2    fill v1, seq 2, qty 1 fresh, E becomes 3, PEND size falls, APPLIED
3    ack v1, seq 1         repeat at or below 2, DUPLICATE
==== ===================== ================================================

The first event loads E whatever its number, so no range is held for the
numbers below it, and here LIVE stays empty.

Section 5.8 (second paragraph) answers C4 by requiring SEQ_EXPECT to be
loaded before traffic, which the model's default SEQ_LOADED=true stands for.
The sequence rules are unchanged, so SEQ_LOADED=false still gives C4.

3.5 C5, an Ack Still on Its Way When the Third Registration Arrives
-------------------------------------------------------------------

With the limit of section 5.8 counted in the exchange's order
(ANSWER_SEEN=false), the engine registers v1 and v2, the exchange acks v1
(seq 1), and the engine then registers v3. Only v2 and v3 are unanswered
when v3 is registered. The messages are listed below.

==== ===================== ================================================
Step Message               Record afterwards
==== ===================== ================================================
1    registration v1       PEND v1
2    registration v2       PEND v2, REPL v1
3    registration v3       PEND v3, REPL v2
4    ack v1, seq 1         unchanged, NOMATCH
==== ===================== ================================================

This is C1 with the ack sent before the third registration. The slice
learns of an answer only when its event arrives, and a registration can
arrive first. For the record, v1, v2 and v3 are then all unanswered, and v3
pushes v1 out. The held-version property fails in the same situation, when
a fill of v1 reports NOMATCH and a later fill of v1 claims REPL, so that the
claim holds only the second quantity.

Section 5.8 (first paragraph) answers C5. A version counts as answered only
once the reconciler has emitted the update of its ack or reject, so v1 is
still unanswered at step 3 and the engine must not register v3 yet. The
model's default ANSWER_SEEN=true stands for this rule. ANSWER_SEEN=false
still gives C5.

3.6 C6, a Late Registration of a Rejected Version
-------------------------------------------------

The engine registers v1 and v2, and the exchange acks v1 (seq 1) and
rejects v2 (seq 2). Once the reject of v2 has reached the slice, the engine
registers v3, which the exchange rejects (seq 3). The messages are listed
below.

==== ===================== ================================================
Step Message               Record afterwards
==== ===================== ================================================
1    registration v1       PEND v1
2    reject v2, seq 2      PEND v2 as a reject claim, REPL v1, CLAIMED
3    reject v3, seq 3      PEND v3 as a reject claim, CLAIMED
4    registration v2       REPL v2
5    registration v3       PEND empty
6    ack v1, seq 1         unchanged, NOMATCH
==== ===================== ================================================

LIVE stays empty although v1 is acknowledged. The reject claim of v3
replaced that of v2 at step 3, so the registration of v2 no longer finds its
reject, and the row of section 5.7 for a registration older than a held
version placed it in REPL over v1.

The REPL free test of sections 5.3 (third paragraph), 5.5 (fourth row) and
5.7 (now the sixth row) answered C6 first. A late registration, fill or
cancel takes REPL only when REPL is free, which means empty or older than
both the arriving version and LIVE. At step 4 REPL holds v1 and LIVE is
empty, so the registration of v2 is dropped. C7 (section 5.1) is a form of C6
that this test alone does not close.

Under the current rules the reject claim of v3 remembers v2 (sections 5.3
and 5.8), and the registration of v2 is dropped by the fifth row of section
5.7 before the REPL free test is reached. The record after each step is
listed below.

==== ===================== ================================================
Step Message               Record afterwards
==== ===================== ================================================
1    registration v1       PEND v1
2    reject v2, seq 2      PEND v2 as a reject claim, REPL v1, CLAIMED
3    reject v3, seq 3      PEND v3 as a reject claim remembering v2,
                           REPL v1, CLAIMED
4    registration v2       PEND v3 as a reject claim remembering none,
                           REPL v1
5    registration v3       PEND empty, REPL v1
6    ack v1, seq 1         LIVE v1, REPL empty, APPLIED
==== ===================== ================================================

A replay of these six messages on a copy of the model in ``build/model/``
gives the records above.

4. Results
==========

4.1 Current Rules
-----------------

The runs below were made with ``model/run.sh`` on the rules with the
remembered rejects, naming the settings that were changed. VERSIONS is 3
unless stated. The defaults row is the ``model`` target, which uses two
threads, and the other runs used three threads unless marked. Runs marked
"1 thread" used MODEL_THREADS=1, which gives the shortest trace. Runs marked
"whole" used MODEL_ERRORS=100000000 and explored the whole state space of a
failing model, counting its failing states. Times are the verifier's
wall-clock times on the shared machine.

======== ============================================== ========== ======== ==================
Model    Settings                                       States     Time     Result
======== ============================================== ========== ======== ==================
record   defaults                                       614,725    14.56 s  passes
record   defaults, 1 thread                             614,725    23.65 s  passes
record   FIRST_VERSION=255                              614,725    12.33 s  passes
record   EVENTS=6 CANCELS=false                         6,181,732  177.14 s passes
record   SIDES=2 SIZE_MAX=1                             4,307,593  108.68 s passes
record   SIDES=2 QTY_MAX=2 SIZE_MAX=1 CANCELS=false     4,307,593  115.86 s passes
record   VERSIONS=4                                     2,476,267  54.90 s  passes
record   REJECTS_AHEAD=false                            494,671    8.78 s   passes
record   VERSIONS=2                                     67,300     1.01 s   passes
record   VERSIONS=2 REJECTS_AHEAD=false                 62,482     0.95 s   passes
record   VERSIONS=2 FILLS_AHEAD=false                   35,782     0.49 s   passes
record   VERSIONS=2 FILLS_AHEAD=false                   1,579      0.01 s   fails, C4
         REJECTS_AHEAD=false SEQ_LOADED=false, 1 thread
record   ANSWER_SEEN=false, 1 thread                    40,279     0.26 s   fails, C5
record   MASK_WIDTH=1, 1 thread                         431,444    7.45 s   fails, mask edge
pipeline defaults                                       12,800     0.22 s   passes
pipeline FORWARD=false, 1 thread                        17         0.01 s   fails
======== ============================================== ========== ======== ==================

Every setting at which C7 failed in section 4.2 now passes, so C7 is closed
at all of them. The figures are for the rules as the specification states
them, and no rule was changed to make a run pass. Each run fitted inside
300 s, the longest at EVENTS=6 with 177.14 s.

The defaults were checked again with three threads (614,725 states,
11.29 s), and VERSIONS=4 with three threads as well. An earlier form of the
model also held the invariant that every remembered version is still on its
way. VERSIONS=4 broke it in 972 states (C8, section 5.3) and no other
property, and since the specification accepts such a bit (section 5.8) the
invariant was taken out.

MASK_WIDTH=1 narrows the mask to one version, so that its edge and the
result LOST are reached with three versions. It fails the LIVE property with
the six messages of C7 (431,444 states, 7.45 s, one thread). This is the
behaviour that section 5.8 expects of a version that the mask cannot hold,
and the run is kept as an expected failure.

With FORWARD=false the pipeline fails when an operation on series 0 follows
a writing operation on series 0 in the next cycle, which shows that the check
sees a missing forward.

4.2 Rules Before the Remembered Rejects
---------------------------------------

The runs below were made with ``model/run.sh`` on the rules with the REPL
free test of section 5.3 and without the mask of section 3.1, naming the
settings that were changed. VERSIONS is 3 unless stated, two threads were
used and the marks are those of section 4.1. Times are the verifier's
wall-clock times on the shared machine.

======== ============================================== ========== ======== ==================
Model    Settings                                       States     Time     Result
======== ============================================== ========== ======== ==================
record   defaults                                       151,385    1.45 s   fails, C7
record   defaults, 1 thread                             433,160    12.19 s  fails, C7
record   defaults, whole                                621,781    10.35 s  1,134 failing
record   FIRST_VERSION=255, whole                       621,781    11.62 s  1,134 failing
record   EVENTS=6 CANCELS=false, whole                  6,214,357  127.30 s 3,753 failing
record   SIDES=2 SIZE_MAX=1, whole                      4,335,817  86.16 s  4,992 failing
record   SIDES=2 QTY_MAX=2 SIZE_MAX=1 CANCELS=false,    4,335,817  86.92 s  4,992 failing
         whole
record   REJECTS_AHEAD=false                            494,671    18.65 s  passes
record   as above, FIRST_VERSION=255                    494,671    18.07 s  passes
record   as above, EVENTS=6 CANCELS=false               5,104,240  251.54 s passes
record   as above, SIDES=2 SIZE_MAX=1                   3,637,301  160.36 s passes
record   as above, SIDES=2 QTY_MAX=2 SIZE_MAX=1         3,637,301  187.73 s passes
         CANCELS=false
record   VERSIONS=2                                     67,336     1.84 s   passes
record   VERSIONS=2 REJECTS_AHEAD=false                 62,482     1.76 s   passes
record   VERSIONS=2 FILLS_AHEAD=false                   35,818     0.86 s   passes
record   VERSIONS=2 FILLS_AHEAD=false                   1,579      0.02 s   fails, C4
         REJECTS_AHEAD=false SEQ_LOADED=false, 1 thread
record   ANSWER_SEEN=false, 1 thread                    40,297     0.34 s   fails, C5
pipeline defaults                                       12,800     0.34 s   passes
pipeline FORWARD=false                                  17         0.01 s   fails
======== ============================================== ========== ======== ==================

Every failing state of the whole runs breaks the LIVE property alone. A copy
of the model without that property, checked at the defaults in
``build/model/``, passes with 622,186 states in 21 s, so the held-version
property, the ownership invariants, the assertion, the liveness check and
the deadlock check hold there. No other property failed in any run above.
With two threads the state count at the first error varies from run to run.

The runs with REJECTS_AHEAD=false pass with the same state counts as on the
earlier rules (section 4.3). C6 and C7 both need a reject ahead of its
registration. The larger settings are those of section 4.3,
cut to stay inside 300 s. Cancels take the same path through the record as
fills, so CANCELS=false leaves out no record behaviour. The passing run at
EVENTS=6 took 251.54 s, which left little margin on a loaded machine.

4.3 Earlier Rules
-----------------

The runs below were made before the REPL free test of section 5.3 was
added and before the limit of section 5.8 was counted at the reconciler, so
their defaults had ANSWER_SEEN=false. C5 and C6 are described in section 3.

======== ============================================== ========== ======== ==================
Model    Settings                                       States     Time     Result
======== ============================================== ========== ======== ==================
record   defaults                                       10,390     0.09 s   fails, C5
record   defaults, 1 thread                             40,296     0.33 s   fails, C5
record   defaults, whole                                1,133,755  16.18 s  17,388 failing
record   FIRST_VERSION=255, whole                       1,133,755  18.48 s  17,388 failing
record   EVENTS=6 CANCELS=false, whole                  12,107,485 220.91 s 283,878 failing
record   SIDES=2 SIZE_MAX=1, whole                      8,064,841  147.04 s 128,256 failing
record   SIDES=2 QTY_MAX=2 SIZE_MAX=1 CANCELS=false,    8,064,841  167.66 s 128,256 failing
         whole
record   VERSIONS=2                                     67,336     1.57 s   passes
record   VERSIONS=2 REJECTS_AHEAD=false                 62,482     1.75 s   passes
record   VERSIONS=2 FILLS_AHEAD=false                   35,818     0.76 s   passes
record   VERSIONS=2 FILLS_AHEAD=false                   1,579      0.01 s   fails, C4
         REJECTS_AHEAD=false SEQ_LOADED=false, 1 thread
record   ANSWER_SEEN=true, 1 thread                     429,343    8.70 s   fails, C6
record   ANSWER_SEEN=true REJECTS_AHEAD=false           494,671    13.94 s  passes
record   as above, FIRST_VERSION=255                    494,671    14.67 s  passes
record   as above, EVENTS=6 CANCELS=false               5,104,240  219.93 s passes
record   as above, SIDES=2 SIZE_MAX=1                   3,637,301  158.96 s passes
record   as above, SIDES=2 QTY_MAX=2 SIZE_MAX=1         3,637,301  162.80 s passes
         CANCELS=false
pipeline defaults                                       12,800     0.29 s   passes
pipeline FORWARD=false, 1 thread                        17         0.01 s   fails
======== ============================================== ========== ======== ==================

At those defaults 12,960 failing states broke the LIVE property and 4,428
the held-version property. SIDES=2 at SIZE_MAX=2, with or without cancels,
and EVENTS=6 with cancels each ran past 300 s with 21 to 27 million states
explored, and EVENTS=5 alone fitted, with 10,654,075 states in 170.29 s
(whole, 185,868 failing).

5. Case C7 and the Remembered Rejects
=====================================

5.1 C7, a Late Registration of a Rejected Version Takes an Empty REPL
---------------------------------------------------------------------

C7 was found on the rules with the REPL free test and before the remembered
rejects. The engine registers v1 and v2, and the exchange rejects v1 (seq 1)
and acks v2 (seq 2). Once the reject of v1 has reached the slice, the engine
registers v3, which the exchange rejects (seq 3). The ack of v2 is then the
only answer not yet seen, so the history keeps the limit of section 5.8.
This was the shortest trace, found with one thread at the defaults. The
messages and the record after each step on those rules are listed below.

==== ===================== ================================================
Step Message               Record afterwards
==== ===================== ================================================
1    reject v1, seq 1      PEND v1 as a reject claim, CLAIMED
2    reject v3, seq 3      PEND v3 as a reject claim, CLAIMED
3    registration v1       REPL v1
4    registration v2       unchanged, stale registration
5    registration v3       PEND empty
6    ack v2, seq 2         LIVE v2 claimed, REPL v1, CLAIMED
==== ===================== ================================================

LIVE ended as a claim whose registration had already passed, so it was never
settled and v2 never got its registered sizes. At step 3 REPL was empty and
therefore free, so the rejected v1 took it. At step 4 REPL held v1 beside an
empty LIVE, which the rule reads as a version still waiting for its ack, and
v2 was dropped. The registration of v2 found the same record at step 4 as in
C6, where it must be dropped because v1 is the acknowledged version. Here v2
must be kept. Once the reject claim of v1 had been replaced at step 2, the
record could not tell the two cases apart.

Sections 3.1, 5.3, 5.4, 5.6, 5.7 (fifth row) and 5.8 of the specification
now answer C7. A reject claim keeps a mask of older rejected versions, and
the claim of v3 remembers v1 when it replaces the claim of v1. The
registration of v1 is then dropped and forgotten instead of taking REPL. The
record after each step under the current rules is listed below.

==== ===================== ================================================
Step Message               Record afterwards
==== ===================== ================================================
1    reject v1, seq 1      PEND v1 as a reject claim, CLAIMED
2    reject v3, seq 3      PEND v3 as a reject claim remembering v1,
                           CLAIMED
3    registration v1       PEND v3 as a reject claim remembering none
4    registration v2       PEND v3 as a reject claim, REPL v2
5    registration v3       PEND empty, REPL v2
6    ack v2, seq 2         LIVE v2, REPL empty, APPLIED
==== ===================== ================================================

REPL stays free for v2 at step 4, and the ack at step 6 swaps it into LIVE
with its registered sizes. The same replay copy as for C6 gives these
records. When the three events arrive in sequence order instead, the ack of
v2 empties the reject claim of v1 before v3 is rejected, so v1 is not
remembered and its registration takes the empty REPL. LIVE still ends right,
as the third paragraph of section 5.8 states, and no property fails.

Before the remembered rejects, a stricter limit was also checked on a copy
of the model in ``build/model/``. There a version counted as unanswered
until both its registration and its answer had reached the slice. That copy
passed at the defaults (420,712 states, 13 s), with FIRST_VERSION=255
(420,712 states, 14 s), with EVENTS=6 CANCELS=false (4,115,728 states,
184 s) and with SIDES=2 SIZE_MAX=1 (2,969,993 states, 115 s). It is not the
rule of section 5.8 and is no longer needed.

5.2 Checks of the Remembered Rejects
------------------------------------

Copies of the model in ``build/model/`` were changed in one rule each and
checked at the defaults with one thread, to show that the properties see the
mask. The first four were checked while the model still held the invariant
that a remembered version is on its way, the last two on the model as it
stands. The copies and their results are listed below.

========================================= ========================================== ======== ======= ===========================
Copy                                      Change                                     States   Time    Result
========================================= ========================================== ======== ======= ===========================
no_fifth_row                              fifth row of section 5.7 removed           5,527    0.04 s  fails, on its way
no_fifth_row_no_mask_invariants           as above, invariants on the mask left out  436,433  6.69 s  fails, LIVE property, C7
no_added_claim                            a new reject claim does not remember p     296,703  4.24 s  fails, on its way
no_added_claim_no_mask_invariants         as above, invariants on the mask left out  436,049  6.62 s  fails, LIVE property, C7
no_fifth_row, current model               fifth row of section 5.7 removed           436,433  8 s     fails, LIVE property, C7
no_added_claim, current model             a new reject claim does not remember p     436,049  7 s     fails, LIVE property, C7
========================================= ========================================== ======== ======= ===========================

Without the fifth row the shortest trace has three messages. The rejects
of v1 and v2 reach the slice ahead of their registrations, the claim of v2
remembers v1, and the registration of v1 then takes the empty REPL while v1
is still remembered. Without p in the mask the rejects of v1 and v3 reach
the slice, the registration of v1 takes the empty REPL, the registration of
v2 is dropped as stale, and the late reject of v2 is then remembered after
its registration has passed. Both copies without the invariants fail with
the six messages of C7 in the order of section 5.1.

5.3 C8, a Late Reject of a Version That Has Left the Record
-----------------------------------------------------------

The engine registers v1 and v2, and the exchange rejects v1 (seq 1) and
acks v2 (seq 2). Once the ack of v2 has reached the slice, the engine
registers v3, which the exchange acks (seq 3). Once that ack has reached the
slice, it registers v4, which the exchange rejects (seq 4). This is the
shortest trace at VERSIONS=4, found with one thread. The messages are listed
below.

==== ===================== ================================================
Step Message               Record afterwards
==== ===================== ================================================
1    registration v1       PEND v1
2    ack v2, seq 2         LIVE v2 claimed, REPL v1, CLAIMED
3    ack v3, seq 3         LIVE v3 claimed, REPL v2 claimed, CLAIMED
4    reject v4, seq 4      PEND v4 as a reject claim, LIVE v3 claimed,
                           REPL v2 claimed, CLAIMED
5    reject v1, seq 1      v1 remembered in the claim of v4, CLAIMED
==== ===================== ================================================

The registration of v1 passed at step 1, and v1 left the record at step 3.
The sixth row of section 5.6 remembers a reject that matches no slot and
lies within 64 versions below a PEND reject claim. The fifth row keeps out a
reject older than a registered LIVE, but here LIVE holds a claim. The record
therefore cannot tell a version whose registration is still on its way from
one that has already left it, and it remembers v1 although no registration
of v1 will follow.

The bit of v1 stays until PEND is emptied or replaced. It changes no later
resolution in the model, and every property holds at VERSIONS=4. A later
reject claim that moves such a bit past the end of the mask reports LOST,
and the top then makes a REJECT_LOST record for a version that was never at
risk. Section 5.8 of the specification accepts this, and the model does not
reach that LOST case.

6. Decisions
============

The specification leaves the points below open, and the models make the
smallest assumption that lets them run.

* Registrations reach the slice once each and in version order. The exchange
  can fill or cancel any acknowledged version by any quantity, also after a
  newer version is acknowledged, so overfills are legal traffic.
* The update of section 5.8 is taken as emitted when its event reaches the
  slice. The engine registers a version only while fewer than two registered
  versions are unanswered, so at most two are unanswered afterwards.
* The sentence of section 5.3 on a PEND reject claim is read as follows.
  PEND keeps a reject claim that is newer than the claimed version and is
  emptied in every other case, a registered PEND having moved to REPL.
* An ack of the version that PEND holds as a reject claim falls to the claim
  row of section 5.4, which empties PEND and its mask. The exchange of the
  model answers each version once, so this ack never arrives.
* A REPL claim is made by the fourth row of the table in section 5.5, after
  the LIVE claim row. "Older than a held version" then follows from the rows
  above it, because no two versions in the model lie 128 apart.
* "REPL free" is read literally for the fourth row of section 5.5 and the
  sixth row of section 5.7. REPL is free when it is empty, or when it is older
  than v and LIVE is valid and newer than REPL. A claimed REPL is treated as
  any other.
* The mask of section 3.1 is held as a set of the model's versions, with its
  64 bits as a distance test (section 1.1). The bit positions and the result
  LOST are not modelled.
* The fifth row of section 5.6 is taken as written, for a reject older than
  an unclaimed LIVE. The note below the table says "older than the reject"
  and "the third row", and it is read as a registered LIVE newer than the
  reject and the fifth row, which is what the table states.
* The sixth row of section 5.6 is taken for every reject that reaches it,
  that is one that matches no slot, is not newer than every slot and is not
  older than an unclaimed LIVE. The seventh row takes the rejects 65 to 127
  versions older than a PEND reject claim, and it changes nothing.
* The fifth row of section 5.7 is reached only by a registration that is
  not newer than every slot, because of the row above it. It tests whether
  the version is in the mask of the reject claim in PEND.
* A claim by an ack, fill or cancel that keeps a newer reject claim in PEND
  (section 5.3) keeps its mask as well, since the remembered rejects leave
  only with the reject claim. Every other way of emptying or replacing PEND
  drops the mask, the fourth row of section 5.7 included.
* The range table is held as the set of missing numbers below E. EVENTS
  numbers form at most EVENTS / 2 ranges, so the 16 entries never fill.
* A duplicate writes nothing, and its record is unchanged. Section 3.3 says
  that every operation writes its record back and sets its bit, with a
  duplicate as the one exception. A duplicate needs ``seq_valid``, which only
  a record written since reset can hold, so its bit is already set. Writing
  nothing and writing the unchanged record back with its bit therefore leave
  the same record and the same valid array, and the models take the first
  reading. The record model returns before any change. In the pipeline model
  an operation that writes nothing neither writes the macro nor sets its
  bit, and it is not forwarded. The pipeline model allows this on any
  record, also one never written, which covers more than a duplicate can do.
* In the pipeline the valid-array bit is read in S0 with the macro and
  registered into S1, so on a collision it is as old as the read data.
* At a reset edge the write of the operation in S1 may or may not happen.
  Both are taken.
* Each bank has one read and one write port, and different words of a bank
  do not affect each other.

7. Limits
=========

The record model leaves out prices, because a claimed slot has none and a
registered one has its own. It leaves out ``repl_by``, which no rule reads
(section 5.9), and it does not check result codes or the fields of the
position update. It holds the bid side alone unless SIDES=2, and the ask
side follows the same rules on its own field. Cancels change the record as
fills do. The 32-bit wrap of sequence numbers, SEQ_EXPECT writes during
traffic, a full range table, other series and the registration queue are
not held. The 8-bit wrap of versions is crossed only with FIRST_VERSION=255,
no two versions lie 128 apart, and the deficit never reaches its 65,535
saturation. The exchange answers versions in any order, which includes
orders that a real exchange may never produce.

With VERSIONS of 5 or fewer no two versions lie more than 4 apart, so at
MASK_WIDTH=64 the edge of the mask is never reached, no remembered version
is dropped and no reject is too old to be remembered. Only the run with
MASK_WIDTH=1 (section 4.1) reaches the edge. The limit of section 5.8 on
registrations still on their way is therefore never tested, and the
registration queue that bounds them is not held. Result codes are not checked, so neither LOST nor the REJECT_LOST
record that follows it is checked.

The pipeline model reduces a record to one value (0 for empty, 1 to VALUES
for a written record and one more for a word never written) and lets an
operation write any value, so it checks where the record comes from and not
the update itself. It holds one slice with three series, takes the four
macros of a bank as one word and stops at S2. Dispatch, S3, S4 and the merge
are not modelled.
