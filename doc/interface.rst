emap interface
==============

The block maps SRv6 End.MAP headers for one mobile uplink slice. Each header
lane takes one 640-bit header vector per ``clk_core`` cycle, finds the session
behind the active SID and rewrites the header from the session's SID list, or
tells the payload neighbor to strip the outer headers. Tables are loaded over
AHB-Lite on ``clk_ahb``. This document gives what is seen at the ports and
registers, and it is the reference for the testbench and the reference model.

Ports
-----

The parameter ``LANES`` is 2 (1 is accepted). Lane ``l`` uses bits
``l*640`` and up of ``hin_data`` and ``hout_data``, and bits ``l*32`` and up
of ``hout_cmd``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 1.40 GHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low, synchronised inside
   * - ``hin_valid``
     - in
     - LANES
     - core
     - A header is presented on the lane
   * - ``hin_data``
     - in
     - LANES*640
     - core
     - Header vector
   * - ``core_ready``
     - out
     - 1
     - core
     - The core has left reset and cleared its tables
   * - ``hout_valid``
     - out
     - LANES
     - core
     - A header leaves on the lane
   * - ``hout_data``
     - out
     - LANES*640
     - core
     - Header vector, rewritten or unchanged
   * - ``hout_cmd``
     - out
     - LANES*32
     - core
     - Command for the payload neighbor
   * - ``clk_ahb``
     - in
     - 1
     -
     - AHB clock (HCLK), 500 MHz, asynchronous to ``clk_core``
   * - ``ahb_hresetn``
     - in
     - 1
     - ahb
     - HRESETn, active low, released synchronously to ``clk_ahb``
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     -
     - ahb
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - ahb
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. Low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     -
     - Scan chains, stitched in the layout. ``scan_out`` is low in the RTL

Header interface
----------------

A header is taken on every ``clk_core`` edge at which ``hin_valid[l]`` is
high and ``core_ready`` is high. There is no back-pressure. A header presented
while ``core_ready`` is low is discarded and never appears at ``hout_*``.

Every header taken leaves exactly 12 cycles later. If the block samples
``hin_valid[l]`` high at edge ``n``, ``hout_valid[l]`` is high after edge
``n + 11``, so the neighbor samples it at edge ``n + 12``. Headers leave in
the order they arrived, and the latency never changes, whatever the table
writes do. ``hout_data`` and ``hout_cmd`` hold their last values while
``hout_valid`` is low. Their values before the first header after power-up are
unknown.

Header vector
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 639:512
     - IPv6 destination address (DA)
   * - 511:504
     - SRH next header
   * - 503:496
     - SRH hdr ext len (HEL)
   * - 495:488
     - SRH routing type
   * - 487:480
     - SRH segments left (SL)
   * - 479:472
     - SRH last entry (LE)
   * - 471:464
     - SRH flags
   * - 463:448
     - SRH tag
   * - 447:320
     - SID[0]
   * - 319:192
     - SID[1]
   * - 191:64
     - SID[2]
   * - 63
     - RH, set by the parser when a routing header follows the IPv6 header
   * - 62:0
     - Metadata, passed through

Each 128-bit field holds an address in network order, so bit 127 of a SID is
the first bit on the wire. In this document bit position ``p`` of a SID
counts from the most significant bit, so position ``p`` is SID bit
``127 - p``.

Header checks and the active SID
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules are taken in this order. Comparisons are unsigned and on full
values, so ``2 * (LE + 1)`` and ``LE + 1`` never wrap at 8 bits.

1. RH = 0. There is no routing header. The active SID is the DA and no
   segment slot holds it.
2. RH = 1 and the routing type is not 4. Exception.
3. RH = 1, type 4, and ``2 * (LE + 1) > HEL``. Exception, because the segment
   list would run past the header.
4. RH = 1, type 4, ``SL <= LE`` and ``SL <= 2``. The SRH is present, the
   active SID is SID[SL], and slot SL holds it.
5. RH = 1, type 4, ``SL = LE + 1``. A reduced SRH (RFC 8754, section 4.1.1).
   The SRH is present, the active SID is the DA, and no slot holds it.
