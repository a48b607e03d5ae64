Frozen outline, pin strip and top clock spans (s16, t8 routed, t9)
==================================================================

These runs move both levels to the outline fixed at RTL freeze (slice 169.128 x 61.56 um, die 346.68 x 173.34 um),
take the top's first run t8 through detailed routing to a GDS, and rebuild the top's clock tree with shorter leaf
nets.

Slice pin strip (s16)
---------------------

Run s15 left 800 router violations, 580 of them in the strip under the pins (x 140 to 169 um, y 52 to 59 um). That
strip was 79% full, and 668 of its 1,232 cells were hold buffers on the input ports, whose registers sit by the pins
and are clocked later than the mean arrival that the port budgets count from. The rest of the slice was 14 to 45%
full.

The floorplan now puts a partial placement blockage of 40% over the 10 um under the pins. The global placer honours
it (the strip went from 52% to 24% at ``3_1_global``), but the detailed placer takes any blockage as closed and
failed on the taps inside it:

::

   [WARNING DPL-0004] Placed in rows check failed (57).
   [ERROR DPL-0033] detailed placement checks failed.

so ``global_place.tcl`` removes partial blockages once global placement is done. The hold buffers then spread with
their registers.

.. list-table:: Slice pin strip and detailed route, s15 against s16
   :header-rows: 1

   * - Figure
     - s15
     - s16
   * - Strip x 140 to 169 um, y 52 to 59 um, at global route
     - 79%, 668 hold buffers
     - 45%, 447 hold buffers
   * - Router violations after iterations 0 to 3
     - 10,764, 4,376, 3,983, 1,909
     - 9,236, 2,556, 2,305, 686
   * - Router violations at the end
     - 800 after the iteration cap of 10
     - 47 after the cap of 25 (17 to 66 over the last ten)
   * - Where the last violations lie
     - pin strip (580), macro channels (217)
     - the record macros' pin edges, in the channel of words 2 and 3 and by the north corners of words 5 and 6

In shift mode the slice's ``pt_x`` and ``pt_y`` inputs missed hold by 9.3 ps at FF in s15, because the shift SDC gave
every input a minimum delay of zero. Every slice input but ``scan_in`` and ``scan_en`` is driven by a top station in
both modes, so the shift SDC now gives those inputs the functional mode's 25 ps (the station's clock-to-output at FF).

Top detailed route (t8)
-----------------------

t8's detailed route was run again from its global route, with eight threads, to the 25 iteration cap. It converged:

.. list-table:: Router violations by iteration, t8
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 5
     - 10
     - 25
   * - Violations
     - 44,365
     - 14,634
     - 14,112
     - 3,790
     - 1,076
     - 135
     - 4

The report after the fifth iteration put 612 of its 941 markers in the root table's area, x 40 to 60 um and y 80 to
100 um, where the four read ports' comparators are densest. The whole route took 1 h 53 min and peaked at 22.0 GB.
The finish then wrote t8's GDS. Extracted at SS, t8 has -41.4 ps of setup (total -1,151.6 ps), all of it from the
registered reset ``rst_n_q`` to the root table's clock gate enables and entries, and -29.1 ps (SS) and -28.8 ps (FF)
of hold at the egress's output registers (``u_egress.g_entry[42].entry[2]`` to ``ob_tdata[65]``).

First sign-off of the top (t8)
------------------------------

