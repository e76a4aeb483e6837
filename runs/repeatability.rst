Repeatability of the build
==========================

Release 1.2, built twice
------------------------

The release 1.2 build in the project's checkout (partition from an empty build folder,
tile from synthesis at commit cff43f8 up to the hold ECO and at 13d5ee2 from the ECO
clean-up on) was repeated in a clean clone of commit 13d5ee2 with an empty build folder:
``make partition-route partition-abstract`` (2,342 s) and ``make signoff`` (3,848 s, the
tile from synthesis included), 12 threads a stage. Every database compared is the same:

======================  ==========================
File                    SHA-256, both builds
======================  ==========================
partition final.odb     a3b0e3a5
tile eco_hold.odb       a900b2d9
tile final.odb          ee26e74b
tile final.def          2ee832be
======================  ==========================

Both levels' whole sign-off runs give the same figures in both builds, all but the bench's
own run time. The clone's runs stood outside the project's checkout, so their lock check
did not apply (27 passed there, 28 in the checkout). The own checks print the same lines,
and `make signoff` ends ``11 passed, 1 failed`` (own-rules) in both.

A stage run twice from one database at the pinned thread count (THREADS = 12) must give
the same database. On the fifth pass it did not: two runs of the tile's clock-tree stage
from one placed database mirrored 5,257 and 5,258 cells in optimize_mirroring, with the
logs otherwise the same, and the builds drifted apart from there (tile hold +3.01 ps in
one build, +3.16 ps in a clean one). The installed detailed placer's mirroring step does
not repeat; the OpenROAD project merged a change titled "dpl: make optimize_mirroring
deterministic" (pull request 10573) after the version installed here was built.

Both calls of optimize_mirroring are taken out of the flow, at the end of detailed
placement and after the tree's repair (commit following 0a15404). Each stage was then run
twice from the fifth pass's databases, and the DEF written from each result compared.

=========  ===========================  ================================================================
Level      Stage (input)                SHA-256 of the DEF, the same in both runs
=========  ===========================  ================================================================
partition  placed (repair.odb)          dd30e262fd1d25fb2df4ac4a05346a3c605c313fbed138fae3bccc6dea91f016
partition  cts (placed.odb of run one)  1c6c6245a280d835ddd8f0a3e0efdd1224b9825d9f8b92dc8e502def6fadeb31
tile       placed (repair.odb)          021015dc8b49311189758a15e07e212426f1afab3bddaafeb5ac038305dde446
tile       cts (placed.odb of run one)  9d0c992fbe34ac14a2df2a3460670e017eff142f86cfa8c3fbf21aab1971bdc5
=========  ===========================  ================================================================

What the step gave and what leaving it out costs, from the same runs and a global route
of each level from the new clock-tree database (12 threads):

====================================  ======================  ======================
Figure                                with mirroring          without it
====================================  ======================  ======================
partition HPWL after detailed         202,806 um (1.2% less   205,347 um
placement                             after 8,983 mirrored)
partition slack after the tree        +2.57 / +4.41 ps        -22.68 / +6.97 ps
(setup / hold, placement estimate)
partition slack at global route end   -24.70 / +7.37 ps       -1.91 / +8.04 ps
tile HPWL after detailed placement    216,056 um (1.0% less   218,232 um
                                      after 4,930 mirrored)
tile slack after the tree             +2.49 / +7.42 ps        +0.64 / +8.07 ps
tile slack at global route end        -1.07 / +8.09 ps        +1.12 / +8.01 ps
====================================  ======================  ======================

The wire length grows by about 1%, and the slack at global route, where the flow judges
a layout, is no worse at either level.

Two builds of one commit
------------------------

Commit 1f3cf14 was built twice from empty build folders with 12 threads a stage: by
`make signoff` on a clean clone, and by `make partition-route partition-abstract
tile-route` in a second folder at the lowest scheduling priority, on the same machine at
the same time. The second build was stopped in the tile's detailed routing.

=========  ====================================  ================================================================
Level      File                                  SHA-256, the same in both builds
=========  ====================================  ================================================================
partition  final.def                             903c141cf130a394362565df9c25b5bd80e6a5e1d4e57856c2d87d6f6671668c
partition  final.v                               7322d78606e4bc72b3857e2a2c385ccf5961fe63c156d34c1896d60d618dac35
partition  jcp_partition_slow.lib                cac8250c18673e2dc97c9dd95024c8df36651f741b3d9dd1d839a519e333ac84
partition  jcp_partition_typical.lib             fb82df43a4973bde005a5129e1b7dfaf0c70878c116ebed56ff7e45081aafe76
partition  jcp_partition_fast.lib                ad77a7d68ab98dc540312e0d3c8618827fb80e6bae9cf2f2cb8f300e523c6f1c
tile       DEF of placed.odb                     357a2beeb11792b5b6da66b7b3bab99bf800c05fca7cc658c995d0f5d969b553
tile       DEF of cts.odb                        b3aa61b8b80ee25166dfbf0f4a4ae9930b1aca7cf44cd25508d6b627c768ff6a
tile       DEF of groute.odb                     a6dd735791345dcfdcd46bba1b5491634b5ada7f0828fa02d1549438160d92ed
=========  ====================================  ================================================================

