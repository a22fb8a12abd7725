==================================================
Quote Acknowledgment Reconciler: Interface
==================================================

1. Ports of qar_top
===================

The top level ``qar_top`` has one parameter, ``SLICES`` (8, accepted 6 to 8).
Its ports are listed below by interface. All ``clk`` ports are sampled and
driven on the rising edge of ``clk``, and all register port signals on the
rising edge of ``cfg_clk``.

============== ===== ====== ======= ==========================================
Port           Dir   Width  Clock   Function
============== ===== ====== ======= ==========================================
clk            in    1              core clock, 1.111 ns
rst_n          in    1              core reset, asynchronous assert, low
cfg_clk        in    1              register port clock, 10 ns
cfg_rst_n      in    1              register port reset, asynchronous, low
ev_valid       in    1      clk     exchange event present
ev_data        in    112    clk     exchange event (section 2)
pos_valid      out   1      clk     position update present
pos_data       out   160    clk     position update (section 3)
leg_valid      in    1      clk     registration offered
leg_data       in    112    clk     registration (section 4)
leg_ready      out   1      clk     registration can be taken
exc_valid      out   1      clk     exception record offered
exc_data       out   64     clk     exception record (section 5)
exc_ready      in    1      clk     exception record can be taken
csr_req        in    1      cfg_clk register request
csr_we         in    1      cfg_clk write (1) or read (0)
csr_addr       in    16     cfg_clk byte address
csr_wdata      in    32     cfg_clk write data
csr_ack        out   1      cfg_clk register acknowledge
csr_rdata      out   32     cfg_clk read data, valid while csr_ack is high
scan_en        in    1      both    scan shift enable, clock gate test enable
scan_in        in    12     both    scan chain inputs
scan_out       out   12     both    scan chain outputs
============== ===== ====== ======= ==========================================

In the RTL ``scan_out`` is driven low and ``scan_in`` is not read. Chains are
stitched in the layout. ``scan_en`` is held low in functional operation.
While ``scan_en`` is high, ``pos_valid`` and ``pos_data`` are held low, so
that the receiver takes no update from the shifting chains.

2. Exchange Event
=================

An event is taken in every cycle in which ``ev_valid`` is high at a rising
edge of ``clk``. There is no ready signal, and events are never refused,
except while the core is in reset (section 8). Its fields are given below.

=========== ======= ==========================================================
Bits        Field   Meaning
=========== ======= ==========================================================
[1:0]       kind    0 ack, 1 reject, 2 fill, 3 cancel
[12:2]      series  series index; bits [10:8] of the series select the slice
[20:13]     version quote version, compared in 8-bit serial arithmetic
[52:21]     seq     session sequence number, 32-bit serial arithmetic
[53]        side    0 bid, 1 ask (fill and cancel)
[69:54]     qty     filled or cancelled quantity (fill and cancel)
[85:70]     price   execution price (fill)
[111:86]    match   exchange match identifier, returned in the update
=========== ======= ==========================================================

``side`` and ``qty`` are read for fills and cancels, and ``price`` for fills.
In an ack or a reject they are copied to the update but change nothing.

3. Position Update
==================

Every event that is dispatched to a slice produces exactly one position
update, ``pos_valid`` high for one cycle, 10 cycles after the event was taken
(section 7). While ``pos_valid`` is low, ``pos_data`` is all zeros. The
fields are listed below.

=========== ========= ========================================================
Bits        Field     Meaning
=========== ========= ========================================================
[2:0]       result    result code, table below
[3]         price     a fill drew on a registered slot whose quoted price on
                      the event's side differs from the event's price
[5:4]       kind      the event's kind
[7:6]       class     0 fresh, 1 late, 2 repeat (section 6 of the specification)
[9:8]       slot      slot that the event matched: 0 none, 1 LIVE, 2 PEND, 3 REPL
[20:10]     series    the event's series
[28:21]     version   the event's version
[60:29]     seq       the event's sequence number
[61]        side      the event's side
[77:62]     filled    filled quantity: the event's qty for a fill that is not
                      dropped as a duplicate, else 0
[109:78]    notional  filled times the event's price, unsigned 32 bits
[125:110]   remaining size left on the event's side of the named version
                      after the update (specification, section 5.5)