``signoff run signoff/cfa.toml`` on t8, with s15's final views and GDS as the hardened slice, took 54 minutes. It ran in a working copy at t8's commit, whose ``signoff/pending`` still held the rows written before any
top GDS existed, so 15 checks failed only on the rule that a pending row must name a miss. Apart from those rows,
these checks passed: design, bench, coverage, mutants, gatesim, size, equiv (with the top's clock gate copies), rtl,
crossings, placement, grid, antenna, power (54.4 mW), ir, corners, parasitics, sdc, constrained, exceptions and goals.
The misses:

.. list-table:: Misses of t8's sign-off run
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - structure
     - 20 unread inputs
     - bits 59 to 55 of every lane, which no lane format uses; now listed under ``[[allow]]``
   * - macros
     - 11 differences in the slice's LEF
     - the top was routed on s15's global-route abstract and judged with its final one; the obstructions on the
       threshold-voltage layers differ
   * - routing
     - 4 router violations (M3 and M6 spacing to the supply)
     - the router's cap of 25 iterations
   * - drc
     - M6.W.2 (235), V7.M7.EN.1 (84), M4.AUX.3 (8), M4.S.1 (4)
     - the first two at the via stacks from the M8 mesh down to the band's M5 straps (an M6 pad as tall as the 1.6 um
       M8 strap, V7 enclosure), the others at the north-east slice's drain pins
   * - lvs
     - 21 shorts
     - among them ``slice_data`` bits that s15's own shorts at its pins join; ``pt_tdata[17]`` to ``pt_tdata[41]``
       not yet traced
   * - slack
     - setup -41.4 ps SS (87 endpoints), hold -29.1 ps SS, -28.8 ps FF
     - setup from ``rst_n_q`` to the root table's gate enables; hold at the egress's output registers
   * - clocks
     - clock pin slew 101.4 ps at TT against 60 ps (28 pins)
     - the egress's gated output register clocks
   * - electrical
     - 109 pins over 0.32 ns at SS, worst 0.3846 ns
     - ``scan_en`` to the fold's clock gates
   * - levels
     - the slice's GDS has no passing run of its own
     - the slice is not signed off

The flat checks ran on t8 with s15 (``make check-flat`` and ``make check-clock``). Every inter-level bus segment has
positive setup slack at SS and FF in both modes, the least being scan out in func (68.8 ps on ``u_slice1``). Hold is
positive on every segment but drain data of ``u_slice2`` at FF, -1.2 ps, and inside the slices flat timing reads
-0.8 ps of hold at FF (s15 alone: -0.4 ps). Both checks fail: on the top's own -41.4 and -29.1 ps, and at SS on a
global skew of 180.8 ps with 596.0 ps of insertion (the slices' macros, clocked early on purpose, set the minimum),
against 100 and 595 ps.

ECO on the routed slice
-----------------------

Two scripted ECO stages were tried on s16's routed database and neither is kept:

- Destroying the wires of the 27 nets at the router's 47 last violations and routing again gave 639, 158 and 117
  violations over the first three iterations. It was stopped.
- Repair on the extracted routes first (setup -28.5 to +2.5 ps with 5 resizes and 7 pin swaps, hold +1.1 to
  +6.2 ps with 18 buffers), then legalizing the new cells with every other cell locked and rerouting the 72 changed
  nets and the 27 at violations after an incremental global route, stopped in the detailed router:

  ::

     Error: checkConnectivity break, net _00229_
     Signal 11 received

The slice's final figures therefore come from its detailed route as it stands.

Sign-off of s16
---------------

``signoff run signoff/cfa_slice.toml`` on s16 ended ``SIGNOFF FAIL cfa_slice (not signed off): 20 passed; failed:
sdc, record; open: routing, drc, lvs, slack, electrical``. The routing check found 47 violations, drc two rule
classes beyond a stock block's at one spot (M5.S.2 and V4.S.1-2-3 at 50.12, 25.09 um, against five classes in s15),
and lvs 5 shorts (66 in s15). Setup was -28.5 ps (20 endpoints, macro read data of word 0 into its accumulator) and
hold in shift -14.8 ps at ``scan_in[3]``. The sdc check failed on the shift SDC itself:

::

   fail input_delay/shift: cfg_bound[0], cfg_bound[100], cfg_bound[101] and 320 more: [0.025, 2] ns against the
   mean clock arrival at SS (min at most 0, max at least 2)

The specification's limits hold the slice's shift-mode inputs to a minimum delay of 0, so the 25 ps of s16 was
taken out again. The flow does not read the shift SDC, so s16's layout is what the flow builds with either. Run
again with the committed constraints and ``--record``, the sign-off ended ``SIGNOFF OPEN cfa_slice (not signed
off): 21 passed; open: routing, drc, lvs, slack, electrical``, with shift-mode hold at -19.5 ps (SS) and -15.9 ps
(FF) on the input registers' D pins, from ``cfg_bound[216]`` to ``bound_q[216]`` the worst.

Hold repair to the shift budget (s17)
-------------------------------------

Run s17 started from s16's clock tree and repaired hold with every input at the shift mode's minimum delay of 0
instead of the functional 25 ps. It cost more than it gained, and the setting was taken out again:

.. list-table:: s16 against s17, extracted at SS unless noted
   :header-rows: 1

   * - Figure
     - s16
     - s17
   * - Pin strip at global route
     - 45%, 447 hold buffers
     - 65%, 994 hold buffers
   * - Cells
     - 16,112
     - 16,752
   * - Setup WNS, TNS (ps)
     - -28.5, -296.7
     - -48.3, -490.5
   * - Hold at FF in func (ps)
     - +1.1
     - -16.7
   * - Router violations after 25 iterations
     - 47
     - 20

The shift-mode hold misses on the slice's inputs therefore stay open (in s16, ``scan_in[3]`` to the SI pin of
``u_multiply_xx.carry_q[20]``, -14.8 ps at SS).

