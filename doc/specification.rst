Jerboa-CP specification
=======================

Jerboa-CP is the congestion-point tile of a 51.2 Tb/s AI Ethernet switch. The switch
has sixteen tiles and each tile serves eight 400G ports. The tile places one hardened
partition (``jcp_partition``) four times in a column, one partition for two ports, and
a top level (``jcp_tile``) whose logic and macros sit in a strip along the east side.

Each partition takes one 96-bit enqueue descriptor per cycle from the queue manager
on the west and sends it east exactly 10 cycles later with an 8-bit congestion mark.
The mark comes from a count-min sketch of flow keys (heavy hitters) and from a queue
monitor that computes IEEE 802.1Qau style feedback. Sampled packets become
notification requests. The top arbitrates them, applies a per-source hold-off and
sends notification frames east on one 256-bit stream. Settings arrive over an 8-bit
register ring on its own clock.

What is seen at the ports and registers is given in the interface document
(Jerboa-CP interface). This document gives the implementation: stages, macros,
floorplan, clocks, power and budgets. The target is ASAP7 at 1.06 GHz (943 ps) at the
slow corner (SS, 0.63 V, 100 C).

Levels, clocks and modes
------------------------

==============  ===================  ==============================================
Item            Name                 Notes
==============  ===================  ==============================================
Top level       ``jcp_tile``         sign-off level ``tile``
Partition       ``jcp_partition``    sign-off level ``partition``, instances
                                     ``u_part0`` (north) to ``u_part3`` (south)
Core clock      ``clk_core``         943 ps, every partition and the top
Ring clock      ``clk_ring``         8 ns, top only, asynchronous to clk_core
Resets          ``rst_core_n``,      synchronous, active low, one per domain
                ``rst_ring_n``
Modes           ``func``, ``shift``  shift: both clocks at 10 ns, ``scan_en`` = 1
==============  ===================  ==============================================

The partition parameter NUM_QUEUES (8 to 24) sets the number of egress queues. It is
set from the first synthesis to bring the placed partition nearest to 24,000 cells.
The value and the count stand in the run records.

Partition
---------

Descriptor pipe
~~~~~~~~~~~~~~~

The pipe has ten register stages from the west port to the east port. A descriptor
sampled into stage 1 at edge n is in stage k after edge n+k-1, so stage 10 (the east
port register) is loaded at edge n+9 and the neighbour samples it at edge n+10. In
the table, "logic" is the work done between the named stage's register and the
next one.

=====  ==================  ==========================================================
Stage  Loaded at edge      Register content and the logic that follows it
=====  ==================  ==========================================================
1      n                   west port registers: descriptor, header beat. Logic: four
                           H3 hashes, queue state read and update, sample decision,
                           entry allocation.
2      n+1                 descriptor, sketch read addresses (to the macros), queue
                           operands, entry number, header write of beat 0. Logic:
                           offset and weighted delta.
