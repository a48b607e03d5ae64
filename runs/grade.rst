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

The top of h3 then ran on h3's final slice views (a trial: its slice fails, and its balance predates the fixes
below). Its balance stage first stopped in the released top balance, whose leaf search read a spare flip-flop's tied
clock pin (``invalid command name "NULL"``); the grade runs that script with the spares left out of the search
(``flow/1g2/top_balance.tcl``, 6a2853f). At global route the top met every class but one: ``ob_tready`` missed by
32.3 ps (TNS −1,892 ps) into the ``ob_tdata`` registers, whose clock came 80.9 ps ahead of the input delay's
reference register, as the review had found (design review G2-4)::

                      470.0  947.7 ^ input external delay
                28.6    0.0  959.2 ^ hold10716/A (BUFx6f_ASAP7_75t_SL)
                34.6    1.7 1020.4 ^ _66235_/B (NOR2x1_ASAP7_75t_L)
               ...
                            1207.7   data arrival time
                25.2    0.1 1229.8 ^ ob_tdata[40]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                             -32.3   slack (VIOLATED)

The gap is about 36 ps of nominal delay and the rest the 5% derates on the two branches. The balance's estimate had
put those registers within 30 ps of the mean, so the port step did not pad them. Their outputs need about 100 ps of
their 335 ps, so the top now gives their leaves one pad more (0180b3d).

The trial's detailed route was stopped in its fifth iteration, with 45,523 violations after the first pass and
13,373 after the fourth optimization, to free the cores for the slice. Release 1.0's top needed 21 iterations to
reach none, so the grade's top route has not yet been judged.

Run h4: late leaves on the routed clock nets (38b0a79, 0180b3d)
---------------------------------------------------------------

The slice's balance measures on the global routes of the clock nets before any estimate in place, and feeds every
leaf over 20 ps late there from nearer the root. Its first start looped again (``no clock arrival at bound_q[136]``):
a late leaf's walk above its pads passed a pad that also fed a level-two buffer, which was then fed from below
itself. A pad that feeds other cells is now never passed, a buffer with buffers below it is never fed again, and
every flip-flop must keep an arrival.

.. list-table::
   :header-rows: 1

   * - Slice stage (h4)
     - Setup (ps)
     - Notes
   * - global route
     - +1.9
     - the scan inputs are the thinnest paths; clock spread 97.0 ps
   * - ECO stage
     - −9.7 before, +7.2 after repair
     - 0 router violations
   * - final
     - +6.8
     - 17,206 cells, SLVT 492 (2.9%), RVT 2,300; 27 spare groups (324 cells, 1.9%)

The 20 leaves fed on the routes included the four western leaves of h3's long level-two net. The slice took 51 min
from the balance stage to its final views at 8 threads.

The top of h4 ran on h4's final slice views with one pad more on the ``ob_tdata`` leaves (15 leaves). At global
route it missed by 152.7 ps (TNS −13,043 ps), all at ``ob_tready``. The capture clock now came 21 ps ahead of the
reference instead of 80.9 ps, but hold repair had put three buffers on the port's shared net, two of them driving 21
and 60 loads (76.9 ps and 101.3 ps)::

     2    2.9   22.4   36.7 1046.8 v hold12180/Y (BUFx2_ASAP7_75t_R)
    21   21.5  128.0   76.9 1147.8 v hold12182/Y (BUFx2_ASAP7_75t_R)
    60   43.5   82.5  101.3 1250.2 v hold12181/Y (BUFx8_ASAP7_75t_R)
                             -152.7   slack (VIOLATED)

The port's minimum input delay is 0 and the 5% derates act on both clock branches, so a later capture clock is paid
back in hold. The pad was taken out again, and ``ob_tready`` needs the RTL change (design review G2-4). The run was
stopped at its detailed route.

Sign-off of the slice (h4)
--------------------------

``make signoff-cfa_slice_1g2`` on h4's slice (``runs/excerpts/h4_slice_signoff.txt``) passed 23 checks, among them
bench, coverage, mutants, gate-level simulation, equivalence, DRC, LVS, setup (+6.8 ps) and hold (+2.4 ps). Slack and
electrical failed only because their pending rows no longer had anything to cover, and the port skew is 15.5 ps at SS
against 41.65 ps (46.0 ps in h1). Three items fail:

- clocks: ``g_word[1].u_word.take_hold`` has a clock slew of 86.2 ps at TT, over 60 ps. The tree builder hung that
  flip-flop directly on the level-two net ``clknet_2_0__leaf_clk_regs``, which in the final layout drives only it
  and a dummy load, over 111 um from its driver at (112.7, 50.8) to (24.6, 27.8). The balance step feeds leaf
  buffers away from such nets, and whether it left this one alone there is not yet traced.
