==============================
Olallieberry-CFA specification
==============================

Olallieberry-CFA reduces batches of labeled lidar points to one feature and moment record per obstacle. Points
arrive on a 256-bit stream, four per cycle. The top remaps each point's provisional label through a 128-entry root
table and sends lane k to slice k. Each slice keeps a 640-bit record for each label and updates it once per point.
At the end of a batch the top drains the four slices, sums their partial records, folds each label into its root in
a record store and streams the obstacle records out on a 128-bit stream. The design is built in ASAP7 and runs from
one clock, ``clk``, at 0.937 ns (1.067 GHz).

You find the ports, the lane formats and the output packets in the Olallieberry-CFA interface description. Sizes
come from the package ``cfa_pkg``, and the names below are the ones used there.

Design
======

The design has two levels. The top, ``cfa``, contains the front end, the drain back end and four instances of the
partition ``cfa_slice`` (``u_slice0`` to ``u_slice3``). The slice is hardened once and placed four times.

The data flow is as follows:

#. The front end (``cfa_front``) registers each accepted beat in the ingress register, splits it at an end-of-batch
   marker, applies configuration packets, reads the root table for each lane, corrects the labels for merges that
   the table has not absorbed yet and sends each point to its slice through a lane station next to the slice pins.
#. Each slice computes x², y², xy and the height bin of a point and read-modify-writes the point's record in its
   record memory, ten ``fakeregfile_128x64`` macros (1R1W), one for each 64-bit record word.
#. At the end of a batch the drain sequencer (``cfa_drain_seq``) reads the record of each label from all four slices
   at once, one 128-bit beat a cycle, through a station on the way out and a station on the way back. Each slice
   clears the word pairs that it drains.
#. The reduction (``cfa_reduce``) sums the four slices' beats field by field. The fold (``cfa_fold``) adds each
   summed record into the record-store entry of the label's root. The record store has ten ``fakeram7_128x64``
   macros (single port), one for each record word.
#. The egress (``cfa_egress``) sends each completed root whose count reaches the cluster limit as one packet, and
   one status beat at the end of the batch.

The sizes in this document are those of BINS = 16, the value that the package sets.

Record
======

A record has the layout below, least significant bit first. Sums are exact because a batch holds at most
2^20 − 1 points (``MAX_POINTS``), so no field can overflow.

.. list-table:: Record fields (BINS = 16)
   :header-rows: 1
   :widths: 18 16 22 44

   * - Field
     - Bits
     - Format
     - Update per point
   * - count
     - 19:0
     - 20-bit unsigned
     - +1
   * - sum_x
     - 55:20
     - 36-bit signed
     - +x
   * - sum_y
     - 91:56
     - 36-bit signed
     - +y
   * - sum_z
     - 127:92
     - 36-bit signed
     - +z
   * - sum_xx
     - 177:128
     - 50-bit unsigned
     - +x·x
   * - sum_yy
     - 227:178
     - 50-bit unsigned
     - +y·y
   * - sum_xy
     - 278:228
     - 51-bit signed
     - +x·y
   * - (zero)
     - 287:279
     -
     - always zero
   * - min_x, min_y, min_z
     - 303:288, 319:304, 335:320
     - 16-bit signed
     - minimum
   * - max_x, max_y, max_z
     - 351:336, 367:352, 383:368
     - 16-bit signed
     - maximum
   * - bin i (i = 0 to BINS − 1)
     - 384+16i+15 : 384+16i
     - 16-bit unsigned
     - +1 in bin k, saturating at 65,535
   * - (zero)
     - REC_W − 1 : 384+16·BINS
     -
     - always zero, no bits at BINS = 16

Word w of a record is bits 64w+63 to 64w and is stored in macro w. Beat b is bits 128b+127 to 128b, that is words 2b
and 2b+1. At BINS = 16 the record has 640 bits in ten words and five beats, and bin 15 ends at bit 639. The sum
fields may straddle words and beats (sum_xy straddles beats 1 and 2), while the minimum, maximum and bin fields never
do.

The empty record is zero everywhere except the minimum fields, which hold 16'h7fff, and the maximum fields, which hold
16'h8000. An empty record therefore drops out of all sums, minima and maxima without a special case.

Height bin
----------

The bin index k of a point is the number of boundaries i, for i = 1 to BINS − 1, with z ≥ base + i·width. The top
computes each boundary once a configuration is applied, clamps it to the range −32,768 to +32,768 and sends it to the
slices as a 17-bit signed value (``cfg_bound``, 15 boundaries and 255 bits at BINS = 16). The slice compares z,
sign-extended to 17 bits, against each
boundary. The result equals floor((z − base) / width) clamped to 0 and BINS − 1, computed without overflow. With a
bin width of 0 all boundaries equal the base, so a point with z ≥ base goes to bin BINS − 1 and any other point to
bin 0.

Scaling with BINS
-----------------

BINS is 16. It can be set between 4 and 16, and the record width, the macros per slice and in the record store, and
the drain beats follow from it as the package computes them. The used width is 384 + 16·BINS bits, rounded up to
whole 64-bit words (``WORDS``) and to whole 128-bit beats (``BEATS``).

.. list-table:: Sizes that follow from BINS
   :header-rows: 1

   * - BINS
     - Used bits
     - Words (macros per slice and in the record store)
     - Beats
     - Drain issue cycles (128·BEATS)
     - cfg_bound bits
   * - 4
     - 448
     - 7
     - 4
     - 512
     - 51
   * - 8
     - 512
     - 8
     - 4
     - 512
     - 119
   * - 12
     - 576
     - 9
     - 5
     - 640
     - 187
   * - 16
     - 640
     - 10
     - 5
     - 640
     - 255

With an odd number of words the upper word of the last beat has no macro and reads as zero.

Input stream and batches
========================

Each input beat carries four 64-bit lanes, lane 0 first in order. A lane is idle, a point, a merge, an end-of-batch
marker, a configuration packet or a reserved type, as the Olallieberry-CFA interface description, section Lane
formats, gives bit by bit. The design processes the lanes of an accepted beat strictly in order, and the rules
below are stated in that order.

A batch opens with its first point or merge after reset or after a marker. Each marker closes a batch. If no batch is
open, the marker opens and closes an empty batch, which drains and sends its status beat like any other. The first
batch after reset has batch number 0, and the number advances by one with each batch and wraps at 65,536.

A point updates the record of its label's root. A batch accepts at most 2^20 − 1 points. The design drops any later
point of the batch, and it sets the overflow flag in the status beat.

Reserved lane types (5 to 15) are treated as idle lanes and set the reserved-type flag in the status beat of the batch
that the next marker closes.

Configuration
-------------

A configuration packet sets the histogram base, the bin width and the cluster limit. It becomes pending when it is
accepted and applies to the first batch that opens after it, so all points of a batch see one configuration. A
packet inside a batch applies to the next batch. A packet in an earlier lane of the beat that opens a batch, ahead of
its first point, merge or marker, applies to that batch. When several packets arrive before a batch opens, the last
one wins.
The configuration stays in force for later batches until a new packet applies. After reset the configuration is base
0, width 0 and cluster limit 1.

Splitting a beat at a marker
----------------------------

The marker closes the batch after the lanes before it. The ingress passes the lanes up to and including the marker
and holds the later lanes, with the passed ones made idle, until the closing batch's drain ends and the stream
reopens. A beat with several markers is split at each of them in turn. ``pt_tready`` is low from the edge that
accepts a beat carrying a marker until the stream reopens, so no later beat is accepted during the closing batch's
drain.

Batch context
-------------

At the marker the front end latches the cluster limit, the point count, the merge error count and the flags into a
batch context, which travels with the drain and the egress. A record that leaves late is therefore judged and counted
with the settings of its batch, and the next batch can start while the previous one is still being sent.

Merges and the root table
=========================

The root table has 128 entries of 7 bits in flip-flops. It holds the identity when a batch opens, and reset sets it to
the identity too. A point's label is replaced by its table entry, the label's root, and the slice updates the record
at that root.

A merge (A, B) means that label A now belongs to root B. Each entry equal to the current root of A becomes B. A merge
in lane j applies to the points and merges in lanes j+1 to 3 of the same beat and to all later beats. A merge of a
label whose root is already B changes nothing.

Merge errors
------------

A root is a label whose entry holds its own index, so every label is a root when a batch opens. B must be a root. A
merge (A, B) is a merge error exactly when the entry of B does not hold B at the moment the merge applies, that is in
lane order after every earlier merge of the batch, those in earlier lanes of the same beat included. The merge is
applied as written all the same. A merge (A, A) is therefore an error exactly when A is not a root, and a merge whose
A already has root B is an error exactly when B is not a root.

An erroneous merge can make a label a root again, and later merges are judged on the table as it then stands. For
example, after merge (1, 2) the entries of labels 1 and 2 both hold 2. Merge (2, 1) is then an error, because entry 1
holds 2, and it turns both entries into 1, so label 1 is a root again and label 2 is not. A following merge (5, 1) is
no error, and a following merge (6, 2) is one. The same holds when these merges share one beat.

The status beat of a batch counts the merge errors of the merges that the batch contains, saturating at 255, and its
merge error flag is set when the count is at least 1. Merges in the lanes after a marker belong to the next batch.
Merge errors only feed the status beat, and the table, the records and the packets follow the merges as written.

