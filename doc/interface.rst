Jerboa-CP interface
===================

This document gives what is seen at the ports of the tile (``jcp_tile``) and of the
partition (``jcp_partition``), and every register. It is written so that the tile can
be verified from it. Cycle numbers count rising edges of the clock named in each
section. "Sampled at edge n" means that the receiving register takes the value at
edge n.

Tile ports
----------

Partition p (0 to 3, ``u_part0`` north to ``u_part3`` south) uses bits [96p+95:96p]
of the descriptor buses, [256p+255:256p] of the header bus and [8p+7:8p] of the
mark bus. Every input and output below has a buffer at the tile boundary and no
register of the top level, except where a register is named.

========================  =====  ==========  ========  ==========================================
Port                      Dir    Width       Clock     Use
========================  =====  ==========  ========  ==========================================
``clk_core``              in     1                     core clock, 943 ps, east edge mid-height
``clk_ring``              in     1                     ring clock, 8 ns, asynchronous to clk_core
``rst_core_n``            in     1           clk_core  synchronous reset of the core domain, low
``rst_ring_n``            in     1           clk_ring  synchronous reset of the ring domain, low
``desc_in_valid``         in     4           clk_core  one descriptor per partition and cycle
``desc_in_data``          in     384         clk_core  descriptors
``hdr_in_valid``          in     4           clk_core  header beat present
``hdr_in_first``          in     4           clk_core  first of the two header beats
``hdr_in_data``           in     1024        clk_core  header beats
``desc_out_valid``        out    4           clk_core  descriptor leaving east
``desc_out_data``         out    384         clk_core  descriptor, unchanged
``desc_out_mark``         out    32          clk_core  mark of the descriptor
``ntf_valid``             out    1           clk_core  notification beat valid
``ntf_last``              out    1           clk_core  third beat of a frame
``ntf_data``              out    256         clk_core  notification beat
``ntf_ready``             in     1           clk_core  the receiver takes the beat
``ring_in_valid``         in     1           clk_ring  ring byte present
``ring_in_data``          in     8           clk_ring  ring byte
``ring_out_valid``        out    1           clk_ring  ring byte present
``ring_out_data``         out    8           clk_ring  ring byte
``scan_en``               in     1                     scan shift enable, 0 in functional mode
``scan_in``               in     9                     chains 0 to 7 on clk_core, chain 8 on clk_ring
``scan_out``              out    9                     chain outputs
========================  =====  ==========  ========  ==========================================

Partition ports
---------------

=========================  =====  ======  ================================================
Port                       Dir    Width   Use
=========================  =====  ======  ================================================
``clk_core``               in     1       core clock
``rst_core_n``             in     1       reset from the top's band register, low
``desc_in_valid``          in     1       west descriptor input
``desc_in_data``           in     96
``hdr_in_valid``           in     1       west header input
``hdr_in_first``           in     1
``hdr_in_data``            in     256
``desc_out_valid``         out    1       east descriptor output, registered
``desc_out_data``          out    96
``desc_out_mark``          out    8
``cn_req``                 out    1       one-cycle request for a notification slot
``cn_source``              out    9       source of the request, held until answered
``cn_grant``               in     1       one-cycle grant from the top
``cn_drop``                in     1       one-cycle refusal from the top
``cn_valid``               out    1       notification beat to the frame chain
``cn_last``                out    1       third beat
``cn_data``                out    256     beat data
``cfg_valid``              in     1       register access, one cycle
``cfg_write``              in     1       1 for a write
``cfg_addr``               in     10      word address
``cfg_wdata``              in     32      write data
``cfg_rvalid``             out    1       access done, one cycle
``cfg_rdata``              out    32      read data, 0 for a write
``scan_en``                in     1       scan shift enable
``scan_in``                in     8       chains 0 to 7
``scan_out``               out    8
=========================  =====  ======  ================================================

All partition outputs come straight from registers. Inputs go to registers with at
most a few gates in front, except ``cn_grant`` and ``cn_drop``, which also steer the
notification source in the same cycle.

Descriptor
----------

