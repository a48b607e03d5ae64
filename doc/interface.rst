==========================
Olallieberry-CFA interface
==========================

The block takes labeled points on one 256-bit AXI4-Stream input and sends obstacle records on one 128-bit
AXI4-Stream output. Both streams, the reset and the scan ports are synchronous to ``clk``. The behavior behind the
ports (records, batches, merges, the drain and the reset) is given in the Olallieberry-CFA specification. Below is
what you see at the ports of ``cfa`` and of the partition ``cfa_slice``.

Top ports
=========

All outputs come from registers. Timing is given as the external delay at the port, counted from the mean clock
arrival at the registers, in the mode ``func`` (0.937 ns). In the mode ``shift`` (5.0 ns) all ports have 2.0 ns.

.. list-table:: Ports of ``cfa``, in order
   :header-rows: 1
   :widths: 14 8 8 50 20

   * - Port
     - Dir
     - Width
     - Meaning
     - Timing
   * - ``clk``
     - in
     - 1
     - clock, rising edge
     - 0.937 ns, 5.0 ns in shift
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, at least 4 cycles
     - 468 ps
   * - ``pt_tdata``
     - in
     - 256
     - four lanes, lane k at bits 64k+63 to 64k, lane 0 first
     - 375 ps
   * - ``pt_tvalid``
     - in
     - 1
     - the source offers a beat
     - 375 ps
   * - ``pt_tready``
     - out
     - 1
     - the design takes the beat at this edge
     - 375 ps
   * - ``ob_tdata``
     - out
     - 128
     - record beat or status beat
     - 470 ps
   * - ``ob_tvalid``
     - out
     - 1
     - a beat is offered
     - 470 ps
   * - ``ob_tready``
     - in
     - 1
     - the sink takes the beat at this edge
     - 470 ps
   * - ``ob_tlast``
     - out
     - 1
     - last beat of a packet
     - 470 ps
   * - ``ob_tuser``
     - out
     - 8
     - root label of a record packet (bit 7 is 0), 8'h80 for the status beat
     - 470 ps
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in ``func`` and 1 in ``shift``
     - 468 ps
   * - ``scan_in``
     - in
     - 28
     - chain inputs, bits 11 to 0 for the top and bits 12+4k+3 to 12+4k for slice k
     - 468 ps
   * - ``scan_out``
     - out
     - 28
     - chain outputs, same order
     - 468 ps

A beat is transferred at a rising edge of ``clk`` at which both valid and ready are high. The design takes each beat
that it accepts on ``pt_`` and does not need the source to hold an offered beat, but a source should follow
AXI4-Stream. On ``ob_`` the design holds ``ob_tdata``, ``ob_tuser`` and ``ob_tlast`` stable while ``ob_tvalid`` is
high and ``ob_tready`` is low, and it lowers ``ob_tvalid`` only after a transfer, except in reset.

Lane formats
============

Each lane has a 4-bit type in bits 63 to 60. Bits that the tables below do not name are ignored.

.. list-table:: Lane types
   :header-rows: 1
   :widths: 10 22 18 50

   * - Type
     - Name
     - Opens a batch
     - Effect
   * - 0
     - idle
     - no
     - none
   * - 1
     - point
     - yes
     - updates the record of its label's root, unless the batch already holds 2^20 − 1 points
   * - 2
     - merge
     - yes
     - label A now belongs to root B
   * - 3
     - end of batch
     - yes, if none is open
     - closes the batch
   * - 4
     - configuration
     - no
     - becomes pending and applies to the next batch that opens
   * - 5 to 15
     - reserved
     - no
     - treated as idle and sets the reserved-type flag

.. list-table:: Point lane
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 15:0
     - x
     - signed, cm
   * - 31:16
     - y
     - signed, cm
   * - 47:32
     - z
     - signed, cm
   * - 54:48
     - label
     - 0 to 127

.. list-table:: Merge lane
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 6:0
     - root B
     - 0 to 127
   * - 54:48
     - label A
     - 0 to 127

.. list-table:: Configuration lane
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 15:0
     - histogram base
     - signed, cm
   * - 31:16
     - bin width
     - unsigned, cm
   * - 51:32
     - cluster limit
     - unsigned point count

The end-of-batch, idle and reserved lanes carry no fields.

Output packets
==============

A batch's output is its obstacle packets in group order and then one status beat. Group order is the order of each
group's lowest label. The specification, section Drain, defines the groups.

Obstacle packet
---------------

Each sent root gives one packet of BEATS beats (5 at BINS = 16). A root is sent when its summed count is at least the
batch's cluster limit and at least 1, so a cluster limit of 0 acts as 1.

.. list-table:: Obstacle packet, beat b = 0 to BEATS − 1
   :header-rows: 1

   * - Signal
     - Value
   * - ``ob_tdata``
     - record bits 128b+127 to 128b, word 2b in bits 63 to 0
   * - ``ob_tuser``
     - the root R (bit 7 is 0)
   * - ``ob_tlast``
     - 1 on beat BEATS − 1, else 0