- ir: VSS drops 1.55% at ``clkbuf_macro_7`` (121.1, 34.0) against the slice's share of 1.2%, VDD 0.97%. Release 1.2's
  slice had 0.94% on VSS at the same kind of cell, so the cause lies in the grade's layout. It has not been traced.
- record: ``runs/signoff.csv`` has no row for the grade's slice yet.

Run h5, lost
------------

Run h5 (b5b9fcc, the lone flip-flop pad) reached its final views, but the machine was replaced before its sign-off
had been read, and its databases went with it. Run h6 repeats it on c8992b1, whose slice inputs are the same.

Slice of run h6
---------------

``make signoff-cfa_slice_1g2 THREADS=8`` from an empty build took about 75 minutes to the final views. The balance padded
the lone flip-flops, the ECO stage went from +1.6 to +6.9 ps at SS with two cells resized and one hold buffer, and
the router ended with 0 violations. Sign-off read +0.5 ps of setup and +3.8 ps of hold. Sign-off passed 25 checks, clocks among them (no clock pin over the 60 ps slew
limit). Two items stay open, the record row and the static drop::

    fail drop/VSS: 1.5781 % (at most 1.2), 11 mV at clkbuf_macro_7 (121.068, 34.02)

The voltage file of the sign-off run shows the cause. The drop rises by about 2.4 mV per um along the VSS rail at
y = 34.02 um, from the last M5 strap of that row segment at x = 117.0 um to the row's end at x = 121.55 um, beside a
macro. At that end sit ``clkbuf_macro_7`` and ``clkbuf_2_3__f_clk`` (37 uW each at TT), one in each of the two rows
that share the rail, so 106 uA flows through 4.5 um of M1 and M2 rail to one via stack. VDD stays at 0.98%, since
the two buffers use different VDD rails.

