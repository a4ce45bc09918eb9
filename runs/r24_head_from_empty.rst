.. ============================================================================
.. r24_head_from_empty.rst -- make signoff of commit c4e127e from empty, stopped
.. ============================================================================

=====================================================================
R24 make signoff of commit c4e127e from empty, stopped before its end
=====================================================================

Release 1.1 is not released: its candidate cd00b59 was built in two parts
(runs R22 and R23), and on this kind of machine one ``make signoff`` from
empty takes longer than a working session. The release run is to be of a
commit that holds the change of the stage stamps made after R22 (R22
record, section 3), and no ``make signoff`` of such a commit had run from
empty. R24 runs one, as far as the session allows, and compares what it
builds with R22's and R23's build of cd00b59. It is no release run, and it
was stopped before its end.

1 What ran
----------

A fresh clone of commit c4e127e, whose build files (RTL, testbench,
constraints, flow and ECO scripts, own checks, sign-off configurations and
Makefile) are those of every later commit up to this record's, placed beside
the locked limits so that ``signoff`` compared them, with ``build/`` a link
to an empty cache folder, ran ``make signoff THREADS=8`` from 06:48:01 by
the machine's clock, with no hand edit and no change of the checkout. The
machine was of the kind of R22 and R23 (15 cores of an AMD EPYC of family
23, model 1), with ``signoff`` 1.6d, OpenROAD 26Q2 and Yosys 0.69+post.
Every stamp was new.

.. table:: Stage times of R24 against R22 and R23 (8 threads)

   ===================  ============  ============
   Stage                R24 (s)       R22, R23 (s)
   ===================  ============  ============
   floorplan            39            30
   gplace               1,185         967
   place                206           187
   scan                 112           99
   cts                  259           281
   groute               745           617
   route                2,959         2,675
   eco                  2,803         2,990
   trunk passes         2,633         3,053
   trunk alone (6)      490           634
   trunk                368           521
   final                90            133
   ===================  ============  ============

The pre-ECO sign-off pass (final stage, hand-off views, ``signoff`` and the
own checks on the routed block) ran from 08:24:45 to 09:33:18 and printed,
as in R16, R18, R21 and R22:

.. code-block:: text

   SIGNOFF FAIL ilkrx (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, record

The clock trunk stage's sessions of nets alone left 14, 8, 5, 2, 1 and 0 of
184 nets off their pin access, each group routed with no router violation,
as in R23.

2 Against the build of cd00b59
------------------------------

Each output was compared with the same file of R22's and R23's build
folder by SHA-256, SPEF files without their ``*DATE`` line and GDS files
with the date fields of their library and structure headers zeroed.

.. table:: Outputs of R24 against the build of cd00b59

   =================================================  =============================================
   Output                                             Against R22 and R23
   =================================================  =============================================
   Synthesis netlist                                  same bytes
   floorplan, gplace, place, scan, cts databases      same bytes
   Scan chain list                                    same bytes
   groute database                                    other bytes; same instances and guides
   route, eco, trunk DEF                              same bytes
   route, eco, trunk SPEF                             same but the ``*DATE`` line
   Final DEF and netlist (release 1.0.1)              same bytes
   Final GDS and hand-off GDS (release 1.0.1)         same but the header dates
   Hand-off LEF, netlist, scan order, SDC of 2 modes  same bytes
   Hand-off Liberty at SS, TT and FF                  same bytes
   Hand-off SPEF at SS, TT and FF                     same but the ``*DATE`` line
   Stage reports (51 files)                           same bytes
   Pre-ECO pass: ``runs/signoff.csv``                 same bytes
   Pre-ECO pass: ``report.json`` figures              103 figures, one other: the bench's run time
   =================================================  =============================================

The databases from global routing on differ in their bytes, as R22 found
at 14 threads against 8; here the thread count was the same. For global
routing, a dump of every instance (name, place, orientation, master and
status) and of every net's route guides, sorted, was the same for both
(709,305 lines); for the later stages the DEF, written from the database,
is the same. So the bytes of an OpenROAD database that has routing in it
do not repeat from run to run, while the layout does.

3 Where it stopped
------------------

Release 1.0.1's pass ran from 11:18:15 to 12:07:56 and gave:

.. code-block:: text

   SIGNOFF PASS ilkrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   sign-off pass, release 1.0.1: exit 0

Its exit status 0 means that every own check of the pass passed as well.
Setup slack was +9.544 ps at SS and hold slack +3.397 ps at FF. After it,
``runs/signoff.csv`` in the clone was byte for byte the committed file
(``git status`` clean), and the rule report was byte for byte R23's.
Release 1.1's ECO then started (synthesis of the patched copy, cone copy,
placement) and was in its first routing round when the build was stopped
at 12:15, by a kill of its own process group, so that this record could
land before the session ended. Release 1.1's ECO had not finished, and its
pass and own checks had not run.

4 What it shows, and what not
-----------------------------

From an empty build folder, the Makefile of c4e127e, with the tool
versions and thread count in its stamps, built release 1.0.1's layout and
views as R22 and R23 built them from cd00b59, through the final stage and
the hand-off views; its pre-ECO pass gave the same record, and release
1.0.1's pass gave SIGNOFF PASS with the committed record. The ECO of
release 1.1 and its pass did not run in R24, so it does not show that a
whole ``make signoff`` of this commit gives release 1.1's database; R21 and
R23 showed it for build files that differ only in the stamps' contents.
R24 releases nothing, and release 1.1 stays open (README).