========  ============  ==================================================
Bits      Field         Use
========  ============  ==================================================
95:64     flow key      hashed by the sketch
63:55     source        notification target, 0 to 511
54:50     queue         egress queue, 0 to NUM_QUEUES-1
49:34     depth         queue depth after this enqueue, in 64-byte cells
33:20     length        packet length in bytes
19:17     priority      copied into the notification
16        header        a header accompanies this descriptor
15:0      tag           opaque
========  ============  ==================================================

Descriptor path
---------------

A descriptor sampled with ``desc_in_valid`` at edge n is sampled by the east
neighbour from ``desc_out_*`` at edge n+10 with ``desc_out_valid`` high, its data
unchanged and its mark attached. This holds at every load, in every combination of
partitions, and does not depend on the notification path, the ring or the settings.
``desc_out_valid`` is low in every other cycle. The descriptor path never stalls and
has no ready signal.

The mark is ``{heavy, congested, feedback[5:0]}``.

Heavy-hitter sketch
~~~~~~~~~~~~~~~~~~~

The sketch has four rows. Row r hashes the flow key k with the H3 function: hash
bit j is the parity of ``k & Q[r][j]``. Bits 8:2 of the hash select one of 128 words
and bits 1:0 one of the four 15-bit counters in that word.

====  ========  ========  ========  ========  ========  ========  ========  ========  ========
Row   Q[r][0]   Q[r][1]   Q[r][2]   Q[r][3]   Q[r][4]   Q[r][5]   Q[r][6]   Q[r][7]   Q[r][8]
====  ========  ========  ========  ========  ========  ========  ========  ========  ========
0     9b8b425a  16fb6803  890f6f48  f450609e  1852180f  4a3d391c  ffdde052  630c5b09  8e7a84d2
1     4b38a5a6  39f5dc3a  9048a33f  5a8c9e96  9b004654  e475825f  03fa615b  9a5fae06  29c96baf
2     8acfaeec  0630377b  ba566121  4ef87c1d  ff2e055e  3c2df864  2dfe7221  f78b9d1d  f932e395
3     bda356c3  794d6908  8c15160f  cac816ea  41301459  3aa28a1e  2b5bf36d  7c540fdf  12bd1df1
====  ========  ========  ========  ========  ========  ========  ========  ========  ========

Every valid descriptor, whatever its queue, updates the sketch. In each row the
selected counter is incremented and saturates at 32767. A counter reads as zero
when its word has not been written since the last epoch wrap or since reset, or
when the word was last written in another epoch. The descriptors of one partition
update the sketch in arrival order, so a run of n descriptors with one flow key on
an empty sketch gives each row's counter the values 1, 2, ..., n.

The estimate of a descriptor is the least of its four incremented counters. Heavy is
1 when the estimate is at least the heavy threshold (register ``HEAVY_THRESHOLD``).

The epoch is a 4-bit number, 0 after reset. An epoch timer counts cycles from 0
after reset. At every edge where the timer is at least 2^k - 1 (k from
``EPOCH_SHIFT``) the timer returns to 0 and the epoch advances by one, modulo 16.
The timer and the epoch run whether or not descriptors arrive. A descriptor sampled at
edge n updates its counters at edge n+3 with the epoch held in the cycle before that
edge, which includes any advance at edge n+2. When the epoch advances from 15 to 0, every word of every row reads as
zero from then on, including a word written at that same edge.

Queue monitor and feedback
~~~~~~~~~~~~~~~~~~~~~~~~~~

For each queue q below NUM_QUEUES the partition holds the depth of its last
descriptor, the depth at its last sample, the rate of change at its last sample and
a byte counter. Descriptors update this state in arrival order. For a descriptor d
of queue q with depth D and length L:

1. d is a sample when sampling is enabled (``CTRL.SAMPLE_ENABLE``) and the byte
   counter of q is at least ``INTERVAL[q]``.
2. The offset is ``D - EQ_DEPTH[q]`` and the delta is ``D - S``, where S is the depth
   at the last sample of q before d (0 after reset).
3. The feedback value is ``offset + floor(W * delta / 4)``, with W from ``WEIGHT``.
4. The quantized feedback is 0 when the value is 0 or less, else
   ``min(63, floor(value / 2^F))`` with F from ``FB_SHIFT``.
5. The mark's feedback field is the quantized feedback, and congested is 1 when it
   is not 0.
