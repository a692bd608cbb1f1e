.. ----------------------------------------------------------------------------
.. register_protocol.rst  Register protocol over UDP and its engine
.. ----------------------------------------------------------------------------

=================
Register Protocol
=================

1 Design
========

Registers and tables are reached over UDP on the gigabit Ethernet port. A
client sends a request holding a list of register operations, the protocol
engine executes them one request at a time on the register bus (eth_clk,
125 MHz), and answers with one status per operation. Registers are 32-bit
words at 32-bit word addresses (Specification, section 13). Tables are
loaded with auto-increment writes, a few hundred words per request.

A table load must survive lost, duplicated, reordered and late packets, and
no request may be executed twice. Every client therefore works in a session
that the engine hands out, and numbers its requests within the session. The
engine executes the next number once, answers a repeat of the last number
from a stored reply, and drops everything else. A client has at most one
request outstanding.

2 Packets
=========

2.1 Framing
-----------

Requests go to UDP port 50001 of the board. The reply goes to the source
address and port of the request. The UDP payload is a sequence of 32-bit
words in network byte order and must not exceed 1,472 bytes, so that no
packet is fragmented on a 1,500-byte MTU. A request whose own size or whose
reply would exceed this limit is malformed.

2.2 Header
----------

Every request and reply starts with the two header words given in the
following table.

======  ======  ===========  ==================================================
Word    Bits    Field        Meaning
======  ======  ===========  ==================================================
0       31:16   MAGIC        0x4D54
0       15:8    FLAGS        Bit 8 START, bit 9 REPLY, bits 15:10 zero
0       7:0     OP_COUNT     Operations that follow, 1 to 255, 0 for a START
1       31:16   SESSION      Session number, 0 in a START request
1       15:0    SEQUENCE     Sequence number, or the nonce in a START and its
                             reply
======  ======  ===========  ==================================================

A reply repeats SESSION, SEQUENCE and OP_COUNT of the request it answers,
and its FLAGS hold REPLY alone. The reply to a START has START and REPLY
set and OP_COUNT 0, carries the session number in SESSION and echoes the
nonce in SEQUENCE.

2.3 Operations
--------------

Each operation starts with a descriptor of two words, followed for a write
by its data words. The descriptor is given in the following table.

======  ======  ==========  ===================================================
Word    Bits    Field       Meaning
======  ======  ==========  ===================================================
0       31:24   OPCODE      Operation code, next table
0       23:16   RESERVED    Zero
0       15:0    COUNT       Words to transfer, 1 or more
1       31:24   RESERVED    Zero
1       23:0    ADDRESS     Word address of the first access
======  ======  ==========  ===================================================

The operation codes are given in the following table.

======  ==============  ====================================================
Code    Name            Accesses
======  ==============  ====================================================
1       read            COUNT reads of ADDRESS
2       write           COUNT writes to ADDRESS, data words follow
3       read-inc        Reads of ADDRESS, ADDRESS + 1, ... (auto-increment)
4       write-inc       Writes to ADDRESS, ADDRESS + 1, ... (auto-increment),
                        data words follow
======  ==============  ====================================================

The operations of a request are executed in order.

2.4 Reply
---------

A reply holds, for every operation of the request, one result word
followed by the words read. The result word is given in the following
table.

======  ======  ==========  ===================================================
Word    Bits    Field       Meaning
======  ======  ==========  ===================================================
0       31:24   OPCODE      Operation code of the request
0       23:16   STATUS      0 OK, 1 BUS_ERROR, 2 SKIPPED
0       15:0    DONE        Accesses completed before the status was decided
======  ======  ==========  ===================================================

A read operation is followed by DONE data words. When an access ends in a
bus error, the rest of that operation and all later operations of the
request are skipped. The request still counts as executed, because the
accesses before the error took effect, and a repeat of it gets the stored
reply. A reply to a normal request therefore holds 2 + OP_COUNT + R words,
where R is the number of words read.

2.5 Malformed Requests
----------------------

A request is malformed when any condition of the following table holds.
The whole payload is checked before the client's slot is looked up, and a
malformed request is dropped without a reply and without any access.

