emap design plan
================

``emap`` is the SRv6 End.MAP and decapsulation engine of one 1.6 Tb/s mobile
uplink slice. Two header lanes each take a 640-bit header vector per core
cycle, look up the session behind the active SID and rewrite the header from
the session's SID list, or tell the payload neighbor to strip the outer
headers. The block is flat, on ASAP7, with a 1.40 GHz core clock and 24
single-port memories. What is seen at the ports and registers is specified in
the interface document. This note covers the structure, the clocks, the
floorplan and the budgets behind it.

Throughput and latency
----------------------

- One header per lane per cycle at 1.40 GHz gives 2.8 Gpps for the slice.
  A 1.6 Tb/s stream of 64-byte frames needs 2.38 Gpps, so about 15% of the
  slots of each lane carry no lookup and take the table writes.
- The latency is 12 core cycles for every header, against the limit of 13.
  Table writes never take a slot that a lookup needs, so it never varies.
- The size parameter ``LANES`` is 2 and accepts 1. One lane halves the
  throughput and the memories.

Pipeline
--------

Each lane holds its own pipeline and memories. The locator table, the
counters, the command queue and the AHB side are shared.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - 1
     - ``emap_lane``
     - Input register, valid and vector only
   * - 2
     - ``emap_slicer``
     - SRH checks, active SID select
   * - 3
     - ``emap_locator_match``
     - 16 masked prefix compares against masks kept in the table, lowest
       match wins, offsets and a one-hot entry registered
   * - 4
     - ``emap_extract``
     - Function code selected, function field and 40-bit argument from any
       bit offset by one-hot shift steps
   * - 5
     - ``emap_hash``
     - Function compare, session key, two 9-bit hashes as balanced XOR
       trees, read enables registered for each memory
   * - 6
     - ``emap_session_lookup``
     - Address, or a claimed write, at the eight session memories
   * - 7
     - ``emap_session_lookup``
     - Whole row of each memory registered beside it
   * - 8
     - ``emap_session_lookup``
     - Half select and key compare beside each memory, result registered for
       each pair of memories
   * - 9
     - ``emap_list_read``
     - The four pairs ranked, address or the claimed list write at the list
       memories
   * - 10
     - ``emap_list_read``
     - Both SIDs and the zero tests of the halves of S1 registered
   * - 11
     - ``emap_rewrite``
     - DA, segment insert, SRH fields, command
   * - 12
     - ``emap_lane``
     - Output registers

Stages 7 and 8 keep the lookup beside each memory, because the eight memories
of a lane span a 166 um row and a central compare missed the period by
about 500 ps in the first placement. The locator table keeps a 64-bit mask for
each entry, computed when the entry is written, so that no length decode sits
in stage 3. The function code is written one cycle after the other fields of
an entry, because stage 4 reads it one cycle later than stage 3 reads the
rest, so every header still sees one whole entry.

The vector rides along in ``emap_delay``, one bank a stage, each bank behind
its own clock gate that the previous stage's valid bit enables. Data flops
carry no reset. Valid bits and control registers take the synchronous reset.

The kit's flops have an inverted output alone, so a bank that stores what the
bank before it stores needs an inverter on every bit of the hop, about 12,000
in both lanes. From release 1.3 the banks of even stages (2, 4, 6, 8 and 10)
store the complement of the value that they carry, the vector and the side
data alike: each bank's D pin takes the inverted output of the bank before it,
and every bank and tap still reads the true value, so the ports behave as
before. A bank's output then drives the whole hop to the next bank without a
repeater, and with no cell on the hop the skew between two banks' gated
branches is all that hold has there (run r37).
The reserve thirteenth cycle stays unused, for placed timing to claim where
it needs it (stage 4, stage 11 or address distribution to far memories).

Memories
--------

All 24 memories are ``fakeram_256x128`` (256 words of 128 bits, single
port), behind ``emap_sram``, which also holds chip and write enable low in
scan shift.

.. list-table::
   :header-rows: 1

   * - Table
     - Memories a lane
     - Contents
   * - Sessions
     - 8
     - 2 entries of 64 bits a row, 4,096 a lane
   * - SID lists
     - 4
     - 512 lists of S0 and S1

Hash h0 addresses session memories 0 to 3 and h1 memories 4 to 7, so a lookup
reads all eight once and compares eight candidates. Plain two-choice
placement fills only about 65% of the slots, so software relocates entries
to reach about 98%. The kit's behavioral model of the macro ORs write data
into the word, so the project's simulations use a model of their own that
overwrites.

Table writes
------------