The record is the field-wise sum of the records of all labels in the group, with the layout of the specification,
section Record. Sums are exact, minimum and maximum fields are the extremes over the group, and bins saturate at
65,535.

Status beat
-----------

The status beat has ``ob_tuser`` = 8'h80 and ``ob_tlast`` = 1. Bits of ``ob_tdata`` not named below are 0.

.. list-table:: Status beat
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 19:0
     - points accepted in the batch (at most 1,048,575)
   * - 31:24
     - obstacle packets sent for the batch (0 to 128)
   * - 32
     - overflow: a point of the batch was dropped
   * - 33
     - a merge error was seen in the batch
   * - 34
     - a reserved lane type was seen since the previous marker
   * - 47:40
     - merge errors in the batch, saturating at 255
   * - 63:48
     - batch number, 0 for the first batch after reset, wrapping at 65,536

Figures
=======

The testbench measures two figures on a sustained workload. Their definitions and limits are in the specification,
section Throughput: ``points_per_kcycle`` must be 4,000, and ``drain_cycles`` must be at most 1,100.

Reset at the ports
==================

``rst_n`` must stay low for at least 4 cycles. Call the first rising edge that samples it low R1, the edges after it
R2, R3 and so on, and the first edge that samples it high again E.

.. list-table:: Port behavior around reset
   :header-rows: 1
   :widths: 25 75

   * - Port
     - Behavior
   * - ``pt_tready``
     - low after R1 and until the clearing drain ends, and high again at the edge 128·BEATS + 6 cycles after E (646
       at BINS = 16)
   * - ``ob_tvalid``
     - low after R1 and until the first packet or status beat of a batch accepted after the reset, from any start
       state
   * - ``pt_`` beats
     - a beat accepted at R1 or earlier that has not produced all its output is lost
   * - ``ob_`` beats
     - a beat on offer before R1 is transferred at R1 if ``ob_tready`` is high there, and stands for a sink that is
       out of reset at R1. A sink that shares ``rst_n`` discards it. Otherwise the beat is lost, and the rest of the
       interrupted batch's output never comes. After power-up, a beat transferred at R1 holds undefined data.

Reset restarts the batch number at 0 and sets the configuration to base 0, width 0 and cluster limit 1. The clearing
drain after reset sends nothing and is not a batch.

Slice ports
===========

The inputs of ``cfa_slice`` are registered inside the slice and its outputs come from registers, so each port
has half a period (468 ps) outside the slice. The top drives the inputs from station registers next to the slice
pins. In the table, cycle p is the cycle in which a point is on the pins and cycle d the cycle in which a drain
request is on the pins.

.. list-table:: Ports of ``cfa_slice``, in order
   :header-rows: 1
   :widths: 16 8 8 68

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the slice's reset station in the top, registered in the slice
   * - ``pt_valid``
     - in
     - 1
     - a point is on the lane in cycle p
   * - ``pt_label``
     - in
     - 7
     - the point's root label, after all earlier merges
   * - ``pt_x``, ``pt_y``, ``pt_z``
     - in
     - 16 each
     - signed coordinates
   * - ``cfg_bound``
     - in
     - 255
     - boundary i − 1 at bits 17i−1 to 17i−17 for i = 1 to BINS − 1, 17-bit signed
   * - ``dr_valid``
     - in
     - 1
     - a drain request is on the pins in cycle d
   * - ``dr_label``
     - in
     - 7
     - label to drain
   * - ``dr_beat``
     - in
     - 3
     - beat b, words 2b and 2b+1
   * - ``dr_data_valid``
     - out
     - 1
     - high in cycle d+3
   * - ``dr_data``
     - out
     - 128
     - beat b of the label's record in cycle d+3, word 2b in bits 63 to 0
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - chain inputs, unused in the RTL
   * - ``scan_out``
     - out
     - 4
     - chain outputs, tied low in the RTL

A point in cycle p is added to the record at ``pt_label``, which holds the result from the edge that ends cycle p+4.
A drain request reads the two words of the beat and writes the empty record's words to them, so a record reads as
empty after it has been drained. With an odd number of record words the upper word of the last beat reads as 0.

The top keeps points and drain requests apart. A drain request comes at least 9 cycles after the last point of a
batch, and the next point at least 5 cycles after the last drain request. The slice itself needs at least 4 cycles
between a point and the first drain request, so that the read follows the point's write, and 1 cycle between the last
drain request and the next point, so that the clear comes before the point's read.
``cfg_bound`` holds the batch's boundaries from the cycle before the batch's first point is on the pins until the
batch's drain ends.

Where requests meet
===================

The table gives the outcome wherever requests meet on one label, one lane, one batch or one resource. Unless it says
otherwise, the outcome is that of processing the lanes of the accepted beats strictly in order, which the reference
model does.

