ECO 1 on the routed top: ob_tvalid reset from the pin (e1, r5)
================================================================

Release 1.1 resets ``ob_tvalid`` from the ``rst_n`` pin at R1 as well as from the egress's reset copy at R3. The
change is one AND gate in front of the register's D pin, whose second input is ``rst_n`` carried across the die. It
is made by ``make cfa_eco1-final`` on release 1.0's final top (``build/cfa/6_final.odb``), with the slice unchanged.
Trial e1 ran the stage scripts by hand on a copy of release run r3's build. The release run r5 ran them by make
from an empty build.

What the stage does
-------------------

``flow/eco1/edit.tcl`` finds the register by following ``ob_tvalid`` back from its port through buffers and
inverters (``ob_tvalid$_SDFFE_PN0P_``, an SDFHx1) and the ``rst_n`` net at its pin, which drives only the port
buffer. It adds the gate beside the register and a repeater chain from the pin, one repeater beside the port buffer
and one every 90 um along the line to the gate. Each new cell goes into the run of abutting fillers nearest its aim,
on a legal site of a row within 12 rows, and only the fillers under it are taken out. No cell of release 1.0 moves
and no clock net is touched. The route stage makes the same edits inside an incremental global route, destroys the
wires of the two changed nets, and routes in detail. The finish fills the open sites with new fillers, writes the
database, DEF, netlist and GDS, and extracts.

.. list-table:: New cells (e1)
   :header-rows: 1

   * - Cell
     - Master
     - Place (um)
     - Aim (um)
   * - ``eco1_reset_repeater_0``
     - BUFx12f_ASAP7_75t_SL
     - 0.108, 63.720
     - 0.5, 64.0
   * - ``eco1_reset_repeater_1``
     - BUFx12f_ASAP7_75t_SL
     - 77.004, 75.600
     - 77.5, 75.4
   * - ``eco1_reset_repeater_2``
     - BUFx12f_ASAP7_75t_SL
     - 153.036, 87.480
     - 154.5, 86.9
   * - ``eco1_reset_repeater_3``
     - BUFx12f_ASAP7_75t_SL
     - 228.960, 98.280
     - 231.6, 98.3
   * - ``eco1_tvalid_reset``
     - AND2x2_ASAP7_75t_SL
     - 308.556, 109.620
     - 308.7, 109.0

The stage took out 39 fillers and routed 7 nets: ``rst_n`` (the pin's net, now with two loads), ``_09314_`` (the
register's old next state, now the gate's A input), ``eco1_tvalid_next`` and the four repeater nets.

Judging the path at placement
-----------------------------

The first placement tapped the port buffer's output and used six LVT BUFx8 repeaters 65 um apart. Its path report on
placement parasitics read -81.8 ps at SS:

::

   468.0  975.1 v input external delay
    54.1 1030.4 v port_buffer_15812028/Y (BUFx2_ASAP7_75t_L)        slew 117.7, 23.8 fF
    60.7 1091.7 v eco1_reset_repeater_0/Y (BUFx8_ASAP7_75t_L)
   ...
    28.1 1396.0 v eco1_tvalid_reset/Y (AND2x2_ASAP7_75t_L)
                1314.2   data required time
                 -81.8   slack (VIOLATED)

The launch counts from the mean clock arrival (late, 507.1 ps at the reference register), and the register's own
clock arrives at 424.7 ps early-derated, so the clocks alone take 82 ps of the 937 ps before the 468 ps input budget,
28 ps of uncertainty and 19.5 ps of setup. That leaves about 340 ps from the pin to D. The port buffer is a BUFx2 that
also drives the 114 um net to ``rst_n_q``, and its 118 ps slew slowed the first repeater. The second placement starts
at the pin beside the port buffer and uses four SLVT BUFx12f 90 um apart with an SLVT AND2x2, and read +103.7 ps at SS.
That is the stage as committed.

Result
------

.. list-table:: The new path, rst_n pin to ob_tvalid's D (ps)
   :header-rows: 1

   * - Run
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - first placement (BUFx2 tap, six LVT BUFx8)
     - -81.8
     - not read
     - not read
     - not read
   * - e1 placement
     - +103.7
     - +132.3
     - +195.3
     - +94.8
   * - e1 routed and extracted
     - +156.1
     - +115.5
     - +247.9
     - +78.3

The detailed route read 59 violations after its first iteration, 1 after the second and 0 after the third, in 15
minutes with 8 threads (no DRT-1231). The design's worst slacks are the release's: +14.1 ps setup at SS and +3.6 ps
hold at FF in func, +2,514.5 ps and +4.2 ps in shift. The ECO adds 5 of the top's 51,533 cells, and 28 of them are
now SLVT. The routed picture does not change visibly, so the README keeps release run r3's.

Release run r5
--------------

Run r5 was one ``make -j2 signoff THREADS=8`` from an empty ``build/`` in a clean clone, started at commit bc6533e
(21:34) and ended at 01:51 with ``signoff: all three sign-offs pass and every own check of both releases passes``.
Its checkout moved to a18b1e2 at 22:27, during the slice's detailed route, for documents, records, the ECO's goals
and ``runs/signoff.csv``, which no stage reads. A first start at d9dda21 lost its slice route to the kernel's
out-of-memory killer (other runs shared the machine), and a second stopped at once because the ECO's placement stamp
hashed the top's final stamp before the top was built. The stamp then got that stamp as a prerequisite (bc6533e).