AHB writes fill 256 bits of staging data and a commit register. The commit
crosses to the core through a four-phase request and acknowledge mailbox,
whose held command and data are qualified by the synchronised request. The
core copies the command into a queue of four. Each lane applies session and
list writes in slots that carry no lookup. A session write lands at stage 6
and a list write, which waits three cycles in one holding register on its
way to the list memories, at stage 9 of the same slot, so every header sees
both tables as they stood at one point of the command order. A locator write
waits until both lanes have applied every earlier command and then blocks
claims for three cycles, until the headers that matched the old entry have
passed the session lookup.

The reload flag sits in the core domain. A core reset sets it, and only a
commit that asks for it clears it, so no fabric reset can hide a cleared
table from software.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Uncertainty (setup, hold)
   * - ``clk_core``
     - 714 ps (1.40 GHz)
     - 10 ns
     - 21 ps, 8 ps
   * - ``clk_ahb``
     - 2 ns (500 MHz)
     - 10 ns
     - 60 ps, 8 ps

- The clocks are asynchronous. The crossings are the mailbox (held data
  under a synchronised request and acknowledge), the status bits through
  ``emap_sync``, and the core reset into both domains through
  ``emap_reset_sync``.
- ``rst_core_n`` passes a two-flop synchroniser and then acts as the core's
  synchronous reset. A second synchroniser on ``clk_ahb`` resets the fabric
  half of the mailbox.
- ``ahb_hresetn`` is the fabric's synchronous reset, used directly and timed
  as an AHB input, so that a transfer in the first cycle after it rises is
  taken.
- Full scan with 16 chains, 15 in the core domain and one in the fabric
  domain. Flops are swapped to scan flops after the floorplan and stitched by
  location after global placement. No chain ends on a synchroniser's first
  stage. Clock gates are integrated clock-gating cells behind
  ``emap_clock_gate`` with the test enable on ``scan_en``.

Corners and the long-life overlay
---------------------------------

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, each with 5% OCV
early and late. The memories' Liberty view has one operating condition,
typical at 0.7 V and 25 C, and the flow and sign-off read it at SS and FF
alike, so the memories' timing and power are their typical view at every
corner. They take 10%, and every figure in this plan that rests on them is an
estimate. A
script builds an overlay from the installed kit at build time, and it only
tightens:

- An extra 4% late derate on cell delays at SS, for setup.
- An extra 3% early derate on clock-path cells at FF, for hold.
- Maximum transition of 80 ps on data nets and 60 ps on clock nets in every
  mode.
- Clock nets above the last buffer level route on M6 and M7, and leaf nets
  on M2 to M5.

Budgets
-------

Stage at SS
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 714
   * - Setup uncertainty
     - 21
   * - Scan flop clock to QN with load and aging
     - 96
   * - Setup time
     - 25
   * - Clock-path variation between launch and capture
     - 14
   * - Left for logic and wire
     - 558

That is about 500 ps of nominal logic and wire once the 9% late derate is
taken out. Paths from the memories start an estimated 240 ps late (218 ps
clock to output of the typical view with the 10% derate), so stage 7 holds only the half select and wire.

Ports
~~~~~

- Header in: 285 ps of input delay leaves about 380 ps to the first register,
  which sits within 30 um of its pin.
- Header out: 355 ps of output delay leaves about 300 ps from the last
  register.
- AHB: 900 ps in and out of the 2 ns period.

Hold
~~~~

Hold buffers stay under 7% of the cell area. In run r11 they took 4.9%:
header-in ports 2.2%, scan hops 1.9% and functional paths 0.8%, with no
cell on a memory input. The scan chains are now stitched by clock-gate
branch, which took out most of the scan share (run r12). The memories hang on their own clock
branch, clocked early against the register mean, which covers their input hold
and gives their read paths setup margin.

The lead that a memory needs is set by its own inputs. At FF a memory needs
50 ps of hold and 8 ps of uncertainty, and the earliest data reaches the
memories from 27.7 to 91.7 ps after the register mean, so the need runs from
under zero to 28 ps by memory, and with 10 ps of margin from 0 to 38 ps. A
single lead for all 24 memories would have to be 61 ps, because list memories
2 and 3 also need 34 to 61 ps for their read paths into the stage-10 zero test,
and that is more than three session memories can take before their read data
beats the stage-7 registers' hold at SS. We therefore hold each memory to its
own need: every memory input keeps at least 10 ps of hold slack at FF, and the
clock check reports each memory's lead beside that slack. In run r11 the
leads at FF run from 35.1 to 105.2 ps, and the least input hold slack is an
estimated 29.0 ps (lane 0 session memory 0, which needs 16.1 ps). The 45 ps of the first plan, taken for all memories alike, would have cost
that memory 19 ps of input setup at SS for no hold that it needs.

Size
~~~~