3      n+2                 the sketch macros hold the read words (the macro is this
                           stage's register); offset, weighted delta. Logic: bypass,
                           tag and valid check, increment; feedback quantized.
4      n+3                 sketch words written; four counts; quantized feedback;
                           entry released or queued. Logic: minimum of the counts
                           against the threshold.
5      n+4                 heavy bit, mark assembled
6-9    n+5 to n+8          descriptor and mark carried
10     n+9                 east port registers
=====  ==================  ==========================================================

Only the data fields of a stage are clock gated, each by the valid bit that loads the
stage. Valid bits, free maps, valid vectors and counters are never gated, so reset
and idle cycles clear them.

Sketch row
~~~~~~~~~~

Each row is a ``fakeregfile_128x64`` behind ``jcp_sketch_ram``. A word holds four 15-bit
counters in bits 59:0 (counter c in bits 15c+14:15c) and the epoch tag in bits 63:60.
Beside the macro a row keeps a 128-bit valid vector in flops and a bypass register
with the last written word and its address.

For a descriptor sampled at edge n:

- The read address is registered at edge n+1 and the macro reads at edge n+2.
- In the cycle before edge n+3 the row takes the macro word, or the bypass word when
  the row wrote the same address at edge n+2. The macro returns the old word when it
  reads and writes one address at the same edge, so the bypass is needed exactly
  then. The word counts as zero when its valid bit is clear or its tag differs from
  the epoch. The selected counter is incremented with saturation and the whole word
  is written at edge n+3 with the current epoch in its tag. The valid bit and the
  bypass register are set at the same edge.
- When the epoch advances from 15 to 0, every valid vector is cleared at that edge.
  The clear wins over the valid bit that the write at that edge would set.

The loop from the macro's read clock through the bypass, the increment and the write
data must close in one cycle. It is placed next to the macro pins.

Queue monitor
~~~~~~~~~~~~~

Per-queue state is in flops and is read and written in the stage-1 logic, so the
next descriptor of the same queue sees the update and no forwarding is needed. The
stage-1 logic also forms the delta, which the rate register needs anyway, so the
stage-2 register holds D, EQ_DEPTH[q] and the delta. The stage-2 logic forms the
17-bit offset and the weighted delta, and the stage-3 logic adds them and quantizes. The offset and delta that go into a notification are saturated
to 16 bits.

Notification entries and header store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

There are 32 entries. Entry i keeps the notification fields in flops and owns
words 2i and 2i+1 of the header store, one ``fakeram7_64x256`` behind
``jcp_header_ram``. A free map marks the busy entries.

- A sample descriptor sampled at edge n takes the lowest-numbered free entry at
  edge n+1. When none is free it is dropped and counted.
- At edge n+3 the entry is released when the quantized feedback is 0. Otherwise its
  number is pushed into a 32-deep wait queue, which keeps the entries in age order.
  A released entry can be taken again from edge n+4.
- The header store is written at edges n+2 (first beat, word 2i) and n+3 (second
  beat, word 2i+1).

The single port of the header store serves header writes and the notification
source's reads. A read of entry j takes the port at two edges, d+1 (word 2j) and d+2
(word 2j+1), when it is started at edge d. A read is started only when no write will
use the port at edge d+1, that is when no entry was taken with a header at edge d-1.
A header whose entry is taken at edge a is not stored when a read was started at
edge a-1 or a; the entry then goes out without a header and HEADERS_LOST counts.
Reads thus never wait behind writes for long, and writes never wait at all.

Notification source
~~~~~~~~~~~~~~~~~~~

The source serves one entry at a time, the head of the wait queue.

1. At an edge d where the source is idle and the wait queue is not empty, the head
   j is popped. An entry pushed at edge n+3 can be popped from edge n+4. If j has a header and no write is due at edge d+1, the reads run at
   edges d+1 and d+2 and the staging register takes word 2j at edge d+2 and word
   2j+1 at edge d+3, and ``cn_req`` is driven after edge d+3. If j has a header and a
   write is due, the source waits and tries again at the next edge. If j has no
   header, the staging register is cleared and ``cn_req`` is driven after edge d.
2. ``cn_req`` is high for one cycle. ``cn_source`` holds the entry's source until the
   answer.
3. A ``cn_drop`` sampled at edge x releases the entry at edge x, and the source is
   idle from edge x+1.
4. A ``cn_grant`` sampled at edge g loads beat 0 at edge g, beat 1 at g+1 and beat 2
   at g+2 into the ``cn_*`` output registers, releases the entry at edge g+2, and the
   source is idle from edge g+3.

A partition therefore has at most one request open, and the top sees a request as
a pulse.

Registers and counters
~~~~~~~~~~~~~~~~~~~~~~

The partition registers its ``cfg_*`` inputs. An access sampled at the partition's
input register at edge c is carried out at edge c+1 and returns the values held before
that edge, and ``cfg_rvalid`` with ``cfg_rdata`` is driven after edge c+2. A write's
rvalid carries zero data. An access may come in every cycle.

Reset tree
~~~~~~~~~~

``rst_core_n`` at the partition port comes from the top's band register. It is
registered once inside the partition, and that register resets every control flop.
Data registers have no reset.

Top
---

Reset distribution
~~~~~~~~~~~~~~~~~~

Both reset inputs are registered at the port (south edge) and once more at the south
end of the strip. Synthesis must keep every band's registers (cfg bus and reset
stage) as separate copies; merged, they would form one register driving all four
partitions across the strip. The top's own core logic and ring node use the south-end register.
Each partition's rst_core_n comes from one more register in its band. The port
register is thus never a reset flop of the logic, and the tree to the partitions has
a full cycle per stage.