=====================================================================  ================================
Condition                                                              Example
=====================================================================  ================================
Payload not a whole number of words, or shorter than 8 bytes, or       9 bytes, 1,476 bytes
longer than 1,472 bytes
MAGIC is not 0x4D54                                                    0x4D55
REPLY set, or any of FLAGS bits 15:10 set                              Word 0 = 0x4D540201
START with OP_COUNT or SESSION not 0, or with more than the two        START of 12 bytes
header words
Normal request with OP_COUNT, SESSION or SEQUENCE 0                    SEQUENCE 0
OPCODE other than 1 to 4, COUNT 0, or a RESERVED field not zero        Descriptor 0x05000001
Auto-increment that runs past 0xFFFFFF (ADDRESS + COUNT > 0x1000000)   write-inc of 2 at 0xFFFFFF
Payload ends inside an operation, or words follow the last operation   OP_COUNT 2 with one operation
Reply longer than 368 words (2 + OP_COUNT + words read > 368)          read-inc of 366
=====================================================================  ================================

Because of the size limits a write carries at most 364 data words, a read
returns at most 365 words, and a request holds at most 183 operations.

3 Sessions
==========

3.1 Client Slot Table
---------------------

A client is identified by its source IPv4 address and UDP source port. The
engine keeps four client slots. The fields of a slot are given in the
following table.

=================  ======  =====================================================
Field              Bits    Meaning
=================  ======  =====================================================
VALID              1       Slot in use
CLIENT_IP          32      Source IPv4 address
CLIENT_PORT        16      UDP source port
SESSION            16      Current session, 0 for none
NONCE              16      Nonce of the START that created the current session
LAST               16      Last executed sequence number, 0 before the first
REPLY_VALID        1       Stored reply present
PENDING_SESSION    16      Pending session, 0 for none
PENDING_NONCE      16      Nonce of the START that created the pending session
AGE                2       Rank by last use, 0 most recent
=================  ======  =====================================================

The stored reply of the last executed request is held in reply memory, 512
words per slot. A slot is used when a START finds it, or when a request of
the slot is executed or answered from the stored reply. Dropped requests do
not count as use.

3.2 Numbers
-----------

Session numbers, sequence numbers and nonces have 16 bits. The value 0
never appears in a session or sequence field of a normal request. Session
numbers come from one counter for the whole board, which only counts up
and goes from 65,535 to 1. The sequence that a client uses also goes from
65,535 to 1, and LAST + 1 means this successor.

3.3 START
---------

A START carries a nonce chosen by the client and performs no register
access. It is handled as follows.

1. The client's slot is looked up. A client without a slot takes a free
   slot, or else the least recently used slot, whose client loses its
   session.
2. If the nonce equals PENDING_NONCE, the reply carries PENDING_SESSION
   again.
3. Otherwise, if the nonce equals NONCE of the current session, the reply
   carries SESSION again and nothing changes.
4. Otherwise the next number of the session counter becomes the pending
   session with this nonce, replacing an earlier pending one, and the reply
   carries it. The current session stays until a request with the new
   number arrives.

3.4 Normal Requests
-------------------

A normal request carries a session and a sequence number. It is handled in
the order of the following table, and the first row that applies decides.
The last column names the counters of section 4.5 that the row increments,
besides REQUESTS, which counts every normal request.

=============================================  ===========================  ==============================
Condition                                      Action                       Counters
=============================================  ===========================  ==============================
Malformed (section 2.5)                        Dropped                      DROP_MALFORMED (0x000344)
No slot for the client                         Dropped                      DROP_CLIENT (0x000345)
Session equals PENDING_SESSION                 The pending session becomes  None
                                               current with LAST = 0 and
                                               no stored reply, then the
                                               rows below apply
Session differs from SESSION, or no session    Dropped                      DROP_SESSION (0x000346)
Sequence equals LAST + 1                       Executed, the reply is       EXECUTED (0x000342),
                                               stored and sent, LAST takes  BUS_ERRORS (0x000349) for an
                                               the sequence number          access that ends in err,
                                                                            REPLIES (0x00034B)
