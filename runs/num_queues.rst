NUM_QUEUES from the first synthesis
===================================

The requirements estimate about 24,000 placed cells for a partition and let us set
NUM_QUEUES between 8 and 24 to come nearest to that figure.

The first syntheses of the full partition RTL were run at the slow corner on
commit c2d916e (Yosys with read_slang and ABC, macros as black boxes):

===========  ===============================  =========  ===========
NUM_QUEUES   Synthesis                        Cells      Area (um2)
===========  ===============================  =========  ===========
16           quick mapping, LVT only          27,813
8            quick mapping, LVT only          24,676
16           the flow's synthesis (mixed Vt)  37,851     8,017
8            the flow's synthesis (mixed Vt)  33,242     7,334
===========  ===============================  =========  ===========

Every count lies above the estimate, and each step down in queues takes about 580
cells (flow synthesis) off, so NUM_QUEUES = 8, the smallest allowed value, comes
nearest. It is the parameter's default in the RTL, and the tile instantiates the
partition without an override.

The partition stays above the estimate by about 9,000 cells (38%) at synthesis, more
after placement. The causes are in the function itself: ASAP7 has no flops with an
enable or a synchronous reset, so each of the 9,500 flops with either costs a mux or
gate beside it, and the notification entries alone hold 32 x 117 bits of fields plus a
512-bit staging register and 512 bits of write and beat registers (about 10,200
cells when the notification unit is mapped on its own). Nothing was padded or cut.
The locked limit of 48,000 cells (and 1.5 times that at synthesis) is met.
