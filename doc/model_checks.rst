.. ==========================================================================
.. model_checks.rst : Murphi model checks of the link protocol
.. ==========================================================================

=========================
Lutetium-HUB Model Checks
=========================

1 Models
========

The sequence, retry and credit rules of the link layer (Lutetium-HUB Interface
Specification, section 5.6) are checked with two Murphi models before the
receive header and transmit RTL is closed. A third model checks the early free
report of ring words (Lutetium-HUB Specification, section 5.6). The first
model holds the messages between two link partners. The second holds the
receive header unit of one port, cycle by cycle, with its tables. Rumur
explores every reachable state of each model, once with the SuperSpeedPlus
rules (Gen 2) and once with the SuperSpeed rules (Gen 1). A message or input
that a state does not expect stops the check with an error.

1.1 Link messages
-----------------

``formal/link.m`` contains two partners, each with a transmitter and a
receiver, and a channel in each direction. A channel has a header lane for
header packets and LRTY, and a link command lane for LGOOD, LBAD and LCRD.
Each lane is a FIFO, and a link command can pass a waiting packet as the
link rules allow. The channel can corrupt one header packet in flight, which
its receiver then sees with a bad CRC-16.

The transmitter numbers each new header, holds it in a retry slot of its
class until the matching LGOOD, and sends it only while it holds a credit of
that class. On LBAD it sends LRTY and then every held header again, oldest
first, marked as retried and without a new credit. The receiver accepts a
good header with the expected number, uses one of the credits it has
outstanding for the class and answers LGOOD. It answers any other header
with LBAD and ignores header packets until LRTY. Accepted packets wait in
the receive header slots until the top takes them, and every credit that the
credit rule allows is advertised at once.

The properties below are checked in every state.

=============== ===================================================================
Property        Check
=============== ===================================================================
ownership       a retry slot is freed only by the LGOOD of a delivered header,
                no header is sent into a full retry class, no header is accepted
                without an outstanding credit, credit letters arrive in order
                and a partner never holds more credits than the receiver has slots
data            each accepted header equals the one in its sender's retry slot,
                is delivered exactly once, and a retried data packet header is
                delivered without its payload
order           headers are delivered and acknowledged in sequence order
deadlock        from every state, a state can be reached in which every header
                was delivered, every slot is empty and every credit has returned
=============== ===================================================================

1.2 Receive header unit
-----------------------

``formal/rx_header.m`` advances one CLK_D2 cycle per step. The inputs of a
cycle are one framing event (a header with its check result, LRTY or a
payload end), a grant and a free from the top, and whether the transmitter
can take a link command. The state holds the receive header slots of each
class, the expected sequence number, the flag that ignores headers until
LRTY, the outstanding credits, the reserved words of each ring, the periodic
and async descriptor queues with the payload size of every entry, the
header-only queue count, and the link command requests (pending LGOODs, one
LBAD and one LCRD per class).

The timing is that of the interface and no more. A header is decided one
cycle after its last quad. The credit rule is evaluated on the registers of
the current cycle, and a credit counts as outstanding from the next edge,
when its LCRD request is registered. A payload end moves its header into the
descriptor queue in the same cycle, a grant pops a queue head, and a free
releases words that the top has read. The transmitter takes one link command
per idle cycle, acknowledges first.

The link partner is modelled as well. It sends a new header only with a
credit whose LCRD has left, and after LBAD it sends LRTY and then the
headers that were not accepted. At Gen 1 a retried data packet header
cannot be told from a new one, so the unit reserves its words and a slot
until the missing payload is seen and then drops it.

The model stops with an error when a ring holds more than 256 words or more
than its reservation, when reserved words exceed 256, when a header slot or
a descriptor queue is overrun, or when a header is accepted with no credit
outstanding. Three invariants require that every outstanding credit has a
free header slot, a free descriptor in every queue of its class and a
maximum-size payload of room in every ring of its class. A liveness property
requires that the credits of every class return to the partner once the top
drains.

1.3 Early free report
---------------------

``formal/ring.m`` advances one CLK_D4 cycle per step from the cycle of an
early free report. The state holds the step, the blocks that the
destination's PCS has taken since the report, and the phase and stalls of
the current pacing window. In each step the PCS takes a block or stalls, as
long as the window keeps 18 blocks in 33, and the new payload that a credit
on the report allows writes one word from step 10 on. The report leaves 22
words unread and 38 words read ahead of the PCS, the largest values the
rule allows, and the other 128 words of the ring are full, so the new
payload meets the first unread word at its word 106. The reader reads each
word only in the step in which the PCS takes it, and the new payload's word
is written before the read of the same step.

