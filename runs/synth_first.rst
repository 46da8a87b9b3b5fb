First synthesis and the header count
====================================

The first syntheses of the whole design, through ORFS at the slow corner with flat hierarchy, were
made to count cells and choose ``HEADERS_PER_BEAT``. The requirements plan about 48,000 cells; the
locked ``cells`` figure is 96,000, so the size check allows 144,000.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - ABC script
     - headers per beat
     - cells
     - flip-flops
     - time
   * - s1
     - working tree of 11:34, before the stream engine was restructured
     - ``abc_speed``
     - 2
     - 207,840
     - 21,812
     - 33 min 38 s (ABC alone 1,701 s)
   * - s2
     - working tree of 12:33
     - ``abc_area`` (``ABC_AREA = 1``)
     - 2
     - 181,549
     - not counted
     - 9 min 22 s
   * - s3
     - working tree of 12:45
     - ``abc_area``
     - 1
     - 166,757
     - not counted
     - 8 min 21 s
   * - s4
     - commit 6703414
     - ``abc_area``
     - 1
     - 165,646 (32,227 um2)
     - 20,359
     - 8 min 25 s

A clean-checkout CI run of commit d2d108c (s5), with the egress skid register and the stream
engine's tag fix, gave 167,887 cells and a die of 302.6 x 232.7 um.

Runs s1 to s3 were made from working trees that were later committed in a changed form, so only
s4 can be rebuilt.

The speed script spent 28 minutes in ABC on the flat netlist and added 19,752 buffers. The area
script's single mapping pass took a tenth of the time and gave 13% fewer cells, so ``ABC_AREA = 1``
is set in the flow.

No setting of ``HEADERS_PER_BEAT`` comes near 48,000 cells. One header per beat is the nearest
(166,757 against 181,549 at two), and all eleven bench runs pass with it; the workload fell only
from 195.7 to 188.6 Gb/s at that point, so the header rate is not what limits throughput. It is
set to 1. The largest units, from Yosys's generic counts before mapping, are the frame walker
(about 55,000 at one header, 62,700 at two, mostly the per-lane next-start decode for 64 lanes
and five 512-bit data registers), the stream engine (about 25,000), the release engine (15,900),
the event queue (9,500) and the cell pool (9,200). The design misses the size check
(``potoo_fdm:size`` in ``signoff/pending``) and must be cut at the architecture level, not by a
setting.
