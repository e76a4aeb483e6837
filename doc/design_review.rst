Jerboa-CP design review
=======================

The plan was reviewed before design work by reading it against the requirements and
working concrete cases through it. A second reading of the plan and the requirements
added three cases (R15 to R17). Each finding below was checked against the plan, and
the plan was fixed without easing a requirement. The last column names the bench run
(``+test=NAME``, with its vectors in ``tests/cases/NAME``) or the flow run that covers
the case.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A sample whose feedback was not positive kept its header slot for ever. At a
       150 KB interval all 32 slots were gone about 47 us after reset, and no
       notification was sent again.
     - high
     - An entry is released at stage 4 when its feedback quantizes to zero.
     - ``entries``: uncongested samples cycle every entry more than once, then a
       congested one is notified
   * - R2
     - A four-entry request queue beside 32 slots left a fifth congested sample with
       no outcome, and at most about five slots could be used.
     - high
     - 32 entries, one per header slot, taken in stage 2; a sample that finds none
       free is dropped and counted.
     - ``entries``: all 32 entries waiting with ntf_ready low, one more sample dropped
       and counted, then recovery
   * - R3
     - A queue whose descriptors always met a busy header bus was never sampled,
       marked or notified.
     - high
     - A pending sample takes the queue's next descriptor with or without a header;
       such frames carry encapsulated length zero; byte counters saturate.
     - ``headers``: a queue without headers is notified with length zero, and a byte
       counter is driven to saturation
   * - R4
     - The ring-to-core toggle handshake lost its phase when one side was reset alone:
       an old write came back after rst_core_n, and rst_ring_n alone started a
       phantom access.
     - high
     - The reset rules of the toggles in the specification (Register ring node), an
       error window after rst_core_n, and frame start after an idle cycle.
     - ``reset_core``, ``reset_ring``: each reset alone after odd and even numbers of
       accesses, and an access in the first cycle after each reset
   * - R5
     - Stage registers gated by their own valid kept valid high through idle cycles and
       through reset, so a descriptor repeated after reset.
     - medium
     - Only data fields are gated; valid bits, free maps, valid vectors and counters
       never are.
     - ``workload`` (lone descriptors between idle cycles), ``reset_core``, four-state
       reset simulation
   * - R6
     - The kit's macro models OR their writes, the register file model has the wrong
       ports and the 64x256 model is empty, so the hold-off sweep left X and a
       same-key burst counted 1, 3, 7.
     - medium
     - Each wrapper's macro has a plain-write model with the Liberty pin names, used
       for RTL and netlists.
     - ``sketch`` (burst of 8 and more), ``holdoff`` (first lookup after the sweep),
       gate-level runs of every case
   * - R7
     - A level cn_req seen again after its grant started a second lookup that dropped
       the same request and could free its entry twice.
     - medium
     - cn_req is a one-cycle pulse, one request per partition is open at a time, and
       the top keeps one pending flag per partition.
     - ``holdoff``: one partition notifying back to back with no other traffic
   * - R8
     - Header writes on every cycle starved the staging read of the header store, so
       no notification was sent.
     - medium
     - A staging read starts when no write is due; a header that meets it is not
       stored, and its sample goes without one and is counted.
     - ``headers``: headers on every second descriptor at full load with a short
       sampling interval
   * - R9
     - rst_core_n fanned out unregistered to over a thousand flops across 400 um
       within one cycle, and every reset flop became a port register.
     - medium
     - Both resets are registered at the port and distributed by register stages; the
       interface states the cycles from reset release to the first accepted descriptor.
     - placed timing of the reset tree; ``reset_core`` takes its first descriptor at
       the stated edge
   * - R10
     - West inputs and east outputs that only pass to or from a partition had no top
       buffer, and the west margin had no rows for them.
     - medium
     - Every switching tile port has a top buffer, placed in a 6 um west margin with
       rows.
     - tile placement, sign-off electrical check
   * - R11
     - Wide M7 straps need 0.072 um spacing, which no gap between reserved tracks
       allows, so the top's 1.5% drop share was at risk.
     - medium
     - The M7 supply is bundles of minimum-width wires on free tracks; wide M8 and M9
       straps on every bump row and column; several source points per bump.
     - rules report at the tile; sign-off IR drop at the tile with bump sources
   * - R12
     - One frame every three cycles needs about 12 beats of FIFO, since a u_part0
       frame takes about 7 cycles from grant to FIFO.
     - low
     - 12-beat FIFO with slot and room accounting at the arbiter.
     - ``burst``: notifications from all four partitions with ntf_ready high, frames
       per cycle measured
   * - R13
     - On the epoch wrap edge a stage 4 write set its valid bit while the clear ran;
       if the set won, old counts came back 16 epochs later.
     - low
     - The clear wins on the wrap edge.
     - ``sketch``: a write on the wrap edge at low load, then a read of that word
   * - R14
     - A source silent for 2^48 cycles (74 hours) can be held off once by an aliased
       time.
     - low
     - None: one lost notification after 74 hours is accepted and stated in the
       interface.
     - none
   * - R15
     - A ring-only reset let the request toggle copy the synchronized acknowledge, so
       the core saw each copy as a new access, and at power-up neither toggle had a
       defined value.
     - high
     - In a ring-only reset the request toggle and its registers hold, and no new
       access starts until the acknowledge matches; both toggles are cleared only
       while both domains are in reset.
     - ``reset_ring`` (ring reset with a request open), four-state reset simulation
   * - R16
     - The mark was defined only for sampled descriptors, and the quantizer had no
       scale, rounding or saturation, so the RTL, the model and the scheduler could
       each choose differently.
     - medium
     - Every descriptor's mark uses its own depth and the last sample's depth;
       FB_SHIFT, truncation and saturation at 63 are stated, and congested is a
       nonzero feedback.
     - ``marks``: the worked example, quantizer saturation, FB_SHIFT and WEIGHT values
   * - R17
     - The ring had no frame start marker, so a node leaving reset within a frame could
       take a data byte as a hop count and write a wrong register.
     - medium
     - Frames are eight bytes without gaps, separated by at least one idle cycle; a
       valid byte after an idle cycle starts a frame; a short frame makes no access.
     - ``reset_ring`` (frame in the first cycle after reset), ``ring`` (short and long
       frames)
   * - R18
     - The tile's M7 bundles reached M8 only on the bump rows, 40 um apart for each
       net, and VSS had no M8 strap below y = 40 um. Each partition's 75 mA climbed up
       to 20 um of 0.032 um M7, and the own tile check read 9.0% on VDD and 16.0% on VSS
       against the top's 1.5% share.
     - high
     - M8 straps of each net every 5.714 um (VDD and VSS alternating), and four 2 um M9
       straps 5 um apart on every bump column, the middle two under the bump.
     - ``scripts/tile_ir.tcl`` and sign-off's ir on the routed tile
   * - R19
     - Each sketch macro's 12 mA went up through the single 0.12 um core M5 strap over
       it, and the partition's drop was 1.82% against its 1.0% share.
     - medium
     - Four pairs of 0.216 um M5 straps over each sketch macro, clear of its pin edge.
     - sign-off's ir on the routed partition

