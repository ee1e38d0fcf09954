.. ============================================================================
.. releases.rst : the releases, their commits and what each signed off
.. ============================================================================

Releases
========

1. Releases and Their Commits
-----------------------------

Each release is listed in the following table, oldest first, with the
commit that holds it and the build that made its layouts. Each stays
reproducible from its commit with ``make signoff``; a build of a later
commit does not give an earlier release's layouts where its RTL,
constraints or ECO stages changed.

+---------+---------+---------------------+-------------------------------------------------------+
| Release | Commit  | Layouts built from  | Sign-off and record                                   |
+=========+=========+=====================+=======================================================+
| 1.0     | 0b842e5 | commits 94cfe49 and | vrf_slice, vrf_top, vrf_slice_revb and vrf_top_revb   |
|         |         | 4eac6dd             | SIGNOFF PASS; top at 765.504 x 319.950 um (2.39 to 1) |
|         |         |                     | (runs/release_1_0.rst)                                |
+---------+---------+---------------------+-------------------------------------------------------+
| 1.1     | 4fe557e | release run of      | the same four SIGNOFF PASS, top at 2.94 to 1,         |
|         |         | commit 9b646d4      | revision B's ID word at 0x5652_0001                   |
|         |         |                     | (runs/release_1_1.rst)                                |
+---------+---------+---------------------+-------------------------------------------------------+
| 1.2     | 875d175 | release run of      | all five configurations SIGNOFF PASS, revision B's    |
|         |         | commit c8b50fd      | ID word 0x5652_0002 by the metal step                 |
|         |         |                     | (runs/release_1_2.rst); later verification found      |
|         |         |                     | three faults at the top's ports and an untimed        |
|         |         |                     | ``scan_en`` (runs/faults_1_2.rst, sections 1 to 4)    |
+---------+---------+---------------------+-------------------------------------------------------+
| 1.3     | 050cd32 | build of commit     | the faults mended and both levels laid out again;     |
|         |         | 618ecb3             | nothing signed off: revision B's top had no setup     |
|         |         |                     | stage after its hold round (flat timing 1.3 ps        |
|         |         |                     | short), its metal step changed one via on V4 and M5   |
|         |         |                     | and failed its frozen check, and the slice fence      |
|         |         |                     | bench of that time demanded a read latency of 8       |
|         |         |                     | (runs/faults_1_2.rst, sections 5 to 7)                |
+---------+---------+---------------------+-------------------------------------------------------+
| 1.4     | 7aee854 | build of commit     | revision B's top with a setup stage and its metal     |
|         |         | a1d7e06 (slices and | step on M2 to M4; every check but the slices'         |
|         |         | revision A as at    | coverage and mutants, and the tops' levels, passed;   |
|         |         | 618ecb3)            | nothing signed off, for the same fence bench          |
|         |         |                     | (runs/faults_1_2.rst, section 8)                      |
+---------+---------+---------------------+-------------------------------------------------------+
| 1.5     | 60b9c2f | the layouts of      | the corrected slice fence bench; all five             |
|         |         | release 1.4         | configurations SIGNOFF PASS (runs/release_1_5.rst)    |
+---------+---------+---------------------+-------------------------------------------------------+

2. Changes Between Releases
---------------------------

The change of each release and the runs that decided it are recorded in the
release records named above. The faults that verification of release 1.2
found, their mends in release 1.3 and the completion of revision B in
release 1.4 are recorded in runs/faults_1_2.rst; the layout runs of every
release are listed in runs/runs.rst.
