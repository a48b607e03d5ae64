1.2 GHz grade
=============

Release 2.0 is a grade of the block at 0.833 ns. These runs measured release 1.2 at the grade's clock and built the
first layouts of the grade in ``build/1g2``. The grade is not signed off yet.

Run h0: release 1.2 at 0.833 ns
-------------------------------

Release run r6's routed databases of both levels were timed at 0.833 ns with the grade's constraints, the slice alone
and flat with the extracted parasitics of each level (``make 1g2-classes`` with ``flow/1g2/classes.tcl``, classes by
the names of each failing path's ends). The table is in ``excerpts/h0_classes.txt``. The worst classes are the
slices' accumulate loop (−95.7 ps), the scan ports in the functional mode (−94.6 ps into ``u_slice3``), the fold and
record store (−89.7 ps), ``ob_tready`` (−86.1 ps, 141 endpoints), drain and reduction (−83.3 ps) and the ingress batch
count (−83.3 ps). No station segment fails.

Every class but the scan ports is logic mapped for 937 ps, so the first trial only synthesizes again at 833 ps.

Run h1: synthesis at 0.833 ns (81098a4)
---------------------------------------

Both levels were synthesized with a delay target of 833 ps, LVT only, with the released stage scripts and settings,
spare groups at placement and the slice's views from a copy without spares.

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Setup (ps)
     - Cells
     - SLVT
   * - slice, placed
     - +4.0
     - 14,350
     - 1
   * - slice, global route
     - +16.2 (hold +8.0)
     - 16,931
     - 395
   * - slice, final
     - +7.0
     - 16,931
     - 395 (2.3%)
   * - top, placed on the placed slice's views
     - −9.8 (TNS −25.2)
     - 47,816
     - 22

The slice routed with no violation. Sign-off's timing group on the slice (``--only timing``) passed slack (setup
+6.97 ps, hold +4.5 ps) and failed two items. Port skew was 46.0 ps against 5% of the period, 41.65 ps: the input
registers ``in_x_q`` and ``in_y_q`` come 46.7 ps after the flip-flops' mean. One pin was 1.2 ps over the slew limit
(``_14010_/C``, 0.3212 ns). The top's one failing class at placement was the scan ports: ``scan_in[24]`` reaches
``u_slice3/scan_in[0]``, whose setup in the slice's placed view is 160.1 ps, because the released serpentine starts
that chain far from the slice's pins.

The first starts of h1 failed in the released clock steps on the spares, which the grade now carries through them
(``flow/1g2/spare_clocks.tcl``). The size step read a spare gate's open output (``invalid command name "NULL"``),
a do-not-touch gate took no new connection (ODB-0369), and a spare flip-flop's tied clock pin has an arrival of
−INF, which the pads' count turned into a domain error. A spare's top point also lay 63.3 um from the port buffers
along the south edge, which now get points of their own.

Run h2: chains at the ports, slice clock and slew margins, top straps (068cc13)
---------------------------------------------------------------------------------

Changes: each chain runs out and back in a band of its own so that both ends lie at its ports
(``flow/1g2/scan.tcl``), the slice pads its early clock leaves to the 0.7 quantile and splits nets within 20 ps of
the slew limit, the spare grid points are kept from the placement, with a point for every cell farther than 16 um,
and the top's M8 and M9 straps are 2.0 um at 15 um.

The slice has 26 spare groups (312 cells, 1.8%), farthest cell 15.8 um. Its final setup is −15.8 ps at SS (TNS
−28.8 ps), from ``g_word[2].u_word.take_hold`` to the accumulator, where h1 had +7.0 ps. The review traced it to the 0.7-quantile clock pads, which delay the loop's launch registers (design review G2-2).
The top never left its placement stage, whose far-cell point loop does not end (design review G2-1), so the top's tree, route, sign-off
and the grade's own checks have not run on h2.

Run h3: the review's fixes (bef2b46, ba1ae2a)
---------------------------------------------

Changes: the slice pads to the median as released and then feeds each leaf whose port registers come more than
15 ps late from nearer the root (``flow/1g2/port_clock.tcl``); the top pads port registers that come more than 30 ps
early; the slice's chains run out and back in sectors around its scan pins, and its scan ports get 660 ps of external
delay from the flat path; far spare cells count at the nearest row; the pin check compares signal pins only; the
stage reports leave the spares' clock pins out.

The first start of h3 stopped at the slice's global route: ``report_clock_arrivals: no clock arrival at
bound_q[0]$_DFF_P_/CLK``. The port clock step had fed ``clkbuf_leaf_13_clk_regs``, a late leaf behind two pads,
from the output of its own first pad, a loop with no arrival. The step now never offers a leaf its own pads and
checks that every port register has an arrival afterwards (ba1ae2a).

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Setup (ps)
     - Notes
   * - slice, placed
     - +10.0
     - 27 spare groups (324 cells); 452 port registers found, 34 leaves fed again
   * - slice, global route
     - +11.3
     - latest clock pin ``drain_select_q[0]`` 68.7 ps after the mean
   * - slice, final
     - −15.3 (TNS −175.4)
     - every failing path starts at ``g_word[5].u_word.take_accumulator``
   * - top, placed on the placed slice's views
     - −2.3 (TNS −4.1)
     - ``early_beat[2]`` to ``sum_data[124]``; the scan ports pass; 49 spare groups, the point search ends
   * - top, placed on h3's final slice views
     - +1.7
     -

The slice's failing paths all start at the loop's launch register ``take_accumulator`` of word 5, clocked at
258.2 ps against a mean of 193.9 ps. Its leaf buffer hangs from ``clknet_2_2__leaf_clk_regs``, a level-two net of
52 fF that the tree builder spread from x = 24.7 um to 143.0 um, and reaches it through 58.5 ps of wire at a slew of
181.4 ps::

     9   52.1   21.3   23.3  152.0 ^ clkbuf_2_2__f_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
               181.4   58.5  210.5 ^ clkbuf_leaf_30_clk_regs/A (BUFx8_ASAP7_75t_SL)
     5    9.0   29.5   46.2  256.7 ^ clkbuf_leaf_30_clk_regs/Y (BUFx8_ASAP7_75t_SL)

The estimates in place, on which the tree step feeds late leaves, do not show that net's detours. The balance step
therefore also finds the leaves that come more than 20 ps late on the global routes of the clock nets and feeds
each from nearer the root, aimed at its arrival in place less that lateness (93b4654). On h3's tree it moves 20
leaves, among them the four western leaves of that net (``clkbuf_leaf_31_clk_regs`` and its splits).

Not run yet
-----------

No routed top of the grade, no sign-off of either level in full, no flat timing, clock, scan, spare, pin, SLVT or IR
check on a final grade layout, and no hand-off of 2.0. The function checks ran on the grade's sources
(``signoff run signoff/cfa_1g2.toml --only lock,design,bench,coverage,mutants``): all passed, with 4,000 points per
1,000 cycles and 668 drain cycles, and the one control survivor of release 1.x (``u_slice1.reset_n_q``).