The design computes this count exactly. The root flag of B is read at cycle 1 from the table, which holds every
earlier pass. Within the pass, an earlier merge whose old root is B turns entry B into its own target, and cycle 2
flags the later merge by comparing B with the old roots of the earlier merges. Only a merge into B itself can make
entry B hold B again, and the ingress moves such a repeat into the next pass.

Passes
------

The front end applies these rules in passes. A pass is the set of lanes that leave the ingress register together in
one cycle. Most beats go through in one pass, and the ingress cuts a beat into several passes in two cases:

* after a marker, as the section Splitting a beat at a marker describes
* before a merge whose root B repeats the root of an earlier merge in the same pass, because an erroneous merge into
  B can make B a root again, which the root flag read at cycle 1 for the later merge would not show. That merge and
  the lanes after it move to the next pass.

A pass that carries a merge waits in the ingress register until the last pass with merges is at least 3 cycles back,
so that it reads the table after the earlier map has been absorbed. The spacing of merge passes follows exactly from
this rule. Passes without merges keep the full rate, so beats of four points run at four points per cycle. While a
pass waits, the next beat goes into the skid buffer and ``pt_tready`` falls. ``pt_tready`` rises again at the edge at
which that beat moves into the ingress register, unless it carries a marker.

Top pipeline
============

Cycle 0 is the cycle in which a pass leaves the ingress register. All four lanes have the same five cycles to the
slice input register.

.. list-table:: Top pipeline of a pass
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 0
     - ingress register. The lane types and the compares of the merge roots are decoded as the beat arrives. The beat
       is cut into passes, the point count, dropped points, flags and configuration are settled, and a pass that
       opens a batch starts the boundary computation.
   * - 1
     - root-table read on four 7-bit ports (a point's label or a merge's A) and four one-bit reads of the root flag
       of each merge's B
   * - 2
     - merge correction. All pairwise 7-bit compares of the four read roots and the four merge roots, then the
       lane-order chain as one-hot picks of these eight values. The lane roots, the map (up to four pairs of source
       root and target, duplicate sources dropped) and the merge errors are registered.
   * - 3
     - the table absorbs the map, with four comparators in each entry. The merge errors are counted and
       ``close_valid`` is registered.
   * - 4
     - lane station in ``u_station<k>``, next to the slice's pins
   * - 5
     - slice input register (inside ``cfa_slice``)

A serial chain of 7-bit compare-and-select steps takes about 175 ps a step at SS and does not fit one cycle of
937 ps for four lanes and a map. The correction therefore makes all compares at once and lets the lane-order chain
only select among one-hot picks. A pass that enters 1 or 2 cycles after a merge pass has read the table before that
map was absorbed. Such a pass holds no merges, because of the wait rule, so at cycle 2 it applies the registered map
to its read roots in one step instead of the chain.

``close_valid`` rises at cycle 4 of the marker's pass, when the table holds every merge of the batch. The bin
boundaries follow the pass that opens a batch. The base and width are captured at cycle 0, the multiples of the width
are formed at cycle 1, and ``cfg_bound`` is written at cycle 2 and is valid from cycle 3, one cycle before the
batch's first point is on the slice pins.

A point reaches the input register of each slice exactly 5 cycles (``POINT_LATENCY``) after the ingress register,
which meets the limit of 5. Only points go to the slices. Merges, markers, configuration packets, idle lanes and
dropped points leave the lane's valid low.

Slice stations
--------------

Every bus between the top and slice k passes one station register in the top, and all of slice k's stations form the
instance ``u_station<k>`` of ``cfa_station``. Each station register is kept by synthesis under its own name in that
instance, so the request and reset stations of the four slices stay four registers each although they carry the same
bits, and the flow finds every station by its name.

.. list-table:: Station registers of slice k (in ``u_station<k>``)
   :header-rows: 1
   :widths: 24 8 22 46

   * - Registers
     - Bits
     - Cycle
     - Role
   * - ``point``, ``label``, ``x``, ``y``, ``z``
     - 56
     - top cycle 4
     - lane station
   * - ``request_valid``, ``request_label``, ``request_beat``
     - 11
     - drain cycle 1
     - drain request station
   * - ``data_valid``, ``data``
     - 129
     - drain cycle 5
     - drain data station, behind its own clock gate ``u_data_gate``
   * - ``data_load``
     - 1
     - drain cycle 4
     - enable of ``u_data_gate``, registered from the sequencer one cycle ahead
   * - ``reset_n``
     - 1
     - see Reset
     - reset station, which drives the slice's ``rst_n`` and resets the valid bits above

``cfg_bound`` has no station. The boundary register drives all four slices as a one-cycle path. It is rewritten only
at the pass that opens a batch, and the slices first use it at slice cycle 1 of the batch's first point.

Slice pipeline
==============

Slice cycle 0 is the slice input register, top cycle 5.

.. list-table:: Slice pipeline of a point
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 0
     - input register (valid, root label, x, y, z)
   * - 1
     - products, first half, bin compares against the registered boundaries, and the SRAM read address register
       with the forwarding compares. The SRAM is read at the edge that ends this cycle.
   * - 2
     - products, second half, bin decode, SRAM read data, the registered forwarding selects and the accumulate step
       (the one-cycle loop)
   * - 3
     - the accumulator drives the SRAM write of all words, and the hold register captures the word written

Each of x², y² and xy comes from a 16 × 16 multiplier pipelined over two cycles. The accumulate loop runs from the
accumulator through a forwarding multiplexer and the field updates back to the accumulator in one cycle, because
consecutive points of one cluster are the normal case.

Forwarding
----------

A point reads its record at the edge that ends its cycle 1. The point one cycle ahead of it has not written its
record yet, and the point two cycles ahead writes at that same edge. The read-during-write behavior of the macro is
never relied on, so both are forwarded. Two sources are compared, newest first:

#. If the point one cycle ahead has the same label, the point takes the accumulator.
#. Otherwise, if the point two cycles ahead has the same label, it takes the hold register, which holds the word
   written at the read edge.
#. Otherwise it takes the SRAM read data.

A point three or more cycles ahead has written before the read edge. The selects are decoded from label compares one
cycle early, so the loop holds only the multiplexer and one adder or comparator per field. The result is exact for any
sequence of labels.

Drain
=====

The drain sequencer reads the batch out of the slices by label groups. It finds the lowest label not yet drained and
takes its table entry R. It then drains each label whose entry is R in ascending order, BEATS beats a label (beat b
reads SRAM words 2b and 2b+1), and moves on with no bubble between groups. Each label is drained once, so a
drain takes 128·BEATS issue cycles (640 at BINS = 16). The same label and beat go to all four slices at once.

The group search is pipelined over three cycles: the lowest undrained label, its root, and 128 compares of the table
against that root, which give the group's members. The next member of the current group takes one cycle from the
remaining members. Both are ready by the last beat of each label, so the issue never waits.

.. list-table:: Drain pipeline
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 0
     - sequencer issue register
   * - 1
     - request station in ``u_station<k>``, next to the slice's pins
   * - 2
     - slice request register, SRAM read address
   * - 3
     - SRAM read data, and the slice writes the empty words to the same address (the clear)
   * - 4
     - slice drain output register
   * - 5
     - data station in ``u_station<k>``, next to the slice's pins
   * - 6
     - reduction input register

Drain beats from all four slices reach the reduction input register aligned, exactly 6 cycles (``DRAIN_LATENCY``)
after issue, within the limit of 9. An assertion in the top checks the alignment on each beat.

Reduction, fold and egress
--------------------------

The reduction sums the four slices' beats field by field. Sums are added with their carries held between the beats
of one record, minimum and maximum fields are compared, and bins are added with saturation at 65,535. The slices are
added in pairs at cycle 7 and the two pair sums at cycle 8.

The fold adds each summed beat into the record-store entry of R. Beat b uses macro pair b (words 2b and 2b+1). The
pair is read at cycle 7, the stored beat and the summed beat are registered at cycle 8, added at cycle 9, and the
result is written at cycle 10. A pair is thus read at t and written at t+3, so it is free for the egress at t+1, t+2
and t+4. The register after the read is there because the store's clock-to-output, 240 ps with its derate, left too
little of the cycle for the 128-bit field-wise add (run t2p missed by 177.9 ps). The first member of a group writes
without reading. Because a label takes BEATS issue cycles, at least four, the next member's read of a pair comes at
least one cycle after the previous write, and the fold needs no forwarding.

When the last member of a group has been folded, the egress compares the group's count with the batch's cluster
limit. A root whose count is at least the limit and at least 1 joins the egress queue, which keeps the roots in order
and can hold all 128. Other roots, including every root with no points, are dropped there. The egress reads each
queued root's beats in the free cycles of the pairs and sends them as one packet. After the last root of the batch it
sends one status beat. Packet and status formats are in the Olallieberry-CFA interface description, section Output
packets.

Every beat read from the store, and the status beat, enters a three-entry buffer in the cycle after the read and
reaches the output register one cycle later at the earliest. Nothing bypasses the buffer. ``ob_tready`` arrives
470 ps into the cycle, and it only decides whether the output register holds its beat or takes the buffer's head. It
drives no clock-gate enable. The egress reads the store only while the buffer has room for the beats already on
their way, which keeps every beat under back-pressure, and three entries are enough for one beat per cycle with
``ob_tready`` high.

Drain start and reopen
----------------------

