# Olallieberry-CFA

Olallieberry-CFA is the cluster feature and moment accumulator of a lidar obstacle-list processor. It takes batches
of labeled points at four points per cycle on a 256-bit AXI4-Stream, remaps each label through a 128-entry root
table that follows merge tokens, and accumulates a 640-bit moment record per label in four hardened slices. At the
end of a batch it drains the slices, sums and folds the records into their roots, and sends one record per obstacle
on a 128-bit AXI4-Stream. It is built in ASAP7 for one 1.067 GHz clock (0.937 ns).

![Top with its spare groups](runs/cfa_spares.png)

The picture is release 1.2's routed top: the four slices in the die's corners (dark red, drawn as blocks), the band of
top logic between their rows, and at the band's east end the record store's ten macros in two rows with the egress
beside the east edge. The red squares mark the 44 spare groups. `runs/cfa_slice_spares.png` shows the slice's 17
groups between and above its record macros, and `runs/cfa_route.png` the routed top of release 1.0 (run r3).

## Release 2.0, the 1.2 GHz grade (in progress, not signed off)

Release 2.0 is a grade of the block for a 1.2 GHz functional clock (0.833 ns), with release 1.2's function,
latencies, outline and top edge pins. It is built in `build/1g2` from release 1.2's sources, with its own
constraints (`constraints/1g2`), settings and scripts (`flow/1g2`) and links to the released stage scripts, so the
released databases and their stamps are untouched. `make signoff` now builds and signs off the grade with its own
checks, `make signoff-1.2` (and `-1.1`, `-1.0`) the earlier releases, and `make handoff` writes 2.0
(`make handoff-1.2` for 1.2). The plan is in the specification's section "1.2 GHz grade", and the runs in
`runs/grade.rst`.

