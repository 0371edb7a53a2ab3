=====================================
dhulikhel-xfp interface specification
=====================================

1. Overview
===========

dhulikhel-xfp checks XML messages for well-formedness and evaluates up to
``FILTER_COUNT`` path filters on them, for 64 message flows that interleave
beat by beat. Messages enter on a 128-bit AXI4-Stream slave port. For each
message exactly one verdict leaves on a 128-bit AXI4-Stream master port. A
register port on its own clock loads the hash key, the filter tables and the
per-flow context, reads status and counters, and drives the power control of
the filter automaton, which sits on the switched supply VDD_PF.

``FILTER_COUNT`` is a constant of the package ``xfp_pkg`` (32 in this
release, 32 to 96 supported). Everything in this document is written for any
value in that range.

2. Ports
========

2.1 Port list
-------------

The block has the following ports. All signals are active high unless the
name ends in ``_n``.

========================  =====  =======  =============================================
Port                      Dir    Clock    Function
========================  =====  =======  =============================================
``clk``                   in              core clock, 800 MHz
``rst_n``                 in     clk      core reset, sampled on ``clk``
``por_n``                 in     clk      power-on reset of the power handshake
``s_axis_tvalid``         in     clk      ingress beat valid
``s_axis_tready``         out    clk      ingress beat accepted
``s_axis_tdata[127:0]``   in     clk      16 message bytes, byte 0 in bits 7:0
``s_axis_tkeep[15:0]``    in     clk      byte enables, partial only with tlast
``s_axis_tlast``          in     clk      last beat of a message
``s_axis_tuser[5:0]``     in     clk      flow ID
``m_axis_tvalid``         out    clk      verdict valid
``m_axis_tready``         in     clk      verdict accepted
``m_axis_tdata[127:0]``   out    clk      verdict word
``m_axis_tlast``          out    clk      always high with tvalid
``reg_clk``               in              register port clock, 100 MHz
``reg_rst_n``             in     reg_clk  register port reset, sampled on ``reg_clk``
``reg_req``               in     reg_clk  access request, four-phase
``reg_we``                in     reg_clk  write access
``reg_addr[15:0]``        in     reg_clk  byte address, bits 1:0 ignored
``reg_wdata[31:0]``       in     reg_clk  write data
``reg_ack``               out    reg_clk  access done
``reg_rdata[31:0]``       out    reg_clk  read data, valid while ``reg_ack`` is high
``pf_power_req``          out    async    VDD_PF power request to the chip
``pf_power_ack``          in     async    VDD_PF power acknowledge from the chip
``test_mode``             in     static   test mode
``scan_en``               in     clk      scan shift enable
``scan_in[15:0]``         in     clk      scan chain inputs, bit 10 on ``reg_clk``
``scan_out[15:0]``        out    clk      scan chain outputs, bit 10 on ``reg_clk``
========================  =====  =======  =============================================

Each reset is sampled on its own clock by two flip-flops (``por_n`` and
``rst_n`` on ``clk``, ``reg_rst_n`` on ``reg_clk``) and is released
synchronously. ``rst_n`` and ``reg_rst_n`` may be asserted at any time, but
the clock must run while the reset is low, and the reset must be held low
for at least two rising edges of that clock. A pulse that covers no rising
edge is not seen. In test mode the synchronizers are bypassed. ``por_n`` is
asserted by the chip at power-on together with the other two resets, and
only then.

A reset takes effect two to three rising edges after it falls.
``s_axis_tready`` is still high at the first two rising edges of ``clk``
after ``rst_n`` falls, and ``m_axis_tvalid`` at the first three, so a beat or
a verdict can still be transferred there. Such a beat belongs to a message
that the reset drops. The register port works as usual up to the second
rising edge of ``reg_clk`` after ``reg_rst_n`` falls, so ``reg_ack`` can
still rise there, and ``reg_ack`` is low after the third.

2.2 Ingress stream
------------------

A message is the sequence of beats of one flow up to and including the beat
with ``s_axis_tlast`` high. Beats of different flows may interleave in any
order, and beats of one flow arrive in stream order. ``s_axis_tkeep`` is all
ones except on a last beat, where the kept bytes are contiguous from byte 0
and may be none. Bytes that are not kept are ignored.