==================  ==============================  ===============================
Domain              Path                            Reset at edge (rst low at n)
==================  ==============================  ===============================
top, clk_core       port, south                     n+2
partition           port, south, band, partition    n+4
ring node           port, south                     n+2 ring edges
==================  ==============================  ===============================

Notification builder
~~~~~~~~~~~~~~~~~~~~

The arbiter sits at the south end of the strip. It keeps one pending flag for each
partition, set when it samples that partition's ``cn_req`` and cleared when it
answers. The hold-off table is two ``fakeram_256x64`` behind ``jcp_holdoff_ram``; source
bit 8 picks the macro and bits 7:0 the word. A word holds a valid bit (bit 48) and a
48-bit time (bits 47:0). A 48-bit time counter counts clk_core cycles from 0 after
reset.

After reset the arbiter writes zero to all 256 words of both macros, one word at
each of the 256 edges after the top leaves reset. With rst_core_n sampled high at
edge m, the words are written at edges m+2 to m+257 and the first lookup can start at
edge m+258.

The arbiter samples ``cn_req`` straight from the partitions. A flag set at edge f can
start a lookup at edge f+1. A lookup is started at edge e when the arbiter is free
and a flag is pending. It takes the first pending partition in round-robin order,
starting after the one served last, and registers its ``cn_source``.

- Edge e+1: the macro reads the source's word.
- Cycle before edge e+2: the lookup time T is the time counter's value in this
  cycle. The request is held off when the word is valid and T minus its time is less
  than HOLDOFF_INTERVAL (32 bits).
- Edge e+2: a held-off request gets ``cn_drop`` (driven after e+2), and the next
  lookup can start at edge e+3.
- Otherwise the grant is decided at the first edge G >= e+2 at which the FIFO has
  room (below), and the word {1, TG} is written at edge G+1, TG being the time count
  in the cycle before edge G. The next lookup can start at edge G+1, since its read
  uses the port one edge after the write.

So a lookup takes three cycles of the port, and lookups never overlap. A new
HOLDOFF_INTERVAL applies to lookups compared two or more cycles after the register
is written.

Frame beats do not pass through the arbiter. A frame chain of 258 bits (valid, last,
data) runs south along the strip with one register stage in each partition's band.
Stage p takes partition p's beat when its ``cn_valid`` is high and the beat from stage
p-1 otherwise, and replaces bits 31:30 of beat 0 with the partition number. A chain
stage recognizes beat 0 as a ``cn_valid`` that follows a cycle without one. Stage 3
feeds a 12-beat frame FIFO at the south end, whose head drives the ``ntf_*`` port
registers.

A beat of partition p needs 3-p cycles less than one of u_part0 to reach the FIFO.
The arbiter evens this out at the start: a grant decided at edge G is driven to
partition p after edge G+p, so beat b of every frame is written into the FIFO at edge
G+6+b. Grants are at least three cycles apart, so frames arrive back to back and
never meet in the chain. With ready high one frame every three cycles is sustained
while all four partitions have requests without headers waiting; a request with a
header is raised three cycles later, so with a header in every request the tile gives
about 0.32 frames per cycle. The arbiter also keeps a count of the beats in the FIFO
or granted, and decides a grant only when three more fit in 12; the decision at edge
G uses the count held before G. The count rises by three at a grant
and falls by one at each edge where a beat moves from the FIFO into the port
register, so ``ntf_ready`` never stalls the chain. The port register takes the FIFO's
head at an edge where it is empty or its beat is taken, so a beat written into an
empty FIFO at edge w is driven on ``ntf_*`` after edge w+1. After reset the
round-robin order starts at u_part0.