Sequence equals LAST and a reply is stored     Stored reply sent again,     RESENT (0x000343),
                                               nothing executed             REPLIES (0x00034B)
Any other sequence                             Dropped                      DROP_SEQUENCE (0x000347)
=============================================  ===========================  ==============================

Dropped requests get no reply. A malformed packet counts in REQUESTS and
DROP_MALFORMED whether or not its START flag is set, and a START that is
well formed counts in STARTS, in REPLIES once its reply is sent, and in
EVICTIONS when it takes a slot from another client.

3.5 Client Rules
----------------

The engine's rules hold only for clients that keep the following rules.

1. Every run of a client draws a new nonce that differs from the nonces of
   its earlier runs on the same address and port. A clock or a random
   source is suitable, a constant is not.
2. A run sends START and waits for the reply that echoes its nonce. Replies
   with another nonce are ignored.
3. The first request of a session has sequence number 1. The next request
   is sent only after the reply to the previous one, and a reply is taken
   only when its session and sequence match the outstanding request.
4. On a timeout the same request is sent again, unchanged.
5. After several timeouts in a row the client sends START again with its
   own nonce. A reply with the session it holds means the session is alive,
   and the request is sent again. A reply with another number means the
   session was lost (Ethernet reset, eviction, or a late START that replaced
   the pending session). The outcome of the outstanding request is then
   unknown. The run ends with an error, and the load is repeated by a new
   run with a new nonce.

A table load is repeated from its first word after a lost session. Table
writes are idempotent, so the repeat leaves the same contents.

3.6 Assumptions
---------------

The rules rely on the following limits of the network, which the engine
cannot check.

* No packet is delivered after 65,535 further session numbers have been
  handed out, or after its client has sent 65,535 further requests.
* No packet sent before the board was configured is delivered after it,
  because configuration restarts the session counter at 1.
* Two runs of one client never use the same nonce while the session of the
  earlier run is still current or pending.

4 Engine
========

4.1 Ports
---------

The engine is the module mmtp_regproto in the Ethernet domain. Its ports
are given in the following table, with the types of the package mmtp_pkg.

===================  =============  =====  ==============================================
Port                 Type           Dir    Function
===================  =============  =====  ==============================================
clk                  1              in     eth_clk, 125 MHz
rst                  1              in     Ethernet reset, synchronous, active high,
                                           asserted at least once after configuration
urx_valid            1              in     Request byte valid
urx_data             8              in     Request byte, network order
urx_last             1              in     Last byte of the datagram
urx_meta             udp_meta_t     in     Source MAC, IPv4 address and port of the
                                           request, held from the first byte to the last
urx_ready            1              out    Byte taken, high only while the engine waits
                                           for or receives a request
utx_valid            1              out    Reply byte valid
utx_data             8              out    Reply byte
utx_last             1              out    Last byte of the reply
utx_meta             udp_meta_t     out    Request's MAC, address and port,
                                           local_port 50001, length in bytes, held from
                                           the first byte to the last
utx_ready            1              in     Reply byte taken
bus_req              bus_req_t      out    Register bus master request
bus_rsp              bus_rsp_t      in     Register bus master response
cnt_req              bus_req_t      in     Counter target request, 0x000340 to 0x00035F
cnt_rsp              bus_rsp_t      out    Counter target response
snapshot_toggle      1              in     Counter snapshot, one change per request
clear_toggle         1              in     Counter clear, one change per request
===================  =============  =====  ==============================================

4.2 Request Handling
--------------------

The engine handles one request at a time and passes through the states
given in the following table.

==============  ===============================================================
State           Action
==============  ===============================================================
RECEIVE         Takes the request byte by byte into the request buffer
CHECK           Checks the header, then walks the operations and applies
                section 2.5
LOOKUP          Reads the address and port words of the four slots and picks
                the client's slot, a free one or the least recently used one
LOAD            Reads the slot's field words and compares them with the header
DECIDE          Applies sections 3.3 and 3.4
ACCESS          Runs the register accesses, writing each result into the slot's
                reply area as it completes