Release 1.1 clock distribution
------------------------------

Release 1.1 moves clk_core to the middle of the tile's east edge, level with the channel
between u_part1 and u_part2, and drives the four partitions from one buffered trunk along
the strip. The change was read again against the requirements, the plan and release
1.0's records. The cases below were written down after the first trial build of the
change (run record of the release 1.1 clock distribution), each with the fix that the
flow now has or the reason for none.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R20
     - Top registers hung on the trunk's branches with no pad run about 130 ps (SS)
       ahead of the partitions' port registers, which sit about 300 ps below the
       partition's pin. Port budgets count from the top's registers with 0 ps minimum
       input delay, so every partition input fed by a top register or a west port
       would need about 80 ps more hold delay at FF, some 7,000 buffers.
     - high
     - The top's registers and macros share one tap at the root, padded above their own
       tree until their mean arrival meets the latest west port register of the
       partition at SS and FF (flow/clock_tile.tcl, from the table that the partition's
       abstract writes for each corner).
     - Clock insertion at both levels' port registers at SS, TT and FF, hold at FF on
       every partition input (``make tile-hold-gap``) and the top's cells by kind, in
       the run record of the release 1.1 clock distribution
   * - R21
     - Top registers split over the north and south branches share only the root, so
       paths between band 0 or 1 and the south end of the strip (frame chain, cfg_*
       stages, read data, reset stage) lose about 25 ps of setup at SS to clock
       pessimism, against a tile setup margin of +3.12 ps in release 1.0.
     - high
     - One tap at the root for every top register and macro, so top-to-top paths keep
       their common clock path below it. Paths between the top and a partition share
       only the root and are timed with both clock paths derated.
     - Setup at SS and hold at FF on top-to-top and top-to-partition paths, with the
       clock reconvergence pessimism in the worst path reports
   * - R22
     - Trunks routed first still jog in the via stacks down to buffer and clock-gate
       pins, where release 1.0's pieces lay (within 3 um of a pin, on M3 to M5).
     - high
     - None in the flow. Trunk cells moved clear of the M5 straps and held, with the
       trunks routed before the signal nets, were tried and taken out again: routed
       alone on an empty die the trunks already took M4 for sideways steps. The flow
       routes the trunks with the signal nets on guides lifted onto the trunk layers
       (flow/trunk_guides.tcl), and the rule stays missed, on the pending list.
     - The rules report on both routed levels, with each remaining piece's layer and
       distance to its pin
   * - R23
     - One driver on about 380 um of minimum-width trunk gives about 90 ps of wire
       delay and a slow edge at the partition pins.
     - medium
     - BUFx12f repeaters at most 40 um apart, and the north and south halves buffered
       on their own from the root.
     - Clock slew at TT at the partition pins and every register (limit 60 ps)
   * - R24
     - The clock pin, the insertion delay and the skew at the ports all change for the
       chip.
     - low
     - The interface and hand-off notes give the new pin, insertion delay and skew.
     - The release 1.1 hand-off notes and manifest