| Target (grade) | Measured | Run |
|---|---|---|
| SIGNOFF PASS `cfa_slice_1g2` | SIGNOFF PASS, 28 checks (`runs/excerpts/h8_slice_signoff.txt`) | h8 |
| Setup at SS, 0.833 ns, slice | +7.8 ps (sign-off) | h8 |
| Hold at SS and FF, slice | +2.3 ps at FF (sign-off) | h8 |
| Port skew at port registers, slice (5%, 41.65 ps) | 24.0 ps | h8 |
| Clock-pin slew at TT, slice (60 ps) | every pin within (sign-off clocks check) | h8 |
| Static IR drop, slice share 1.2% | 0.62% (VSS; 1.58% in h6 before the row-end clock buffers were moved) | h8 |
| SLVT at most 35%, slice | 2.6% of 16,952 cells | h8 |
| Spare groups, slice | 27 groups, 324 cells (1.9%) | h8 |
| Power at TT, slice | 23.8 mW (release 1.2: 23.0 mW at 0.937 ns) | h8 |
| Function, rate, drain | bench, coverage, mutants, gate-level simulation and equivalence pass on the grade's slice, and bench, coverage and mutants on the grade's top RTL with the `ob_tready` change; 4,000 points per 1,000 cycles, 668 drain cycles | h8, fe4748b |
| Setup at SS, 0.833 ns, top | −45.4 ps, all from `ob_tready` (139 endpoints), in trial h7; holding the data nets against hold buffers stopped the repair in h9 | h7, h9 |
| Hold, top | +2.5 ps (sign-off) | h7 |
| Static IR drop, top share 1.8% | 1.43% | h7 |
| Clock skew and insertion, top (sign-off's figures) | 48.4 ps, 429 ps at SS | h7 |
| Power at TT, top | 120.5 mW, leakage 1.36 mW (release 1.2: 115.8 mW) | h7 |
| Edge pins as release 1.2 | equal on the placed top (456 signal pins) | h1 |
| Top clocks, electrical, LVS, gate-level simulation, equivalence, mutants | pass in the sign-off of trial h7's top; DRC has one V1 spacing marker | h7 |
| Own checks on a final top (flat timing, clock tree, scan, spares, pins, SLVT, IR split) | not yet run | |
| SIGNOFF PASS `cfa_1g2` | not yet: slack (`ob_tready`), one DRC marker, record | h7 |

Release 1.2's layout misses 0.833 ns in eight path classes by up to 95.7 ps (run h0, `runs/excerpts/h0_classes.txt`).
Synthesis at the grade's period, the review's fixes and a clock balance that measures on the routed clock nets
close the slice's timing, port skew and electrical checks, and moving the clock buffers off the rail ends beside the
macros closes its static drop (h8). The top's one RTL change, `eco/cfa_1g2`, lets `ob_tready` take only the last
select in front of the egress registers, and is proven equal to release 1.2's egress (`check-egress`). Open items,
each in `signoff/pending`: the top's `ob_tready` class (−45.4 ps in trial h7), one DRC marker and the top's record
row. The grade's own checks on a final top and the hand-off of 2.0 wait for a passing top. The pictures of the
grade are `runs/grade_slice_h8.png` (signed-off slice) and `runs/grade_top_h7.png` (trial top). Release 1.2
is unchanged and stays signed off by its own target; its inputs are unchanged byte for byte.

## Release 1.2

Release 1.2 is release 1.1 with spare gates and flip-flops in the base layers of both levels, so that a logic fix
found after the masks are made changes only metal and via masks. A placement-preserving ECO on each level's
signed-off routed database (`flow/eco2/`) adds groups of ten spare cells (inverter, NAND2, NOR2, AOI21, OAI21,
XNOR2, AND2 for a flip-flop's synchronous reset, BUFx12f, the design's scan flip-flop SDFHx1 and an ICG) and two
tie cells that hold every input low: 17 groups in the slice, one at each record word's accumulator registers and
seven more, and 44 in the top's band, about 1% of each level's cells. Every standard cell lies within 20 um of a
group. Each cell goes into the fill run nearest its group's grid point, no cell of the release moves, the clock tree
is unchanged, and the tie nets are routed incrementally. The slice's abstract is unchanged and its timing models move
by 0.82 ps at most, and the top is streamed with the spare slice's GDS. The RTL and the function are those of 1.1.
Each level is signed off by its own configuration (`signoff/cfa_slice_eco2.toml`, `signoff/cfa_eco2.toml`) with the
locked limits, a `[frozen]` table on its released database and goals on the frozen figures. The specification's
section Spare cells gives the groups, their spread and how a fix uses them, the release notes
(`doc/release_notes.rst`) the changes and the run record `runs/spares.rst` the trials.

**Release 1.2 is signed off.** Its release run r6 (`runs/spares.rst`) rebuilt releases 1.0 and 1.1 from an empty
`build/` in a clean clone at 8 threads and then the spare stages, in three make invocations, since the spare stages
were still being written when it started: `make -j2 cfa_eco1-final cfa_slice-views_final macro-views` at commit
713aada (02:23 to 05:56), `make cfa_slice_eco2-views` at 241bdf8 beside it (04:33 to 05:06), and `make -j2 signoff`
with `make handoff` at fff3c84 (05:56 to 06:41), whose checkout moved to 72a12c5 during the top's spare route, a
change of `runs/signoff.csv` alone. It ended `SIGNOFF PASS cfa_slice_eco2: 29 passed` and `SIGNOFF PASS cfa_eco2: 31
passed`, every own check of release 1.2 passed (the four-state run, check-scan, check-flat and check-clock on the
spare databases, the views comparison and both spare reports), and `make handoff` wrote release 1.2. Release 1.0's
and 1.1's databases equal r5's byte for byte and both spare databases equal trial p2's, whose records
(`runs/excerpts/p2_*`) therefore stand for r6 too. The lock check is not applicable in that clone, which has no lock
beside it, and passes in the project's checkout. The chain took 4 h 18 min on this machine (02:23 to 06:41), under
five hours, most of it in release 1.0's top (2 h, with 56 min of detailed route and 31 min of timing ECO).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Spare cells per level | about 1% of the level's cells | slice 204 of 16,567 (1.23%), top 528 of 52,061 (1.01%) | r6 |
| Spare cells by type, each level | inverter, NAND2, NOR2, AOI, OAI, XNOR, a buffer that drives across a slice, the design's flip-flop with its reset, a clock gate, with tie cells | per group one each of INVx2, NAND2x1, NOR2x1, AOI21x1, OAI21x1, XNOR2x1, AND2x2 (reset), BUFx12f, SDFHx1, ICGx3 and two TIELOx1: 17 groups in the slice, 44 in the top | r6 |
| Farthest standard cell from a group's centre | at most 20 um | slice 17.1 um, top 14.6 um; each record word has its own group | r6 (spare reports) |
| A group's cells from its grid point | at most 10 um | slice 8.5 um (word 7's channel), top 6.5 um | r6 (spare reports) |
| Cells added | slice at most 204, top at most 528 | 204 and 528 | r6 (frozen) |
| Cells moved, resized, removed; ports, pins, pin order, outline, placement, clock tree | none | 0, 0, 0; all unchanged (the spare flip-flops and gates excepted from the clock-tree comparison, with their clocks tied low) | r6 (frozen) |
| Nets rerouted | slice at most 300, top at most 800 | slice 215 (34 tie nets and 181 released nets), top 538 (88 and 450) | r6 (frozen) |
| Slice abstract and timing as the top sees them | LEF unchanged, Liberty and clock views within 1% or 1 ps | LEF identical; 3,192 of 33,456 Liberty figures moved, by 0.82 ps at most; mean flip-flop clock arrival 0.2 to 0.3 ps earlier | r6 (`cfa_slice_eco2-check-views`) |
| Slice setup and hold | not negative | +8.3 ps SS setup (1.1: +8.6), +22.4 ps SS and +4.6 ps FF hold (1.1: +21.4, +4.5) | r6 |
| Top setup and hold | not negative | +14.3 ps SS setup (1.1: +14.1), +20.1 ps SS and +3.7 ps FF hold (1.1: +20.1, +3.6) | r6 |
| Inter-level bus segments, flat extracted timing | not negative | least setup +9.4 ps (scan-in of `u_slice3`; 1.1: +10.4), least hold +7.0 ps (drain data of `u_slice1` at FF, as 1.1) | r6 (`cfa_eco2-check-flat`) |
| Clock skew across both levels, insertion delay | at most 100 ps, under 595 ps | 82.9 ps and 506.9 ps at SS (1.1: 82.8 and 506.8); 112 spare flip-flops and 112 spare gates left out, clocks tied low | r6 (`cfa_eco2-check-clock`) |
| Static IR drop | 1% slice, 2% top | slice 0.98%, top 1.81%, both as in 1.1 | r6 |
| Leakage at TT | none set | slice 1.3162 mW (1.1: 1.3158), top 1.3615 mW (1.1: 1.3606); power 23.02 and 115.77 mW in all | r6 |
| Scan chains | at most 700 flops, full scan | unchanged: slice 4 × 542, top 12 chains of 592 elements; 17 and 44 unused spare flip-flops off the chains, counted apart by check-scan | r6 (`cfa_eco2-check-scan`) |
| Equivalence, LVS, DRC, routing | as release 1.1 | equiv and rtl pass with the spares unread; LVS, DRC and routing pass at both levels | r6 |

