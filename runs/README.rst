Runs
====

One line for each run that decided something. Slack is at the slow corner with 28 ps
of setup uncertainty and 5% derates, and before the clock tree (ideal clocks), so
hold figures are only indicative. Overflow and DRC need global and detailed routing,
which no run has reached yet. Area is the standard cells' area without taps.

=======  =========  ==========  =====================  =========  =========  =========  ========  ====  =========  ======================
Commit   Level      NUM_QUEUES  Stage reached          WNS (ps)   TNS (ps)   Hold (ps)  Overflow  DRC   Cells      Area (um2)
=======  =========  ==========  =====================  =========  =========  =========  ========  ====  =========  ======================
30ffbce  partition  16          detailed placement     -20.41     -76        -4.86      n/a       n/a   37,704     6,188
76c4a2f  partition  8           global placement       +8.22      0                     n/a       n/a
76c4a2f  partition  8           detailed placement     +6.45      0          -2.74      n/a       n/a   33,168     5,403
76c4a2f  tile       8           global placement       -27,621    -1.06e8               n/a       n/a              placed by wire length
76c4a2f  tile       8           detailed placement     -3.11      -3.11      +5.78      n/a       n/a   15,804     3,049
=======  =========  ==========  =====================  =========  =========  =========  ========  ====  =========  ======================

The first line is a run of the flow at its state in the working tree before commit
30ffbce, with NUM_QUEUES still 16. The other lines come from `make partition-place
tile-place` at commit 76c4a2f, whose stages were all up to date with that commit's
files.

Records:

- num_queues.rst: the cell counts of the first syntheses and the choice of NUM_QUEUES
- function.rst: the grant skew of the arbiter, its delay-line fault, and the tests
  added for surviving mutants
- placement.rst: both levels through detailed placement