``s_axis_tready`` is low while the core is in reset. Otherwise it falls only
to pace tag closes (section 5.4) and when the verdict queue is full
(section 7.3). The first beat of a flow after a core reset, or after the
last beat of that flow's previous message, starts a new message.

2.3 Verdict stream
------------------

Each message produces exactly one verdict, a single beat with
``m_axis_tlast`` high. Verdicts leave in the order in which the last beats of
their messages were accepted, whatever their flows. ``m_axis_tvalid`` is low
while the core is in reset, and a verdict that is offered stays offered, with
``m_axis_tdata`` stable, until it is accepted.

3. Verdict word
===============

The verdict word has the following fields. Bits that are not listed are
zero.

==========  ===============  ===========================================================
Bits        Field            Meaning
==========  ===============  ===========================================================
95:0        ``MATCH``        bit i set when filter i matched; bits from FILTER_COUNT up are
                             zero, and all bits are zero when ``FILTERED`` is 0
101:96      ``FLOW``         flow ID of the message
102         ``FILTERED``     the message was filtered (section 9.1)
103         ``WELL_FORMED``  ``ERROR`` is zero
107:104     ``ERROR``        first error of the message (section 4.4)
127:112     ``TAG``          verdict tag from the flow context
==========  ===============  ===========================================================

``MATCH`` is the set of filters that matched the message, ANDed with the
report mask of the flow context (section 7.2).

4. Well-formedness
==================

4.1 Byte classes
----------------

The lexer sorts each kept byte into one of the classes below. Every byte
that is not listed, the bytes 0x80 to 0xFF and the control bytes included,
is a name byte.

=========  =================================
Class      Bytes
=========  =================================
``WS``     0x09, 0x0A, 0x0D, 0x20
``LT``     ``<`` (0x3C)
``GT``     ``>`` (0x3E)
``SLASH``  ``/`` (0x2F)
``BANG``   ``!`` (0x21)
``QUERY``  ``?`` (0x3F)
``DQ``     ``"`` (0x22)
``SQ``     ``'`` (0x27)
``EQ``     ``=`` (0x3D)
``NAME``   every other byte; ``-`` (0x2D) is a name byte that the comment states also test
=========  =================================

4.2 Lexer
---------

The lexer runs one state per flow, with the states of ``xfp_pkg``. A message
starts in ``TEXT``. The table gives the next state for each state and byte.
A byte not listed for a state is a syntax error: it sets ``ERROR_SYNTAX``
if the message has no error yet, and the next state is ``TEXT``. Events are
the tag closes of section 5.1.

=============  =====================================  =============  ==========
State          Byte                                   Next state     Event
=============  =====================================  =============  ==========
``TEXT``       ``LT``                                 ``OPEN``
``TEXT``       any other                              ``TEXT``
``OPEN``       ``NAME``                               ``START``
``OPEN``       ``SLASH``                              ``END``
``OPEN``       ``BANG``                               ``BANG``
``OPEN``       ``QUERY``                              ``PI``
``START``      ``NAME``                               ``START``
``START``      ``WS``                                 ``ATTRIBUTE``
``START``      ``SLASH``                              ``SLASH``
``START``      ``GT``                                 ``TEXT``       start
``ATTRIBUTE``  ``DQ``                                 ``DOUBLE``
``ATTRIBUTE``  ``SQ``                                 ``SINGLE``
``ATTRIBUTE``  ``SLASH``                              ``SLASH``
``ATTRIBUTE``  ``GT``                                 ``TEXT``       start
``ATTRIBUTE``  any other but ``LT``                   ``ATTRIBUTE``
``DOUBLE``     ``DQ``                                 ``ATTRIBUTE``
``DOUBLE``     any other but ``LT``                   ``DOUBLE``
``SINGLE``     ``SQ``                                 ``ATTRIBUTE``
``SINGLE``     any other but ``LT``                   ``SINGLE``
``SLASH``      ``GT``                                 ``TEXT``       empty
``END``        ``NAME``                               ``END``
``END``        ``WS``                                 ``END_SPACE``
``END``        ``GT``                                 ``TEXT``       end
``END_SPACE``  ``WS``                                 ``END_SPACE``
``END_SPACE``  ``GT``                                 ``TEXT``       end
``BANG``       ``-``                                  ``BANG_DASH``
``BANG``       any other                              ``TEXT``                  (``ERROR_UNSUPPORTED``)
``BANG_DASH``  ``-``                                  ``COMMENT``
``COMMENT``    ``-``                                  ``DASH``
``COMMENT``    any other                              ``COMMENT``
``DASH``       ``-``                                  ``DASH_DASH``
``DASH``       any other                              ``COMMENT``
``DASH_DASH``  ``GT``                                 ``TEXT``
``PI``         ``QUERY``                              ``PI_QUERY``
``PI``         any other                              ``PI``
``PI_QUERY``   ``GT``                                 ``TEXT``
``PI_QUERY``   ``QUERY``                              ``PI_QUERY``
``PI_QUERY``   any other                              ``PI``
=============  =====================================  =============  ==========

