==================================
Olallieberry-CFA integration notes
==================================

Olallieberry-CFA is delivered as one hard block, ``cfa``, of 346.68 × 173.34 um with the long side east-west. It
contains four copies of the hardened slice ``cfa_slice`` in its corners, the band of top logic between their rows and
the record store at the band's east end. It runs on one clock, ``clk``, at 0.937 ns (1.067 GHz), and in scan shift at
5.0 ns. The ports, their protocols and the behavior around reset are given in the Olallieberry-CFA interface
description. These notes give what you need to place, power, clock and time the block in the chip.

Release 2.0, a grade of the block for 1.2 GHz (0.833 ns), is in progress and not signed off. For you, the clock
period, the timing views and the power change (slice 23.8 mW and top 120.5 mW at TT in the grade's runs h8 and h7),
while the outline, the edge pins, the ports and the function stay as in release 1.2. Its hand-off will be written by
``make handoff`` once both levels pass.

Release 1.2 is signed off. It is release 1.1 with spare gates and flip-flops in the base layers of both levels
(section Spare cells), added by a placement-preserving ECO on each level's routed database. The ports, the pins and
their order, the outline, the placement of every cell of release 1.1 and the clock tree are unchanged, as each level's
frozen check shows, and the slice's LEF abstract is unchanged. Its release run r6 gave ``SIGNOFF PASS
cfa_slice_eco2`` (29 checks passed) and ``SIGNOFF PASS cfa_eco2`` (31), and release 1.2's own checks passed. The
spare top has +14.3 ps of setup at SS and +3.7 ps of hold at FF, and the spare slice +8.3 ps and +4.6 ps. Every
other figure below is release 1.1's or 1.0's, which the spares do not change unless a row or the section Spare cells
says so.

Release 1.1 is signed off. It is release 1.0 with one functional ECO on the routed top, which resets ``ob_tvalid``
from the ``rst_n`` pin at R1 (section Reset) and adds an AND gate and four repeaters across the band. The ports, the
pins and their order, the outline, the placement of every cell of release 1.0, the clock tree and the slice are
unchanged, as the ECO's frozen check shows. Its release run r5 gave ``SIGNOFF PASS cfa_eco1`` (30 checks
passed) besides ``SIGNOFF PASS cfa_slice`` (28) and ``SIGNOFF PASS cfa`` (29) for the rebuilt release 1.0, and the own
checks of both releases passed. The ECO's top has +14.1 ps of setup at SS and +3.6 ps of hold at FF, as release 1.0,
and the new path from ``rst_n`` has +156.1 ps of setup at SS. Every other figure below is release 1.0's, which the
ECO does not change unless a row says so.

Release 1.0 is signed off. Its release run r3 built both levels from an empty build in one ``make -j2 signoff``
and gave ``SIGNOFF PASS cfa_slice`` (28 checks passed) and ``SIGNOFF PASS cfa`` (29 checks passed), and every
check of the project's own passed: the floorplan and scan targets, the four-state reset simulation, the scan shift
simulation, flat timing of every bus segment and the clock across both levels. The figures below are those of r3
unless a row names another run. Every figure names the run that produced it. A figure that rests on the slice's
abstract or timing model, or on the typical-only Liberty of the SRAM macros, is marked as an estimate.

.. list-table:: Sign-off figures of the two levels, release run r3
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``cfa_slice``
     - ``cfa``
   * - Verdict
     - pass, 28 checks passed
     - pass, 29 checks passed
   * - Setup slack at SS, extracted (ps)
     - +8.6
     - +14.1
   * - Hold slack, func, SS and FF (ps)
     - +21.4 and +4.5
     - +20.1 and +3.6
   * - Hold slack, shift, SS and FF (ps)
     - +21.4 and +4.5
     - +20.1 and +3.6
   * - Cells as routed
     - 16,363
     - 51,528
   * - Power at TT (mW), estimate
     - 23.0
     - 115.8, each slice counted at 23.0
   * - Router violations
     - 0
     - 0
   * - DRC and LVS
     - pass
     - pass
   * - Static IR drop
     - 0.98% VDD and 0.94% VSS, within the slice's 1%
     - 1.81% VDD and 1.77% VSS, within 2%
   * - Slew, capacitance and fanout
     - pass
     - pass (worst slew 0.301 ns at SS); flat timing of both levels: no pin over

Hand-off views
==============

``make handoff`` writes the views of release 1.1 into ``build/handoff/1.1``, and ``make handoff-1.0`` those of
release 1.0 into ``build/handoff/1.0``. Each has one folder for each level and a file ``MANIFEST`` that names the
release, the folder of the top's final files, the commit (``git rev-parse HEAD``), whether the working tree was
clean, the runs given in ``HANDOFF_RUN``, and the size and SHA-256 digest of every view and of every input that it
was made from. The target fails when one of its inputs is missing and never starts a flow run of its own.

.. list-table:: Views in the hand-off folder
   :header-rows: 1
   :widths: 18 30 52

   * - View
     - Files
     - Made from
   * - layout
     - ``cfa.gds``, ``cfa_slice.gds``
     - each level's final GDS. The top's GDS contains the slice's. In release 1.1 the top's files come from the
       ECO's final database (``build/cfa_eco1``) and the slice's are those of release 1.0.
   * - abstract
     - ``cfa.lef``, ``cfa_slice.lef``
     - the top's final database, written with every used layer blocked, and the slice's final views
   * - timing models
     - ``cfa_SS.lib``, ``cfa_TT.lib``, ``cfa_FF.lib`` and the same for ``cfa_slice``
     - the routed top on its extracted parasitics with the slice's timing models in place of the slices, in the mode
       func, and the slice's final views. Estimates, because they rest on the macros' typical-only Liberty and, for
       the top, on the slice's timing model.
   * - netlist
     - ``cfa.v``, ``cfa_slice.v``
     - each level's final netlist without fill and tap cells
   * - parasitics
     - ``cfa_SS.spef``, ``cfa_TT.spef``, ``cfa_FF.spef`` and the same for ``cfa_slice``
     - each level's final extraction. The platform's extraction rules have one process corner, so the three names
       are one file.
   * - constraints
     - ``cfa.func.sdc``, ``cfa.shift.sdc``, ``cfa_slice.func.sdc``, ``cfa_slice.shift.sdc``
     - the project's constraints of each mode as OpenSTA reads them on the final layout at SS. The port budgets are
       written against the register clock pin that stands nearest the mean clock arrival.
   * - edge pin order
     - ``cfa/edge_pins.csv``
     - the top's final database (see Pin order below)

