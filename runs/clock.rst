Clock trees balanced on routed nets (s12 to s14, t6)
====================================================

The slice's extracted run s11 had its registers' clock arrivals spread over 165.3 ps at SS, against 76.0 ps on
the placement estimate that the tree was balanced on, and the top's run t5 spread over 411.8 ps at global route.
This record covers the diagnosis and the tree that replaced both.

Diagnosis on s11
----------------

The arrivals of s11's 2,150 clock sinks were compared sink by sink, extracted against the placement estimate.
Whole gated groups came out late together: every register behind the clock gates of words 6 and 7 was 58 to 67 ps
later than estimated, and the free registers' leaves 28 to 37 ps earlier. The late groups share their upper tree
nets. One of them, ``delaynet_0_clk``, joins three buffers that stand in the macros' pin channels about 56 um apart,
and its route is about 119 um long: M2 and M4 are blocked over the macros, so the net leaves the channels to the
north, runs along M4 above the macro row and comes back down on M5. Its capacitance was 29.2 fF extracted against
13.2 fF estimated, and its delay 76.9 ps against 45.6 ps. The tree builder had also put five delay buffers
(about 125 ps) on the free registers' branch to match the gates' own subtrees, which made the slice's insertion
about 320 ps.

Scaling the clock wire estimate alone does not remove the group offsets. On the s11 database, with the estimate's
resistance and capacitance scaled from the M5 values:

.. list-table:: Estimated against extracted clock arrivals, s11
   :header-rows: 1

   * - Resistance, capacitance
     - Mean of extracted − estimated (ps)
     - Standard deviation (ps)
   * - 1.0, 1.0
     - 35.6
     - 34.8
   * - 2.0, 1.0
     - 23.4
     - 32.1
   * - 2.0, 1.2
     - 9.6
     - 30.4
   * - 3.0, 1.2
     - −4.2
     - 28.1

Fix
---

The flow now takes clock wires at twice M5's resistance and 1.2 times its capacitance, and both levels build the
tree as the top did in t5: every clock gate with more than 24 registers or a wide spread gets a copy for each
group of nearby registers, so each gate drives its registers directly, the tree builder makes one tree to the
registers and gates, and leaves that come early are padded. Each slice macro gets its own driver aimed 40 ps ahead
of the registers' mean. A new stage, ``4_2_balance``, routes the whole design once, times the leaves on their routed
clock nets, and pads every leaf that comes earlier than the 90th percentile of the register arrivals (at most three
pads). The final global route then starts from the padded design.

Run s12 kept the old slice tree with the new wire estimate and reached -37.2 ps of setup at global route. It was
stopped for s13. The s13 trial, on s12's placement, showed two faults that were fixed before s14:

- Macro drivers fed from the nearest buffer after the pads put the macros' clocks late, and hold at the macros'
  write data reached -68.3 ps before repair, which ran out of buffers (RSZ-0060). With the 40 ps aim, hold before
  repair was -21.0 ps at 817 endpoints.
- The per-word select registers were written as one vector with a keep attribute, and synthesis merged them, so a
  single ``take_hold`` register still drove all ten words (-24.8 ps at global route). A kept process for each word's
  registers keeps the ten copies.

Pin access before the global route made ``repair_timing`` crash after the pads (signal 11 in the detailed router's
pin access, reached from ``updateDirtyRoutes``), and the global route stage now leaves pin access to the detailed
router.

.. list-table:: Slice clock arrivals at SS (late, registers and macros)
   :header-rows: 1

   * - Run and stage
     - Mean (ps)
     - Spread (ps)
     - Note
   * - s11 after the tree (estimate)
     - 284.6
     - 76.0
     - macros on their own buffers, five delay buffers on the free branch
   * - s11 extracted
     - 320.2
     - 165.3
     -
   * - s13 after the tree (estimate at twice the resistance)
     - 265.6
     - 78.2
     - macros aimed 40 ps early
   * - s13 first global route
     - 279.1
     - 118.5
     - register groups from -34 to +41 ps around the mean
   * - s13 after 169 pads, global route again
     - 307.1
     - 121.6
     - latest register 327.3 ps, macros 40 to 100 ps early

Runs s14 and s15
----------------

Run s14 took the new tree through global route with every slice port buffered at placement: -4.0 ps of setup and
+3.7 ps of hold at global route, with the registers' late arrivals from about 290 to 339.5 ps. Its detailed route
stood at 3,438 violations after five iterations, 2,900 of them in the pin corner (x 150 to 170 um, y 45 to 61 um),
and was stopped. Run s15 buffers only the ports that hold repair leaves bare (135 of them), after hold repair.

.. list-table:: Slice s15 (commit 8dd92ac), SS, func mode
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold (ps)
     - Clock arrivals (ps)
   * - clock tree and repair (estimate)
     - +34.3
     - +7.9
     - mean 252.9, latest 291.2
   * - first global route, before pads
     - not kept
     - not kept
     - mean 270.2, latest 332.7
   * - global route after 187 pads and repair
     - +10.6
     - -3.0
     - mean 298.7, latest 332.0
   * - routed and extracted
     - +20.3 (TNS 0)
     - +7.9, and -0.4 at FF
     - mean 282.0, latest 310.4