### Open items of 1.2

- The slice's route moved 181 released nets off the new cells' pins, so that 215 nets were rerouted with the 34 tie
  nets, and it routed one of them again in full after DRT-1231 (p2, equal to r6). The added wires moved the slice's
  timing models by 0.82 ps at most and most figures by 0.2 to 0.3 ps, within the comparison's 1% or 1 ps. A bar of
  0.5 ps, the first one set, failed on one hold figure by 0.04 ps.
- No fix has yet been made with a spare. The specification gives the cost of a spare in series (about 32 ps at SS),
  the clock joins and the scan stitching that a fix needs (review rows E2-1 to E2-5). Six of word 0's accumulator
  bits and the `ob_tready` path have less slack than that, so a fix there acts one stage earlier.
- Unused spare flip-flops are off the scan chains. The scan-shift check and the flat clock check count them apart
  by structure, so a used spare that is not stitched into a chain and joined to a leaf fails them.
- Three of the bench's reset checks (a beat transferred at a reset edge, a beat transferred after a reset before any
  batch, `ob_tvalid` rising during the clearing drain) can never fail first: the checks of `ob_tvalid`'s level sample
  the same edge and are stricter. They stay in the bench, and the faults `tests/faults/tvalid_after_r1.patch` and
  `beat_after_r1.patch` show the stricter checks failing, in the top's sign-off faults check.
- The scan-shift check and the flat clock check accept any flip-flop or clock gate whose inputs are all on tie nets
  and whose outputs have no net, without comparing the count with the groups placed (they print 17 and 44, and 112
  of each across both levels). A spare output on a net with no loads counts as connected and fails them.
- `formal/slice_clear_reset` takes as given that the clearing drain clears every beat before a point or a batch's
  drain uses it. That rests on the bench's reset cases and the gate-level runs. The mutant check still lists the
  survivor, as it lists `u_drain_seq.active`, and each has its proof.
