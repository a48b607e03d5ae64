=========================
Olallieberry-CFA bus plan
=========================

The top, ``cfa``, exchanges four buses with each of its four copies of ``cfa_slice``: a lane of points, the bin
boundaries, the drain requests and the drain data coming back. The reset, the scan chains and the clock complete the
set. The slices stand in the die's corners with all their pins on the edge that faces the band, the strip of top
logic between the two rows of slices. Every inter-level bus therefore runs in the band and enters a slice at its band
edge.

Every functional bus is registered on both sides of the slice boundary. The top drives each slice input from a
register and takes each slice output into a register, and the slice registers every input and output, so no logic
path crosses the boundary. Each side has half a period (468 ps in func) for its wire and buffers, and the two
latencies below depend only on the number of registers, not on where a slice stands.

Register names are those of the RTL. The top is synthesized flat, and each flip-flop is named after a net that it
drives, with its instance path joined by dots (``u_station2.label[3]``). A register can therefore take the name of a
port net further up, as the sequencer's ``tag_record[3]`` appears as ``station_load``. All stations of slice k are
registers of the instance ``u_station<k>``, and each of them is kept under its own name, so the four request
stations and the four reset stations stay four registers each although they carry the same bits. The top's
synthesis report fails when a station register, a station's data gate or a reset copy is missing from the netlist.

Inter-level buses
=================

Widths are per slice. Cycles are those of the specification's pipeline tables, counted from the ingress register for
the lanes and from the sequencer issue register for the drain.

.. list-table:: Buses between the top and the slices
   :header-rows: 1
   :widths: 11 17 7 10 18 16 21

   * - Bus
     - Slice ports
     - Width
     - Direction
     - Source register
     - Station in the top
     - Destination register
   * - lane k
     - ``pt_valid``, ``pt_label``, ``pt_x``, ``pt_y``, ``pt_z``
     - 56
     - top to slice k
     - ``point_c3``, ``x_c3``, ``y_c3`` and ``z_c3`` in ``u_front``, ``lane_root_c3`` in ``u_front.u_root_table``
       (cycle 3)
     - lane station ``u_station<k>.point``, ``label``, ``x``, ``y``, ``z`` (cycle 4)
     - slice input register ``in_valid_q``, ``in_label_q``, ``in_x_q``, ``in_y_q``, ``in_z_q`` (cycle 5)
   * - configuration
     - ``cfg_bound``
     - 255
     - top to all four
     - ``u_front.u_bin_bounds.bound``
     - none
     - ``bound_q`` in each slice
   * - drain request
     - ``dr_valid``, ``dr_label``, ``dr_beat``
     - 11
     - top to all four
     - ``issue_valid``, ``issue_label`` and ``issue_beat`` in ``u_drain_seq`` (cycle 0)
     - request station ``u_station<k>.request_valid``, ``request_label``, ``request_beat`` (cycle 1)
     - slice request register ``request_valid_q``, ``read_address_q``, ``request_beat_q`` (cycle 2)
   * - drain data k
     - ``dr_data_valid``, ``dr_data``
     - 129
     - slice k to top
     - slice drain output register ``dr_data_valid``, ``dr_data`` (cycle 4)
     - data station ``u_station<k>.data_valid``, ``data`` (cycle 5), behind the gate ``u_station<k>.u_data_gate``
     - reduction input register ``beat_valid[k]`` and ``in_data[k]`` in ``u_reduce`` (cycle 6)
   * - reset
     - ``rst_n``
     - 1
     - top to all four
     - ``rst_n_q``
     - reset station ``u_station<k>.reset_n``
     - ``reset_n_q`` in slice k
   * - scan k
     - ``scan_in``, ``scan_out``, ``scan_en``
     - 4, 4, 1
     - top pins to slice k and back
     - ``scan_in[12+4k+3:12+4k]`` pins, and the last flip-flop of each slice chain
     - none
     - first flip-flop of each slice chain, and the ``scan_out[12+4k+3:12+4k]`` pins
   * - clock
     - ``clk``
     - 1
     - top to all four
     - ``clk`` pin
     - driver ``clkbuf_u_slice<k>`` beside the slice's clock pin
     - the slice's own tree

Every bus runs in the band and enters its slice through the slice's pins on M5. No inter-level bus crosses a slice,
so none needs a feedthrough or a top route over a slice. The two routes over ``u_slice0``, the point stream and the
clock trunk, belong to the top's edge and are listed at the end.

