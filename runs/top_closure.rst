Top detailed route on the frozen outline (t14)
==============================================

Every top detailed route since t9 converged slowly at the west end of the band. After iteration 10, t11r had 671 of
its 749 violations in the bins from x 30 to 60 um and y 80 to 100 um, t9 323 of 436, and even t8, which ended at 4,
126 of 135. The violations there were M2 end-of-line keep-out and shorts at pin access.

Cause
-----

Counting signal pins in 10 um bins on t13's global route shows that the hot bins are not full of cells but of pins:

::

   bin 30 80: pins 2235 area% 48 place 12
   bin 30 90: pins 2211 area% 49 place 12
   bin 40 90: pins 2202 area% 48 place 7
   bin 50 90: pins 2199 area% 49 place 15

The columns are signal pins, square microns of cells in the 100 um² bin, and placement-repair buffers. The box from
x 30 to 60 um and y 80 to 100 um holds 1,088 OA33x2 cells (seven pins each), 318 OR3x1, 277 AND4x1 and 131 AND5x1,
which are the root table's four read multiplexers, at about 22 pins per square micron against 18 to 19 elsewhere in
the band. The earlier record of t11r blamed the 462 repair buffers of the wider box, but the hottest bins hold only
7 to 12 of them. t8 had the same bins at 2,071 to 2,156 pins. The top's global route held back only 10% of M2 and
none of M3, so it filled the lower layers over the multiplexers with nets passing by, and the detailed router had
no room left for their pin access.

Placement trials (t14a to t14c)
-------------------------------

Three placements from t13's floorplan tried to spread the multiplexers, judged by the hottest bin after placement:

.. list-table:: Placement trials
   :header-rows: 1

   * - Run
     - Change
     - Hottest bin (signal pins)
     - Setup at placement (ps)
   * - t13
     - none
     - 2,235
     - +38.8
   * - t14a
     - routability-driven global placement
     - 2,239
     - +32.0
   * - t14b
     - 45% density cap over x 15 to 75 um of the band
     - 2,364 (at x 80 um)
     - +9.9
   * - t14c
     - two sites of padding on the multiplexer cells
     - 2,234
     - +31.7

The global placer left the routability mode off (the same placement as without it), the padding only moves cells in
legalization, and the density cap pushed the whole cloud east of its box. None spread the pins.

Fix at global route
-------------------

The global route now counts signal pins in 10 um bins and, in every bin over 20 pins per square micron, holds back
half of M2 and 40% of M3 (``dense_pin_adjustments`` in flow/cfa/setup.tcl). On t14 that took eight bins:

::

   global_route: 2235 signal pins in 30.0 80.0 40.0 90.0 um, lower layers held back
   ...
   global_route: 8 bins of 10.0 um over 20 signal pins per square micron

A trial on t13's clock-balanced database (t14d) routed with no overflow. t14 then ran the committed flow from
global placement on t13's netlist and s18e's final views, with 4 threads up to the global route and 8 for the
detailed route, ECO and finish.

.. list-table:: Violations after each detailed-route iteration
   :header-rows: 1

   * - Iteration
     - t8 (earlier outline)
     - t9
     - t11r
     - t14
   * - 0
     - 37,372
     - 37,686
     - 40,166
     - 36,121
   * - 1
     - 14,259
     - 15,938
     - 17,617
     - 10,370
   * - 3
     - 3,722
     - 4,239
     - 5,862
     - 932
   * - 5
     - 1,074
     - 1,676
     - 2,249
     - 34
   * - 8
     - 314
     - 707
     - 884
     - 21
   * - 11
     - 80
     - 292
     - 623
     - 11
   * - end
     - 4 after 25
     - stopped
     - stopped
     - 0 after 12

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 04:53:10, elapsed time = 00:41:40, memory = 9063.33 (MB), peak = 10955.41 (MB)
   route: 0 violations left by the router

The route took 41 minutes and 11.0 GB, against 1 h 53 min and 22.0 GB for t8.

ECO and finish
--------------

.. list-table:: t14 at SS (func) and FF
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold func SS / FF (ps)
     - Hold shift SS / FF (ps)
     - Note
   * - global route
     - +2.4
     - +2.4 (SS)
     - not read
     - no overflow, 51,427 cells; check-clock passes (SS: skew 80.9 ps, insertion 511.5 ps)
   * - detailed route, extracted
     - -8.9
     - +8.7 / +2.0
     - +25.3 / +3.0
     - 0 router violations
   * - ECO stage
     - +9.0 (repair's estimate)
     - +8.7 / +3.4
     - +25.3 / +4.4
     - 14 cells new or resized, 31 nets routed again, 0 router violations
   * - final, extracted
     - +3.3
     - +8.7 / +3.4
     - +25.3 / +4.4
     - 51,432 cells, 88% of the band

The finish was run a second time after the slice's GDS of s18h replaced s18e's, since the first finish had merged
s18e's.

Sign-off of t14
---------------

t14's whole sign-off run (on s18h's slice GDS and views, whose sign-off passed) failed on two checks of its own.
Every other failing check (macros, routing, drc, lvs, slack, clocks, levels, record) failed only because its pending
row, written from t8, no longer named a miss:

