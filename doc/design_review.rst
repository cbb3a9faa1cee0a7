emap design review
==================

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each finding below came with a failing case. The
first fifteen rows are the first round, on ordinary operation, on limits,
errors and mode changes, and on the budgets. The last six are a second round
on the revised plan. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A reduced SRH (DA = M, LE = 0, SL = 1) was taken as out of range, and
       routing type 4 alone was taken for an SRH
     - Serious
     - SL = LE + 1 takes the DA as the active SID. An SRH needs metadata bit
       63 as well
     - Bench ``random`` and ``directed`` (reduced SRHs, type 4 without RH)
   * - 2
     - A session delete and a later rewrite of its list land between the
       header's session read and list read, so the header takes another
       subscriber's list
     - Serious
     - One change point a lane. A command claims a stage-6 slot with no
       lookup, and a list write lands at stage 9 of that slot
     - Bench ``ordering``, the directed sequence of this case
   * - 3
     - Two-choice placement fills only 2,477 to 2,895 of 4,096 slots
     - Serious
     - Software relocates entries, writing the new place first. The lowest
       of two equal candidates wins
     - Model fill test (97.6 to 97.8% with relocation, 54.8 to 64.2%
       without), bench ``directed`` (two equal hits)
   * - 4
     - The bare argument as key lets two locators collide, and U = 1 misses
     - Moderate
     - The key is the locator index and the argument with U forced to 0
     - Bench ``random`` and ``directed`` (equal arguments under two
       locators, U = 1)
   * - 5
     - A terminating session with SL = 1 would strip the headers and lose the
       next segment
     - Moderate
     - Terminate only without an SRH or with SL = 0, else an exception
     - Bench ``directed``
   * - 6
     - A transfer right after HRESETn rises was lost behind a reset
       synchroniser
     - Serious
     - ``ahb_hresetn`` is the fabric's synchronous reset, timed as an AHB
       input. HREADYOUT is high in reset
     - Bench ``fabric_reset`` (transfer in the first cycle after reset)
   * - 7
     - A TLV would be overwritten by an insert, and a short hdr ext len let a
       SID be read beyond the SRH
     - Moderate
     - Exception when 2(LE + 1) > HEL. Insert only when they are equal
     - Bench ``random`` and ``directed`` (TLVs, short HEL)
   * - 8
     - A short core reset clears the tables between two status polls
     - Moderate
     - A sticky reload flag. Commits get ERROR until it is cleared
     - Bench ``core_reset``
   * - 9
     - Writes never land on a saturated lane
     - Moderate
     - Specified as waiting, with pending commands shown for each lane
     - Bench ``saturate``
   * - 10
     - Throughput goal equal to the exact peak, the kit memory model's OR on
       write, outputs not specified while invalid, unread AHB inputs
     - Minor
     - Whole-cycle window, own memory model, outputs held while invalid, an
       allow entry for HTRANS bit 0
     - Bench ``workload`` (figures), every run (held outputs checked each
       cycle), sign-off structure check
   * - 11
     - Row N memory clock pins 84 um from their band break the 60 ps clock
       slew
     - Serious
     - Every memory turns its clock end to its own lane's band
     - Floorplan check (orientation), own clock transition check
       (``clock-slew-check``)
   * - 12
     - The power estimate left out the memories' clock energy
     - Serious
     - 250 mW in the plan, source points no more than 50 um apart, IR from
       the first floorplan
     - IR estimate at the floorplan, sign-off ``ir`` (0.59% and 0.66% in
       run r06), memory power script (3.91 to 3.97 mW a memory)
   * - 13
     - The stage budget assumed 55 ps of clock to output, not 88 to 96
     - Moderate
     - Budget restated to about 500 ps of logic. The S1 zero test moves to
       stage 10
     - Placed timing at SS in the run records
   * - 14
     - The clock root over row S put 84 um of trunk on M5
     - Moderate
     - ``clk_core`` pin on M7 with the root in band 1
     - Clock wire length by layer report
   * - 15
     - The early memory clock shrinks to 22 to 33 ps at FF
     - Minor
     - The lead is derived for each memory from its own input hold at FF:
       every memory input keeps at least 10 ps of hold slack at FF (0 to 38
       ps of lead by memory). A single 45 ps lead, first planned, would cost
       setup on memories that do not need it
     - Hold at FF into the memories, clock check script (each memory's lead
       and its least input hold slack at FF), hold-buffer area script
   * - 16
     - A header that matched a locator entry before its change hits a
       session written for the entry's replacement
     - Serious
     - Claims are blocked for three cycles after a locator write, so every
       header sees one point of the command order
     - Bench ``ordering`` (the W1, W2, W3 sequence), AHB unit test (claim
       block)
   * - 17
     - No final check applies the aging derates or the 60 ps clock
       transition
     - Serious
     - Both SDCs source the long-life overlay, so the sign-off command's
       setup and hold in both modes and corners carry OCV and aging. Its
       transition check judges the data limit alone, so an own check holds
       every clock pin to the overlay's 60 ps in both modes at SS, TT and FF
     - Sign-off ``slack`` and ``electrical`` in the whole run r06, which
       found the FF hold and scan-enable slew misses that r07 repairs; own
       ``clock-slew-check`` (fails on 275541a's layout at SS, run r43)
   * - 18
     - A routing header of another type in front of the inner packet is
       stripped as if it were absent
     - Serious
     - RH set with a routing type other than 4 is an exception
     - Bench ``directed``
   * - 19
     - The two-SID rewrite left the old SID in the active slot
     - Serious
     - S0 goes to SID[SL + 1] and S1 to SID[SL], with the old entries above
       SL moved up
     - Bench ``directed`` (LE = 1, SL = 1), ``random``
   * - 20
     - An insert lengthens the packet and nothing corrects the IPv6 payload
       length
     - Moderate
     - The command carries the length change, and the payload neighbor adds
       it
     - Bench ``directed`` (MAP2 length field)
   * - 21
     - A fabric reset clears the core-reset-seen bit, or a core reset inside
       a fabric reset is never seen
     - Serious
     - The reload flag lives in the core domain and only a command clears it
     - Bench ``core_reset`` and ``fabric_reset``
