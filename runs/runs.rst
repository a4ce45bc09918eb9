.. ============================================================================
.. runs.rst -- table of flow runs
.. ============================================================================

=============
Table of runs
=============

Each run that decided something has a record beside this file. Timing is at
the SS corner with the functional constraints (ideal clocks before the
clock tree, extracted parasitics after detailed routing), hold is the worst
hold slack over the corners, and area is the standard-cell area with macros
at the last stage reached.

.. table:: Runs

   ====  ====================  ==================  ========  =========  ======  ========  ====  ===========
   Run   Source                Stage reached       WNS (ps)  TNS (ns)   Hold    Overflow  DRC   Area (um2)
   ====  ====================  ==================  ========  =========  ======  ========  ====  ===========
   R01   working tree, 64 ch.  Synthesis           -10       -0.19      --      --        --    9,778
   R02   working tree, 64 ch.  Detailed placement  -337.5    -93.8      --      --        --    10,909
   R03   working tree, 64 ch.  Global placement    +15.4     0          --      --        --    10,664
   R04   1b29558, 48 ch.       Detailed placement  -14.4     -0.043     --      --        --    10,328
   R05   5f0b677, 48 ch.       Detailed route      -126.1    -8.60      -14.6   0         0     10,772
   R06   13568b8, 48 ch.       Sign-off            -55.5     -0.51      -18.7   0         112   10,890
   R07   1e06112, 48 ch.       Sign-off            -10.5     -0.019     -0.7    0         0     10,844
   R08   R07 + ECO 686a2b5     Sign-off            -9.1      -0.009     +7.7    0         0     10,859
   R09   R07 + ECO cbf4aaa     Sign-off            +12.5     0          +4.9    0         0     10,867
   R10   0893fad to a7ce632    Sign-off, trunk     +10.1     0          +4.5    0         17    10,826
   R11   R10 ECO, c1b0cb9      Sign-off            +11.1     0          +6.7    0         0     10,826
   R12   R10 databases         Trunk experiments   +10.0     0          +3.3    --        0     --
   R13   6396edb, resumed      Sign-off            +10.0     0          +3.3    0         0     10,826
   R14   6396edb               Sign-off            +10.0     0          +3.3    0         0     10,826
   R15   R14 databases         Trunk experiments   +10.0     0          +3.3    --        0     --
   R16   2f0800d, release 1.0  Sign-off, release   +10.0     0          +3.3    0         0     10,826
   R17   4aae001 from R14 ECO  Sign-off            +9.5      0          +3.4    0         0     10,826
   R18   76435b1, rel. 1.0.1   Sign-off, release   +9.5      0          +3.4    0         0     10,826
   R19   R18 + ECO, f56cbde    Sign-off (ECO)      -266.8    -1.253     +3.9    0         0     10,733
   R20   R18 + ECO, a6275ee    Sign-off (ECO)      +9.6      0          +3.3    0         0     10,727
   R21   db68791, rel. 1.1     Sign-off, release   +9.6      0          +3.3    0         0     10,727
   R22   cd00b59, rel. 1.1     Stopped (trunk)     -13.0     -0.013     +2.9    0         0     10,712
   R23   cd00b59, R22 resumed  Sign-off, 2 parts   +9.6      0          +3.3    0         0     10,727
   R24   c4e127e, from empty   Stopped (ECO 1.1)   +9.5      0          +3.4    0         0     10,826
   R25   e61ecda, from empty   Stopped (trunk)     -28.8     -0.029     +0.3    0         0     10,794
   R26   c2d80e0, from empty   Stopped (repair)    -28.8     -0.029     +0.3    0         0     10,794
   R27   R26 build, 9526ccb    Trunk repair        +8.9      0          +1.8    0         7     --
   R28   R26 ECO db, 4a78c20   Trunk repair        +9.4      0          +2.1    0         8     --
   R29   R28 build, 48777bc    Trunk repair        +9.4      0          +1.6    0         0     --
   ====  ====================  ==================  ========  =========  ======  ========  ====  ===========

A dash means that the run did not reach the stage that gives the figure.
DRC is the router's count of violations, and from R06 on the sign-off deck's
markers in rules that stock blocks do not break. Sign-off rows give the
figures of the ``signoff`` run. R07 is the first run of ``make signoff`` from
a clean checkout without a stop; R08 and R09 start from R07's routed
database and run only the ECO stage and what follows it. R10 is the whole
sequence from a clean checkout, ECO and clock trunk stages included (its
DRC figure is the 16 routing-rule violations and one deck marker that the
trunk stage left), and R11 is R10's ECO database taken through the final
stage and sign-off without the trunk stage. R12 tries fixes for the clock
trunk rule on R10's databases (its row gives the trunk stage's repair route
on R10's ECO database, flow extraction). R13 is the whole sequence from a
clean checkout with the trunk stage; it was stopped once in the trunk stage
by a command aimed at another process and went on from its ECO database
with the checkout unchanged. R14 is the same sequence from a second fresh
clone of that commit without a stop, and gave the same figures. R15 tries
changes of the clock trunk stage on R14's ECO database (its row gives the
stage with the clock gate cut, flow extraction). R16 is the release run of
release 1.0: ``make signoff`` from a fresh clone, then ``signoff run
--release``, whose verdict failed on the two rule report faults. R17 takes
R14's ECO database through the trunk stage of 4aae001, the final stage and
a sign-off pass; it is no run from a clean checkout. R18 is the release
run of release 1.0.1: ``make signoff`` from a fresh clone, with stages
remade by content, then ``signoff run --release``. R19 is the
``BUFFER_PEAK`` ECO of release 1.1 on R18's final database, signed off with
its own configuration; it is no run from a clean checkout. R20 is the same
ECO with a select in front of the released read data in place of R19's
copied read multiplexer, on the same build; it is no run from a clean
checkout either, and its verdict failed only on R19's pending rows.
R21 is the release run of release 1.1: ``make signoff`` from a fresh clone
(both passes SIGNOFF PASS), then ``signoff run --release`` on both
configurations, of which release 1.0.1's failed on three view faults whose
copies lacked two Liberty views; its row gives the ECO database.
R22 is the release run of commit cd00b59 on a machine of a slower kind,
stopped in its clock trunk stage; its row gives the first sign-off pass,
before the ECO stage. R23 is the same ``make signoff`` given again in R22's
clone and build folder, which went on from the stopped stage (both passes
SIGNOFF PASS), then ``signoff run --release`` on both configurations; its
row gives the ECO database. Since its build is in two parts, it does not
release 1.1. R24 is ``make signoff`` of c4e127e from empty on the same machine
kind, stopped in release 1.1's ECO; its row gives release 1.0.1's pass.
R25 is the first build of the present tree (new RTL, macro derate 1.683,
fixed outline), stopped in the clock trunk stage; its row gives the
pre-ECO pass on the routed block; its area is that of its final stage's
report (the row first gave 10,687 um2, which no report of R25 shows).
R26 is ``make signoff`` of c2d80e0 from empty, the same tree with the
pre-ECO pass reduced to the parasitics and slack checks; its row gives
those checks on the routed block, and it stopped with DRT-1231 in the
clock trunk stage's repair route.
R27 takes R26's build folder on through the clock trunk stage's repair
route with the nets of its DRT-1231 stops routed again; R28 runs the trunk
stage with one pass on R26's ECO database; R29 runs the trunk stage's
repair driver on R28's build. None of them is a run from a clean
checkout; their rows give the flow's timing after the trunk stage
(flow extraction) and the router's violations, and no area was reported.
R01 is timed on the netlist alone, without wires.