::

   FAIL  ir           0 of 2 items passed, 633 s
           fail drop/VDD: 6.3293 % (at most 2), 44.3 mV at u_slice3 (261.78, 142.56)
           fail drop/VSS: 6.2006 % (at most 2), 43.4 mV at u_slice1 (261.972, 30.784)
   OPEN  electrical   7 of 13 items passed, 180 s
           fail slew/func/SS: 70 pins over; worst _60913_/B 0.3696 ns (at most 0.32), _87209_/B 0.3694 ns (at most 0.32)

The drop is new because each slice now counts with its own passing run's 80.4 mW (374.1 mW in all), where t8's
sign-off had the slices at 0 W. The four worst nodes are the four slices' own, at each slice's centre, and the worst
top cells are the record store macros at 0.691 V. Which part of the 44 mV lies in the top's M5-to-M8 stacks into
the slices' straps, and which in the analysis's single node for each slice, has not been read.

The slew misses lie on 31 nets: two root table select nets (``net5804`` from a ``BUFx10`` to 66 loads, 31 pins over,
and ``net5597``, 10 pins) and the far slice pins of the bin bounds (``cfg_bound``, an ``INVx2`` to four slices) and of
their buffers. The ECO stage's ``repair_design`` found them on the extracted route and changed none (31 nets found,
none resized or buffered, in a separate session on t14's final database). The stage now splits each such net,
putting a ``BUFx4`` in front of the farther half of its loads at their centre.

check-clock on t14 with s18h, both extracted, passes at every corner:

::

   global skew 82.1 (limit 100)
   insertion delay 501.9 (limit below 595)

check-flat fails on one segment, -2.2 ps of setup at SS in func from ``u_slice1``'s last chain flip-flop to the port
``scan_out[17]``, which has no station. Every station, reset and configuration segment meets setup by at least
192.2 ps, and every bus segment meets hold by at least 7.3 ps (drain data of ``u_slice0`` at FF).

Run t14f
--------

t14f reran t14's ECO stage and finish from t14's detailed route with the load split (b9bef40, 5 threads):

::

   slew_split: 32 nets over the slew limit, 31 split
   eco: 45 cells new or resized, 0 removed, 9 changed in place or master, 93 nets to route again
   eco: 0 violations left by the router

The ECO's detailed route went 1,331, 143, 57, 17, 16, then 0 violations. Once extracted, setup is +2.7 ps, hold
+8.6 ps SS and +3.3 ps FF in func, +25.4 ps SS and +4.4 ps FF in shift.

check-clock on t14f with s18h passes at every corner (SS: global skew 82.1 ps, insertion 503.1 ps; TT: 71.8 and
404.1 ps; FF: 73.0 and 352.6 ps). check-flat gives -2.6 ps on the same scan-out segment as t14, and the same least
figures elsewhere. The whole sign-off run of t14f (``--record``):

::

   FAIL  electrical   12 of 13 items passed, 210 s
           fail slew/shift/SS: 1 pins over; worst port_buffer_19611379/Y 0.3202 ns (at most 0.32)
   OPEN  ir           0 of 2 items passed, 649 s
   SIGNOFF FAIL cfa (not signed off): 26 passed; failed: electrical; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

The split ran on the functional mode alone, and the one pin left is an output port's buffer in shift mode, where
the port's load is the mode's own. The stage now reads both modes, sizes up a buffer or inverter that drives a single
load, and takes every net within 10 ps of the limit, since this pin was 0.2 ps over in sign-off's extraction and
0.17 ps over in the stage's own.

Run t14g
--------

t14g reran the ECO stage and finish from t14's detailed route once more, with the split reading both modes, taking
every net within 10 ps of the limit and sizing up one-load drivers (d7f795b, 6 threads):

::

   slew_split: 45 nets within 10.0 of the slew limit, 42 split, 1 drivers sized up
   slew_split: 10 nets within 10.0 of the slew limit, 8 split, 0 drivers sized up
   eco: 65 cells new or resized, 0 removed, 10 changed in place or master, 124 nets to route again
   eco: 0 violations left by the router

The first line is the functional mode, the second the shift mode read after it. The ECO's detailed route went
1,639, 115, 65, 12, 7, 4, 4, then 0 violations. Once extracted, setup is +6.5 ps, hold +8.7 ps SS and +3.4 ps FF in
func, +25.8 ps SS and +4.4 ps FF in shift, with 51,482 cells.

Its whole sign-off run (``--record``) ends as t14f's did, on the same pin:

::

   FAIL  electrical   12 of 13 items passed, 217 s
           fail slew/shift/SS: 1 pins over; worst port_buffer_19611379/Y 0.3202 ns (at most 0.32)
   OPEN  ir           0 of 2 items passed, 750 s
   SIGNOFF FAIL cfa (not signed off): 26 passed; failed: electrical; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