The hand-off of release 1.0 was made by ``make handoff`` right after the release run r3, from its final files in
its clean checkout of commit d63f392 (``handoff: PASS``). Its MANIFEST names that commit and a clean tree, and no
run, since ``HANDOFF_RUN`` was not set. The three SPEF files of a level are the same file, because one set of RC
rules serves every corner.

Clock
=====

``clk`` enters at the southwest corner, on M7 at x = 4.0 um of the south edge, from the memory controller's clock
block. The trunk climbs over ``u_slice0`` to the band's west end, and the top's tree reaches the slices' clock pins
and the top's registers and macros from there. The bus plan, section Clock, describes the tree.

The figures below come from the flat clock check (``make check-clock``), which times every clock pin of both levels,
the macros included, on the extracted parasitics of both levels. Insertion is counted from the ``clk`` pin.

.. list-table:: Clock arrival seen from the ``clk`` pin, release run r3, flat extracted
   :header-rows: 1

   * - Corner
     - Earliest (ps)
     - Mean (ps)
     - Latest, insertion (ps)
     - Global skew (ps)
     - Largest clock pin slew (ps)
   * - SS
     - 424.0
     - 461.1
     - 506.8
     - 82.8
     - 68.3
   * - TT
     - 330.0
     - 366.6
     - 404.0
     - 74.0
     - 58.4
   * - FF
     - 276.3
     - 313.2
     - 352.4
     - 76.1
     - 55.0

The limits are an insertion delay under 595 ps and a skew of at most 100 ps across both levels, and check-clock
passes at every corner. At SS the chip sees 506.8 ps of insertion and 82.8 ps of skew from the ``clk`` pin. The
earliest clock pin at every corner is the top's reset register ``rst_n_q``. The latest is a fold register of the top
at SS and a ``u_slice2`` register at TT and FF. The largest clock pin slews lie at the slices' accumulator clock
gates, and the top's largest is 43.4 ps at SS. The macros' clock pin loads come from their typical-only Liberty, so
the arrivals at the macros are estimates.

The top's tree reaches the four slices' clock pins within 1.5 ps of each other at SS (290.5 to 292.0 ps), 1.6 ps at
TT and 1.7 ps at FF. The mean arrival at each slice's registers lies 3.7 to 6.5 ps after the mean at the top's
registers at SS.

Every port budget counts from the mean clock arrival at the top's registers, not from the ``clk`` pin. In the flat
clock check of r3 the mean arrival at the top's 7,104 flip-flops is 458.6 ps at SS, 359.6 ps at TT and 302.7 ps at
FF. When you time the interface with the clock at the pin, add the arrival of the release that you integrate to the
block's side of each budget. The hand-off SDC gives the register clock pin that it counts from.

Reset
=====

``rst_n`` is an active-low synchronous reset on the west edge (M6, the first pin of the reset and test group). The
block registers it before use, and the slices take it through one more station in the top. The minimum length is
4 cycles of ``clk``. That figure is defined in the Olallieberry-CFA specification, section Reset, subsection Minimum
length, together with the reset edges of each level, and the interface description, section Reset at the ports, gives
what you see at the ports around reset. Take the figure from the specification of the release that you integrate,
because the reset distribution is being changed. After reset the block runs a clearing drain and raises
``pt_tready`` only when it ends, at the edge that the interface description gives.

In release 1.1 ``ob_tvalid`` is low after the first edge that samples ``rst_n`` low (R1), from any start state, and
stays low until the first output of a batch accepted after the reset. A beat on offer before R1 is transferred at R1
if ``ob_tready`` is high there. A sink that shares ``rst_n`` is in reset at R1 and should discard that beat. In
release 1.0 ``ob_tvalid`` was low only from R3, so a sink had to ignore beats up to R3 after power-up.

Ports and budgets
=================

The budgets are the external delays of ``constraints/cfa.func.sdc`` and ``constraints/cfa.shift.sdc``, counted from
the mean clock arrival at the registers. Every output comes from a register. The SDC drives every input with a
``BUFx4_ASAP7_75t_R``.

.. list-table:: Port budgets of ``cfa``
   :header-rows: 1
   :widths: 30 10 14 14 14 18

   * - Ports
     - Direction
     - func, max (ps)
     - func, min (ps)
     - shift, max and min (ps)
     - Load in func, shift (fF)
   * - ``pt_tvalid``, ``pt_tdata``
     - in
     - 375
     - 0
     - 2,000 and 0
     - none
   * - ``pt_tready``
     - out
     - 375
     - 0
     - 2,000 and 0
     - 5, 10
   * - ``ob_tready``
     - in
     - 470
     - 0
     - 2,000 and 0
     - none
   * - ``ob_tvalid``, ``ob_tlast``, ``ob_tdata``, ``ob_tuser``
     - out
     - 470
     - 0
     - 2,000 and 0
     - 10, 10
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - in
     - 468
     - 0
     - 2,000 and 0
     - none
   * - ``scan_out``
     - out
     - 468
     - 0
     - 2,000 and 0
     - 5, 10

The point stream's 375 ps is the input delay from the adjacent DMA and the obstacle stream's 470 ps the output delay
to the distant NoC bridge. The reset and scan ports get half the period. In the mode shift the tester drives every
port at 40% of the 5.0 ns period. ``scan_en`` is held at 0 in func and at 1 in shift, so the block's sign-off never
times it as data. The flat timing check times it in shift into the slices' clock gates, where it meets setup by at
least 1,654.2 ps at SS (t14f with s18h).

Pin order
---------

The point stream sits on the west half of the south edge and the obstacle stream on the east edge at the band's
height. The reset and test pins are on the west edge, and the clock pin at x = 4.0 um of the south edge. Each
stream's pins are spread over its span and snapped to the tracks of its layer, so the pitch alternates between two
track multiples. ``make edge-pins`` writes the tables below from a top database and ``make handoff`` writes the same
table as ``cfa/edge_pins.csv``. The floorplan has not changed since run t9, and the hand-off of t14f gives the same
397 pins as the tables below, with the same direction, layer, position and pitch for each.

.. Generated section begin: flow/handoff/edge_pins.tcl

The tables below are generated by ``flow/handoff/edge_pins.tcl`` from ``6_final.odb`` of run r3.
Positions are the pin centres in um from the die's southwest corner, and the pitch is the distance along the
edge from the pin before.