Note that ``<>`` is a syntax error and makes no event, and that ``>`` in
text, in attribute values, in comments and in processing instructions closes
no tag. ``<!`` followed by anything but ``-`` (a CDATA section, a document
type declaration) sets ``ERROR_UNSUPPORTED`` in place of ``ERROR_SYNTAX``.
Attribute names and values are not checked beyond the quotes, and name
bytes are not checked against the XML name rules.

4.3 Element rules
-----------------

The tag stack holds the hash and length of each open element. The rules
apply to each event in stream order.

* A start tag at depth 32 sets ``ERROR_DEPTH``, is not pushed and leaves the
  depth at 32. An empty-element tag at depth 32 also sets ``ERROR_DEPTH``.
* A start tag is otherwise pushed and the depth rises by one.
* An end tag at depth 0 sets ``ERROR_UNDERFLOW`` and changes nothing else.
* An end tag otherwise pops the top entry, and sets ``ERROR_MISMATCH`` when
  its hash or its length differs from the entry's. The depth falls by one.
* A start or empty-element tag at depth 0 after the root element has
  closed sets ``ERROR_EXTRA_ROOT``, and is otherwise processed as usual. The
  root element has closed once an end tag has brought the depth from 1 to 0,
  or an empty-element tag has been seen at depth 0.

Processing goes on after an error. An error only sets the error code if
the message has no error yet.

4.4 Error codes
---------------

The verdict's ``ERROR`` field holds the first error of the message in
stream order. The checks at the message end come after every byte and
event, in the order of the table.

======  ======================  ==========================================================
Code    Name                    Cause
======  ======================  ==========================================================
0       ``ERROR_NONE``          the message is well-formed
1       ``ERROR_MISMATCH``      an end tag's name differs from the open element's
2       ``ERROR_DEPTH``         an element opened at depth 32
3       ``ERROR_UNDERFLOW``     an end tag with no open element
6       ``ERROR_SYNTAX``        a byte that the lexer does not accept in its state
7       ``ERROR_UNSUPPORTED``   ``<!`` that does not start a comment
8       ``ERROR_EXTRA_ROOT``    a second root element
4       ``ERROR_OPEN_MARKUP``   at the message end the lexer is not in ``TEXT``
5       ``ERROR_OPEN_ELEMENT``  at the message end the depth is not 0
9       ``ERROR_NO_ROOT``       the message ended without any element
======  ======================  ==========================================================

5. Events and names
===================

5.1 Events
----------

An event is a tag close, a ``GT`` byte that the lexer table marks as a
start, empty or end event. A start event carries the name of the start tag,
an end event the name of the end tag, and an empty event the name of the
empty-element tag. A beat holds at most six events, as in ``><a><b><c><d><e>``
after a beat that ended inside a start tag.

The last beat of a message closes the message. If that beat holds an
event, the message end travels with its last event, and otherwise it takes
an event slot of its own.

5.2 Names
---------

A name is the run of name bytes that follows ``<`` in a start tag, or
``</`` in an end tag, up to the first byte of another class. It may span
any number of beats. Its length is the number of bytes, saturated at 255.
An end tag with an empty name (``</>`` or ``</ >``) is a syntax error at its
``>``, and no event is made.

5.3 Name hash
-------------

Names are hashed in the field GF(2^32) with the reduction polynomial
x^32 + x^7 + x^5 + x^3 + x^2 + x + 1 (``HASH_POLYNOMIAL``), with a 32-bit key
K that is not zero. For the name bytes b(0) to b(n-1), each read as a field
element of degree below 8, the hash is

    H = b(0) K^(n-1) + b(1) K^(n-2) + ... + b(n-2) K + b(n-1)