Let the marker's ingress cycle, the cycle in which the marker's pass leaves the ingress register, be cycle 0. The
front end pulses ``close_valid`` at cycle 4 with the batch context. The sequencer issues the first drain request no
earlier than cycle 12 (``close_valid`` + 8) and only after the egress has sent the previous batch's status beat. The
wait count follows from the pipelines:

* The last point of the batch is in the ingress register at cycle 0 at the latest. It reaches the slice input register
  at cycle 5 and writes its record at slice cycle 3, the edge that ends cycle 8.
* A drain issued at cycle i reads the SRAM at the edge that ends cycle i+2. That read must come after the last write,
  so i ≥ 7.
* All merges of the batch are in the table from ``close_valid`` on, and the table holds that state until the
  reopen.

Cycle 12 leaves five cycles of margin over the last write and gives the sequencer eight cycles after ``close_valid``
to find the first group ahead of its first issue. When the previous status beat is still on its way, the first
request is registered at the second edge after the edge that transfers that beat instead, if that is later.

The wait for the previous status beat keeps the record store safe. The first member of a group writes without
reading, so a drain that started while the previous batch's records were still queued would overwrite them.

Let the cycle in which the sequencer issues the drain's last request be cycle T. The sequencer pulses ``reopen`` in
cycle T+1. The front end then returns the table to the identity, and from cycle T+2 it passes held lanes and
``pt_tready`` is high. The earliest point of the next batch (a held lane of a split beat) reaches a slice's pins at
T+6, five cycles after the last drain request, and reads the SRAM at the edge that ends T+8, five cycles after the
last clear is written. The egress may still be sending the previous batch at that time.

Throughput
==========

Beats without merges enter the ingress register one per cycle, each lane pipeline takes a point each cycle and
the slice loop closes in one cycle, so the design accepts four points per cycle. The figure ``points_per_kcycle`` is
the number of points accepted per 1,000 cycles while the source holds ``pt_tvalid`` high with beats of four points
and no merges inside a batch. It must be 4,000.

The figure ``drain_cycles`` is the largest number of cycles, over a workload's batches with ``ob_tready`` held high
throughout, from the handshake of a marker to the handshake of that batch's status beat. For a marker that follows
another marker in the same beat, it counts from the handshake of the previous batch's status beat. It must be at most
1,100. At BINS = 16 it follows from the pipelines:

.. list-table:: drain_cycles at BINS = 16
   :header-rows: 1
   :widths: 70 15 15

   * - Step
     - Cycles
     - Total
   * - marker handshake to the ingress register
     - 1
     - 1
   * - ingress register to the first issue
     - 12
     - 13
   * - 640 issue cycles, to the last issue
     - 639
     - 652
   * - last beat to the reduction input register
     - 6
     - 658
   * - pair sums, total, fold register, add and write (cycles 7 to 10)
     - 4
     - 662
   * - last root at the egress filter
     - 1
     - 663
   * - status beat on the port, when the last root is not sent
     - 4
     - 667
   * - five beats of the last root and then the status beat, when it is sent
     - 10
     - 673

A batch whose last root is not sent therefore takes 667 cycles, and one whose last root is sent takes 673, when no
earlier packet is still queued. For a marker that follows another marker in the same beat, the count starts at the
previous status beat's handshake and the first request is registered two edges after it, so such a batch takes 10
cycles less than the table gives, 657 or 663 cycles. When the marker follows the previous batch's reopen closely, the
wait for the previous status beat adds a few cycles. The workload run measured ``drain_cycles`` 668 against the limit
of 1,100.

Reset
=====

``rst_n`` is active low and synchronous to ``clk``. Call the first rising edge that samples ``rst_n`` low R1, the
next R2 and so on, and the first edge that samples it high again E, so that E is R(L+1) for a reset of L cycles. The
top registers ``rst_n`` once at its pin (``rst_n_q``). Every unit of the top takes its reset from a register copy of
``rst_n_q`` of its own, which placement puts beside the unit. The route from ``rst_n_q`` to a copy is a full-cycle
path to one register, and each copy drives only its own unit. The reset station of each slice is one more copy. It
drives ``rst_n`` of its slice, which registers it like its other inputs, and it resets the valid bits of that
slice's other stations. Synthesis keeps every copy.

.. list-table:: Reset copies
   :header-rows: 1
   :widths: 40 60

   * - Register
     - Resets
   * - ``ingress_rst_n``
     - the ingress
   * - ``g_table_reset[q].table_part_rst_n`` (q = 0 to 3)
     - entries 32q to 32q + 31 of the root table, their clock gate and a copy of ``map_valid`` for that gate. Copy 0
       also resets the table's control and the point valid bits of cycles 2 and 3.
   * - ``bounds_rst_n``
     - the bin boundaries
   * - ``drain_rst_n``
     - the drain sequencer
   * - ``reduce_rst_n``
     - the reduction
   * - ``fold_rst_n``
     - the fold and the record store
   * - ``egress_rst_n``
     - the egress. ``ob_tvalid`` is also reset by ``rst_n`` itself.
   * - ``u_station<k>.reset_n`` (k = 0 to 3)
     - slice k and the valid bits of its stations

Reset clears all control registers, sets the root table to the identity and the configuration to its reset values,
and restarts the batch number at 0. Everything in flight is lost: beats accepted before the reset, points in the
slices, a drain and any output not yet sent. A clock gate in front of a bank that has a reset value is enabled
during reset, so the bank sees clock edges while it is reset.

No port accepts or offers a transfer while the logic behind it is in reset. The ``pt_tready`` and ``ob_tvalid``
registers therefore take their reset from ``rst_n`` itself as well as from their unit's copy. Both are reset at R1,
two edges ahead of their units, and stay low through the reset. ``pt_tready`` stays low until the clearing drain ends,
and ``ob_tvalid`` until the first packet or status beat of a batch accepted after the reset.

A beat on offer on ``ob_`` in the cycle before R1 is transferred at R1 if ``ob_tready`` is high there, and is a valid
beat of the interrupted output. If ``ob_tready`` is low at R1, the beat is lost. ``ob_tvalid`` is low after R1 in
both cases, and every later beat of the interrupted output is lost. The egress itself runs on until R3, so its output
register may take up to three more beats from the buffer at R1, R2 and R3, and offers none of them. Note that the
design counts a beat transferred at R1, a status beat included, while a sink that shares ``rst_n`` is already in
reset at R1 and discards it. ``ob_tlast`` and ``ob_tuser`` are 0 from R3 of every reset until the first beat after
it, and after power-up they are undefined until R3. ``ob_tdata`` has no reset and is undefined until the first
beat. From any start state ``ob_tvalid`` is low and known after R1.

The path from the ``rst_n`` pin to the ``ob_tvalid`` register is a single-cycle path across the die, from the west edge
to the east edge, timed against the pin's 468 ps input budget like the path to ``pt_tready``. Release 1.0 reset
``ob_tvalid`` with the egress at R3, so a beat could still be offered at R1 and R2 and transferred up to R3. Release
1.1 adds the port reset by an ECO on the routed 1.0 top, whose run record gives the path's slack.

Minimum length
--------------

The reset must be held for at least 4 cycles (``rst_n`` low at R1 to R4). A reset of length L reaches the registers
as follows:

.. list-table:: Reset edges for a reset of L cycles
   :header-rows: 1

   * - Registers
     - Reset path
     - First reset edge
     - Last reset edge
   * - ``pt_tready``
     - ``rst_n``, and the ingress copy
     - R1
     - R(L+2)
   * - ``ob_tvalid``
     - ``rst_n``, and the egress copy
     - R1
     - R(L+2)
   * - top units and stations
     - ``rst_n_q``, then the unit's copy or the reset station
     - R3
     - R(L+2)
   * - slice units
     - ``rst_n_q``, reset station, slice input register
     - R4
     - R(L+3)

The length follows from three cases:

* A slice may hold a drain beat or a point from before the reset. Its last drain beat leaves the slice at R3, since
  the slice is reset at R4, and the data station would take it at R4. The top must therefore still be in reset at R4,
  which needs L + 2 ≥ 4.
* ``pt_tready`` is reset by ``rst_n`` at R1 to RL and by the ingress copy at R3 to R(L+2). It stays low without a
  gap when L ≥ 2. The same holds for ``ob_tvalid`` and the egress copy.
* One more edge keeps both levels in reset together at two edges (R4 and R5), which needs L + 2 ≥ 5, so L ≥ 3.

The minimum of 4 cycles gives one cycle of margin over these, and both levels are then in reset together at R4 to R6.

Clearing drain
--------------

The slice SRAMs have no reset. After reset the sequencer runs one drain without output to clear them. The sequencer's
last reset edge is E+1 and the slices' last is E+2. The first request is issued at E+5, 3 cycles after the slices
leave reset, and the drain walks the labels 0 to 127 in plain order with all beats, 640 issue cycles at BINS = 16. It
folds nothing, sends nothing and is no batch. ``reopen`` pulses in the cycle after its last request, and
``pt_tready`` rises at the edge 128·BEATS + 6 cycles after E (646 at BINS = 16). ``ob_tvalid`` stays low until the
first batch's output.

Clocks
======

There is one functional clock, ``clk``, with a period of 0.937 ns (1.067 GHz) in the mode ``func``. The second mode,
``shift``, runs scan shift at 5.0 ns (200 MHz) with ``scan_en`` held at 1. The mode ``func`` holds ``scan_en`` at 0.

Timing closes at SS (0.63 V, 100 C) for setup, and hold is checked at SS and FF. Setup uncertainty is 28 ps, hold
uncertainty 8 ps, and cells and nets carry 5% on-chip variation. SLVT cells are capped at 35% of the cells at each
level.