6. Anything else (``SL > LE + 1``, or ``SL <= LE`` with ``SL > 2``) is an
   exception.

An exception ends the lookup. The header passes unchanged with class EXCEPT
and all other command fields zero.

Locator match and extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The locator table has 16 entries. Entry ``e`` holds a 64-bit prefix, a prefix
length ``L``, a function offset ``F``, a 16-bit function code, an argument
offset ``A`` and a valid bit. Entry ``e`` matches when it is valid and SID
positions ``0`` to ``min(L, 64) - 1`` of the active SID equal the same
positions of the prefix (prefix bit 63 is position 0). A length of 0 matches
every active SID. The lowest matching entry wins. Without a match the class
is NOLOC.

The function field is the 16 bits at positions ``F`` to ``F + 15`` of the
active SID, and the argument is the 40 bits at positions ``A`` to ``A + 39``.
Positions beyond 127 read as zero, so every offset from 0 to 127 is legal.
The first position is the most significant bit of the field. If the function
field differs from the entry's function code, the class is NOFUNC.

The argument is Args.Mob.Session (RFC 9433, section 6.1):

.. list-table::
   :header-rows: 1

   * - Argument bits
     - Field
   * - 39:34
     - QFI
   * - 33
     - R
   * - 32
     - U
   * - 31:0
     - PDU Session ID

Session key and hashes
~~~~~~~~~~~~~~~~~~~~~~

The session key is 44 bits: ``key[43:40]`` is the winning locator index,
``key[39:33]`` is argument bits 39:33, ``key[32]`` is 0 and ``key[31:0]`` is
the PDU Session ID. U is forced to zero because RFC 9433 (section 6.1) has it
ignored on receipt, so a header with U = 1 finds the same session.

Two 9-bit hashes are taken of the key. With ``K(x)`` the polynomial whose
coefficient of ``x^i`` is ``key[i]``:

- ``h0 = K(x) mod (x^9 + x^4 + 1)``
- ``h1 = K(x) mod (x^9 + x^6 + x^5 + x^3 + 1)``

Bit ``i`` of a hash is the coefficient of ``x^i`` of the remainder. Both
polynomials are primitive. Each hash is a linear function of the key over
GF(2), so software can compute it with a 44-entry table of the hashes of
single-bit keys.

Session table
~~~~~~~~~~~~~

Each lane holds eight session memories of 256 rows of 128 bits. A row holds
two 64-bit entries, half 0 in bits 63:0 and half 1 in bits 127:64.

.. list-table::
   :header-rows: 1

   * - Entry bits
     - Field
   * - 63:20
     - Key
   * - 19
     - Valid
   * - 18:10
     - SID-list index
   * - 9
     - Terminate
   * - 8:0
     - Reserved. Software writes zeros. The block ignores them

A lookup reads eight candidates. Candidate ``c`` for ``c`` in 0 to 3 is the
entry of memory ``c`` at row ``h0[7:0]``, half ``h0[8]``. Candidate ``c`` for
``c`` in 4 to 7 is the entry of memory ``c`` at row ``h1[7:0]``, half
``h1[8]``. A candidate hits when it is valid and its key equals the session
key. The lowest hitting candidate wins. Two candidates may hold equal entries
while software relocates one of them, and the result is then the same
whichever wins. Each lane holds 4,096 entries.

SID-list table
~~~~~~~~~~~~~~

Each lane holds four list memories of 256 rows of 128 bits. List ``i`` (0 to
511) keeps its first SID, S0, in memory ``i[8]`` and its second SID, S1, in
memory ``2 + i[8]``, both at row ``i[7:0]``. A list whose S1 is all zeros
holds one SID, because ``::`` is never a valid SID.

Outcome
~~~~~~~

After a match (and a matching function field) the session is looked up.

