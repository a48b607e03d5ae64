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
