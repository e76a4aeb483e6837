Runs
====

One line for each run that decided something. Slack is at the slow corner with 28 ps
of setup uncertainty and 5% derates. Up to detailed placement the clocks are ideal, so
hold figures there are only indicative. Area is the standard cells' area without taps.

=======  =========  ==========  =====================  =========  =========  =========  ========  ====  =========  ======================
Commit   Level      NUM_QUEUES  Stage reached          WNS (ps)   TNS (ps)   Hold (ps)  Overflow  DRC   Cells      Area (um2)
=======  =========  ==========  =====================  =========  =========  =========  ========  ====  =========  ======================
30ffbce  partition  16          detailed placement     -20.41     -76        -4.86      n/a       n/a   37,704     6,188
76c4a2f  partition  8           global placement       +8.22      0                     n/a       n/a
76c4a2f  partition  8           detailed placement     +6.45      0          -2.74      n/a       n/a   33,168     5,403
76c4a2f  tile       8           global placement       -27,621    -1.06e8               n/a       n/a              placed by wire length
76c4a2f  tile       8           detailed placement     -3.11      -3.11      +5.78      n/a       n/a   15,804     3,049
88859ce  partition  8           detailed placement     +6.45      0          -2.74      n/a       n/a   33,168     5,403
88859ce  partition  8           clock tree, repaired   +2.81      0          -5.41      n/a       n/a              8,945
88859ce  partition  8           global route           -78.89     -1,686     -53.83     0         n/a              9,063
88859ce  partition  8           routed, sign-off       -102.66    -2,054     -36.64     0         0                6,310
88859ce  tile       8           clock tree             stopped                                                     hold repair out of buffers (RSZ-0060)
ddd4ea0  partition  8           clock tree, repaired   -17.58     n.a.       +6.90      n/a       n/a              8,629
ddd4ea0  partition  8           global route           +0.47      0          +2.34      0         n/a              8,731
ddd4ea0  partition  8           routed, sign-off       +19.84     0          +4.15      0         0     37,310     5,978
ddd4ea0  tile       8           clock tree, repaired   -116.29    n.a.       +6.40      n/a       n/a              68,512
ddd4ea0  tile       8           global route           -53.89     n.a.       +7.44      0         n/a              68,617
ddd4ea0  tile       8           routed, sign-off       -59.19     n.a.       -46.86     0         0     21,716     3,603
1fcffc9  partition  8           detailed placement     +8.99      0          +3.26      n/a       n/a   33,248
1fcffc9  partition  8           clock tree, repaired   +2.57      0          +4.41      n/a       n/a
1fcffc9  partition  8           global route           +0.27      0          +7.88      0         n/a   36,784
1fcffc9  partition  8           routed, sign-off       +21.26     0          +4.64      0         0     36,784     5,924
abca8be  tile       8           clock tree, repaired   +2.37      0          +7.42      n/a       n/a
abca8be  tile       8           global route           +2.29      0          +7.69      0         n/a
abca8be  tile       8           routed, sign-off       -6.75      -22.66     -5.61      0         0     27,846
b8f6d75  tile       8           clock tree, repaired   +1.39      0          +7.42      n/a       n/a
b8f6d75  tile       8           global route           +16.93     0          +5.16      0         n/a   25,335
b8f6d75  tile       8           routed, sign-off       +14.83     0          +0.66      0         0     25,335     3,922
1d6c76e  partition  8           clock tree, repaired   +2.57      0          +4.41      n/a       n/a
1d6c76e  partition  8           global route           -24.70     -24.70     +7.37      0         n/a   36,396
4e191c4  partition  8           routed, sign-off       +9.11      0          +4.65      0         0     36,868     5,934
1d6c76e  tile       8           clock tree, repaired   +1.39      0          +7.42      n/a       n/a
1d6c76e  tile       8           global route           +0.29      0          +2.05      0         n/a
4e191c4  tile       8           routed, sign-off       +4.06      0          -17.77     0         0     21,776     3,672
6984e33  partition  8           clock tree, repaired   +2.57      0          +4.41      n/a       n/a
6984e33  partition  8           global route           -24.70     -24.70     +7.37      0         n/a
6984e33  partition  8           routed, sign-off       +15.36     0          +5.59      0         0     36,868     5,934
dbc3c73  tile       8           clock tree, repaired   +2.49      0          +7.42      n/a       n/a
dbc3c73  tile       8           global route           -1.07      n.a.       +8.09      0         n/a
dbc3c73  tile       8           routed, sign-off       +6.20      0          +3.01      0         0     17,875     3,369
1f3cf14  partition  8           clock tree, repaired   -22.68     -132.69    +6.97      n/a       n/a
1f3cf14  partition  8           global route           -1.91      -1.91      +8.04      0         n/a
1f3cf14  partition  8           routed, sign-off       +7.83      0          +3.86      0         0     36,779     5,930
1f3cf14  tile       8           clock tree, repaired   +0.63      0          +8.02      n/a       n/a
1f3cf14  tile       8           global route           +0.85      0          +4.40      0         n/a
1f3cf14  tile       8           routed, sign-off       +9.31      0          -5.67      0         0
8509ab9  tile       8           routed, sign-off       +9.30      0          +0.93      0         0     18,382     3,403
2cad70b  partition  8           clock tree, repaired   +0.97      0          +8.00      n/a       n/a
2cad70b  partition  8           global route           +0.81      0          +8.00      0         n/a
2cad70b  partition  8           routed, sign-off       +17.27     0          +3.90      0         0     36,429     5,889
f1d6897  partition  8           clock tree, repaired   +0.97      0          +8.00      n/a       n/a
f1d6897  partition  8           global route           +0.79      0          +8.01      0         n/a
f1d6897  partition  8           routed, sign-off       +4.74      0          +0.18      0         0     36,219     5,877
f1d6897  tile       8           global route           stopped                                                     GRT-0228 in setup repair
4ee95f5  tile       8           global route           -4.56      -4.56      +2.24      0         n/a
4ee95f5  tile       8           hold ECO               stopped                                                     217 buffers, route diverging
dc8d105  tile       8           routed, sign-off       +8.87      0          -7.65      0         0     18,207     3,400
498f3d9  tile       8           global route           -1.50      0          +3.24      0         n/a
498f3d9  tile       8           routed, sign-off       +3.26      0          -3.88      0         0     20,204     3,536
29e4545  partition  8           routed, sign-off       +4.74      0          +0.18      0         0     36,219     5,877
479f50f  tile       8           global route           -1.50      0          +3.24      0         n/a
479f50f  tile       8           routed, sign-off       +3.12      0          +4.32      0         0     21,427     3,625
1afc754  partition  8           routed, sign-off       +4.74      0          +0.18      0         0     36,219     5,877
1afc754  tile       8           routed, sign-off       +3.12      0          +4.32      0         0     21,427     3,625
793229b  tile       8           clock tree, repaired   +0.74      0          +8.00      n/a       n/a              SLVT tree, 9 pads
793229b  tile       8           global route           -0.18      0          +4.82      0         n/a
d12a9bf  partition  8           routed, sign-off       +4.74      0          +0.18      0         0     36,219     5,877
d12a9bf  tile       8           routed, sign-off       +3.82      0          +4.91      0         0     18,850     3,441
cff43f8  tile       8           clock tree, repaired   +2.96      0          +7.95      n/a       n/a
cff43f8  tile       8           global route           +4.01      0          +8.01      0         n/a
cff43f8  tile       8           ECO clean-up           stopped                                                     DRT-0626, no guides
13d5ee2  partition  8           routed, sign-off       +4.74      0          +0.18      0         0     36,219     5,877
13d5ee2  tile       8           routed, sign-off       +0.41      0          +4.06      0         0     18,567     3,425
=======  =========  ==========  =====================  =========  =========  =========  ========  ====  =========  ======================