.. csv-table:: Pins on the south edge for the DMA, run r3
   :header: Pin, Direction, Layer, x (um), Pitch (um)
   :widths: 30 15 10 20 20

   ``pt_tready``, output, M7, 20.240, -
   ``pt_tvalid``, input, M7, 20.688, 0.448
   ``pt_tdata[0]``, input, M7, 21.136, 0.448
   ``pt_tdata[1]``, input, M7, 21.648, 0.512
   ``pt_tdata[2]``, input, M7, 22.096, 0.448
   ``pt_tdata[3]``, input, M7, 22.544, 0.448
   ``pt_tdata[4]``, input, M7, 22.992, 0.448
   ``pt_tdata[5]``, input, M7, 23.504, 0.512
   ``pt_tdata[6]``, input, M7, 23.952, 0.448
   ``pt_tdata[7]``, input, M7, 24.400, 0.448
   ``pt_tdata[8]``, input, M7, 24.912, 0.512
   ``pt_tdata[9]``, input, M7, 25.360, 0.448
   ``pt_tdata[10]``, input, M7, 25.808, 0.448
   ``pt_tdata[11]``, input, M7, 26.256, 0.448
   ``pt_tdata[12]``, input, M7, 26.768, 0.512
   ``pt_tdata[13]``, input, M7, 27.216, 0.448
   ``pt_tdata[14]``, input, M7, 27.664, 0.448
   ``pt_tdata[15]``, input, M7, 28.112, 0.448
   ``pt_tdata[16]``, input, M7, 28.624, 0.512
   ``pt_tdata[17]``, input, M7, 29.072, 0.448
   ``pt_tdata[18]``, input, M7, 29.520, 0.448
   ``pt_tdata[19]``, input, M7, 30.032, 0.512
   ``pt_tdata[20]``, input, M7, 30.480, 0.448
   ``pt_tdata[21]``, input, M7, 30.928, 0.448
   ``pt_tdata[22]``, input, M7, 31.376, 0.448
   ``pt_tdata[23]``, input, M7, 31.888, 0.512
   ``pt_tdata[24]``, input, M7, 32.336, 0.448
   ``pt_tdata[25]``, input, M7, 32.784, 0.448
   ``pt_tdata[26]``, input, M7, 33.232, 0.448
   ``pt_tdata[27]``, input, M7, 33.744, 0.512
   ``pt_tdata[28]``, input, M7, 34.192, 0.448
   ``pt_tdata[29]``, input, M7, 34.640, 0.448
   ``pt_tdata[30]``, input, M7, 35.088, 0.448
   ``pt_tdata[31]``, input, M7, 35.600, 0.512
   ``pt_tdata[32]``, input, M7, 36.048, 0.448
   ``pt_tdata[33]``, input, M7, 36.496, 0.448
   ``pt_tdata[34]``, input, M7, 37.008, 0.512
   ``pt_tdata[35]``, input, M7, 37.456, 0.448
   ``pt_tdata[36]``, input, M7, 37.904, 0.448
   ``pt_tdata[37]``, input, M7, 38.352, 0.448
   ``pt_tdata[38]``, input, M7, 38.864, 0.512
   ``pt_tdata[39]``, input, M7, 39.312, 0.448
   ``pt_tdata[40]``, input, M7, 39.760, 0.448
   ``pt_tdata[41]``, input, M7, 40.208, 0.448
   ``pt_tdata[42]``, input, M7, 40.720, 0.512
   ``pt_tdata[43]``, input, M7, 41.168, 0.448
   ``pt_tdata[44]``, input, M7, 41.616, 0.448
   ``pt_tdata[45]``, input, M7, 42.064, 0.448
   ``pt_tdata[46]``, input, M7, 42.576, 0.512
   ``pt_tdata[47]``, input, M7, 43.024, 0.448
   ``pt_tdata[48]``, input, M7, 43.472, 0.448
   ``pt_tdata[49]``, input, M7, 43.984, 0.512
   ``pt_tdata[50]``, input, M7, 44.432, 0.448
   ``pt_tdata[51]``, input, M7, 44.880, 0.448
   ``pt_tdata[52]``, input, M7, 45.328, 0.448
   ``pt_tdata[53]``, input, M7, 45.840, 0.512
   ``pt_tdata[54]``, input, M7, 46.288, 0.448
   ``pt_tdata[55]``, input, M7, 46.736, 0.448
   ``pt_tdata[56]``, input, M7, 47.184, 0.448
   ``pt_tdata[57]``, input, M7, 47.696, 0.512
   ``pt_tdata[58]``, input, M7, 48.144, 0.448
   ``pt_tdata[59]``, input, M7, 48.592, 0.448
   ``pt_tdata[60]``, input, M7, 49.040, 0.448
   ``pt_tdata[61]``, input, M7, 49.552, 0.512
   ``pt_tdata[62]``, input, M7, 50.000, 0.448
   ``pt_tdata[63]``, input, M7, 50.448, 0.448
   ``pt_tdata[64]``, input, M7, 50.960, 0.512
   ``pt_tdata[65]``, input, M7, 51.408, 0.448
   ``pt_tdata[66]``, input, M7, 51.856, 0.448
   ``pt_tdata[67]``, input, M7, 52.304, 0.448
   ``pt_tdata[68]``, input, M7, 52.816, 0.512
   ``pt_tdata[69]``, input, M7, 53.264, 0.448
   ``pt_tdata[70]``, input, M7, 53.712, 0.448
   ``pt_tdata[71]``, input, M7, 54.160, 0.448
   ``pt_tdata[72]``, input, M7, 54.672, 0.512
   ``pt_tdata[73]``, input, M7, 55.120, 0.448
   ``pt_tdata[74]``, input, M7, 55.568, 0.448
   ``pt_tdata[75]``, input, M7, 56.016, 0.448
   ``pt_tdata[76]``, input, M7, 56.528, 0.512
   ``pt_tdata[77]``, input, M7, 56.976, 0.448
   ``pt_tdata[78]``, input, M7, 57.424, 0.448
   ``pt_tdata[79]``, input, M7, 57.936, 0.512
   ``pt_tdata[80]``, input, M7, 58.384, 0.448
   ``pt_tdata[81]``, input, M7, 58.832, 0.448
   ``pt_tdata[82]``, input, M7, 59.280, 0.448
   ``pt_tdata[83]``, input, M7, 59.792, 0.512
   ``pt_tdata[84]``, input, M7, 60.240, 0.448
   ``pt_tdata[85]``, input, M7, 60.688, 0.448
   ``pt_tdata[86]``, input, M7, 61.136, 0.448
   ``pt_tdata[87]``, input, M7, 61.648, 0.512
   ``pt_tdata[88]``, input, M7, 62.096, 0.448
   ``pt_tdata[89]``, input, M7, 62.544, 0.448
   ``pt_tdata[90]``, input, M7, 62.992, 0.448
   ``pt_tdata[91]``, input, M7, 63.504, 0.512
   ``pt_tdata[92]``, input, M7, 63.952, 0.448
   ``pt_tdata[93]``, input, M7, 64.400, 0.448
   ``pt_tdata[94]``, input, M7, 64.912, 0.512
   ``pt_tdata[95]``, input, M7, 65.360, 0.448
   ``pt_tdata[96]``, input, M7, 65.808, 0.448
   ``pt_tdata[97]``, input, M7, 66.256, 0.448
   ``pt_tdata[98]``, input, M7, 66.768, 0.512
   ``pt_tdata[99]``, input, M7, 67.216, 0.448
   ``pt_tdata[100]``, input, M7, 67.664, 0.448
   ``pt_tdata[101]``, input, M7, 68.112, 0.448
   ``pt_tdata[102]``, input, M7, 68.624, 0.512
   ``pt_tdata[103]``, input, M7, 69.072, 0.448
   ``pt_tdata[104]``, input, M7, 69.520, 0.448
   ``pt_tdata[105]``, input, M7, 70.032, 0.512
   ``pt_tdata[106]``, input, M7, 70.480, 0.448
   ``pt_tdata[107]``, input, M7, 70.928, 0.448
   ``pt_tdata[108]``, input, M7, 71.376, 0.448
   ``pt_tdata[109]``, input, M7, 71.888, 0.512
   ``pt_tdata[110]``, input, M7, 72.336, 0.448
   ``pt_tdata[111]``, input, M7, 72.784, 0.448
   ``pt_tdata[112]``, input, M7, 73.232, 0.448
   ``pt_tdata[113]``, input, M7, 73.744, 0.512
   ``pt_tdata[114]``, input, M7, 74.192, 0.448
   ``pt_tdata[115]``, input, M7, 74.640, 0.448
   ``pt_tdata[116]``, input, M7, 75.088, 0.448
   ``pt_tdata[117]``, input, M7, 75.600, 0.512
   ``pt_tdata[118]``, input, M7, 76.048, 0.448
   ``pt_tdata[119]``, input, M7, 76.496, 0.448
   ``pt_tdata[120]``, input, M7, 77.008, 0.512
   ``pt_tdata[121]``, input, M7, 77.456, 0.448
   ``pt_tdata[122]``, input, M7, 77.904, 0.448
   ``pt_tdata[123]``, input, M7, 78.352, 0.448
   ``pt_tdata[124]``, input, M7, 78.864, 0.512
   ``pt_tdata[125]``, input, M7, 79.312, 0.448
   ``pt_tdata[126]``, input, M7, 79.760, 0.448
   ``pt_tdata[127]``, input, M7, 80.208, 0.448
   ``pt_tdata[128]``, input, M7, 80.720, 0.512
   ``pt_tdata[129]``, input, M7, 81.168, 0.448
   ``pt_tdata[130]``, input, M7, 81.616, 0.448
   ``pt_tdata[131]``, input, M7, 82.064, 0.448
   ``pt_tdata[132]``, input, M7, 82.576, 0.512
   ``pt_tdata[133]``, input, M7, 83.024, 0.448
   ``pt_tdata[134]``, input, M7, 83.472, 0.448
   ``pt_tdata[135]``, input, M7, 83.984, 0.512
   ``pt_tdata[136]``, input, M7, 84.432, 0.448
   ``pt_tdata[137]``, input, M7, 84.880, 0.448
   ``pt_tdata[138]``, input, M7, 85.328, 0.448
   ``pt_tdata[139]``, input, M7, 85.840, 0.512
   ``pt_tdata[140]``, input, M7, 86.288, 0.448
   ``pt_tdata[141]``, input, M7, 86.736, 0.448
   ``pt_tdata[142]``, input, M7, 87.184, 0.448
   ``pt_tdata[143]``, input, M7, 87.696, 0.512
   ``pt_tdata[144]``, input, M7, 88.144, 0.448
   ``pt_tdata[145]``, input, M7, 88.592, 0.448
   ``pt_tdata[146]``, input, M7, 89.040, 0.448
   ``pt_tdata[147]``, input, M7, 89.552, 0.512
   ``pt_tdata[148]``, input, M7, 90.000, 0.448
   ``pt_tdata[149]``, input, M7, 90.448, 0.448
   ``pt_tdata[150]``, input, M7, 90.960, 0.512
   ``pt_tdata[151]``, input, M7, 91.408, 0.448
   ``pt_tdata[152]``, input, M7, 91.856, 0.448
   ``pt_tdata[153]``, input, M7, 92.304, 0.448
   ``pt_tdata[154]``, input, M7, 92.816, 0.512
   ``pt_tdata[155]``, input, M7, 93.264, 0.448
   ``pt_tdata[156]``, input, M7, 93.712, 0.448
   ``pt_tdata[157]``, input, M7, 94.160, 0.448
   ``pt_tdata[158]``, input, M7, 94.672, 0.512
   ``pt_tdata[159]``, input, M7, 95.120, 0.448
   ``pt_tdata[160]``, input, M7, 95.568, 0.448
   ``pt_tdata[161]``, input, M7, 96.016, 0.448
   ``pt_tdata[162]``, input, M7, 96.528, 0.512
   ``pt_tdata[163]``, input, M7, 96.976, 0.448
   ``pt_tdata[164]``, input, M7, 97.424, 0.448
   ``pt_tdata[165]``, input, M7, 97.936, 0.512
   ``pt_tdata[166]``, input, M7, 98.384, 0.448
   ``pt_tdata[167]``, input, M7, 98.832, 0.448
   ``pt_tdata[168]``, input, M7, 99.280, 0.448
   ``pt_tdata[169]``, input, M7, 99.792, 0.512
   ``pt_tdata[170]``, input, M7, 100.240, 0.448
   ``pt_tdata[171]``, input, M7, 100.688, 0.448
   ``pt_tdata[172]``, input, M7, 101.136, 0.448
   ``pt_tdata[173]``, input, M7, 101.648, 0.512
   ``pt_tdata[174]``, input, M7, 102.096, 0.448
   ``pt_tdata[175]``, input, M7, 102.544, 0.448
   ``pt_tdata[176]``, input, M7, 102.992, 0.448
   ``pt_tdata[177]``, input, M7, 103.504, 0.512
   ``pt_tdata[178]``, input, M7, 103.952, 0.448
   ``pt_tdata[179]``, input, M7, 104.400, 0.448
   ``pt_tdata[180]``, input, M7, 104.912, 0.512
   ``pt_tdata[181]``, input, M7, 105.360, 0.448
   ``pt_tdata[182]``, input, M7, 105.808, 0.448
   ``pt_tdata[183]``, input, M7, 106.256, 0.448
   ``pt_tdata[184]``, input, M7, 106.768, 0.512
   ``pt_tdata[185]``, input, M7, 107.216, 0.448
   ``pt_tdata[186]``, input, M7, 107.664, 0.448
   ``pt_tdata[187]``, input, M7, 108.112, 0.448
   ``pt_tdata[188]``, input, M7, 108.624, 0.512
   ``pt_tdata[189]``, input, M7, 109.072, 0.448
   ``pt_tdata[190]``, input, M7, 109.520, 0.448
   ``pt_tdata[191]``, input, M7, 109.968, 0.448
   ``pt_tdata[192]``, input, M7, 110.480, 0.512
   ``pt_tdata[193]``, input, M7, 110.928, 0.448
   ``pt_tdata[194]``, input, M7, 111.376, 0.448
   ``pt_tdata[195]``, input, M7, 111.888, 0.512
   ``pt_tdata[196]``, input, M7, 112.336, 0.448
   ``pt_tdata[197]``, input, M7, 112.784, 0.448
   ``pt_tdata[198]``, input, M7, 113.232, 0.448
   ``pt_tdata[199]``, input, M7, 113.744, 0.512
   ``pt_tdata[200]``, input, M7, 114.192, 0.448
   ``pt_tdata[201]``, input, M7, 114.640, 0.448
   ``pt_tdata[202]``, input, M7, 115.088, 0.448
   ``pt_tdata[203]``, input, M7, 115.600, 0.512
   ``pt_tdata[204]``, input, M7, 116.048, 0.448
   ``pt_tdata[205]``, input, M7, 116.496, 0.448
   ``pt_tdata[206]``, input, M7, 117.008, 0.512
   ``pt_tdata[207]``, input, M7, 117.456, 0.448
   ``pt_tdata[208]``, input, M7, 117.904, 0.448
   ``pt_tdata[209]``, input, M7, 118.352, 0.448
   ``pt_tdata[210]``, input, M7, 118.864, 0.512
   ``pt_tdata[211]``, input, M7, 119.312, 0.448
   ``pt_tdata[212]``, input, M7, 119.760, 0.448
   ``pt_tdata[213]``, input, M7, 120.208, 0.448
   ``pt_tdata[214]``, input, M7, 120.720, 0.512
   ``pt_tdata[215]``, input, M7, 121.168, 0.448
   ``pt_tdata[216]``, input, M7, 121.616, 0.448
   ``pt_tdata[217]``, input, M7, 122.064, 0.448
   ``pt_tdata[218]``, input, M7, 122.576, 0.512
   ``pt_tdata[219]``, input, M7, 123.024, 0.448
   ``pt_tdata[220]``, input, M7, 123.472, 0.448
   ``pt_tdata[221]``, input, M7, 123.984, 0.512
   ``pt_tdata[222]``, input, M7, 124.432, 0.448
   ``pt_tdata[223]``, input, M7, 124.880, 0.448
   ``pt_tdata[224]``, input, M7, 125.328, 0.448
   ``pt_tdata[225]``, input, M7, 125.840, 0.512
   ``pt_tdata[226]``, input, M7, 126.288, 0.448
   ``pt_tdata[227]``, input, M7, 126.736, 0.448
   ``pt_tdata[228]``, input, M7, 127.184, 0.448
   ``pt_tdata[229]``, input, M7, 127.696, 0.512
   ``pt_tdata[230]``, input, M7, 128.144, 0.448
   ``pt_tdata[231]``, input, M7, 128.592, 0.448
   ``pt_tdata[232]``, input, M7, 129.040, 0.448
   ``pt_tdata[233]``, input, M7, 129.552, 0.512
   ``pt_tdata[234]``, input, M7, 130.000, 0.448
   ``pt_tdata[235]``, input, M7, 130.448, 0.448
   ``pt_tdata[236]``, input, M7, 130.960, 0.512
   ``pt_tdata[237]``, input, M7, 131.408, 0.448
   ``pt_tdata[238]``, input, M7, 131.856, 0.448
   ``pt_tdata[239]``, input, M7, 132.304, 0.448
   ``pt_tdata[240]``, input, M7, 132.816, 0.512
   ``pt_tdata[241]``, input, M7, 133.264, 0.448
   ``pt_tdata[242]``, input, M7, 133.712, 0.448
   ``pt_tdata[243]``, input, M7, 134.160, 0.448
   ``pt_tdata[244]``, input, M7, 134.672, 0.512
   ``pt_tdata[245]``, input, M7, 135.120, 0.448
   ``pt_tdata[246]``, input, M7, 135.568, 0.448
   ``pt_tdata[247]``, input, M7, 136.016, 0.448
   ``pt_tdata[248]``, input, M7, 136.528, 0.512
   ``pt_tdata[249]``, input, M7, 136.976, 0.448
   ``pt_tdata[250]``, input, M7, 137.424, 0.448
   ``pt_tdata[251]``, input, M7, 137.936, 0.512
   ``pt_tdata[252]``, input, M7, 138.384, 0.448
   ``pt_tdata[253]``, input, M7, 138.832, 0.448
   ``pt_tdata[254]``, input, M7, 139.280, 0.448
   ``pt_tdata[255]``, input, M7, 139.792, 0.512

