.. ============================================================================
.. r22_release_1_1.rst -- second release run of 1.1 (commit cd00b59), stopped
.. ============================================================================

==================================================================
R22 Release 1.1: release run of commit cd00b59, stopped unfinished
==================================================================

Commit cd00b59 holds the sign-off configuration corrected after run R21
(all three Liberty views under ``needs`` of the three hand-off view
faults) and is otherwise R21's commit db68791 with records and documents
changed. R22 was to be the release run of release 1.1 at that commit. It
did not finish, so release 1.1 is not released by it.

1 What ran
----------

A fresh clone of cd00b59, placed beside the locked limits so that
``signoff`` compared them, with ``build/`` a link to an empty cache folder,
ran ``make signoff THREADS=8`` from 18:07:29 by the machine's clock, with
no hand edit and no change of the checkout. ``signoff`` was version 1.6d,
OpenROAD 26Q2 and Yosys 0.69+post.

The machine was of another kind than R21's: 15 cores of an AMD EPYC of
family 23, model 1, in a virtual machine. Each stage took about 2.2 times
as long as in R21 at the same thread count.

.. table:: Stage times of R22 against R21 (8 threads)

   ==========  ============  ============
   Stage       R22 (s)       R21 (s)
   ==========  ============  ============
   floorplan   30            15
   gplace      967           417
   place       187           86
   scan        99            42
   cts         281           109
   groute      617           320
   route       2,675         1,369
   eco         2,990         1,283
   ==========  ============  ============

The first sign-off pass (final stage, hand-off views, ``signoff`` and the
own checks on the routed block, 19:32 to 20:40) printed the line below and
recorded ``exit 2``, as in R16, R18 and R21:

.. code-block:: text

   SIGNOFF FAIL ilkrx (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, record

Its figures give setup slack -13.018 ps at SS and hold slack +2.867 ps at
FF, 55,658 synthesized cells and 600,572 um of wire: the -13.0 ps of
the first pass of runs R16 and R18, and the -13.0 ps and +2.9 ps of the
routed block in runs R10 and R13, on a machine of another kind.

2 Where it stopped
------------------

The ECO stage ended at 21:30 (2,990 s), and the clock trunk stage's
session of all trunk nets took 3,053 s (R21: 1,576 s). Its sessions of
nets alone left 14, 8 and 5 nets off their pin access with no router
violation, as in R18, and the fourth was running when the build was
stopped at 22:29, by a kill of its own process group, so that the cores
could serve the thread count test below. Release 1.0.1's pass, the ECO of
release 1.1 and its pass had not run.

At these stage times, ``make signoff`` from a fresh clone takes about
7.5 to 8 hours on this kind of machine, and the two release runs about one
hour more: longer than the session that ran it, which ends every run when
it stops. Since the build could not end and be followed by both release runs
within the session, it was stopped, and nothing of it counts as a
release run. Release 1.1 still needs one ``make signoff`` from a fresh
clone of its release commit, followed by both ``signoff run --release``,
on a machine on which both fit in one session (R21's took 3 h 42 min and
about half an hour).

3 A change made after this run
------------------------------

Each stage stamp now also holds the versions of OpenROAD, Yosys and
``signoff``, and the stamps of the OpenROAD stages (floorplan to the
hand-off views, the ECO and trunk stages, and the placement and routing
of release 1.1's ECO) hold the thread count, so that a build resumed with
another tool or another ``THREADS`` remakes what that can change (before,
it remade nothing). In a scratch clone, the floorplan stamp was written
once at ``THREADS=4``, was left unchanged by a second make at 4, and
changed (``changed value threads=8``) at 8; the synthesis stamp did not
change between 4 and 8; and with the tools off the path the floorplan
stamp changed to ``openroad=missing``, ``yosys=missing`` and
``signoff=missing``. The change is in the Makefile, an input of every
sign-off pass, so the next release commit is one that holds it.

4 The thread count on this machine
----------------------------------

Whether a higher ``THREADS`` could bring the release run within a session
on this kind of machine depends on whether it gives the same databases.
After the build was stopped, scratch clones of the current commit ran the
OpenROAD stages again from R22's synthesis netlist and floorplan
database (``make -o`` on both, so neither was remade), once with
``THREADS=7`` through global placement and once with ``THREADS=14``
through detailed routing, beside the test command's run, and their
databases were compared with R22's (``THREADS=8``) by SHA-256.

.. table:: Databases against R22's at 8 threads

   ==========  ===========  ======================  ====================
   Stage       7 threads    14 threads              14 threads, time
   ==========  ===========  ======================  ====================
   gplace      same bytes   same bytes              1,137 s (R22: 967)
   place       --           same bytes              208 s (R22: 187)
   scan        --           same bytes              --
   cts         --           same bytes              288 s (R22: 281)
   groute      --           other bytes, see below  754 s (R22: 617)
   route       --           same DEF, see below     2,147 s (R22: 2,675)
   ==========  ===========  ======================  ====================

The stages up to the clock tree gave the same bytes at 7, 8 and 14
threads, but took no less time at 14: their long steps run on one or two
cores (the load average stayed near 1.5 during global placement), and the
14-thread run shared the machine with the test command's run, so its
times are an upper bound.

The global routing database at 14 threads differs in its bytes from R22's,
but every instance has the same place, orientation and master (a dump of
all 65,127 instances compared equal), the stage's log differs only in the
thread count and run times, and each of its eight reports (timing, hold,
corners before and after repair, electrical, area and wire length) is
byte for byte R22's.

Detailed routing at 14 threads ended at 23:45 by the machine's clock. Its routed DEF is byte for byte R22's, its SPEF differs from R22's only
in the ``*DATE`` line, each of its nine reports (timing, hold, corners,
electrical, area, wire length, antenna and the router's violations and
their count) is byte for byte R22's, and its log differs only in the
thread count and run times; the database's bytes differ, as at global
routing. So, on this machine and from the same netlist, 7, 8 and 14
threads gave the same layout through detailed routing, and 14 threads
took 20% less time on detailed routing and no less on the other stages.
The stages after routing (the ECO, trunk and final stages and release
1.1's ECO) were not run at 14 threads, so it is not shown that a whole
``make signoff THREADS=14`` gives release 1.0.1's and release 1.1's
databases; and with three sign-off passes of about an hour each here
(R22's first took 62 minutes at eight jobs), such a run would still take
well over six hours on this kind of machine.

5 The test command
------------------

``bash .ci/run`` ran in a fresh clone of the commit with the stamp change
(b90f644), with an empty home, beside the 14-thread test, and exited 0:
the model tests (103 passed), the floorplan check, ``signoff --early``,
and lock, design, bench, coverage and mutants of release 1.0.1 and lock,
design and bench of release 1.1's patched copy, each PASS (lock not
applicable, since the clone had no locked limits beside it).

6 Afterwards
------------

The build folder and the clone were kept, and run R23 (its own record)
gave the same ``make signoff THREADS=8`` again in them, so that make went on
from the stopped stage, and then ran both release runs.