The route of s15 was capped at 10 iterations (``ROUTE_ITERATIONS=10``) to leave time for its sign-off, and ended at
800 violations (10,764 after the first iteration, 1,038 after the ninth). The same run to 25 iterations had reached
712 after the eleventh and was taking eight minutes an iteration. Almost all of them lie in the pin corner, x = 150 to
170 um and y = 50 to 61 um, where the slice's 460 pins, their hold buffers and the 135 port buffers meet.

Sign-off of s15 (``signoff run signoff/cfa_slice.toml``, in three parts side by side and then whole with
``--record``) passes 21 checks, among them gate-level simulation
from all-ones and random starts, clocks (port registers within 46.9 ps of the mean, clock slew at TT within 60 ps),
electrical port buffers, equivalence with the clock gate copies, IR drop (0.91% on VSS) and power (80.3 mW). The
run with ``--record`` failed only on the stale pending row of the figures that it recorded. Run again with that row
removed, it ended ``SIGNOFF OPEN cfa_slice (not signed off): 22 passed; open: routing, drc, lvs, slack,
electrical``. Open:

.. list-table:: Slice s15 sign-off misses
   :header-rows: 1

   * - Check
     - Figure
   * - routing
     - 800 router violations, 66 shorts, in the pin corner
   * - lvs
     - the same 66 shorts
   * - drc
     - M4.AUX.3 (10), M4.S.1 (4), M4.S.2 (44), M5.S.2 (10), V4.S.1-2-3 (10) in the pin corner
   * - slack
     - hold -0.4 ps at FF in func (1 endpoint), -9.3 ps at FF in shift on ``pt_x`` and ``pt_y`` (26 endpoints)
   * - electrical
     - one pin at 0.3245 ns against the 0.32 ns slew limit at SS

Top runs t6 to t8
-----------------

The top's tree script already copied large gates and padded early leaves (run t5). It now splits a gate's registers
also by their spread (30 um), times the slices against the mean arrival of their flip-flops that the slice's views
give, keeps repair off the clock nets, and pads routed leaves in ``4_2_balance`` like the slice.

.. list-table:: Top clock arrivals at SS, registers of both levels (a slice's counted at its clock pin plus the mean
   insertion of its flip-flops)
   :header-rows: 1

   * - Run and stage
     - Mean (ps)
     - Spread (ps)
     - Latest (ps)
     - Setup WNS / hold (ps)
   * - t5 global route
     - 477.6
     - 411.8
     - 624.7
     - -164.7 / -134.7
   * - t6 global route (s11 views, full route after repair)
     - 533.0
     - 114.3
     - 599.0
     - -49.0 / -55.1
   * - t7 first global route, before pads
     - 512.7
     - 138.0
     - 601.6
     - not kept
   * - t7 global route after 1,010 pads to the 90th percentile
     - 579.1
     - 106.1
     - 632.2
     - -4.2 / -4.6
   * - t8 first global route, before pads
     - 521.7
     - 163.0
     - 628.5
     - not kept
   * - t8 global route after 122 pads to the median
     - 534.2
     - 139.7
     - 640.0
     - -5.0 / -22.4

In t6 the full global route after repair moved the egress's clock nets and left -55.1 ps of hold there
(``u_egress.return_status`` to ``u_egress.buffer_user[7]``), so the top now routes only the repaired nets after
repair. The slice keeps the full route, which gave -4.0 ps and +3.7 ps against -24.0 ps and -10.6 ps incremental
(s14 and s14g).

The remaining misses are the late leaves at the east end: the record store's write data and the egress arrive up to
640.0 ps after the clock pin, against a limit of 595 ps, about 120 ps after the band's west half. Pads can only delay
early leaves, so they trade skew against insertion. The next tree needs a faster branch from the band's centre to
its east end.

The detailed route of t7 stopped in its first iteration:

::

   [ERROR DRT-0255] Maze Route cannot find path of net pt_tdata[12] in worker of routeBox ( 23940 0 ) ( 27930 3990 ).

``place_pin`` had left 453 of the top's signal pins between the tracks of their layer (``pt_tdata[12]`` on M7 spans
x 26.728 to 26.760 um, between the tracks at 26.704 and 26.768 um). The floorplan now places every edge pin on its
nearest track, and the target check fails on a pin that is not.

With its pins on tracks, the detailed route of t8 passed the south edge and ended its first iteration after 18:51
minutes with 44,365 violations (peak memory 19.9 GB). The top's cells take about 8,200 um² of the band's 13,700 um²
outside the record store, about 60%, and the GRT had no overflow. The run was stopped there to free the machine for
the slice's finish and sign-off, so the top has no routed database and no GDS. Where the violations lie was not
read, because the first report is written after the fifth iteration. The route was later run again from t8's
global route to the end (4 violations after 25 iterations) and finished to a GDS, as `frozen_outline.rst` records.
