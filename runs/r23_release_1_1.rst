.. ============================================================================
.. r23_release_1_1.rst -- release run of 1.1 (commit cd00b59), R22's build resumed
.. ============================================================================

=====================================================================
R23 Release 1.1: release run of commit cd00b59, R22's build resumed
=====================================================================

Run R22 (its own record) started ``make signoff THREADS=8`` in a fresh
clone of commit cd00b59 and was stopped in the clock trunk stage. R23 is
the same command given again in the same clone, with the same build
folder, so that make went on from where R22 stopped, followed by both
release runs. R22 and R23 together built commit cd00b59, the candidate for
release 1.1; as section 6 says, a build in two parts does not release it.

1 The build in two parts
------------------------

Nothing in the clone or in its build folder was changed between the two
parts: ``git status`` showed only ``runs/signoff.csv``, which the first
sign-off pass writes, and no file of the build folder was newer than the
stop except the logs of the stopped stage and the stamps' hash cache.
Both parts ran with the same tools (``signoff`` 1.6d, OpenROAD 26Q2, Yosys
0.69+post), on the same kind of machine (15 cores of an AMD EPYC of family
23, model 1), at eight threads.

.. table:: What each part ran

   ====================  ===============================================================  ========================
   Part                  Stages                                                           Times (machine clock)
   ====================  ===============================================================  ========================
   R22, first part       synthesis to detailed routing, first sign-off pass, ECO stage,   Dec 22, 18:07 to 22:29
                         the clock trunk stage's session of all trunk nets and three of
                         its sessions of nets alone; stopped in the fourth
   R23, second part      clock trunk stage from its first session of nets alone,          Dec 23, 00:33 to 04:46
                         release 1.0.1's final stage, views and sign-off pass, release
                         1.1's ECO, views, sign-off pass and own checks
   ====================  ===============================================================  ========================

At the stop, make deleted the stopped stage's unfinished database
(``make: *** Deleting file 'build/flow/trunk_alone.odb'``), so the second
part made that stage again from its start, from the database of the session
of all trunk nets. Its first command was that stage's own; every stage before it kept its
stamp and its output and was not run again.

So the build is not one uninterrupted run: it is one command given twice in
one fresh clone, with a stop between. The only uninterrupted ``make
signoff`` of release 1.1's build files is run R21, of commit db68791, whose
scripts, sources and sign-off configurations differ from cd00b59's only in the ``needs`` of
the three hand-off view faults of ``signoff/ilkrx.toml``; its figures are
compared below.

2 Second part
-------------

The clock trunk stage's sessions of nets alone left 14, 8, 5, 2, 1 and 0
nets off their pin access with no router violation, as in R18.
The log's pass lines of the second part:

.. code-block:: text

   SIGNOFF PASS ilkrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS ilkrx-eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   pre-ECO sign-off pass: exit 2
   sign-off pass, release 1.0.1: exit 0
   sign-off pass, release 1.1: exit 0

The pre-ECO pass's ``exit 2`` is R22's status, kept from the first part
(SIGNOFF FAIL on slack only, setup -13.018 ps before the ECO and trunk
stages, as in R16, R18 and R21). The last recipe of ``make signoff``, which
prints the three statuses, ran, and the log holds no error line of make;
the exit status of the command itself was not captured, since it ran in
the background with its output to a log.

.. table:: Stage times of the second part (8 threads) against R21

   ===================  ============  ============
   Stage                R23 (s)       R21 (s)
   ===================  ============  ============
   trunk alone (6)      634           --
   trunk                521           233
   final                133           61
   ECO cone placement   64            34
   ECO route round 1    1,024         437
   ECO route round 2    967           357
   ECO final            164           56
   ECO paths SS / FF    75 / 84       37 / 38
   ===================  ============  ============

The ECO's routing rounds went as in R20 and R21: 56 router violations after
the first round, 0 after the second.

3 Figures
---------

``runs/signoff.csv``, which each sign-off pass rewrites, was at the end of
the build byte for byte the file of commit cd00b59, which holds R20's rows
for ``ilkrx-eco`` and R18's for ``ilkrx`` and equals R21's. So the resumed
build gave the figures of the uninterrupted run R21 in every row that
``signoff`` records: for release 1.1, setup slack +9.646 ps at SS, hold
slack +3.302 ps at FF, 55,731 synthesized cells, cell area 8,198.93 um2,
wire length 601,914 um and 109.726 mW at TT.

4 Own checks on the ECO database
--------------------------------

``make signoff-peak`` (inside ``make signoff``) ran every own check on the
ECO database after release 1.1's pass, and each printed PASS: the
four-state reset check on the patched RTL and netlist, the SLVT share, the
clock tree checks of both clocks, the rule report (0.000 um of upper clock
tree off M6 and M7, padding of the new cells, 0 band shapes inside a
reserved band), utilization, the scan shift check (16 passed, 0 failed),
the hand-off view check, the mutation check of the new logic (54 of 54
caught, 0 survived, 5 listed as equivalent and not run) and
``eco/frozen.py`` (0 swept cells).

5 Release runs
--------------

After ``make signoff`` ended, ``signoff run signoff/ilkrx.toml --release``
and ``signoff run signoff/ilkrx_eco.toml --release`` ran side by side on
this build with seven jobs each (``--out build/signoff_release`` and
``build/signoff_release_eco``), from 04:46 by the machine's clock.

.. code-block:: text

   PASS  faults       12 of 12 items passed, 508 s
           note: the project is over 3 GB, so its copies lack 69 built files of over 1 MB; a fault's needs = [paths] adds some
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ilkrx: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  faults       1 of 1 items passed, 416 s
           note: the project is over 3 GB, so its copies lack 80 built files of over 1 MB; a fault's needs = [paths] adds some
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ilkrx-eco: 31 passed; not applicable: antenna, rebuilt, levels

Release 1.0.1's configuration now passes ``faults`` with all twelve
planted faults, the three hand-off view faults included, which failed in
R21 because their copies lacked the SS and FF Liberty views, and ``record``
compares its figures with ``runs/signoff.csv``. Release 1.1's configuration gives the verdict of R21 (31 passed). Both
runs ended by 06:00; ``git status`` of the clone was clean afterwards.

6 Result
--------

Commit cd00b59's build from a fresh clone, in the two parts above, gave
SIGNOFF PASS in both configurations' passes, every own check passed on the
ECO database, and both configurations gave SIGNOFF PASS under
``--release``. A release of 1.1 is one ``make signoff`` from a fresh clone
of its release commit, followed by both release runs; this build is one
command given twice with a stop between, so release 1.1 is not released by
R22 and R23, and stays open with cd00b59 as its candidate. The
uninterrupted run of the same build files (R21, at db68791) gave the same
figures, but its release run failed on three planted view faults.