The 88859ce lines are the first pass through the clock tree and routing
(runs/routing.rst). Their clock-tree stage was the first version of commit 21db571,
whose SRAM leaf search later proved wrong for one macro. Slack from the clock tree on
uses propagated clocks: at the clock tree and global route it is the flow's estimate,
and for the routed line it is sign-off's, with hold at its worst corner (FF). The DRC
column counts the detailed router's own markers; sign-off's checks of the routed
partition are listed in runs/routing.rst. Area there is the standard cells' area from
sign-off, without fill.

The 793229b and d12a9bf lines are release 1.1, whose clk_core enters at the middle of
the tile's east edge (runs/clock.rst): the SLVT trial of the tile's tree at the clock
tree stage and at global route, then the release build. The partition is release 1.0's.

The cff43f8 and 13d5ee2 lines are release 1.2 (runs/release.rst): the tile rebuilt from
synthesis with the mended notification builder. Its ECO clean-up stage stopped at
cff43f8 and passed at 13d5ee2, which changes that stage alone. The partition, built
from an empty folder, is the earlier releases' byte for byte.

The 1afc754 lines are the release build repeated from an empty folder on a second machine
(runs/repeatability.rst), with the same databases and figures.

The ddd4ea0 lines are the second pass of the partition and the tile's first routed
pass (runs/routing.rst). The tile's lines start from its placement of commit 782a7eb
and ran the stage scripts of ddd4ea0 by hand, and its sign-off used the second pass's
partition views; its area column there is the design area that the flow reports,
partitions included. Hold at sign-off is the worst over both modes and three corners.

