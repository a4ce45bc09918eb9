.. ============================================================================
.. r21_release_1_1.rst -- release run of 1.1 (commit db68791)
.. ============================================================================

==========================================================
R21 Release 1.1: release run of commit db68791
==========================================================

Release 1.1 is commit db68791. Its build files (RTL, testbench, constraints,
flow and ECO scripts, own checks, sign-off configurations and Makefile) are
those of run R20's scripts with the pending list emptied; the commits after
it change records and documents only.

1 make signoff
--------------

A fresh clone of db68791, placed beside the locked limits so that
``signoff`` compared them, with ``build/`` a link to an empty cache folder,
ran ``make signoff THREADS=8`` with no stop, no hand edit and no change of
the checkout. It took 13,335 s (3 h 42 min, 09:49:52 to 13:32:07 by the
machine's clock) and exited 0. Every stamp was new. The log's pass lines:

.. code-block:: text

   SIGNOFF FAIL ilkrx (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS ilkrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS ilkrx-eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   pre-ECO sign-off pass: exit 2
   sign-off pass, release 1.0.1: exit 0
   sign-off pass, release 1.1: exit 0
   exit 0

The first pass fails on slack, as in runs R16 and R18: it judges the routed
database before the ECO and clock trunk stages, which the second pass
follows (see R18). Release 1.0.1's pass and release 1.1's pass both give
SIGNOFF PASS.

.. table:: Stage times of R21 (8 threads)

   ==========  ========  ============  ========  ==================  ========
   Stage       Time (s)  Stage         Time (s)  Stage               Time (s)
   ==========  ========  ============  ========  ==================  ========
   floorplan   15        route         1,369     ECO cone placement  34
   gplace      417       eco           1,283     ECO route round 1   437
   place       86        trunk passes  1,576     ECO route round 2   357
   scan        42        trunk         233       ECO final           56
   cts         109       final         61        ECO paths SS / FF   37 / 38
   groute      320
   ==========  ========  ============  ========  ==================  ========

The ECO's routing rounds went as in R20: 56 router violations after the
first round, 0 after the second.

2 Own checks on the ECO database
--------------------------------

``make signoff-peak`` (inside ``make signoff``) ran every own check on the
ECO database; each printed PASS: the four-state reset check on the patched
RTL and netlist, the SLVT share, the clock tree checks of both clocks, the
rule report (upper clock tree on M6/M7, padding of the new cells, reserved
bands), utilization, the scan shift check (16 passed, 0 failed), the
hand-off view check, the mutation check of the new logic (54 of 54 caught,
5 listed as equivalent and not run) and ``eco/frozen.py`` (0 swept cells).

3 Figures
---------

The figures that ``signoff`` wrote for ``ilkrx-eco`` equal run R20's in
every row of ``runs/signoff.csv`` (the file from this run is byte for byte
the one that R20 left): setup slack +9.646 ps at SS, hold slack +3.302 ps
at FF, 55,731 synthesized cells, cell area 8,198.93 um2, wire length
601,914 um and 109.726 mW at TT. The release 1.0.1 rows equal R18's. The
build repeated R20's ECO exactly at eight threads.

4 Release runs
--------------

``signoff run signoff/ilkrx.toml --release`` and ``signoff run
signoff/ilkrx_eco.toml --release`` ran side by side on this build with
seven jobs each (``--out build/signoff_release`` and
``build/signoff_release_eco``).

.. code-block:: text

   SIGNOFF PASS ilkrx-eco: 31 passed; not applicable: antenna, rebuilt, levels
   ERROR faults       9 of 12 items passed, 217 s
           error views_pin_inward: the command fails without the fault: make: *** [checks/checks.mk:54: check-views] Error 1
           error views_band_obs: the command fails without the fault: ...
           error views_liberty_clock: the command fails without the fault: ...
           note: the project is over 3 GB, so its copies lack 71 built files of over 1 MB; a fault's needs = [paths] adds some
   SIGNOFF FAIL ilkrx (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

Release 1.1's configuration gives SIGNOFF PASS under ``--release``.
Release 1.0.1's configuration fails on ``faults``: in the copy where
``signoff`` runs the hand-off view check without a fault, the SS and FF
Liberty views were missing, and the check failed on them as it should
(``lib SS  cannot run: build/handoff/ilkrx_SS.lib is missing  FAIL``,
the same for FF). The copies leave out built files of over 1 MB, and the
three Liberty views of this build are 1,053,698 to 1,057,428 bytes; the
three view faults named only the TT view (or none) under ``needs``. Every
other item of that run passed, and its figures equal R18's.

The cause lies in the sign-off configuration, not in the design or the
views. Commit after this run names all three Liberty views under
``needs`` of the three view faults. That change is an input of the sign-off
passes, so release 1.1 needs a new ``make signoff`` from a fresh clone of
the commit that holds it, and both release runs again; release 1.1 is not
released by this run. A release run runs every check (``--only`` with
``--release`` is refused), so the corrected configuration was tried by a
whole ``signoff run signoff/ilkrx.toml --release -j 14`` on this same
build, in the clone with only ``signoff/ilkrx.toml`` changed. It gave
``PASS  faults  12 of 12 items passed`` and ``SIGNOFF PASS ilkrx: 30
passed; not applicable: frozen, antenna, rebuilt, levels``. That checkout
was no fresh clone of a commit, so this is no release run.

5 An earlier attempt
--------------------

An earlier ``make signoff`` from a fresh clone of the same commit, on the
machine this project ran on before, also ended with both passes at SIGNOFF
PASS, but that machine was replaced before its release runs, and its build
was lost. It is not counted; this run replaces it.