COMMIT          Writes the changed slot fields, the valid bit and the ages
SEND            Sends the reply from the reply memory
FINISH          Waits until the counters have taken their events
RESET_WAIT      Waits after an Ethernet reset, section 4.6
==============  ===============================================================

urx_ready is high in RECEIVE only. It falls after the last byte of a
request and rises again once the reply has been sent, or the request
dropped, and the counters updated. A request that arrives in the meantime
waits in the Ethernet unit, which holds whole frames, and is taken next.
No request bypasses another, and the engine has no input FIFO of its own,
so it drops no datagram for lack of space.

Before its first access a normal request takes 7 cycles for the header, 6
cycles per operation for the check, and 20 cycles for the lookup, the load
and the decision. The first byte of a START reply leaves about 40 cycles
after the last byte of the request.

The reply of the request in progress overwrites the stored reply of the
same slot before COMMIT. This is safe because no other request is handled
in between, and a reset in between clears the slot. The slot fields of one
request are written in COMMIT and read by the next request in LOOKUP and
LOAD, which start only after COMMIT and SEND have ended, so every read sees
the previous write.

4.3 Memories
------------

The engine holds its data in six DP16KD blocks. The request buffer has 512
words of 32 bits, of which a request uses at most 368. The reply memory has
2,048 words of 36 bits in four blocks, one 512-word area per slot, whose
layout is given in the following table.

===========  ===============================================================
Word         Content
===========  ===============================================================
0 to 367     Stored reply, header included
400, 401     Reply to the last START of the slot's client
408, 409     Session words, bit 32 valid, bits 31:16 session number, bits
             15:0 nonce. The slot's flip bit tells which one is pending.
410          Bit 32 REPLY_VALID, bits 31:16 CLIENT_PORT, bits 15:0 LAST
411          Bits 24:16 length of the stored reply in words, bits 15:0
             LAST + 1
412          CLIENT_IP
===========  ===============================================================

A promotion swaps the roles of words 408 and 409 and clears the valid bit
of the old current session. VALID, AGE and the flip bit of each slot are
registers. The counters use the sixth block, section 4.5.

4.4 Register Bus Access
-----------------------

The engine is a master of the register bus (bus_req_t and bus_rsp_t of the
package). It makes one access at a time and waits for done. An access
that ends in err is reported as BUS_ERROR, section 2.4. The bus fabric
ends an access that gets no answer with err after 1,024 cycles, so the
engine has no time-out of its own. After the done of a write into 0x000000
to 0x0000FF the next request follows no earlier than 10 cycles (80 ns)
later, which keeps configuration writes 25 ns and reset commands 75 ns
apart as the register block requires.

A request may read the engine's own counters, which the fabric passes to
the counter target of section 4.5. The target has its own read port and
answers in three cycles while the engine waits for it.

4.5 Counters
------------

The engine counts the events given in the following table. The counters
have 32 bits and wrap. They are read as words of the counter target, which
answers from the snapshot copy. A change of snapshot_toggle (CONTROL bit 8)
copies all twelve at one instant within 50 cycles, and a count made while
the copy is in progress appears in the next snapshot. A change of
clear_toggle (CONTROL bit 9) sets the counters and their snapshot copies to
zero within 50 cycles. A read during the copy returns the old or the new
value of each counter. A toggle that changes while rst is asserted is
ignored, so a source that returns its toggle to zero in the Ethernet reset
neither clears nor copies the counters. The counters and the session counter start from zero
at configuration and are not touched by an Ethernet reset. Writes, and
reads of 0x00034C to 0x00035F, answer err.

==========  ================  ==========================================================
Address     Counter           Event
==========  ================  ==========================================================
0x000340    STARTS            START requests that are well formed
0x000341    REQUESTS          Normal requests, including dropped ones, and malformed
                              packets
0x000342    EXECUTED          Requests executed
0x000343    RESENT            Stored replies sent again
0x000344    DROP_MALFORMED    Malformed packets, section 2.5
0x000345    DROP_CLIENT       Requests from a client without a slot
0x000346    DROP_SESSION      Requests with neither the current nor the pending session
0x000347    DROP_SEQUENCE     Requests with a sequence other than LAST or LAST + 1
0x000348    EVICTIONS         Slots taken from another client
0x000349    BUS_ERRORS        Accesses that ended in err, time-outs included
0x00034A    RESETS            Rising edges of rst, the one at start-up included
0x00034B    REPLIES           Replies sent to their last byte
==========  ================  ==========================================================