which is Horner's rule: H starts at 0, and each byte replaces H with
H K + b. Because the collisions between two names of equal length are the
roots of a polynomial whose coefficients are the byte differences, they
change with the key. The tag stack compares the hash and the length.

The hardware works from the powers K^1 to K^16 of each key, which software
loads as the key schedule (section 8.4). The model in ``model/`` computes
them and the hash bit for bit.

5.4 Pacing
----------

The back end takes one event per cycle. The ingress therefore holds
``s_axis_tready`` low when accepting a further beat could make a verdict
late. It counts the slots of the beats that the lexer has already resolved
(section 5.1 and the second item below). For the two beats accepted last,
which the lexer has not yet resolved, every ``GT`` byte counts as a
possible close, and a last beat counts one slot more when it has no ``GT``
byte or when a byte error could follow its last close, that is, when an
``LT`` lies between every two ``GT`` bytes and an ``LT`` with a further
kept byte lies after the last one. As a result:

* ``s_axis_tready`` stays high while every beat holds at most one tag close
  and at most two ``GT`` bytes that close no tag, and the verdict queue has
  room. The exception is a last beat with three ``GT`` bytes, an ``LT`` in
  each gap between them and an ``LT`` with a further kept byte after the
  third, which can hold ``s_axis_tready`` low for one cycle;
* a last beat with a byte error after its last tag close sends the message
  end in a slot of its own, which counts as one more close, so that the
  error is reported after the element errors of that close;
* a beat with more tag closes holds ``s_axis_tready`` low for about one cycle
  per close beyond the first;
* a beat with three or more ``GT`` bytes that close no tag can hold
  ``s_axis_tready`` low for up to two cycles.

6. Path filters
===============

6.1 Filters and matches
-----------------------

A filter is a location path over element names, made of steps that each
start with ``/`` (child) or ``//`` (descendant), followed by a name or by
``*`` (any name). It is absolute, so its first step starts at the document
root. Filter i matches a message when some element of the message, start
tag or empty-element tag, has a path from the root that the filter
selects. Names are compared through the dictionary (section 6.3). A match
is recorded when the element's tag closes, so filters see elements in
document order. Matches are recorded only while filtering is active for the
message (section 9.1).

Filters are compiled by software into the tables below. The compiler in
``model/`` is the reference.

6.2 Automaton
-------------

The automaton is a deterministic finite automaton over dictionary symbols.
A state is an 8-bit number with a 5-bit default index. State 0 with default
index 0 is the dead state. The transition table is searched by state number
alone, so the dead state is looked up like any other state. For each flow
the automaton keeps the current state and the parent state, and every stack
entry keeps the parent state of the level below it, so an end tag restores
both without a table read.

Each event steps the flow as follows.

* At the first event of a message the current state is loaded from
  ``START_STATE`` and the parent state is the dead state, and the match
  vector is cleared.
* A start or empty-element event looks up its name in the dictionary and
  gets a symbol, 0 for a name that is not there. With a symbol, the
  transition table is searched for the current state and symbol. A hit
  gives the next state, its default index and the step's accepts. A miss,
  or symbol 0, takes all of them from the default table entry that the
  current state's default index names. The accepts are an accept set, whose
  mask is ORed into the match vector, and a single filter number, whose bit
  is set in the match vector when ``ACCEPT_ONE`` is 1. A step that accepts
  one filter needs no accept set.
* A start event then writes the parent state into its stack entry, makes
  the current state the parent, and makes the next state current. A start
  event at depth 32 changes no state, but its accepts are recorded like
  those of any start or empty-element event.
* An end event makes the parent state current and takes the new parent
  state from the stack entry that it pops. An end event at depth 0 changes
  no state.

6.3 Dictionary
--------------

The dictionary has two ways of 256 entries. A name with hash H and length
L is looked up in set ``H[7:0] ^ L``, and an entry hits when it is valid and
its tag equals ``H[31:8]``. The length is not compared, so an entry also hits
a name of another length whose hash differs only in ``H[7:0]``, by the XOR of
the two lengths. Leading 0x00 bytes add nothing to H, so such a name can be
formed for any entry under every key. When both ways hit, way 0 wins.