The buffer drives the port ``scan_out[21]`` on the west edge from 137 um away (37.4 fF of wire) and stayed a
``BUFx2``. On t14's extracted route with the shift constraints it reads 318.9 ps, within the stage's 10 ps margin,
and a separate session on t14f's final database sized it up. In t14g the functional pass sized up one driver and the
shift pass none; whether the later timing repair put this buffer back to ``BUFx2`` has not been read. check-clock passes (SS: 82.3 ps of skew,
503.7 ps of insertion). check-flat's scan-out segment of ``u_slice1`` reads -4.7 ps (t14f: -2.6 ps); the other
figures are those of t14f.

Static IR drop at the slices (t14h)
-----------------------------------

t14g's drop of 6.33% on VDD and 6.20% on VSS lay at the four slices' nodes. The SPICE network that OpenROAD's PSM
builds for the top (``write_pg_spice`` on t14g's final database) shows how a hardened block's current enters the
grid: the slice's supply terminal is one node at the slice's centre row (y = 30.78 um for ``u_slice0``), joined at
1 mOhm to each of the slice's 31 M5 straps of that rail. Each 0.12 um strap then carries 3.7 mA along 3.86 Ohm/um to
the nearest stacks from the top's M8 straps, 3.7 um and 5.9 um away:

::

   R180907 ITermNode_M1_84852_30780 Node_M5_84852_30780 R=1.000000e-03
   R659836 Node_M5_84852_27039 Node_M5_84852_30780 R=1.444063e+01
   R659839 Node_M5_84852_30780 Node_M5_84852_36727 R=2.295601e+01

About 32 mV of the 44.3 mV lay in those short strap runs, and the remaining 11 mV in the stacks and the mesh.

The slice's power was the other half of the figure. Of its 80.4 mW, 73.8 mW was in its ten register files: the
kit's view gives each a placeholder internal power of 1.345 pJ for every clock edge (5.74 mW at 1.067 GHz), and the
sign-off configuration adds the specification's 1.5 mW on top. The requirements give 1.5 mW a register file and
1.0 mW a record-store macro as the powers to use for IR drop. The sign-off now reads both memories through a copy
of the kit's view without its internal power groups (``make macro-views``, timing and leakage unchanged), so each
macro counts at its estimate plus 0.13 mW of leakage.

t14h is t14's route through the ECO stage again (the same result as t14g) with the slice signed off again on that
view (``SIGNOFF PASS cfa_slice: 27 passed``, 23.0 mW) and the top's whole sign-off run:

::

   PASS  power        3 of 3 items passed, 848 s
           note: each cfa_slice counts with the 23.02 mW of its own run
   PASS  ir           2 of 2 items passed, 959 s

.. list-table:: Static IR drop of the top
   :header-rows: 1

   * - Run
     - Slice power (mW)
     - Top power, all (mW)
     - VDD
     - VSS
   * - t14g
     - 80.4
     - 374.1
     - 6.33%
     - 6.20%
   * - t14h
     - 23.0
     - 116
     - 1.81%
     - 1.77%

The worst nodes are still the slices' centre rows, so most of the figure is the analysis's single entry point
rather than the mesh. The stack design is unchanged.

Run t14i: sign-off passes
-------------------------

t14i reran the ECO stage and finish from t14's detailed route with three changes (67027f6, 7 threads), on s18h's
slice signed off again with the corrected memory views (``SIGNOFF PASS cfa_slice: 27 passed``, 23.0 mW):

* The load split runs ahead of ``repair_design``. After ``repair_design`` the port buffer of ``scan_out[21]``
  read 285.7 ps in shift mode, not the 318.9 ps that a fresh session reads on the same route, so t14g's split passed
  it by.
* The split counts an output port as a load, since the timer lists an output port among a net's output pins and
  the split had taken it for the net's driver.
* The functional setup repair sees the ``scan_out`` ports' output budget 50 ps tighter. Flat timing of t14g read
  ``u_slice1``'s chain end to ``scan_out[17]`` at -4.7 ps, where the top on the slices' views read the same path at
  +41.4 ps. Most of the gap is the first top buffer after the slice pin (``place8084``), 144.4 ps flat against
  76.2 ps on the view.

::

   slew_split: 53 nets within 10.0 of the slew limit, 50 split, 1 drivers sized up
   slew_split: 17 nets within 10.0 of the slew limit, 15 split, 0 drivers sized up
   [INFO RSZ-0094] Found 4 endpoints with setup violations.
   [INFO RSZ-0051] Resized 16 instances: 0 up, 0 up match, 0 down, 16 VT
   eco: 85 cells new or resized, 0 removed, 17 changed in place or master, 173 nets to route again
   eco: 0 violations left by the router

The ECO's detailed route went 2,119, 158, 116, 2, 1, 1, then 0 violations. Once extracted, setup is +19.9 ps, hold
+8.4 ps SS and +3.1 ps FF in func, +25.8 ps SS and +4.4 ps FF in shift, with 51,495 cells. The whole sign-off run
(``--record``):

::

   PASS  electrical   13 of 13 items passed, 327 s
   PASS  ir           2 of 2 items passed, 1053 s
   PASS  levels       build/signoff/cfa_slice/report.json says PASS
   SIGNOFF PASS cfa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The worst slew is 0.3189 ns at the same port buffer, which is still a ``BUFx2``: the first pass reads the shift
mode after the functional one, and a later probe showed that the timer keeps the port load of the first mode read
once the net carries SPEF parasitics (42.38 fF with func's 5 fF port load, against 47.38 fF with shift's 10 fF).
It passes on the input slew that the split's other buffers changed, not on its own sizing. Static IR drop is
1.81% on VDD and 1.77% on VSS, 115.7 mW at TT.

check-flat passes at both corners in both modes. The scan-out segment of ``u_slice1`` is now +1.6 ps at SS in
func (t14g: -4.7 ps), the least station, reset and configuration setup +192.2 ps, and the least bus hold +7.3 ps
(drain data of ``u_slice0`` at FF). The drain data station of ``u_slice3`` also ends at the port ``scan_out[9]``
through its chain; check-flat now leaves that scan path to the design row with a note, where it had dropped it
with a warning.

check-clock on t14i with s18h passes at SS (81.8 ps of skew, 504.0 ps of insertion), TT (71.4 and 404.8 ps) and FF
(72.7 and 353.2 ps).

Run t14j: shift mode read first
-------------------------------

t14j reran the ECO stage from t14's detailed route with the shift mode read first (5fe9bec, 6 threads). A probe
on t14's route had shown that once a net carries SPEF parasitics, the timer keeps the port load of the first mode
read: ``scan_out[21]``'s buffer drove 42.38 fF after reading func then shift, and 47.38 fF after shift alone, and
neither ``sta::delays_invalid`` nor a second ``set_load`` changed it. Read first, the shift mode's loads (10 fF on
every output, the larger in both levels) hold for the whole session.