6. Then the depth of q becomes D. If d is a sample, the byte counter becomes L, the
   depth at the last sample becomes D and the rate becomes the delta. Otherwise the
   byte counter becomes its old value plus L, saturating at 2^20 - 1.

Every descriptor gets its mark this way, sampled or not. A descriptor whose queue
is NUM_QUEUES or more gets a zero mark (heavy included), changes no queue state and
increments ``QUEUE_ERRORS``. It is never a sample. It still updates the sketch.

Example: with EQ_DEPTH 100, a last sample at depth 140, W = 4 (1.0) and F = 0, an
unsampled descriptor at depth 110 has offset 10, delta -30 and value -20, so its
mark has congested 0 and feedback 0.

Notifications
-------------

A sample takes a notification entry. The partition has 32 entries. When all are
busy the sample is dropped and ``SAMPLES_DROPPED`` is incremented, while its queue
state is updated as above. A sample whose quantized feedback is 0 releases its entry
without a notification. Every other sample becomes exactly one request to the top,
in the order in which the samples arrived at the partition.

A sampled descriptor carries a header when its header bit is set and
``hdr_in_valid`` and ``hdr_in_first`` are high in the cycle in which it is sampled.
The first beat is that cycle's ``hdr_in_data`` and the second beat the next cycle's.
In the cycle after a first beat, ``hdr_in_valid`` is high and ``hdr_in_first`` is low.
Header beats that do not belong to a sampled descriptor are ignored. The header of
a sample is stored unless the header store is busy with a notification read
(see the header store in the specification). A sample whose header was not stored
increments ``HEADERS_LOST`` and its notification goes out as one without a header.

Notification handshake (partition and top)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition raises ``cn_req`` for one cycle with ``cn_source`` and keeps
``cn_source`` until the answer. It makes no new request before the answer. The top
answers with a one-cycle ``cn_grant`` or ``cn_drop``. The answer may come in any cycle
after the one in which ``cn_req`` is high. After a grant sampled by the partition at
edge g, the partition drives the three beats of the frame on ``cn_valid``, ``cn_last``
and ``cn_data`` in the cycles after edges g, g+1 and g+2, so the top samples them at
edges g+1, g+2 and g+3. ``cn_last`` is high with the third beat.

Notification frame
~~~~~~~~~~~~~~~~~~

A frame is three beats on ``ntf_*``: the fields, then the first and the second
header beat. Header beats are zero in a frame without a header.

==========  ==============  =====================================================
Beat 0      Field           Value
==========  ==============  =====================================================
15:0        tag             descriptor tag
29:16       length          packet length in bytes
31:30       partition       0 to 3, inserted by the top
63:32       flow key
72:64       source
75:73       priority
80:76       queue
86:81       feedback        quantized feedback, 1 to 63
87          header          1 when the header beats carry the header
94:88       encap length    64 with a header, else 0
95          reserved        0
111:96      offset          two's complement, saturated to 16 bits
127:112     delta           two's complement, saturated to 16 bits
255:128     reserved        0
==========  ==============  =====================================================

Notification stream
~~~~~~~~~~~~~~~~~~~

``ntf_valid``, ``ntf_last`` and ``ntf_data`` follow the usual valid/ready rule: a beat
moves at an edge where ``ntf_valid`` and ``ntf_ready`` are both high, and while
``ntf_valid`` is high and ``ntf_ready`` low the beat does not change. The three beats
of a frame leave in order and frames never interleave. Frames leave at most one per
three cycles. The tile sustains that rate when all four partitions have requests
without headers waiting and ``ntf_ready`` stays high. A request with a header leaves
its partition three cycles later, so with a header in every request the tile gives
about 0.32 frames per cycle. ``ntf_ready`` may stay low for any time; requests then
wait at the top and in the partitions, entries stay busy, and later samples are
dropped when no entry is free. Nothing is lost once granted.

Hold-off
~~~~~~~~

The top keeps for each source (0 to 511) the time of its last granted frame. A request
for a source whose last grant is less than ``HOLDOFF_INTERVAL`` cycles before the
request's lookup time is answered with ``cn_drop``, and the partition increments
``NTF_DROPPED``. Any other request is granted, and the source's time becomes the time
of the grant decision. After reset no source has a time, so the first request of each
source is granted. A source silent for 2^48 cycles (74 hours) can have one
notification wrongly held off, which is accepted.