======  ===========  ============================
Bits    Field        Meaning
======  ===========  ============================
31      ``VALID``    entry in use
30:24   ``SYMBOL``   symbol 1 to 127
23:0    ``TAG``      ``H[31:8]``
======  ===========  ============================

6.4 Transition table
--------------------

The transition table has two ways of 256 entries of 64 bits. State S and
symbol Y are looked up in set ``S ^ {Y[0], Y[6:0]}``. An entry hits when it is
valid and its state and symbol equal S and Y. When both ways hit, way 0
wins. A step may carry an accept set and ``ACCEPT_ONE`` together, and an
``ACCEPT_FILTER`` at or above FILTER_COUNT sets no match bit.

======  =================  =========================================
Bits    Field              Meaning
======  =================  =========================================
63      ``VALID``          entry in use
62:55   ``STATE``          current state S
54:48   ``SYMBOL``         symbol Y
47:40   ``NEXT``           next state
39:35   ``NEXT_DEFAULT``   next state's default index
34:30   ``ACCEPT``         accept set, 0 for none
29      ``ACCEPT_ONE``     the step accepts filter ``ACCEPT_FILTER``
28:22   ``ACCEPT_FILTER``  filter number, below FILTER_COUNT
21:0                       not used
======  =================  =========================================

6.5 Default table, accept masks and start state
-----------------------------------------------

The default table has 32 entries. Entry 0 is fixed to the dead state with
no accept set, and entries 1 to 31 are loaded.

======  =================  ==================================
Bits    Field              Meaning
======  =================  ==================================
7:0     ``NEXT``           default target state
12:8    ``NEXT_DEFAULT``   default index of the target state
20:16   ``ACCEPT``         accept set of the default step
28:22   ``ACCEPT_FILTER``  filter number of the default step
29      ``ACCEPT_ONE``     the default step accepts that filter
======  =================  ==================================

There are 32 accept sets. Set 0 is empty, and sets 1 to 31 each hold a mask
of ``FILTER_COUNT`` bits. They serve the steps that accept two filters or
more, and a step that accepts one filter names it in ``ACCEPT_FILTER``.
``START_STATE`` holds the state and default index (bits 7:0 and 12:8) in
which every message starts.

7. Flow context and verdict queue
=================================

7.1 Storage
-----------

The flow context is a 64 by 256-bit memory, one row per flow. It is read
once per message, at the message end, to build the verdict.

7.2 Row layout
--------------

=======  ===============  ==============================================
Bits     Field            Meaning
=======  ===============  ==============================================
95:0     ``REPORT_MASK``  filters reported for this flow; bits from
                          FILTER_COUNT up are ignored
111:96   ``TAG``          copied into the verdict
255:112                   stored, not used
=======  ===============  ==============================================

7.3 Verdict queue
-----------------

Verdicts wait in an 8-entry queue in front of ``m_axis``. While
``m_axis_tready`` is low the queue fills, and once no place is left for a
message end that the block has already accepted, ``s_axis_tready`` falls.
No verdict is lost or reordered.

7.4 Latency
-----------

A verdict is offered on ``m_axis`` within 19 cycles of the handshake of its
message's last beat, for every input, provided ``m_axis_tready`` has been
high since that handshake and the queue held no verdict then.

8. Register port
================

8.1 Protocol
------------

An access is a four-phase handshake on ``reg_clk``. The requester raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and holds
them until ``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is
high. The requester then lowers ``reg_req``, and ``reg_ack`` falls. A new
access starts only after ``reg_ack`` has fallen. Accesses are carried out
one at a time in the core clock domain, and an access completes within 12
``reg_clk`` cycles of ``reg_req`` rising while the core is out of reset.

An access that the block cannot serve in its present state is answered at
once: a refused write changes nothing, a refused read returns 0, and both
set ``STATUS.ACCESS_ERROR``. Accesses to unmapped addresses are treated
alike.

8.2 Register map
----------------

The register map is below. Addresses are byte addresses. ``RO`` registers
ignore writes without an error, and ``WO`` registers read as 0.

==============  ====================  ====  ==========================================
Address         Register              Type  Contents
==============  ====================  ====  ==========================================
0x0000          ``ID``                RO    0x5846_5001
0x0004          ``CONFIG``            RO    7:0 FILTER_COUNT, 15:8 accept sets (32),
                                            23:16 default entries (32)
