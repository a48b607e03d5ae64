Slice channels, clock tree and input minimums (s18a to s18c, s18)
=================================================================

These runs take the slice from s16 to s18 on the frozen outline. They widen the macro channels, rebuild the slice's
clock tree for a shorter insertion, give the record macros their clock from a tree buffer in reach again, set the
minimum input delay by the driver of each input, and repair once more at global route. Runs s18a to s18c stop at
global route or after a short detailed route and were run on the working copy between the commits named below. Run
s18 is commit 52836bd, built with ``make cfa_slice-final cfa_slice-views_final`` and ``THREADS=6``.

Macro channels
--------------

s16 left 47 router violations after 25 iterations, all at the record macros' pin edges where two facing macros share
a channel: in the channel of words 2 and 3 (x 50 to 57 um) and by the north corners of words 5 and 6 (x 90 and
107 um). Those channels open into the logic above the macros, which global placement packed to up to 76% in the
4 um squares over their mouths, while the channel of words 0 and 1 opens into an area under 35%.

The end spaces west of word 0 and east of word 9 went from 11 to 5 um, which widens each of the five channels from
11.84 to 14.24 um, and the floorplan holds global placement to 40% density in 5 um over each channel's mouth and 2 um
over the macros' corners on either side. Like the strip under the pins, the cap binds only the global placer.

.. list-table:: Detailed route by iteration, s16 against s18a (six iterations) and s18 (to the end)
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - last
   * - s16, channels 11.84 um
     - 7,113
     - 2,484
     - 2,270
     - 686
     - 462
     - 372
     - 47 after 25
   * - s18a, channels 14.24 um and mouth caps
     - 5,437
     - 1,733
     - 1,484
     - 280
     - 85
     - 14
     - stopped
   * - s18
     - 5,574
     - 1,655
     - 1,444
     - 218
     - 90
     - 52
     - 1 after 25

The 14 violations that s18a had left after six iterations were M3 spacing and shorts to the supply at the grid's via
stacks in the channel of words 2 and 3 (x 52.2 and 57.7 um, the M5 straps), and end-of-line rules and one short
above word 5.

Word 0's read data
------------------

s16 missed setup by 28.5 ps from word 0's macro to its accumulator. The macro's clock pin came at 331.7 ps, 88 ps after
the capturing registers, instead of 40 ps before them. Each macro gets a driver beside its clock pins, fed from a free
tree buffer within reach, and s16's tree step logged:

::

   clock: g_word\[0\].u_word.u_regfile.u_macro fed from clkbuf_leaf_4_clk with 0 pads, +110.7 ps from the aim

In s15 the same macro was fed from ``clkbuf_1_0_0_clk``, +14.7 ps from its aim. The pin strip's density cap of s16
moved the logic, and that buffer with it, from (51.0, 26.7) to (57.9, 28.9) um, which put it 41.5 um from the macro's
clock pins, outside the reach of 40 um, so only a leaf buffer was left. The reach is now 80 um and the best of the
six nearest buffers is timed in place. In s18a the path from word 0's macro had +40.4 ps at global route. In s18b its
macro came 5.6 ps after its aim on the placement estimate but 4 ps after its capturing registers at global route,
which are early at the west end, and the path was the worst at +1.3 ps; the repair on the new routes took it to
+17.1 ps in s18. The accumulate loop stays one cycle.

Clock tree
----------

s16's tree was four to eight stages deep, LVT, with the leaf nets of the free registers spread up to 43 um. The
changes, all in the slice's tree plan:

- SLVT buffers, clock gates, pads and macro drivers (a root ``BUFx16f``; 378 SLVT cells at global route).
- The H-tree's buffers that only split a branch in two are taken out and their two buffers fed from the net before,
  which removes a stage of about 30 ps.
- Register clusters wider than 20 um get a copy of their leaf buffer, and leaves whose registers come more than 12 ps
  after the mean are fed from a nearer tree buffer when one is closer to the mean.
- The balance stage pads early leaves to the median of the routed arrivals, not to the 0.9 quantile, and pads a
  macro that comes more than its 25 ps lead ahead of that median.

