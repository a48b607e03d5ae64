Runs
====

Each run is named by its level and a number. Slack is at SS 0.63 V 100 C in the func mode with scan flops and clock
gates in, 5% OCV, 10% on the macros and 28 ps of setup uncertainty. Runs before t4 stop before the clock tree, so their
clocks are ideal and hold is not run. Runs s5 to s9 were experiments on a working copy, named by the commit and the change they differ by. The commit is the one whose files made the run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - s1
     - 1b7d75e
     - ``cfa_slice``
     - synthesis, BINS = 8
     - 44.6
     - 0
     - not run
     - not run
     - not run
     - 3,850 (cells and macros)
     - `bins.rst`
   * - s1p
     - 1b7d75e
     - ``cfa_slice``
     - placed, BINS = 8, 160 x 57 um
     - 0.6
     - 0
     - not run
     - not run
     - not run
     - 50% utilization
     - `bins.rst`
   * - t1
     - 1b7d75e
     - ``cfa``
     - synthesis, BINS = 8
     - not run
     - not run
     - not run
     - not run
     - not run
     - 8,650 (cells and macros)
     - `bins.rst`
   * - s2, t2
     - c068d7c
     - both
     - synthesis, BINS = 16
     - not run
     - not run
     - not run
     - not run
     - not run
     - 4,680 slice, 9,650 top
     - `bins.rst`
   * - s2p
     - c068d7c
     - ``cfa_slice``
     - global placement, 160 x 57 um
     - not run
     - not run
     - not run
     - not run
     - not run
     - 58.8% utilization, target missed
     - `place.rst`
   * - t2p
     - f65ec51
     - ``cfa``
     - placed, 344.52 x 172.26 um
     - -177.9
     - -4,614.5
     - not run
     - not run
     - not run
     - 87% of the core with the slices
     - `place.rst`
   * - s3
     - 24e8311
     - ``cfa_slice``
     - placed, 168.048 x 61.02 um
     - 46.4
     - 0
     - not run
     - not run
     - not run
     - 52.2% utilization
     - `place.rst`
   * - t3
     - 24e8311
     - ``cfa``
     - placed, 344.52 x 172.26 um
     - 24.2
     - 0
     - not run
     - not run
     - not run
     - 87% of the core with the slices
     - `place.rst`
   * - t4
     - 2f859bd
     - ``cfa``
     - clock tree and repair, on t3
     - -89.7
     - -2,983.6
     - +8.0 SS, +3.5 FF
     - not run
     - not run
     - 88% of the core with the slices
     - `cts.rst`
   * - s4
     - 0f028b6 and a draft route stage
     - ``cfa_slice``
     - global route, after the slice's clock tree
     - not run
     - not run
     - not run
     - 26 (M5 17, M4 7, M3 2)
     - not run
     - 168.048 x 61.02 um
     - `route.rst`
   * - s5
     - 4dc7b85 with a channel blockage
     - ``cfa_slice``
     - global route, soft blockage over every pin channel
     - not run
     - not run
     - not run
     - 1,445 after 10 iterations (stopped)
     - not run
     - 168.048 x 61.02 um
     - `route.rst`
   * - s6
     - 4dc7b85 with a mouth blockage and x4 LVT gates
     - ``cfa_slice``
     - global route, blockage over the channel mouths
     - not run
     - not run
     - not run
     - 7,138 after 3 iterations (stopped)
     - not run
     - 168.048 x 61.02 um
     - `route.rst`
   * - s7
     - c0fa842 with a 25% reserve and 0 ps input hold
     - ``cfa_slice``
     - global route, channels 11.63 um
     - not run
     - not run
     - not run
     - 4,012 after 3 iterations (stopped)
     - not run
     - 168.048 x 61.02 um
     - `route.rst`
   * - s8
     - c0fa842 with 0 ps input hold
     - ``cfa_slice``
     - detailed route, stopped at 1,402 violations
     - -40.6 (global route)
     - -144.5
     - -6.3 (global route)
     - 0
     - 1,402 router (stopped)
     - 168.048 x 61.02 um
     - `route.rst`
   * - s9
     - s8 with delay cells
     - ``cfa_slice``
     - global route
     - -157.1 (global route)
     - -5,366.1
     - -17.9 (global route)
     - 0
     - not run
     - 168.048 x 61.02 um
     - `route.rst`
   * - s10
     - c0fa842
     - ``cfa_slice``
     - detailed route, stopped at 7 violations
     - -21.7 (global route)
     - -117.2
     - -16.2 (global route)
     - 0
     - 7 router (stopped)
     - 168.048 x 61.02 um
     - `route.rst`
   * - t5
     - c9c2c2f and 78ea98b
     - ``cfa``
     - global route on the slice's s10 clock-tree views
     - -164.7 (global route)
     - -22,795.7
     - -134.7 (global route)
     - 0
     - not run
     - 344.52 x 172.26 um
     - `top_route.rst`
   * - s11
     - 3a5d387
     - ``cfa_slice``
     - GDS, extracted
     - -115.0
     - -1,255.3
     - +8.5 SS, -24.2 FF
     - 0
     - 21 router
     - 56% utilization, 17,656 cells
     - `route.rst`
   * - s12
     - 3ceb9ac's flow with the old slice tree
     - ``cfa_slice``
     - global route, stopped
     - -37.2 (global route)
     - -186.0
     - not run
     - 0
     - not run
     - 16,603 cells
     - `clock.rst`
   * - s13
     - s12's placement, trial of the new tree
     - ``cfa_slice``
     - global route
     - -24.8 (global route)
     - -554.2
     - -2.0 (global route)
     - 0
     - not run
     - 15,970 cells
     - `clock.rst`
   * - t6
     - 3ceb9ac on the slice's s11 final views
     - ``cfa``
     - detailed route, stopped
     - -49.0 (global route)
     - -1,492.7
     - -55.1 (global route)
     - 0
     - not run
     - 58,435 cells
     - `clock.rst`
   * - s14
     - 3ceb9ac
     - ``cfa_slice``
     - detailed route, stopped at 3,438 violations
     - -4.0 (global route)
     - -4.0
     - +3.7 (global route)
     - 0
     - 3,438 router (stopped)
     - 16,311 cells
     - `clock.rst`
   * - s14g
     - s14 with the incremental route after repair
     - ``cfa_slice``
     - global route
     - -24.0 (global route)
     - -54.6
     - -10.6 (global route)
     - 0
     - not run
     - 16,311 cells
     - `clock.rst`
   * - s15
     - 8dd92ac, route capped at 10 iterations by ROUTE_ITERATIONS
     - ``cfa_slice``
     - GDS, extracted
     - +20.3
     - 0
     - +7.9 SS, -0.4 FF
     - 0
     - 800 router
     - 55% utilization, 16,430 cells
     - `clock.rst`
   * - t7
     - eda5bd9 on the slice's s14 global-route views
     - ``cfa``
     - detailed route, stopped by DRT-0255 on pins off their tracks
     - -4.2 (global route)
     - -9.1
     - -4.6 (global route)
     - 0
     - not run
     - 58,810 cells
     - `clock.rst`
   * - t8
     - 190eae7 on the slice's s15 global-route views
     - ``cfa``
     - GDS, extracted; detailed route rerun from the kept global route; whole sign-off run
     - -41.4 (-5.0 at global route)
     - -1,151.6
     - -29.1 SS, -28.8 FF (-22.4 at global route)
     - 0
     - 4 router; 4 DRC rule classes beyond a stock block's
     - 59,753 cells
     - `clock.rst`, `frozen_outline.rst`
   * - t9
     - 03963b1 on the slice's s16 global-route views
     - ``cfa``
     - detailed route, stopped in iteration 13 (262 violations after iteration 12)
     - -15.3 (global route)
     - -84.7
     - +4.1 (global route)
     - 0
     - not finished
     - 56,808 cells
     - `frozen_outline.rst`
   * - s16
     - ad7f7fa
     - ``cfa_slice``
     - GDS, extracted; whole sign-off run
     - -28.5 (-17.6 at global route)
     - -296.7
     - +7.7 SS, +1.1 FF
     - 0
     - 47 router; 2 DRC rule classes beyond a stock block's
     - 54% utilization, 16,112 cells
     - `frozen_outline.rst`
   * - s17
     - ac42b62, from s16's clock tree
     - ``cfa_slice``
     - GDS, extracted
     - -48.3 (-34.5 at global route)
     - -490.5
     - +1.1 SS, -16.7 FF
     - 0
     - 20 router
     - 16,752 cells
     - `frozen_outline.rst`
   * - g1
     - 95c8758 on t9's floorplan and t8's routed top
     - ``cfa`` grid alone
     - floorplan grid, without cells
     - not run
     - not run
     - not run
     - not run
     - M6.W.2 and V7.M7.EN.1 gone (1,164 and up to 1,170 before); only stock rules left
     - 2,200 stacks of 8 cuts; drop 1.60% VDD, 1.38% VSS on t8 (OpenROAD)
     - `g1.rst`
   * - s16e
     - 16ecd52 (first attempt 08d151c), on s16's detailed route
     - ``cfa_slice``
     - GDS, extracted; timing ECO stage on the detailed route (first attempt with shift-mode hold repair stopped in
       the ECO's detailed route, 627 violations after iteration 7)
     - -22.2
     - -105.7
     - +7.3 SS, +3.3 FF; shift -18.6 SS, -16.8 FF
     - 0
     - 23 router; no DRC rule class beyond a stock block's in the deck's 36 windows
     - 16,122 cells
     - `eco.rst`
   * - s18a
     - dcdf101 with the wider channels, mouth caps and an SLVT tree
     - ``cfa_slice``
     - detailed route, stopped after 6 iterations at 14 violations
     - +2.1 (global route)
     - 0
     - +2.9 (global route)
     - 0
     - 14 router (stopped)
     - 16,294 cells
     - `slice_closure.rst`
   * - s18b
     - 7afc0c1 with pads to the median
     - ``cfa_slice``
     - global route
     - +1.3 (global route)
     - 0
     - +4.9 (global route)
     - 0
     - not run
     - 16,294 cells
     - `slice_closure.rst`
   * - s18c
     - 7afc0c1
     - ``cfa_slice``
     - global route
     - -10.3 (global route)
     - -26.7
     - -9.3 (global route)
     - 0
     - not run
     - 16,723 cells
     - `slice_closure.rst`
   * - s18
     - 52836bd
     - ``cfa_slice``
     - GDS, extracted; whole sign-off run
     - -15.1 (+17.1 at global route)
     - -41.0
     - +21.3 SS, +4.5 FF, in both modes
     - 0
     - 1 router; no DRC class beyond a stock block's
     - 54% utilization, 16,363 cells
     - `slice_closure.rst`
   * - s18e
     - ce13dfd, on s18's detailed route
     - ``cfa_slice``
     - GDS, extracted; ECO stage and whole sign-off run (``--record``)
     - +8.6
     - 0.0
     - +22.7 SS, +4.5 FF
     - 0
     - 1 router; no DRC class beyond a stock block's
     - 16,363 cells
     - `slice_closure.rst`
   * - s18f
     - s18e's flow with a reroute of the violation's net on a new guide (taken out again)
     - ``cfa_slice``
     - ECO stage and finish; stopped before sign-off
     - not timed
     - not timed
     - not timed
     - 0
     - 1 router (the same spot)
     - 16,363 cells
     - `slice_closure.rst`
   * - t10
     - 29d0e04 on t9's netlist and s16's final views
     - ``cfa``
     - global route; check-clock on global-route parasitics
     - -57.6 (global route)
     - -4,135.3
     - -2.3 (global route)
     - 0
     - not run
     - 52,596 cells
     - `top_clock.rst`
   * - t11
     - 742570d on the RTL of 53d14f6 and s16's final views
     - ``cfa``
     - global route; check-clock on global-route parasitics
     - -19.7 (global route)
     - -116.6
     - -2.2 (global route)
     - 0
     - not run
     - 53,180 cells
     - `top_clock.rst`
   * - t12
     - 7c55c2e, t11 from its clock tree on
     - ``cfa``
     - global route; check-clock on global-route parasitics
     - -28.8 (global route)
     - -328.3
     - +1.4 (global route)
     - 0
     - not run
     - 52,853 cells
     - `top_clock.rst`
   * - t13
     - 460dd18 on t11's netlist and s18's final views
     - ``cfa``
     - global route; check-clock on global-route parasitics with s18 routed: skew 75.8 ps, insertion 502.4 ps at SS
     - +1.5
     - 0.0
     - +6.4
     - 0
     - not run
     - 51,505 cells, 88% of the band
     - `top_clock.rst`
   * - t11r
     - 7b38aa9, t11's global route routed in detail
     - ``cfa``
     - detailed route stopped after iteration 11 (623 violations; t9 292, t8 80 at that iteration)
     - not timed
     - not timed
     - not timed
     - 0
     - 623 router (stopped)
     - 53,180 cells
     - `top_clock.rst`
   * - t13r
     - 460dd18, t13's global route routed in detail
     - ``cfa``
     - detailed route stopped after iteration 1 (15,925 violations)
     - not timed
     - not timed
     - not timed
     - 0
     - 15,925 router (stopped)
     - 51,505 cells
     - `top_clock.rst`
   * - s18g
     - the edge step of c490bf7 tried alone on s18e's ECO database, four times (M5 kept 0.3 um inside and 0.15 um outside the whole pin edge, the same within 1 um of the violation, 0.1 um inside the whole edge, 0.35 um inside with a new guide)
     - ``cfa_slice``
     - detailed route of the edge step only, 3 to 4 iterations a trial; not timed
     - not timed
     - not timed
     - not timed
     - 0
     - 13 (stopped), 7, 3, then 1 against the obstruction alone
     - 16,363 cells
     - `slice_closure.rst`
   * - s18h
     - c490bf7, on s18's detailed route
     - ``cfa_slice``
     - GDS, extracted; ECO stage with the edge step and whole sign-off run
     - +8.6
     - 0.0
     - +22.4 SS, +4.5 FF (func); +18.6 SS, +7.1 FF (shift)
     - 0
     - 0 router
     - 16,363 cells, 54%
     - `slice_closure.rst`
   * - t14a, t14b, t14c
     - ca759cb's flow with routability-driven global placement (a), a 45% density cap over x 15 to 75 um of the band (b), two sites of padding on the multiplexer cells (c)
     - ``cfa``
     - placement; signal pins per 10 um bin
     - +32.0, +9.9, +31.7 (placement)
     - 0.0
     - not run
     - not run
     - not run
     - hottest bin 2,239, 2,364 and 2,234 pins (t13: 2,235)
     - `top_closure.rst`
   * - t14d
     - 668a7a3's global route on t13's clock-balanced database
     - ``cfa``
     - global route
     - -29.3 (global route)
     - -1,229.5
     - +6.2 (global route)
     - 0
     - not run
     - 51,487 cells
     - `top_closure.rst`
   * - t14
     - 668a7a3 (place to detailed route) and c490bf7 (ECO and finish), on t13's netlist and s18e's final views
     - ``cfa``
     - GDS, extracted; ECO stage; whole sign-off run
     - +3.3
     - 0.0
     - +8.7 SS, +3.4 FF (func); +25.3 SS, +4.4 FF (shift)
     - 0
     - 0 router after iteration 12 (41 min, 11.0 GB)
     - 51,432 cells, 88% of the band
     - `top_closure.rst`
   * - t14f
     - b9bef40 (ECO and finish) on t14's detailed route
     - ``cfa``
     - GDS, extracted; ECO stage with the slew split; whole sign-off run (``--record``)
     - +2.7
     - 0.0
     - +8.6 SS, +3.3 FF (func); +25.4 SS, +4.4 FF (shift)
     - 0
     - 0 router; no DRC class beyond a stock block's
     - 51,463 cells
     - `top_closure.rst`
   * - t14g
     - d7f795b (ECO and finish) on t14's detailed route
     - ``cfa``
     - GDS, extracted; ECO stage with the split in both modes; whole sign-off run (``--record``)
     - +6.5
     - 0.0
     - +8.7 SS, +3.4 FF (func); +25.8 SS, +4.4 FF (shift)
     - 0
     - 0 router
     - 51,482 cells
     - `top_closure.rst`
   * - s18h-v
     - 1bd018f (sign-off configuration) on s18h's database
     - ``cfa_slice``
     - whole sign-off run again with the memories at their estimated power (``--record``): SIGNOFF PASS, 23.0 mW
     - +8.6
     - 0.0
     - +22.4 SS, +4.5 FF (func); +18.6 SS, +7.1 FF (shift)
     - 0
     - 0 router
     - 16,363 cells
     - `top_closure.rst` (t14h)
   * - t14h
     - 1bd018f on t14's detailed route (ECO and finish as t14g)
     - ``cfa``
     - whole sign-off run, stopped after power and ir (both pass, IR 1.81%); electrical as t14g
     - +6.5
     - 0.0
     - +8.7 SS, +3.4 FF (func); +25.8 SS, +4.4 FF (shift)
     - 0
     - 0 router
     - 51,482 cells
     - `top_closure.rst`
   * - t14i
     - 67027f6 (ECO and finish) on t14's detailed route
     - ``cfa``
     - GDS, extracted; ECO split ahead of repair_design, scan-out margin; whole sign-off run (``--record``): SIGNOFF PASS
     - +19.3
     - 0.0
     - +8.4 SS, +3.1 FF (func); +25.8 SS, +4.4 FF (shift); sign-off +2.6
     - 0
     - 0 router
     - 51,495 cells
     - `top_closure.rst`
   * - t14j
     - 5fe9bec (ECO and finish) on t14's detailed route
     - ``cfa``
     - GDS, extracted; ECO reading the shift mode first; whole sign-off run: SIGNOFF PASS; check-flat fails (-0.5 ps)
     - +4.1
     - 0.0
     - +8.7 SS, +3.4 FF (func); +25.8 SS, +4.4 FF (shift); sign-off +2.5
     - 0
     - 0 router
     - 51,495 cells
     - `top_closure.rst`
   * - t14k
     - cfeeb33 (ECO and finish) on t14's detailed route
     - ``cfa``
     - GDS, extracted; buffers beside the slice output pins; whole sign-off run (``--record``): SIGNOFF PASS; check-flat fails on 11 pins over the slew limit
     - +4.3
     - 0.0
     - +8.6 SS, +3.4 FF (func); +25.8 SS, +4.4 FF (shift); sign-off +2.4
     - 0
     - 0 router
     - 51,505 cells
     - `top_closure.rst`
   * - r1
     - 67027f6, brought to 5fe9bec before any ECO stage ran
     - both
     - ``make signoff`` from an empty build: slice to GDS as s18h; top detailed route to 0 violations; top ECO stage stopped on DRT-1231
     - slice +8.6; top -14.4 at global route
     - 0.0
     - slice as s18h
     - 0
     - slice 0, top 0 before the ECO
     - 16,363 slice cells
     - `top_closure.rst`
   * - r2 (first pass)
     - c7d2d2b (slice through detailed route), c60bd47 (the rest)
     - both
     - ``make -j2 signoff`` from an empty build: SIGNOFF PASS cfa_slice; top to GDS, SIGNOFF FAIL cfa (clocks: port skew 47.4 ps; electrical: 2 pins over); check-flat and check-clock fail
     - slice +8.6; top +14.1 (-21.4 at global route)
     - 0.0
     - slice +4.5; top +3.8 (FF)
     - 0
     - slice 0, top 0 (21 iterations), 0 after the ECO
     - 16,363 slice cells, 51,507 top cells
     - `top_closure.rst`
   * - r2 (second pass)
     - 31c7af0, on the first pass's detailed route
     - both
     - ``make -j2 signoff`` again: slice ECO repeated, SIGNOFF PASS cfa_slice; top ECO with clock pads, wider split and tightened scan inputs, DRT-1231 once and a second session; SIGNOFF FAIL cfa (28 passed; electrical: 2 pins, 0.3227 ns); check-flat fails, check-clock passes
     - top +14.2
     - 0.0
     - slack passes
     - 0
     - 0 after the ECO
     - 51,529 top cells
     - `top_closure.rst`
   * - r2t
     - 924ebc8, ECO stage on r2's detailed route (scratch copy)
     - cfa
     - ECO with a buffer beside each slow register output, finish, sign-off's slack, electrical and clocks: all pass (electrical only on its stale pending row), worst slew 0.301 ns
     - top +14.1
     - 0.0
     - +3.6 (FF)
     - 0
     - 0 after the ECO
     - 51,528 top cells
     - `top_closure.rst`
   * - r3 (release run)
     - 924ebc8, checkout moved to d63f392 before any sign-off step
     - both
     - one ``make -j2 signoff THREADS=8`` from an empty build (3 h 29 min), then ``make handoff``: SIGNOFF PASS cfa_slice (28 passed), SIGNOFF PASS cfa (29 passed); check-targets, check-four-state, check-scan, check-flat and check-clock pass; handoff passes
     - slice +8.6; top +14.1
     - 0.0
     - slice +4.5; top +3.6 (FF)
     - 0
     - slice 1 after detailed route, 0 after the ECO; top 0 (21 iterations), 0 after the ECO
     - 16,363 slice cells, 51,528 top cells
     - `top_closure.rst`
   * - r4
     - d63f392
     - both
     - ``make -j2 signoff`` from an empty build: SIGNOFF PASS cfa_slice (28 passed, the same figures as r3); stopped in the top's global placement to leave r3 the cores
     - slice +8.6
     - 0.0
     - slice +4.5
     - 0
     - slice 1 after detailed route, 0 after the ECO
     - 16,363 slice cells
     - `top_closure.rst`
   * - e1
     - 2922860 to eb23105, ECO 1 stages by hand on a copy of r3's build
     - cfa_eco1
     - ECO 1 on r3's final top: placed (+103.7 ps on the new path at placement; a first placement from the port
       buffer with six LVT BUFx8 read -81.8 ps), routed incrementally and finished; ``signoff run --record``: SIGNOFF
       PASS cfa_eco1 (30 passed), frozen figures 5 cells added, 0 moved, 8 nets rerouted
     - top +14.1; new path +156.1
     - 0.0
     - +3.6 (FF); new path +78.3 (FF)
     - 0
     - 0 after 3 iterations of the incremental route
     - 51,533 top cells
     - `eco1.rst`
   * - r5 (release run)
     - bc6533e, checkout moved to a18b1e2 during the slice's route
     - all three
     - one ``make -j2 signoff THREADS=8`` from an empty build (4 h 17 min), then ``make handoff``: SIGNOFF PASS
       cfa_slice (28), cfa (29) and cfa_eco1 (30); the own checks of 1.0 and 1.1 pass; 1.0's databases equal r3's
       and the ECO's equals e1's
     - slice +8.6; top +14.1; new path +156.1
     - 0.0
     - slice +4.5; top +3.6 (FF); new path +78.3 (FF)
     - 0
     - slice 0 after the ECO; top 0; ECO 0
     - 16,363 slice cells, 51,533 top cells
     - `eco1.rst`
   * - p1
     - 2dd0d47 to 550cafb, spare stages by hand on a copy of r5's build
     - cfa_slice_eco2, cfa_eco2
     - 14 slice groups and 44 top groups placed and the slice routed (188, 109, 16, 0 violations in 10 min 51 s);
       the finish stopped on 336 open spare supply pins, and the tie nets' names clashed with their cells' in the
       SPEF and the netlist; ``spares.rpt``: farthest cell 16.6 um (slice) and 14.7 um (top) at placement
     - not run
     - not run
     - not run
     - 0
     - 0 (slice)
     - 168 and 528 spare cells
     - `spares.rst`
   * - p2
     - 13842f6 to b8e768d, spare stages by hand on a copy of r5's build
     - cfa_slice_eco2, cfa_eco2
     - 17 slice groups (one for each record word) and 44 top groups, routed, finished, slice views from a spare-free
       copy; ``signoff run --record``: SIGNOFF PASS cfa_slice_eco2 (29 passed); cfa_eco2 passed every check but
       record before its ``--record`` run; frozen: slice 204 added, 215 nets rerouted; top 528 added, 538 rerouted;
       0 moved, resized or removed; own checks of 1.2 pass
     - slice +8.3; top +14.3
     - 0.0
     - slice +4.6 (FF); top +3.7 (FF)
     - 0
     - slice 0 after a second route session (DRT-1231); top 0 after 8 iterations
     - 16,567 slice cells, 52,061 top cells
     - `spares.rst`
   * - r6 (release run)
     - 713aada, then 241bdf8 for the slice's spares and fff3c84 to 72a12c5 for ``make -j2 signoff``
     - cfa_slice_eco2, cfa_eco2
     - releases 1.0 and 1.1 from an empty build, then the spare stages and ``make -j2 signoff`` at 8 threads
       (4 h 18 min in all), then ``make handoff``: SIGNOFF PASS cfa_slice_eco2 (29) and cfa_eco2 (31); the own checks
       of 1.2 pass; 1.0's and 1.1's databases equal r5's and both spare databases equal p2's
     - slice +8.3; top +14.3
     - 0.0
     - slice +4.6; top +3.7 (FF)
     - 0
     - slice 0 after a second route session; top 0
     - 16,567 slice cells, 52,061 top cells
     - `spares.rst`
   * - h0
     - 6e4adf2
     - both
     - release 1.2 (r6) timed at 0.833 ns, flat
     - −95.7
     - classes in h0_classes.txt
     - +3.7 (1.2)
     - 0
     - 0
     - as 1.2
     - `grade.rst`
   * - h1
     - 81098a4
     - ``cfa_slice``
     - final, synthesis at 833 ps
     - +7.0
     - 0
     - +4.5 (sign-off)
     - 0
     - 0 router
     - 16,931 cells
     - `grade.rst`
   * - h1
     - 81098a4
     - ``cfa``
     - placed on the placed slice views
     - −9.8
     - −25.2
     - not run
     - not run
     - not run
     - 47,816 cells
     - `grade.rst`
   * - h2
     - 068cc13
     - ``cfa_slice``
     - final, chains at the ports
     - −15.8
     - −28.8
     - not run
     - 0
     - 0 router
     - spares 312
     - `grade.rst`
   * - h3
     - bef2b46, ba1ae2a
     - ``cfa_slice``
     - final, the review's fixes
     - −15.3
     - −175.4
     - not run
     - 0
     - 0 router
     - 17,143 cells, spares 324
     - `grade.rst`
   * - h3 top
     - 6a2853f (top scripts) on h3's slice
     - ``cfa``
     - global route, a trial
     - −32.3 (``ob_tready``)
     - −1,892
     - not run
     - 0
     - not run
     - 51,701 cells
     - `grade.rst`
   * - h4
     - 38b0a79, sign-off at 0180b3d
     - ``cfa_slice``
     - final and sign-off
     - +6.8
     - 0
     - +2.4 (sign-off)
     - 0
     - 0 router; DRC and LVS pass
     - 17,206 cells, SLVT 2.9%, spares 324
     - `grade.rst`, `excerpts/h4_slice_signoff.txt`
   * - h5
     - b5b9fcc
     - ``cfa_slice``
     - final views; lost with the machine before its sign-off was read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - `grade.rst`
   * - h6
     - c8992b1
     - ``cfa_slice``
     - final and sign-off
     - +0.5 (sign-off)
     - 0
     - +3.8 (sign-off)
     - 0
     - 0 router; DRC and LVS pass
     - 17,042 cells, SLVT 2.6%; VSS drop 1.58%
     - `grade.rst`
   * - h7
     - 77a1f73 on h6's slice
     - ``cfa``
     - detailed route (0 violations), a trial
     - −76.1 after the tree, −62.9 at global route (``ob_tready``)
     - not read
     - +5.1 after the tree
     - 0
     - 35,459 in the router's first pass, 0 at the end
     - 51,813 cells, 88%
     - `grade.rst`
   * - h8
     - c7121aa from h6's tree; sign-off at 12328d2
     - ``cfa_slice``
     - final and SIGNOFF PASS (28 checks)
     - +7.8 (sign-off)
     - 0
     - +2.3 (sign-off, FF)
     - 0
     - 0 router; DRC and LVS pass
     - 16,985 cells, SLVT 2.6%; VSS drop 0.62%
     - `grade.rst`, `excerpts/h8_slice_signoff.txt`
   * - h9
     - 40afff7, 6030d1d on h8's slice
     - ``cfa``
     - global route, stopped (ODB-0372 on a held net)
     - −63.0 before repair (reduction)
     - −19,019 before repair
     - not read
     - 0
     - not run
     - not read
     - `grade.rst`
   * - h9c
     - 7e02be9 with a scratch top balance, on h8's slice
     - ``cfa``
     - global route, stopped (RSZ-3003 on the held port net)
     - −29.8 after setup repair (``ob_tvalid``)
     - −17,594
     - +8.0 after hold repair
     - 0
     - not run
     - 682 hold buffers at global route
     - `grade.rst`
   * - h10
     - afed425 on h8's slice, the top from synthesis
     - ``cfa``
     - global route (detailed route stopped by hand); slice sign-off repeated: SIGNOFF PASS ``cfa_slice_1g2``
     - +4.1 after the tree's repair; −68.0 at global route (``ob_tready``, hold buffer on the port net)
     - not read
     - +8.0 after hold repair
     - 0
     - not run
     - 13 short-path pads; 1,051 hold buffers at global route
     - `grade.rst`
   * - h11
     - 5be9180 from h10's tree
     - ``cfa``
     - global route, stopped
     - −60.0 at global route (``ob_tready``, hold buffer after the port buffer)
     - −6,244
     - +5.2
     - 0
     - not run
     - 23 leaf pads in the balance; 1,117 hold buffers at global route
     - `grade.rst`
   * - h12
     - 1780dbb on h8's slice, from the top's floorplan
     - ``cfa``
     - detailed route, lost with the build machine
     - −33.3 at global route (``ob_tready``, hold buffers on the select's leaves)
     - −2,453
     - +7.0
     - 0
     - not run
     - ready stem held (17 nets); 1,284 hold buffers at global route
     - `grade.rst`

Excerpts of the reports are in `excerpts/`, the pictures of the placed levels are `cfa_place.png` and
`cfa_slice_place.png`, the routed slice is `cfa_slice_route.png` and the routed top `cfa_route.png`, both from the release run r3.

`signoff.csv` is written by ``signoff run signoff/cfa_slice.toml --record`` and ``signoff run signoff/cfa.toml
--record`` on the databases of the release run r3, by ``signoff run signoff/cfa_eco1.toml --record`` on trial e1's
ECO database, and by ``signoff run signoff/cfa_slice_eco2.toml --record`` and ``signoff run signoff/cfa_eco2.toml
--record`` on trial p2's spare databases, and the record check compares later runs with it. The pictures with the
spare groups marked are ``cfa_slice_spares.png`` and ``cfa_spares.png`` (p2).