0x0008          ``CONTROL``           RW    0 FILTER_ENABLE, 1 POWER_REQUEST,
                                            2 KEY_SELECT
0x000C          ``STATUS``            RO    2:0 POWER_STATE, 3 OLD_KEY_BUSY,
                                            8 ACCESS_ERROR (write 1 to clear)
0x0014          ``MESSAGE_COUNT``     RO    verdicts sent, wraps
0x0018          ``ERROR_COUNT``       RO    verdicts with ``ERROR`` not zero, wraps
0x0100-0x011C   ``FLOW_DATA[0:7]``    RW    flow context holding register, word i is
                                            row bits 32i+31 to 32i
0x0120          ``FLOW_WRITE``        WO    5:0 flow; writes the holding register
0x0200-0x023C   ``KEY0[0:15]``        WO    word i is K0^(i+1)
0x0240-0x027C   ``KEY1[0:15]``        WO    word i is K1^(i+1)
0x1000-0x17FC   ``DICTIONARY``        RW    way = addr[10], set = addr[9:2]
0x2000-0x2FFC   ``TRANSITION``        RW    way = addr[11], set = addr[10:3],
                                            addr[2] selects bits 63:32
0x3000-0x31FC   ``ACCEPT``            RW    set = addr[8:4], word = addr[3:2]
0x3400-0x347C   ``DEFAULT``           RW    entry = addr[6:2]
0x3480          ``START_STATE``       RW    7:0 state, 12:8 default index
==============  ====================  ====  ==========================================

A transition entry has no write mask. A write of its low word (addr[2] = 0)
is held in the partition and written with the next write of a high word.
The held low word stays until the next low-word write, so each later
high-word write uses it.

Bits that the layouts of sections 6.4 and 6.5 do not define (``TRANSITION``
21:0, ``DEFAULT`` 15:13, 21 and 31:30, ``START_STATE`` 31:13) are ignored by
the automaton. ``TRANSITION`` words read them back as written, and
``DEFAULT`` and ``START_STATE`` read them as 0.

``MESSAGE_COUNT`` and ``ERROR_COUNT`` each count a verdict at its handshake
on ``m_axis``.
``ACCEPT`` word 3 and words beyond FILTER_COUNT read as 0. Default entry 0
and accept set 0 read as 0 and ignore writes.

8.3 Access rules
----------------

The table gives which accesses are refused.

===============================================  ==========================================
Access                                           Refused when
===============================================  ==========================================
``DICTIONARY``, ``TRANSITION``, ``ACCEPT``,      ``POWER_STATE`` is not ON, or
``DEFAULT``, ``START_STATE``                     ``FILTER_ENABLE`` is 1
``CONTROL`` write with ``FILTER_ENABLE`` 1       ``POWER_STATE`` is not ON
``KEY0``, ``KEY1`` write                         the key is selected, or ``OLD_KEY_BUSY``
                                                 is 1 for it
===============================================  ==========================================

A write of ``CONTROL`` with ``POWER_REQUEST`` 0 also clears
``FILTER_ENABLE``.

8.4 Hash key
------------

Each flow takes the key that ``KEY_SELECT`` names when its message starts
and keeps it to the message end. ``OLD_KEY_BUSY`` is 1 while a message that
uses the key not selected is open. To change the key, software writes the
schedule of the key not selected, flips ``KEY_SELECT``, and waits for
``OLD_KEY_BUSY`` to fall before it writes that key again. A key schedule
word i must hold K^(i+1) for one key K, as the model computes it.

The dictionary holds hashes under one key. A key change while filtering is
enabled therefore goes: clear ``FILTER_ENABLE``, write the new key and flip
``KEY_SELECT``, wait for ``OLD_KEY_BUSY`` to fall, load the dictionary built
for the new key, and set ``FILTER_ENABLE`` again. Well-formedness checking
goes on at full rate throughout. After a core reset ``KEY_SELECT`` is 0 and
both schedules are zero, which makes every hash the name's last byte, so
software loads ``KEY1`` and selects it before traffic starts. Because the
dictionary sets come from the hash, a key is chosen together with the
filter set, and the compiler in ``model/`` rejects a key under which the
names do not fit.

8.5 Outcome where requests meet
-------------------------------

Where two requests can meet on one resource, the outcome is as follows.