The tile's detailed routing and the stages after it were not compared.

Seventh pass: the new clock-tree stage
--------------------------------------

Commit 2cad70b changes the partition's clock-tree stage (clusters of at most 25 um, and
flow/clock_leaves.tcl). The stage ran once in a folder seeded with the sixth pass's
placed partition (the DEF of its placed.odb has the SHA-256 dd30e262... of the table
above) and once in the clean build of commit 2cad70b from an empty folder, whose placed
stage, rebuilt from synthesis, wrote the same DEF (dd30e262...). Both wrote the same
clock-tree database:

=========  ===========================  ================================================================
Level      File                         SHA-256, the same in both runs
=========  ===========================  ================================================================
partition  DEF of cts.odb               024ae5693714f1c07eb3581fe24fa4af031a6e41302ea56e3447f75d419b2c69
=========  ===========================  ================================================================

Ninth pass: the release build against earlier builds
----------------------------------------------------

The release build (runs/routing.rst, ninth pass) built the partition from an empty
folder at commit 29e4545 and the tile from synthesis at commit 479f50f, 12 threads a
stage. Its partition matches the eighth pass's, and its tile matches, stage for stage,
both the eighth pass's tile (up to the stages that the ninth pass changed) and a second
build of the same files in another folder, whose tile stages from the hold ECO on were
run by hand at commit 479f50f's scripts on a copy of the eighth pass's stages:

=========  ==========================  ==========================  ================================================================
Level      File                        Same as                     SHA-256
=========  ==========================  ==========================  ================================================================
partition  final.odb                   eighth pass                 a3b0e3a5db825b155c8031270eac5ce59e2064af860c8e78de45e630af766e52
partition  final.def                   eighth pass                 889eb8f154c13295353c1c80dc27c6f0aceec405167efd0232c9d1a309782956
partition  jcp_partition_slow.lib      eighth pass                 65b6947b30eda56c3bd930c02703b66b4f981239d3630789b7f9f37b5acfeccf
partition  jcp_partition_typical.lib   eighth pass                 bc29f3d5cb28ec151e28ee9049f3976d57fa6380449630c7daafbbb320d528b6
partition  jcp_partition_fast.lib      eighth pass                 93cfbbffe7484f73561c40d87ab6d8abf6596d85278a6ac63eec7ebb16217a70
tile       cts.odb                     eighth pass, second build   b3749fc68fd352b2e193e1d06d08c6882eea9eb378de9ef3bdf099f837cfc5ef
tile       groute.odb                  eighth pass, second build   021a3644fa2b861c2d84b849be081953a03213c49fa569a39301ac46ed5fef16
tile       routed.odb                  eighth pass, second build   6bff3cb15e417d3fe90f1b2d420e1eb814f792603173ebd17c62877742027e14
tile       eco_vt.odb                  eighth pass, second build   a7fccdfec4cd6c02f4b290c46f05d655182409e856ee320dc77dd5b07fd38891
tile       eco_hold.odb                second build                c053c1c936640e3258544be11c1668f0e03c28eae9f022a2f1e2254a9cc7272d
tile       final.odb                   second build                9f1e3acbf25fd888f962b03095853e8030357e1a842965ae090959915a5b8498
=========  ==========================  ==========================  ================================================================

The tile's SDC changed between the eighth and ninth passes only by the port reference
hook that the flat check uses, which the flow never sets, and every tile stage up to
the threshold-voltage swaps wrote the same database.

Release 1.0 rebuilt on a second machine
---------------------------------------

Commit 1afc754, whose flow and design files are those of commit 479f50f, was built on a
machine that had never held the project: `make partition-route partition-abstract` from
an empty build folder, then `make tile-route`, 12 threads a stage (58 min for the
partition and 35 min for the tile). Every file below has the SHA-256 of the table above,
so the release build repeats across machines, and not only across folders:

=========  ==========================  =========================
Level      File                        Same as
=========  ==========================  =========================
partition  final.odb, final.def        release 1.0 (ninth pass)
partition  the three timing views      release 1.0 (ninth pass)
tile       cts.odb to final.odb        release 1.0 (ninth pass)
=========  ==========================  =========================

The whole sign-off runs on this build (no --record) ended ``SIGNOFF PASS partition: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults`` and ``SIGNOFF OPEN
tile (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt,
faults``, with the release figures (tile setup +3.123 ps, hold +4.315 ps, power 225.19
mW; partition setup +4.742 ps, hold +0.176 ps). The lock and record checks, which were
not applicable in the release clone, passed here.