Clock tree
----------

The clock enters at the southwest corner from the memory controller's clock block. Skew must stay within 100 ps
across both levels, and the insertion delay from the clock pin must stay under 595 ps. Both figures count every
clock pin of both levels at SS: flip-flops, the registers behind clock gates, and the macros, whose write clock
launches no path. The skew is the latest arrival minus the earliest.

Budget
~~~~~~

The two limits are shared out between the levels as follows. A is the arrival at a slice's clock pin, and e and l are
the earliest and the latest clock pin inside the slice, counted from its own clock pin.

.. list-table:: Clock budget at SS
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - Budget
     - Note
   * - slice, mean flip-flop insertion from its clock pin
     - at most 200 ps
     - sets where the top's registers aim
   * - slice, every clock pin (l − e)
     - at most 55 ps
     - macros with their lead included
   * - top, the four slice clock pins
     - within 10 ps
     - matched by construction
   * - top, slice clock pin arrival A
     - at most 310 ps
     - 
   * - top, its own registers and macros
     - from min(A) + e − 15 ps to max(A) + l + 15 ps
     - the stations have narrower windows (below)

The skew is then at most 55 + 10 + 15 + 15 = 95 ps, which leaves 5 ps of margin. The insertion delay is at most
310 + 255 + 15 = 580 ps, where 255 ps is the latest slice pin that a 200 ps mean and a 55 ps window allow, which
leaves 15 ps. The plan is about 260 ps at the slice pins and about 500 ps of insertion.

The stations that drive a slice (lane, drain request, reset) are clocked within 10 ps after the slices' flip-flop
mean, and the drain data stations, which capture from a slice, within 15 ps before it. The slice was closed on
inputs that change no earlier than 25 ps after its mean and on outputs held at least until its mean, so the stations
keep those crossings inside the slice's own hold budgets.

Top tree
~~~~~~~~

The top's tree is built by a script as a fixed structure, so the four slice clock pins arrive together by
construction. From the clock pin a buffered trunk rises over ``u_slice0`` on M7, with a wide, double-spaced rule, to
the band's west end, and runs east along the band's centre line to a centre tap midway between the two x positions
of the slice clock pins (84.5 and 262.1 um). From the centre tap an H of equal legs goes west and east to those x
positions, where each side splits into a south and a north driver at mid-band. Each driver reaches its slice's
clock pin over an equal leg of half the band's height. The record store's macros cover the band next to the east
pins, so no driver can stand beside a pin.

.. list-table:: Top tree
   :header-rows: 1
   :widths: 22 18 60

   * - Level
     - Buffer
     - Placement
   * - trunk
     - ``BUFx16f``, ``BUFx24`` at the centre tap
     - above the clock pin at the band's edge, then every 70 um at most along the centre line to the centre tap
   * - H
     - ``BUFx16f``
     - at each slice pin x on the centre line (the split)
   * - slice drivers
     - ``BUFx16f``
     - at the split, one row south and one row north of the centre line
   * - band taps
     - ``BUFx24``
     - beside each split, feeding that side's half of the band
   * - branch drivers
     - ``BUFx16f``
     - over up to 5 region drivers within 100 um
   * - region drivers
     - ``BUFx16f``
     - over up to 8 middle drivers within 50 um, and one over the record store's macro drivers
   * - middle drivers
     - ``BUFx12f``
     - over up to 8 leaves and gates within 30 um
   * - leaves
     - ``BUFx4f`` to ``BUFx12f`` by load
     - over up to 20 flip-flops within 20 um
   * - macro drivers
     - ``BUFx12f``
     - in each record store macro's pin channel, beside its clock pin

The band's registers hang from the two band taps, so the record store and the egress at the east end are fed from
the east side. Each record store macro has a driver (``BUFx12f``) in its pin channel beside its clock pin, and the
store has a region driver of its own on the east tap. A clock gate stands at the depth of a leaf buffer, since its delay is about that of one. Every clock
gate with more than 24 registers, or whose registers spread over more than 20 um, first gets a copy for each group
of nearby registers. Registers within three cells of an input port hang from the region drivers directly.