::

   slew_split: 54 nets within 10.0 of the slew limit, 50 split, 2 drivers sized up
   slew_split: 17 nets within 10.0 of the slew limit, 15 split, 0 drivers sized up
   eco: 75 cells new or resized, 0 removed, 7 changed in place or master, 138 nets to route again

The ECO's detailed route went 2,038, 141, 87, 17, 16, 16, then 0 violations. The whole sign-off run ends
``SIGNOFF PASS cfa: 28 passed`` with setup +4.1 ps and hold +2.5 ps. The port buffer is sized up, and the worst
slew is now 0.3169 ns at ``u_station1.x[3]``'s data pin. check-clock passes, and check-flat fails on one segment:

::

   flat: scan out      from slice       u_slice1  SS  func   setup     -0.5 hold    265.1

The flat path shows the cause of the gap between flat timing and the top on the slices' views. From
``u_slice1``'s ``scan_out[2]`` the top net runs 141 um to its first buffer, and flat timing, which includes the
slice's own wire behind the pin, reads 475.5 ps of slew and 157.8 ps of wire delay there:

::

      43.1   15.0   42.3  595.3 v u_slice1/wire1410/Y (BUFx16f_ASAP7_75t_R)
            475.5  157.8  753.2 v wire5302/A (BUFx16f_ASAP7_75t_R)

The slice's timing view drives its output pin from a table of delay and slew against load, which leaves out the
resistance of the wire inside the slice, so the top on the views met the slew limit there and saw 46 ps more
setup slack. The flat figure is the closer one, and the pin is over the slew limit in it.

Run t14k: buffers beside the slice output pins
----------------------------------------------

t14k reran the ECO stage from t14's detailed route with a ``BUFx8`` beside each slice output pin whose top net
reaches farther than 50 um (cfeeb33, 6 threads). check-flat now also holds every pin of both levels to the slew
limit, and it failed on t14j's databases as it should, with 14 pins over at SS in func:

::

   flat: 14 pins over the slew limit, first {wire5302/A 480.11} {wire5304/A 419.54} {u_slice1/hold2729/A 374.90}

In t14k:

::

   block_outputs: 10 buffers beside the pins of cfa_slice
   eco: 85 cells new or resized, 0 removed, 7 changed in place or master, 158 nets to route again
   eco: 0 violations left by the router
   SIGNOFF PASS cfa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The ECO's detailed route went 2,143, 139, 89, 26, 21, 21, then 0 violations. Setup is +4.3 ps and hold +2.4 ps in
sign-off, with 51,505 cells; the worst slew is 0.3154 ns. check-flat:

.. list-table:: Flat timing and slew, t14j and t14k with s18h
   :header-rows: 1

   * - Figure
     - t14j
     - t14k
   * - scan-out segment of ``u_slice1``, setup at SS in func (ps)
     - -0.5
     - +28.7
   * - scan-in segment of ``u_slice1``, setup at SS in func (ps)
     - +6.9
     - +6.5
   * - pins over the slew limit at SS (func and shift)
     - 14 (func, one session run afterwards)
     - 11
   * - pins over the slew limit at FF
     - not run (check added after t14j)
     - 0

The 11 pins left are all hold buffers in the slices' pin strips behind ``cfg_bound`` inputs (worst
``u_slice1/hold2729/A``, 374.7 ps, behind ``cfg_bound[208]``). The bin bounds have no station: one register for
each bit drives all four slices, and 411 of the 1,024 slice pins lie more than 50 um from their driver (t14g).
The top on the slices' views sees only the pins' capacitance there. Buffering every one of them in the ECO stage was
judged too large a change for an incremental route, so the bounds need a station or pin buffers for each slice
before routing. check-flat fails on them, and it stands in ``signoff/pending``.

