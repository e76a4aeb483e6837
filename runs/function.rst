Bench, coverage and mutants
===========================

The tile testbench replays ten vector cases that the reference model generates. The
sign-off command runs it at the tile and, through the same bench with the partition as
``dut.u_part0`` to ``dut.u_part3``, at the partition.

Grant skew and the delay line
-----------------------------

The first arbiter kept a slot rule for the frame chain, since a beat of u_part0 needs
three cycles more than one of u_part3 to reach the FIFO. With round robin over four
partitions that rule spaced grants 4, 4, 4 and 3 cycles apart, so the burst case
gave 0.271 frames per cycle (48 frames in 177 cycles) where one frame every three
cycles was planned. We moved the skew to the grant: a grant decided at edge G now
reaches partition p after edge G+p, every frame enters the FIFO six cycles after its
decision, and the slot rule went away.

The first build of that change failed five cases:

::

  MISMATCH core edge 1218 ntf beat 0 expected last 0 data ...011cff7c001a0d4580af3b27928a0c0e
  MISMATCH ring edge 310 ring_out_data expected 0f seen 14
  MISMATCH core edge 3148 ntf beats by the end of the run expected 45 seen 42

A trace of the arbiter showed two wrong bit selects in the new delay line: u_part2
took u_part1's grant two cycles late and u_part3 was never granted. FRAMES_GRANTED
also counted the delayed pulses, so two grants in one cycle counted once; it now
counts decisions. After the fix every case passed and the burst case measures
0.333 frames per cycle.

Surviving mutants
-----------------

The partition's first mutant run in the CI configuration caught 23 of 30. The
survivors pointed at untested behaviour, and each got new case content:

===================================================  =========================================
Survivor                                             Content added
===================================================  =========================================
valid bit of one sketch word stuck at 1 (rows 1, 3)  a key counted in epoch e, then again
                                                     after the wrap, when e returns
write enable of a sketch row stuck at 1              same-key pairs with an idle cycle between
one entry's result written into another entry        34 pairs of released and waiting samples
                                                     per partition with ntf_ready low
length bit of the frame stuck                        random packet lengths in those entries
INTERVAL read-back bit                               all eight queues written and read back
key bit of entry 23 stuck (tile)                     flow keys that alternate bit 3
staging read started while a write is due (tile)     the staging conflict in all four partitions
===================================================  =========================================

=========================  ==============  ================  ==========
Run                        Mutants         Control mutants   Coverage
=========================  ==============  ================  ==========
tile                       27 of 30        20 of 20          99.5% lines, 98.9% branches
partition                  29 of 30        19 of 20          99.1% lines, 98.6% branches
=========================  ==============  ================  ==========

The figures are from the working tree of commit 70666da and again, unchanged, from
`make ci-function` on a clean clone of commit 309638f.

Five survivors remain, and we believe that no test at the ports can catch them:

- the top bit of the 32-bit FRAMES_HELD counter, which needs 2^31 held-off frames,
- the sketch macros' read enable stuck at 1, which only adds reads in idle cycles
  whose data is never used,
- a hash bit of one row inverted for every key, which moves every word of that row
  alike,
- the header store's chip enable stuck at 1, which repeats the last access while the
  port is idle and so writes the same data again or reads into nothing,
- the entries' result write stuck at 1, since the result index is reloaded every
  cycle from the lowest free entry and so never names a busy entry.

None of these was proved equivalent by a tool. The catch of the row 3 valid bit
depends on the exact number of writes before the read, so a change of partition 0's
sketch traffic can lose it.