.. list-table::
   :header-rows: 1

   * - Code
     - Class
     - When
     - Header out
   * - 0
     - NOLOC
     - No locator matches
     - Unchanged
   * - 1
     - NOFUNC
     - A locator matches, the function field differs from its code
     - Unchanged
   * - 2
     - MISS
     - No candidate hits
     - Unchanged
   * - 3
     - STRIP
     - Hit, terminate set, and either no SRH (RH = 0) or SL = 0
     - Unchanged
   * - 4
     - MAP1
     - Hit, terminate clear, S1 = 0
     - DA and the active slot replaced by S0
   * - 5
     - MAP2
     - Hit, terminate clear, S1 not 0, room for one more SID
     - S0 and S1 inserted (below)
   * - 6
     - NOROOM
     - Hit, terminate clear, S1 not 0, no room
     - Unchanged
   * - 7
     - EXCEPT
     - A header check fails, or a hit with terminate set while an SRH is
       present with SL above 0
     - Unchanged

A hit with terminate set and SL above 0 would lose the segments left, so it is
an exception and not a strip.

MAP1 writes S0 into the DA. If a slot holds the active SID (rule 4 above),
S0 also goes into SID[SL]. The SRH fields are unchanged.

MAP2 needs an SRH with ``LE <= 1`` and no TLVs (``HEL = 2 * (LE + 1)``).
Without an SRH, or with either condition false, the class is NOROOM. The new
list is built so that S0 is visited now and S1 next:

- SID[j] for ``j < SL`` is unchanged.
- SID[SL] becomes S1.
- With a full SRH (rule 4), SID[SL + 1] becomes S0, and the old SID[j] for
  ``SL < j <= LE`` moves to SID[j + 1]. The old active SID is dropped.
- With a reduced SRH (rule 5), S0 goes into the DA only.
- The DA becomes S0.
- SL, LE and HEL grow by 1, 1 and 2. The other SRH fields are unchanged.
- Slots above the new LE pass unchanged.

For example, LE = 1, SL = 1, SID[1] = A and SID[0] = C become LE = 2, SL = 2,
SID[2] = S0, SID[1] = S1, SID[0] = C and DA = S0. A reduced SRH with LE = 0,
SL = 1 and SID[0] = C becomes LE = 1, SL = 2, SID[1] = S1, SID[0] = C and
DA = S0.

Metadata bits 62:0 always pass unchanged, and so does RH.

Command
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:29
     - Class
     - Code from the table above
   * - 28:25
     - Locator
     - Winning locator index, for classes NOFUNC to NOROOM and a terminate
       exception. Otherwise 0
   * - 24:16
     - List
     - SID-list index of the winning entry, for STRIP, MAP1, MAP2, NOROOM and
       a terminate exception. Otherwise 0
   * - 15:7
     - Length
     - In 8-byte units. STRIP: the bytes to remove, ``5`` without an SRH and
       ``5 + HEL + 1`` with one. MAP2: ``2``, the bytes inserted. Otherwise 0
   * - 6:1
     - QFI
     - Argument bits 39:34, for classes MISS to NOROOM and a terminate
       exception. Otherwise 0
   * - 0
     - R
     - Argument bit 33, under the same rule as QFI

For STRIP the payload neighbor removes the outer IPv6 header and the SRH,
whose length the command gives. For MAP2 it makes room for the longer SRH and
adds the length to the IPv6 payload length, because the vector does not
carry that field.

Counters
~~~~~~~~

Each locator has a 48-bit hit counter and a 48-bit miss counter, summed over
both lanes. A header adds one to its locator's hit counter when a candidate
hits (classes STRIP, MAP1, MAP2, NOROOM and a terminate exception), and to
its miss counter in class MISS. Two lanes can add to one counter in the same
cycle. The counters wrap and are cleared only by the core reset.

AHB registers
-------------

