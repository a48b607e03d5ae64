==============================
Olallieberry-CFA design review
==============================

The plan was reviewed before any design work against the requirements, by working concrete cases through it. Every
finding below was shown with a failing case and fixed in the specification, or kept with a written reason. The last
column names the testbench run (by its plusarg) or the flow run that covers it. Rows R1 to R10 come from the review
of the plan, and rows S1 and S2 from writing the specification. All ten testbench runs (``+test=workload``,
``merges``, ``markers``, ``backpressure``, ``limits``, ``reset``, ``clear``, ``overflow``, ``random`` and
``forward``) pass at BINS = 16 on the design before the reset change of C2.

Rows C1-1 to C3-3 come from the review of three later changes to the architecture: the clock structure and the split
of its budget between the levels (C1), the reset distribution (C2) and one station per slice for each bus (C3). A
fix marked open is accepted but not built or not yet covered by its run.

Rows E1-1 to E1-13 come from the review of release 1.1's change, the reset of ``ob_tvalid`` from the ``rst_n`` pin at
R1, made as an ECO on the routed top of release 1.0. The review worked the cases through the specification, the
RTL patch and a small simulation of the egress, before the ECO was built. Its timing row used the routed top of
release 1.0.

Rows E2-1 to E2-10 come from the review of release 1.2's change, the spare gates and flip-flops that a
placement-preserving ECO adds to the base layers of the slice and the top. The review worked the cases through the
specification, the spare scripts and the sign-off configurations, on the trial databases with the groups placed and
on the routed databases, parasitics and reports of releases 1.0 and 1.1. Its timing rows come from trial connections
of the placed spares, timed at SS and FF on the released parasitics with each new wire taken as its capacitance
alone, and its sign-off rows from single sign-off checks run on copies of the trial databases.