The model stops with an error when a word of the new payload lands on a word
that is still unread. It holds the race at its worst, because a smaller number
of unread words, a shorter lead, a slower writer or a reader that runs ahead
can only delay the meeting or speed the read.

2 Sizes and bounds
==================

The models are cut down from the design as shown below. Every rule is kept,
and the counts are reduced to the smallest at which requests collide.

============================== ================== ===================== =====================
Size                           Design             ``link.m``            ``rx_header.m``
============================== ================== ===================== =====================
sequence numbers               modulo 16 or 8     modulo 4              modulo 2
retry and receive header slots 4 per class        2 per class           4 per class
credits outstanding            2 per class        2 per class           2 per class
ring                           256 words          2 payloads            2 units of 128 words
descriptors (periodic, async)  8                  none                  2 per queue
header-only queue              4                  none                  2
headers sent                   unbounded          2 (Gen 2), 3 (Gen 1)  unbounded
corrupted headers              any                1                     any
channel                        the link           4 headers, 6 commands none
============================== ================== ===================== =====================

The runs of ``make model`` gave the results below with four threads.

================ ========== ======== =======
Run              States     Time     Verdict
================ ========== ======== =======
link_gen2        66,288     5 s      pass
link_gen1        78,081     5 s      pass
rx_header_gen2   123,485    84 s     pass
rx_header_gen1   13,145     11 s     pass
ring_gen2        639,533    1 s      pass
================ ========== ======== =======

3 What the models leave out
===========================

``link.m`` sends TPs and async data packets only, because these already use
both classes and both kinds of receive slot. The Gen 2 run sends two headers
from each partner. With three it reached 2.5 million states in four minutes,
which leaves too little margin under the limit of five. Sequence numbers do
not wrap in either run. Link commands are never lost or corrupted. A lost
one stops its class until a timeout requests recovery and the link restarts
(Lutetium-HUB Specification, section 3.7), and the timeouts and the restart
are outside the model. Descriptor queues, ring sizes, framing, check code
values and the 14-cycle acknowledge are outside this model.

``rx_header.m`` counts ring words in units of a maximum-size payload. Any
payload of 1 to 1,024 bytes reserves one unit, so a ring holds at most two
packets with payload, and the top frees whole units. The descriptor queues
have two entries and the header-only queue two, against 8 and 4 in the
design. With four entries in the header-only queue the Gen 2 run took nearly
four minutes. The partner may resend its unaccepted headers in any order of
kind, framing events may come in every other cycle, and grants need not be
spaced by the three header quads, so the model allows more than the link
and the top can do. Port reset, link loss and the one-cycle-late counting of
takes and releases in the credit RTL are not modelled. The top's frees are
taken as they come, so the model covers an early free report as any other
free, and ``ring.m`` checks the report's timing.

``ring.m`` holds one ring of Gen 2 traffic and one report. The latency of
10 CLK_D4 cycles and the lead of 38 words are the bounds derived in the
Lutetium-HUB Specification, section 5.6, and are not computed from the RTL.
A Gen 1 destination gets no early report and is not modelled.

4 Findings and decisions
========================

4.1 Credits leave behind earlier acknowledges
---------------------------------------------

The link rules do not order link commands among themselves. When an LCRD may
leave ahead of a waiting LGOOD, ``link.m`` fails with a retry slot
overwritten (``CREDIT_BYPASS`` set to 1, Gen 1). Partner A holds two credits
and sends an async data packet header and a TP. B accepts the data packet
header, and the top frees its words before B's LGOOD has left. The credit
returned for those words reaches A first, so A holds a credit while both of
its retry slots are full. With four slots the same happens when LCRDs keep
passing LGOODs.

The decision is that a port sends its link commands in the order they are
requested, from one queue. A transmitter also sends a new header only while
it holds both a credit and a free retry slot of the class, so a partner that
reorders its link commands can only delay it.

4.2 A credit is used only by an accepted header
-----------------------------------------------

The link rules do not say when the receiver stops counting a credit as
outstanding. In a variant of ``link.m`` that counts a credit as used by a
good header arriving while LRTY is awaited, the check fails with the
partner holding more credits than the receiver has slots. The ignored header
comes back as a retried header that uses no new credit, so its credit was
counted twice.

The decision is that a credit is used only when a header is accepted with
LGOOD. A header answered with LBAD, or ignored until LRTY, leaves the credit
outstanding for its retry.