The slave takes 32-bit accesses only. A transfer is taken in its address
phase when ``ahb_hsel`` and ``ahb_hready`` are high and ``ahb_htrans`` is
NONSEQ or SEQ. The slave answers with the two-cycle ERROR response when
``ahb_hsize`` is not 2, when ``ahb_haddr[1:0]`` is not 0, for an unmapped
address, for a write to a read-only register, and as the sections below
state. Such an access changes nothing. Bits 15:12 of the address are
decoded, so the map does not repeat.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Description
   * - 0x000 to 0x01C
     - DATA0 to DATA7
     - W
     - Staging data, 256 bits, DATA0 holding bits 31:0. Reads return 0
   * - 0x020
     - COMMIT
     - W
     - Sends a command to the core. Reads return 0
   * - 0x024
     - STATUS
     - R, W1C
     - Core state and sticky errors
   * - 0x028
     - QUEUE
     - R
     - Commands waiting in the core, read through the mailbox
   * - 0x02C
     - COUNT_HI
     - R
     - Bits 47:32 of the last counter read, in bits 15:0. It has no reset and
       is unknown before the first counter read
   * - 0x100 + 4e
     - HIT_COUNT[e]
     - R
     - Bits 31:0 of locator ``e``'s hit counter, through the mailbox
   * - 0x140 + 4e
     - MISS_COUNT[e]
     - R
     - Bits 31:0 of locator ``e``'s miss counter, through the mailbox

COMMIT
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - Target: 0 session row, 1 SID list, 2 locator entry, 3 clear the
       reload flag
   * - 15:4
     - Index: ``{memory[2:0], row[7:0]}`` for a session row, the list index for a
       SID list, the entry for a locator. Unused upper bits are ignored
   * - 31:16, 3:2
     - Ignored

The staging data gives the new contents:

- Session row: DATA3 to DATA0 are the 128-bit row, both halves, written to
  the session memory and row named in both lanes.
- SID list: DATA3 to DATA0 are S0 and DATA7 to DATA4 are S1, written to list
  ``index[8:0]`` in both lanes.
- Locator entry: DATA1 and DATA0 are the prefix (DATA1 bit 31 is prefix bit
  63). DATA2 bits 6:0 are the prefix length, bits 14:8 the function offset,
  bits 22:16 the argument offset and bit 31 the valid bit. DATA3 bits 15:0
  are the function code. The other bits are ignored.

A commit holds ``ahb_hreadyout`` low until the core has answered. The core
refuses it, and the slave gives ERROR, when the core is in reset or still
clearing, when the reload flag is set (targets 0 to 2), or when the command
queue already holds four commands. Target 3 is never refused while the core
is ready. A refused commit changes nothing and sets one sticky bit in STATUS:
8 if the core is not ready, otherwise 10, otherwise 9. An accepted commit of
target 0 to 2 joins the command queue, and target 3 clears the reload flag at
once. An accepted command is in the queue before its OKAY reaches the bus.

While a commit or a mailbox read is in progress, and until the mailbox is
idle again, writes to DATA0 to DATA7 and COMMIT and every mailbox read are
held with wait states, so the data that the core samples never changes under
it.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - Core ready: the core is out of reset and has cleared its tables
   * - 1
     - Reload: a core reset has cleared the tables since software last
       cleared this flag with COMMIT target 3
   * - 2
     - Mailbox busy
   * - 8
     - Sticky: an access needing the core found it in reset or clearing
   * - 9
     - Sticky: a commit was refused because the queue was full
   * - 10
     - Sticky: a commit was refused because the reload flag was set
   * - 11
     - Sticky: an access got ERROR for its size, alignment, address or
       direction
   * - 31:12, 7:3
     - Zero

Writing 1 to a sticky bit clears it. Bits 0 to 2 follow the core through
synchronisers, so they lag it by a few ``clk_ahb`` cycles. The reload flag
lives in the core, is set by every core reset, and is cleared only by COMMIT
target 3. A fabric reset does not change it.

QUEUE
~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - Commands in the queue (0 to 4)
   * - 6:4
     - Commands that lane 0 has still to apply
   * - 10:8
     - Commands that lane 1 has still to apply. Zero when LANES is 1
   * - 31:11, 7, 3
     - Zero

The three fields are taken in one cycle. A lane field drops when the lane
claims the command's slot, and bits 2:0 one cycle after the last lane's
claim. A locator command counts in both lane fields until it is applied.

Counter reads
~~~~~~~~~~~~~