Rows G2-1 to G2-7 come from the review of the 1.2 GHz grade's plan, worked through the specification's section on
the grade, the grade's scripts and constraints, and the reports of trials h1 and h2, with short timing and grid
sessions on release 1.2's top. Each row gives the grade's fix and the run that shows it.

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
   * - C1-1
     - The slice window of 50 ps includes the 40 ps macro lead, which leaves the flip-flops at most 10 ps above their
       own mean. Run s16 measured the latest flip-flop 46.4 ps above the mean (286.8 against 240.4 ps), a window of 86.4
       ps with the lead, and pad buffers only delay early leaves.
     - high
     - The split is re-cut: a slice window of 55 ps that holds the macros with their lead, a top widening of 15 ps on
       each side and 10 ps between the slice clock pins, 95 ps in the worst case.
     - the slice's clock check at CTS and global route (window with the macros), then ``make check-clock`` at SS at
       global route and extracted. Run s18: the slice's clock pins span 70 ps (over its 55 ps); run t13 with s18 at
       global route: 75.8 ps of skew at SS. Extracted: open
   * - C1-2
     - The top's registers may arrive at the slice pin arrival plus the slice's latest plus 20 ps, 330 + 250 + 20 = 600
       ps, over the 595 ps insertion limit. The stated 580 ps leaves out the widening.
     - medium
     - The slice pin arrival is capped at 310 ps, so the worst case is 310 + 255 + 15 = 580 ps.
     - the insertion line of ``make check-clock`` at SS: 502.4 ps on run t13's global routes with s18; extracted:
       open
   * - C1-3
     - The east drivers cannot stand at the slice clock pins. At x = 262.1 um the record-store macros of words 2 and 8
       cover y 62.64 to 84.24 um and 89.10 to 110.70 um, and the 1.08 um gap to the slices lies inside the 1.0 um macro
       halo. The east legs would be 25.1 um wires over macros while the west legs are buffered at the pins, and only the
       east branch carries the store and egress taps.
     - medium
     - All four slice drivers stand at mid-band height at the split, the east pair in the strip between the store's
       rows, with equal legs of about 25 um to each pin, built by the top's clock script.
     - ``make check-clock`` (slice pin spread at most 10 ps, slew at each pin) at global route and extracted: the four
       pins within 5.1 ps on t13's global routes (291.7 to 296.8 ps at SS); extracted: open
   * - C1-4
     - Judging each tree at global route cannot run as the check stands. ``make check-clock`` reads the final netlist
       and SPEF and fails on a missing file, and no SPEF exists at global route. The top's own report counts a slice as
       pin arrival plus mean and does not see the slice's spread.
     - low
     - A make target writes the top's netlist and SPEF after global route with ``estimate_parasitics -global_routing``,
       and ``make check-clock`` runs on them.
     - ``make check-clock`` on the global-route parasitics of run t9, which fails as it should (skew 153.9 ps, insertion
       588.7 ps at SS)
   * - C1-5
     - The slice pin budget of 330 ps has no margin. Every leg of the H is 369.8 um, as long as the Manhattan path to
       the northeast pin, whose stock tree took about 330 ps, so the planned 500 ps needs the scripted trunk to be about
       30 ps faster than the stock tree.
     - low
     - The trunk's stages are listed in the specification, and the pin arrival of 310 ps is judged by
       ``make check-clock`` at global route.
     - the CTS report of trunk and branch arrivals, ``make check-clock`` at global route: slice pins at 291.7 to
       296.8 ps on t13's global routes (SS)
   * - C2-1
     - The root table had one clock gate, whose enable ``!rst_n || reopen || map_valid`` is cloned by the flow into
       copies of at most 24 registers that share one enable net (896 entry flip-flops, 87 failing endpoints in run t8).
       A reset copy for each quarter feeding that one OR would fix only the data path, and the enable net would still
       span the band's west half.
     - medium
     - Each quarter of the table has its own clock gate, its own enable, its own reset copy and a kept copy of
       ``map_valid`` (``g_part[q]`` in ``cfa_root_table``), so no enable net spans the table.
     - ``+test=merges`` and ``+test=random`` (pass), the synthesized netlist (four gates and four ``part_map_valid``
       registers). The flat timing of the segment from the copies to the table's gate enables (t8: −41.4 ps) is open.
   * - C2-2
     - Kept copies merge unless the keep sits on the process, and a keep on a vector does not stop synthesis from
       merging its equal bits. The four request stations of the design before C3 (one block each, no keep) were merged
       into one register, and the proposal said neither how the copies are written nor how a merge would be seen.
     - medium
     - Every reset copy and every station register is a register of its own in a ``(* keep *) always_ff`` block, and the
       four table copies, which would otherwise be equal bits of one vector, are in separate blocks. The synthesized
       netlist was checked by name: 11 registers hold the reset (``rst_n_q`` and ten copies), each ``u_station<k>``
       holds 198 registers, and the request stations hold 44 registers against 11 before. The synthesis stage counts
       them by name and stops the flow when one is missing or merged (``flow/stages/kept_registers.tcl``).
     - the top's synthesis on the changed RTL (7,104 flip-flops against 7,051 before), and the count check, which
       fails on t9's netlist (before the change) and on copies with a register renamed or doubled
   * - C2-3
     - The stations had no reset source in the proposal. Left on ``rst_n_q``, the lane, request and data valid bits of
       the stations would each be one register fanning out across the band from the west edge.
     - low
     - The reset station of each slice also resets the valid bits of that slice's stations, with the timing of the other
       copies (reset at R3 to R(L+2)). The point valid bits of cycles 2 and 3 take table copy 0. A request issued after
       R2 is dropped by the station at R3, and a slice beat taken at R4 meets a station in reset.
     - ``+test=reset`` and ``+test=reset_random`` at the minimum length in mid-drain (pass on the new reset edges)
   * - C2-4
     - With ``ob_tvalid`` on the egress copy only, from a random start state it can be high after R1 and R2 with
       undefined data, so the sink can take beats at R2 and R3 as well as at R1. In mid-output the beats up to R3 are
       valid beats of the interrupted batch.
     - low
     - The specification and the interface's reset table state that beats transferred at R3 or earlier stand, that
       ``ob_tvalid`` is low from R3, and that after power-up it is undefined until R3. A reset of ``ob_tvalid`` from
       ``rst_n_q`` would bring it down only one edge earlier at the cost of another route across the whole band, so it
       is not added.
     - ``make check-four-state`` (``ob_tvalid`` known from edge 3) and ``+test=reset`` in mid-output (both pass on the
       new edges)
   * - C3-1
     - The stations are top registers, so the top's clock window lets them clock up to 60 ps ahead of or 30 ps behind
       the slice's mean. The slice was closed on inputs that change at least 25 ps after its mean and on outputs held 0
       ps after it, so a launching station at mean − 60 ps is 58 ps short of hold on 68 input bits of each slice, and a
       data station at mean + 30 ps at least 38 ps short on 129 bits.
     - medium
     - The clock tree aims the launching stations (lane, request, reset) at the slice's flip-flop mean + 5 ps and the
       drain data stations at mean − 8 ps. The RTL names every station register under ``u_station<k>`` for this.
     - ``make check-flat`` hold at FF in func for the segments station to slice and slice to station,
       ``make check-clock`` listing the station arrivals against the slice mean (open: no routed top yet)
   * - C3-2
     - Placing the stations before detailed placement is too late, because ``repair_design`` and ``repair_timing`` run
       after global placement and build buffer trees for the stations' global-placement locations.
     - low
     - The stations are placed in their boxes before ``repair_design``, and the placement prints the count of station
       registers for each bus and slice. Stopping the flow on a short count (198 registers and one clock gate in each
       ``u_station<k>``) is open.
     - the CI global-placement target check (each station inside its box)
   * - C3-3
     - The segment list left out the data stations' gate enable, ``record_load``, one sequencer register driving the
       four stations' gates and their flow-made copies in four boxes, the class of path that failed in C2, and the reset
       segments.
     - low
     - Each station registers its gate enable one cycle ahead (``u_station<k>.data_load``, from the sequencer's
       ``station_load``), so the gate copies take it from a register beside them. check-flat times the segments from
       the sequencer to ``data_load``, from ``data_load`` to the gate enables, from ``rst_n_q`` to the copies and from
       each copy to its unit, and the bus plan lists them.
     - ``+test=workload``, ``+test=clear`` and ``+test=random`` (drain data through the stations, pass),
       ``make check-flat`` per segment at SS and FF (tried on the synthesized top with ideal clocks; on routed
       databases open)
   * - E1-1
     - Reset in mid-output with ``ob_tready`` low at R1. No beat is transferred and ``ob_tvalid`` is 0 after R1. The
       output register takes two more buffered beats at R2 and R3, offers neither, and the egress is reset at R3.
       ``status_sent`` and ``batch_number`` are unchanged until R3.
     - none
     - The beat is lost, as the interface description (Reset at the ports) says.
     - ``+test=reset`` and ``+test=reset_random`` (4 and 6 resets with a beat lost at R1)
   * - E1-2
     - Reset in mid-output with ``ob_tready`` high at R1. Beat 0 is transferred at R1, and beats 1 to 3 enter the output
       register at R1 to R3 and are lost. Release 1.0 transferred beats 0 to 2.
     - none
     - The specification's text said one or two beats enter the output register after R1. It now says up to three.
     - ``+test=reset`` and ``+test=reset_random`` (2 and 3 resets with a beat transferred at R1)
   * - E1-3
     - A status beat transferred at R1 is counted, and the drain sequencer's busy flag clears at R2. Any drain start
       that this allows is cleared by the sequencer's own reset at R3. No handshake is possible at R2 or R3.
     - none
     - The same as in release 1.0.
     - ``+test=reset_random``
   * - E1-4
     - Resets of 4, 3 and 2 cycles keep ``ob_tvalid`` low without a gap. A reset of 1 cycle lets a stale beat be
       offered at R2 and transferred at R3.
     - none
     - The minimum length of 4 cycles already forbids it.
     - ``+test=reset`` and ``+test=reset_random`` at 4 cycles (42 resets)
   * - E1-5
     - A reset in the clearing drain of an earlier reset, also with a single high edge between them, keeps
       ``ob_tvalid`` low throughout.
     - none
     - None needed.
     - ``+test=reset`` (2 resets), ``+test=reset_random`` (6 resets)
   * - E1-6
     - From an all-unknown start, ``ob_tvalid`` is 0 after R1. ``ob_tlast`` and ``ob_tuser`` are unknown until R3 and
       ``ob_tdata`` until the first beat. From a random two-state start an undefined beat can be transferred at R1 and
       counted as a status handshake, which R3 clears. Release 1.0 left ``ob_tvalid`` unknown after R1 and R2.
     - none
     - None needed.
     - ``make cfa_eco1-check-four-state`` (``ob_tvalid`` checked from R1), sign-off's gate-level simulation from
       random starts
   * - E1-7
     - With only the RTL patch, the testbench checks ``ob_tvalid`` from R3 and the four-state bench from edge 3, so the
       1.0 RTL still passes ``reset``, ``reset_random`` and the four-state run, and a mutant that drops the pin's reset
       term cannot be killed.
     - medium
     - The ECO's test patch checks ``ob_tvalid`` low and known from R1 in every bench run and in the four-state run.
       On the 1.0 RTL, ``reset`` fails at cycle 2861 and ``reset_random`` at cycle 1411 ("ob_tvalid is 1 after reset
       edge R1"), and the four-state run fails at edges 1 and 2.
     - ``+test=reset``, ``+test=reset_random``, ``make cfa_eco1-check-four-state``
   * - E1-8
     - ``ob_tvalid`` is still high in the cycle before R1, while ``rst_n`` is already low, so a sink on the same reset
       discards the beat that the design counts as transferred at R1, a status beat included.
     - low
     - No change to the RTL. A flip-flop with an asynchronous reset has no scan twin in ASAP7, and gating the port
       with ``rst_n`` would add a 468 ps input to 470 ps output path in a 937 ps cycle. The specification and the
       interface description say that such a sink discards the R1 beat.
     - document review
   * - E1-9
     - The text said that ``ob_tlast`` and ``ob_tuser`` are undefined while ``ob_tvalid`` is low, and the interface's
       special-case table had ``ob_tvalid`` fall after R1 "without a transfer" right after allowing one at R1.
     - low
     - Reworded in both documents.
     - document review
   * - E1-10
     - The README, the integration notes and the specification's test plan still described the reset of release 1.0.
     - low
     - Each statement now names its release.
     - document review
   * - E1-11
     - The ECO's sign-off configuration had no ``[frozen]`` table, so nothing compared its layout with release 1.0's.
     - low
     - The table keeps ports, pins, pin order, outline, placement and clock tree of the released top, with the fillers
       taken out under the new cells listed.
     - sign-off's frozen check of ``cfa_eco1``
   * - E1-12
     - The new path from the ``rst_n`` pin (x 0, y 63.9 um) to the ``ob_tvalid`` register (x 308.3, y 109.1 um) has
       about 325 ps from pin to D once the launch at the mean clock arrival and the register's early, derated clock
       are counted. Four repeaters about 88 um apart and an AND2 in front of D estimate at +110 ps in LVT on M6 and
       M7, and at -2 ps in RVT on M4 and M5. Starting at the port buffer's output would load a BUFx2 already at 179 ps
       of slew.
     - none
     - The path starts at the pin, with SLVT repeaters.
     - the ECO's placement and final timing reports, sign-off setup at SS and hold at FF
   * - E1-13
     - In scan shift every flip-flop takes its scan input, so the tester's level on ``rst_n`` never reaches a chain.
       The ECO adds no flip-flop.
     - none
     - None needed.
     - ``make cfa_eco1-check-scan``, shift-mode timing at sign-off
   * - E2-1
     - A fix in word 0's accumulate stage puts a spare AND gate in front of
       ``g_word[0].u_word.accumulator[53]``, whose path from ``addend[24]`` has 8.6 ps of setup slack at SS. Groups
       ``spare_00`` and ``spare_07`` are in reach, 8.7 and 13.6 um from the register. The gate in series takes the net
       out to the group and back, 21 and 42 um of route, and the slack falls to -23.3 and -36.6 ps (-24.6 ps with the
       NAND2 of ``spare_00``). Six of word 0's accumulator bits (45, 47, 48, 49, 52 and 53) have less than 32 ps. The
       specification's bound of about 28 um of new wire holds for one connection, not for a gate in series.
     - medium
     - The specification (Spare cells, Using a spare) gives the cost of a spare in series, about 32 ps at SS for an AND2 with 21 um of added route,
       and bounds the new wire of a gate in series at twice the distance to its group. It lists the paths with less
       slack than that (these six bits and the ``ob_tready`` path of E2-3). A fix on them acts one stage earlier, at
       the input of word 0's ``addend`` register, whose paths have 210 ps.
     - the fixed database's own timing report and sign-off slack at SS, trial connections of ``spare_00_and2`` and
       ``spare_07_and2`` on release 1.0's parasitics
   * - E2-2
     - A fix in the word module, such as a bin update that needs a flip-flop and a gate in each of words 6 to 9, finds
       one group for two words in channels 1 and 3. Only ``spare_04`` lies within 20 um of 102 of word 6's 138 cells
       and 105 of word 7's, and only ``spare_01`` within 20 um of 82 and 60 of the cells of words 2 and 3. The second
       word's fix at ``g_word[7].u_word.accumulator[0]`` (119.5, 3.4 um) must use ``spare_05`` at 30.3 um or
       ``spare_11`` at 41.8 um. The tiles follow the cell extent, so channels 0, 2 and 4 got two groups each and
       channels 1 and 3 one.
     - medium
     - Each record word gets a group of its own at the middle of its accumulator registers, and tiles cover the
       cells more than 16 um from every word's group: 17 groups and 204 cells (1.23%), eleven of them in the
       channels. The spare report marks each word's group.
     - ``make cfa_slice_eco2-check-spares``, which lists the word groups
   * - E2-3
     - A fix at the egress on the ``ob_tready`` path, which reaches ``u_egress.buffer_head[1]`` with 21.7 ps at SS,
       uses the AND2 of ``spare_41``, 2.8 um from that register. With 9 um of added route the slack falls to -4.0 ps.
       The egress registers stand at 300 to 310 um, not at the east edge, where ``spare_21`` and ``spare_43`` lie
       13.8 um from the ``ob_tready`` port buffer. The output paths to the ``ob_`` pins have 280 ps and take a spare
       gate.
     - medium
     - As in E2-1, the specification lists the ``ob_tready`` endpoints among the paths that cannot take a spare in
       series.
     - the fixed top's sign-off slack at SS, trial connection of ``spare_41_and2`` on release 1.1's parasitics
   * - E2-4
     - The specification joins a spare flip-flop's CLK to the nearest leaf net and says nothing of the spare gate's
       CLK. Release 1.1's flat skew is 82.8 ps (``rst_n_q`` at 424.0 ps, ``u_fold.add_data[118]`` at 506.8 ps). A
       spare gate of ``spare_16`` on the gated net of ``u_fold.u_add_gate.u_icg_14``, the bank of the latest
       registers, clocks its flip-flop at 528.0 ps, 104.0 ps of skew. A spare flip-flop of ``spare_08`` on the nearest
       clock net, ``clkbuf_middle_west_32_net``, which feeds pads and a gate, is clocked at about 401 ps, about 106 ps
       of skew. On the pad net that feeds ``u_icg_14`` the flip-flop adds 4.0 ps to the latest registers (86.8 ps) and
       the spare gate 7.6 ps (90.4 ps).
     - medium
     - The specification (Using a spare) says that a spare flip-flop's CLK joins a net that already clocks registers (a leaf, or its
       bank's gated net), that a spare gate's CLK joins a leaf net that clocks registers and never a gated net or a net
       of middle drivers, pads and gates, and that a fix is accepted only after the flat clock check on its databases.
     - ``make cfa_eco2-check-clock`` (100 ps skew, 595 ps insertion) on the fixed databases
   * - E2-5
     - The specification keeps a used spare flip-flop off the scan chains, which the requirements' full scan does not
       allow. The patched scan check then fails on the first fix. On the spare slice's netlist with ``spare_00_flop``'s
       CLK on ``clknet_leaf_26_clk``, its D on the group's AND gate and its QN on the group's NAND2, the chain trace
       stops with "1 scan flops on no chain, such as spare_00_flop". Untouched, it counts 14 spares and four chains of
       542. A used spare gate keeps its SE tied low, so a scanned register behind it would not shift.
     - high
     - The specification (Spare cells, Using a spare) has a fix that uses a spare flip-flop stitch it into the
       nearest chain in the same metal change (SI from the element before it, its output to the next element's SI,
       SE on ``scan_en``), which makes a slice chain 543 long at most. A used spare gate's SE joins ``scan_en``. The
       scan check stays as it is, so an unstitched spare fails it.
     - ``make cfa_eco2-check-scan`` on the fixed netlists
   * - E2-6
     - In the trial databases each tie cell and its net had the same name (``spare_00_tie0``). Yosys could not read
       the final netlist (``Cannot add cell `\spare_00_tie0' because a signal with the same name was already created``),
       so no sign-off check that reads it could run (frozen failed so). In the slice's finish the extracted nodes of
       those nets (``spare_13_tie1:49``) were read as pins of the tie cells. With the nets renamed, equiv proved 2,168
       of 2,168 registers and left the spares out because nothing reads them, and structure found nothing, since its
       constant-output and unread-input rules judge ports only.
     - high
     - Fixed: the tie nets are named ``spare_<group>_low<n>``, and every spare database was built again.
     - sign-off equiv and structure (``--only`` runs on the trial slice, pass after the rename)
   * - E2-7
     - In the trial databases every spare supply pin was open (336 in the slice), because each group was marked
       do-not-touch before ``global_connect``, which skips such cells (ODB-0383). The finish's supply check and the
       sign-off grid check ("336 supply pins are on no net of their kind") fail. The spare report does not look at
       supplies.
     - high
     - Fixed: the supplies are connected before the spares are marked, and the spare report fails when a spare
       supply pin is off its net.
     - sign-off grid check (``--only`` run on the trial slice), the finish's supply check
   * - E2-8
     - The frozen check keeps ``clock_tree`` with no exception, and every spare flip-flop and clock gate is a new clock
       sink. It fails with 28 changes in the slice and 88 in the top ("spare_00_flop (added)"), although ports, pins,
       pin order, outline and placement pass.
     - medium
     - Both sign-off configurations name ``except = ["spare_*"]`` in ``[frozen]`` with a reason. On the trial slice the
       check then passes 7 of 7 items and notes 28 changes allowed.
     - sign-off frozen check of ``cfa_slice_eco2`` and ``cfa_eco2``
   * - E2-9
     - Grid point ``spare_13`` of the top (206.806, 78.030 um) lies 0.55 um west of the first record-store macro,
       inside its halo where no row stands, so the whole group goes west and its flip-flop lands 7.0 um from the
       point. ``make cfa_eco2-check-spares`` fails on the trial top ("spare_13 has a cell 7.0 um from its grid point,
       over 6.0").
     - medium
     - Each grid point that lies on no row moves to the nearest place on a row before the group is placed, and the
       report measures from the moved point (6.5 um for ``spare_13`` in trial p2). The limit is 10 um, since a word's
       group in a slice channel spreads over up to 8.5 um.
     - ``make cfa_eco2-check-spares``
   * - E2-10
     - The specification counts seven slice groups in the channels between the record macros and seven above, where
       the trial has eight and six (``spare_00`` to ``spare_07`` below 35.76 um). It gives the top's share as 1.02%,
       where the spare report computes 528 of 52,061 cells, 1.01%.
     - low
     - The figures are corrected from the spare reports, and after E2-2 the text gives one group in front of each
       word.
     - document review
   * - G2-1
     - At the top's placement the spare points are found on the globally placed cells, and the port buffers still over ``u_slice0`` (``_46580_`` at 45.9, 0.8 um) move onto the band's rows 61.9 um away. The loop that adds a point for each far cell then adds the same point forever, and trial h2's top never left its placement stage.
     - high
     - A far cell counts at the nearest place on a row, only the far cells are searched again, and the search stops with an error if it adds more points than there are far cells.
     - run h3: the top's placement ends (775 far cells, 107 of them counted on the rows, 12 points added, 49 groups)
   * - G2-2
     - Padding the slice's early clock leaves to the 0.7 quantile delays the launch of the accumulate loop: in h2 ``take_hold`` of word 2 is clocked at 282.1 ps through four pads and ``accumulator[32]`` at 173.8 ps, so setup misses by 15.8 ps, and the slice's flip-flops spread over 112.5 ps.
     - high
     - Pad to the median as released, then feed late port leaves from nearer the root (``flow/1g2/port_clock.tcl``). Run h3 then failed the loop by 15.3 ps through a launch leaf that the tree hung 70 um from its driver, so the step also feeds every leaf over 20 ps late on the routed clock nets, measured there and not in place.
     - runs h3 and h4 (the slice's final setup and sign-off's port skew); ``make check-clock``
   * - G2-3
     - The slice's chains are cut in bands of y, so chain 0 starts 59.8 um and ends 57.8 um from the slice's scan pins, and the top already spends 186.7 ps from its west edge to ``u_slice3``\ 's pin. The slice's own scan budget (416 ps) never asks for the 150 ps left.
     - medium
     - The slice's chains take sectors around its scan pins (radial order), and its scan ports get 660 ps of external delay, the top's 468 ps and about 190 ps of route.
     - run h3: the top's scan ports pass at placement; the slice's scan inputs are its thinnest paths at global route (+1.9 ps in h4)
   * - G2-4
     - ``ob_tready`` has about 227 ps, not 335 ps: its capture registers are clocked 80.4 ps ahead of the input delay's reference register, and the path through the port buffer, a hold buffer, the pointer logic and a fanout of 33 takes 310.3 ps.
     - medium
     - Confirmed at trial h3's global route: the ``ob_tdata`` registers came 80.9 ps ahead of the reference (36 ps nominal, the rest the derates) and ``ob_tready`` missed by 32.3 ps. One pad more on their leaves (run h4) cut the gap to 21 ps but made hold repair add about 240 ps of buffers on the port's net (−152.7 ps), so the pad was taken out again. The grade's egress decodes the next state of each of the 141 registers that ``ob_tready`` steers twice, for a ready and a stalled port, from registers alone, and the port takes only the last select (``eco/cfa_1g2``).
     - runs h3 and h4 (the top at global route); ``check-egress`` (the grade's egress equals release 1.2's, and the check fails on an egress that loads over a stalled beat); the backpressure case with ``ob_tready`` in alternate cycles, which fails on that egress (at cycle 1,610, in the case's first part, so the alternate part's own catch was not isolated). The top's timing with the change is not measured yet
   * - G2-5
     - ``check-pins`` compares the supply pins too, and the grade's wider M8 and M9 straps at 15 um give other supply boxes, so the check fails a top whose signal pins are all unchanged.
     - medium
     - The pin table lists signal pins only, and release 1.2's table was generated again (``make 1g2-pin-reference``, 456 pins).
     - ``check-pins`` and ``check-faults`` on the grade's final top (not run yet)
   * - G2-6
     - At placement the top also misses in the reduction (``early_beat[3]`` to ``sum_data[124]``, −6.2 ps, 11.1 ps of the −25.2 ps TNS) and at ``scan_out[11]``, not only at the scan ports as the specification says.
     - low
     - The specification's text is corrected. The reduction is left to the later stages' repair.
     - run h3: the top placed at −2.3 ps, only in the reduction, and met it at global route
   * - G2-7
     - The stage reports give the clock mean as −inf, because ``report_clock_arrivals`` counts the spares' tied clock pins, which hid h2's spread of 112.5 ps.
     - low
     - The grade's report leaves the spares out and stops on any other pin with no arrival.
     - run h3's stage reports (slice mean 206.2 ps at global route); the report also stopped h3's first start on a clock loop