check-clock on t14k with s18h passes (SS: 82.1 ps of skew, 502.4 ps of insertion).

Release rehearsal r1: make signoff from an empty build
-----------------------------------------------------

r1 ran ``make signoff THREADS=8`` in a clean clone of 67027f6 with an empty ``build/``, from 01:58. At 02:58, while
the slice was in its detailed route and before either level's ECO stage ran, the clone was brought forward to
5fe9bec (records, pending and the ECO stage reading the shift mode first), so r1 is a rehearsal and not the
release run.

.. list-table:: Run r1 by stage
   :header-rows: 1

   * - Level
     - Stages
     - Result
   * - ``cfa_slice``
     - synthesis 01:58, clock tree 02:04 to 02:08, global route 02:12, detailed route to 03:07, ECO and finish to
       03:26, views to 03:27
     - the same as s18h: 1 router violation, cleared by the ECO stage's macro edge step; 16,363 cells; setup
       +8.6 ps; hold +22.4 and +4.5 ps (func), +18.6 and +7.1 ps (shift)
   * - ``cfa``
     - synthesis 03:29, clock tree 03:35 to 03:46, global route 04:00 (-14.4 ps), detailed route 35,745, 10,146,
       9,103, 1,306, 395, 115, 50, 25, 25, then 0 violations at 05:01
     - the ECO stage stopped at 05:16 in its detailed route