r5 rebuilt release 1.0 exactly: its slice route and its top's final database equal r3's byte for byte. Its ECO
database equals trial e1's byte for byte. Its GDS has the same size as e1's and differs in 1,104 bytes from the header
on, as the stream's dates do, so the drc draws below, which read e1's GDS, apply to r5's layout.

::

   SIGNOFF PASS cfa_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cfa: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS cfa_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
   frozen pass: ports, pins, pin_order, outline, placement, clock_tree 0 changes
   goals pass: cells_added 5 (at most 5), cells_moved 0, cells_resized 0, cells_removed 0, nets_rerouted 8 (at most 10)
   levels pass: build/signoff/cfa_slice/report.json says PASS
   cfa_eco1-check-four-state pass, cfa_eco1-check-scan pass, cfa_eco1-check-flat pass, cfa_eco1-check-clock pass

The lock check is not applicable in the clone, which has no lock beside it. It passes in the project's checkout. The
ECO's flat timing equals 1.0's within 6.3 ps on every segment (scan-in hold of ``u_slice0`` at SS, 137.7 to 144.0 ps). The least bus segment slacks stay +10.4 ps of setup (scan-in of ``u_slice3``) and +7.0 ps
of hold (drain data of ``u_slice1`` at FF), and check-clock reads 82.8 ps of skew and 506.8 ps of insertion at SS.
The mutant check passed with two control survivors of 1.0's RTL: ``u_slice1.reset_n_q`` stuck at 1 for
``clear_valid_q``, without a proof as in 1.0, and ``u_drain_seq.active`` stuck at 1 in ``label_done``, which the
project's proof ``formal/drain_seq_idle`` shows equivalent and which the check's own proof settled in e1 but not in
r5.

Sign-off of trial e1
--------------------

``signoff run signoff/cfa_eco1.toml`` on e1 passed every check that it had reached by the time of writing except
frozen, which failed only on its ``except`` list: the check does not count fill as placement, so the 39 fillers taken
out under the new cells matched no change. The list was removed. equiv proved the ECO's netlist against the patched
RTL's synthesis, and gatesim passed every bench run on both netlists from three random starts and from all ones.

Tests seen to fail
------------------

The test patch (``eco/cfa_eco1/03_tests.patch``) was applied alone to a copy of the sources, on the RTL of release
1.0, and the bench and the four-state run were run with ``signoff run signoff/cfa_eco1.toml --only design,bench`` and
the copy's ``tests/four_state/run.tcl``:

::

   FAIL bench 13 of 15 items passed
   BENCH FAIL: reset: ob_tvalid is 1 after reset edge R1 at cycle 2861
   BENCH FAIL: reset_random: ob_tvalid is 1 after reset edge R1 at cycle 1411
   ERROR: edge 1: ob_tvalid is x after reset edge R1
   ERROR: edge 2: ob_tvalid is x after reset edge R2
   four_state: FAIL 2 error lines in the simulation

The other ten bench runs pass there, because only ``clear`` resets in mid-run among them and it has no beat on offer
at R1. With the RTL patch as well, all 12 runs and the four-state run pass. The later checks of the bench (no beat
after R1, ``ob_tvalid`` low until a new batch's output) were never seen failing on a design, because the check at R1
trips first on the 1.0 RTL.

The latency assertion (``eco/cfa_eco1/02_point_latency_assertion.patch``) was run on a scratch copy of the patched
sources with one more register on lane 2 between the front and ``u_station2``:

::

   FAIL bench 0 of 12
   %Error: cfa.sv:507: Assertion failed in cfa_tb.dut.g_point_check[2]: station 2: point 0 x 0000 y 0000 z 0000,
   expected 1 x 135e y ecd5 z 0009 from the ingress register

With only x, y and z delayed there, all 12 runs fail on the same assertion, which no other assertion sees. Without
the new assertion, that copy fails only at the output compare (``output beat 0 ... differs at cycle 1456``). A
register added between ``u_station<k>`` and the slice's ``pt_`` pins still passes every bench run, and only the
latency proof finds it. The patch leaves the synthesized netlist byte for byte as it was.

DRC on more windows
-------------------

The drc check of a sign-off run takes a draw of 10 um windows, 126 of the top's 630 and 36 of the slice's 119. The
ECO's final GDS and the slice's final GDS were each checked with four more draws, ``signoff run CONFIG --only drc
--seed N`` for N = 1 to 4, each with its own ``--out``. The ECO's runs read trial e1's GDS, whose SHA-256 begins
c2b18857. Distinct windows were counted by the bounding box of each window file's device layers, which is the same
for the same window in two runs (36 and 126 distinct boxes in every single run).

.. list-table:: DRC draws
   :header-rows: 1

   * - Level
     - Runs
     - Windows checked
     - Distinct windows
     - Found
   * - ``cfa_eco1`` (top with the ECO)
     - the sign-off run of e1 and seeds 1 to 4
     - 5 × 126 = 630
     - 237 of 630
     - no violation. 61,941 to 63,870 markers a run in the 17 rules (18 in seed 1) that stock blocks break too,
       which the check does not judge
   * - ``cfa_slice``
     - the sign-off run of r3 and seeds 1 to 4
     - 5 × 36 = 180
     - 71 of 119
     - no violation. 9,484 to 11,039 markers a run in 13 stock rules

The draws overlap more than independent uniform draws would, which give about 423 and 99 distinct windows. A window
file with no device shapes would count once however often it was drawn.
