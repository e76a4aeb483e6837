Bench, coverage and mutants
===========================

The tile testbench replays eleven vector cases that the reference model generates. The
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
`make ci-function` on a clean clone of commit 309638f, and again from the sign-off
command's bench, coverage and mutant checks alone on the sketch vectors described below.

Valid bits and partition 0's row collisions
-------------------------------------------

Until this change the sketch case drove the row collisions (keys that meet a partner in
one row each) in partitions 1 to 3 only. A sweep of hand-made faults in a scratch copy of
the RTL, each making one hash bit of one row follow a wrong key bit, caught every fault in
partitions 1 to 3 and none of the 16 in partition 0. The collisions now run in all four
partitions, each round inside one of partition 0's 64-cycle epochs.

That change cost one catch. The partition's mutant run then read a new survivor::

    survivor 29 (all): g_row[3].u_row.word_valid[54] inverted in 'or', in the logic of
    g_row[3].u_row.word_valid (Yosys's $or, pin A, bit 54 of 128)

With pin A of that OR inverted, a write to word 54 still sets its valid bit, but each write
to any other word flips it, so the old catch depended on whether an odd or even number of
writes came before the read. The sketch case now ends with a sweep of every word in every
row of all four partitions: a key on word w in all four rows, a key on word w + 1, an idle
cycle and the first key again, with HEAVY_THRESHOLD at 2. The true count marks the repeat
heavy; a valid bit flipped by the second write drops it to one. The generator solves the
H3 equations for each key (the word bits of the four rows have rank 28) and checks that
the model marks every repeat heavy.

The same hand-made fault (row 3, word 54, in all four partitions) fails the new vectors
with ``MISMATCH core edge 3306 desc_out_mark[0] expected 80 seen 00`` and passes the old
ones. Swept over every partition, row and word (2,048 faults), all fail the new vectors
and 54 failed the old ones. Sign-off's bench, coverage and mutant checks on the new
vectors read:

=========  ==============  ================  ============================  =====================
Run        Mutants         Control mutants   Coverage                      Survivors
=========  ==============  ================  ============================  =====================
tile       27 of 30        20 of 20          99.5% lines, 98.9% branches   12, 17, 19
partition  29 of 30        19 of 20          99.1% lines, 98.6% branches   13, 108 (control)
=========  ==============  ================  ============================  =====================

Hold-off after a grant that waited
----------------------------------

A request whose lookup found its source free but the frame FIFO full waits at the grant.
The builder loaded the table word's time through a clock gate enabled in the compare
cycle only, so after the wait the table got the lookup's time. With ``ntf_ready`` low for
longer than HOLDOFF_INTERVAL, a second request of the same source, looked up three
cycles after the first grant, compared against that old time and was granted too. No
case had a wait that long: ``holdoff`` holds ``ntf_ready`` low for 160 cycles against an
interval of 300.

The new case ``holdoff_wait`` sets HOLDOFF_INTERVAL to 300, fills the FIFO with four
frames of other sources while ``ntf_ready`` is low for 3,000 cycles, and then offers
source 0x0C6 from partition 0 and, 21 cycles later, from partition 1. The generator
checks the model's result before it writes the vectors: five frames with one of 0x0C6,
FRAMES_GRANTED 5, FRAMES_HELD 1, and NTF_DROPPED 1 in partition 1. The model before the
mend fails that check (FRAMES_GRANTED reads 6). The grant time register is now loaded in
every waiting cycle too, and the model keeps the time of the grant decision.

``signoff run signoff/tile.toml --only bench`` with the new vectors:

===========================  =====================================================
RTL                          Result
===========================  =====================================================
before the mend (619be96)    FAIL, 14 of 15 items: ``holdoff_wait``, ``MISMATCH core
                             edge 12472 ntf beat 15 expected no beat``, the first
                             beat of the second 0x0C6 frame
mended (cff43f8)             PASS, 15 of 15 items
===========================  =====================================================

The other ten cases' vectors are the same before and after the mend. With the mend, the
mutant figures are unchanged (tile 27 of 30 and 20 of 20, the same survivors) and
coverage reads 99.5% of lines and 98.9% of branches at the tile (the release 1.2 whole
runs).

Remaining survivors
-------------------

Five survivors remain, and we found no test at the ports that can catch them:

- the top bit of the 32-bit FRAMES_HELD counter (survivor 12). The register is read-only,
  resets to 0 and rises at most once a cycle, so bit 31 needs 2^31 cycles, and the bench
  may not preload a register inside the design, whose name the netlist runs lack;
- the sketch macros' read enable stuck at 1 (survivor 17), which only adds reads in
  cycles where stage 2 holds no descriptor; stage 3 takes the data only behind a real read;
- one constant input of a row's hash inverted (survivor 19). In the mutated netlist the
  input is a constant 0 that Yosys folded from a zero bit of the matrix, so the mutant
  XORs the same bit into row 2's word address for every key. That relabels the words one
  to one on every read, write and bypass compare, and no count changes;
- the header store's chip enable stuck at 1 (survivor 13), which repeats the last access
  while the port is idle and so writes the same data again or reads into nothing;
- the entries' result write stuck at 1 (control survivor 108), since the result index is
  reloaded every cycle from the lowest free entry and so never names a busy entry.

None of these was proved equivalent by a tool.
