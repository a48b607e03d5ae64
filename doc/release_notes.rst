==============================
Olallieberry-CFA release notes
==============================

Release 2.0, the 1.2 GHz grade (not released)
==============================================

Release 2.0 is a grade of the block for a 1.2 GHz functional clock (0.833 ns), the controller clock of
LPDDR5X-9600. It keeps release 1.2's function, latencies in cycles, outline, top edge pins and hand-off views. It is
not signed off yet: the grade's slice passes its sign-off (run h8), and the top still misses on ``ob_tready``
(−45.4 ps in trial h7), with the open items in the README.

.. list-table:: What release 2.0 changes
   :header-rows: 1

   * - Item
     - Change
   * - Clock
     - 0.833 ns functional clock, setup uncertainty 28 ps and hold 8 ps as before; scan shift at 200 MHz
   * - RTL
     - ``eco/cfa_1g2/01_ob_tready_late_select.patch``: the egress decodes each register's next state for a ready
       and a stalled port and ``ob_tready`` takes the last select. Its cycle behavior equals release 1.2's (egress
       proof)
   * - Bench
     - ``eco/cfa_1g2/02_ready_alternate_case.patch``: the backpressure case gains a part with ``ob_tready`` in
       alternate cycles
   * - Layout
     - both levels are laid out again at the grade's period, with release 1.2's spare groups put in at placement,
       wider and denser M8 and M9 straps in the top, and the slice's clock buffers kept off the rail ends beside the
       macros
   * - Power at TT
     - slice 23.8 mW (h8, release 1.2: 23.0 mW), top 120.5 mW (trial h7, release 1.2: 115.8 mW)

Release 1.2
===========

Release 1.2 is signed off (run r6). It is release 1.1 with spare gates and flip-flops in the base layers of both
levels, so that a logic fix found after the masks are made changes only metal and via masks. A placement-preserving ECO on each level's
signed-off routed database adds groups of ten spare cells and two tie cells: 17 groups in the slice, one in front of
each record word's accumulate logic and seven more, and 44 in the top's band. No cell of the release moves, and the
clock tree, the ports, the pins and the outline are unchanged. The top is streamed with the spare slice's GDS. The
RTL, the function and the interface are those of release 1.1.

.. list-table:: What release 1.2 changes
   :header-rows: 1

   * - Part
     - Change
   * - layout
     - ``flow/eco2/``: the groups placed in fill by query (``spares.tcl`` holds the cells and the spacing), tie nets
       routed incrementally, fill, GDS, netlist and SPEF by ``make cfa_slice_eco2-final`` and ``make
       cfa_eco2-final``, and the spare slice's views from a copy without the spares
   * - tests
     - ``eco/cfa_eco2/02_scan_spares.patch``: the scan-shift check counts spare flip-flops apart by structure. The
       flat clock check counts spare flip-flops and clock gates apart too. ``tests/faults/`` holds two faults that only
       the bench's later reset checks catch
   * - sign-off
     - ``signoff/cfa_slice_eco2.toml`` and ``signoff/cfa_eco2.toml`` with the locked limits, release 1.1's design,
       bench and synthesis, a frozen table on the level's released database and goals on the frozen figures. The top's
       levels check reads the spare slice's run
   * - own checks
     - ``make cfa_eco2-own-checks``: the four-state run, check-scan, check-flat and check-clock on the spare
       databases, the views comparison and both spare reports
   * - hand-off
     - ``make handoff`` writes 1.2 into ``build/handoff/1.2`` with both spare reports. ``make handoff-1.1`` and ``make
       handoff-1.0`` write the earlier releases

Spares by level
---------------