Register ring node
~~~~~~~~~~~~~~~~~~

The ring side runs on clk_ring. A 12-stage shift register forwards every byte. The
node parses frames at the input, with a frame start being a valid byte after an idle
cycle. For a frame addressed to it, the node substitutes the read data and the status
in the shift register before those bytes leave. Byte k of a frame sampled at edge r+k
leaves the node's output register at edge r+k+11, so a read started after byte 2 has
about 11 ring cycles, and a write started after byte 7 has about 10, before its
answer is needed.

The two domains exchange an access by toggles. The ring side holds the request
(operation, unit, address, data) in registers and flips its request toggle R. The
core side sees R through a ``jcp_sync`` synchronizer. When the synchronized R differs
from its acknowledge toggle A, it takes the request, which is stable by then, carries
it out on the ``cfg_*`` bus or in the top registers, and sets A to the synchronized R
together with the read data and a done flag. The ring side sees A through another
``jcp_sync`` and takes the answer when the synchronized A equals R.

Resets follow from the toggles:

- Ring reset alone: R and the request registers keep their values, so the core side
  sees no new request, and a request already seen is finished. The ring side takes
  no new request until the synchronized A equals R, and discards that answer.
- Core reset alone: A follows the synchronized R and the done flag is cleared, so a
  pending request is answered as not done and is never carried out after the reset.
- Both resets: the ring side, seeing the core reset through a synchronizer, clears R
  and turns the held request into a read. A follows R as in a core reset alone, so
  both toggles end up cleared, and a late toggle change can at most repeat a read,
  which has no effect. At power-up the same rule gives both toggles a defined value.
- The ring side starts no access while the synchronized core reset is active and for
  8 ring cycles after it ends, and returns error instead. Units 5 to 7 return 3 at
  all times.

The node is busy from the flip of R until it sees the answer. A frame addressed to
the node whose byte 0 arrives while it is busy returns error. A read is judged when
its first data byte leaves and a write when its status byte leaves. A read answered
by then is done, anything else returns error. In practice a frame for the same node
can follow a read frame of eight bytes after one idle cycle and a write frame after
three.

The core side drives one ``cfg_*`` bus for each partition, registered once in that
partition's band on the way out and on the way back. The core side's request register
is also the bus register, so a partition access is answered 6 core edges after that
register is loaded, and a top register access after one.

Floorplan
---------

The plan assumed about 24,000 cells of 0.12 um2 for a partition. The first synthesis
at NUM_QUEUES = 8 gave 33,242 cells and 4,650 um2 of cells beside 2,680 um2 of
macros (four 8.36 x 33.6 um sketch rows and one 33.25 x 46.8 um header store), so
the floorplan was derived again from it (runs, NUM_QUEUES from the first synthesis).
At the required 53% start utilization, with flops counted at their scan size, the
partition's core needs about 15,800 um2. A 1.4:1 tile with a column of four
partitions and an east strip keeps the partition wide and low:

==========================  ==================  =========================================
Quantity                    Value               Derivation
==========================  ==================  =========================================
partition die               203.904 x 77.760    15,800 um2 at about 2.6:1, on the 1.728 um
                                                placement grid in x and 2.16 um in y
tile die                    247.104 x 347.760   aspect 1.407
channel between partitions  8.64 um             four rows, under the 12 um limit
west margin                 6.912 um            rows for the input buffers
north margin                4.32 um
south margin                6.48 um             the rest of the height
strip                       36.3 um             the top's 13,400 cells at about 45%, beside
                                                the two 16.72 x 42 um hold-off macros
==========================  ==================  =========================================

In each partition the west port registers and hashes sit at the west edge. The four
sketch macros stand as two pairs, each pair facing a shared logic island with its
pins (one MY, one R0). The queue monitor sits east of them, and the header store near
the east edge faces the notification logic. The descriptor pipe runs west to east
between the macros. Macros have 2 um halos and sit on the manufacturing grid. The
top's hold-off macros stand at the south end of the strip with their pins facing
west into the builder.