The script then times the structure on estimated wires and brings each part up to the aim, the slices' flip-flop
mean (A plus the slice's mean insertion from its views), with pad buffers (``BUFx4``, about 26 ps each at SS). It
pads each band tap while the 90th percentile of its leaves stays early by more than 40 ps, then each region driver
while its median leaf does, and then each leaf and gate by whole pads to its own aim. The port registers aim one pad
early, so that the short paths from the pins need fewer hold buffers, and the stations aim as their windows above
say. The macro drivers aim at the same mean as the flip-flops.

After the first global route the tree is balanced again on its routed nets, against the slice pins' routed arrival
plus the slice's mean insertion. Each band tap and then each region driver gains pads where its 90th percentile leaf
is early and loses pads that the tree step put in where it is late, and each leaf, gate and macro driver is then
moved to its own aim the same way.
The placement estimate does not see where the router takes each net, and on run t10 the routed slice pins came
36 ps earlier than estimated while the regions at the east end came about 50 ps later than those in the west.

Estimated clock wires are taken at twice the resistance and 1.2 times the capacitance of M5 per micron, because
routed clock nets detour around the macros' pin channels. The trunk and the H share their delay between the slice
pins and the band, so a routed trunk that comes out faster than its estimate moves both alike.

Slice tree
~~~~~~~~~~

The clock pin of each slice sits at the middle of its band edge, which halves the span of the slice tree. The slice
copies its clock gates as the top does (more than 24 registers or a 20 um span), sizes each copy for its registers
and moves it to their centre. The tree builder then builds one tree of SLVT buffers from the clock pin to the free
registers and the gates, in clusters of up to 12 sinks within 20 um. The SLVT tree cut the mean flip-flop insertion
from 222 to 177 ps on s16's placement, for 352 clock cells in run s18.

The script then reshapes the tree:

* Buffers that only split a branch in two are bypassed, and register clusters wider than 20 um are split.
* A leaf that comes late is fed from a nearer tree buffer.
* A leaf whose registers come early against the registers' mean is delayed by whole pad buffers, and after the
  first global route the leaves are padded again on their routed nets up to the median arrival.
* Each macro gets a driver of its own beside its clock pins (``BUFx12``), fed from the best of the six nearest free
  tree buffers within 80 um, aimed 25 ps ahead of the registers' mean. The lead gives the read data of the
  accumulate loop more of the cycle and eases the write port's 50 ps hold time. At a 40 um reach the west end macro
  found only a leaf buffer and came 110 ps late (run s16).

On run s18 the flip-flops arrive at 170.5 ps on average from the slice's clock pin (152.8 to 203.2 ps) and the macros
at 133 to 160 ps, so the slice's clock pins span 70 ps against the 55 ps of the budget.

Checking the tree
~~~~~~~~~~~~~~~~~

``make check-clock`` times both levels flat at SS, TT and FF from the netlists and parasitics of both levels and
holds the skew and the insertion delay to the limits above. It reads the routed databases by default. To judge a
tree before detailed routing, ``make cfa-grt-parasitics`` writes the top's netlist and its global-route parasitics
(``5_1_grt.v``, ``5_1_grt.spef``), and you name them with ``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF``, together with
a routed slice.

Port budgets count from the mean clock arrival at the registers, so the insertion delay cancels in them. The
remaining margins are as follows:

.. list-table:: Port budgets in func mode
   :header-rows: 1
   :widths: 22 18 60

   * - Ports
     - External delay
     - Internal path (937 ps − external − 28 ps uncertainty)
   * - top ``pt_`` ports
     - 375 ps
     - 534 ps between the south-edge pins and the ingress registers in the band, a route of about 60 um over
       ``u_slice0``
   * - top ``ob_`` ports
     - 470 ps
     - 439 ps between the egress registers, which stand next to the east edge, and the pins
   * - top ``rst_n`` and ``scan_`` ports
     - 468 ps
     - 441 ps
   * - slice ports
     - 468 ps
     - 441 ps, because the slice registers its inputs and outputs and the top stations sit next to the slice pins

In shift mode each top port has 2.0 ns of external delay, 40% of the period.

A slice input that a top station or register drives changes no earlier than 25 ps after the mean clock arrival, in
both modes, because that driver is a scan flip-flop whose clock-to-output at FF is at least 26.8 ps (25 ps after the
5% early derate). Hold does not depend on the period, so the shift mode takes the same minimum. ``scan_in`` and
``scan_en`` come straight from top pins and get 0 ps, so their hold is repaired inside the slice. The slice's own hold
repair covers only what its registers need beyond that, and the top's hold repair in the band covers the rest of the
crossing.

Scan
====

Every flip-flop is scanned, and no chain holds more than 700 flip-flops. The clock gates use the ASAP7 ICG cell
(``ICGx1_ASAP7_75t_R``) behind the wrapper ``cfa_clock_gate``, with the test enable on ``scan_en``. Before the clock tree is
built, the flow gives large gates copies (see Clock tree) and swaps each gate for an LVT gate sized for its registers
(``ICGx3``, ``ICGx5`` or ``ICGx8DC``), because the RVT x1 gate added about 85 ps to every gated branch. Reset is
synchronous because no ASAP7 scan flip-flop has an asynchronous reset.

.. list-table:: Scan chains
   :header-rows: 1

   * - Level
     - Chains
     - Flip-flops (estimate)
     - Flip-flops (first synthesis)
     - Flip-flops per chain
     - ``scan_in`` / ``scan_out`` bits
   * - top logic
     - 12 (``TOP_CHAINS``)
     - 4,500
     - 6,640
     - about 553
     - 11:0
   * - each slice k
     - 4 (``SLICE_CHAINS``)
     - 2,400
     - 2,141
     - about 535
     - 12+4k+3 : 12+4k

The first synthesis at BINS = 16 gave the top 6,640 flip-flops of its own, more than 8 chains of 700 can hold, so the
top has 12 chains.

The flow builds ``scan_en`` as a buffer tree by region before repair: a leaf buffer (``BUFx6f``) for each group of
up to 32 scan flip-flops, gates and slice pins within 20 um, a region buffer (``BUFx12f``) for each group of up to 12
leaves within 60 um, and a trunk of ``BUFx16f`` every 60 um along the band's centre line from the pin, with each
region buffer fed from the trunk buffer nearest to it.

The design has 28 chains in all (``SCAN_CHAINS``). The chains of a slice end at the slice ``scan_`` ports. The RTL ties
all ``scan_out`` bits low, and the flow stitches the chains by location after placement.

Floorplan
=========

The die is a 2:1 rectangle, long side east-west. RTL freeze fixes it at 346.68 × 173.34 um (see Outline at RTL
freeze), and runs s16 and t9 onwards are built on it. The slices sit in a 2 × 2
array with the top's logic in a horizontal band about 50 um tall between the two rows, so that each slice faces the
reduction.

.. list-table:: Slice placement
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
   * - ``u_slice0``
     - southwest
     - R0
   * - ``u_slice1``
     - southeast
     - MY
   * - ``u_slice2``
     - northwest
     - MX
   * - ``u_slice3``
     - northeast
     - R180

Slice
-----

Each slice is 169.128 × 61.56 um. Its ten record macros stand along the outer edge (south for R0) in five mirrored
pairs whose pins face a shared channel, and each word's accumulate logic sits in front of its macro. All slice pins
are on the edge that faces the band, grouped toward the die's center line, with the clock pin at the middle of that
edge. A slice has 462 pins at BINS = 16. At one pin on every M5 track (0.048 um) that the power straps leave free,
the data pins span about 25 um of the edge, so in the east slices they end west of the record store. The input
registers behind those pins need hold buffers, so the global placer is held to 40% density in the 10 um under the
pins, which leaves the router room to reach them.

The outline follows from the cell and macro area at 52% starting utilization, counted as standard cells and macros
over the core:

.. list-table:: Slice area at BINS = 16
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Estimate (um²)
     - First synthesis (um²)
   * - 10 × ``fakeregfile_128x64`` at 8.36 × 33.6 um
     - 2,809
     - 2,809
   * - standard cells
     - 2,502
     - about 1,870
   * - total
     - 5,311
     - 4,680
   * - core at 52% utilization
     - 10,210
     - 9,000

The estimate counts 2,400 scan flip-flops at 0.365 um² (``SDFHx1``) and 19,600 other cells at about 0.083 um², an
assumed average between a ``NAND2xp33`` (0.058 um²) and an ``AO22x1`` (0.131 um²). The first synthesis gave 15,517
cells, of which 2,141 are flip-flops. The macros take about 31% of a 160 × 57 um slice. The macro column is 33.6 um
tall, which leaves about 23 um of rows between the macros and the band edge.

The plan's outline of 160 × 57 um was derived at BINS = 8, and at BINS = 16 the slice started at 58.8% in it. With
a slice of W × H um, a core inset of 2.16 um on each side, a channel of about 8.4 um, a 50 um band and a 2:1 die,
2W + 8.4 = 2(2H + 50), so W = 2H + 46. The cells after the scan swap and the macros take 4,822 um², so the core must
be 4,822 / 0.52 = 9,274 um², which gives H = 61.0 um and W = 168.0 um. On whole rows (0.27 um) and sites (0.054 um)
the slice is 168.048 × 61.02 um and starts at 52.2%. RTL freeze fixes the outline again from its own synthesis.

Outline at RTL freeze
---------------------

RTL freeze (commit 3ceb9ac) fixes the outline from the synthesis of that commit, floorplanned in run s15. The slice's
cells after the scan swap and its macros take 4,895 um² as initialize_floorplan counts them, so at 52% the core must
be 4,895 / 0.52 = 9,413 um². The derivation is the one above, in five steps:

#. The die is a 2:1 rectangle, two slices and a channel wide and two slices and the band tall, so
   2W + c = 2(2H + 50.22) with the band of 50.22 um. With a channel c of 8.424 um, W = 2H + 46.0.
#. The core is the slice less 2.16 um on each side, (W − 4.32)(H − 4.32) = (2H + 41.68)(H − 4.32).
#. Setting that to 9,413 um² gives 2H² + 33.04H − 9,593.5 = 0, so H = 61.49 um and W = 168.98 um.
#. On whole rows (0.27 um) and sites (0.054 um), H = 61.56 um and W = 169.128 um. The core is then 9,433.6 um², and
   the slice starts at 51.9%, the nearest on the grid to 52% (one row less gives 52.3%).
#. The die is 2 × 169.128 + 8.424 = 346.68 um wide and 2 × 61.56 + 50.22 = 173.34 um tall, exactly 2:1, with an area
   of 0.0601 mm². The channel of 8.424 um is within the limit of 12 um.

.. list-table:: Outline fixed at RTL freeze
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
   * - slice
     - 169.128
     - 61.56
   * - die
     - 346.68
     - 173.34
   * - band
     - 346.68
     - 50.22
   * - channel between the slices of a row
     - 8.424
     - 61.56

The runs up to s15 and t8 were built on the earlier outline of 168.048 × 61.02 um (die 344.52 × 172.26 um), in which
the frozen netlist starts at 52.7%. Runs s16 and t9 are the first on the frozen outline.

Die and band
------------

The die width is twice the slice width plus the plain channel between the two slices of a row,
2 × 169.128 + 8.424 = 346.68 um. The channel is within the limit of 12 um. The die height is twice the slice height
plus the band, 2 × 61.56 + 50.22 = 173.34 um, which keeps the 2:1 ratio on whole rows.

The band holds, from west to east, the clock root and reset, the ingress and root table, the lane stations, the
reduction at the center where the four drain buses meet, the record store and the egress. The record store has one
``fakeram7_128x64`` (16.72 × 21.6 um) for each record word and one mirrored pair for each drain beat, so ten macros
in five mirrored pairs at BINS = 16. The pairs stand in two rows at the band's east end, three pairs in the south row
and two in the north row, with the egress between them and the east edge. The plan places them east of the east
slices' pins.

.. list-table:: Band sizes at BINS = 16
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Size
   * - two rows of record-store macros
     - 2 × 21.6 = 43.2 um
   * - keep-outs to the slices and between the rows
     - about 7 um
   * - band height
     - 50.22 um
   * - one mirrored pair with its 7 um pin channel
     - 2 × 16.72 + 7 = 40.44 um
   * - one row of three pairs, 2 um apart
     - 125.3 um
   * - that row and the 14 um egress strip
     - 139.3 um
   * - east of the east slices' data pins, which end at about 203.3 um from the west edge
     - 346.68 − 203.3 = 143.4 um

The row of three pairs and the egress strip fit east of the east slices' data pins, with the store starting at
207.36 um (run t9). The slice's clock pin, at the middle of its band edge, stands behind the record store,
and the top's clock route to it passes between or over the store's macros.

Each slice's stations (lane, drain request, drain data and reset) are placed by the flow after global placement and
before repair, in a box of the band beside that slice's pin group. The flow finds them from the slice pins through at
most two inverters or buffers, and through the AND gate of a register's synchronous reset, so any name that
synthesis gives them serves. The placement stops unless every slice pin of a station bus leads to exactly one
register. The box spans the group's pins and 3 um
on either side, the registers stand in pin order in the rows nearest the slice, and they fill half of the box's
width. A station register that drives more than one slice stays where global placement put it.

Two settings keep the router out of the places where run t9's detailed route stalled. The east end of the point
pins' landing strip (60 um wide, 12 um deep, ending 10 um east of the last point pin) is held to 40% density in
global placement, because about 2,200 hold buffers of the ingress filled it. The root table's read multiplexer cells
(``OA33x2``, ``OR3x1``, ``AND4x1`` and ``AND5x1``) carry one site of padding on each side in detailed placement,
because they stood at 3.8 cells and 28 pins a square micron.

Neither setting spread the multiplexers' pins, and t11's detailed route still left most of its violations over
them. The global route therefore holds back half of M2 and 40% of M3 in every 10 um bin with more than 20 signal pins
a square micron, so that the nets passing over such a bin go up and the detailed router keeps the lower layers for
pin access. About eight bins at the band's west end qualify. With this, run t14's detailed route ended with no
violation after 12 iterations, where t8's still had 4 after 25.

The band's cells take about 2,700 um² at the estimate (4,500 scan flip-flops and 12,500 other cells at the averages
above) and the record store 3,611 um², about 36% of the band's 17,300 um². The first synthesis of the top at
BINS = 16 takes about 9,650 um² with the record store, about 56% of the band. The band's height is set by the two
macro rows, not by the cell area.

Pins
----