4.6 Ethernet Reset
------------------

The rst input of the engine is the Ethernet reset, which also resets the
Ethernet unit. It has the following effects.

* Every slot becomes free, and every client must send START again.
* The request being received or executed is discarded. A reply being sent
  stops at once, with utx_valid falling before utx_last.
* The session counter and the counters of section 4.5 keep their values.
* The engine stays in RESET_WAIT for 1,088 cycles (8.7 us) after rst falls
  before it raises urx_ready. This is longer than the fabric's time-out of
  1,024 cycles plus the 64 cycles in which a target answers, so a response
  to an access made before the reset cannot be taken for the answer to a
  new one.

A request that was in progress is executed at most once. The client learns
of the reset from its next START (section 3.5) and treats the outcome of
its outstanding request as unknown.

5 Verification
==============

5.1 Models
----------

Two Murphi models are checked with rumur. The message model treats one
request as one step of the engine and varies the network and the clients.
The engine model steps the engine clock by clock with its input FIFO, its
slot write and a bus bridge that can stall, end in an error and outlive an
Ethernet reset.

Both models use two clients. Client A loads two words and may restart with
a new nonce at any time. Client B loads one word and has at most one packet
in flight. The 16-bit fields cannot wrap within the few dozen packets that
the models reach, so the models count sessions and sequences without
wrap-around, with the one exception given in section 5.3. The models check
the following properties.

==========================================  ====================================
Property                                    Form
==========================================  ====================================
No request is executed twice                Assertion at execution
A load executes in sequence order without   Assertion at execution
a gap
A completed load is intact                  Invariant on the register contents
A reply answers the request it matches      Assertion when a client takes a
                                            reply, on the execution that made it
A request executes only in the session of   Assertion at execution
its own client and run
Every load completes once loss stops        rumur liveness, section 5.3
No slot survives an Ethernet reset          Invariant (engine model)
A slot read sees the previous request's     Assertion at LOOKUP (engine model)
write
A bus response belongs to the access        Assertion at ACCESS (engine model)
waiting for it
A reply carries the bus result              Assertion when a client takes a
                                            reply (engine model)
==========================================  ====================================

A packet that a client receives in a state where the rules of section 3.5
give it no meaning stops the model with an error. ``make model`` runs the
configurations given in the following table, each under a limit of five
minutes. The counts and checking times are from one run of ``make model``
with rumur 2025.02.02 on the development machine, and the times leave out
the generation and compilation of each verifier.

======================  ================================================  ==========  =======
Configuration           Content                                           States      Time (s)
======================  ================================================  ==========  =======
msg-restart             2 slots, 3 packets in flight, 1 duplicate,        3,269,459   16
                        A restarts once
msg-reset               2 slots, 3 packets, 1 Ethernet reset              2,183,342   10
msg-evict               1 slot, 3 packets                                 1,525,268   7
msg-progress-reset      2 slots, 2 packets, 1 reset, progress checked     1,084,413   25
msg-progress-restart    2 slots, 2 packets, A restarts, progress          406,878     9
msg-progress-evict      1 slot, 2 packets, progress                       5,530,599   53
engine                  2 slots, FIFO of 2, 1 reset, A restarts, 1 late   34,545,070  37
                        copy, bus stalls and errors
engine-progress         As engine with client A alone, progress checked   91,582      2
======================  ================================================  ==========  =======

The same run checks the model checks themselves. Each mutant breaks one
rule, and the run passes only if the named error is reported, as given in
the following table.

==========================  ========================================  ===================================
Mutant                      Change                                    Error reported
==========================  ========================================  ===================================
counter-cleared             Ethernet reset clears the session         Request executed twice
                            counter