We planned about 19,000 synthesized cells a lane and 12,000 shared, so about
50,000, and about 82,000 placed after buffering, hold repair and the trees.
The frozen RTL synthesizes to 73,155 cells with 28,320 flip-flops and clock
gates, because every scan flop has only an inverted output (one inverter a
flop, 21,614 in all) and the lookup keeps registers beside each memory.
Placed and routed it has 138,635 cells in release 1.1 and 133,238 in
release 1.2, under the ceiling of 164,000. Release 1.3's RTL, whose delay
banks alternate their polarity, synthesizes to 55,437 cells with 354 clock
gates more, and places and routes to 115,176.
Run r11 counts where the growth comes from on a build of 141,763 cells:

- 2,752 port buffers, 2,575 clock tree cells and 1,433 scan-enable buffers.
- 22,726 buffers of the electrical repair, 11,905 of them behind a flop. The
  scan flops keep their synthesized drive, because the repairs may not size
  them, and an SDFHx1 reaches the 80 ps limit at about 4.5 fF at SS.
- 28,419 cells that the setup repair behind the tree rebuilt, most of them
  because the resize step's 29,000 new cells are legalized only in the next
  stage, which moved cells by 3 um on average.
- 12,024 hold cells, 4,800 of them on scan hops between two clock gates'
  branches. Stitching the chains by branch took the count to about 8,500
  (run r12).

From release 1.2 the repairs may size the scan flops to SDFHx2 and SDFHx3
(not SDFHx4, whose clock pin is a third heavier), and the hold repair at FF
may use the kit's hold buffers. Release 1.3 takes away most of the
inverters between the delay banks in the RTL (see Pipeline), and synthesis
gates the clocks of every register enable of 5 to 24 bits (354 gates over
4,361 bits, mostly the locator table and the counters). A gate's clock pin
loads the tree as 4.6 scan flops do (2.19 against 0.48 fF at TT), and its
area (0.26 um2) pays for itself from three enable multiplexers on, so five
bits is the least that pays; 24 is the tree builder's leaf cluster. The
table gives cells, area and power by class for release 1.2 (run r33) and
release 1.3 (run r38), from ``scripts/class_table.py`` on the sign-off power
table, at the workload's activity. The power figures are estimates, the
memories' rows and totals most of all.

.. list-table::
   :header-rows: 1

   * - Class
     - 1.2 cells
     - 1.2 um2
     - 1.2 mW
     - 1.3 cells
     - 1.3 um2
     - 1.3 mW
   * - Memories
     - 24
     - 33,708
     - 94.19
     - 24
     - 33,708
     - 94.19
   * - Scan flops (SDFH*)
     - 28,242
     - 10,503
     - 36.12
     - 28,242
     - 10,449
     - 27.64
   * - Clock gates (ICG*)
     - 78
     - 55
     - 0.42
     - 432
     - 302
     - 0.78
   * - Clock tree buffers
     - 2,617
     - 552
     - 17.45
     - 2,706
     - 569
     - 16.69
   * - Electrical repair (load_slew*)
     - 21,563
     - 2,229
     - 7.93
     - 24,257
     - 2,411
     - 10.73
   * - Setup repair (rebuffer*)
     - 22,482
     - 1,844
     - 6.89
     - 22,520
     - 1,968
     - 6.32
   * - Hold cells (hold*)
     - 8,831
     - 658
     - 1.72
     - 6,863
     - 530
     - 1.37
   * - Port buffers (input*, output*)
     - 2,373
     - 203
     - 1.39
     - 2,435
     - 212
     - 1.18
   * - Scan-enable tree
     - 2,184
     - 210
     - 0.00
     - 1,433
     - 173
     - 0.00
   * - Synthesized inverters
     - 24,160
     - 1,256
     - 4.59
     - 9,581
     - 509
     - 1.28
   * - All other logic
     - 20,708
     - 2,670
     - 2.21
     - 16,707
     - 2,181
     - 2.11
   * - Standard cells
     - 133,238
     - 20,181
     - 78.73
     - 115,176
     - 19,303
     - 68.11
   * - All
     - 133,262
     - 53,888
     - 172.91
     - 115,200
     - 53,011
     - 162.30

The scan-enable tree draws nothing at the workload, since scan_en is held.
The gated registers hold their clocks while they are not written, which
takes 8.5 mW off the scan flops, and the inverters that the banks no longer
need take 3.3 mW. Each bank's output now drives the whole hop to the next
bank, and the electrical repair gives back 2,700 buffers and 2.8 mW.
Release 1.3 meets the power target of 165 mW by its estimate and misses the cell area target
of 18,700 um2 by 603 um2, with the causes that run r37 gives: the setup and
electrical repairs on the lanes' long buses, which the resize step's
legalization leaves behind the tree, and the scan flops themselves.

Floorplan
---------

The outline is a rectangle 1.5 times as tall as it is wide, fixed at RTL
freeze from a starting utilization of 66%. Utilization counts standard cells,
taps and memories over the core area, with the scan-inserted netlist.