A read of HIT_COUNT or MISS_COUNT asks the core, through the mailbox, to copy
the 48-bit counter into a snapshot. The read returns bits 31:0 and keeps bits
47:32 for COUNT_HI, so a read of the low word followed by COUNT_HI gives one
consistent value. The value is the count at some cycle between the request
and the answer. A counter read or a QUEUE read while the core is in reset or
clearing gets ERROR.

Table maintenance
-----------------

The core keeps accepted commands in a queue of four, in order. Each lane
applies every session and list command to its own replica of the tables, in
queue order. A command leaves the queue when both lanes have applied it, so
lane 0 may run ahead of lane 1 by up to four commands.

A lane applies a session or list command in a slot that no lookup needs. A
slot is free in a cycle when the header that would read the session memories
in that cycle is absent, a header-check exception, NOLOC or NOFUNC. The
command at the lane's position in the queue claims the first free slot,
except that a list command claims none in the three cycles after the
previous list command's slot. A session write is applied to the session
memory in that slot, and a list write is applied to the list memories three
cycles later in the same slot, which then carries no list read. Writes
therefore wait for as long as a lane stays saturated with lookups, and QUEUE
shows what each lane has still to apply.

A locator command is applied once it is at the head of the queue and both
lanes have applied every earlier command, three cycles after the slot in
which the last lane applies the command ahead of it. No lane claims a slot
for a session or list command in the three cycles after a locator command is
applied, because headers that matched the old entry are still on their way
to the session lookup.

As a result every header sees the tables as one point in the command order.
It sees every command before that point and none after it, whatever the
kinds of commands and however they meet in time. In particular:

- A write and a lookup of one session row or list never mix. The lookup sees
  the old or the new contents, never part of each.
- A session write followed by a list write is never seen as the new list
  with the old session, or the other way round for a list write followed by
  a session write.
- A locator change followed by a session write for the new locator is never
  seen by a header that matched the old entry.
- The two lanes reach the same point at different times. Which headers of
  lane 0 and lane 1 see a given command is free.

Software owns placement of sessions. It computes both hashes, writes a new
entry into a free candidate by rewriting the whole row from its shadow copy,
and relocates entries to make room, writing the new place before clearing
the old. To change a locator, software first deletes its sessions.

Resets
------

Core reset
~~~~~~~~~~

``rst_core_n`` may be asserted at any time, without regard to ``clk_core``.
It must stay asserted across at least two rising edges of ``clk_core``. It
passes a two-flop synchroniser, so it acts two to three ``clk_core`` edges
after it changes, and ``clk_core`` must run while it is asserted. While the
core is in reset:

- ``core_ready``, ``hout_valid`` and the lane pipelines are cleared. Headers
  in flight are lost, and headers presented are discarded.
- The command queue, the locator table and the counters are cleared. Commands
  not yet applied are lost, including commits that were answered OKAY.
- The reload flag is set.
- The staging data and COUNT_HI are kept.
- The fabric side sees the reset through its own synchroniser and gives
  ERROR to a commit or mailbox read that is waiting on the core.

After the reset ends, the core writes zeros into every row of every session
and list memory of both lanes, 256 cycles in all, and then raises
``core_ready``. Headers presented in the first cycle after ``core_ready``
rises are taken. A commit or mailbox read that starts while the core is not
ready gets ERROR.

Fabric reset
~~~~~~~~~~~~

``ahb_hresetn`` is the synchronous reset of the AHB side and is sampled on
``clk_ahb``. While it is low, ``ahb_hreadyout`` is high and no transfer is
taken. A transfer in the first cycle after it rises is taken. It clears the
AHB state and the sticky bits. It does not change the staging data,
COUNT_HI, the tables, the counters, the queue, the reload flag or the
headers. A commit or mailbox read in progress when the fabric reset is
asserted completes in the core, or does not, and its answer is lost. The
mailbox finishes that exchange by itself, and a new access waits for it with
wait states.

Scan
----

With ``scan_en`` high the block shifts its 16 chains. Fifteen hold
``clk_core`` flip-flops and one holds ``clk_ahb`` flip-flops. The memories'
chip and write enables are held low while ``scan_en`` is high, and the clock
gates pass the clock. ``scan_en`` must be low in functional operation.