.. csv-table:: Pins on the east edge for the NoC bridge, run r3
   :header: Pin, Direction, Layer, y (um), Pitch (um)
   :widths: 30 15 10 20 20

   ``ob_tdata[0]``, output, M6, 63.696, -
   ``ob_tdata[1]``, output, M6, 64.080, 0.384
   ``ob_tdata[2]``, output, M6, 64.400, 0.320
   ``ob_tdata[3]``, output, M6, 64.720, 0.320
   ``ob_tdata[4]``, output, M6, 65.040, 0.320
   ``ob_tdata[5]``, output, M6, 65.360, 0.320
   ``ob_tdata[6]``, output, M6, 65.744, 0.384
   ``ob_tdata[7]``, output, M6, 66.064, 0.320
   ``ob_tdata[8]``, output, M6, 66.384, 0.320
   ``ob_tdata[9]``, output, M6, 66.704, 0.320
   ``ob_tdata[10]``, output, M6, 67.024, 0.320
   ``ob_tdata[11]``, output, M6, 67.408, 0.384
   ``ob_tdata[12]``, output, M6, 67.728, 0.320
   ``ob_tdata[13]``, output, M6, 68.048, 0.320
   ``ob_tdata[14]``, output, M6, 68.368, 0.320
   ``ob_tdata[15]``, output, M6, 68.688, 0.320
   ``ob_tdata[16]``, output, M6, 69.072, 0.384
   ``ob_tdata[17]``, output, M6, 69.392, 0.320
   ``ob_tdata[18]``, output, M6, 69.712, 0.320
   ``ob_tdata[19]``, output, M6, 70.032, 0.320
   ``ob_tdata[20]``, output, M6, 70.352, 0.320
   ``ob_tdata[21]``, output, M6, 70.736, 0.384
   ``ob_tdata[22]``, output, M6, 71.056, 0.320
   ``ob_tdata[23]``, output, M6, 71.376, 0.320
   ``ob_tdata[24]``, output, M6, 71.696, 0.320
   ``ob_tdata[25]``, output, M6, 72.016, 0.320
   ``ob_tdata[26]``, output, M6, 72.400, 0.384
   ``ob_tdata[27]``, output, M6, 72.720, 0.320
   ``ob_tdata[28]``, output, M6, 73.040, 0.320
   ``ob_tdata[29]``, output, M6, 73.360, 0.320
   ``ob_tdata[30]``, output, M6, 73.680, 0.320
   ``ob_tdata[31]``, output, M6, 74.064, 0.384
   ``ob_tdata[32]``, output, M6, 74.384, 0.320
   ``ob_tdata[33]``, output, M6, 74.704, 0.320
   ``ob_tdata[34]``, output, M6, 75.024, 0.320
   ``ob_tdata[35]``, output, M6, 75.344, 0.320
   ``ob_tdata[36]``, output, M6, 75.728, 0.384
   ``ob_tdata[37]``, output, M6, 76.048, 0.320
   ``ob_tdata[38]``, output, M6, 76.368, 0.320
   ``ob_tdata[39]``, output, M6, 76.688, 0.320
   ``ob_tdata[40]``, output, M6, 77.008, 0.320
   ``ob_tdata[41]``, output, M6, 77.328, 0.320
   ``ob_tdata[42]``, output, M6, 77.712, 0.384
   ``ob_tdata[43]``, output, M6, 78.032, 0.320
   ``ob_tdata[44]``, output, M6, 78.352, 0.320
   ``ob_tdata[45]``, output, M6, 78.672, 0.320
   ``ob_tdata[46]``, output, M6, 78.992, 0.320
   ``ob_tdata[47]``, output, M6, 79.376, 0.384
   ``ob_tdata[48]``, output, M6, 79.696, 0.320
   ``ob_tdata[49]``, output, M6, 80.016, 0.320
   ``ob_tdata[50]``, output, M6, 80.336, 0.320
   ``ob_tdata[51]``, output, M6, 80.656, 0.320
   ``ob_tdata[52]``, output, M6, 81.040, 0.384
   ``ob_tdata[53]``, output, M6, 81.360, 0.320
   ``ob_tdata[54]``, output, M6, 81.680, 0.320
   ``ob_tdata[55]``, output, M6, 82.000, 0.320
   ``ob_tdata[56]``, output, M6, 82.320, 0.320
   ``ob_tdata[57]``, output, M6, 82.704, 0.384
   ``ob_tdata[58]``, output, M6, 83.024, 0.320
   ``ob_tdata[59]``, output, M6, 83.344, 0.320
   ``ob_tdata[60]``, output, M6, 83.664, 0.320
   ``ob_tdata[61]``, output, M6, 83.984, 0.320
   ``ob_tdata[62]``, output, M6, 84.368, 0.384
   ``ob_tdata[63]``, output, M6, 84.688, 0.320
   ``ob_tdata[64]``, output, M6, 85.008, 0.320
   ``ob_tdata[65]``, output, M6, 85.328, 0.320
   ``ob_tdata[66]``, output, M6, 85.648, 0.320
   ``ob_tdata[67]``, output, M6, 86.032, 0.384
   ``ob_tdata[68]``, output, M6, 86.352, 0.320
   ``ob_tdata[69]``, output, M6, 86.672, 0.320
   ``ob_tdata[70]``, output, M6, 86.992, 0.320
   ``ob_tdata[71]``, output, M6, 87.312, 0.320
   ``ob_tdata[72]``, output, M6, 87.696, 0.384
   ``ob_tdata[73]``, output, M6, 88.016, 0.320
   ``ob_tdata[74]``, output, M6, 88.336, 0.320
   ``ob_tdata[75]``, output, M6, 88.656, 0.320
   ``ob_tdata[76]``, output, M6, 88.976, 0.320
   ``ob_tdata[77]``, output, M6, 89.360, 0.384
   ``ob_tdata[78]``, output, M6, 89.680, 0.320
   ``ob_tdata[79]``, output, M6, 90.000, 0.320
   ``ob_tdata[80]``, output, M6, 90.320, 0.320
   ``ob_tdata[81]``, output, M6, 90.640, 0.320
   ``ob_tdata[82]``, output, M6, 91.024, 0.384
   ``ob_tdata[83]``, output, M6, 91.344, 0.320
   ``ob_tdata[84]``, output, M6, 91.664, 0.320
   ``ob_tdata[85]``, output, M6, 91.984, 0.320
   ``ob_tdata[86]``, output, M6, 92.304, 0.320
   ``ob_tdata[87]``, output, M6, 92.624, 0.320
   ``ob_tdata[88]``, output, M6, 93.008, 0.384
   ``ob_tdata[89]``, output, M6, 93.328, 0.320
   ``ob_tdata[90]``, output, M6, 93.648, 0.320
   ``ob_tdata[91]``, output, M6, 93.968, 0.320
   ``ob_tdata[92]``, output, M6, 94.288, 0.320
   ``ob_tdata[93]``, output, M6, 94.672, 0.384
   ``ob_tdata[94]``, output, M6, 94.992, 0.320
   ``ob_tdata[95]``, output, M6, 95.312, 0.320
   ``ob_tdata[96]``, output, M6, 95.632, 0.320
   ``ob_tdata[97]``, output, M6, 95.952, 0.320
   ``ob_tdata[98]``, output, M6, 96.336, 0.384
   ``ob_tdata[99]``, output, M6, 96.656, 0.320
   ``ob_tdata[100]``, output, M6, 96.976, 0.320
   ``ob_tdata[101]``, output, M6, 97.296, 0.320
   ``ob_tdata[102]``, output, M6, 97.616, 0.320
   ``ob_tdata[103]``, output, M6, 98.000, 0.384
   ``ob_tdata[104]``, output, M6, 98.320, 0.320
   ``ob_tdata[105]``, output, M6, 98.640, 0.320
   ``ob_tdata[106]``, output, M6, 98.960, 0.320
   ``ob_tdata[107]``, output, M6, 99.280, 0.320
   ``ob_tdata[108]``, output, M6, 99.664, 0.384
   ``ob_tdata[109]``, output, M6, 99.984, 0.320
   ``ob_tdata[110]``, output, M6, 100.304, 0.320
   ``ob_tdata[111]``, output, M6, 100.624, 0.320
   ``ob_tdata[112]``, output, M6, 100.944, 0.320
   ``ob_tdata[113]``, output, M6, 101.328, 0.384
   ``ob_tdata[114]``, output, M6, 101.648, 0.320
   ``ob_tdata[115]``, output, M6, 101.968, 0.320
   ``ob_tdata[116]``, output, M6, 102.288, 0.320
   ``ob_tdata[117]``, output, M6, 102.608, 0.320
   ``ob_tdata[118]``, output, M6, 102.992, 0.384
   ``ob_tdata[119]``, output, M6, 103.312, 0.320
   ``ob_tdata[120]``, output, M6, 103.632, 0.320
   ``ob_tdata[121]``, output, M6, 103.952, 0.320
   ``ob_tdata[122]``, output, M6, 104.272, 0.320
   ``ob_tdata[123]``, output, M6, 104.656, 0.384
   ``ob_tdata[124]``, output, M6, 104.976, 0.320
   ``ob_tdata[125]``, output, M6, 105.296, 0.320
   ``ob_tdata[126]``, output, M6, 105.616, 0.320
   ``ob_tdata[127]``, output, M6, 105.936, 0.320
   ``ob_tuser[0]``, output, M6, 106.320, 0.384
   ``ob_tuser[1]``, output, M6, 106.640, 0.320
   ``ob_tuser[2]``, output, M6, 106.960, 0.320
   ``ob_tuser[3]``, output, M6, 107.280, 0.320
   ``ob_tuser[4]``, output, M6, 107.600, 0.320
   ``ob_tuser[5]``, output, M6, 107.920, 0.320
   ``ob_tuser[6]``, output, M6, 108.304, 0.384
   ``ob_tuser[7]``, output, M6, 108.624, 0.320
   ``ob_tlast``, output, M6, 108.944, 0.320
   ``ob_tvalid``, output, M6, 109.264, 0.320
   ``ob_tready``, input, M6, 109.584, 0.320