.. list-table:: Layers and routes of the inter-level buses
   :header-rows: 1
   :widths: 16 24 20 20 20

   * - Bus
     - Layers in the top
     - Slice pins
     - Layers in the slice
     - Over a slice
   * - lane k
     - M2 to M7, in the band
     - M5, band edge
     - M2 to M5
     - none
   * - bin bounds
     - M2 to M7, in the band
     - M5, band edge
     - M2 to M5
     - none
   * - drain request
     - M2 to M7, in the band
     - M5, band edge
     - M2 to M5
     - none
   * - drain data k
     - M2 to M7, in the band
     - M5, band edge
     - M2 to M5
     - none
   * - reset
     - M2 to M7, in the band
     - M5, band edge
     - M2 to M5
     - none
   * - scan k
     - M6 pins on the west edge, then M2 to M7 in the band
     - M5, band edge
     - M2 to M5
     - none
   * - clock
     - M7 trunk, then M4 to M7 in the band
     - M5, middle of the band edge
     - M4 to M5
     - the trunk over ``u_slice0``, a listed top route

Four buses differ from the pattern of one station register for each bit beside the slice's pins:

* The boundary register drives ``cfg_bound`` of all four slices with no station, so each of its 255 flip-flops has
  four slice pins as loads. It changes only when a batch opens, at cycle 2 of the pass that opens the batch, and the
  slice registers it straight from its pins, so the slice side of its budget is wire only. It is timed as a
  single-cycle path like the other buses.
* The reset station ``u_station<k>.reset_n`` is a copy of ``rst_n_q`` like the copies of the top's units. Besides
  the slice's ``rst_n`` it resets the valid bits of the other stations of slice k (``point``, ``request_valid``,
  ``data_load`` and ``data_valid``).
* The data station loads through its own clock gate, ``u_station<k>.u_data_gate``. Its enable, ``data_load``, is a
  station register too. It takes the sequencer's ``station_load`` (``tag_record[3]`` in ``u_drain_seq``) one cycle
  ahead of the data, so the gate and the copies that the flow makes of it take their enable from a register beside
  them.
* ``scan_in``, ``scan_out`` and ``scan_en`` have no register in the top. The top's ports connect straight to the
  slice's pins. ``scan_en`` is held at 0 in func, so it is timed in shift only, where it reaches the slice's clock
  gates as data.

The floorplan fixes the slices, the record store and the pins, and leaves the stations to the timing-driven placer.
A station therefore stands where the timing of its two segments puts it, which is not always next to the slice's
pins, and the flat timing check below shows whether the slice side of the budget holds.

Slice pins
----------