======================================================  ============================================
Requests                                                Outcome
======================================================  ============================================
``FLOW_WRITE`` and a message end of the same flow       the verdict uses the whole old row or the
in the same few cycles                                  whole new row; which one is free, but a
                                                        message that ends after ``reg_ack`` rises
                                                        uses the new row
``KEY_SELECT`` change and a message start               the message uses the old or the new key
                                                        (free), and that key for its whole length
key schedule write and a message start                  cannot meet: the write is refused while the
                                                        key can be taken
table write and a lookup                                cannot meet: tables are written only with
                                                        ``FILTER_ENABLE`` 0, and the table port waits
                                                        until no lookup is in the partition
``FILTER_ENABLE`` cleared and messages in flight        messages whose last beat has not yet been
                                                        accepted are not filtered; for a message
                                                        whose last beat has been accepted but whose
                                                        verdict has not yet been offered,
                                                        ``FILTERED`` is free
``POWER_REQUEST`` cleared and events in flight          the power-down waits until the partition
                                                        is empty (section 9.2)
register access that the core has carried out when a    not carried out again, however long
core reset begins, with ``reg_ack`` not yet high        ``reg_req`` stays high. ``reg_ack`` rises
                                                        once with the access's own ``reg_rdata``,
                                                        by the third rising edge of ``reg_clk``
                                                        after ``rst_n`` falls or else after the
                                                        core leaves reset
register access with ``reg_ack`` high and ``reg_req``   ``reg_ack`` and ``reg_rdata`` hold through
not yet fallen when a core reset begins                 the reset, and ``reg_ack`` falls after
                                                        ``reg_req`` falls. The access is not
                                                        carried out again
register access that the core has not carried out       carried out once after the core leaves
when a core reset begins, or requested during it        reset, on the reset state, and ``reg_ack``
                                                        rises only after that
register access and the start of a core reset in the    carried out once, before or after the
same few cycles                                         reset (free). One whose ``reg_ack`` rose
                                                        before ``rst_n`` fell was carried out
                                                        before it, and one whose ``reg_req`` rose
                                                        after ``rst_n`` fell is carried out after it
register access during a register port reset            abandoned; a write may or may not take
                                                        effect
======================================================  ============================================

9. Power domain
===============

9.1 Filtering
-------------

The automaton, its dictionary, transition, default and accept tables and
``START_STATE`` are on VDD_PF. Filtering is active while ``FILTER_ENABLE``
is 1. A message is filtered only when filtering was active from its first
beat to its last, and only then does its verdict carry ``FILTERED`` and the
matches. Clearing ``FILTER_ENABLE`` marks every open message unfiltered,
even if filtering is enabled again before the message ends, because the
tables may have changed in between. It may also mark a message that has
ended but whose verdict has not yet been offered (section 8.5).
Well-formedness is checked at full rate whatever the power state.

9.2 Power sequence
------------------

The power control is a state machine on ``clk`` whose state is readable as
``STATUS.POWER_STATE``. Its handshake with the chip's power controller is
four-phase: ``pf_power_req`` rises only while ``pf_power_ack`` is low and
falls only while it is high. The table lists the states.

=====  ===============  =====================================================  ========  ======  ==========  ==============
Code   State            Leaves when                                            Request   Clamps  Partition   Partition
                                                                                                 clock       reset
=====  ===============  =====================================================  ========  ======  ==========  ==============
0      ``OFF``          POWER_REQUEST is 1 and the acknowledge is low          low       closed  stopped     held
1      ``UP_WAIT``      the acknowledge is high                                high      closed  stopped     held
2      ``RESET``        16 cycles have passed                                  high      closed  running     held
3      ``ON``           POWER_REQUEST is 0                                     high      open    running     released
4      ``DRAIN``        16 cycles have passed and no event is inside the       high      open    running     released
                        partition
5      ``DOWN_WAIT``    the acknowledge is low                                 low       closed  stopped     held
6      ``RECOVER``      the handshake is back at rest (below)                  held      closed  stopped     held
=====  ===============  =====================================================  ========  ======  ==========  ==============

The request, the clamps, the partition clock and the partition reset of a
state all change at the clock edge that enters it. The acknowledge passes a
two-stage synchronizer, so a state that waits for it leaves two or three
cycles after ``pf_power_ack`` changes.