Top clock spans (t9)
--------------------

On t8's global routes the latest leaves were the egress and fold gates at the band's east end. The path to
``u_fold.g_word[1].g_ram.u_ram.write_data[57]`` shows where the time goes:

::

   clkbuf_2_2__f_clk_trunk_3/Y   13 fanout  102.8 fF   43.6 ps   366.9
   clkbuf_leaf_35_clk_trunk_3/Y   9 fanout   70.4 fF  143.0 ps   510.0
   u_fold.u_write_gate.u_icg_6/GCLK 9 fanout  7.4 fF  128.5 ps   638.5

A leaf net and a gate input of the tree's last level took 143 and 128.5 ps, because the leaf clusters and the
gate copies each spanned up to 30 um. Flip-flops east of x = 280 um averaged 563 ps, those west of x = 160 um
521 ps.

Two changes were tried on t8's placement:

- Feeding every gate whose registers came more than 20 ps late from an earlier tree buffer through a driver of its
  own moved 200 gates on the placement estimate, raised the registers' mean arrival from 554.4 to 567.2 ps, and the
  pads that followed took it to 623.2 ps. It was dropped.
- Gate copies and leaf clusters of 20 um, as the slice already had, gave the figures below and were kept.

.. list-table:: Top clock arrivals at SS on routed clock nets, before pads, on t8's placement
   :header-rows: 1

   * - Spans
     - Mean (ps)
     - Spread (ps)
     - Earliest (ps)
     - Latest (ps)
     - Pads at the tree stage
   * - 30 um (t8)
     - 521.7
     - 163.0
     - 465.4
     - 628.5
     - 540
   * - 20 um
     - 484.9
     - 100.8
     - 448.0
     - 548.8
     - 306

t9 is the top on the frozen outline with the 20 um spans, on s16's global-route views. At global route:

.. list-table:: Top at global route, t8 against t9 (SS, clock sinks of both levels, a slice's counted at its clock
   pin plus the mean insertion of its flip-flops)
   :header-rows: 1

   * - Figure
     - t8
     - t9
   * - Clock arrivals before pads: mean, spread, earliest to latest flip-flop (ps)
     - 521.7, 163.0, 465.4 to 628.5
     - 497.2, 166.0, 453.0 to 596.3
   * - Clock arrivals after pads and repair: mean, spread (ps)
     - 534.2, 139.7
     - 492.7, 127.9
   * - Latest clock arrival after repair (ps)
     - 640.0, fold write data
     - 591.1, ``u_front.z_c2[16]``
   * - Setup WNS, TNS (ps)
     - -5.0, -22.9
     - -15.3, -84.7
   * - Hold WNS (ps)
     - -22.4
     - +4.1
   * - Cells
     - 59,753
     - 56,808

Both spreads count the record store's macros, which are driven to the registers' mean but came out up to 619.0 ps
in t9. The latest leaf is now under the insertion limit of 595 ps, and hold at global route is met.

t9's first detailed route was killed by the kernel's out-of-memory killer in its second iteration (21.99 GB, while
a sign-off run, a slice ECO and a flat timing session shared the machine). Run again from its global route alone, it
went 44,236, 16,325, 13,818, 4,293, 2,382, 1,676, 1,171, 758, 717, 624, 436, 292 and 262 violations over
iterations 0 to 12, slower than t8 (135 after iteration 10). Iteration 12 alone took 26 minutes, most of it on one
thread, and the run was stopped in iteration 13. t9 has no routed database, so the top's sign-off figures are still t8's.