.. list-table:: Top pins
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Place
   * - ``pt_`` (258)
     - south
     - M7
     - between about 20 and 140 um from the west edge, about 0.47 um a pin
   * - ``ob_`` (139)
     - east
     - M6
     - at the band's height, about 0.33 um a pin
   * - ``clk``
     - southwest corner
     - M7
     - corner
   * - ``rst_n``, ``scan_``
     - west
     - M6
     - at the band's height

The ``pt_`` pins reach the ingress as listed top routes over ``u_slice0``.

Layers
------

Slices route on M1 to M5. The top routes up to M7 and uses M6 and M7 over the slices. M8 and M9 carry power. No
signal feeds through a slice. A signal that crosses the area of a slice is a listed top route on M6 or M7.

Power
=====

The slice grid is M1 and M2 rails with M5 straps, which also reach the macros' M4 supply pins. The top grid is an M8
and M9 mesh that drops onto the slices' M5 straps and the rails of the band. The M9 straps stand at a 20 um pitch and
the M8 straps at 10 um. Each via stack from M8 down to M5 has at most 8 rows of cuts, so that its M6 pad stays within
the M6 width limit of 0.64 um and its V7 cuts keep their M7 enclosure. A stack as tall as the 1.6 um M8 strap broke
both rules (run t8), and the halved M8 pitch gives each M5 strap twice as many stacks to make up for the fewer cuts
(run g1).

Static IR drop is held to 3% per rail in all. The drops of the two levels add, so the budget is split as 1% in each
slice and 2% in the top. The analysis uses estimated powers of 1.5 mW for each ``fakeregfile_128x64`` and 1.0 mW for
each ``fakeram7_128x64``, 70 mW for the 50 macros at BINS = 16.

The kit's views of both memories carry a placeholder internal power of 1.345 pJ for each clock edge, which reads as
5.7 mW for a register file and 2.9 mW for a record-store macro at 1.067 GHz. Counted on top of the estimates, it
gave each slice 80.4 mW, 73.8 mW of it in its ten macros, and the top 6.3% of drop (run t14g). The sign-off
configurations therefore read the memories through a copy of the kit's view without its internal power groups
(``make macro-views``), so that each macro counts at its estimate plus the view's leakage of 0.13 mW. Timing, pins
and leakage of the copy are the kit's.

Spare cells
===========

From release 1.2 both levels carry spare gates and flip-flops in their base layers, so that a logic fix found after
the masks are made changes only metal and via masks. The spares are added by a placement-preserving ECO on each
level's signed-off routed database: the slice's on release 1.0's slice and the top's on release 1.1's top. No cell of
the release moves, and the clock tree is unchanged. ``flow/eco2/spares.tcl`` holds every setting below.

Groups
------

A group holds one cell of each kind below and the tie cells that hold their inputs. All are LVT, the threshold of
most of the design's cells, so a spare is as fast as the logic it repairs.

.. list-table:: Spare group
   :header-rows: 1

   * - Name
     - Cell
     - Use in a fix
   * - ``inv``
     - ``INVx2_ASAP7_75t_L``
     - polarity of a signal or an enable
   * - ``nand2``, ``nor2``
     - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - any two-input function with the inverter
   * - ``aoi21``, ``oai21``
     - ``AOI21x1_ASAP7_75t_L``, ``OAI21x1_ASAP7_75t_L``
     - a select, a gated set or clear, a three-input term in one stage
   * - ``xnor2``
     - ``XNOR2x1_ASAP7_75t_L``
     - a compare bit, a parity or a conditional inversion
   * - ``and2``
     - ``AND2x2_ASAP7_75t_L``
     - the synchronous reset in front of a spare flip-flop's D, as every register of the design has it
   * - ``buf``
     - ``BUFx12f_ASAP7_75t_L``
     - a repeater for a repaired net across a slice (release 1.1's reset path needed one BUFx12f each 90 um)
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_L``
     - a new register, of the scan type that every register of the design uses
   * - ``gate``
     - ``ICGx3_ASAP7_75t_L``
     - a clock gate for a new register whose enable differs from its bank's
   * - ``tie0``, ``tie1``
     - ``TIELOx1_ASAP7_75t_L``
     - hold the group's 23 inputs low, at most 12 each

No design register has an asynchronous reset, because no ASAP7 scan flip-flop has one, so the spare flip-flop's reset
is the AND gate in front of D. A fix that adds a register to a bank that is already gated joins that bank's gated
clock net and needs no spare gate. A fix whose register needs an enable of its own needs a gate, and one more cell in
every group costs less than a fix that cannot be made.

Every input of a group is tied low by a tie cell of its own group: the flip-flop's CLK, D, SE and SI, and the clock
gate's CLK, ENA and SE, so neither ever clocks. No spare output is connected. Each spare cell is named
``spare_<group>_<kind>``, each tie net ``spare_<group>_low<n>``, and each is marked do-not-touch in the database, so
repair and resizing in a later session skip them. The spare stage runs after the release's last repair and before
its own fill, which places fillers only in empty sites.

Number and spread
-----------------

A group has 12 cells, and each level gets about 1% of its cells as spares. The groups are spread from the level's
own standard cells, by query. In the slice, a fix in the accumulate loop is needed in every record word alike, and two
words share each channel between the record macros, so each word gets a group of its own at the middle (the median x
and y) of its accumulator registers. The other points cover the cells that lie more than 16 um from every word's
point: their extent is cut into tiles (28 × 28 um in the slice, 16 × 25 um in the top), each tile with at least 40
such cells gives a point at their centre of gravity, and then each of these points moves ten times to the centre of
the box around the cells nearest to it. The moves bring the farthest cell from 22.1 to 14.6 um of a group in the top.
A point that lands on no row, in a macro or its halo, moves to the nearest place on a row.

.. list-table:: Spare groups by level (trial p2, placed)
   :header-rows: 1

   * - Level
     - Word groups
     - Tile groups
     - Spare cells
     - Share of cells
     - Farthest cell from a group
   * - ``cfa_slice``
     - 10
     - 7
     - 204
     - 1.23%
     - 17.1 um
   * - ``cfa`` own logic
     - 0
     - 44 (22 × 2 tiles)
     - 528
     - 1.01%
     - 14.6 um

Every standard cell must lie within 20 um of a group's centre, straight-line. In the slice eleven groups stand in
the channels between the record macros, one in front of each word's accumulate logic and one more in the channel of
words 2 and 3, and six in the rows above. In the top the groups follow the band in two rows, from the clock root at
the west end to the record store and the egress near the east edge.

Each cell of a group goes to the run of fillers nearest its grid point within 8 rows, and only the fillers under it
are taken out. Every cell of a group must lie within 10 um of its grid point. The fill runs in the slice's channels
are short, so a word's group there spreads over up to 8.5 um. The spare report checks both distances.

Using a spare
-------------

A fix connects a spare's inputs and output in metal and leaves the tie net on the inputs that it does not use. Its
new wire is at most about 28 um of Manhattan route for one connection to the nearest group, and twice that for a gate
put in series, which takes the net out to the group and back.

A spare in series costs about 32 ps at SS (an AND2 with 21 um of added route in word 0's accumulate stage, review row
E2-1). Paths with less setup slack than that cannot take a spare in series, and a fix on them acts one stage earlier.
In the released databases these are six of word 0's accumulator bits (45, 47, 48, 49, 52 and 53), whose fix goes in
front of the ``addend`` register with about 210 ps of slack, and the ``ob_tready`` path into the egress buffer, whose
fix goes on the output side, where the ``ob_`` pins have about 280 ps. A spare buffer used as a hold delay adds 14 to
15 ps at FF.

A spare flip-flop's CLK joins a net that already clocks registers next to it, a leaf of the tree or its bank's gated
net, and its reset comes through the group's AND gate, as in every register of the design. A spare clock gate's CLK
joins a leaf net that clocks registers, never a gated net or a net of middle drivers, pads and gates. A spare
flip-flop on a leaf adds about 4 ps to that leaf and a spare gate about 8 ps, while a middle-driver net or a gated
net of the latest bank would break the 100 ps skew limit (review row E2-4). A fix is accepted only after
``make cfa_eco2-check-clock`` passes on its databases.

A spare flip-flop put to use joins the nearest scan chain in the same metal change: its SI takes the net of the
element before it, its output drives the next element's SI, and its SE joins ``scan_en``. A slice chain is then 543
flip-flops long at most, within the 700 limit. A spare clock gate put to use gets its SE on ``scan_en`` too. Unused
spare flip-flops are not on a chain, and the scan-shift check counts them apart by structure (every input on a tie
net, output open), so a used one that is not stitched fails it.

Checks
------

``make cfa_slice_eco2-check-spares`` and ``make cfa_eco2-check-spares`` write the spare report of each level's final
database (``build/<level>_eco2/spares.rpt``): each group's place and grid point, its cells and tie cells, the count by
type, the share of the level's cells and the farthest standard cell from any group. The report fails when a group
lacks a kind, when a spare input is not held by a tie cell of its group, when a spare output is connected, when a cell
is not marked do-not-touch, when a spare supply pin is off its net, when a group's cell lies more than 10 um from its
grid point or when a standard cell lies more than 20 um from every group. It marks each record word's group. ``make
cfa_eco2-check-spare-faults`` shows it failing on a copy of the spare slice with one spare input cut and on one with
a group's flip-flop moved 20 um.

The slice's abstract and timing models must stay as the top sees them in release 1.0. ``make
cfa_slice_eco2-check-views`` compares the spare slice's LEF with the released one as text and its Liberty and clock
views number by number, within 1% or half a unit. The views are written by the release's view script from a copy of
the final database without the spares (``flow/eco2/view_database.tcl``), because that script averages the clock
arrival over every scan flip-flop and a spare flip-flop has none. The spares have no path to a port.

1.2 GHz grade
=============

Release 2.0 is a grade of the block for a functional clock of 1.2 GHz (0.833 ns), the controller clock of the
LPDDR5X-9600 memory controller. It has the function, the rate per cycle and the latencies in cycles of release 1.2,
and the same outline and top edge pins, so that it drops into the same place in the chip. The grade is built from
release 1.2's sources (release 1.0's RTL with release 1.1's patch) in a folder of its own, ``build/1g2``, which links
the released stage scripts and takes its own constraints (``constraints/1g2``) and settings (``flow/1g2``). The
released databases are never read or changed by it.

Timing budget
-------------

The period is 104 ps shorter than release 1.x's. The uncertainty, derates and corners are unchanged. The top's port
budgets stay at release 1.x's values in nanoseconds (375 ps from the DMA, 470 ps to the NoC bridge, 468 ps for reset
and test), because they follow from the neighbours' own delays and wires. Inside the block that leaves 430 ps from a
``pt_`` input and 335 ps from ``ob_tready`` or a scan input, less setup time. The slice's ports keep half the period
on each side, 416 ps.

