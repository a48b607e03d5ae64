# Olallieberry-CFA

Olallieberry-CFA is the cluster feature and moment accumulator of a lidar obstacle-list processor. It takes batches
of labeled points at four points per cycle on a 256-bit AXI4-Stream, remaps each label through a 128-entry root
table that follows merge tokens, and accumulates a 640-bit moment record per label in four hardened slices. At the
end of a batch it drains the slices, sums and folds the records into their roots, and sends one record per obstacle
on a 128-bit AXI4-Stream. It is built in ASAP7 for one 1.067 GHz clock (0.937 ns).

![Routed slice](runs/cfa_slice_route.png)

The picture is the routed slice (run s15): ten record macros in five mirrored pairs along the south edge, the
accumulate logic in front of them and in the pin channels, the pins at the east end of the north edge.

**The design is not signed off.** RTL freeze is declared at commit 3ceb9ac, and the outline that it fixes is
derived in `doc/spec.rst` (section Outline at RTL freeze): slice 169.128 x 61.56 um, die 346.68 x 173.34 um. The runs
below are still built on the earlier outline of 168.048 x 61.02 um (die 344.52 x 172.26 um).

The slice (run s15, with the new clock trees, per-word select registers and port buffers) is routed to a GDS with
800 router violations left in its pin corner, and meets setup at SS by +20.3 ps once extracted. Its whole sign-off
run ends `SIGNOFF OPEN cfa_slice (not signed off): 22 passed; open: routing, drc, lvs, slack, electrical`. Gate-level
simulation, clocks, equivalence, IR drop and power pass, and the open checks (routing, DRC and LVS in the pin
corner, hold of at most 9.3 ps, one slew) stand in `signoff/pending`. The top reaches detailed routing (t8) with its pins on the
routing tracks, after the detailed route of t7 stopped on pins that were not. t8 was stopped after its first
iteration, so the top has no GDS or sign-off run yet. Each figure below names its run, and `runs/README.rst` names
each run's commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained input rate | 4,000 points per 1,000 cycles | 4,000 | bench `+test=workload` |
| End-of-batch marker to last output beat | at most 1,100 cycles | 668 | bench `+test=workload` |
| Point latency, ingress register to slice input register | at most 5, equal for all slices | 5, all four lanes (assertion) | every bench run |
| Drain latency, issue to reduction input register | at most 9, aligned | 6, all four slices (assertion) | every bench run |
| Slice setup slack at SS | not negative | +20.3 ps, extracted (+10.6 ps at global route) | s15 |
| Slice hold slack at SS and FF | not negative | +7.9 ps SS, -0.4 ps FF in func; -9.3 ps FF in shift on `pt_x` and `pt_y` inputs; extracted | s15 |
| Slice routing | no violation | 800 router violations after a route capped at 10 iterations, 66 of them shorts, in the pin corner | s15 |
| Top setup slack at SS | not negative | -5.0 ps (total -22.9 ps) at global route | t8 |
| Top hold slack at SS and FF | not negative | -22.4 ps at global route | t8 |
| Slice starting utilization | 52% | 52.7% of the frozen netlist on the pre-freeze outline; 51.9% on the frozen outline | s15 |
| Channel between slices of a row | at most 12 um | 8.4 um | t8 |
| Die outline | 2:1, long side east-west | 346.68 x 173.34 um fixed at RTL freeze; runs on 344.52 x 172.26 um | s15, t8 |
| Scan chains | at most 700 flops | slice 542, top 588 | s15, t8 |
| SLVT share of cells | at most 35% | slice 0.1%, top 0.2% | s15, t8 |
| Cells per slice (estimate) | about 22,000 | 16,430 as routed | s15 |
| Top's own cells (estimate) | about 17,000 | 59,753 at global route | t8 |
| Clock insertion delay | under 595 ps | 640.0 ps at global route (east end of the band) | t8 |
| Clock skew across both levels | at most 100 ps | 139.7 ps of spread at global route, a slice's flip-flops counted at its pin plus their mean insertion | t8 |
| Static IR drop | 1% slice, 2% top | slice 0.91% VSS, 0.77% VDD at 80.3 mW; top not run | s15 |
| DRC, LVS | no class beyond a stock block's | slice DRC has five rule classes beyond the stock ones (M4 and M5 spacing, V4 spacing, M4 bends) at the router's violations, LVS 66 shorts; top not run | s15 |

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
lock,design,bench,coverage,mutants` on the top and `--only lock,design` on the slice; the slice's flow through global
placement and the top's floorplan (`make ci`); the floorplan and scan target check (`make check-targets`);
`signoff run --early` on the placed slice and on the top's synthesized netlist; and the four-state reset
simulation (`make check-four-state`). It ends with a line `N passed, N failed`.

## Build

| Command | Result |
|---|---|
| `make cfa_slice-place` | slice synthesized, floorplanned, scan-stitched and placed (`build/cfa_slice/3_place.odb`) |
| `make cfa_slice-cts` | slice clock tree with setup and hold repair, then pads on the leaves that come early once routed (`4_2_balance`) |
| `make cfa_slice-views` | slice LEF abstract and Liberty for SS, TT and FF |
| `make cfa_slice-grt`, `make cfa_slice-route`, `make cfa_slice-final` | slice global route, detailed route, and fill, GDS, netlist and SPEF |
| `make cfa_slice-views_grt`, `make cfa_slice-views_final` | the slice's LEF abstract, Liberty for SS, TT and FF and the mean clock insertion of its flip-flops, one corner a session, on its global routes or once extracted |
| `make cfa-final` | top to GDS on the routed slice's views (`SLICE_VIEWS=views` builds on the placed slice's) |
| `make check-flat`, `make check-clock` | flat timing of every top-slice bus segment, and clock skew and insertion across both levels |
| `make signoff` | both levels to GDS, `signoff` on each, and every own check |
| `make cfa-place` | top synthesized with the slice as a black box, floorplanned and placed on the slice's views |
| `make ci`, `make check-targets` | the CI part of the flow and the target check |
| `make check-four-state` | Icarus run from an all-unknown start: no unknown control output after reset |
| `make check-scan` | shift through all 4 slice chains and the top's 12 chains on the placed netlists |
| `python3 tests/gen_cases.py` | the bench's cases, from the reference model |

`build/` may be a link to a cache folder. Each stage reruns only when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `cfa_pkg.sv` holds sizes and formats |
| `tb/` | the top-level testbench and the project's models of the two SRAM macros |
| `tests/` | the case generator and the generated cases |
| `model/` | the Python reference model and its self-test |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the Tcl flow library, stage scripts and each level's setup, floorplan and clock scripts |
| `signoff/` | sign-off configurations and limits, and the list of open items |
| `doc/` | specification, interface, review table |
| `runs/` | the table of runs, their records, pictures and report excerpts |

## Open items

- The slice's latest sign-off run and the top's missing one are listed row by row in `signoff/pending`, each with its
  figure and cause.
- The layouts are built on the outline from before RTL freeze (168.048 x 61.02 um slices), on which the frozen
  netlist starts at 52.7%. The flow's settings move to the frozen outline (169.128 x 61.56 um) with the next runs.
- The top's clock misses both limits on global-route parasitics: the leaves at the east end (fold and egress) arrive
  at up to 632.2 ps against 595 ps, and the spread across both levels is 106.1 ps (run t7). Pads can only delay the
  early leaves, so the late east branches need a faster route from the band's centre (`runs/clock.rst`).
- The top's detailed route ended its first iteration at 44,365 violations (t8) and was stopped, so the top has no
  GDS. Where they lie is not yet read; the band's cells fill about 60% of its room outside the record store.
- The slice's detailed route leaves violations in the pin corner, where about 460 pins, their hold buffers and the
  port buffers meet within 25 um of the edge (`runs/clock.rst`). Spreading the pins along more of the edge is the
  next step, within the room that the record store leaves in the east slices.
- The flat timing and clock checks across both levels (`make check-flat`, `make check-clock`) and the bus plan's
  slack columns wait for the routed top. Both checks have run only on stand-in netlists made from the placed levels.
- Eight of 50 mutants survive at the slice level (`signoff run signoff/cfa_slice.toml --only mutants`), within the
  check's bars. Six change only the enables of record macros in words whose data is not used at that time (an extra
  read, or a second clear of a word already drained), one drops the top bit of a bin's increment and one a digit of
  a multiplier row. They need better tests.
- The top's own logic maps to 48,773 cells at synthesis against the estimate of 17,000, and to 7,051 flip-flops
  against 4,500. The root table alone takes about 14,400 cells. The slice, at 15,181 cells after synthesis, stays
  below its estimate of 22,000 at the largest accepted height-bin count.
- A mutant that holds `active` at 1 in the drain sequencer's `label_done` survives at the top level. `issue_beat` is 0
  whenever the sequencer is idle, so the mutant changes no output from a reset state, but signoff's proof did not
  finish on it.
- Merge errors are found from one-bit root flags. After an erroneous merge has made a label a root again, the flag
  can disagree with the lane-order rule, and the status beat's error count is then not exact. No bench run reaches
  this case (the specification, section Passes).
- The four request stations of the drain carry the same bits, and synthesis merges them into one register that drives
  all four slices. The plan asks for one station next to each slice's pins, and the flow does not place the lane and
  data stations next to the slice pins either (`doc/bus_plan.rst`). A kept process for each station, as the slice's
  select registers now have, keeps such copies apart; that RTL change after freeze has this item as its reason.
- The configuration bus (`cfg_bound`) has no station: one register in the bin-bounds unit drives all four slices
  as a single-cycle path. The top's reset register (t3 placement) stands about 290 um from the `rst_n` pin, which
  also feeds the `ob_tvalid` register directly.
- The slice's clock pin stands behind the record store in the east slices, so the top's clock route to it must pass
  between or over the store's macros.
- Both levels copy large clock gates. Sign-off's equivalence check passes on the slice's netlist with its copies
  (s15), and has not yet been run on the top's.
- The four-state reset simulation runs the RTL in Icarus from an all-unknown start with idle inputs. Icarus cannot
  run `$past`, so the run drops the one assertion block that uses it (the drain alignment check in `cfa.sv`), and
  it elaborates `cfa_beat_add` with Yosys first, since Icarus has no packed-array parameters. The scan shift
  simulation covers shift only, on the placed netlists, with each slice replaced by shift registers of its traced
  chain lengths inside the top (the slice netlist is shifted on its own).