4.3 Headers waiting for their payload hold a descriptor
--------------------------------------------------------

The credit rule leaves a descriptor free beyond "the packets already held".
When these are read as the queue entries alone, ``rx_header.m`` fails with a
descriptor queue overrun (``QUEUE_COUNTS_SLOTS`` set to 0). Zero-length
periodic data packets arrive back to back while the merge is blocked. A
credit is advertised while a header waits in its slot for its payload end,
and the header takes its queue entry only at the payload end, so the queue
receives one packet more than it holds.

The decision is that the packets held by a queue include the headers in the
receive header slots that will enter it at their payload end.

4.4 Two credits and one slot per class
--------------------------------------

Added invariants show that at most two credits of a class are ever
outstanding and that at most one receive header slot of a class is in use
at a time, at both rates. The ring rule allows two credits, and a data packet
header leaves its slot at its payload end, before the next header can
arrive. The slot condition of the credit rule therefore never limits a
credit. The four slots per class are kept as the requirement counts them.

4.5 Acknowledge backlog
-----------------------

At Gen 2 four LGOOD requests can wait at once while the transmitter sends a
packet, two per class, and six link command requests in all when the LCRD
request of each class waits too. The model allows one LCRD request per class
at a time, and the link command queue of eight entries holds these six. A
credit unit that queues every LCRD as its own entry can have two per class
waiting, which the model does not cover, and the eight entries are then all
used.

4.6 Retried data packet headers at Gen 1
----------------------------------------

At Gen 1 a retried data packet header uses HPSTART as a new one does, so it
takes a slot and reserves its words until no DPPSTART follows it. It is then
dropped, its words are released at once and a payload error is counted. The
model shows that the credit rule stays safe while it waits and that the
credit returns.

4.7 LRTY while no retry is awaited
----------------------------------

The link rules do not say what an LRTY does when the receiver is not
ignoring headers. It never happens in either model, and the receive header
unit ignores it.

4.8 Pacing windows and the early report
---------------------------------------

The first sizing of the early report left 36 words unread, from a floor
counted in any 33 consecutive CLK_D4 cycles. ``ring.m`` counts the floor in
windows of a fixed grid, and with 36 words it fails. The report falls 17
cycles into a window, the PCS stalls for the last 14 cycles of that window and
the first 14 of the next, and the new payload reaches an unread word before
the PCS has taken it. With 30 words the same race fails at its last word, and
29 is the largest number that passes.

The decision was that the report leaves at most 28 words unread, so that
the rule holds for a PCS that keeps its floor only on a grid of windows,
which is weaker than the interface's floor. The review of the changed plan
then lowered the floor to 18 blocks in 33, to leave room for a SKP ordered
set. With that floor the model passes up to 24 words and fails at 25, and
the report leaves 22.

5 Testbench cases
=================

Each finding is covered by a case of the testbench run named below.

=========================== ============= ==========================================================
Case                        Run           Stimulus and check
=========================== ============= ==========================================================
credit_after_lgood          test=short    short packets into one class while the port transmits a
                                          1,024-byte packet and the top frees at once, every LCRD
                                          after the LGOODs requested before it
retry_slot_gate             test=errors   partner sends an LCRD ahead of a due LGOOD, the port holds
                                          its next header until a retry slot is free
credit_kept_on_lbad         test=errors   a bad CRC-16 followed by headers of both classes, retried
                                          headers accepted with no header error beyond the first,
                                          retried data packets dropped with payload errors, two
                                          credits per class outstanding at the end
descriptor_open_payload     test=weights  zero-length periodic data packets back to back behind a
                                          blocked merge with ``DESCRIPTORS`` at 4, no LCRD while
                                          queued packets, headers awaiting their payload and
                                          outstanding credits fill the queue
lgood_backlog               test=short    two headers per class accepted while a 1,024-byte packet
                                          is sent, four LGOODs in sequence order after it
gen1_retry_no_payload       test=gen1     a retried data packet header at Gen 1, its words released
                                          and its credit returned, one payload error
=========================== ============= ==========================================================

6 Running the checks
====================

``make model`` runs ``formal/run_models.sh``, which builds each model with
Rumur, compiles the verifier with ``cc -O2 -mcx16`` and runs it with four
threads and a limit of five minutes. The Gen 1 runs use copies of the
models with ``GEN2`` set to 0, and three headers per partner in ``link.m``.
The script prints one line per run with its state count, time and verdict,
and fails when any run finds an error or reaches the limit. Its products and
logs are written to ``build/model``. The check is not part of CI.