Timed at 0.833 ns, release 1.2's routed layout fails in these classes (run h0, flat with extracted parasitics at SS):

.. list-table:: Failing setup endpoints of release 1.2 at 0.833 ns
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
   * - Accumulate loop, each slice
     - 65
     - −95.7
   * - Scan ports in the functional mode, into and out of the slices
     - 26
     - −94.6
   * - Fold and record store
     - 57
     - −89.7
   * - ``ob_tready``
     - 141
     - −86.1
   * - Drain and reduction
     - 182
     - −83.3
   * - Ingress batch count
     - 97
     - −83.3
   * - Root table
     - 16
     - −32.8
   * - Reset input
     - 1
     - −21.9
   * - Egress
     - 100
     - −20.2
   * - Products and bins, each slice
     - 2
     - −9.8

No station segment between the top and a slice fails. Hold does not depend on the period, so hold is as in release
1.2 (+3.7 ps at FF).

Closure by class
----------------

Every class except the scan ports is logic that synthesis mapped for 937 ps. Each level is therefore synthesized
again with a delay target of 833 ps, and the placement's repair may swap cells to SLVT on the paths that still fail.
Synthesis maps LVT only, so SLVT stays on the critical paths and well under the cap of 35%. On the first placement of
the grade (run h1), the slice met 0.833 ns with +4.0 ps and one SLVT cell before the tree, and its routed and
extracted layout with +7.0 ps and 395 SLVT cells (2.3%). At placement the top then missed at the scan ports
(−9.8 ps, from ``scan_in[24]`` into ``u_slice3``) and in the reduction (−6.2 ps, ``early_beat[3]`` to
``sum_data[124]``). The reduction's sum is left to the repair of the later stages, which met it by run h3.

The released scan stitching cuts one serpentine over the whole core into chains, so a chain may start or end up to
150 um from its ports. In the functional mode a scan port of the top has 337 ps to its first or last flip-flop, and
the path into ``u_slice3`` crosses the die first (186.7 ps in run h1). Both ends of every chain therefore lie beside
its ports (``flow/1g2/scan.tcl``). The top's scan ports are spread along its west edge, so each of its chains takes a
band of the flip-flops in y, out from the west along the lower half of the band and back along the upper half. The
slice's scan ports sit together on its north edge, so each of its chains takes a sector of the flip-flops around
them and walks one half of the sector outwards and the other half back, in rings of 5.4 um. The slice's scan ports
are budgeted from the flat path: 468 ps at the top's pin and about 190 ps of route leave the slice 145 ps, so its
scan inputs and outputs get 660 ps of external delay. The chains keep their count and length.

Port registers must lie within 5% of the period of the mean clock arrival, 41.7 ps at 0.833 ns. In run h1 the
slice's input registers ``in_x_q`` and ``in_y_q`` came 46.7 ps after the mean. Padding the early leaves up to the
0.7 quantile instead of the median brought them closer, but it delayed the launch of the accumulate loop by four
pads and cost the loop 15.8 ps (run h2). The slice therefore pads to the median as released, and then feeds every
leaf whose port registers come more than 15 ps after the flip-flops' mean from the tree buffer within 30 um that
brings them nearest the mean, timed in place (``flow/1g2/port_clock.tcl``). The leaves keep their other registers,
so a loop register that shares a leaf with port registers moves with them.

Before that, the same step finds every leaf whose registers come more than 20 ps after the mean on the global
routes of the clock nets, and feeds it from nearer the root, aimed at its arrival in place less that lateness. The
tree step feeds late leaves on estimates in place, which do not show a long clock net's detours. In run h3 the
launch register of word 5's accumulate loop hung from a level-two net of 52 fF that the tree builder had spread over
118 um, and came 64 ps after the mean once extracted, which failed the loop by 15.3 ps. Last, a flip-flop that hangs directly
on a buffer with buffers below it, more than 20 um away, gets a pad beside it, so that its clock pin sees a sharp
edge (86.2 ps of slew at TT on such a pin in run h4, against 60 ps).