- The bench counts `drain_cycles` from each marker's own handshake, also for a marker that follows another marker
  in the same beat, where the specification counts from the previous batch's status beat. The workload has no beat
  with two markers, so its figure (668) is the specification's.
- The open items of 1.1 and 1.0 below stand, except the mutant of `clear_valid_q` (now proved equivalent), the
  later reset checks (now seen failing) and the repeated lines of the ECO scripts (now described in the project's
  terms).

## Release 1.1

Release 1.1 is release 1.0 with one functional ECO on its routed top. `ob_tvalid` is reset from the `rst_n` pin at
the first reset edge (R1), so the obstacle stream offers no beat through a reset, and every bench run asserts each
lane's point at its slice's station exactly 4 cycles after the ingress register. `rtl/` and the flow hold release
1.0 as released, so `make` rebuilds its databases. The RTL and test changes are patches in `eco/cfa_eco1/`, which
`make cfa_eco1-src` applies to a copy in `build/cfa_eco1/src`. The ECO stage (`flow/eco1/`) finds the register and
the pin by query, places an AND2 and four repeaters in free sites, moves no cell of 1.0, leaves the clock tree as it
is, routes incrementally, fills, extracts and writes the GDS, netlist and SPEF. It is signed off by
`signoff/cfa_eco1.toml`, which includes the locked limits and holds the layout to 1.0's final top in its `[frozen]`
table. The release notes are `doc/release_notes.rst` and the run record `runs/eco1.rst`.

**Release 1.1 is signed off.** Its release run r5 (`runs/eco1.rst`) built release 1.0 and the ECO from an empty
`build/` in a clean clone with one `make -j2 signoff THREADS=8` and then `make handoff`. It ended
`SIGNOFF PASS cfa_slice: 28 passed`, `SIGNOFF PASS cfa: 29 passed` and `SIGNOFF PASS cfa_eco1: 30 passed`,
and the own checks of both releases passed (1.0: check-targets, check-four-state, check-scan, check-flat,
check-clock; 1.1: the four-state run of the patched copy, check-scan, check-flat and check-clock on the ECO). Its
release 1.0 databases equal release run r3's (the same routed top database, byte for byte). The run started at
commit bc6533e, after two earlier starts had stopped (one lost its slice route to the out-of-memory killer while
other runs shared the machine, one stopped on a missing stamp), and its checkout moved to a18b1e2 during the
slice's detailed route. That move changed only documents, run records, the ECO's goals and `runs/signoff.csv`, which
no build stage reads. The lock check is not applicable in that clone, which has no lock beside it, and passes in the
project's checkout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `ob_tvalid` in reset | low from R1 of every reset until a new batch's output, and known after R1 | low and known from R1 in every reset of all 12 bench runs (43 resets in `reset` and `reset_random`) and in the four-state run | r5 |
| New path, `rst_n` pin to `ob_tvalid`'s D, in one cycle | not negative at SS (setup) and FF (hold) | setup +156.1 ps at SS (+103.7 at placement), hold +78.3 ps at FF | r5 |
| ECO's frozen figures | 5 cells added at most; none moved, resized or removed; 10 nets rerouted at most | 5 added, 0 moved, 0 resized, 0 removed, 8 nets rerouted; ports, pins, pin order, outline, placement and clock tree unchanged | r5 |
| Equivalence and gate-level simulation | the ECO's netlist equals the patched RTL's synthesis | equiv passes; every bench run passes on both netlists from three random starts and all ones | r5 |
| Point latency, ingress register to slice input register | at most 5, equal for all slices | 5, all four slices: valid bit and x, y, z at each station 4 cycles after the ingress register in every bench run, the slice's input register one cycle later (valid bit), and the proof `formal/cfa_latency` | every bench run, proof |
| Drain latency, issue to reduction input register | at most 9, aligned | 6, all four slices (assertion in every bench run, and the proof) | every bench run, proof |
| Sustained input rate | 4,000 points per 1,000 cycles | 4,000 | r5, bench `+test=workload` |
| End-of-batch marker to last output beat (`drain_cycles`) | at most 1,100 cycles | 668 | r5, bench `+test=workload` |
| Top setup slack at SS | not negative | +14.1 ps | r5 (`cfa_eco1`) |
| Top hold slack at SS and FF | not negative | +20.1 ps SS, +3.6 ps FF, both modes | r5 (`cfa_eco1`) |
| Slice setup and hold | not negative | +8.6 ps SS, +21.4 ps SS and +4.5 ps FF hold | r5 |
| Routing, DRC, LVS | no violation, no class beyond a stock block's | 0 router violations; drc and lvs pass at both levels; drc clean on 630 windows of the ECO's top (237 distinct) and 180 of the slice (71 distinct) over five draws | r5, e1 |
| Inter-level bus segments, flat extracted timing | not negative | every segment meets setup (least +10.4 ps, scan-in of `u_slice3`) and hold (least +7.0 ps, drain data of `u_slice1` at FF), as in r3 | r5 (`cfa_eco1-check-flat`) |
| Clock skew across both levels, insertion delay | at most 100 ps, under 595 ps | 82.8 ps skew and 506.8 ps insertion at SS, as in r3 | r5 (`cfa_eco1-check-clock`) |
| Static IR drop | 1% slice, 2% top | slice 0.98% at 23.0 mW, top 1.81% at 115.8 mW in all | r5 |
| Slew at every pin, both modes | at most 0.32 ns | worst 0.301 ns | r5 |
| Cells | slice at most 32,000, top at most 98,000 | slice 16,363, top 51,533 as routed | r5 |
| Die outline, scan chains, SLVT share | as release 1.0 | unchanged by the ECO (frozen outline and pins; 28 SLVT cells of 51,533) | r5 |