The balance step now moves every clock buffer that lies more than 1.5 um past the last strap of its row to 1 um
inside it (c7121aa). On h6's final layout, moved that way without routing, the flow's own drop analysis (OpenROAD's
``analyze_power_grid`` with the flow's parasitics and default activity) read:

.. list-table::
   :header-rows: 1

   * - Layout
     - VSS drop
     - VDD drop
   * - h6 as built
     - 1.60%
     - 1.09%
   * - 27 clock buffers left 1.5 um past the strap
     - 0.90%
     - 0.60%
   * - 27 clock buffers 1 um inside the strap
     - 0.64%
     - 0.51%

Run h8 reruns the slice from the balance stage with the move. Sign-off's own figure on it decides the row.

Slice of run h8, signed off
---------------------------

Run h8 restarted h6's slice at the balance stage with the clock buffers moved off the rail ends (c7121aa). The step
moved 27 buffers, the global route read +13.2 ps, the router ended with 0 violations and the ECO stage left +7.8 ps.
Sign-off with the record rows committed (``runs/excerpts/h8_slice_signoff.txt``) ended::

    PASS  ir           3 of 3 items passed
    PASS  clocks       11 of 11 items passed
    SIGNOFF PASS cfa_slice_1g2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Slice figure
     - h6
     - h8
   * - Setup at SS (ps)
     - +0.5
     - +7.8
   * - Hold (ps)
     - +3.8
     - +2.3 (FF)
   * - Static drop, VSS
     - 1.58%
     - 0.62%
   * - Port skew (ps)
     - 22.6
     - 24.0
   * - Power at TT (mW)
     - 23.8
     - 23.8

Egress change and top of run h7
-------------------------------

The grade's egress (``eco/cfa_1g2``, fe4748b) decodes the next state of each register that ``ob_tready`` steers
twice and lets the port take only the last select. The egress proof shows it equal to release 1.2's (3,682 matched
nets and registers) and fails on an egress that loads over a stalled beat. The grade's function run passed bench
(with the backpressure case's new part, ``ob_tready`` in alternate cycles), coverage and mutants, with 1.x's two
control survivors. A CI trial of 77a1f73 in a fresh clone passed all 28 steps.

The top of trial h7 (77a1f73, on h6's slice views) still missed ``ob_tready`` by 76.1 ps after the clock tree. The
logic behind the port is now two gates, a buffer tree of two levels and the final select (about 200 ps at SS), but
hold repair had put two buffers on the port net itself, ahead of the whole fanout (94 ps at SS)::

     1    4.0   25.3    9.8  995.6 ^ ob_tready (in)
     2    5.2   44.8   46.2 1041.8 ^ hold10134/Y (BUFx2_ASAP7_75t_R)
     2    3.6   32.7   47.6 1091.2 ^ hold10420/Y (BUFx2_ASAP7_75t_R)
     3    2.2   40.2   22.7 1114.9 v _64341_/Y (NOR2x1_ASAP7_75t_L)
                             -76.1   slack (VIOLATED)

The shortest path from the port (an AND gate into ``status_sent``) needs about 55 ps of delay at FF, because the
input delay's reference register and the capture register are derated on opposite sides. Hold repair walks each
short path from its start and buffers the first net whose loads include a short path, and it judges the setup room
by the most relaxed of those loads, so the port net took the buffers for every endpoint behind it.

Sign-off of trial h7's top
--------------------------

h7's top was routed (0 router violations) and finished, and its sign-off was run with h6's slice report copied in
for the levels check (``runs/excerpts/h7_top_signoff.txt``, picture ``grade_top_h7.png``). It passed 25 checks,
among them clocks, electrical, IR, LVS, gate-level simulation, equivalence and mutants on the grade's top netlist:

.. list-table::
   :header-rows: 1

   * - Top figure (h7)
     - Value
   * - Setup at SS
     - −45.4 ps, 139 endpoints, all from ``ob_tready`` (worst into ``buffer_count[0]``)
   * - Hold
     - +2.5 ps
   * - Static drop (share 1.8%)
     - 1.43% (1.81% in release 1.2, before the wider M8 and M9 straps)
   * - Clock skew and insertion
     - 48.4 ps, 429 ps (SS)
   * - Power at TT
     - 120.5 mW, leakage 1.36 mW (release 1.2: 115.8 mW)
   * - Cells
     - 51,873, 88% of the band

Besides the open slack, three items failed: DRC has one V1.S.2 marker (corner-to-corner V1 spacing) at
(307.53, 97.57) um, beside the egress; levels failed because the copied slice report belongs to other sources, which
a run of the make target does not meet; and record has no row for the grade's top yet.

Top of run h9, stopped at global route
--------------------------------------

Run h9 (40afff7 and 6030d1d, on h8's slice views, egress without the keep attributes) took the hold buffers off
the paths from ``ob_tready`` to the output registers' data in the top's balance and held those paths' nets, so
that later hold repair would pad the short paths on their own nets. The first start stopped in the balance with
EST-0104 (its path search ran on global routes that no longer matched the netlist after the balance's pads), so the
step was moved onto estimates in place, with a new global route after it. The second start took one hold buffer
off and held 233 nets, and then the setup repair at global route stopped::

    0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -62.969 | -19019.1 | -2609.0 | 169 | u_reduce.pair_data\[103\]$_DFF_P_/D
    [ERROR ODB-0372] Attempt to disconnect iterm _65642_/C of dont_touch net net6973

One of the released repair's moves changes pins on a held net. A third start (trial h9c, a scratch change of the
top balance) took the same hold buffer off and held the port net alone. At global route the setup repair then
reached −29.8 ps (``ob_tvalid``, against −45.4 ps at h7's sign-off) and hold repair passed, but the slew repair after
it stopped::

    [ERROR RSZ-3003] insertBufferAfterDriver: Failed to insert buffer after driver for net ob_tready

So neither form of holding nets runs through the released repair stages. The step was taken out again, and the
grade's top flow is trial h7's, which runs to the end. Note also that the worst endpoint before repair at
h9's global route was in the reduction (−63.0 ps), which h7's repair closed.

Tops of runs h10 and h11, short paths padded
--------------------------------------------

Reading trial h7's tree (``4_1_tree``) before any hold repair showed why hold repair chose the port's net. Only
three registers take ``ob_tready`` through one or two gates (``status_sent`` at −28.6 ps of hold at FF,
``buffer_count[1]`` at −16.6 ps and ``ob_tvalid`` at −13.0 ps), and two of them share the first gate (a NOR2) with
the select of the output registers. Hold repair walks a failing path from its start and buffers the first net whose
failing loads have setup slack for a buffer, taking the most relaxed of those loads, so the port net's failing loads
(the AND3 of ``status_sent`` with 167 ps of setup and the NOR2) passed, and two BUFx2 went onto the port net ahead
of the whole fanout (86 ps at SS).

Run h10 (afed425, on h8's slice views, the top from synthesis) pads those three paths at placement, before any
repair, in front of the last gate on each, until the earliest delay from the port reaches 170 ps at SS
(``flow/1g2/ready_pads.tcl``, 13 BUFx2_ASAP7_75t_R). After the tree and its repair no path from ``ob_tready`` failed
hold, no buffer stood on the port's nets, and the port's worst setup was +4.1 ps, with the egress still 30 ps ahead of
the mean before the balance. The balance then clocked the egress at the mean, and about 90 of the select's own paths
came under the hold repair's margin of 8 ps at FF (−2.5 ps at worst, estimated in place), although each kept 41 ps of
setup or more. Hold repair at global route (1,051 buffers) again buffered the port net and the net after the select
gate::

    ob_tready (in)                        10.1   937.1
    hold11808/Y (BUFx2_ASAP7_75t_R)       53.4   990.5
    _64918_/Y (OA21x2_ASAP7_75t_SL)       50.1  1040.6
    hold11809/Y (BUFx2_ASAP7_75t_R)       86.2  1126.7
    ...
    -68.0   slack (VIOLATED)    ob_tuser[3]

Run h11 (5be9180) added pads on the select's leaves in the top's balance: every path under 70 ps of hold at SS, which
ranks the paths as at FF (36.5 ps at SS for −2.5 ps at FF), got a pad in front of the cell input on its path with the
most setup slack, where that slack was 30 ps or more (48 paths, 23 pads, 32 left). The pads needed estimates in place,
so the port clock step that follows in the balance measured in place and not on the routes (537.2 ps against a mean
of 531.4 ps). Hold repair at global route (1,117 buffers) put one buffer after the port buffer, ahead of both select
gates, and the port missed by 60.0 ps (``ob_tuser[7]``). Afterwards every select path had 36 ps of hold or more at
FF, so before that buffer the worst lay only a few picoseconds under the margin. The leaf pads were taken out again
(382bb2b).

The slice's sign-off was repeated in h10's folder on the current patch (the egress without its keep attributes, which
the slice does not instantiate): SIGNOFF PASS ``cfa_slice_1g2`` with the same figures as h8.

Top of run h12, ready stem held during hold repair
--------------------------------------------------

Run h12 (1780dbb, on h8's slice views, from the top's floorplan) keeps h10's short-path pads and holds the nets from
``ob_tready`` that reach more than one register while any hold repair of the top runs (``flow/1g2/ready_stem.tcl``,
17 nets). The tree and the balance came out as in h10. At global route hold repair (1,284 buffers) left the port's
nets alone, as intended, and padded the select's leaves instead, most of them with two BUFx2_ASAP7_75t_R::

    ob_tready (in)                          1.2   928.2
    port_buffer_12913160/Y (BUFx2_L)       44.0   972.2
    _64918_/Y (OA21x2_ASAP7_75t_SL)        62.4  1034.6
    place6972/Y (BUFx4f_ASAP7_75t_SL)      55.1  1089.7
    _65207_/Y (OA211x2_ASAP7_75t_L)        77.5  1167.2
    hold12285/Y (BUFx2_ASAP7_75t_R)        34.6  1201.8
    _65208_/Y (AOI21x1_ASAP7_75t_L)        16.7  1218.4
    hold12286/Y (BUFx2_ASAP7_75t_R)        34.3  1252.7
    -33.3   slack (VIOLATED)    ob_tdata[83]

The port's worst setup at global route was −33.3 ps (−60.0 and −68.0 ps in h11 and h10), and the stage's worst
hold was +7.0 ps. The cause of the remaining hold need is the egress's clock at FF. The input
delay's reference register is an ingress register at the west end (``u_front.u_ingress.ingress_data[52]``), and the
egress registers at the east end are clocked 26 ps after it at SS but 52 ps after it at FF (318.6 against 266.4 ps
nominal), because more of the egress's clock insertion is wire, which the fast corner does not speed up. The balance
measures at SS only. With the derates and the repair's margin this asks about 103 ps of every select path at FF
(``ob_tdata[108]``: 94.7 ps to its capture edge with hold time and uncertainty), where its own logic gives about 98 ps.

Detailed route of h12 was under way (80 violations at its sixth iteration) when the build machine was replaced, and
its databases were lost with the machine's cache, so h12 has no routed result. The next step suggested by the
figures above is to clock the egress early at SS by its excess at FF, so that the select paths meet the hold margin
without leaf pads.

Not run yet
-----------

No top of the grade passes its sign-off, so the grade's own checks on a final top (flat timing, clock tree, scan,
spares, pins, SLVT and the IR split) and the hand-off of 2.0 have not been run.

The top of trial h7 ran on h6's slice, not on the signed-off slice of h8, and no top has run on h8's views past
global route.