.. Generated section end

Power
=====

In run t14f the top's grid is an M8 and M9 mesh over the whole die (1.6 um straps, M9 at a 20 um pitch and M8 at
10 um), which drops onto M5 straps and M1 and M2 rails in the band and onto the slices' M5 straps through via stacks
of at most eight cuts (186 stacks for each rail over each slice). A slice's own grid is its M1 and M2 rails
and M5 straps. The abstract's ``VDD`` and ``VSS`` pins are the mesh's straps on M8 and M9, and you connect the chip's
grid to them there.

Static IR drop is held to 3% per rail over both levels, split as 1% in each slice and 2% in the top, because the drops
of the two levels add. The analysis uses estimated macro powers: 1.5 mW for each of the 40 ``fakeregfile_128x64`` in
the slices and 1.0 mW for each of the 10 ``fakeram7_128x64`` in the record store, 70 mW in all. The kit's views of
these memories carry a placeholder internal power (5.7 mW a register file at 1.067 GHz), so the sign-off reads
them through a copy without it (``make macro-views``), and each macro counts at its estimate plus the view's
leakage.

.. list-table:: Static IR drop, estimates on the estimated macro powers
   :header-rows: 1

   * - Level
     - Run
     - Power (mW)
     - Worst drop, VDD
     - Worst drop, VSS
     - Limit
   * - ``cfa``
     - t14h on s18h
     - 116, each slice at 23.0
     - 1.81%
     - 1.77%
     - 2%
   * - ``cfa_slice``
     - s18h
     - 23.0
     - within the limit
     - within the limit
     - 1%

