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

Register names are those of the RTL. The top is synthesized flat and each flip-flop is named after the net that it
drives, so in the netlist the lane station of slice k appears as ``lane_label``, ``lane_x``, ``lane_y`` and
``lane_z``, and the corrected roots of cycle 3 as ``u_front.lane_root``.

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
     - lane station ``u_front.u_station<k>`` (cycle 4)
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
     - request station ``request_valid[k]``, ``request_label[k]``, ``request_beat[k]`` (cycle 1)
     - slice request register ``request_valid_q``, ``read_address_q``, ``request_beat_q`` (cycle 2)
   * - drain data k
     - ``dr_data_valid``, ``dr_data``
     - 129
     - slice k to top
     - slice drain output register ``dr_data_valid``, ``dr_data`` (cycle 4)
     - data station ``station_valid[k]``, ``g_station[k].data`` (cycle 5)
     - reduction input register ``beat_valid[k]`` and ``in_data[k]`` in ``u_reduce`` (cycle 6)
   * - reset
     - ``rst_n``
     - 1
     - top to all four
     - ``rst_n_q``
     - slice station ``slice_rst_n``, one for all four slices
     - ``reset_n_q`` in each slice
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

Every bus uses M2 to M7 in the band and enters the slice through its pins on M5, and the slice routes it on M2 to M5
(the clock on M4 to M7 in the top and M4 to M5 in the slice). No inter-level bus crosses a slice. The two routes
over ``u_slice0``, the point stream and the clock trunk, belong to the top's edge and are listed at the end.

Four buses differ from the pattern of a station beside each slice's pins:

* The boundary register drives ``cfg_bound`` of all four slices with no station, so each of its 255 flip-flops has
  four slice pins as loads. It changes only when a batch opens, at cycle 2 of the pass that opens the batch, and the
  slice registers it straight from its pins, so the slice side of its budget is wire only. It is timed as a
  single-cycle path like the other buses.
* ``slice_rst_n`` is one register for the four slices, as the specification's reset table counts it.
* The four request stations carry the same bits. Synthesis merges them into one register (``request_valid[0]``,
  ``request_label[0]``, ``request_beat[0]``) that drives all four slices, so the drain request rows below time the
  routes from that one register.
* ``scan_in``, ``scan_out`` and ``scan_en`` have no register in the top. The top's ports connect straight to the
  slice's pins, and ``scan_en`` is held at 0 in func and 1 in shift, so it has no timed segment.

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
     - lane station ``u_front.u_station<k>``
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
     - request station ``request_valid[k]``, ``request_label[k]``, ``request_beat[k]``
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
   * - 5
     - data station ``station_valid[k]``, ``g_station[k].data``
     - band
   * - 6
     - reduction input register ``beat_valid[k]``, ``in_data[k]`` in ``u_reduce``
     - band, center

Segments
========

The table has one row for each register-to-register segment of every bus, the top's edge buses included. The worst
setup and hold slack of each segment comes from the flat timing check with the extracted parasitics of both levels
(``make check-flat``, report ``build/flat/flat_timing.rpt``) at SS and FF in the modes func and shift, which has not
been run yet. That report has one row for each bus and slice through the slice's pins, named in the column Flat
report row. A segment that lies wholly in the top has no row of its own there and falls under the row top, the worst
path among all of the top's registers and ports.