.. list-table:: Slice clock at SS from the clock pin with no driver on it (mean, earliest and latest flip-flop;
   macros' clock pins), as the views' ``.clock`` files count it
   :header-rows: 1

   * - Run and stage
     - Flip-flops mean (ps)
     - Earliest to latest (ps)
     - Macros (ps)
     - All clock pins (ps)
   * - s16, global route
     - 248.7
     - 225.3 to 286.5
     - 181 to 306
     - 125 window
   * - s16, extracted
     - 240.4
     - 215.1 to 286.8
     - 176 to 307
     - 131 window
   * - s18a, global route, pads to the 0.9 quantile
     - 207.6
     - 191.3 to 228.8
     - 154 to 184
     - 75 window
   * - s18c, global route, pads to the 0.75 quantile
     - 194.8
     - 171.6 to 219.9
     - 159 to 178
     - 61 window
   * - s18 (as s18b), global route, pads to the median
     - 178.9
     - 159.0 to 209.7
     - 143 to 167
     - 67 window
   * - s18, extracted
     - 170.5
     - 152.8 to 203.2
     - 133 to 160
     - 70 window

The mean meets the slice's budget of 200 ps. The window over all clock pins does not meet 50 ps: the latest
registers are those behind the gates of word 6 (fed from a leaf buffer whose input comes 15 ps after the others')
and of words 0 and 1 at the west end, and the earliest pins are the macros' with their lead.

Repair at global route
----------------------

The stage repairs slew, setup and hold on the first global routes, legalizes, and routes everything again. In s18c
the repair reached +16.3 ps of setup and +8.0 ps of hold, and the new routes left -10.3 and -9.3 ps (a scan hop of
``drain_select_q[5]`` whose launch and capture clocks had moved 26 ps apart). The slice now repairs once more on the
new routes and routes the changed nets incrementally; s18 found 4 setup and 67 hold endpoints there and ended at
+17.1 ps of setup and +7.7 ps of hold. Slew is repaired to 30% under the 320 ps limit and once more after timing
repair, for the 8 pins of s16 that extraction put up to 15 ps over it (scan enable at the stage gates, a scan hop
over a macro, and a net that timing repair left behind).

Minimum input delay
-------------------

The slice's inputs get a minimum delay by their driver in the top, the same in both modes, because the same top
registers drive them in both and hold does not depend on the period. The drivers were read from the top's RTL and
from the netlist of run t9, and the clock-to-pin times at FF on t9's global routes:

.. list-table:: Drivers of the slice inputs in the top (t9, FF, global routes, least over the four slices)
   :header-rows: 1

   * - Inputs
     - Driver
     - Least clock-to-pin (ps)
     - Minimum input delay (ps)
   * - ``pt_valid``, ``pt_label``, ``pt_x``, ``pt_y``, ``pt_z``
     - lane station, ``SDFHx1`` and an inverter
     - 41.9
     - 25
   * - ``cfg_bound``
     - bin bound register, ``SDFHx1`` and an inverter
     - 58.7
     - 25
   * - ``dr_valid``, ``dr_label``, ``dr_beat``
     - drain request station, ``SDFHx1`` and an inverter
     - 73.9
     - 25
   * - ``rst_n``
     - slice reset station, ``SDFHx1`` and an inverter
     - 73.4
     - 25
   * - ``scan_in``
     - the top's ``scan_in`` pins, nothing in between
     - not a register
     - 0
   * - ``scan_en``
     - the top's ``scan_en`` pin through its buffers
     - not a register
     - 0

25 ps is the station's own clock-to-output at FF (``SDFHx1``, 26.8 ps at its smallest load, less the 5% early
derate), which holds whatever the top places after it. The scan ports get no credit and their hold is repaired in
the slice. In s16 the shift SDC gave every input 0 ps while the flow repaired to the functional 25 ps, which left
-19.5 ps (SS) and -15.9 ps (FF) of shift-mode hold on the input registers.

Run s18
-------

s18 routed to 1 violation after 25 iterations and was extracted. Its sign-off run
(``signoff run signoff/cfa_slice.toml``) ended:

::

   SIGNOFF FAIL cfa_slice (not signed off): 22 passed; failed: drc, lvs, electrical, record; open: routing, slack;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults

drc, lvs and electrical failed only because their pending rows of s16 named no miss any more: DRC has no class beyond
a stock block's, LVS no short, and no pin is over the slew limit. Those rows are removed.

.. list-table:: s16 against s18, extracted, from the sign-off runs
   :header-rows: 1

   * - Figure
     - s16
     - s18
   * - Setup, func, SS (ps)
     - -28.5 (20 endpoints, -296.7)
     - -15.1 (4 endpoints, -41.0)
   * - Hold, func, SS and FF (ps)
     - +7.7, +1.1
     - +21.3, +4.5
   * - Hold, shift, SS and FF (ps)
     - -19.5, -15.9
     - +21.3, +4.5
   * - Router violations
     - 47
     - 1
   * - DRC classes beyond a stock block's
     - 2 (M5.S.2, V4.S.1-2-3)
     - 0
   * - LVS shorts
     - 5
     - 0
   * - Pins over 320 ps slew at SS
     - 8
     - 0
   * - Flip-flops' mean insertion at SS (ps)
     - 240.4
     - 170.5
   * - Window over all clock pins at SS (ps)
     - 131
     - 70
   * - Cells, SLVT cells
     - 16,112, 30
     - 16,363, 378
   * - Wire length (um)
     - 164,270
     - 159,320

The one router violation is M4 spacing between ``net1115`` and word 2's macro at its pin edge (46.42, 23.87 um). The
setup miss is word 0's addend register to its accumulator:

::

   fail setup/func/SS: -0.015075 ns (at least 0), g_word[0].u_word.addend[24]$_DFF_P_/QN to
   g_word[0].u_word.accumulator[53]$_DFF_P_/D; 4 of 5250 endpoints miss, by 0.041 ns in all

The addend register stands with the stage-2 logic at (67.2, 42.7) um, 50 um east of the accumulator at
(17.5, 21.1) um, and its ``SDFHx1`` and an ``INVx1`` drive the long net with 158 and 207 ps of slew (122.6 and
119.0 ps of delay). At global route the worst path had +17.1 ps. The record check failed because s18's hold slack
(+4.5 ps against -19.5 ps) and wire length lie more than 2% from s16's recorded row.

Run s18e
--------

Run s18e takes s18's detailed route through the ECO stage and the finish (``flow/stages/extract.tcl``,
``flow/stages/eco.tcl``, ``flow/stages/finish.tcl``, then the final views one corner a session) at commit ce13dfd,
with six threads, and runs the whole sign-off on it with ``--record``. The repair resized one cell on word 0's addend
path and rerouted two nets, and the ECO's detailed route ended at s18's one violation. Extraction took 7 s, the ECO
18 minutes and the finish 2.