nonce-ignored               Client takes any START reply              Executed in another run's session
no-start-again              Client only repeats its request           Liveness violated
gap-accepted                Engine executes any higher sequence       Load executed with a gap
stale-reply-stored          Stored reply not updated                  Reply does not answer its request
session-ignored             Engine ignores the session number         Completed load not intact
no-drain                    No RESET_WAIT                             Bus response taken by another
                                                                      request
write-survives-reset        Reset keeps a slot write in flight        Slot survives a reset
slow-write                  Slot write lands four cycles after        Slot read before the write landed
                            COMMIT
error-lost                  Bus error reported as OK                  Reply status differs from the bus
==========================  ========================================  ===================================

5.2 Findings
------------

The rules of sections 3.3 and 3.4 were checked in the form first planned,
and the models changed them in two places.

The first Ethernet reset of the message model cleared the session counter
with the slots. The checker then found a client whose reply to request 1
was lost before a reset. Its START after the reset was given session 1
again, so the client took its session for alive and request 1 ran a second
time. The session counter now survives the Ethernet reset (section 4.6).
The case file reset_keeps_counter replays this trace against the fixed
rules.

With a client that only repeats its request, the liveness check failed. A
late START of client A's previous run reached the engine after the START
of the new run and replaced its pending session, so every request of the
new run was dropped for ever. The same lock-out follows an Ethernet reset
or an eviction. The fix is on the client side (section 3.5, rule 5). The
client sends START again after its timeouts and starts a new run when the
session number has changed. The case file late_start_replaces_pending
replays the trace.

The following points were decided while writing the models and are part of
the rules above. The START reply echoes the nonce, since a client that took
a stale START reply executed in another run's session (mutant
nonce-ignored). Promotion clears the stored reply and sequence 0 is never
valid, so the stored reply of an old session cannot answer a new one. A
request that ends in a bus error counts as executed. The engine waits after
an Ethernet reset for a bus access still running, and the reset discards a
slot write in flight. The engine model shows each of the last two is needed
(mutants no-drain and write-survives-reset).

5.3 What the Models Leave Out
-----------------------------

The progress property is checked as reachability. A flag marks the point
where loss stops, after which the network delivers but neither loses nor
duplicates, and no restart or reset happens. From every reachable state a
state must be reachable in which loss has stopped and every client has
completed a load. This shows that no state is a trap. It does not show that
every schedule of late packets lets the client finish, only that one does.
Deadlock detection of rumur is off, since the final state is meant to have
no successor.

Each configuration limits the events of one kind, and no configuration
combines restart, reset and eviction. The message model with three packets
in flight checks safety only, because the liveness check of rumur takes
longer than five minutes there. A run of the message model that needs more
than six session numbers before loss stops is discarded. After loss stops
the counter wraps and steps over numbers the client still uses, and run
numbers do the same.

A client times out only when no copy of its outstanding packet is in
flight, so the models have no premature timeouts beyond the duplicates of
the network. Client B is kept light. The engine model has late copies of
the current run's packets only, and the late packets of earlier runs are
left to the message model.

The engine model has an input FIFO of two requests, writes a slot in one
step and leaves RESET_WAIT once the bus bridge is idle. The RTL of section
4 takes no request while one is in progress, so its request orders are a
subset of the model's, and it starts the next lookup only after the slot
words have been written. It leaves RESET_WAIT after a fixed 1,088 cycles,
which bounds any response that was still due. The LRU order of four slots is not modelled, the
model evicts its only slot, and the case file eviction checks the order.
Packet formats, malformed requests, operations with several accesses and
the spacing of configuration writes are not in the models.

5.4 Case Files
--------------

The Python reference of the engine rules (package mmtp_model, module
regproto) replays the case files in tests/cases/regproto with pytest. Each
file is a list of directives, one a line, with ``#`` starting a comment.
Every ``send`` is handled at once, and its reply is queued for the client.
The directives are given in the following table.

==================================================  ============================================
Directive                                           Meaning
==================================================  ============================================
``send A start nonce=7``                            START from client A, ``nonce=next`` takes
                                                    the successor of A's previous nonce
``send A req session=1 seq=1 OPS``                  Normal request, ``seq=next`` takes the
                                                    successor of A's previous sequence
