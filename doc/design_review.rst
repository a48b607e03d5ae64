==============================
Olallieberry-CFA design review
==============================

The plan was reviewed before any design work against the requirements, by working concrete cases through it. Every
finding below was shown with a failing case and fixed in the specification, or kept with a written reason. The last
column names the testbench run (by its plusarg) or the flow run that covers it. Rows R1 to R10 come from the review
of the plan, and rows S1 and S2 from writing the specification. All ten testbench runs (``+test=workload``,
``merges``, ``markers``, ``backpressure``, ``limits``, ``reset``, ``clear``, ``overflow``, ``random`` and
``forward``) pass at BINS = 16.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - ``ob_tready`` is low from batch N's marker on. N's drain ends and the stream reopens, batch N+1 is one beat
       and a marker, and its drain writes the first member of each group into the record store without reading,
       over N's unsent records. They then leave carrying N+1's data.
     - high
     - The sequencer starts a drain only after the egress has sent the previous batch's status beat. The egress
       keeps a queue of completed roots.
     - ``+test=backpressure``, ``+test=limits`` with ``ob_tready`` held low
   * - R2
     - A beat holds {point label 5, marker, merge (9, 3), point label 9}. The merge changes batch N's table and the
       point is written into slice 3 and drained with N, so N joins two obstacles and N+1 loses a merge and a point.
     - high
     - The marker closes the batch after the lanes before it. The ingress splits the beat and holds the later lanes
       until the stream reopens.
     - ``+test=markers`` (marker in each lane with later lanes busy), ``+test=random``
   * - R3
     - Batch N runs with a cluster limit of 10 and a packet inside N sets 1,000. N+1 opens when N's drain ends, and
       N's last root, judged about 9 cycles later, is dropped under 1,000. N's status counts restart before its
       status beat leaves.
     - high
     - A batch opens with its first point or merge, and a configuration packet applies to the first batch that opens
       after it. The cluster limit, point count and flags are latched at the marker into a batch context that
       travels with the drain and the egress.
     - ``+test=limits``, with ``ob_tready`` high and held low
   * - R4
     - At SS a 7-bit compare and select takes about 175 ps. Lane 3 needs the previous beat's map and lanes 0 to 2 in
       series (about 700 ps), and the update of 128 entries adds about 280 ps, about 1,190 ps with flip-flop overhead
       against 937 ps.
     - medium
     - The correction may take cycles 2 and 3, and each beat's merges are composed into a registered map that
       updates the table one cycle later. The point latency stays at 5 cycles. As built, the correction fits cycle 2
       with all compares made at once and a lane-order chain of one-hot picks.
     - timing of the root table, +100.4 ps placed (run t3) and +36.4 ps on global routes with the clock tree
       propagated (run t7), ``+test=merges`` (merges within one beat, in consecutive beats and in every beat),
       ``+test=random``
   * - R5
     - Eight record-store macros are 8 × 16.72 = 134 um wide and their pin channels need about 26 um more, 160 um
       against the 156 um east of the band's center. A 33 um band holds one row, and BINS of 9 or more needs a fifth
       pair.
     - high
     - The band grows to about 50 um (slices about 160 × 57 um, die about 328 × 164 um). The record store has one
       macro per record word and one pair per drain beat, in two rows at the band's east end, clear of the east
       slices' pins. At BINS = 16 the record store is ten macros in five mirrored pairs, and the slice places a pin on
       every free M5 track, so the east slices' data pins end at 202.2 um and the store's halo starts at 204.2 um.
     - the floorplan check in CI (``make check-targets``, run t3, with every pin on a routing track since t8), the
       placed layout picture; the top's global route with the store in two rows had no overflow (runs t5 to t8)
   * - R6
     - The table held the identity only when a batch opened, and the clearing drain runs before any batch, so in a
       four-state simulation its roots and ``pt_tready`` are unknown after reset. Banks behind clock gates get no
       edge in reset if the enable leaves reset out, and the first drain request meets the slices' reset release
       with no margin.
     - medium
     - The table resets to the identity. The clearing drain walks labels in plain order and starts a few cycles after
       the slices leave reset. A clock gate in front of a bank with a reset value is enabled during reset.
     - the four-state reset simulation (``make check-four-state``, passes), ``+test=reset``, ``+test=clear`` (every
       label after a reset); the testbench on the slice's netlists from three random starts and all ones
       (sign-off's gatesim, run s15, passes since the assertions wait for the first reset)
   * - R7
     - 937 − 470 − 28 = 439 ps was counted from the clock pin, which seemed to leave nothing after a clock tree of
       400 to 500 ps for the egress registers' output and the route to the pin.
     - none
     - No change. Port budgets count from the mean clock arrival, so the insertion cancels. The egress registers sit
       by the east edge, each slice's clock pin is at the middle of its band edge and the insertion target is about
       450 ps.
     - sign-off port timing of ``ob_`` and ``pt_`` at SS and FF, the skew and insertion check; the slice's port
       registers sit within 46.9 ps of the mean at every corner (sign-off's clocks check, run s15), the top's wait
       for its routed database
   * - R8
     - The registers that the plan names add up to about 3,500 flip-flops in the top before the fold, the sequencer,
       the configuration, the bin boundaries and the status, about 4,500 in all.
     - low
     - The top's estimate is 4,500 flip-flops, in 8 chains of at most 700. The first synthesis at BINS = 16 gave
       6,640, and the top now has 12 chains (576 flops each in run t3).
     - the flip-flop count of the first synthesis, the scan chain check in CI, ``make check-scan``
   * - R9
     - ``fakeram7_128x64`` has a typical view only, like the 1R1W macro, but only the latter was derated, so the fold
       and egress reads were timed about 22 ps short.
     - low
     - Both macro types are derated 10%, and the figures that rest on them are marked as estimates.
     - sign-off's constraint check at both levels (the slice's passes, run s15; the top's waits for its routed
       database)
   * - R10
     - The platform's model of ``fakeregfile_128x64`` is a single-port model that ORs each write into the old word,
       so a clear would never clear.
     - low
     - The project writes models of both macros, with plain write and registered read, and the sign-off
       configuration names them.
     - ``+test=clear`` (every label of every lane after a drain and after a reset), the testbench on netlists with
       those models
   * - S1
     - Merge beats arrive in consecutive cycles. Each beat's correction needs the composed map of the beat right
       before it, which is finished only in the cycle in which it is needed, so the chain (previous map, three lanes,
       composition, about 875 ps) recurs every cycle and the two-cycle correction cannot hold it.
     - medium
     - A pass with merges waits in the ingress register until the table has absorbed the map of the previous merge
       pass, 3 cycles after it. Beats without merges keep the full rate.
     - ``+test=merges`` (the chain 5 to 9, then 9 to 3 and 5 to 7 in the next beat, giving one obstacle at root 7;
       merges in consecutive beats and in every beat), ``+test=workload`` (4,000 points per 1,000 cycles), placed
       timing of the root table (run t3, +100.4 ps)
   * - S2
     - A marker arrives with no batch open. One reading ignores it, the other closes an empty batch, and the two
       give a different number of status beats and batch numbers.
     - medium
     - Every marker closes a batch, an empty one if none is open. It drains as usual and sends a status beat with a
       count of 0, and the batch number advances.
     - ``+test=markers`` (markers with no open batch, two markers in a beat)