The top's worst nodes are the slices' own. The analysis feeds each slice's whole current into its M5 straps at one
point, on the slice's centre row, so about two thirds of the top's figure is the run along those 0.12 um straps to
the nearest stack. In the slice the current enters along the whole of each strap. Before the memory views were corrected, the same layout
read 6.33% and 6.20% with each slice at 80.4 mW (t14g).

Routing layers
==============

.. list-table:: Layers used by the block
   :header-rows: 1

   * - Level
     - Signals
     - Clock
     - Pins
     - Power
   * - ``cfa``
     - M2 to M7, M6 and M7 over the slices
     - M4 to M7
     - M7 on the south edge, M6 on the east and west edges
     - M8 and M9 mesh, M5 straps and M1 and M2 rails in the band
   * - ``cfa_slice``
     - M2 to M5
     - M4 to M5
     - M5 on the edge that faces the band
     - M5 straps, M1 and M2 rails

The top's abstract (written from run t14f) blocks every layer that the block uses over its whole area, M1 to M9,
because the mesh covers the die. A neighbour may therefore route over the block on no metal layer, and must leave
room for its nets around it.
Inside the block no signal feeds through a slice. The top's nets over the slices are listed in the bus plan, section
Layers and routes over the slices.

Slice abstract and budgets
==========================