::

   [ERROR DRT-1231] Pin u_front.u_ingress.ingress_data\[218\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 214 DRT-1231
   make: *** [flow/cfa/block.mk:19: build/cfa/5_3_eco.odb] Error 1

Neither level's sign-off ran in r1, since ``make signoff`` runs the sign-off after both levels are built.

A retry was tried on r1's detailed route with the ECO stage of cfeeb33: catch the error, destroy the wires of every
net on the named cell and run ``detailed_route`` again in the same session. The same pin stopped the first pass
again (so the stop does not depend on the flow's ECO changes), and the second pass ran every iteration at 1,463
violations and ended there, so the retry was taken out again. The fix must keep the new cells off that pin's access,
or run the second route in a new session.

DRT-1231 in the ECO stage: a second session
-------------------------------------------

A probe of r1's route and of the retry's database found that neither the flip-flop nor any cell within 2 um of it
moved or changed, and that its SE net (``scanbuf_leaf_68_net``, 30 pins) kept its pins and wire. The router stops
with DRT-1231 when a worker's box holds a piece of a pin but none of the access points that pin access gave the
pin, which depends on the worker grid and not on the ECO's cells. The ECO stage now catches the error, writes the
pin's net to ``build/cfa/5_3_eco.reroute`` and runs itself again in a new session (at most three), which repeats
the repair and destroys that net's wire with the changed ones. Trial on r1's route (7 threads, eco.tcl of this
change):

::

   eco: session 1, 0 nets to route again in full
   eco: 117 cells new or resized, 0 removed, 26 changed in place or master, 220 nets to route again
   [ERROR DRT-1231] Pin u_front.u_ingress.ingress_data\[218\]$_DFF_P_/SE does not have access point
   eco: pin u_front.u_ingress.ingress_data\[218\]$_DFF_P_/SE has no access point, its net scanbuf_leaf_68_net is routed again in full in session 2
   eco: session 2, 1 nets to route again in full
   [INFO DRT-0199]   Number of violations = 2481.
   [INFO DRT-0199]   Number of violations = 191.
   [INFO DRT-0199]   Number of violations = 85.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 violations left by the router

The stage took 42 minutes, 15 of them in the second session's detailed route (13.2 GB peak). The repair in both
sessions gave the same figures (setup +6.6 ps and hold +16.5 ps at SS, hold +3.1 ps at FF, in func). Finish and
sign-off were not run on this database, because the release run rebuilds the top on the slice views of the next
section.

Slew limits on the slice's input pins
-------------------------------------

The 11 flat slew misses of t14k come from the slice's timing views. ``write_timing_model`` writes no
``max_transition`` on an input pin, and the top's SDC sets none, so the top's repair and sign-off check no slew at a
slice input. In flat timing of t14k one ``BUFx3`` (``place6354``) drove ``cfg_bound[208]`` of all four slices over
51.9 fF of wire:

::

   4   54.0  299.5  103.8  662.9 ^ place6354/Y (BUFx3_ASAP7_75t_R)
                    374.7   84.3  747.3 ^ u_slice1/hold2729/A (BUFx2_ASAP7_75t_R)

Inside the slice the wire from the pin to that hold buffer adds 0.02 ps of slew (18.24 ps at the port, 18.26 ps at
the buffer, on s18h's extraction), so the slew is the top's own. The views stage now gives every input pin of the
timing view a ``max_transition``: the kit cells' 320 ps less the largest slew that the wire inside adds from the pin
to its loads, rounded up to the next picosecond. On s18h that puts 316 of the 329 inputs at 319 ps and the tightest
at 307 ps (SS) and 299 ps (FF). The views are otherwise unchanged (the SS file differs from s18h's only in those
lines). The top's repair at placement and in the ECO stage and the top's sign-off then see each net into a slice
against the limit of the cells behind the pin. The release run r2 is the first top built on these views.

The ECO stage's shift-mode figure
---------------------------------

The ECO stage prints the worst slack of each mode after its repair, and on r1's route it read -2,744.2 ps of setup
in shift at SS (t14k: +2,490.9 ps), although sign-off times the shift mode separately and passed on every earlier
database. A new session on the ECO's database, with the same sequence of constraints (shift, func, the tightened
``scan_out`` delay, func, shift), reads the same figure from ``worst_slack`` and a TNS of -723,691.4 ps, while
``find_timing_paths -slack_max 0`` finds no path at all and the worst path that it reports has +2,511.1 ps
(``pt_tvalid`` to the ingress clock gate). The figure therefore comes from the timer's worst-slack bookkeeping after the modes are read over each other, not from a path
of the design, and the ECO stage's repair does not use it (it repairs in func only).

Release run r2
--------------

r2 started from an empty ``build/`` in a clean clone. The slice's stages through detailed route ran first, as
``make build/cfa_slice/5_2_route.odb THREADS=8`` at c7d2d2b (06:41 to 07:54), while the ECO stage's DRT-1231
handling and the views' input limits were tried on r1's databases. The rest ran as ``make -j2 signoff THREADS=8``
at c60bd47 (07:54 to 10:30), which found the slice's stages through detailed route up to date by content (the
commits between change none of their inputs).

.. list-table:: Run r2, first pass (c60bd47)
   :header-rows: 1

   * - Level
     - Stages
     - Result
   * - ``cfa_slice``
     - synthesis 06:42, clock balance 06:53, global route 06:57, detailed route to 07:54 (1 violation), ECO and
       finish to 08:10, views to 08:12, sign-off 08:12 to 08:16
     - the same as s18h and r1 (16,363 cells, setup +8.6 ps, hold +4.5 ps, 23.0 mW); the views' input limits
       at 307 ps (SS), 303 ps (TT) and 299 ps (FF) at the tightest pin; ``SIGNOFF PASS cfa_slice: 28 passed``
   * - ``cfa``
     - synthesis 08:14, placement 08:19 (47,499 cells), clock balance 08:30, global route 08:42 (-21.4 ps,
       51,494 cells), detailed route 34,757, 10,597, 9,283, 1,143, 329, 147, 56, ... then 0 violations after 21
       iterations at 09:37, ECO to 10:03, finish 10:04
     - ECO: setup -26.1 to +14.1 ps, 45 cells new or resized, 106 nets routed again, 0 violations, no DRT-1231;
       51,507 cells; ``SIGNOFF FAIL cfa (not signed off): 27 passed; failed: clocks, electrical``

With the views' input limits, the top's global-route repair found 92 slew violations (r1: 250) and the ECO stage's
split 5 nets (t14k: 45); no slice input is over its limit in sign-off or in flat timing. What failed:

::

   clocks      port_skew/func/SS/clk: 0.047389 ns (at most 0.04685), ob_tuser[7]$_SDFFE_PN0P_/CLK at 0.3802, mean 0.4276; 3 of 663 port registers over
   electrical  slew/func/SS: 2 pins over; worst u_station3.label[2]$_DFF_P_/D 0.3304 ns (at most 0.32), _56937_/Y 0.3244 ns (at most 0.32)
   check-flat  flat: FAIL 2 pins over the slew limit, first u_station3.label[2]$_DFF_P_/D 330.37 ps
               flat: FAIL scan in to slice u_slice3: setup slack -23.1 ps
   check-clock clock: FAIL global skew 100.0 ps is over 100 ps      (SS; TT 80.5 ps, FF 77.2 ps)

check-targets, check-four-state and check-scan passed. The record check passed (setup +14.1 ps against +4.3 ps
recorded, power 115.75 mW against 115.70 mW).

Causes, from the reports and probes of r2's databases:

- Slew: ``_56937_``, an ``INVx1``, drives ``u_station3.label[2]`` 81 um away. Its net has 22.6 fF in the ECO
  stage's extraction and 25.0 fF in the final one, after fill; the ECO stage's split looked only at nets within
  10 ps of the limit.
- Scan-in: ``scan_in[25]`` reaches ``u_slice3`` through a ``BUFx3`` with 150 ps of slew at the slice pin, and the
  five hold buffers behind the pin take 209 ps in flat timing. The slice view's setup table for the pin is scalar,
  so the top on the views does not see the slow edge.
- Clock: three egress registers sit on a leaf that came early in this tree; the same register
  (``ob_tuser[7]``, 406.5 ps flat at SS) is the earliest of all, against the latest at 506.5 ps.

Fixes in the ECO stage (31c7af0): on the top, registers more than 35 ps before the registers' mean get a pad buffer
(the partial trial on r2's route padded 3), the scan inputs' functional budget is tightened by the flat-to-view
margin as the scan outputs' already was, and the split looks 15 ps further. All three apply to the top only, so the
slice's ECO repeats its result.

r2's second pass (31c7af0) reran ``make -j2 signoff`` in the same build at 10:40. The slice's ECO stage ran again
(its stamp names the stage script) with the same result, and the slice passed again (``SIGNOFF PASS cfa_slice: 28
passed``). The top's ECO stage padded 3 registers, split 22 nets and sized up 6 drivers, and its detailed route
stopped once on DRT-1231:

::

   [ERROR DRT-1231] Pin u_reduce.pair_data\[181\]$_DFF_P_/D does not have access point
   eco: pin u_reduce.pair_data\[181\]$_DFF_P_/D has no access point, its net u_reduce.g_pair\[1\].u_add.sum\[53\] is routed again in full in session 2
   eco: session 2, 1 nets to route again in full
   [INFO DRT-0199]   Number of violations = 1310.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 violations left by the router

Finish gave 51,529 cells and +14.2 ps. The run ended at 12:15 with ``SIGNOFF PASS cfa_slice: 28 passed`` and
``SIGNOFF FAIL cfa (not signed off): 28 passed; failed: electrical``; of the own checks only check-flat failed
(check-clock: 82.8 ps at SS, 73.9 at TT, 76.0 at FF).

.. list-table:: r2, first and second pass of the top
   :header-rows: 1

   * - Item
     - First pass (c60bd47)
     - Second pass (31c7af0)
   * - port skew at SS (sign-off, at most 46.85 ps)
     - 47.4 ps, 3 registers over
     - clocks passes (10 of 10)
   * - pins over the slew limit (sign-off and flat, SS)
     - 2, worst 0.3304 ns
     - 2, worst 0.3227 ns (``slew_split_2212061/A``)
   * - scan-in segment of ``u_slice3``, flat, SS func
     - -23.1 ps
     - +10.2 ps
   * - least flat setup of the whole design, SS func
     - -23.1 ps
     - +8.6 ps (inside a slice)
   * - setup and hold at sign-off
     - +14.1 ps, +3.8 ps (FF)
     - slack passes (36 of 36)

The two pins left lie on one net: ``u_station1.label[5]``'s flip-flop (an ``SDFHx1`` at x = 199.5 um) drives an
``INVx1`` 51 um to its west and the split's buffer ``slew_split_2212061`` 78 um to its west. The split puts its buffer
at the centre of the farther loads, which here is the far end of the net, so the flip-flop still drives the whole
wire. A split that puts the buffer between the driver and the loads, or a copy of the station's register for the
far load, is the next fix; neither was run.

check-clock on the second pass: 82.8 ps of skew and 506.8 ps of insertion at SS (first pass 100.0 ps).
``make handoff`` ran on the second pass's final databases (11:51 to 11:57) and passed; its manifest names 31c7af0
with a clean tree. Short excerpts of both passes' sign-off logs are in ``excerpts/r2_signoff.txt``.

Register outputs buffered beside the register (trial r2t)
---------------------------------------------------------

Of the 22 nets that r2's second-pass split changed, 12 are driven by a top flip-flop (an ``SDFHx1``, whose only
output is QN). Read on r2's final database at SS, the flip-flop still drove the split's buffer 57 to 78 um away on
each of them, and they read 236 to 323 ps at the far pin. The split gives the farther half of the loads a buffer at
their centre, so a register with two loads, both far, keeps the whole wire. Some lines of that probe (net, driver,
loads, nearest and farthest load in um, worst slew in ps):

::

   _05659_  SDFHx1_ASAP7_75t_L  2  52.0  78.2  322.7
   _05286_  SDFHx1_ASAP7_75t_L  2  10.9  69.2  301.9
   _05270_  SDFHx1_ASAP7_75t_L  2  19.9  62.6  296.4
   _05834_  SDFHx1_ASAP7_75t_L  2  18.9  60.8  295.7

The ECO stage (924ebc8) now gives every top net within the split's margin that a register drives a ``BUFx4`` beside
the register for all its loads, ahead of the split. The trial r2t ran the stage on r2's detailed route in a scratch
copy (8 threads), then finish, then ``signoff run signoff/cfa.toml --only slack,electrical,clocks`` with the slice's
r2 views:

::

   eco: 12 register outputs within 25.0 of the slew limit buffered beside the register
   slew_split: 17 nets within 25.0 of the slew limit, 10 split, 6 drivers sized up
   eco: after repair func SS setup 14.1 ps
   eco: 54 cells new or resized, 0 removed, 20 changed in place or master, 105 nets to route again
   [ERROR DRT-1231] Pin u_reduce.pair_data\[181\]$_DFF_P_/D does not have access point
   eco: 0 violations left by the router
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   slew/func/SS: 0 pins over; worst u_fold.add_stored[40]$_DFF_P_/D 0.301 ns (at most 0.32)

The electrical check failed only on the pending row ``cfa:electrical``, under which nothing failed any more, so the
row was dropped (d63f392). The DRT-1231 stop is the same as in r2's second pass, and the second session routed to
0 violations again. Finish gave 51,528 cells and +14.1 ps; sign-off's hold figure is +3.6 ps. check-flat and
check-clock were not run on the trial.

.. list-table:: Worst slew at SS, r2's route
   :header-rows: 1

   * - Run
     - Worst pin
     - Slew
   * - r2, first pass
     - ``u_station3.label[2]/D``
     - 0.3304 ns
   * - r2, second pass
     - ``slew_split_2212061/A``
     - 0.3227 ns
   * - r2t
     - ``u_fold.add_stored[40]/D``
     - 0.301 ns

Release run r3
--------------

r3 is one ``make -j2 signoff THREADS=8`` from an empty ``build/`` in a clean clone, followed by ``make handoff``.
It started at 12:55 at 924ebc8 (the ECO stage with the register-output buffers). At 13:47, while the slice was in
detailed route and before any sign-off step ran, its checkout was moved to d63f392, whose only change is the removal
of the two rows of ``signoff/pending`` that the trial r2t had cleared. No build stage reads that file, so every stage
ran on the same inputs as at 924ebc8. ``make signoff`` ended at 16:24 (3 h 29 min) with exit 0 and ``make
handoff`` at 16:28 with ``handoff: PASS``.

.. list-table:: Run r3
   :header-rows: 1

   * - Level
     - Stages
     - Result
   * - ``cfa_slice``
     - synthesis 12:55, clock balance 13:06, global route 13:09, detailed route to 14:01 (1 violation, as in r2),
       ECO and finish to 14:17, views to 14:19, sign-off to 14:24
     - 16,363 cells, setup +8.6 ps, hold +4.5 ps (FF), 23.0 mW, IR 0.98%; ``SIGNOFF PASS cfa_slice: 28 passed``
   * - ``cfa``
     - synthesis 14:22, placement 14:27, clock balance 14:39, global route 14:49, detailed route 34,757, 10,597,
       9,283, 1,143, 329, 147, 56, ... then 0 violations after 21 iterations at 15:33, ECO (two sessions) to
       16:06, finish 16:07, sign-off and own checks to 16:24
     - ECO: 3 registers padded, 12 register outputs buffered, 10 nets split, 6 drivers sized up, DRT-1231 once on
       ``u_reduce.pair_data[181]/D`` and a second session to 0 violations; 51,528 cells, setup +14.1 ps, hold
       +3.6 ps (FF), 115.8 mW, IR 1.81%; ``SIGNOFF PASS cfa: 29 passed``

Every stage through the top's detailed route gave the same reports as r2, and the top's ECO, final netlist, flat
timing and clock reports are the same as the trial r2t's, so the flow repeats its result at 8 threads from an empty
build. The own checks:

::

   check-targets pass
   check-four-state pass
   check-scan pass
   check-flat pass
   check-clock pass
   signoff: both levels pass and every own check passes

check-clock: 82.8 ps of skew and 506.8 ps of insertion at SS, 74.0 ps at TT and 76.1 ps at FF. check-flat: least
bus-segment setup +10.4 ps (scan-in of ``u_slice3``, SS func), least hold +7.0 ps (drain data of ``u_slice1`` at
FF), no pin over the slew limit.

A ``signoff run signoff/cfa_slice.toml --record`` on r3's slice (``build/signoff/record_cfa_slice``, 15:58 to 16:05,
``SIGNOFF PASS cfa_slice``, the same figures as ``runs/signoff.csv`` already held) was written beside the make run's
own slice report before the top's sign-off started, and the top's levels check read that report (``cfa_slice``:
``build/signoff/record_cfa_slice/report.json says PASS``). Both reports judge the same slice databases. With that
folder moved out of ``build/signoff``, ``signoff run signoff/cfa.toml --only levels`` on r3 reads the make run's own
report and passes (``build/signoff/cfa_slice/report.json says PASS``).

``runs/signoff.csv`` was then recorded from r3's databases by ``signoff run signoff/cfa_slice.toml --record``
(unchanged figures) and ``signoff run signoff/cfa.toml --record`` (16:28 to 16:51, ``SIGNOFF PASS cfa: 28 passed``,
record not applicable in that mode). The top's rows moved from t14k's figures to r3's:

.. list-table:: Top rows of ``runs/signoff.csv``
   :header-rows: 1

   * - Figure
     - t14k
     - r3
   * - setup slack (ns)
     - 0.004283
     - 0.014121
   * - hold slack (ns)
     - 0.002363
     - 0.003625
   * - power (mW)
     - 115.697
     - 115.762
   * - cell area (um²)
     - 7471.35
     - 7471.86
   * - wire length (um)
     - 558898
     - 559578

A second run, r4, started at 13:47 from an empty build at d63f392 in another clone, with ``nice``. Its slice ended
``SIGNOFF PASS cfa_slice: 28 passed`` with the same figures and the same detailed route (1 violation). It was
stopped at 15:20 in the top's global placement, because beside r3 it would not have ended within the session.

Short excerpts of r3's sign-off logs and own checks are in ``excerpts/r3_signoff.txt``.