Clocks
------

clk_core enters at the middle of the east edge, level with the channel between u_part1
and u_part2, and clk_ring at the south edge beside the strip. The top's clk_core trunk
runs on M6 and M7 from the port to the root of a feed along the strip, which taps each
partition's clock pin at the middle of its east edge, and to the top's own tree. In a
partition the trunk runs on M5 and M6 to buffered leaves. The top's tree is padded to
the partitions' latest west port register, from the table that the partition's
abstract writes beside each corner's timing view. Macro clock pins join the register
tree. Clock gates are ``jcp_clock_gate`` wrappers around the kit's ICG with the test
enable on scan_en.

At the top the partitions' clock pins are kept off the tree builder. Given the views'
insertion delay, it put them on one tree with the clock gates and padded that tree
with long chains of delay buffers sized from its own early estimate, which left the
gated groups over 100 ps apart. The partitions are fed instead by a balanced tree of
BUFx12f buffers beside the strip, from repeaters at most 40 um apart. The top's
register tree is built without them, and delay buffers then go in front of the earlier
side, first between the plain and the gated registers and then between the whole top
and the partitions' registers (pin arrival plus the latest west port register's
arrival below the pin, from the abstract's table), until one more would not narrow the
larger of the two corners' differences. Cells slow down more than the partition's own
tree from the fast to the slow corner, so the top ends a little late at one corner and
early at the other.

The tree builder would put the SRAMs on a tree of their own, clocked well ahead of the
registers, so their clock pins are taken off before the tree is built. Afterwards each
SRAM gets a buffer of its own just outside its pin edge, driven from the register tree
two levels above the leaf buffer nearest its pins. The SRAM then launches its read data
a little ahead of the gated sketch-row registers that take it, which helps the sketch
loop, and its own pin load stays off the leaf nets.

Power
-----

Rails are on M1 and M2 with straps on M5 and M6 in the partitions (supply pins on
M6), and M7, M8 and M9 straps at the top. The 2.5% static drop is shared as 1.5% for
the top and 1.0% for each partition. Each 1R1W macro draws 3 mW and each single-port
macro 4 mW in the analysis.

In a partition the M5 straps are 0.12 um wide at a 5.4 um pitch. Each sketch row draws
about 12 mA through the M4 bars of its macro, and a single core strap over it left most
of the row's drop in M5. So each sketch macro gets four pairs of 0.216 um M5 straps of its
own at a 1.2 um pitch, on the half away from its pins, which keeps about 3.7 um of M5
clear at the pin edge. The M6 straps, and with them the abstract's pins, are the same as
in the core grid.

The top's M7 supply is minimum-width wires on free tracks, over the partitions' M6 pins,
because a wide M7 strap needs 0.072 um spacing, which no gap between reserved tracks
allows. The grid generator drops a stripe that has neighbours on both adjacent tracks, so
each bundle takes tracks 4k+1 and 4k+3 of a group of four, with a VDD bundle every
5.376 um and VSS halfway between. These thin wires carry the partitions' current up to
M8, so the M8 straps (1.6 um) alternate between VDD and VSS every 2.857 um. A
partition's current then climbs at most about 3 um of M7, and a strap of each net still
lies on every bump row. M9 has four 2 um straps 5 um apart on every bump column, the
middle two under the bump (the kit's M9 is at most 2 um wide). Bumps for VDD and VSS
each stand on a 40 um grid, offset by 20 um, and the M9 straps carry the current to
the south and west edges, where no VSS bump stands within about 36 um.

Manufacturability rules
-----------------------

The rules are applied by script from the installed kit and reported on each level's
routed database, with zero violations allowed:

- clock trunks above the last buffer level on M5 and M6 in partitions, M6 and M7 at
  the top,
- one site of placement padding on each side of every cell with five or more signal
  pins, the clock pin counted as a signal pin (so every scan flop is padded),
- every fourth M7 track of the tile's grid (index 0 mod 4 from the die's west edge)
  free of any shape, supply included.

