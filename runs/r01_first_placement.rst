r01: first placement
====================

The first synthesis of the full design gave 71,571 cells and 23,989
registers, 11,022 um2 of standard cells. With the scan swap (1,749 um2), taps
and the memories (33,708 um2) at 66% the core came to 217.3 x 325.9 um. We
kept two lanes, because one lane would take about 40% off the cells and leave
the block far below the planned 82,000 placed cells.

Placement met nothing near the period::

    setup WNS at SS      -497.5 ps
    setup TNS at SS   -144113 ps
    cells                126026
    slew violations         740

The worst paths were structural:

- Candidate compare, ``candidate_7`` to ``list_index_8``: 284 ps of logic,
  473 ps of buffers and 311 ps of wire over 600 to 880 um of route. The eight
  candidates came from memories across a 166 um row to one compare.
- Half select, ``half_6`` to ``candidate_7``: one register drove 512 select
  loads across the row.
- Table write data, the queue's data pointer through its 4:1 select to the
  session memories' ``wd_in`` 290 um away (-290 ps), and the clear to the
  memory addresses (-188 ps).
- Locator match, ``active_sid_2`` to the registered entry fields (-253 ps),
  with 400 ps of logic, most of it the mask decode from the length.
- Header input registers placed 225 um from their pins (-218 ps).

The IR estimate on the first floorplan gave 2.95% on VDD and 3.18% on VSS at
0.63 V with 250 mW, above the 2.5% target.

Fixes followed in r02: the lookup moved beside each memory, every memory
input is driven from registers, the table keeps masks, and the port
registers and delay banks are fenced.
