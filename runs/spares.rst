Spare groups on both levels (p1, p2, r6)
=========================================

Release 1.2 adds spare groups to release 1.0's final slice and release 1.1's final top by ``make
cfa_slice_eco2-final`` and ``make cfa_eco2-final`` (``flow/eco2/``). Trials p1 and p2 ran the stage scripts by hand
at 4 threads on a copy of release run r5's build. The release run r6 ran them by make at 8 threads from an empty
build.

What the stages do
------------------

``flow/eco2/place.tcl`` reads the level's signed-off database and adds the groups that ``flow/eco2/spares.tcl``
describes, each cell in the run of fillers nearest its grid point, taking out only the fillers under it. The route
stage makes the same edits inside an incremental global route and routes the tie nets in detail, with a second
session for a pin that the router finds without access point (DRT-1231). The finish fills the open sites with new
fillers, writes the database, DEF, netlist and GDS, extracts, times both modes and draws the level with its groups
marked. For the slice the views follow from a copy of the final database without the spares, and for the top the
finish streams the spare slice's GDS.

Trial p1: the first placement and route
---------------------------------------

p1 placed 14 groups in the slice (7 × 2 tiles of 21.5 × 28 um, each point at its tile's centre of gravity, then ten
moves to the centre of the box of its nearest cells) and 44 in the top. At placement the moves brought the farthest
cell from 20.7 to 16.6 um of a grid point in the slice and from 22.1 to 14.7 um in the top. The slice routed in
10 min 51 s with 188, 109, 16 and then 0 violations. p1 then showed four faults, each fixed before p2:

- Each tie net had its tie cell's name. The slice's extraction read the net's nodes as pins of the cell:

  ::

     [WARNING STA-1652] build/cfa_slice_eco2/6_final.spef line 1184244, pin spare_01_tie0:44 not found.

  Verilog keeps nets and cells in one name space, so Icarus and Yosys refused the final netlist too. The tie nets are
  now named ``spare_<group>_low<n>``.
- Each group was marked do-not-touch before ``global_connect``, which skips such cells, so the finish stopped on
  ``check_supplies: 336 supply pins unconnected``. The supplies are now connected first.
- The release's clock report and view script average the clock arrival over every scan flip-flop, and a spare
  flip-flop has none (``late clock arrival at 2192 sinks: mean -inf``). The finish no longer calls that report, the
  slice's views are written from a copy without the spares, and the flat clock check and the scan-shift check count
  the spares apart by structure.
- The review of the change (rows E2-1 to E2-10 of the design review) found that two record words shared one group in
  two of the slice's channels (E2-2) and that one top grid point lay in a record-store macro's halo (E2-9).

Trial p2: a group for each record word
--------------------------------------

p2 gives each of the slice's ten record words a group at the middle of its accumulator registers and covers the
other cells with 28 × 28 um tiles, 17 groups in all. A top grid point on no row moves to the nearest row first. The
slice's route stopped once at its second iteration on ``[ERROR DRT-1231] Pin g_word\[0\].u_word.hold\[40\]$_DFF_P_/D
does not have access point``, a pin that the spares do not touch, and the second session then failed to find that
cell, because it looked the name up only without its escapes. The lookup now tries the name as the router prints it
first. The top's route ran 22 min, with 743, 453, 486, 106, 8, 7, 7 and then 0 violations.

p2 then passed ``SIGNOFF PASS cfa_slice_eco2: 29 passed`` and, on its second run, ``SIGNOFF PASS cfa_eco2: 31
passed``. The first run of the top passed every check but record, which had no row for the new configuration yet.
Both ``--record`` runs wrote ``runs/signoff.csv``. Every own check of release 1.2 passed on p2
(``runs/excerpts/p2_spare_checks.txt``), and ``make cfa_eco2-check-spare-faults`` showed the spare report failing on
a cut spare input and on a group's flip-flop moved 20 um, and the views comparison on a changed Liberty figure.

::

   spares: input spare_00_nand2/A is unconnected
   spares: FAIL, report build/cfa_slice_eco2/spare_faults/cut_input.rpt
   spares: spare_00 has a cell 16.8 um from its grid point, over 10.0
   spares: FAIL, report build/cfa_slice_eco2/spare_faults/moved_group.rpt
   failure: cfa_slice_SS.lib: 122.5536 became 9122.29155

The slice's added wires moved its timing models, most figures by 0.2 to 0.3 ps and one by 0.82 ps, with the mean
clock arrival of its flip-flops 0.2 to 0.3 ps earlier. The first bar of the views comparison, 1% or 0.5 ps, failed
on one hold figure of ``cfg_bound[94]`` (-68.00 to -68.72 ps). The bar is now 1% or 1 ps, a seventh of the least
bus-segment slack across the levels, and flat timing on the spare databases gives that segment 7.0 ps as before.

.. list-table:: Before and after, release 1.1 (r5) and the spare databases (p2, equal to r6)
   :header-rows: 1

   * - Figure
     - 1.1 slice
     - 1.2 slice
     - 1.1 top
     - 1.2 top
   * - cells as placed
     - 16,363
     - 16,567
     - 51,533
     - 52,061
   * - setup at SS, hold at FF (ps)
     - +8.6, +4.5
     - +8.3, +4.6
     - +14.1, +3.6
     - +14.3, +3.7
   * - leakage at TT (mW)
     - 1.3158
     - 1.3162
     - 1.3606
     - 1.3615
   * - static IR drop
     - 0.98%
     - 0.98%
     - 1.81%
     - 1.81%
   * - nets rerouted
     - 
     - 215
     - 
     - 538

Release run r6
--------------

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