Scan
----

Full scan with synchronous resets, so no reset bypass is needed. Each partition has
8 chains, stitched by location. Core chain i of the tile runs through chain i of
u_part0 to u_part3 and then a top segment. The clk_ring registers form chain 8. No
chain mixes clocks or ends on a synchronizer's first stage. Shift runs at 100 MHz.

The stitching visits the registers of one clock gate at a time, nearest first, and
then moves on to the nearest remaining gate. A scan link between two gates' subtrees
is a hold path across their skew, so such links are kept to about one for each gate.
Each chain first takes the register nearest its scan input as its head and the one
nearest its scan output as its tail, because the kit's scan flops time the scan input
even with ``scan_en`` low, and a long wire from the port would then be a functional-mode
setup path. In a partition this costs 14 more links between gates (110 instead of 96)
and brings every first register within 3.2 um of its scan_in pin. At the tile the top
segment of chain i starts next to u_part3's scan_out[i] pin.

Timing budgets
--------------

=========================================  ==========================================
Path                                       Budget
=========================================  ==========================================
Sketch loop, macro clock to macro write    240 ps read (typical view plus 10%), 60 ps
                                           bypass select, 100 ps increment, 25 ps
                                           merge, 55 ps setup, 28 ps uncertainty,
                                           435 ps for wires and OCV
West input to partition register           943 - 380 - 28 = 535 ps for top wire,
                                           partition wire and setup
Partition register to east output          943 - 425 - 28 = 490 ps through the strip
Port registers                             within 5% of the period or 30 ps of the
                                           mean clock arrival
=========================================  ==========================================

Synthesis builds the sketch loop's bypass, increment and merge from 13 cells of about
423 ps at the slow corner, well over the 185 ps of logic budgeted above. That leaves
about 224 ps for wires, OCV and skew, and placed timing of the partition meets it.

Port budgets
------------

The partition's port budgets follow from these. A west input reaches the partition
through one top buffer and at most about 20 um of wire, so the partition's inputs
get an input delay of 380 + 100 = 480 ps. An east output leaves through at most
about 40 um of strip and one top buffer, so the partition's outputs get an output
delay of 425 + 100 = 525 ps. The notification and register signals between a
partition and the strip get 50% of the period on each side. The scan inputs are the
exception in ``func``: the tile's own budget puts them at half the period at its
port, and the strip adds up to about 70 ps before the first partition, so the
partition takes them at half the period plus 120 ps. The kit's scan flops time SI
with scan_en at 0 as well, so these paths are timed in that mode.

Timing exceptions
-----------------

The clocks are asynchronous. Every path between them is a toggle through a
``jcp_sync`` synchronizer, or request and answer registers that stay stable until the
toggle has been seen, so these paths keep a bound of one core period
(``set_max_delay -ignore_clock_latency 943``) and have no hold check. In the sign-off
modes ``scan_en`` is held by case analysis, 0 in ``func`` and 1 in ``shift``. Only the
implementation flow, which leaves ``scan_en`` free so that shift paths get hold repair,
gives its paths ten core cycles for setup. That relaxation is safe because the tester
changes ``scan_en`` only around shift, which runs at 10 ns, and it never reaches the
sign-off timing, which judges both modes with the pin held.

The tile's scan inputs have a budget in ``shift`` only, as the plan gives it. In
``func`` their setup is not checked (``set_false_path -setup -from scan_in*``), while
their hold is checked in both modes and their setup at the 10 ns shift period. Each
scan input reaches only SI pins of scan flops whose SE follows ``scan_en``, which is 0
in ``func``, so SI is never sampled there. The kit's scan flops still time SI at any
SE, and the tile's clock tree read -82.5 ps on these paths before the exception.
``scripts/check_scan_ports.py`` proves the reach on the routed netlists of both levels.
The partition keeps its own scan inputs timed in ``func`` at the budget above.
