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