### Open items of 1.1

- The new path has +156.1 ps of setup at SS (trial e1), but a beat transferred at R1 counts as sent while a sink
  that shares `rst_n` is already in reset at R1 and discards it (`doc/design_review.rst`, row E1-8). No RTL change
  can remove that cycle, and the specification says so.
- The slice's assertion checks only the valid bit at its input register, so the coordinates are asserted in every
  bench run up to the station, and the wire from the station to the slice pins is covered by the latency proof
  alone.
- The bench's later reset checks (no beat after R1, `ob_tvalid` low until a new batch's output) were never seen
  failing on a design, because the check at R1 trips first on the 1.0 RTL.
- Release 1.1's ECO scripts repeat lines of release 1.0's stages: `flow/eco1/finish.tcl` streams the GDS and
  extracts with the same commands as `flow/stages/finish.tcl`, and `flow/eco1/route.tcl` starts a second session
  after DRT-1231 as `flow/stages/eco.tcl` does, while the ECO's placement, route and finish scripts share the lines
  that read the start database and its corners. Release 1.0's stages stay as released, so that make rebuilds its
  databases byte for byte, and each ECO keeps its own copy. Release 1.2's spare scripts (`flow/eco2/`) repeat the same
  finish, route and fill-run lines for the same reason.
- In r5's sign-off of `cfa_eco1` two control mutants of 1.0's RTL survive: `u_slice1.reset_n_q` stuck at 1 for
  `clear_valid_q` (no proof, as in 1.0) and `u_drain_seq.active` stuck at 1 in `label_done`, which the project's proof
  `formal/drain_seq_idle` shows equivalent and which the check's own proof settled in e1 but not in r5. The mutant bar
  passes (control 90%).
- Every open item of 1.0 below stands, except the point latency and `ob_tvalid` items, which 1.1 answers.

## Release 1.0

**Release 1.0 is signed off.** Its release run r3 (`runs/top_closure.rst`) built both levels from an empty
`build/` in a clean checkout with one `make -j2 signoff THREADS=8` (3 h 29 min) and then `make handoff`. It ended
`SIGNOFF PASS cfa_slice: 28 passed` and `SIGNOFF PASS cfa: 29 passed`, and check-targets, check-four-state,
check-scan, check-flat and check-clock passed. The release notes are `doc/release_notes.rst`.