[151:126]   match     the event's match identifier
[158:152]   state     the record's state bits [254:248] after the update
                      (specification, section 3.1)
[159]       new       the record had not been written since reset
                      (Specification, section 3.3). A record whose slots
                      were all emptied by events is not new
=========== ========= ========================================================

The result codes are given below. The rules that produce them are in section
5 of the specification.

==== =========== =============================================================
Code Name        Meaning
==== =========== =============================================================
0    APPLIED     the event changed the slot that it names
1    OVERFILL    fill or cancel larger than the remaining size; size now 0
2    NOMATCH     no slot holds the version, and it is not newer than them all
3    STALE       ack or reject that changes nothing (old or repeated version)
4    DUPLICATE   repeat at or below the last applied number; record unchanged
5    CLAIMED     the version's registration has not arrived; a claim holds it,
                 or a reject claim remembers it
6    LOST        a reject that the record could not remember, or a reject
                 claim that dropped remembered rejects; a REJECT_LOST
                 exception record is made (section 5)
==== =========== =============================================================

4. Registration
===============

A registration is taken at a rising edge of ``clk`` at which ``leg_valid`` and
``leg_ready`` are both high. ``leg_valid`` may fall before its registration
is taken. ``leg_data`` must be stable while ``leg_valid`` is high and
``leg_ready`` is low. Registrations produce no position update.

=========== ========= ========================================================
Bits        Field     Meaning
=========== ========= ========================================================
[10:0]      series    series index
[18:11]     version   quote version
[34:19]     bid_price bid price
[50:35]     bid_size  bid size
[66:51]     ask_price ask price
[82:67]     ask_size  ask size
[111:83]    tag       quote tag, returned only in a LEG_NO_SLICE exception
=========== ========= ========================================================

With ``SLICES`` = 8 every slice index names a slice, so no LEG_NO_SLICE record
is made and the tag is not read: synthesis removes its path, and the netlist
has no connection to ``leg_data[111:83]``. The tag is read at 6 or 7 slices.

The quoting engine must keep the limits of section 5.8 of the
specification on each series. A version counts as registered once this port
has taken it, and a leg must not be sent to the exchange before then. A
history in which the record cannot remember a rejected version produces an
update with result LOST and a REJECT_LOST exception record.

``leg_ready`` is a registered output. It is low while the core is in reset.
Outside reset, at each rising edge of ``clk`` it is set high when the
registrations in the queue, in ``leg_in`` and in ``leg_mid`` (Specification,
section 7.2), with one more while ``leg_ready`` is high, number seven or
fewer, and low otherwise. Under the sustained workload of one event and one
registration for another slice in every cycle it stays high.

5. Exception Record
===================

Exception records leave through a valid/ready interface. A record is
transferred at a rising edge of ``clk`` at which ``exc_valid`` and
``exc_ready`` are both high. ``exc_valid`` and ``exc_data`` do not change
while ``exc_valid`` is high and ``exc_ready`` is low. ``exc_data`` is zero
after reset and holds the last record while ``exc_valid`` is low. Records
leave in the order in which they were made. The layouts are given below.

==== ============== ===========================================================
Code Name           Fields
==== ============== ===========================================================
1    GAP            [35:4] first missing number, [63:36] count
2    GAP_UNTRACKED  as GAP; the range table was full, so the range is not held
3    RANGE_LOST     as GAP; part of a held range abandoned at a split
4    EVENT_NO_SLICE [35:4] seq, [46:36] series, [54:47] version, [56:55] kind
5    LEG_NO_SLICE   [14:4] series, [22:15] version, [51:23] tag
6    REJECT_LOST    [35:4] seq, [46:36] series, [54:47] version of a reject
                    whose update has result LOST
==== ============== ===========================================================

Bits [3:0] hold the code. Bits that a layout does not name are 0. A count
saturates at 2^28 - 1.