The slice is delivered from its signed-off run s18h as its own abstract (``cfa_slice.lef``, 169.128 × 61.56 um, every
pin on M5 on its band edge, blocked on M1 to M5) and timing models for SS, TT and FF. The abstract is the same file
as that of run s18e. The timing models are estimates, because the record macros have typical-only Liberty. The slice
registers every input and drives every output from a register, so each side of the boundary gets half the period in
func. The budgets below are those of ``constraints/cfa_slice.func.sdc`` and ``constraints/cfa_slice.shift.sdc`` and
of the port budgets in ``signoff/cfa_slice.toml``, which apply one rule to every port of a direction. Every input is
driven by a ``BUFx4_ASAP7_75t_R``, and every output carries 5 fF in func and 10 fF in shift.

.. list-table:: Slice port budgets, counted from the slice's mean clock arrival
   :header-rows: 1
   :widths: 22 8 13 13 13 31

   * - Ports
     - Dir
     - func, max and min (ps)
     - shift, max and min (ps)
     - Driven from or taken by
     - Reason
   * - ``pt_valid``, ``pt_label``, ``pt_x``, ``pt_y``, ``pt_z``
     - in
     - 468 and 25
     - 2,000 and 25
     - lane station in the top
     - Half the period on each side. The minimum is the station's clock-to-output at FF (``SDFHx1``, 26.8 ps at its
       smallest load).
   * - ``cfg_bound``
     - in
     - 468 and 25
     - 2,000 and 25
     - the bin-bounds register in the top, no station
     - The same rule as the other inputs. The bounds change only when a batch opens, but they are timed as a
       single-cycle path.
   * - ``dr_valid``, ``dr_label``, ``dr_beat``
     - in
     - 468 and 25
     - 2,000 and 25
     - drain request station in the top
     - Half the period on each side, minimum from the station's clock-to-output.
   * - ``rst_n``
     - in
     - 468 and 25
     - 2,000 and 25
     - slice reset station in the top
     - Registered in the slice like the other inputs.
   * - ``scan_in``
     - in
     - 468 and 0
     - 2,000 and 0
     - the top's ``scan_in`` ports, no register
     - The shift budget is the tester's 40% of the period. No register drives these pins, so the minimum is 0 in both
       modes and the slice repairs their hold itself.
   * - ``scan_en``
     - in
     - held at 0
     - held at 1
     - the top's ``scan_en`` port
     - A mode pin, held by case analysis in each mode.
   * - ``dr_data_valid``, ``dr_data``
     - out
     - 468 and 0
     - 2,000 and 0
     - drain data station in the top
     - Half the period on each side.
   * - ``scan_out``
     - out
     - 468 and 0
     - 2,000 and 0
     - the top's ``scan_out`` ports, no register
     - The tester's 40% of the period in shift.
   * - ``clk``
     - in
     - none
     - none
     - the top's clock tree
     - The slice's views give the mean insertion of its flip-flops from its clock pin for the top's tree (run s18e:
       170.9 ps at SS, 139.0 ps at TT and 122.6 ps at FF). The timing views of s18h differ from s18e's by less than
       0.01 ps.