.. list-table:: Outcomes at the ports
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - points of one label in consecutive cycles of one lane
     - forwarded inside the slice, and the record is exact
   * - points of one label in several lanes of a beat
     - each slice keeps a partial record, and the reduction sums them, so the order is free
   * - a merge with points before and after it in the same beat, e.g. {point label 5, merge (5, 3), point label 5,
       point label 3}
     - the first point is counted at label 5 and the others at label 3, and label 5 drains in the group of root 3, so
       one packet with ``ob_tuser`` = 3 holds all three points
   * - several merges in one beat, up to four
     - applied in lane order, each to the later lanes, e.g. {merge (1, 2), merge (2, 3), point label 1} counts the
       point at root 3
   * - merges in consecutive beats
     - the design may hold the later merge beat for a few cycles (``pt_tready`` low), and the result is that of lane
       order across the beats
   * - two merges into the same root B in one beat
     - the design takes the later merge and the lanes after it one pass later, which may hold the stream for a few
       cycles, and the result is that of lane order
   * - a merge (A, B) into a label B that is not a root
     - applied as written and counted as a merge error, e.g. after merge (1, 2) the merge (4, 1) makes label 4's
       entry 1, a later point of label 4 is counted at label 1 and is sent in the packet of root 2, and the group of
       label 4 (root 1) holds no points and is not sent. Later merges are judged on the table as it then stands, as
       the specification, section Merge errors, gives it, so after merge (1, 2) the merge (2, 1) is an error and makes
       label 1 a root again, and a following merge (5, 1) is no error
   * - a merge (A, A) of a root into itself, or a merge (A, B) whose A already has root B
     - no change. The first is no error, and the second is an error exactly when B is not a root
   * - a merge (A, A) of a label A that is not a root
     - every entry equal to A's root becomes A, so A is a root again, and the merge is an error
   * - an end-of-batch marker in lane j with the other lanes busy
     - lanes 0 to j − 1 belong to the closing batch, and lanes j + 1 to 3 are held and belong to the next batch, in
       order, so a configuration packet after the marker in the same beat applies to the batch that opens after it.
       ``pt_tready`` is low from the edge that accepts the beat until the closing batch's drain ends.
   * - a marker with no batch open
     - an empty batch is closed, drained as usual and ends with a status beat of 0 points and 0 packets, and the
       batch number advances
   * - two markers in one beat
     - two batches close, and the second is empty unless a point or merge lies between the markers
   * - a configuration packet inside a batch
     - the batch keeps its configuration, and the packet applies to the next batch
   * - a configuration packet between batches
     - applies to the next batch that opens, including an empty batch closed by a marker
   * - several configuration packets before a batch opens
     - the last one applies
   * - bin width 0
     - a point with z ≥ base is counted in bin BINS − 1 and any other point in bin 0
   * - boundaries beyond the coordinate range
     - each boundary base + i·width is clamped to −32,768 to +32,768, so with base 32,767 and width 65,535 all
       points fall in bin 0, and with base −32,768 and width 0 all points fall in bin BINS − 1
   * - more than 2^20 − 1 points in a batch
     - points after the 1,048,575th are dropped and reach no record, the status count stays at 1,048,575, the
       overflow flag is set, and merges and the marker still apply
   * - more than 255 merge errors in a batch
     - the count stays at 255 and the flag is set
   * - ``ob_tready`` low across back-to-back batches
     - no record is overwritten or lost. The stream reopens after batch N's drain, so batch N + 1 is accepted up to
       its marker, and its drain waits until batch N's status beat has been sent. The stream then stays closed, so a
       beat is accepted only while at most one closed batch still lacks its status beat
   * - a cluster limit higher than the count of each group
     - only the status beat is sent, with 0 packets
   * - reserved lane types
     - ignored like idle lanes, and the flag goes to the status of the batch that the next marker closes, so a
       reserved lane after a marker in the same beat flags the next batch
   * - reset in the middle of a batch
     - the batch is lost and sends no status, the batch number restarts at 0 and the configuration returns to its
       reset values
   * - reset in the middle of a drain
     - the drain stops, any packet of the batch may be cut short, and no status beat is sent for it
   * - reset in the middle of output
     - a beat on offer may still be transferred at R1. ``ob_tvalid`` is low after R1 whether or not it was, the
       packet is cut short and nothing more of the batch is sent
   * - the first access after reset
     - a beat offered in the first cycle after reset waits until ``pt_tready`` rises at the end of the clearing
       drain, and ``ob_tvalid`` stays low until the first batch's output

Inside the design the following resources are shared. None of them changes the result at the ports.

.. list-table:: Shared resources inside the design
   :header-rows: 1
   :widths: 35 65

   * - Resource
     - Outcome
   * - a slice record read while an earlier point of the same label has not written
     - the newer of the accumulator and the hold register is forwarded, and the read-during-write behavior of the
       macro is never used
   * - a slice record written by the last point of a batch and read by its drain
     - the first drain request is issued at least 12 cycles after the marker's ingress cycle, after the write
   * - a slice record cleared by the drain and read by the next batch's point
     - the clear is written at least five cycles before the point's read
   * - a record-store pair used by the fold and by the egress
     - the fold reads at t and writes at t+3, the egress uses the other cycles, and the egress reads only completed roots
   * - the record store at the next batch's drain
     - the drain starts only after the previous batch's status beat has been sent
   * - the root table updated by a merge beat and read by later beats
     - a beat without merges is corrected with the merge beat's map until the table has absorbed it, and a beat
       with merges waits until then