The exception queue holds 16 records. The record of an event or a
registration taken at edge 0 enters the queue at edge 5, and a REJECT_LOST
record at edge 13 of its reject. ``exc_valid`` rises at that edge when the
queue was empty. A record that finds the queue full is dropped and counted in
EXC_DROPS. A record that leaves the queue at the same edge does not make room
for it. At most one record enters the queue in a cycle. When one cycle
produces several, the first in the order sequence check, event dispatch,
registration dispatch, position update is queued and the others are dropped
and counted. A REJECT_LOST record is made from the reject's position
update. It competes with the records of the event taken eight cycles after
the reject, and comes last among them.

6. Register Port
================

6.1 Handshake
-------------

The register port uses a four-phase handshake on ``cfg_clk``. The host sets
``csr_we``, ``csr_addr`` and ``csr_wdata`` and then raises ``csr_req``, holding
all four stable until ``csr_ack`` is high. The access is performed once in the
``clk`` domain. ``csr_ack`` then rises with ``csr_rdata`` valid (0 for a
write). The host lowers ``csr_req``, and ``csr_ack`` falls. A new request may
be raised once ``csr_ack`` is low. ``csr_ack`` and ``csr_rdata`` are driven
from ``cfg_clk`` registers.

6.2 Registers
-------------

Registers are 32 bits wide at word addresses. Address bits [1:0] are ignored.
An address that is not listed reads as 0 and ignores writes. Bits that a
register does not name read 0. The map is given below.

======= ============ ====== ====================================================
Address Name         Access Function
======= ============ ====== ====================================================
0x0000  ID           RO     0x5141_5200 plus SLICES
0x0004  CONTROL      WO     bit 0 writes 1 to clear every counter; reads 0
0x0008  SEQ_EXPECT   RW     expected sequence number (section 6.3)
0x000C  STATUS       RO     bit 0 expected number valid, [8:4] ranges held,
                            [20:16] exception records queued
0x0010  EVENTS       RO     events taken at the event port
0x0014  LEGS         RO     registrations taken at the registration port
0x0018  GAPS         RO     gaps found (codes 1 and 2)
0x001C  LATE         RO     events classed late
0x0020  REPEATS      RO     events classed repeat
0x0024  EXC_DROPS    RO     exception records dropped
0x0028  DUPLICATES   RO     position updates with result DUPLICATE
0x002C  OVERFILLS    RO     position updates with result OVERFILL
======= ============ ====== ====================================================

Counters are 32 bits and wrap. A core reset and a CONTROL write clear them.
A core reset also sets SEQ_EXPECT to 0.

6.3 Collisions
--------------

A write of SEQ_EXPECT loads the expected number, marks it valid and empties
the range table. When an event is classified in the same cycle, the event is
classified against the old state, and the written value replaces the state
that the event would have left. A counter that is cleared in a cycle in which
it would also count reads 0 afterwards. A read returns the state in the cycle
in which the access is performed in the ``clk`` domain.

7. Timing at the Ports
======================

The port budgets are the specification's and are given below for the
functional mode, against ``clk`` unless named.

================== ============== =============== ============================
Interface          Input delay    Output delay    Reference
================== ============== =============== ============================
ev_*               722 ps         n/a             mean register clock
pos_*              n/a            722 ps          clock pin
leg_*              555 ps         555 ps          mean register clock
exc_*              444 ps         444 ps          mean register clock
csr_* (cfg_clk)    4.0 ns         4.0 ns          mean register clock
scan_* (shift)     5.0 ns         5.0 ns          mean register clock
================== ============== =============== ============================

The latency from the edge that takes an event to the edge at which the
receiver samples its ``pos_valid`` is 10 cycles. The limit is 12.

8. Reset at the Ports
=====================

The core leaves reset at edge R, the third rising edge of ``clk`` after
``rst_n`` rises (``rst_n`` meeting setup at the first). The reset
synchronizer's output falls with ``rst_n``. The register of ``leg_ready``
is cleared by it at once, and the other registers behind it are reset at the
next rising edge. ``leg_ready`` is therefore low from the fall of ``rst_n``
(or from power-up with ``rst_n`` low) until edge R. After the second rising
edge of ``clk`` that follows either, and until edge R, ``pos_valid`` and
``exc_valid`` are also low, ``exc_data`` is zero and events are ignored.
An event whose ``ev_valid`` is high at edge R is taken. ``leg_ready`` is high
after edge R, so the first registration can be taken at edge R + 1.
``rst_n`` must be low across at least one rising edge of ``clk``. Position
updates already in the pipeline when ``rst_n`` falls are then lost.