An input that a top station or register drives changes no earlier than 25 ps after the slice's mean clock arrival,
because its driver is an ``SDFHx1`` whose clock-to-output at FF is at least 26.8 ps (25 ps after the 5% early
derate). Hold does not depend on the period, so the shift mode takes the same minimum. On t9's global routes the
least clock-to-pin time measured at FF was 41.9 ps (``pt_``), 58.7 ps (``cfg_bound``), 73.9 ps (``dr_``) and
73.4 ps (``rst_n``).

The timing views drive each output pin from a table of delay and slew against load, so they leave out the
resistance of the wire inside the slice behind the pin. A long top net from an output pin therefore reads faster
and sharper on the views than it is: 141 um from ``u_slice1``'s ``scan_out[2]``, flat timing read 475.5 ps of slew
where the top on the views met the 320 ps limit (run t14j). The top puts a ``BUFx8`` beside every output pin whose
net reaches farther than 50 um, and check-flat holds every pin of both levels to the slew limit. Do the same if you
place the slice yourself.

``write_timing_model`` gives the input pins no slew limit, so the top's repair and sign-off on such views never look at
the slew that reaches a slice input. In run t14k one ``BUFx3`` drove ``cfg_bound[208]`` of all four slices over
52 fF of wire, and flat timing read 374.7 ps at ``u_slice1``'s hold buffer behind the pin, 0.02 ps more than at the
pin itself. The views stage therefore writes a ``max_transition`` on every input pin: the kit cells' 320 ps less the
slew that the wire inside the slice adds up to the pin's loads (the tightest pin is 307 ps at SS on s18h). Your tools
then hold each net into a slice to the limit of the cells behind it.

Spare cells
===========

From release 1.2 the slice and the top carry spare groups in their base layers for later metal-only fixes: 17 groups
in each slice copy and 44 in the top, each of an INVx2, NAND2x1, NOR2x1, AOI21x1, OAI21x1, XNOR2x1, AND2x2, BUFx12f,
SDFHx1 and ICGx3 (all LVT) with two TIELOx1 cells. You find them in the netlists as ``spare_<group>_<kind>`` with
every input on a tie net ``spare_<group>_low<n>`` and no output connected, and in the hand-off's spare reports
(``cfa_slice_spares.rpt``, ``cfa_spares.rpt``) with each group's place. They switch nothing and add leakage only,
0.4 uW in each slice and 0.9 uW in the top at TT, so power, IR drop and timing at the ports are release 1.1's to the
precision of the figures above. The slice's LEF abstract is unchanged, and its Liberty figures moved by 0.82 ps at
most (``make cfa_slice_eco2-check-views``). Spare flip-flops are not on the scan chains, whose count and lengths are
unchanged. Equivalence and LVS see the spares as cells that nothing reads. A fix that uses a spare follows the
specification's section Spare cells, and its databases are checked again by the release's own checks.

Open items
==========

Neither level has a row in ``signoff/pending``, because both pass in the release run r3. The items below are
what stays open or thin at hand-off, each with its figure.

.. list-table:: Open items at hand-off
   :header-rows: 1
   :widths: 22 48 12

   * - Item
     - Figure
     - Run
   * - thin margins
     - the top's hold slack at FF is +3.6 ps and the slice's +4.5 ps, and the slice's static IR drop is 0.98% of its
       1%. The worst slew of the top is 0.301 ns against 0.32 ns.
     - r3
   * - flat timing and clock
     - every bus segment meets setup and hold (least setup +10.4 ps, the scan-in segment of ``u_slice3``; least
       hold +7.0 ps, the drain data of ``u_slice1`` at FF), and the skew across both levels is 82.8 ps at SS.
     - r3
   * - top static IR drop
     - 1.81% on VDD and 1.77% on VSS against 2%. About two thirds of it is the analysis's single entry point for each
       slice's current on its M5 straps (section Power).
     - t14h, r3
   * - slice clock window
     - the slice's flip-flop and macro clock pins span 70 ps against the 55 ps of its share of the clock budget. The
       skew across both levels meets 100 ps (82.8 ps at SS).
     - s18, r3
   * - ECO stage's shift figure
     - the ECO stage's own timing report reads -2,364.1 ps of setup in shift mode on the slice after its repair,
       while sign-off times the shift mode clean. On r1's top the same figure came from the timer's worst-slack
       query after the modes are read over each other, and path enumeration found no violating path.
     - s18e, r1, r3
   * - point latency
     - in release 1.1 every bench run asserts each lane's valid bit and coordinates at the station exactly 4 cycles
       after the ingress register, and the slice asserts its input register's valid bit one cycle after its port. The
       coordinates at the slice's input register and the wire from the station to the slice pins are covered by the
       latency proof alone.
     - bench, latency proof
   * - mutants
     - five slice mutants are killed only by the slice testbench, because the top always drains a label's beats in
       order. One top mutant (a lost reset of ``u_slice1``'s ``clear_valid_q``) survives with no proof.
     - bench
   * - ``ob_tvalid`` after reset
     - fixed in release 1.1, low from R1. In release 1.0 it is low from R3, so a sink must ignore beats up to R3
       after power-up. In 1.1 a beat transferred at R1 counts as sent, while a sink on the same reset discards it
       (the specification, section Reset).
     - bench ``reset``, ``reset_random``
   * - size
     - the top's own logic maps to 48,773 cells and 7,104 flip-flops at synthesis against the requirements' estimates
       of 17,000 and 4,500. The planned count is 49,000.
     - t8
   * - configuration bus
     - ``cfg_bound`` has no station. It is written at least one cycle before a batch's first point is on the slice
       pins and is timed as one segment for each slice by the flat timing check (least setup +346.5 ps at SS).
     - r3
   * - reset and scan simulations
     - the four-state reset simulation drops the assertion blocks that use ``$past``. The scan shift simulation covers
       shift only, on the placed netlists, with each slice replaced by shift registers of its chain lengths.
     - four-state and scan shift simulations