.. list-table:: Bus segments
   :header-rows: 1
   :widths: 10 12 18 20 16 10 7 7

   * - Bus
     - Segment
     - From
     - To
     - Route and layers
     - Flat report row
     - Worst setup slack (ps)
     - Worst hold slack (ps)
   * - point stream
     - pins to ingress
     - ``pt_tdata``, ``pt_tvalid`` pins (south edge)
     - ``ingress_data``, ``skid_data`` and ``ready`` in ``u_front.u_ingress`` (cycle 0 for ``ingress_data``)
     - pins on M7, over ``u_slice0`` on M6 and M7, then band, M2 to M7
     - top
     - not yet run
     - not yet run
   * - point stream
     - ready to pin
     - ``u_front.u_ingress.ready``
     - ``pt_tready`` pin (south edge)
     - band, M2 to M7, then over ``u_slice0`` on M6 and M7 to the pin on M7
     - top
     - not yet run
     - not yet run
   * - lane 0
     - band to station
     - ``point_c3``, ``x_c3``, ``y_c3`` and ``z_c3`` in ``u_front``, ``lane_root_c3`` in ``u_front.u_root_table``
       (cycle 3)
     - ``point``, ``label``, ``x``, ``y`` and ``z`` in ``u_front.u_station0`` (cycle 4)
     - band, M2 to M7
     - top
     - not yet run
     - not yet run
   * - lane 0
     - station to slice
     - ``u_front.u_station0`` (cycle 4)
     - ``in_valid_q``, ``in_label_q``, ``in_x_q``, ``in_y_q`` and ``in_z_q`` in ``u_slice0`` (cycle 5)
     - band, M2 to M7, to the slice pin on M5, then M2 to M5 in the slice
     - lane, u_slice0
     - not yet run
     - not yet run
   * - lane 1
     - band to station
     - ``point_c3``, ``x_c3``, ``y_c3`` and ``z_c3`` in ``u_front``, ``lane_root_c3`` in ``u_front.u_root_table``
       (cycle 3)
     - ``point``, ``label``, ``x``, ``y`` and ``z`` in ``u_front.u_station1`` (cycle 4)
     - band, M2 to M7
     - top
     - not yet run
     - not yet run
   * - lane 1
     - station to slice
     - ``u_front.u_station1`` (cycle 4)
     - ``in_valid_q``, ``in_label_q``, ``in_x_q``, ``in_y_q`` and ``in_z_q`` in ``u_slice1`` (cycle 5)
     - band, M2 to M7, to the slice pin on M5, then M2 to M5 in the slice
     - lane, u_slice1
     - not yet run
     - not yet run
   * - lane 2
     - band to station
     - ``point_c3``, ``x_c3``, ``y_c3`` and ``z_c3`` in ``u_front``, ``lane_root_c3`` in ``u_front.u_root_table``
       (cycle 3)
     - ``point``, ``label``, ``x``, ``y`` and ``z`` in ``u_front.u_station2`` (cycle 4)
     - band, M2 to M7
     - top
     - not yet run
     - not yet run
   * - lane 2
     - station to slice
     - ``u_front.u_station2`` (cycle 4)
     - ``in_valid_q``, ``in_label_q``, ``in_x_q``, ``in_y_q`` and ``in_z_q`` in ``u_slice2`` (cycle 5)
     - band, M2 to M7, to the slice pin on M5, then M2 to M5 in the slice
     - lane, u_slice2
     - not yet run
     - not yet run
   * - lane 3
     - band to station
     - ``point_c3``, ``x_c3``, ``y_c3`` and ``z_c3`` in ``u_front``, ``lane_root_c3`` in ``u_front.u_root_table``
       (cycle 3)
     - ``point``, ``label``, ``x``, ``y`` and ``z`` in ``u_front.u_station3`` (cycle 4)
     - band, M2 to M7
     - top
     - not yet run
     - not yet run
   * - lane 3
     - station to slice
     - ``u_front.u_station3`` (cycle 4)
     - ``in_valid_q``, ``in_label_q``, ``in_x_q``, ``in_y_q`` and ``in_z_q`` in ``u_slice3`` (cycle 5)
     - band, M2 to M7, to the slice pin on M5, then M2 to M5 in the slice
     - lane, u_slice3
     - not yet run
     - not yet run
   * - configuration
     - boundaries to slice 0
     - ``u_front.u_bin_bounds.bound``
     - ``u_slice0.bound_q``
     - band, M2 to M7, to the slice pin on M5, then M2 to M5 in the slice
     - configuration, u_slice0
     - not yet run
     - not yet run
   * - configuration
     - boundaries to slice 1
     - ``u_front.u_bin_bounds.bound``
     - ``u_slice1.bound_q``
     - band, M2 to M7, to the slice pin on M5, then M2 to M5 in the slice
     - configuration, u_slice1
     - not yet run
     - not yet run
   * - configuration
     - boundaries to slice 2
     - ``u_front.u_bin_bounds.bound``
     - ``u_slice2.bound_q``
     - band, M2 to M7, to the slice pin on M5, then M2 to M5 in the slice
     - configuration, u_slice2
     - not yet run
     - not yet run
   * - configuration
     - boundaries to slice 3
     - ``u_front.u_bin_bounds.bound``
     - ``u_slice3.bound_q``
     - band, M2 to M7, to the slice pin on M5, then M2 to M5 in the slice
     - configuration, u_slice3
     - not yet run
     - not yet run
   * - drain request
     - issue to station 0
     - ``issue_valid``, ``issue_label`` and ``issue_beat`` in ``u_drain_seq`` (cycle 0)
     - ``request_valid[0]``, ``request_label[0]`` and ``request_beat[0]`` (cycle 1)
     - band, M2 to M7
     - top
     - not yet run
     - not yet run
   * - drain request
     - station to slice 0
     - ``request_valid[0]``, ``request_label[0]`` and ``request_beat[0]`` (cycle 1)
     - ``request_valid_q``, ``read_address_q`` and ``request_beat_q`` in ``u_slice0`` (cycle 2)
     - band, M2 to M7, to the slice pin on M5, then M2 to M5 in the slice
     - drain request, u_slice0
     - not yet run
     - not yet run
   * - drain request
     - issue to station 1
     - ``issue_valid``, ``issue_label`` and ``issue_beat`` in ``u_drain_seq`` (cycle 0)
     - ``request_valid[1]``, ``request_label[1]`` and ``request_beat[1]`` (cycle 1)
     - band, M2 to M7
     - top
     - not yet run
     - not yet run
   * - drain request
     - station to slice 1
     - ``request_valid[1]``, ``request_label[1]`` and ``request_beat[1]`` (cycle 1)
     - ``request_valid_q``, ``read_address_q`` and ``request_beat_q`` in ``u_slice1`` (cycle 2)
     - band, M2 to M7, to the slice pin on M5, then M2 to M5 in the slice
     - drain request, u_slice1
     - not yet run
     - not yet run
   * - drain request
     - issue to station 2
     - ``issue_valid``, ``issue_label`` and ``issue_beat`` in ``u_drain_seq`` (cycle 0)
     - ``request_valid[2]``, ``request_label[2]`` and ``request_beat[2]`` (cycle 1)
     - band, M2 to M7
     - top
     - not yet run
     - not yet run
   * - drain request
     - station to slice 2
     - ``request_valid[2]``, ``request_label[2]`` and ``request_beat[2]`` (cycle 1)
     - ``request_valid_q``, ``read_address_q`` and ``request_beat_q`` in ``u_slice2`` (cycle 2)
     - band, M2 to M7, to the slice pin on M5, then M2 to M5 in the slice
     - drain request, u_slice2
     - not yet run
     - not yet run
   * - drain request
     - issue to station 3
     - ``issue_valid``, ``issue_label`` and ``issue_beat`` in ``u_drain_seq`` (cycle 0)
     - ``request_valid[3]``, ``request_label[3]`` and ``request_beat[3]`` (cycle 1)
     - band, M2 to M7
     - top
     - not yet run
     - not yet run
   * - drain request
     - station to slice 3
     - ``request_valid[3]``, ``request_label[3]`` and ``request_beat[3]`` (cycle 1)
     - ``request_valid_q``, ``read_address_q`` and ``request_beat_q`` in ``u_slice3`` (cycle 2)
     - band, M2 to M7, to the slice pin on M5, then M2 to M5 in the slice
     - drain request, u_slice3
     - not yet run
     - not yet run
   * - drain data
     - slice 0 to station
     - ``dr_data_valid`` and ``dr_data`` in ``u_slice0`` (cycle 4)
     - ``station_valid[0]`` and ``g_station[0].data`` (cycle 5)
     - slice M2 to M5 to its pin on M5, then band, M2 to M7
     - drain data, u_slice0
     - not yet run
     - not yet run
   * - drain data
     - station 0 to reduction
     - ``station_valid[0]`` and ``g_station[0].data`` (cycle 5)
     - ``beat_valid[0]`` and ``in_data[0]`` in ``u_reduce`` (cycle 6)
     - band, M2 to M7
     - top
     - not yet run
     - not yet run
   * - drain data
     - slice 1 to station
     - ``dr_data_valid`` and ``dr_data`` in ``u_slice1`` (cycle 4)
     - ``station_valid[1]`` and ``g_station[1].data`` (cycle 5)
     - slice M2 to M5 to its pin on M5, then band, M2 to M7
     - drain data, u_slice1
     - not yet run
     - not yet run
   * - drain data
     - station 1 to reduction
     - ``station_valid[1]`` and ``g_station[1].data`` (cycle 5)
     - ``beat_valid[1]`` and ``in_data[1]`` in ``u_reduce`` (cycle 6)
     - band, M2 to M7
     - top
     - not yet run
     - not yet run
   * - drain data
     - slice 2 to station
     - ``dr_data_valid`` and ``dr_data`` in ``u_slice2`` (cycle 4)
     - ``station_valid[2]`` and ``g_station[2].data`` (cycle 5)
     - slice M2 to M5 to its pin on M5, then band, M2 to M7
     - drain data, u_slice2
     - not yet run
     - not yet run
   * - drain data
     - station 2 to reduction
     - ``station_valid[2]`` and ``g_station[2].data`` (cycle 5)
     - ``beat_valid[2]`` and ``in_data[2]`` in ``u_reduce`` (cycle 6)
     - band, M2 to M7
     - top
     - not yet run
     - not yet run
   * - drain data
     - slice 3 to station
     - ``dr_data_valid`` and ``dr_data`` in ``u_slice3`` (cycle 4)
     - ``station_valid[3]`` and ``g_station[3].data`` (cycle 5)
     - slice M2 to M5 to its pin on M5, then band, M2 to M7
     - drain data, u_slice3
     - not yet run
     - not yet run
   * - drain data
     - station 3 to reduction
     - ``station_valid[3]`` and ``g_station[3].data`` (cycle 5)
     - ``beat_valid[3]`` and ``in_data[3]`` in ``u_reduce`` (cycle 6)
     - band, M2 to M7
     - top
     - not yet run
     - not yet run
   * - reset
     - pin to reset register
     - ``rst_n`` pin (west edge)
     - ``rst_n_q``, and ``u_front.u_ingress.ready`` and ``u_egress.ob_tvalid``, which take the port reset directly
     - pin on M6, then band, M2 to M7
     - top
     - not yet run
     - not yet run
   * - reset
     - reset register to slice station
     - ``rst_n_q``
     - ``slice_rst_n``
     - band, M2 to M7
     - top
     - not yet run
     - not yet run
   * - reset
     - slice station to slice 0
     - ``slice_rst_n``
     - ``u_slice0.reset_n_q``
     - band, M2 to M7, to the slice pin on M5, then M2 to M5 in the slice
     - reset, u_slice0
     - not yet run
     - not yet run
   * - reset
     - slice station to slice 1
     - ``slice_rst_n``
     - ``u_slice1.reset_n_q``
     - band, M2 to M7, to the slice pin on M5, then M2 to M5 in the slice
     - reset, u_slice1
     - not yet run
     - not yet run
   * - reset
     - slice station to slice 2
     - ``slice_rst_n``
     - ``u_slice2.reset_n_q``
     - band, M2 to M7, to the slice pin on M5, then M2 to M5 in the slice
     - reset, u_slice2
     - not yet run
     - not yet run
   * - reset
     - slice station to slice 3
     - ``slice_rst_n``
     - ``u_slice3.reset_n_q``
     - band, M2 to M7, to the slice pin on M5, then M2 to M5 in the slice
     - reset, u_slice3
     - not yet run
     - not yet run
   * - scan
     - chains into slice 0
     - ``scan_in[15:12]`` pins (west edge)
     - first flip-flop of each of ``u_slice0``'s four chains
     - pins on M6, band, M2 to M7, slice pins on M5, then M2 to M5
     - scan in, u_slice0
     - not yet run
     - not yet run
   * - scan
     - chains out of slice 0
     - last flip-flop of each of ``u_slice0``'s four chains
     - ``scan_out[15:12]`` pins (west edge)
     - slice M2 to M5, slice pins on M5, band, M2 to M7, pins on M6
     - scan out, u_slice0
     - not yet run
     - not yet run
   * - scan
     - chains into slice 1
     - ``scan_in[19:16]`` pins (west edge)
     - first flip-flop of each of ``u_slice1``'s four chains
     - pins on M6, band, M2 to M7, slice pins on M5, then M2 to M5
     - scan in, u_slice1
     - not yet run
     - not yet run
   * - scan
     - chains out of slice 1
     - last flip-flop of each of ``u_slice1``'s four chains
     - ``scan_out[19:16]`` pins (west edge)
     - slice M2 to M5, slice pins on M5, band, M2 to M7, pins on M6
     - scan out, u_slice1
     - not yet run
     - not yet run
   * - scan
     - chains into slice 2
     - ``scan_in[23:20]`` pins (west edge)
     - first flip-flop of each of ``u_slice2``'s four chains
     - pins on M6, band, M2 to M7, slice pins on M5, then M2 to M5
     - scan in, u_slice2
     - not yet run
     - not yet run
   * - scan
     - chains out of slice 2
     - last flip-flop of each of ``u_slice2``'s four chains
     - ``scan_out[23:20]`` pins (west edge)
     - slice M2 to M5, slice pins on M5, band, M2 to M7, pins on M6
     - scan out, u_slice2
     - not yet run
     - not yet run
   * - scan
     - chains into slice 3
     - ``scan_in[27:24]`` pins (west edge)
     - first flip-flop of each of ``u_slice3``'s four chains
     - pins on M6, band, M2 to M7, slice pins on M5, then M2 to M5
     - scan in, u_slice3
     - not yet run
     - not yet run
   * - scan
     - chains out of slice 3
     - last flip-flop of each of ``u_slice3``'s four chains
     - ``scan_out[27:24]`` pins (west edge)
     - slice M2 to M5, slice pins on M5, band, M2 to M7, pins on M6
     - scan out, u_slice3
     - not yet run
     - not yet run
   * - obstacle stream
     - egress to pins
     - ``ob_tdata``, ``ob_tvalid``, ``ob_tlast`` and ``ob_tuser`` in ``u_egress``
     - ``ob_`` output pins (east edge)
     - band, M2 to M7, pins on M6
     - top
     - not yet run
     - not yet run
   * - obstacle stream
     - ready to egress
     - ``ob_tready`` pin (east edge)
     - ``u_egress`` output register and buffer control
     - pin on M6, then band, M2 to M7
     - top
     - not yet run
     - not yet run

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
a track of the placed ones. The external delays are given in the interface description, section Top ports.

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