The register port leaves reset at the third rising edge of ``cfg_clk`` after
``cfg_rst_n`` rises. A request raised while the core is in reset is held and
performed after edge R. A core reset alone never performs a request twice and
never changes ``csr_ack`` or ``csr_rdata``. A register port reset alone lowers
``csr_ack`` and ``csr_rdata`` after the second rising edge of ``cfg_clk`` that
follows the fall of ``cfg_rst_n``, and leaves the core and its counters
running. ``cfg_rst_n`` must be low across at least two rising edges of
``cfg_clk``, and ``csr_req`` must be low at each of them but the first (the
host is reset with the port). A request in flight when ``cfg_rst_n`` falls is
then performed at most once and never acknowledged. A request raised after
``cfg_rst_n`` rises is served once the port has left reset, also one whose
``csr_req`` is already high at that edge.

9. Changes for the Replace Rule ECO
===================================

The design after the replace rule ECO differs at the ports as given in this
section. Where section 3 and this section differ, this section holds for the
ECO's design: the row of bit [159] in the field table of section 3 becomes
the row in section 9.1, the meaning of APPLIED becomes "the event changed the
slot that it names, and a fill carried into LIVE also changed LIVE (bit
159)", and the meaning of OVERFILL becomes "fill or cancel larger than the
remaining size of the named version; size now 0".

9.1 Position Update
-------------------

The replace rule (Quote Acknowledgment Reconciler: Specification, section
5.10) carries a fill of the version in REPL into LIVE when LIVE holds a
newer version. The position update reports a carried fill that changed LIVE
in bit 159. The update stays 160 bits, and every other field keeps its bits
and meaning (Quote Acknowledgment Reconciler: Interface, section 3). The
changed field is given below.

=========== ========= ========================================================
Bits        Field     Meaning
=========== ========= ========================================================
[159]       new or    with bit [154] clear, the record had not been written
            carried   since reset (section 3). With bit [154] set, the event
                      is a fill that the replace rule carried into LIVE and
                      that changed LIVE
=========== ========= ========================================================

Bit [154] is ``repl_valid`` in the ``state`` field of the same update. The
value of bit 159 in each case is given below.

=============================================== ========= ====================
Case                                            Bit 154   Bit 159
=============================================== ========= ====================
record not written since reset                  0         1
record written since reset                      0         0
fill carried into a registered LIVE whose size  1         1
on the fill's side was above 0, qty above 0
fill carried into a claimed LIVE whose deficit  1         1
on the fill's side was below 65,535, qty
above 0
every other update, a carry that found LIVE's   1         0
size at 0 or its deficit at 65,535 included
=============================================== ========= ====================

The two meanings never meet. A record that had not been written since reset
holds no REPL after its first event, because the first event on a record claims LIVE or PEND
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

9.2 Receivers Built to the Frozen Interface
-------------------------------------------

Every update whose bit 159 is clear has the format and meaning of the frozen
interface. Its sizes follow the exchange's new rule, so ``remaining`` of a
later event of LIVE's version, and an OVERFILL of that version, can differ
from what the frozen design gave.

An update of a carried fill that changed LIVE reaches a receiver built to
the frozen interface with bit 159 set, bit 154 set and result APPLIED,
OVERFILL or CLAIMED. Reading bit 159 alone, such a receiver takes the update
for the first event of a record since reset, and it would drop what it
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

9.3 Result Codes
----------------

No result code changes, and code 7 stays unused. A fill against REPL
reports APPLIED, OVERFILL or CLAIMED for the named version, with or without
the carry. A code of its own for the carry would hide which of these three
applies. A carry that takes LIVE's size to 0 is not an overfill, so
OVERFILLS keeps its meaning. ``remaining`` keeps its meaning as the size of
the named version after the update.

9.4 Unchanged
-------------

The ports of ``qar_top`` and of ``qar_slice`` keep their names, widths,
timing and latency. The exchange event, the registration, the exception
records, the registers and the counters are unchanged. The top passes bit
159 from the slices to ``pos_data`` without reading it, so the change lies
within the slice.