The run started at commit 924ebc8. Before any sign-off step ran, its checkout moved to d63f392, whose only change is
the removal of the two rows of `signoff/pending`, a file that no build stage reads, and the hand-off's manifest names
d63f392 with a clean tree. The top's levels check read the slice's report from a `signoff --record` run on the same
slice databases (also `SIGNOFF PASS cfa_slice`), which had been written beside the make run's own slice report; with
that report moved away, the levels check passes on the make run's own. `runs/signoff.csv` is recorded from r3's
databases. RTL freeze is declared at commit 3ceb9ac, and the outline that it fixes is derived in `doc/spec.rst`
(section Outline at RTL freeze): slice 169.128 x 61.56 um, die 346.68 x 173.34 um. Each figure below names its run,
and `runs/README.rst` names each run's commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained input rate | 4,000 points per 1,000 cycles | 4,000 | bench `+test=workload` |
| End-of-batch marker to last output beat (`drain_cycles`) | at most 1,100 cycles | 668 | bench `+test=workload` |
| Point latency, ingress register to slice input register | at most 5, equal for all slices | 5, all four slices (proof `formal/cfa_latency`; the bench cannot see the slice input register) | proof, in CI |
| Drain latency, issue to reduction input register | at most 9, aligned | 6, all four slices (assertion in every bench run, and the proof) | every bench run, proof |
| Slice setup slack at SS | not negative | +8.6 ps at sign-off (s18: -15.1 ps, word 0's addend path) | r3 |
| Slice hold slack at SS and FF | not negative | +21.4 ps SS, +4.5 ps FF, both modes, at sign-off | r3 |
| Slice routing | no violation | 0 router violations after the ECO stage (detailed route: 1, at word 2's macro pin edge; s16: 47) | r3 |
| Top setup slack at SS | not negative | +14.1 ps at sign-off (t8: -41.4 ps, reset register to the root table's gate enables) | r3 |
| Top hold slack at SS and FF | not negative | +20.1 ps SS, +3.6 ps FF, both modes, at sign-off (t8: -29.1 ps at the egress) | r3 |
| Top routing | no violation | 0 router violations after 21 iterations, and again after the ECO stage (t8: 4 after 25) | r3 |
| Inter-level bus segments, flat extracted timing | not negative | every segment meets setup (least +10.4 ps, scan-in of `u_slice3`; r2 first pass -23.1 ps) and hold (least +7.0 ps, drain data of `u_slice1` at FF) | r3 |
| Slice starting utilization | 52% | 51.9% on the frozen outline | s16 |
| Channel between slices of a row | at most 12 um | 8.4 um | t8, t9 |
| Die outline | 2:1, long side east-west, fixed at RTL freeze: slice at most 10,412 um², die at most 60,094 um² | slice 169.128 x 61.56 um (10,411.5 um²), die 346.68 x 173.34 um (60,093.5 um²) | s16, t9 |
| Scan chains | at most 700 flops | slice 542, top 588 | s16, t8 |
| SLVT share of cells | at most 35% | slice 0.2%, top 0.2% | s16, t8 |
| Cells per slice | planned 16,000 (requirements' estimate 22,000), at most 32,000 | 16,363 as routed | r3 |
| Top's own cells | planned 49,000 (requirements' estimate 17,000), at most 98,000 | 51,528 as routed | r3 |
| Clock insertion delay | under 595 ps | 506.8 ps at SS, flat extracted (t8 with s15: 596.0 ps) | r3 |
| Clock skew across both levels | at most 100 ps | 82.8 ps at SS, 74.0 ps TT, 76.1 ps FF, flat extracted (r2 first pass 100.0 ps; t8 with s15: 180.8 ps); sign-off's port skew passes | r3 |
| Static IR drop | 1% slice, 2% top | slice 0.98% at 23.0 mW; top 1.81% at the slices' nodes, 115.8 mW in all | r3 |
| Slew at every pin, both modes | at most 0.32 ns | worst 0.301 ns at sign-off, no pin over in flat timing (r2 second pass: 0.3227 ns; t14k flat: 11 pins over) | r3 |
| DRC, LVS | no class beyond a stock block's | both levels pass both (t8: M6.W.2, V7.M7.EN.1, M4.AUX.3, M4.S.1, 21 shorts) | r3 |

## RTL freeze

The RTL is frozen at commit 3ceb9ac. Its last changes answered sign-off reports of run s11: the assertions wait for
the first reset (gate-level simulation from all-ones starts), and the slice registers its forwarding and drain
selects once for each word (setup on `clear_beat_q` and `take_hold`). From here on an RTL change needs a reason from
a report, a review or a failing test, named in its commit.

## Tools

The project needs the machine's EDA installation, used where it lies:

- `signoff`, the sign-off command; only its SIGNOFF PASS signs the design off
- Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout
- the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`
- Python 3.11 with its standard library (reference model and case generator)

`.ci/install` installs the Debian packages that the build calls and checks for the rest.

## Test

The test command is `bash .ci/run`. It runs the reference model's self-test; `signoff run --only
lock,design,bench,coverage,mutants` on the top and on the slice (whose bench adds the slice's own bench); the
proofs (`tclsh formal/run.tcl`); the slice's flow through global placement and the top's floorplan (`make ci`); the floorplan and scan target check (`make check-targets`);
`signoff run --early` on the placed slice and on the top's synthesized netlist; and the four-state reset
simulation (`make check-four-state`). For release 1.1 it also makes the patched copy and runs `signoff run --only
lock,design,bench,coverage,mutants` on `signoff/cfa_eco1.toml`, the copy's four-state run and `signoff run --early`
on the copy's synthesized netlist. For release 1.2 it makes the copy with release 1.2's patch and runs `signoff run
--only lock,design` and `signoff run --early` on `signoff/cfa_slice_eco2.toml` and `signoff/cfa_eco2.toml`. It ends
with a line `N passed, N failed`.

## Build

| Command | Result |
|---|---|
| `make cfa_slice-place` | slice synthesized, floorplanned, scan-stitched and placed (`build/cfa_slice/3_place.odb`) |
| `make cfa_slice-cts` | slice clock tree with setup and hold repair, then pads on the leaves that come early once routed (`4_2_balance`) |
| `make cfa_slice-views` | slice LEF abstract and Liberty for SS, TT and FF |
| `make cfa_slice-grt`, `make cfa_slice-route`, `make cfa_slice-eco`, `make cfa_slice-final` | slice global route, detailed route, timing ECO on the extracted detailed route, and fill, GDS, netlist and SPEF |
| `make cfa_slice-views_grt`, `make cfa_slice-views_final` | the slice's LEF abstract, Liberty for SS, TT and FF and the mean clock insertion of its flip-flops, one corner a session, on its global routes or once extracted |
| `make cfa-final` | top to GDS on the routed slice's views (`SLICE_VIEWS=views` builds on the placed slice's) |
| `make check-flat`, `make check-clock` | flat timing of every top-slice bus segment, and clock skew and insertion across both levels |
| `make -j2 signoff` | release 1.2: both levels of 1.0 and the ECO of 1.1 to GDS, the spare groups on both levels, `signoff` on the spare slice and the spare top, and release 1.2's own checks; with `-j2` the slice's spare stages run beside the top's build |
| `make -j2 signoff-1.1`, `make -j2 signoff-1.0` | the sign-offs and own checks of release 1.1 (with 1.0's) or of release 1.0 alone |
| `make cfa_slice_eco2-final`, `make cfa_slice_eco2-views`, `make cfa_eco2-final` | the spare groups placed, their tie nets routed, fill, GDS, netlist and SPEF in `build/cfa_slice_eco2` and `build/cfa_eco2`, and the spare slice's views |
| `make cfa_eco2-own-checks` | release 1.2's own checks: four-state run, check-scan, check-flat and check-clock on the spare databases, the views comparison and both spare reports, results in `build/cfa_eco2/own_checks.log` |
| `make cfa_slice_eco2-check-spares`, `make cfa_eco2-check-spares`, `make cfa_eco2-check-spare-faults` | the spare report of each level's final database, and the report and the views comparison on damaged copies, which must fail |
| `make cfa_eco1-src`, `make cfa_eco1-synth` | the patched copy of the sources, and its synthesis (the netlist that equivalence holds the ECO to) |
| `make cfa_eco1-place`, `make cfa_eco1-route`, `make cfa_eco1-final` | the ECO on 1.0's final top: new cells placed and the new path timed, incremental route, fill, GDS, netlist and SPEF in `build/cfa_eco1` |
| `make cfa_eco1-own-checks` | check-flat, check-clock, check-scan and the four-state run on the ECO, results in `build/cfa_eco1/own_checks.log` |
| `make cfa-place` | top synthesized with the slice as a black box, floorplanned and placed on the slice's views |
| `make ci`, `make check-targets` | the CI part of the flow and the target check |
| `make check-four-state` | Icarus run from an all-unknown start: no unknown control output after reset |
| `make check-scan` | shift through all 4 slice chains and the top's 12 chains on the placed netlists |
| `python3 tests/gen_cases.py` | the bench's cases, from the reference model |
| `make cfa-grt-parasitics` | the top's netlist and global-route parasitics, for check-clock before detailed routing (`FLAT_TOP_NETLIST`, `FLAT_TOP_SPEF`) |
| `make handoff`, `make handoff-1.1`, `make handoff-1.0` | both levels' GDS, LEF, Liberty, netlist, SPEF and SDC, the edge pin order and a manifest, for release 1.2 in `build/handoff/1.2` (the spare slice and top, with both spare reports), for 1.1 in `build/handoff/1.1` (the ECO's top) or for 1.0 in `build/handoff/1.0` |
| `make edge-pins`, `make bus-plan-tables` | the edge pin order from the top's database, and the bus plan's slack tables from check-flat's report |
| `tclsh formal/run.tcl` | the proofs of the latency bounds and of the equivalent mutants (sby with z3) |

`build/` may be a link to a cache folder. Each stage reruns only when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.0, one module per file; `cfa_pkg.sv` holds sizes and formats |
| `eco/` | release 1.1's patches of the RTL and tests and release 1.2's test patch, applied to a copy by make |
| `tb/` | the top-level testbench, the slice's own bench and the project's models of the two SRAM macros |
| `tests/` | the case generator, the generated cases and the faults that the sign-off plants (`tests/faults/`) |
| `model/` | the Python reference model and its self-test |
| `formal/` | proofs (sby) of the latency bounds and of two equivalent mutants |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the Tcl flow library, stage scripts (ECO included), each level's setup, floorplan, grid and clock scripts, flat checks and hand-off scripts; `flow/eco1/` holds release 1.1's ECO stages and their checks, `flow/eco2/` release 1.2's spare stages, spare report and checks |
| `signoff/` | sign-off configurations and limits, and the list of open items |
| `doc/` | specification, interface, bus plan, integration notes, review table |
| `runs/` | the table of runs, their records, pictures and report excerpts |

## Open items of 1.0

- Thin margins in r3: the top's hold slack at FF is +3.6 ps and the slice's +4.5 ps, the slice's static IR drop is
  0.98% of its 1%, and the top's worst slew is 0.301 ns of 0.32 ns.
- The top's ECO stage stops once on DRT-1231 (a pin without access point on an untouched flip-flop) and goes on in a
  second session that routes that net in full, as it did in r2 and r3.
- The bin bounds (`cfg_bound`) have no station. The slice views give every input pin a slew limit, so the 11 flat
  slew misses behind them in t14k are gone (none in r2 or r3).
- The top's static IR drop passes at 1.81%, and about two thirds of it is the analysis's single entry point for each
  slice's current on its M5 straps (`doc/integration.rst`, section Power).
- The slice's clock pins span 70 ps (s18, unchanged in r3), over the 55 ps that the clock budget gives the slice
  (`doc/spec.rst`, section Clock tree). The skew across both levels still meets 100 ps (r3: 82.8 ps at SS).
- The ECO stage's own report reads about -2,364 ps (slice, r3 too) and -2,744 ps (r1's top) of setup in shift mode, while
  sign-off times the shift mode clean. On r1's ECO database the same sequence of modes gives that figure from the
  timer's worst-slack query, while path enumeration finds no violating path (worst +2,511.1 ps); the stage does not
  use it (`runs/top_closure.rst`).
- Point latency is confirmed by the proof `formal/cfa_latency`, not by the bench: sign-off's design check rejects a
  bench that reaches inside the design, and the top's own assertions see the station, not the slice's input
  register. Release 1.1 asserts the point from the ingress register to the station in every bench run.
- Five slice mutants are killed only by the slice bench (`[[extra_bench]]`), because the top always drains a label's
  beats in order. A top mutant that drops the reset of `u_slice1`'s `clear_valid_q` survives with no proof; it only
  writes empty words during the slice's reset, which the clearing drain writes again.
- `ob_tvalid` is low from reset edge R3, not R1, so a sink must ignore beats up to R3 after power-up (AXI4-Stream
  asks for TVALID low during reset). Release 1.1 resets it at R1.
- The top's own logic maps to 48,773 cells at synthesis and 7,104 flip-flops, against the requirements' estimates of
  17,000 and 4,500; the planned count is 49,000 (`doc/spec.rst`, section Sizes and budgets).
- The configuration bus (`cfg_bound`) has no station. It is written at least one cycle before a batch's first point
  is on the slice pins and is timed as one segment for each slice by check-flat.
- The four-state reset simulation runs the RTL in Icarus from an all-unknown start with idle inputs. Icarus cannot
  run `$past`, so the run drops the assertion blocks that use it, and it elaborates `cfa_beat_add` with Yosys first,
  since Icarus has no packed-array parameters. The scan shift simulation covers shift only, on the placed netlists,
  with each slice replaced by shift registers of its traced chain lengths inside the top.