Power-up: software writes ``CONTROL`` with ``POWER_REQUEST`` 1, and
``pf_power_req`` rises as the control enters ``UP_WAIT``. Once
``pf_power_ack`` is high, the partition clock runs for 16 cycles with its
reset held (``RESET``), and then the reset is released and the clamps open
in the same cycle (``ON``). Software waits for ``POWER_STATE`` ON, loads the
dictionary, transition, default and accept tables and ``START_STATE``, and
then writes ``FILTER_ENABLE`` 1.

Power-down: software writes ``CONTROL`` with ``POWER_REQUEST`` 0, which also
clears ``FILTER_ENABLE``, and the control enters ``DRAIN``. When the events
already inside the partition have left it, the clamps close, the partition
reset is asserted, its clock stops and ``pf_power_req`` falls, all in one
cycle (``DOWN_WAIT``). The control enters ``OFF`` once ``pf_power_ack`` has
fallen, and software waits for ``POWER_STATE`` OFF. The chip must not remove
VDD_PF before ``pf_power_req`` falls, nor raise ``pf_power_ack`` before
VDD_PF is back. The tables are lost at power-down and must be loaded again
after every power-up.

9.3 Resets and the power handshake
----------------------------------

The request flip-flop is reset only by ``por_n``, so that a core reset
cannot withdraw a request that the chip has not answered. After a core
reset the control starts in ``RECOVER`` with the clamps closed, the
partition in reset and its clock stopped. If the request is high it waits
for the acknowledge to rise and then lowers the request. It then waits for
the acknowledge to be low and enters ``OFF``. A core reset therefore always
ends with the domain off.

While ``test_mode`` is high, ``pf_power_req`` is held high after its
flip-flop, the clamps are open and the partition clock runs, so that the
partition is powered and its chains shift. Test mode is entered from
power-on reset, scan shifting starts only once ``pf_power_ack`` is high, and
test mode is left through a core reset.

10. Resets
==========

10.1 Core reset
---------------

A core reset stops ``s_axis`` and ``m_axis`` (both handshake signals low)
and drops every message in flight without a verdict. It clears the per-flow
state, the verdict queue, the counters, ``CONTROL``, the ``FLOW_DATA``
holding register, the key schedules and ``STATUS.ACCESS_ERROR``, and it
powers the domain down as in section 9.3.
The stack and flow context memories keep their contents, and the flow
context need not be loaded again. The first beat of each flow after the
reset starts a new message.

A core reset does not interrupt the register handshake, so every access is
carried out once and acknowledged once, with its own read data. An access
that the core carried out before the reset is not carried out again, even
if ``reg_req`` is still high when the reset ends. An access that the core
had not carried out is carried out after the reset, on the reset state. A
pending ``CONTROL`` write therefore takes effect after the reset, and a
pending ``FLOW_WRITE`` writes a row of zeros, because the holding register
has been cleared. Section 8.5 gives when ``reg_ack`` rises and falls.

10.2 Register port reset
------------------------

A register port reset clears only the handshake registers of the port.
``reg_ack`` is low during it once it has taken effect (section 2.1), and an
access in progress is abandoned. The core, its registers and its traffic
are unaffected.

11. Scan test
=============

In test mode with ``scan_en`` high, the sixteen chains shift from
``scan_in`` to ``scan_out``, one bit per clock cycle. Chain N runs from
``scan_in[N]`` to ``scan_out[N]``, and no chain crosses a domain or a clock.
``test_mode`` bypasses the reset synchronizers, and ``scan_en`` opens every
clock gate during shift. Each scan flip-flop inverts the bit that it shifts,
so a chain of odd length inverts its pattern. The chains and their lengths
at ``FILTER_COUNT`` = 32 are given in the table below.

==========  ===========  ========  ==============  ===============================================
Chains      Clock        Domain    Flip-flops      Contents
==========  ===========  ========  ==============  ===============================================
0 to 9      ``clk``      VDD       1,157 to 1,160  top level
10          ``reg_clk``  VDD       87              register port handshake and holding registers
11 to 15    ``clk``      VDD_PF    1,194 or 1,195  partition chains 0 to 4, through the clamps
==========  ===========  ========  ==============  ===============================================

The flow writes the order and length of every chain to ``scan_chains.json``
in each level's reports folder.