``ob_tready`` drives no clock-gate enable and no source select: the egress's three-entry buffer in front of the
output register takes every beat, and ``ob_tready`` only loads the output register and advances the buffer. Its
real limit was the clock: in release 1.2's layout its capture registers were clocked 80.4 ps ahead of the input
delay's reference register, which leaves about 227 ps of the 335 ps for the port buffer, the pointer logic and the
load enable's tree. After the released balance the top therefore pads every leaf whose port registers come more
than 30 ps ahead of the flip-flops' mean, which keeps the released lead of one pad (22 ps) on the port registers.
The released balance looks up every flip-flop's clock driver, and a spare flip-flop's clock pin is tied low, so the
grade runs it with the spares left out of that search (``flow/1g2/top_balance.tcl``). At global route of run h3's
top the ``ob_tdata`` registers, which capture from ``ob_tready``, still came 80.9 ps ahead of the reference (36 ps
of it nominal, the rest the derates) and the port missed by 32.3 ps, although the balance's own estimate had put
them within 30 ps of the mean. One pad more on their leaves (run h4) cut the gap to 21 ps, but hold repair then put
about 240 ps of buffers on the port's shared net, and the port missed by 152.7 ps. The clock cannot close this
class, since the derates alone take about 45 ps of it and a later capture clock is paid back in hold buffers.
``ob_tready`` therefore gets the grade's one RTL change (design review G2-4), the patch
``eco/cfa_1g2/01_ob_tready_late_select.patch``. For each register that the port steers (the output register's
valid, last, user and data, the buffer's head and count, and the status flag, 141 flip-flops), the egress decodes
two next states from registers alone, one for a ready port and one for a stalled one, and ``ob_tready`` only takes
the last select between them. Synthesis keeps that order, since the selects become the registers' load enables,
which the port drives through two gates. The egress keeps its registers, its cycle behavior and its ports, which the egress proof
(``check-egress``) shows against release 1.2's egress, net by net and register by register. The backpressure case
gains a part with ``ob_tready`` high and low in alternate cycles.

With the change, the logic behind the port is two gates, a buffer tree of two levels and the final select, about
200 ps at SS. Hold is the other side of the same paths: the input delay's reference register and the capture
registers are derated on opposite sides, so each path from the port needs about 55 ps at FF, and three registers
(``status_sent``, a bit of the buffer's count and ``ob_tvalid``) take the port through only one or two gates, two of
them through the select's first gate. Hold repair walks a failing path from its start and buffers the first net whose
failing loads leave setup slack for a buffer, judged by the most relaxed of those loads. That is the port's net or
the first gate's, ahead of the whole fanout, and such a buffer cost the select 60 to 86 ps (trials h7, h10 and h11).
Holding those nets through every repair does not work with the released stages: the setup repair at global route
stopped on a held net (run h9, ODB-0372) and the slew repair on the held port net (trial h9c, RSZ-3003).

The grade's top therefore does two things (``flow/1g2``). At placement, before any repair, it pads the three short
paths in front of the last gate on each, until the earliest delay from the port reaches 170 ps at SS
(``ready_pads.tcl``, 13 pads in run h10), which leaves the tree's first hold repair nothing to fix on the port's
nets. And while any hold repair of the top runs, it holds every net from the port that reaches more than one
register (``ready_stem.tcl``, 17 nets in run h12), so that a path that falls under the margin later, after the
balance or on the routes, is padded on its own branch. The other repairs see those nets free. Pads on the select's
leaves in the balance were tried instead (run h11), but they left the balance's port clock step measuring in place,
and hold repair still buffered the port's net.

With both steps, hold repair leaves the port's nets alone and pads the select's leaves instead. Those paths need
about 103 ps at FF, because the egress is clocked 52 ps after the input delay's reference register at FF and only
26 ps after it at SS, where the balance measures. The class reached −33.3 ps at global route (run h12) and is open.

The clock tree, the macros' clock lead of 25 ps, the stations and the floorplan are release 1.x's. A class that
cannot close by implementation gets an RTL change, in the grade's patch folder ``eco/cfa_1g2``, with its path report
as the reason.

Power grid of the grade
-----------------------

The slice's share of the 3% static drop is 1.2% and the top's 1.8%. The slice's grid is unchanged (0.98% in
release 1.2). In release 1.2 the top's drop was 1.81%, all of it at the slices' nodes, which draw their current from
the M9 straps through the M8 straps and the stacks down to the slices' M5 straps. The grade's power is higher, since
the logic's switching power grows with the clock. The M8 and M9 straps carry no signals, so the grade widens them
from 1.6 to 2.0 um and closes their pitch from 20 to 15 um (M8 from 10 to 7.5 um). That cuts the resistance along
each M8 strap by a fifth and puts a third more stacks onto each M5 strap of a slice.

The slice's rows end at the macros' halos, and the last M5 strap of a row can stand up to 5.4 um short of that end.
A clock buffer there draws its current along the M1 and M2 rails to one via stack. In run h6 a macro's clock buffer
and a level-two buffer (37 uW each at TT) sat in the two rows on either side of one VSS rail, 4.5 um past the strap,
and that rail dropped 1.58%. The grade's balance step therefore moves every clock buffer that lies more than 1.5 um
past the last strap of its row to 1 um inside it, before the placement is legalized.

Spare groups of the grade
-------------------------

The grade has release 1.2's spare groups, the same cells and tie cells with every input tied low, put in at
placement rather than by an ECO (``flow/1g2/spares.tcl``). The grid points are found as in release 1.2 on the
globally placed design, each cell goes to its point on the nearest row, and the stage's detailed placement legalizes
it. A cell still farther than 16 um from every point gets a point of its own, because the top's port buffers along
the south edge lie outside every tile of 40 cells. Such a cell counts at the nearest place on a row, where
legalization will put it, because global placement leaves the top's port buffers over the slices. The points are kept in the level's folder
(``build/1g2/<level>/spare_points.txt``), and the spare report checks each group against the point it was placed at.

The released clock steps read every clock gate's gated net and average the clock arrival over every scan
flip-flop, while a spare's clock pin is tied low and its gated output is open. Through those steps a spare clock gate
holds a gated net of its own with no load and keeps its type, a tied clock pin is left out of the registers' mean and
counts at that mean where one register is compared with it, and no spare pin gets a pad
(``flow/1g2/spare_clocks.tcl``). The slice's views are written from a copy without the spares, as in release 1.2.

Sizes and budgets
=================

.. list-table:: Sizes at BINS = 16
   :header-rows: 1

   * - Level
     - Cells, requirements' estimate
     - Cells, planned
     - Flip-flops (estimate)
     - Macros
     - Macro power
   * - ``cfa_slice``
     - 22,000
     - 16,000
     - 2,400
     - 10 × ``fakeregfile_128x64``
     - 1.5 mW each
   * - ``cfa`` logic
     - 17,000
     - 49,000
     - 4,500
     - 10 × ``fakeram7_128x64``
     - 1.0 mW each
   * - total as placed
     - 105,000
     - 113,000
     - 14,100
     - 50
     - 70 mW

BINS moves the size most. It was to be set after the first synthesis, within 4 to 16, to bring the slice nearest
22,000 cells. The first synthesis at BINS = 8 gave 13,314 slice cells against that estimate, so BINS was set to 16,
which gives 15,517 cells and is the nearest within the accepted range. The record width, the macros per slice and in
the record store, the drain beats and the boundary bus scale with BINS, as the table in the section Scaling with BINS
shows.

The planned cell counts replace the requirements' estimates for the limits, because the design is off those
estimates with BINS at the end of its range. The slice is planned at 16,000 cells from its first synthesis at
BINS = 16. The top's own logic is planned at 49,000 cells from the same synthesis (48,773 cells), of which the root
table with its four read ports, merge correction and composed map takes about 14,400. The cell ceilings of the sign-off
limits are twice the planned counts.

Both macro types have typical views only. They are used at all corners with a 10% derate, so the figures that rest
on them (SRAM paths, the accumulate loop, the fold and egress reads, macro power) are estimates.

Reference model
===============

The reference model computes the output of the design from the accepted input beats, with the content rules of this
document and no cycle timing. It processes lanes in order, closes a batch at its marker, sends the batch's packets in
group order and then the status beat, and derives the record layout from BINS as the package does. The testbench
compares each output beat with it.

Test plan
=========

The top-level testbench (``tb/cfa_tb.sv``) runs the cases of ``tests/cases``, which ``tests/gen_cases.py`` writes
from the reference model, and compares every output beat with the model. The sign-off bench check runs each case as
one bench run (``+test=NAME``). The slice has a bench of its own (``tb/cfa_slice_tb.sv``), which drives the slice's
ports directly, drains the beats of a label in any order and checks every beat against a record model.

Latency bounds
--------------

The bench sees only the ports of ``cfa``, but the RTL's own assertions run in every bench run and see the registers
on the way. In release 1.1 the bounds are covered as follows:

.. list-table:: Latency checks
   :header-rows: 1

   * - Bound
     - Check in every bench run
     - Other check
     - Seen to fail
   * - point, ingress register to each slice's input register, exactly 5 cycles, all four slices
     - the top's assertion that each station ``u_station<k>`` holds the lane's valid bit and its x, y and z exactly 4
       cycles after the ingress register decided the point (``g_point_check``), the top's assertion that each station
       takes its lane one cycle after the front, and the slice's assertion that its input register takes the valid bit
       one cycle after its port
     - proof ``formal/cfa_latency`` (smtbmc with z3), for every slice
     - every bench run fails on the first point on a scratch copy with one more register on lane 2 between the front
       and ``u_station2``, and also when only x, y and z are delayed there. The proof fails on a scratch copy with one
       more register between ``u_station2`` and ``u_slice2``'s ``pt_`` pins, which every bench run still passes.
   * - drain beats aligned at the reduction input register exactly 6 cycles after issue, all four slices
     - the top's alignment assertion, and in the run ``markers`` the status beat exactly 673 or 667 cycles after its
       marker
     - proof ``formal/cfa_latency``
     - the proof and the bench run ``workload`` fail on a scratch copy with one more register on ``u_slice2``'s drain
       data path

The slice's assertion checks the valid bit only, so the coordinates are checked by a bench run up to the station.
The station drives the slice's ``pt_`` pins directly, and only the proof covers the wire from the station to the slice.
Release 1.0 had neither the four-cycle assertion nor the coordinates in any bench run.

Reset cases
-----------

Every reset below is of the minimum length of 4 cycles unless the table says otherwise. From R1 of every reset until a
batch accepted after the reset sends its first beat, every bench run checks that ``ob_tvalid`` is low and known, and
that no beat is transferred after R1. At each R1 the bench prints whether a beat on offer was transferred or lost, and
what the reset interrupted.

.. list-table:: Reset cases and their bench runs (release 1.1)
   :header-rows: 1

   * - Case
     - ``reset`` (13 resets)
     - ``reset_random`` (30 resets)
   * - beat on offer at R1 with ``ob_tready`` high, transferred at R1
     - 2
     - 3
   * - beat on offer at R1 with ``ob_tready`` low, lost (one with ``ob_tready`` high again from R2)
     - 4
     - 6
   * - minimum length of 4 cycles
     - 12 (the other is 9 cycles)
     - 30
   * - in the clearing drain
     - 2
     - 6
   * - in mid-output
     - 6
     - 11
   * - in mid-drain
     - 2
     - 1

Every reset is followed by a beat in the first cycle after it ends, and ``reset_random`` has resets with a ``pt_``
beat on offer at R1 and transfers under way on both streams. The slice bench starts from random register values, the
top's bench runs start from zeros in RTL, and the four-state run (``make check-four-state`` for release 1.0,
``make cfa_eco1-check-four-state`` for 1.1) starts from all-unknown values with idle inputs and checks ``ob_tvalid``
low and known from R1. The sign-off's gate-level simulation runs every bench run, ``reset`` and ``reset_random``
included, on the synthesized and on the final netlist, from three random start states and from all ones. For
release 1.1 it passed on the patched copy's synthesis and the ECO's final netlist in trial e1 and in the release run
r5.

Equivalent mutants
------------------

Two mutants that no test can kill are shown equivalent by proofs: ``formal/drain_seq_idle`` (the drain sequencer
holding ``active`` at 1 in ``label_done``; the sequencer is on a label's last beat only while active) and
``formal/slice_read_use`` (a word's read data is used only in the cycle after that word was read). ``tclsh
formal/run.tcl`` runs the four proofs.

A third mutant drops the reset of a slice's ``clear_valid_q`` (``u_slice1`` in the top's draw). When a reset meets a
drain, the slice's request register still holds the last request in the first cycle of the slice's reset. The mutant
then writes the empty record into that beat and loads the drain register one edge later, while the slice is still in
reset. ``formal/slice_clear_reset`` shows that this extra write comes only inside the slice's reset and never with a
point write, that no point takes an emptied word, and that no valid drain beat of a beat cleared since the reset
differs. The proof takes as given that a point comes only after the clearing drain has cleared every beat of its
label, the minimum reset length and the slice's spacing of points and drain requests. The top takes drain data only
in a batch's drain, after the clearing drain, so nothing at its ports changes. At the slice's own ports the mutant
shows only when a beat is drained after a reset and before it is cleared, when a record's contents are not defined.
The proof fails on scratch copies that claim the mutant never differs, that compare every valid drain beat, that
drop the wait for the clearing drain or the reset length, or that take a mutant that is not equivalent.