``expect A start session=1 nonce=7``                A's oldest queued reply is this START reply
``expect A reply session=1 seq=1 status=ok,error``  A's oldest queued reply, with the statuses of
``data=1,2``                                        its operations and all words read
``expect A none``                                   A has no queued reply
``expect A replies 100``                            Takes 100 queued replies, none with an error
``expect reg 0x100 = 5``                            Register contents
``expect dropped 1``                                Sum of the four DROP counters
``expect counter executed = 5``                     One counter of section 4.5, in lower case
``reset``                                           Ethernet reset
``error 0x402``                                     Accesses to this address end in err
``repeat 10 LINE``                                  The directive LINE ten times
==================================================  ============================================

OPS is a list of operations separated by ``;``, each written as the
operation name of section 2.3 followed by ``addr=``, and ``count=`` for
reads or ``data=`` for writes (``write-inc addr=0x100 data=1,2,3``). Fields
left out of an ``expect`` are not checked. A reply still queued at the end
of a file is an error. The reference has no REPLIES counter, and the unit
testbench counts it itself.

5.5 Unit Testbench of the Engine
--------------------------------

The RTL is compared with the reference in Verilator. A Python bench turns
every case file of tests/cases/regproto and tests/cases/regproto_rtl, and two
random runs of 3,000 packets each, into UDP payloads. It feeds each payload
to the engine on urx and to the reference with the same bus model, encodes
the reference's reply on the wire, and compares it byte for byte with the
reply taken from utx, together with utx_meta. At every ``expect counter``,
``expect dropped`` and ``expect reg`` line, and at the end of each run, it
takes a snapshot and compares all twelve counters and the named register.
The bus model of the testbench is given in the following table.

=====================  ===========================================================
Address                Response
=====================  ===========================================================
0x000340 to 0x00035F   The engine's own counter target
0xE00000 to 0xEFFFFF   err after 1 to 5 cycles, or 20 to 64 cycles
0xF00000 to 0xFFFFFF   No answer, err from the emulated fabric after 1,024 cycles
An ``error`` address   err
Any other address      Memory, done after 1 to 5 cycles, or 20 to 64 cycles
=====================  ===========================================================

The testbench stalls urx_valid and utx_ready at random, and starts every
memory and register without an explicit start-up value from random contents.
It fails a run when a second access is requested before done, when an
access follows the done of a write into 0x000000 to 0x0000FF by less than 10
cycles, when utx_meta changes inside a reply or its length differs from the
bytes sent, or when the counter target takes more than 64 cycles. Because
the memories are built without collision logic, it also fails a run when a
read of the reply memory in LOOKUP, LOAD or SEND, or a read of the counter
target, meets a write to the same word. Every run shows each check failing
once: a copy of one expected reply with one bit changed must be rejected,
and five planted engines must be flagged, one spacing configuration writes
by a single cycle, one writing a snapshot word in the cycle the target
reads it, one reading a START reply from a slot word being written, one
taking a clear toggle that changes during a reset, and one leaving
RESET_WAIT after 100 cycles. The testbench changes the clear toggle in
every reset for that purpose.

The case files of tests/cases/regproto_rtl use the further forms given in
the following table.

==========================================  ====================================================
Form                                        Meaning
==========================================  ====================================================
``send A raw 0x4D540001 0x00010001 ...``    Payload of the given 32-bit words
``send A bytes 0x4D 0x54 0x00``             Payload of the given bytes
``snapshot`` and ``clear``                  Counter snapshot and clear
``183*read addr=0x10``, ``data=1..364``     Operation repeated, data words 1 to 364
``interrupt-access A req ...``              Request whose first access never answers, with a
                                            reset 60 cycles after its last byte
``interrupt-send A req ...``                Request that executes, with a reset 3 cycles into
                                            its reply
==========================================  ====================================================

The random runs mix six clients on three addresses and two ports, so that
clients differ by address or by port alone and slots are evicted.
They send STARTs, requests in and out of sequence and in other sessions,
repeats, every kind of malformed request, requests of the largest size,
accesses to the err and no-answer ranges, to 0x000000 to 0x0000FF and to the
counters, and resets, snapshots and clears between packets.