The first line is a run of the flow at its state in the working tree before commit
30ffbce, with NUM_QUEUES still 16. The other lines come from `make partition-place
tile-place` at commit 76c4a2f, whose stages were all up to date with that commit's
files.

The 1fcffc9 lines are the partition's third pass, built by `make partition-route
partition-abstract` from an empty build folder, and its routed line is from the whole
sign-off run. The abca8be lines are the tile's second routed pass, built by `make
ABSTRACT_SOURCE=groute tile-final` on the partition's global-route views; its routed
line is sign-off's with `--only slack,clocks,electrical,power,ir` and the final views.

The b8f6d75 lines are the tile's third routed pass, built by `make tile-route` on the
partition's final views with the partition's stages held as built at 1fcffc9, and its
routed line is from the whole sign-off run, with hold at its worst corner (FF). Its
stages up to global routing ran before that commit, which changes only the routed
stage, and their stamps matched it.

The 1d6c76e and 4e191c4 lines are the fourth pass of both levels (runs/routing.rst).
Both were built by `make partition-route partition-abstract` and `make tile-route` at
commit 1d6c76e, the tile on the third pass's partition views, and their routed
databases then went through the threshold-voltage ECO of commit 4e191c4, the tile's on
the fourth pass's partition views. Their routed lines are from the whole sign-off runs,
with hold at its worst corner (the tile's at TT). The tile's hold ECO stage did not
finish, so its final database comes from the swaps' database.

The 6984e33 and dbc3c73 lines are the fifth pass of both levels (runs/routing.rst),
built from an empty build folder with 12 threads a stage: `make partition-route
partition-abstract` at commit 6984e33 and `make tile-route` at commit dbc3c73 on the
fifth pass's partition views. Their routed lines are from the whole sign-off runs, with
hold at its worst corner (FF at both levels).

The 1f3cf14 and 8509ab9 lines are the sixth pass (runs/routing.rst): the first clean
build, and the release build, whose partition is the first build's. The 8509ab9 tile's
routed line has one open net (scan_in[8]).

The 2cad70b to dc8d105 lines are the seventh pass (runs/routing.rst). The 2cad70b build
from an empty folder was stopped in the tile's routing after its partition failed port
skew; f1d6897 is the build from an empty folder whose partition is the release build's
(byte for byte); the dc8d105 tile is the release build's, with hold at FF and three
open nets.

The 498f3d9 lines are the eighth pass (runs/routing.rst): the tile rebuilt from its
global placement on the seventh pass's partition, whose databases it kept byte for
byte. The tile's cell count is the top's, from scripts/check_implementation.py.

The 29e4545 and 479f50f lines are the ninth pass (runs/routing.rst), the release build:
the partition built from an empty build folder at commit 29e4545, byte for byte the
eighth pass's, and the tile built from synthesis at commit 479f50f in the same clone.
Its global route wrote the same database as the eighth pass's, and its routed line is
from the whole sign-off run, with hold at its worst corner (FF).

Records:

- num_queues.rst: the cell counts of the first syntheses and the choice of NUM_QUEUES
- function.rst: the grant skew of the arbiter, its delay-line fault, and the tests
  added for surviving mutants
- placement.rst: both levels through detailed placement
- routing.rst: the passes of both levels from placement to GDS, the power grids, the
  ECO stages, and the sign-off runs on them
- own_scripts.rst: the project's own checks
- repeatability.rst: stages and builds run twice, and their hashes
- worst_paths.rst: the worst path of each level, mode and check in the release build
- release.rst: the verdicts of each release, and the run record of release 1.2