::

   eco: before func SS setup -15.1 ps
   eco: after repair func SS setup 8.1 ps
   eco: 1 cells new or resized, 0 removed, 1 changed in place or master, 2 nets to route again
   eco: 1 violations left by the router
   SIGNOFF FAIL cfa_slice (not signed off): 25 passed; failed: slack, record; open: routing; not applicable: lock,
   frozen, antenna, rebuilt, levels, faults

.. list-table:: s18 against s18e (sign-off, extracted)
   :header-rows: 1

   * - Figure
     - s18
     - s18e
   * - Setup at SS (ps)
     - -15.1 (4 endpoints, -41.0)
     - +8.6
   * - Hold at SS, FF (ps)
     - +21.3, +4.5
     - +22.7, +4.5
   * - Router violations
     - 1
     - 1
   * - Flip-flops' mean insertion (ps)
     - 170.5
     - 170.9
   * - Power (mW)
     - 80.4
     - 80.4

slack and record fail only because their pending rows no longer name a miss, so those rows were removed, and
``runs/signoff.csv`` now holds s18e's figures. The one router violation (M4 spacing between ``net1115`` and word 2's
macro at its pin edge) is the slice's last miss. The ECO stage's own report of the shift mode reads -2,364 ps of
setup at SS, while sign-off times the shift mode clean; that figure of the stage is not understood yet and was not
acted on.