.. list-table:: Spare groups (trial p2; r6's databases equal p2's where the release run says so)
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells by type
     - Share of cells
     - Farthest standard cell from a group
   * - ``cfa_slice``
     - 17 (10 at the record words' accumulator registers, 7 from tiles)
     - 17 each of INVx2, NAND2x1, NOR2x1, AOI21x1, OAI21x1, XNOR2x1, AND2x2, BUFx12f, SDFHx1 and ICGx3, and 34
       TIELOx1, 204 in all
     - 1.23% of 16,567
     - 17.1 um (limit 20)
   * - ``cfa``
     - 44 (22 × 2 tiles)
     - 44 of each kind and 88 TIELOx1, 528 in all
     - 1.01% of 52,061
     - 14.6 um (limit 20)

You can repeat the release run from a clean checkout with an empty ``build/``:

::

   make -j2 signoff THREADS=8
   make handoff THREADS=8

r6 built release 1.2 from an empty ``build/`` in a clean clone at 8 threads, in three make invocations, because the
spare stages were being written while release 1.0 and 1.1 were rebuilt:

.. list-table:: Parts of the release run r6
   :header-rows: 1

   * - Command
     - Commit
     - Time
     - Built
   * - ``make -j2 cfa_eco1-final cfa_slice-views_final macro-views``
     - 713aada
     - 02:23 to 05:56
     - release 1.0's slice (to 03:36) and top (to 05:36), release 1.1's ECO (to 05:53)
   * - ``make cfa_slice_eco2-views``, beside the first
     - 241bdf8
     - 04:33 to 05:06
     - the slice's spare stages and views, with a second route session after DRT-1231
   * - ``make -j2 signoff``, then ``make handoff``
     - fff3c84, moved to 72a12c5 during the top's spare route
     - 05:56 to 06:41, then the hand-off
     - the slice's sign-off, release 1.1's copy and synthesis again (a new proof in ``formal/`` is among the copy's
       sources), the top's spare stages (05:57 to 06:19), its sign-off and release 1.2's own checks, then the
       hand-off

The third found the slice's spare stages up to date by content. Between 241bdf8 and fff3c84 only documents,
records, the proof, the goals and ``runs/signoff.csv`` changed, and the move to 72a12c5 added ``runs/signoff.csv``'s
rows of ``cfa_eco2``, which no build stage reads. Release 1.0's and 1.1's databases equal r5's byte for byte, release
1.1's synthesis too, and both spare databases equal trial p2's. The critical path took 1 h 13 min
for the slice, 2 h for the top (56 min of it detailed routing and 31 min the timing ECO), 17 min for release 1.1's
ECO, 22 min for the top's spare stages and 22 min for the top's sign-off, 4 h 18 min from the empty build to ``make
signoff``'s end.

.. list-table:: Results of the release run r6
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/cfa_slice_eco2.toml``
     - ``SIGNOFF PASS cfa_slice_eco2: 29 passed``
   * - ``signoff run signoff/cfa_eco2.toml``
     - ``SIGNOFF PASS cfa_eco2: 31 passed``, the faults check catching both planted faults in the run ``reset``
   * - own checks of 1.2 (four-state run, check-scan, check-flat, check-clock, views comparison, both spare reports)
     - pass
   * - ``make handoff`` (release 1.2)
     - pass, manifest of commit 72a12c5 with a clean tree, with both spare reports

.. list-table:: Figures of release 1.2 (run r6), with release 1.1's (r5)
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - cells added, moved, resized, removed
     - 204, 0, 0, 0
     - 528, 0, 0, 0
   * - nets rerouted (tie nets and released nets moved)
     - 215 (34 and 181)
     - 538 (88 and 450)
   * - worst setup slack at SS, hold slack at FF (ps)
     - +8.3, +4.6 (1.1: +8.6, +4.5)
     - +14.3, +3.7 (1.1: +14.1, +3.6)
   * - leakage at TT (mW)
     - 1.3162 (1.1: 1.3158)
     - 1.3615 (1.1: 1.3606)
   * - static IR drop
     - 0.98%, as 1.1
     - 1.81%, as 1.1
   * - clock skew and insertion across both levels at SS (ps)
     - 82.9 and 506.9 (1.1: 82.8 and 506.8)
     -
   * - least bus-segment slack, flat extracted (ps)
     - setup +9.4 (1.1: +10.4), hold +7.0 (as 1.1)
     -


Open items of 1.2
-----------------

The slice's route moved 181 released nets and the top's 450 off the new cells' pins, which moved the slice's timing
models by 0.82 ps at most. No fix has yet been made with a spare, and the specification gives the cost of a spare in
series, the clock joins and the scan stitching that one needs. Unused spare flip-flops are off the scan chains. Three
of the bench's reset checks can never fail first, because stricter checks of ``ob_tvalid`` sample the same edge. The
open items of 1.1 and 1.0 below stand otherwise, but for the mutant of ``clear_valid_q``, now proved equivalent, and
the later reset checks, now seen failing.


Release 1.1
===========

Release 1.1 is release 1.0 with one functional ECO on its routed top. ``ob_tvalid`` is now reset from the ``rst_n``
pin at the first edge that samples it low (R1), so the obstacle stream never offers a beat through a reset, as
AXI4-Stream asks. A beat on offer before R1 is transferred at R1 if ``ob_tready`` is high there, and lost otherwise.
Every bench run also asserts each lane's valid bit and coordinates at its slice's station exactly 4 cycles after the
ingress register. The slice, the ports, the pins, the outline, the placement of every cell of 1.0 and the clock tree
are unchanged.

.. list-table:: What release 1.1 changes
   :header-rows: 1

   * - Part
     - Change
   * - RTL
     - ``eco/cfa_eco1/01_ob_tvalid_reset.patch`` (``ob_tvalid`` reset from the pin) and
       ``eco/cfa_eco1/02_point_latency_assertion.patch`` (the station assertion, no logic). ``rtl/`` holds 1.0's RTL.
   * - tests
     - ``eco/cfa_eco1/03_tests.patch``: the bench checks ``ob_tvalid`` low and known from R1 in every reset until a new
       batch's output, the four-state run checks it from R1, and the reset case has resets with ``ob_tready`` low only
       at R1
   * - layout
     - ``flow/eco1/``: an AND2 in front of the register's D and four repeaters from the pin, placed in fill by query,
       routed incrementally, filled, streamed and extracted by ``make cfa_eco1-final``
   * - sign-off
     - ``signoff/cfa_eco1.toml`` with the locked limits, the patched copy's design, bench and synthesis, a frozen
       table on 1.0's final top and goals on the frozen figures
   * - hand-off
     - ``make handoff`` writes 1.1 into ``build/handoff/1.1`` with the ECO's top and 1.0's slice, and
       ``make handoff-1.0`` writes 1.0 into ``build/handoff/1.0``

Release run of 1.1
------------------

You can repeat the release run from a clean checkout with an empty ``build/``:

::

   make -j2 signoff THREADS=8
   make handoff THREADS=8

``make signoff`` builds release 1.0's two levels, signs them off and runs their own checks, then makes the patched
copy, synthesizes it, runs the ECO on 1.0's final top, signs it off and runs its own checks. Run r5 did this in
4 h 17 min (21:34 to 01:51). Its release 1.0 databases equal run r3's. It started at commit bc6533e and its checkout moved to a18b1e2
during the slice's detailed route, a change of documents, run records, the ECO's goals and ``runs/signoff.csv``
only, none of which a build stage reads.

.. list-table:: Results of the release run r5
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/cfa_slice.toml``
     - ``SIGNOFF PASS cfa_slice: 28 passed``
   * - ``signoff run signoff/cfa.toml``
     - ``SIGNOFF PASS cfa: 29 passed``
   * - ``signoff run signoff/cfa_eco1.toml``
     - ``SIGNOFF PASS cfa_eco1: 30 passed``
   * - own checks of 1.0 (check-targets, check-four-state, check-scan, check-flat, check-clock)
     - pass
   * - own checks of 1.1 (four-state run of the patched copy, check-scan, check-flat and check-clock on the ECO)
     - pass
   * - ``make handoff`` (release 1.1)
     - pass, manifest of commit a18b1e2 with a clean tree

.. list-table:: Figures of release 1.1's top (run r5)
   :header-rows: 1

   * - Figure
     - Value
   * - new path from ``rst_n`` to ``ob_tvalid``, setup at SS and hold at FF (ps)
     - +156.1, +78.3
   * - worst setup slack at SS and hold slack at FF (ps)
     - +14.1, +3.6
   * - cells added, moved, resized, removed, nets rerouted
     - 5, 0, 0, 0, 8
   * - cells as routed, SLVT cells
     - 51,533, 28
   * - power at TT (mW), static IR drop, estimates
     - 115.8, 1.81%

The ECO's final GDS and the slice's were also checked on four more draws of drc windows, without a violation. The
ECO's record (``runs/eco1.rst``) gives the counts.

Open items of 1.1
-----------------

A beat transferred at R1 counts as sent, while a sink that shares ``rst_n`` discards it. The slice asserts only the
valid bit at its input register, so the coordinates there and the wire from the station to the slice pins rest on
the latency proof. The open items of 1.0 below stand otherwise.

Release 1.0
===========

Release 1.0 delivers Olallieberry-CFA as one hard block, ``cfa``, of 346.68 × 173.34 um with four copies of the
hardened slice ``cfa_slice`` (169.128 × 61.56 um), in ASAP7 at 0.937 ns (1.067 GHz) and at 5.0 ns in scan shift.
Both levels are signed off: the release run r3 gave ``SIGNOFF PASS cfa_slice`` and ``SIGNOFF PASS cfa``, and every
check of the project's own passed.

Contents
--------

.. list-table:: What the release contains
   :header-rows: 1

   * - Part
     - Where
   * - RTL, one module per file
     - ``rtl/``
   * - top-level testbench, the slice's own bench and the project's models of the two SRAM macros
     - ``tb/``
   * - reference model, case generator and generated cases
     - ``model/``, ``tests/``
   * - proofs of the latency bounds and of the equivalent mutants
     - ``formal/``
   * - constraints of the modes func and shift for each level
     - ``constraints/``
   * - the flow: synthesis, scan, floorplan, grid, placement, clock tree, routing, ECO, finish, views, flat checks
       and hand-off
     - ``flow/``, ``Makefile``
   * - sign-off configurations and limits
     - ``signoff/``
   * - specification, interface, bus plan, integration notes and design review
     - ``doc/``
   * - run records, layout pictures and report excerpts
     - ``runs/``

``make handoff-1.0`` writes the views of release 1.0 into ``build/handoff/1.0``: both levels' GDS, LEF, Liberty at
SS, TT and FF, netlist, SPEF of each corner and SDC of each mode, the edge pin order for the DMA and the NoC bridge,
and a ``MANIFEST`` with the commit and the digest of every file. The integration notes describe each view, the
clock, the reset, the port budgets, the pin order, the power and the routing layers. The bus plan lists every
inter-level bus with its stations, layers, routes and the worst slack of each segment from flat extracted timing.

Release run of 1.0
------------------

You can repeat the release run from a clean checkout with an empty ``build/``:

::

   make -j2 signoff THREADS=8
   make handoff-1.0 THREADS=8

Run r3 did this, with ``make handoff`` as the target was then, in 3 h 29 min for ``make signoff`` on this machine's 15 cores, and ``make handoff`` took 4 minutes.
It started at commit 924ebc8, and its checkout moved to d63f392 before any sign-off step, a change that removes
only the two rows of ``signoff/pending`` (no build stage reads that file). The hand-off's manifest names d63f392
with a clean tree.

.. list-table:: Results of the release run r3
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/cfa_slice.toml``
     - ``SIGNOFF PASS cfa_slice: 28 passed``
   * - ``signoff run signoff/cfa.toml``
     - ``SIGNOFF PASS cfa: 29 passed``
   * - check-targets (floorplan and scan targets)
     - pass
   * - check-four-state (Icarus, all-unknown start)
     - pass
   * - check-scan (shift through every chain)
     - pass
   * - check-flat (flat timing of every bus segment, SS and FF, both modes)
     - pass, least setup +10.4 ps and least hold +7.0 ps
   * - check-clock (skew and insertion across both levels)
     - pass, 82.8 ps of skew and 506.8 ps of insertion at SS
   * - ``make handoff``
     - pass

.. list-table:: Main figures of the release run r3
   :header-rows: 1

   * - Figure
     - ``cfa_slice``
     - ``cfa``
   * - setup slack at SS (ps)
     - +8.6
     - +14.1
   * - hold slack at FF (ps)
     - +4.5
     - +3.6
   * - cells as routed
     - 16,363
     - 51,528
   * - power at TT (mW), estimate
     - 23.0
     - 115.8
   * - static IR drop
     - 0.98%
     - 1.81%

The power and the macros' timing rest on the SRAM macros' typical-only Liberty and are estimates.

Open items of 1.0
-----------------

Nothing is open against a limit. The items that stay thin or open at hand-off are listed with their figures in the
integration notes, section Open items, and in the README. The main ones are the top's hold slack at FF (+3.6 ps),
the slice's static IR drop (0.98% of 1%), the slice's clock window (70 ps against its 55 ps share of the clock
budget, while the skew across both levels meets 100 ps), the bin bounds without a station, and the latency bound from
ingress to the slice's input register, which a proof covers and the testbench cannot see.