A slice has 462 pins, all on M5 on its band edge (north in the slice's own frame). The clock pin is at the middle of
that edge. The other pins start 1 um inside the east end of the edge in the slice's own frame and go westward, one on
every free M5 track (0.048 um), skipping the tracks under the M5 strap pairs, in this order: ``dr_data_valid``,
``dr_data`` from bit 0 up, ``dr_valid``, ``dr_label``, ``dr_beat``, ``pt_valid``, ``pt_label``, ``pt_x``, ``pt_y``,
``pt_z``, ``cfg_bound``, ``scan_en``, ``scan_in``, ``scan_out`` and ``rst_n``. The east slices are mirrored, so in
both columns the drain pins stand nearest the die's center line.

.. list-table:: Slice pin positions, x from the die's west edge
   :header-rows: 1

   * - Pins
     - West slices (``u_slice0``, ``u_slice2``)
     - East slices (``u_slice1``, ``u_slice3``)
   * - drain data
     - 161.4 to 168.1 um
     - 178.5 to 185.2 um
   * - drain request
     - 160.9 to 161.4 um
     - 185.2 to 185.7 um
   * - lane
     - 157.7 to 160.9 um
     - 185.8 to 188.9 um
   * - configuration
     - 143.9 to 157.6 um
     - 189.0 to 202.8 um
   * - scan
     - 143.4 to 143.8 um
     - 202.8 to 203.2 um
   * - reset
     - 143.4 um
     - 203.2 um
   * - clock
     - 84.5 um
     - 262.1 um

The south slices' pins lie on the band's south edge (y = 61.56 um) and the north slices' on its north edge
(y = 111.78 um). The figures are the pins' centres in the floorplan of run t9, on the outline fixed at RTL freeze
(slice 169.128 × 61.56 um, die 346.68 × 173.34 um). The east slices' clock pins stand behind the record store, so
the top's clock route to them passes between or over the store's macros.

Latency
=======

A point reaches the input register of its slice exactly 5 cycles after the ingress register in every lane, against
the specification's limit of 5. A drain beat reaches the reduction input register exactly 6 cycles after issue from
every slice, against the limit of 9. Every segment takes one cycle, so wire length cannot change either figure. The
RTL checks both in every simulation: ``cfa_front`` checks that each point reaches its lane station 4 cycles after the
ingress register, ``cfa_slice`` checks that it takes its point and drain ports one cycle later, and ``cfa`` checks
that the four drain beats reach the reduction input together, 6 cycles after issue.

.. list-table:: Point latency, lane k
   :header-rows: 1
   :widths: 10 60 30

   * - Cycle
     - Register
     - Place
   * - 0
     - ingress register ``ingress_data`` in ``u_front.u_ingress``
     - band, west part
   * - 1
     - ``beat_point``, ``beat_label``, ``beat_x``, ``beat_y``, ``beat_z`` in ``u_front.u_ingress``, which address the
       root-table read
     - band
   * - 2
     - ``value_c2`` in ``u_front.u_root_table``, ``point_c2``, ``x_c2``, ``y_c2``, ``z_c2`` in ``u_front``
     - band
   * - 3
     - ``lane_root_c3`` in ``u_front.u_root_table``, ``point_c3``, ``x_c3``, ``y_c3``, ``z_c3`` in ``u_front``
     - band
   * - 4
     - lane station ``u_station<k>.point``, ``label``, ``x``, ``y``, ``z``
     - band, drives the slice's pins
   * - 5
     - slice input register ``in_valid_q``, ``in_label_q``, ``in_x_q``, ``in_y_q``, ``in_z_q``
     - slice k

.. list-table:: Drain latency, slice k
   :header-rows: 1
   :widths: 10 60 30

   * - Cycle
     - Register
     - Place
   * - 0
     - sequencer issue register ``issue_valid``, ``issue_label``, ``issue_beat`` in ``u_drain_seq``
     - band
   * - 1
     - request station ``u_station<k>.request_valid``, ``request_label``, ``request_beat``
     - band, drives the slice's pins
   * - 2
     - slice request register ``request_valid_q``, ``read_address_q``, ``request_beat_q``
     - slice k
   * - 3
     - read data of the record macros, and ``clear_valid_q``, ``clear_beat_q``
     - slice k
   * - 4
     - slice drain output register ``dr_data_valid``, ``dr_data``
     - slice k, drives its pins
   * - 4
     - data gate enable ``u_station<k>.data_load``, from the sequencer's ``station_load``
     - band, beside the data station
   * - 5
     - data station ``u_station<k>.data_valid``, ``u_station<k>.data``
     - band
   * - 6
     - reduction input register ``beat_valid[k]``, ``in_data[k]`` in ``u_reduce``
     - band, center

Segments
========

Each bus is cut into segments at its station. A bus into a slice has two: from its source register to the station,
and from the station to the slice's input register. The drain data has two on its way back: from the slice's output
register to the data station, and from the station to the reduction input register. The bin bounds and the scan
chains have no station, so each of them is one segment per slice, and so is ``scan_en``, which is timed in shift
only.

The reset and the data gate have segments of their own:

.. list-table:: Reset and data gate segments
   :header-rows: 1
   :widths: 30 35 35

   * - Path
     - From
     - To
   * - reset copy, for each of the 10 copies
     - ``rst_n_q``
     - the copy (``ingress_rst_n``, ``bounds_rst_n``, ``drain_rst_n``, ``reduce_rst_n``, ``fold_rst_n``,
       ``egress_rst_n``, ``g_table_reset[q].table_part_rst_n``)
   * - reset copy, for each of the 10 copies
     - the copy
     - every register and clock gate enable that it resets
   * - reset, for each slice
     - ``u_station<k>.reset_n``
     - the valid bits ``point``, ``request_valid``, ``data_load`` and ``data_valid`` of ``u_station<k>``
   * - drain data gate, for each slice
     - the sequencer's ``station_load``
     - ``u_station<k>.data_load``
   * - drain data gate, for each slice
     - ``u_station<k>.data_load``
     - the enable of ``u_station<k>.u_data_gate`` and of every copy that the flow makes of it

The segments from ``rst_n_q`` to each reset station and from the station to the slice's ``reset_n_q`` are those of
the reset bus.

The flat timing check (``make check-flat``, ``flow/flat/flat_timing.tcl``) times every segment on its own with the
extracted parasitics of both levels, at SS and FF in the modes func and shift. It finds each bus station by query, as
the registers that drive the slice pins of the bus or that take them, and it finds the reset copies, the reset
stations and ``data_load`` by their names above. A segment into a station leaves out the station's synchronous
reset, which the reset station drives and the reset segments time. The check fails when a segment times no path,
when a bus has no station where one is planned, when a named register is missing, when a slice pin belongs to no bus,
and on every negative slack. It writes ``build/flat/flat_timing.csv``, one row for each segment, session and slice
or copy, with the station's registers and the ends of both worst paths.

The tables below are made from that file by ``make bus-plan-tables BUS_PLAN_RUN=<run>``, which fails when a bus or
a reset copy has no row. The segments that lie wholly in the top, such as the point stream from the pins to the
ingress and the egress to the ``ob_`` pins, fall under the row of the top registers and ports.

The tables below come from the release run r3, the routed top and slice of one ``make signoff`` from an empty
``build/``, with the stations grouped under ``u_station<k>`` and the reset copies in.

.. Generated section begin: flow/handoff/bus_plan_tables.tcl

The tables in this section are generated by ``flow/handoff/bus_plan_tables.tcl`` from the flat timing report of run
r3, the release run (d63f392) (``flat_timing.csv`` of ``make check-flat``). Slacks are in ps, each the worst of SS
and FF in the modes func and shift, with the corner and mode where it occurs.

.. list-table:: Worst slack of each level, flat extracted timing of run r3, the release run (d63f392)
   :header-rows: 1

   * - Paths
     - Worst setup slack
     - Worst hold slack
   * - whole design
     - 8.6 (SS func)
     - 3.6 (FF func)
   * - top registers and ports
     - 14.1 (SS func)
     - 3.6 (FF func)
   * - inside ``u_slice0``
     - 8.6 (SS func)
     - 4.5 (FF func)
   * - inside ``u_slice1``
     - 8.6 (SS func)
     - 4.5 (FF func)
   * - inside ``u_slice2``
     - 8.6 (SS func)
     - 4.5 (FF func)
   * - inside ``u_slice3``
     - 8.6 (SS func)
     - 4.5 (FF func)

.. list-table:: Bus segments, flat extracted timing of run r3, the release run (d63f392)
   :header-rows: 1
   :widths: 14 22 10 30 12 12

   * - Bus
     - Segment
     - Slice
     - Station found in the netlist
     - Worst setup slack
     - Worst hold slack
   * - lane
     - source to station
     - ``u_slice0``
     - ``u_station0.label``, ``u_station0.point``, ``u_station0.x``, ``u_station0.y``, ``u_station0.z``
     - 634.3 (SS func)
     - 18.0 (FF func)
   * - lane
     - station to slice register
     - ``u_slice0``
     - ``u_station0.label``, ``u_station0.point``, ``u_station0.x``, ``u_station0.y``, ``u_station0.z``
     - 510.7 (SS func)
     - 35.6 (FF func)
   * - lane
     - source to station
     - ``u_slice1``
     - ``u_station1.label``, ``u_station1.point``, ``u_station1.x``, ``u_station1.y``, ``u_station1.z``
     - 521.6 (SS func)
     - 16.6 (FF func)
   * - lane
     - station to slice register
     - ``u_slice1``
     - ``u_station1.label``, ``u_station1.point``, ``u_station1.x``, ``u_station1.y``, ``u_station1.z``
     - 413.2 (SS func)
     - 51.3 (FF func)
   * - lane
     - source to station
     - ``u_slice2``
     - ``u_station2.label``, ``u_station2.point``, ``u_station2.x``, ``u_station2.y``, ``u_station2.z``
     - 649.7 (SS func)
     - 12.8 (FF func)
   * - lane
     - station to slice register
     - ``u_slice2``
     - ``u_station2.label``, ``u_station2.point``, ``u_station2.x``, ``u_station2.y``, ``u_station2.z``
     - 521.9 (SS func)
     - 35.5 (FF func)
   * - lane
     - source to station
     - ``u_slice3``
     - ``u_station3.label``, ``u_station3.point``, ``u_station3.x``, ``u_station3.y``, ``u_station3.z``
     - 495.3 (SS func)
     - 16.6 (FF func)
   * - lane
     - station to slice register
     - ``u_slice3``
     - ``u_station3.label``, ``u_station3.point``, ``u_station3.x``, ``u_station3.y``, ``u_station3.z``
     - 435.2 (SS func)
     - 54.1 (FF func)
   * - bin bounds
     - one segment into the slice
     - ``u_slice0``
     - none
     - 367.1 (SS func)
     - 51.8 (FF func)
   * - bin bounds
     - one segment into the slice
     - ``u_slice1``
     - none
     - 346.5 (SS func)
     - 65.9 (FF func)
   * - bin bounds
     - one segment into the slice
     - ``u_slice2``
     - none
     - 454.4 (SS func)
     - 39.4 (FF func)
   * - bin bounds
     - one segment into the slice
     - ``u_slice3``
     - none
     - 375.4 (SS func)
     - 41.3 (FF func)
   * - drain request
     - source to station
     - ``u_slice0``
     - ``u_station0.request_beat``, ``u_station0.request_label``, ``u_station0.request_valid``
     - 513.6 (SS func)
     - 63.9 (FF func)
   * - drain request
     - station to slice register
     - ``u_slice0``
     - ``u_station0.request_beat``, ``u_station0.request_label``, ``u_station0.request_valid``
     - 427.0 (SS func)
     - 43.9 (FF func)
   * - drain request
     - source to station
     - ``u_slice1``
     - ``u_station1.request_beat``, ``u_station1.request_label``, ``u_station1.request_valid``
     - 501.1 (SS func)
     - 55.0 (FF func)
   * - drain request
     - station to slice register
     - ``u_slice1``
     - ``u_station1.request_beat``, ``u_station1.request_label``, ``u_station1.request_valid``
     - 497.4 (SS func)
     - 50.4 (FF func)
   * - drain request
     - source to station
     - ``u_slice2``
     - ``u_station2.request_beat``, ``u_station2.request_label``, ``u_station2.request_valid``
     - 605.9 (SS func)
     - 32.7 (FF func)
   * - drain request
     - station to slice register
     - ``u_slice2``
     - ``u_station2.request_beat``, ``u_station2.request_label``, ``u_station2.request_valid``
     - 497.6 (SS func)
     - 44.8 (FF func)
   * - drain request
     - source to station
     - ``u_slice3``
     - ``u_station3.request_beat``, ``u_station3.request_label``, ``u_station3.request_valid``
     - 502.1 (SS func)
     - 32.6 (FF func)
   * - drain request
     - station to slice register
     - ``u_slice3``
     - ``u_station3.request_beat``, ``u_station3.request_label``, ``u_station3.request_valid``
     - 452.9 (SS func)
     - 55.0 (FF func)
   * - drain data
     - slice register to station
     - ``u_slice0``
     - ``u_station0.data``, ``u_station0.data_valid``
     - 675.3 (SS func)
     - 21.7 (FF func)
   * - drain data
     - station to top register
     - ``u_slice0``
     - ``u_station0.data``, ``u_station0.data_valid``
     - 629.1 (SS func)
     - 12.5 (FF func)
   * - drain data
     - slice register to station
     - ``u_slice1``
     - ``u_station1.data``, ``u_station1.data_valid``
     - 694.8 (SS func)
     - 17.8 (FF func)
   * - drain data
     - station to top register
     - ``u_slice1``
     - ``u_station1.data``, ``u_station1.data_valid``
     - 653.5 (SS func)
     - 7.0 (FF func)
   * - drain data
     - slice register to station
     - ``u_slice2``
     - ``u_station2.data``, ``u_station2.data_valid``
     - 671.3 (SS func)
     - 21.4 (FF func)
   * - drain data
     - station to top register
     - ``u_slice2``
     - ``u_station2.data``, ``u_station2.data_valid``
     - 611.3 (SS func)
     - 11.0 (FF func)
   * - drain data
     - slice register to station
     - ``u_slice3``
     - ``u_station3.data``, ``u_station3.data_valid``
     - 699.2 (SS func)
     - 18.5 (FF func)
   * - drain data
     - station to top register
     - ``u_slice3``
     - ``u_station3.data``, ``u_station3.data_valid``
     - 669.1 (SS func)
     - 8.3 (FF func)
   * - drain data gate
     - source to station
     - ``u_slice0``
     - ``u_station0.data_load``
     - 590.2 (SS func)
     - 79.8 (FF func)
   * - drain data gate
     - station to gate enable
     - ``u_slice0``
     - ``u_station0.data_load``
     - 613.3 (SS func)
     - 92.1 (FF func)
   * - drain data gate
     - source to station
     - ``u_slice1``
     - ``u_station1.data_load``
     - 591.2 (SS func)
     - 79.2 (FF func)
   * - drain data gate
     - station to gate enable
     - ``u_slice1``
     - ``u_station1.data_load``
     - 600.8 (SS func)
     - 72.5 (FF func)
   * - drain data gate
     - source to station
     - ``u_slice2``
     - ``u_station2.data_load``
     - 581.5 (SS func)
     - 85.4 (FF func)
   * - drain data gate
     - station to gate enable
     - ``u_slice2``
     - ``u_station2.data_load``
     - 677.4 (SS func)
     - 58.8 (FF func)
   * - drain data gate
     - source to station
     - ``u_slice3``
     - ``u_station3.data_load``
     - 574.3 (SS func)
     - 89.1 (FF func)
   * - drain data gate
     - station to gate enable
     - ``u_slice3``
     - ``u_station3.data_load``
     - 630.8 (SS func)
     - 53.7 (FF func)
   * - reset
     - source to station
     - ``u_slice0``
     - ``u_station0.reset_n``
     - 636.8 (SS func)
     - 59.2 (FF func)
   * - reset
     - station to slice register
     - ``u_slice0``
     - ``u_station0.reset_n``
     - 622.9 (SS func)
     - 62.8 (FF func)
   * - reset
     - station to the station valid bits
     - ``u_slice0``
     - ``u_station0.reset_n``
     - 643.2 (SS func)
     - 37.3 (FF func)
   * - reset
     - source to station
     - ``u_slice1``
     - ``u_station1.reset_n``
     - 606.7 (SS func)
     - 63.7 (FF func)
   * - reset
     - station to slice register
     - ``u_slice1``
     - ``u_station1.reset_n``
     - 456.8 (SS func)
     - 147.9 (FF func)
   * - reset
     - station to the station valid bits
     - ``u_slice1``
     - ``u_station1.reset_n``
     - 481.4 (SS func)
     - 92.7 (FF func)
   * - reset
     - source to station
     - ``u_slice2``
     - ``u_station2.reset_n``
     - 636.1 (SS func)
     - 60.5 (FF func)
   * - reset
     - station to slice register
     - ``u_slice2``
     - ``u_station2.reset_n``
     - 590.9 (SS func)
     - 76.3 (FF func)
   * - reset
     - station to the station valid bits
     - ``u_slice2``
     - ``u_station2.reset_n``
     - 608.2 (SS func)
     - 56.3 (FF func)
   * - reset
     - source to station
     - ``u_slice3``
     - ``u_station3.reset_n``
     - 608.8 (SS func)
     - 62.1 (FF func)
   * - reset
     - station to slice register
     - ``u_slice3``
     - ``u_station3.reset_n``
     - 473.1 (SS func)
     - 134.0 (FF func)
   * - reset
     - station to the station valid bits
     - ``u_slice3``
     - ``u_station3.reset_n``
     - 517.7 (SS func)
     - 68.3 (FF func)
   * - scan chains in
     - one segment into the slice
     - ``u_slice0``
     - none
     - 61.2 (SS func)
     - 59.6 (FF shift)
   * - scan chains in
     - one segment into the slice
     - ``u_slice1``
     - none
     - 27.8 (SS func)
     - 85.3 (FF shift)
   * - scan chains in
     - one segment into the slice
     - ``u_slice2``
     - none
     - 55.7 (SS func)
     - 44.4 (FF shift)
   * - scan chains in
     - one segment into the slice
     - ``u_slice3``
     - none
     - 10.4 (SS func)
     - 96.0 (FF shift)
   * - scan chains out
     - one segment out of the slice
     - ``u_slice0``
     - none
     - 99.8 (SS func)
     - 110.5 (FF func)
   * - scan chains out
     - one segment out of the slice
     - ``u_slice1``
     - none
     - 32.7 (SS func)
     - 144.0 (FF func)
   * - scan chains out
     - one segment out of the slice
     - ``u_slice2``
     - none
     - 125.1 (SS func)
     - 94.2 (FF func)
   * - scan chains out
     - one segment out of the slice
     - ``u_slice3``
     - none
     - 47.7 (SS func)
     - 125.3 (FF func)
   * - scan enable
     - one segment into the slice
     - ``u_slice0``
     - none
     - 1728.8 (SS shift)
     - 221.9 (FF shift)
   * - scan enable
     - one segment into the slice
     - ``u_slice1``
     - none
     - 1667.0 (SS shift)
     - 258.4 (FF shift)
   * - scan enable
     - one segment into the slice
     - ``u_slice2``
     - none
     - 1738.2 (SS shift)
     - 213.3 (FF shift)
   * - scan enable
     - one segment into the slice
     - ``u_slice3``
     - none
     - 1636.6 (SS shift)
     - 277.2 (FF shift)

.. list-table:: Reset copies, flat extracted timing of run r3, the release run (d63f392)
   :header-rows: 1
   :widths: 40 24 18 18

   * - Copy
     - Segment
     - Worst setup slack
     - Worst hold slack
   * - ``ingress_rst_n``
     - from ``rst_n_q``
     - 656.9 (SS func)
     - 45.0 (FF func)
   * - ``ingress_rst_n``
     - to its unit
     - 375.3 (SS func)
     - 37.9 (FF func)
   * - ``bounds_rst_n``
     - from ``rst_n_q``
     - 631.4 (SS func)
     - 66.2 (FF func)
   * - ``bounds_rst_n``
     - to its unit
     - 432.1 (SS func)
     - 19.8 (FF func)
   * - ``drain_rst_n``
     - from ``rst_n_q``
     - 661.6 (SS func)
     - 50.8 (FF func)
   * - ``drain_rst_n``
     - to its unit
     - 389.6 (SS func)
     - 15.4 (FF func)
   * - ``reduce_rst_n``
     - from ``rst_n_q``
     - 612.9 (SS func)
     - 76.8 (FF func)
   * - ``reduce_rst_n``
     - to its unit
     - 652.5 (SS func)
     - 36.6 (FF func)
   * - ``fold_rst_n``
     - from ``rst_n_q``
     - 676.4 (SS func)
     - 20.4 (FF func)
   * - ``fold_rst_n``
     - to its unit
     - 729.9 (SS func)
     - 19.5 (FF func)
   * - ``egress_rst_n``
     - from ``rst_n_q``
     - 649.9 (SS func)
     - 50.9 (FF func)
   * - ``egress_rst_n``
     - to its unit
     - 484.0 (SS func)
     - 11.8 (FF func)
   * - ``g_table_reset[0].table_part_rst_n``
     - from ``rst_n_q``
     - 672.5 (SS func)
     - 31.6 (FF func)
   * - ``g_table_reset[0].table_part_rst_n``
     - to its unit
     - 285.1 (SS func)
     - 17.5 (FF func)
   * - ``g_table_reset[1].table_part_rst_n``
     - from ``rst_n_q``
     - 656.9 (SS func)
     - 59.6 (FF func)
   * - ``g_table_reset[1].table_part_rst_n``
     - to its unit
     - 385.3 (SS func)
     - 17.0 (FF func)
   * - ``g_table_reset[2].table_part_rst_n``
     - from ``rst_n_q``
     - 656.9 (SS func)
     - 59.6 (FF func)
   * - ``g_table_reset[2].table_part_rst_n``
     - to its unit
     - 408.4 (SS func)
     - 19.2 (FF func)
   * - ``g_table_reset[3].table_part_rst_n``
     - from ``rst_n_q``
     - 661.4 (SS func)
     - 55.1 (FF func)
   * - ``g_table_reset[3].table_part_rst_n``
     - to its unit
     - 370.2 (SS func)
     - 20.3 (FF func)

.. Generated section end

The rows inside the slices contain the record macros' paths, whose delays come from the macros' typical-only Liberty,
so their figures are estimates. No bus segment starts or ends at a macro.

In run r3 every station, reset and configuration segment meets setup with at least 346.5 ps at SS in func,
except the reset copy of the root table's first quarter into its unit (285.1 ps). The lanes' station-to-slice
segments have slack of the same order as their source-to-station segments, since the stations stand beside the
slice pins. Hold is thinnest where the drain data leave their station (7.0 ps at FF for ``u_slice1``). The scan
chains have no station and carry the functional mode's 468 ps port budgets: from ``u_slice1``'s last chain
flip-flop to its ``scan_out`` port setup is met by 32.7 ps at SS, and into ``u_slice3``'s first one from
``scan_in`` by 10.4 ps, after the ECO stage tightened the scan inputs (r2's first pass: -23.1 ps). The bin bounds
meet timing, and no pin of either level is over the slew limit in flat timing.

Clock
=====

The clock enters at the southwest corner and climbs over ``u_slice0`` to the band, where the top's tree starts. From
there it reaches each slice at the clock pin on its band edge.

.. list-table:: Clock path
   :header-rows: 1
   :widths: 14 24 30 18 14

   * - Part
     - From
     - To
     - Layers
     - Over a slice
   * - trunk
     - ``clk`` pin, south edge, x = 4.0 um
     - ``clkbuf_band_root`` (BUFx12) at the band's west end, straight above the pin
     - M7, double width and spacing (rule ``clock_trunk``)
     - ``u_slice0``, listed
   * - band tree
     - ``clkbuf_band_root``
     - the top's flip-flops, clock gates and the drivers below
     - M4 to M7
     - no
   * - record store drivers
     - a buffer of the ungated tree within 100 um, chosen by its arrival
     - ``clkbuf_store_<n>`` (BUFx4) beside each ``fakeram7_128x64`` clock pin
     - M4 to M7
     - no
   * - slice drivers
     - a buffer of the ungated tree within 100 um, chosen by its arrival
     - ``clkbuf_u_slice<k>`` (BUFx24) beside slice k's clock pin
     - M4 to M7
     - no
   * - slice tree
     - slice clock pin, M5, middle of the band edge
     - the slice's flip-flops, clock gates and record macros
     - M4 to M5
     - inside the slice

Skew must stay within 100 ps across both levels and the insertion delay from the pin under 595 ps, with about 450 ps
as the target at SS. Each record store driver is fed from the tree buffer that brings its macro's clock pin nearest
the mean arrival at the top's flip-flops. A slice driver aims at that mean less the slice's own insertion delay,
which the flow takes as 0 until the slice's timing views carry it. The flat clock check (``make check-clock``,
report ``build/flat/clock_tree.rpt``) gives the skew and insertion delay across both levels.

Edge pins
=========

The point stream comes from the DMA on the south edge, along ``u_slice0``, and the obstacle stream leaves for the NoC
bridge on the east edge at the band's height. The flow spreads each group evenly over its span, puts the first pin
half a step inside the start, and lets the pin placer snap each pin onto a track, so the positions below are within
a track of the placed ones. The integration notes, section Pin order, list every placed pin of both streams in run
t9, where the point stream's pitch alternates between 0.448 and 0.512 um and the obstacle stream's between 0.320 and
0.384 um. The external delays are given in the interface description, section Top ports.

.. list-table:: Edge pin order
   :header-rows: 1
   :widths: 14 8 7 21 26 12 12

   * - Pins
     - Edge
     - Layer
     - Span
     - Order
     - First pin
     - Last pin
   * - point stream, 258
     - south
     - M7
     - x = 20 to 140 um, about 0.465 um a pin
     - west to east: ``pt_tready``, ``pt_tvalid``, then ``pt_tdata`` from bit 0 up
     - ``pt_tready`` at x = 20.2 um
     - ``pt_tdata[255]`` at x = 139.8 um
   * - obstacle stream, 139
     - east
     - M6
     - y = 63.02 to 109.24 um, about 0.333 um a pin
     - south to north: ``ob_tdata`` from bit 0 up, ``ob_tuser`` from bit 0 up, ``ob_tlast``, ``ob_tvalid``,
       ``ob_tready``
     - ``ob_tdata[0]`` at y = 63.2 um
     - ``ob_tready`` at y = 109.1 um
   * - reset and test, 58
     - west
     - M6
     - y = 63.02 to 109.24 um, about 0.797 um a pin
     - south to north: ``rst_n``, ``scan_en``, ``scan_in`` from bit 0 up, ``scan_out`` from bit 0 up
     - ``rst_n`` at y = 63.4 um
     - ``scan_out[27]`` at y = 108.8 um
   * - clock
     - south
     - M7
     - x = 4.0 um
     - one pin
     - ``clk``
     - ``clk``

On the south edge lane k takes about 29 um, lane 0 from x = 21.2 to 50.5 um up to lane 3 from 110.5 to 139.8 um.

Layers and routes over the slices
=================================

.. list-table:: Layers
   :header-rows: 1

   * - Level
     - Signals
     - Clock
     - Pins
     - Power
   * - ``cfa_slice``
     - M2 to M5
     - M4 to M5
     - M5, band edge
     - M1 and M2 rails, M5 straps
   * - ``cfa``
     - M2 to M7 in the band, M6 and M7 over the slices
     - M4 to M7
     - M7 south, M6 east and west
     - M1 and M2 rails and M5 straps in the band, M8 and M9 mesh over the die

The slice's abstract uses no layer above M5, so the top can route over a slice only on M6 and M7. No signal feeds
through a slice. Every top net over a slice is a listed top route, and the list has two entries:

.. list-table:: Listed top routes over the slices
   :header-rows: 1

   * - Route
     - Nets
     - Over
     - Layers
     - Length over the slice
   * - point stream
     - ``pt_tdata``, ``pt_tvalid``, ``pt_tready`` (258)
     - ``u_slice0``
     - M6 and M7
     - about 61 um, from the south edge to the band
   * - clock trunk
     - ``clk``
     - ``u_slice0``
     - M7, double width and spacing
     - about 61 um, from the south edge to the band

The router is not kept off the slices on M6 and M7. Before this list is final you must check the routed top for any
other net with a wire over a slice.