.. list-table::
   :header-rows: 1

   * - Item
     - um2
   * - Standard cells, synthesized
     - 11,957
   * - Scan flops over plain flops (28,242)
     - 2,059
   * - Taps, estimated
     - 249
   * - Memories, 24 x 16.72 x 84
     - 33,708
   * - Total
     - 47,973
   * - Core at 66%
     - 72,698

The die is 220.158 um wide and 330.210 um tall, on whole sites and rows. The
plan's estimate had been 213 x 320 um. Up to release 1.1 the core filled the
die. From release 1.2 the core is set in from the die by one row, 0.27 um, at
north and south, and is 220.158 x 329.670 um (72,580 um2), so the starting
utilization is 47,973 / 72,580 = 66.1%. With the core on the die's edges, the
rails, the M5 straps' ends, M3, M9 and the cells' own layers of the first and
last rows reached up to 23 nm past the north and south edges, and the LEF's
obstructions with them, so a neighbor that abutted there would have met
spacing faults. Rows and tracks keep their pattern from the die's origin, so
every row lies on the same M2 track pattern as before, and the straps end at
the core's edge. The hand-off read-back fails on any shape of the GDS or the
LEF beyond the die.

- Three rows of eight memories, each 84 um tall. Row N on the core's north
  edge holds lane 0's session memories, row S on its south edge lane 1's, and
  row M in the middle the list memories, one of each lane in every pair.
- Each row is four face-to-face pairs, so the two memories of a pair put
  their pins into one 8 um channel. A row is 4 x (2 x 16.72 + 8) = 166 um
  wide.
- The macro's clock, address and enables sit at its top end. Every memory
  turns that end to its own lane's band: row N uses R180 and MX, row S MY
  and R0, row M MY for lane 0 and MX for lane 1.
- The channels carry a hard placement blockage, because rows that short beside
  macros get no taps, and a soft blockage at their mouths.
- Lane 0 runs west to east in the band between rows N and M, and lane 1 in
  the band between M and S. With 329.67 um of core height each band is
  (329.67 - 3 x 84) / 2 = 38.8 um (39.1 um up to release 1.1).
- A west strip of 34.6 um holds the input registers, stages 2 to 5 of
  both lanes, the locator table and the AHB side. An east strip of 19.8 um
  holds the rewrite and the output registers.
- Lane 0's header pins take the north half of the west and east edges, and
  lane 1's the south half. The header-in pins of a lane stand within 44 um
  centred on its band. From release 1.3 its header-out pins spread over
  80 um, past the band into the east strip, because the routes into 705
  output pins on the band's own height crowded the east edge beyond what
  detailed routing could finish (run r37). The AHB pins sit on the north edge above the west
  strip, ``clk_core`` on M7 at the middle of the south edge, and the reset
  and scan pins on the south edge below the west strip.
- Signals route on M1 to M7. M5 to M7 over the memories carry the channel
  escapes and long nets.

Power and clock structure
-------------------------

- Rails on M1 and M2, straps on M5 and M6 over the cells and over the
  memories' M4 supply pins, and a mesh on M8 and M9 whose straps are the
  block's supply pins. No signal goes above M7.
- The estimate is about 250 mW. The memories' Liberty gives 2.69 pJ of clock
  energy a cycle, 3.8 mW each at 1.40 GHz, against the 2.5 mW a memory that
  the IR target is set at.
- Static IR drop stays within 2.5% of the supply on each rail. The sign-off
  feeds the M9 mesh at source points no more than 50 um apart, which the
  integration notes state as the bump assumption.
- The ``clk_core`` root buffer sits in lane 1's band north of its pin, and
  the pin-to-root net runs on M7. Trunk nets route on M6 and M7, leaf nets on
  M2 to M5. ``clk_ahb`` has a small tree of its own in the north-west.
- Every register on a port path stands within 5% of the period (35.7 ps) of
  the register mean, since the port budgets count from that mean. The tree
  builder balances a clock gate's own subtree against the free branches only
  coarsely, and the memory branches load the trunk nets above some gates
  after the tree is built. In run r14, lane 1's output registers, all behind
  one gate that happened to be an RVT cell, sat 33 ps after the mean at SS,
  the latest 36.3 ps. So on the routes, a gate whose port registers arrive
  more than 10 ps after the mean takes, with the tree buffers below it, the
  SLVT flavour of its cell, which shares the layout and needs no new wire.
  Run r16 records this and the trials that did not serve.
- From release 1.3, synthesis adds a clock gate to every register enable
  of 5 to 24 bits, beside the delay banks' own gates. Synthesis ties each
  new gate's test enable low, and the scan swap joins it to ``scan_en``, so
  that shift clocks every register. Placement and the repairs price power by
  the ports of the bench's workload run, which make dumps at build time.