Run s18f
--------

Run s18f repeats s18e with one more step in the ECO stage: each signal net named in the detailed route's last
violation report is taken off its wire and, by removing one sink and connecting it again inside the incremental
global route, given a new guide. ``net1115`` was rerouted so, and the ECO's detailed route went 41, 13, 13, 6, 6,
then 1 violation from iteration 5 to 25, the same M4 spacing to word 2's macro at (46.38, 21.17) um. The step did
not remove the violation and was taken out of the stage again; the run was stopped before its sign-off.

Runs s18g and s18h: the macro edge kept clear
---------------------------------------------

The DEF of s18e shows where ``net1115`` goes wrong. The net leaves its driver at x 81.6 um for sinks on both sides
of words 1 and 2, and one sink stands in the channel east of word 2 (x 57.7 um). Its global-route guide runs that
branch down M5 in the gcell column from x 46.17 to 46.74 um, which straddles word 2's pin edge at x 46.482 um. The
tracks east of the edge carry the macro's own pin access, so the detailed router laid the wire on the last M5
track over the macro:

::

   NEW M5 ( 46476 21180 ) ( * 36204 )
   NEW M4 ( 46476 21180 ) ( 48141 * )

The record macro leaves M4 open for 0.1 um along its pin edge, between its 24 nm pins, and the via at x 46.476 um
comes down into that strip beside the pins. A new guide alone (s18f) gave the net the same column and the same
wire.

s18g tried, on s18e's ECO database, keeping M5 off the edge with an obstruction while the net was routed again,
a few iterations each:

.. list-table:: Edge obstruction trials on s18e's ECO database (s18g)
   :header-rows: 1

   * - M5 kept clear
     - Violations
     - What was left
   * - 0.3 um inside and 0.15 um outside, whole pin edge
     - 13 after iteration 3 (stopped)
     - not read
   * - the same, within 1 um of the violation
     - 7 after 3
     - the net moved along the edge to y 29.1 um with the same spacing miss; the macro's own pin access on M5
       outside the edge shorted the obstruction
   * - 0.1 um inside, whole edge
     - 3 after 3
     - the via came down just inside the strip, onto the macro's M4 obstruction
   * - 0.35 um inside, whole edge, new guide
     - 1 after 4
     - only ``read_data[20]``'s M5 wire against the obstruction's edge, which goes with the obstruction

The ECO stage now takes the last detailed route's violations against a macro, keeps the layers above each
violation 0.35 um inside that macro's edge (``macro_edge_keepout``), gives the net a new guide, routes it with
the repair's nets, and then removes the obstructions and leaves violations against them alone out of its count.
s18h ran the stage so on s18's detailed route (c490bf7, 4 threads):

::

   macro_edges: M5 kept off the east edge of g_word\[2\].u_word.u_regfile.u_macro (46.132 2.160 46.482 35.760) for net net1115
   eco: 1 violations against macros, 1 edge obstructions
   eco: 0 of 0 violations lie against the edge obstructions alone
   eco: 0 violations left by the router

.. list-table:: s18e and s18h (extracted, SS)
   :header-rows: 1

   * - Figure
     - s18e
     - s18h
   * - Router violations
     - 1
     - 0
   * - Setup WNS (ps)
     - +8.6
     - +8.6
   * - Hold func SS / FF (ps)
     - +22.7 / +4.5
     - +22.4 / +4.5
   * - Hold shift SS / FF (ps)
     - not read from the stage
     - +18.6 / +7.1

The abstract is the same file as s18e's, and the timing views differ from s18e's by less than 0.01 ps, so the top
routed on s18e's views (t14) is judged with s18h's.

What was not checked
--------------------

The trials' clock figures are from global routes; only s18 is extracted. The window over all clock pins was not
brought to 50 ps, and the addend path of word 0 was not repaired. The minimum input delays rest on the top's netlist
of t9; the top's own hold repair must keep its stations' outputs at least as late as 25 ps. Flat timing across both
levels was not run on s18.