Requests from the four partitions are served in round-robin order. Requests that
meet on one source are answered in the order in which their lookups run. The order
of frames from different partitions on ``ntf_*`` is the order of the grant decisions.

Register access
---------------

Settings and counters are reached over the register ring. Every register is 32
bits. Fields not listed read 0 and ignore writes. Addresses not listed read 0 and
ignore writes. Reads have no side effects. All counters are 32 bits, count up from
0 after reset and wrap.

Partition registers (units 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  =====================  ====  ==========  ==================================
Address        Name                   Acc   Reset       Field
=============  =====================  ====  ==========  ==================================
0x000          ID                     RO    0x4A435001  block identity
0x001          CTRL                   RW    0x00000001  bit 0 SAMPLE_ENABLE
0x002          WEIGHT                 RW    8           3:0 W in quarters
0x003          FB_SHIFT               RW    5           3:0 F
0x004          HEAVY_THRESHOLD        RW    1024        14:0
0x005          EPOCH_SHIFT            RW    16          4:0 k, a written value of 25 to 31 stores 24
0x006          EPOCH                  RO    0           3:0 current epoch
0x007          NUM_QUEUES             RO    NUM_QUEUES  4:0
0x040 + q      EQ_DEPTH[q]            RW    416         15:0 equilibrium depth in cells
0x060 + q      INTERVAL[q]            RW    150000      19:0 sampling interval in bytes
0x080 + q      DEPTH[q]               RO    0           15:0 depth of the last descriptor
0x0A0 + q      SAMPLE_DEPTH[q]        RO    0           15:0 depth at the last sample
0x0C0 + q      RATE[q]                RO    0           16:0 delta at the last sample, sign-extended to 32 bits
0x0E0 + q      BYTE_COUNT[q]          RO    0           19:0
0x100          DESCRIPTORS            RO    0           descriptors received
0x101          HEAVY_MARKS            RO    0           descriptors marked heavy
0x102          CONGESTED_MARKS        RO    0           descriptors marked congested
0x103          SAMPLES                RO    0           samples that took an entry
0x104          SAMPLES_DROPPED        RO    0           samples with no free entry
0x105          HEADERS_LOST           RO    0           sample headers not stored
0x106          QUEUE_ERRORS           RO    0           descriptors with queue >= NUM_QUEUES
0x107          NTF_GRANTED            RO    0           grants received
0x108          NTF_DROPPED            RO    0           drops received
=============  =====================  ====  ==========  ==================================

Per-queue registers exist for q below NUM_QUEUES. Counters of descriptors count at the
edge n+3 for a descriptor sampled at edge n, HEAVY_MARKS at n+4 and HEADERS_LOST at
n+2. NTF_GRANTED and NTF_DROPPED count at edge g+1 for an answer sampled at edge g.
DEPTH, SAMPLE_DEPTH, RATE and BYTE_COUNT change at edge n+1 for a descriptor sampled
at edge n. A new EPOCH_SHIFT applies from the edge after its write is carried out.
HEADERS_LOST counts every sample that took an entry and whose header was not stored,
whatever its feedback. A setting written while descriptors of the affected queue are
in flight can be seen by them before or after the write, so software changes settings
while traffic that they affect is stopped.

Top registers (unit 4)
~~~~~~~~~~~~~~~~~~~~~~

=============  =====================  ====  ==========  ==================================
Address        Name                   Acc   Reset       Field
=============  =====================  ====  ==========  ==================================
0x000          ID                     RO    0x4A435054  block identity
0x001          HOLDOFF_INTERVAL       RW    10600       31:0 hold-off in clk_core cycles
0x002          FRAMES_GRANTED         RO    0           grants decided
0x003          FRAMES_HELD            RO    0           requests dropped by hold-off
=============  =====================  ====  ==========  ==================================

Register ring
-------------

The ring runs on ``clk_ring``. Frames are eight bytes with ``ring_in_valid`` high in
eight consecutive cycles. Frames are separated by at least one idle cycle. A valid
byte that follows an idle cycle starts a frame.

====  =========================================================================
Byte  Content
====  =========================================================================
0     hop count
1     bit 7 write (1) or read (0), bits 6:4 unit, bits 1:0 address bits 9:8
2     address bits 7:0
3-6   data, byte 3 holding bits 7:0
7     status: the controller sends 0; the target returns 1 (done), 2 (error) or
      3 (no such unit)
====  =========================================================================

The node forwards every byte, valid or idle, with a fixed latency of 12 ring cycles: a
byte sampled from ``ring_in_*`` at edge r is sampled from ``ring_out_*`` by the next
node at edge r+12. ``ring_out_data`` is free while ``ring_out_valid`` is low. The hop
count of every frame leaves decremented by one, modulo 256. A frame whose hop count
arrives as 0 is addressed to this node. For such a frame the node returns the status
in byte 7 and, for a read that is done, the read data in bytes 3 to 6. All other
bytes, and every byte of frames for other nodes, leave unchanged.

A frame shorter than eight bytes writes no register, and a frame that arrives while
the node is still busy with an earlier access makes no register access. A short
frame is forwarded with its hop count decremented and no other change. A busy node
returns error. The node is busy from the start of an access until its answer has
crossed back, which is about three ring cycles after the frame's status byte has
left for a write. So a frame for the same node may follow a read frame of eight bytes
after one idle cycle and a write frame after three idle cycles. A closer frame, or one
after a read frame shorter than eight bytes, may find the node busy. A frame longer
than eight bytes is handled on its first eight bytes, and the rest is forwarded
unchanged. Units 5 to 7 return 3, also while the node is busy.

A read is carried out once byte 2 has arrived, a write once byte 7 has arrived, so a
write in a short frame is never done. An access that is not done when its status
byte leaves returns error, and its late answer is discarded.

Resets
------

``rst_core_n`` and ``rst_ring_n`` each reset their own clock domain, alone or together.
Each reset is held low for at least 4 clk_ring cycles.

Core reset. Let rst_core_n be sampled low at edge n. Partitions keep working up to
edge n+3 and are reset at edge n+4: the west ports take no descriptor or header at
edge n+4 or later, descriptors still in flight are lost, ``desc_out_valid`` is
sampled low from edge n+5, and every setting and counter returns to its reset
value. The top is reset at edge n+2: ``ntf_valid`` is sampled low from edge n+3 and
a frame being sent is cut, since its receiver shares rst_core_n. Let rst_core_n be
sampled high again at edge m. The west ports take descriptors from edge m+4, and
the first descriptor accepted is handled in full. The hold-off table is cleared in
the 256 cycles after the top leaves reset, and requests wait until then, so the
first request is answered at edge m+260 at the earliest. Register
accesses from the ring return error while the core domain is in reset and for 8
clk_ring cycles after the node sees it leave reset.

Ring reset. Let rst_ring_n be sampled low at ring edge r. The node is reset at edge
r+2: ``ring_out_valid`` is sampled low from edge r+3 until bytes that arrived after
the reset come out, a frame being forwarded is cut, and every core setting is kept. Let
rst_ring_n be sampled high at edge s. The node takes ring bytes from edge s+2, and a
frame whose first byte arrives then is handled when the byte before it, seen during
the reset, was idle. Bytes that continue a frame begun during the reset are forwarded
unchanged.

An access that was started before either reset is either done before that reset
ends or never done, and never done twice. In a ring reset alone an access that the
node had started (byte 7 of a write or byte 2 of a read arrived at least three ring
edges before the node's reset edge) is done exactly once, and its frame is lost at
the output. In a core reset its frame returns error. A ring reset lasts longer than
the round trip of an acknowledge, so the first frame after it finds the node free.

Scan
----

In shift mode ``scan_en`` is 1 and both clocks run at 10 ns. Chain i (0 to 7) runs
from ``scan_in[i]`` through chain i of ``u_part0``, ``u_part1``, ``u_part2``, ``u_part3``
and a top segment to ``scan_out[i]``, all on clk_core. Chain 8 holds the clk_ring
registers. Each scan flop of the kit inverts, so a chain's output is its input
delayed by its length and inverted for an odd number of inversions. The chain
lengths are given in the run records.
