# ilkrx

ilkrx is the Interlaken receive burst reassembler of one port of a fabric
interface chip. It takes deskewed beats of eight 64-bit words from the PCS,
checks burst framing and CRC-24, buffers 128 beats in nine 128 x 64 SRAM
macros, tracks the packet state and in-band flow control of every channel,
and delivers the payload on a 512-bit segmented valid/ready bus. It is one
flat ASAP7 block at 1.05 GHz (952 ps at SS, 0.63 V, 100 C).

![Routed layout of release 1.0.1 (run R18)](doc/images/route.png)

## Status

### Present tree

The present tree builds one new layout from the RTL. Against release 1.0.1
it holds four changes:

- The `BUFFER_PEAK` register (interface datasheet, section 7.2), which
  release 1.1's candidate added as a functional ECO, is in the RTL and the
  testbench.
- `seg_error` on a SOP segment is the packet's error flag at that word
  (interface datasheet, section 4.2). Release 1.0.1 showed only an abort
  there, so a packet marked by a bad opening BCW, by a bad-CRC word before
  its first data word or by a third BCW had `seg_error` at its EOP only.
- The buffer macro's late delay and setup are derated by 1.683 (1.53 times
  1.10) in both modes. Release 1.0.1 used 1.65, which carries 7.8% over the
  slowest cell class instead of the stated 10% (specification, section 4).
- The floorplan keeps the outline of RTL freeze (specification, section
  6.1). Sized from the grown netlist, the die would have been 294.732 x
  76.680 um, 22,600.05 um2, over the outline goal.

**No layout of the present tree is signed off.** Run R26
(`runs/r26_present_tree.rst`) is `make signoff THREADS=8` of commit c2d80e0
from a fresh clone with an empty `build/`, on the slow machine kind
described below. It passed the ECO stage, the clock trunk stage's passes
and its sessions of nets alone, and stopped in the stage's repair route (a
detailed route of the whole block) with DRT-1231, a pin without an access
point. Runs R27 to R29 took R26's build folder on through the clock trunk
stage in scratch clones; none is a run from a clean checkout:

- R27 (`runs/r27_trunk_repair.rst`, commits ea30d9b and 9526ccb): the
  trunk sessions had left 62,057 of 62,249 routed nets without guides; with
  their guides taken back from the ECO's database the route still stopped
  on the same pin. Destroying the wire of the net of each stopped pin and
  routing again, three times, let the route run to its end, with 7
  violations left: three shorts of upper clock nets, with the M6 and M7
  rule bands and with a signal net.
- R28 (`runs/r28_trunk_one_pass.rst`, commit 4a78c20): the trunk stage
  without its second pass, from R26's ECO database. The one pass left two
  of those shorts; the passes and sessions took 67 minutes against R26's
  2 h 27 min. Routing again the signal nets around the shorts did not
  clear them, and the stage ended with 8 violations. A chain of trial
  sessions on R27's database reached 0 violations and a clean rule report.
- R29: the trunk stage of commit 48777bc, which runs the repair route,
  reroutes the nets named in its violations, takes the upper clock nets
  back onto their pin access in sessions of nets alone and routes again,
  on R28's build, from its trunk_alone database
  (`runs/r29_trunk_repair_driver.rst`). It ended with 0 router violations
  and no upper clock net off the pin access, and the rule report on its
  database is clean (0.000 um off M6 and M7). The final stage, the views
  and the sign-off pass did not run on it.

The final stage after the ECO, the hand-off views and the sign-off pass
have not run on a database of the committed flow; R29's build folder is
the next step's input. Figures of R26 to R29:

| Target | Limit | Present tree |
|---|---|---|
| Outline | die at most 22,600 um2 | 294.408 x 76.680 um, 22,575 um2; starting utilization 48.05% (R26) |
| Global routing | no overflow | 0 overflow (R26) |
| Setup / hold WNS of the routed block, `signoff` slack check | 0 ps | -28.8 ps at SS, one endpoint (`fc_chan_xoff[46]`, a long route from the calendar) / +0.3 ps at FF; buffer macro paths meet with the 1.683 derate (R26) |
| Setup / hold after the ECO stage (flow timing, not `signoff`) | 0 ps | +9.8 ps / +5.6 ps, 0 router violations (R26) |
| Clock trunk passes and sessions of nets alone | upper clock tree on M6 and M7 only | one pass and eleven sessions, 4,034 s, 0 nets off the pin access at the end (R28) |
| Clock trunk repair route | 0 router violations | 8 violations (R28); 0 violations after three DRT-1231 retries, one rerouting round, two sessions of nets alone and a second route, 5,524 s (R29, 48777bc) |
| Setup / hold after the clock trunk stage (flow timing) | 0 ps | +9.4 ps / +1.6 ps (R29) |
| Rule report on the trunk stage's database | clean | clean: 0.000 um off M6 and M7, padding and bands clean (R29, before fill) |
| `signoff` after the ECO, own checks, rule report, hand-off views | SIGNOFF PASS, all pass | not run |

The routed ECO database of R25, which R26's ECO stage equals in its
figures, is drawn in `doc/images/r25_eco_route.png`.

On this machine kind a `make signoff` of the present tree from empty would
take about 6.5 hours: 1 h 37 min through detailed routing, 7 min for the
final stage and `signoff`'s parasitics and slack on the routed block, 50
min of ECO, about 67 min for the clock trunk pass and sessions of nets
alone (R28), 92 minutes for the repair stage (R29), then the final stage, the views
and about 75 minutes of sign-off. That is more than a working session on
this machine allows before its records must land.

Release 1.1's ECO scripts (`eco/`, `signoff/ilkrx_eco.toml`) are not
needed by the new layout. They stay in the tree, outside `make signoff` and
CI, and run at commit 7b4a53a, since their patch is now part of the RTL.

### Closed and open

Closed: specification and interface datasheet, Murphi models, Python
reference model, the whole RTL at full size, the testbench, constraints
for both modes with the buffer macro derated for the kit's corner spread,
the flow (synthesis, floorplan, power grid, scan stitching, clock tree,
global and detailed routing, the scripted ECO stage, the clock trunk stage,
fill, GDS and the hand-off views), the hand-off view check, planted faults
for every own check (twelve), remaking by content, and release 1.0.1.

Open:

- The present tree has no signed-off layout (section above): the clock
  trunk stage of commit 48777bc reached 0 violations and a clean rule
  report in run R29, on a build in parts; the final stage, the views, the
  sign-off pass and the own checks have not run on it.
- On the slow machine kind, `make signoff` of the present tree from empty
  takes about 6.5 hours, more than a working session allows (section
  above). It needs a faster machine kind or a shorter clock trunk stage.
- Why the router finds no access point for three pins of nets routed by
  the ECO (DRT-1231 in R26 to R28, on the same pins) was not found; the
  repair route destroys those nets' wires and routes them again.
- The trunk sessions clear the guides of every net that they hold; the
  repair route takes them back from the ECO's database.
- The comment in `flow/ilkrx/trunk.tcl` says that the dropped second pass
  left shorts that the repair route could not clear; run R28 showed that
  those shorts come from the first pass and that the second did not clear
  them (R28 record, section 2). The file is left as it is until its stage
  is run again, since an edit would remake R29's trunk stages (about 2 h
  40 min).
- `signoff`'s rtl check failed once in run R25's pre-ECO pass (1,241 of
  6,965 registers not shown equal to the RTL) and passed on the same
  database, RTL and tool when run alone (365 s), as on the netlists of
  every earlier stage. The failing pass ran beside the test command, with
  more threads than cores, so the check's verdict can depend on the load
  of the machine (R25 record, section 3). Passes are to run without other
  jobs beside them.
- Release 1.1 is not released, and the present tree supersedes it (section
  below).
- Known weaknesses: the four-state reset check compares the nine control
  outputs with their reset values during reset and looks for unknowns
  after it, so a flop left out of the reset whose value reaches none of
  those outputs during reset is still not seen, and the data outputs, which
  have no reset value, are not compared. The copies of the GDS, netlist and
  scan order into `build/handoff` still follow the date of `final.odb`.
  The ECO stage's stamp hashes the pre-ECO SPEF, whose `*DATE` line
  changes each time the pre-ECO checks run, so running them again remakes
  the ECO and every stage after it although the parasitics are the same
  (R26 record, section 7).
  The stamps hold the versions that the tools print, not a hash of their
  files, so a tool rebuilt under the same version remakes nothing. The
  bench checks some `BUFFER_PEAK` values as a range, because the output
  pipeline's read-ahead during a backlog is not given by the datasheet.

The clock tree is the tree builder's from each clock pin, with the
project's own macro clock buffers, clock-gate feed and delay buffers and
leaf splits (specification, section 8.2). The RTL changed after the freeze
once in form only, so that the four-state reset check can compile it, and
then for the `BUFFER_PEAK` register and the SOP error mend.

### Release 1.1

**Release 1.1 is not released, and the present tree supersedes it.** Its candidate is commit cd00b59. It adds
the `BUFFER_PEAK` register
(interface datasheet, section 7.2) as a functional ECO on release 1.0.1's
final database: the RTL and testbench change is `eco/buffer_peak.patch`,
which make applies to a copy of the tree. The scripts in `eco/` copy the
fan-in cones of the nine new registers from the synthesis of the patched
RTL into the database, put a select of 18 gates in front of the released
next state of the read data registers `access_rdata[7:0]`
(`eco/select.json`), place the 73 new cells with every cell of release
1.0.1 locked, route the changed nets in rounds and write the views with
the released scripts. `signoff/ilkrx_eco.toml` signs it off against the
same locked limits, with a frozen table that starts from release 1.0.1's
final database and goals on the ECO's figures.

A release of 1.1 is one `make signoff` from a fresh clone of its release
commit, followed by `signoff run --release` on both configurations. That
has not been done. cd00b59 was built by `make signoff THREADS=8` from a
fresh clone in two parts: run R22 (`runs/r22_release_1_1.rst`) ran from
synthesis into the clock trunk stage and was stopped there; run R23
(`runs/r23_release_1_1.rst`) gave the same command in the same clone and
build folder, with the same tools and thread count, and make went on from
the stopped stage, running no earlier stage again. In that build, release
1.0.1's pass gave **SIGNOFF PASS** (29 passed) and release 1.1's pass
**SIGNOFF PASS** (30 passed), and every own check passed on the ECO
database. Then `signoff run --release` gave **SIGNOFF PASS** (31 passed) on
`signoff/ilkrx_eco.toml` and **SIGNOFF PASS** (30 passed, faults 12 of 12) on `signoff/ilkrx.toml`
(R23 record, section 5). Since the build is one command given twice, with a
stop between, and not one run, it does not make the release.

Why it is open: on the machine kind of runs R22 and R23 (15 cores of an AMD
EPYC of family 23, model 1), each stage takes about 2.2 times as long as
in R21, and `make signoff` from empty took 4 h 22 min up to the stop plus
4 h 13 min after it, about 8.5 hours, with about 1 h 15 min more for the two
release runs. That is longer than a working session on this machine, at
whose end every run stops. On the kind of R21, the whole build took 3 h 42
min. Release 1.1 needs that run on a machine on which it ends within one
session; it is to be of a commit that holds the change of the stage stamps
made after R22 (R22 record, section 3), such as the commit of this README. No check of `signoff` fails on the
candidate, so `signoff/pending` holds no row for it: `signoff` takes only
rows that name one of its checks, and a row under which nothing fails
must be removed. The item stands in the open list below.

The uninterrupted run of the same build files is R21 (`runs/r21_release_1_1.rst`,
commit db68791, whose scripts, sources and sign-off configurations differ from
cd00b59's only in the `needs` of three planted view faults); R23's build left
`runs/signoff.csv` byte for byte as R21 left it, so both give the same
figures in every row that `signoff` records. The commits after cd00b59
change the stage stamps' contents (tool versions and thread count, see
`make signoff` below) and records, and no recipe; run R24
(`runs/r24_head_from_empty.rst`) ran `make signoff THREADS=8` of commit
c4e127e, whose build files are this commit's, from empty on the same slow
machine kind: every output through release 1.0.1's hand-off views equalled
R22's and R23's (layout, netlists, views and reports; database and GDS
bytes aside: the databases from global routing on differ in their bytes
from run to run while their layout does not, and the GDS only in its
header dates), release 1.0.1's pass gave
SIGNOFF PASS with the committed record, and the build was stopped in
release 1.1's ECO, before its pass, so it releases nothing.

The targets of release 1.1's candidate are given below from R23's build
(commit cd00b59); every figure equals that of run R20, the first build of this
ECO. The routed layout is in `doc/images/eco_route.png` (drawn by
`flow/ilkrx/picture.tcl` in the patched copy, run R20).

| Target | Limit | Release 1.1 (R23, cd00b59) | Release 1.0.1 (R18) |
|---|---|---|---|
| Setup WNS at SS / hold WNS at FF | 0 ps | +9.6 ps / +3.3 ps | +9.5 ps / +3.4 ps |
| Setup slack of read data bits 7:0 at SS | 0 ps | +13.8 ps | +40.8 ps |
| Clock skew / insertion, `clk` at SS | 80 ps / 350 ps | 74.0 ps / 310.5 ps | 74.0 ps / 310.5 ps |
| Static IR drop | 3% per rail | 1.49% VDD, 1.70% VSS | 1.49% VDD, 1.70% VSS |
| Power at TT, workload run | -- | 109.7 mW | 109.8 mW |
| Rule report | clean | clean: 0.000 um off M6/M7, padding and bands clean | clean |
| Cells added (goal, from the synthesized patch) | at most 87 | 73 (removed 0, resized 0) | -- |
| Cells of release 1.0.1 moved (goal) | 0 | 0 | -- |
| Nets routed again (goal) | at most 240 | 143 | -- |

What changed from release 1.0.1: the `BUFFER_PEAK` register and its read
(interface datasheet, sections 7.2 and 8), nine flops in scan chain 9, and
the views that integration must take again (integration notes, section
12). The LEF, the pin order, the outline and the functional SDC are byte
for byte those of release 1.0.1.

Earlier runs of release 1.1: R19, the first build of the ECO, copied the
whole new read multiplexer of `access_rdata[7:0]` (945 gates) and missed
setup by 266.8 ps (`runs/r19_eco_buffer_peak.rst`). R20 built the ECO with
the select on release 1.0.1's build, not from a fresh clone
(`runs/r20_eco_select.rst`). R21 was the first release run, of db68791:
`make signoff` from a fresh clone ran without a stop with both passes at
SIGNOFF PASS, but under `--release` release 1.0.1's configuration failed
on three planted view faults whose copies lacked the SS and FF Liberty
views (1.05 MB, over the copies' 1 MB bound); cd00b59 names all three
views under those faults' `needs`. R22, the release run of cd00b59, ran on
a machine of a kind about 2.2 times slower, on which `make signoff` from
empty takes about 7.5 to 8 hours, and was stopped in the clock trunk
stage; R23 resumed it.

The test command of that candidate (`bash .ci/run`, which also ran the
patched bench) passed in a fresh clone of commit b90f644 with an empty home
(R22 record, section 5). The present test command passed in a fresh clone
of commit f06f0e4 with an empty home in 42 min 47 s (R25 record, section
6).

Known weaknesses of the candidate: its mutation check lists a clear that
loads 0 as not observable (it differs for one `clk` cycle that no APB read
can sample) and does not run it; `make peak-repair` (repair on the routed
block's extraction) is kept out of its build because the router could not
route its changes in run R19, and run R20 did not need it; the select in
front of the read data was written by hand from the RTL change, and only
`signoff`'s equiv and rtl checks and the benches judge it.

### Release 1.0.1

**Release 1.0.1 is commit 76435b1**, built in run R18: one uninterrupted
`make signoff THREADS=8` from a fresh clone with an empty `build/`, placed
beside the locked limits so that `signoff` compared them, then
`signoff run signoff/ilkrx.toml --release --out build/signoff_release`.
`make signoff` gave **SIGNOFF PASS** (29 checks passed, the locked limits
compared; frozen, antenna, rebuilt, levels and record not applicable), and
every own check passed, the rule report included (0.000 um of upper clock
tree off M6 and M7). The release run gave **SIGNOFF PASS** (30 checks
passed, all twelve planted faults of the own checks judged, the record
check passed). `signoff/pending` is empty. Release 1.0.1 is the released
layout on which release 1.1's ECO is made.

Release 1.0 (commit 2f0800d, run R16) stays on record with its verdict: its
`make signoff` passed, but its rule report found 4.774 um of the upper
clock tree off M6 and M7, and its release run gave SIGNOFF FAIL, because the
two planted faults of the rule report could not be judged while that check
failed on the clean build. Release 1.0 is not accepted under the
manufacturability rules. Release 1.0.1 differs from it in three ways:

- The clock trunk stage cuts apart the pin windows of a clock gate's CLK
  and GCLK pins and routes the nets still off their pin access again, one
  group a session (commit 4aae001, runs R15 and R17).
- The Makefile remakes a stage by the content of its inputs, not by their
  dates, so a fresh checkout beside a finished build remakes nothing
  (run R18, section 1).
- The four-state reset check compares every control output with its reset
  value while each reset pin is low. It had passed a flop left out of the
  reset (`fc_link_xoff`), now the planted fault `reset_link_xoff`.

The RTL, the constraints and the flow up to the clock trunk stage are those
of release 1.0. The ECO stage reads the same parasitics as before, from the
copy of the first sign-off pass that `make signoff` keeps.

The targets of release 1.0.1 are given below against release 1.0.

| Target | Limit | Release 1.0.1 (R18, 76435b1) | Release 1.0 (R16, 2f0800d) | Source |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 952 ps | setup WNS +9.5 ps at SS; hold WNS +3.4 ps at FF; both modes | +10.0 ps; +3.3 ps | `signoff` slack |
| Latency, first word in to output | at most 14 cycles | 10 cycles | same | `signoff` bench, `workload` |
| Throughput | at least 1.0 beat per cycle | 1.0 beat per cycle, 7.63 payload words per cycle; backlog drain 7.99 words per cycle | same | `workload`, `hold` |
| Cells (planned about 50,000) | ceiling 100,000 | 55,658 at synthesis (`NUM_CHANNELS` = 48) | same | `signoff` size |
| Starting utilization | 48% | 48.00% at floorplan, 51.06% final | same | `checks/utilization.py` |
| SLVT share | at most 25% | 3.37% of standard cells | same | `checks/slvt_share.py` |
| Outline | 4:1 strip, die at most 22,600 um2 | 290.088 x 72.360 um core, 294.408 x 76.680 um die (22,575 um2) | same | `signoff` goals |
| Clock skew / insertion delay, `clk` | 80 ps / 350 ps | skew 74.0 ps at SS, 54.2 at TT, 49.4 at FF; insertion 310.5 ps at SS | skew 74.1, 53.9, 49.2 ps; insertion 310.5 ps | `checks/clock_tree.py` |
| Clock skew / insertion delay, `pclk` | 80 ps / 350 ps | skew 2.1 ps at SS; insertion 66.7 ps at SS | same | `checks/clock_tree.py` |
| Port registers against the mean clock arrival | 47.6 ps | 26.1 ps | 26.2 ps | `signoff` clocks |
| Clock-pin slew at TT | 60 ps | 54.3 ps | same | `signoff` clocks |
| Static IR drop | 3% per rail | 1.49% VDD, 1.70% VSS | same | `signoff` ir |
| Power | -- | 109.8 mW at TT on the workload run | same | `signoff` power |
| Routing and DRC | clean | 0 router violations, no opens or shorts, no marker in the judged rules | same | `signoff` routing, drc |
| Four-state reset | no unknown after reset, reset values held in reset | RTL and final netlist pass | RTL and final netlist pass (no check in reset) | `checks/reset_xcheck` |
| Scan shift through every chain | pass | 16 of 16 chains, final netlist | same | `checks/scan_shift` |
| Hand-off views | pins, edges, layers, bands, clocks | LEF and Liberty at SS, TT and FF pass | same | `checks/handoff_views.py` |
| Manufacturability rule report | clean | **clean**: 0.000 um of upper clock tree off M6/M7, padding and bands clean | **4.774 um** off M6/M7, padding and bands clean | `checks/rule_report.py` |

Run R18's figures equal those that the record of run R17 gives, which took
R14's ECO database through the same clock trunk stage. Against release 1.0
they differ only where the trunk stage rewired the upper clock nets (run
R18, section 5). The pictures, the pin and macro tables below and
`runs/signoff.csv` come from R18 (`runs/r18_release_1_0_1.rst`; release
1.0 in `runs/r16_release_1_0.rst`).

## Pins and macros

The pins follow the specification's pin plan (section 6.4). Their order
along each edge in run R18 (release 1.0.1) is listed below (generated by
`runs/analysis/handoff_tables.tcl`); x counts from the west end of the die
and y from its south end.

| Edge | Ports | Group | Layer | Pins | From (um) | To (um) |
|---|---|---|---|---:|---:|---:|
| north | `pcs_ctrl[0]`, `pcs_data[63:0]` | `pcs_*` | M5 | 65 | 3.324 | 33.228 |
| north | `pcs_ctrl[1]`, `pcs_data[127:64]` | `pcs_*` | M5 | 65 | 35.580 | 63.132 |
| north | `pcs_ctrl[2]`, `pcs_data[191:128]` | `pcs_*` | M5 | 65 | 68.124 | 97.644 |
| north | `pcs_ctrl[3]`, `pcs_data[255:192]` | `pcs_*` | M5 | 65 | 104.412 | 129.948 |
| north | `pcs_valid` | `pcs_*` | M5 | 1 | 147.180 | 147.180 |
| north | `pcs_ctrl[4]`, `pcs_data[319:256]` | `pcs_*` | M5 | 65 | 164.460 | 190.044 |
| north | `pcs_ctrl[5]`, `pcs_data[383:320]` | `pcs_*` | M5 | 65 | 196.764 | 226.284 |
| north | `pcs_ctrl[6]`, `pcs_data[447:384]` | `pcs_*` | M5 | 65 | 231.324 | 258.828 |
| north | `pcs_ctrl[7]`, `pcs_data[511:448]` | `pcs_*` | M5 | 65 | 261.180 | 291.084 |
| south | `seg_data[63:0]` | `seg_data`, `seg_valid`, `seg_ready` | M5 | 64 | 3.324 | 33.228 |
| south | `seg_data[127:64]` | `seg_data`, `seg_valid`, `seg_ready` | M5 | 64 | 35.580 | 63.132 |
| south | `seg_data[191:128]` | `seg_data`, `seg_valid`, `seg_ready` | M5 | 64 | 68.124 | 97.644 |
| south | `seg_data[255:192]` | `seg_data`, `seg_valid`, `seg_ready` | M5 | 64 | 104.412 | 129.900 |
| south | `seg_valid` | `seg_data`, `seg_valid`, `seg_ready` | M5 | 1 | 132.252 | 132.252 |
| south | `seg_ready` | `seg_data`, `seg_valid`, `seg_ready` | M5 | 1 | 132.588 | 132.588 |
| south | `seg_enable[2:0]` | `seg_*` sideband | M5 | 3 | 132.924 | 133.596 |
| south | `seg_sop[2:0]` | `seg_*` sideband | M5 | 3 | 133.932 | 134.604 |
| south | `seg_eop[2:0]` | `seg_*` sideband | M5 | 3 | 134.940 | 135.660 |
| south | `seg_error[2:0]` | `seg_*` sideband | M5 | 3 | 140.604 | 141.324 |
| south | `seg_empty[8:0]` | `seg_*` sideband | M5 | 9 | 141.660 | 144.348 |
| south | `seg_last[4:0]` | `seg_*` sideband | M5 | 5 | 144.684 | 146.028 |
| south | `clk` | `clk` | M5 | 1 | 147.180 | 147.180 |
| south | `seg_last[8:5]` | `seg_*` sideband | M5 | 4 | 148.380 | 149.388 |
| south | `seg_channel[23:0]` | `seg_*` sideband | M5 | 24 | 149.724 | 162.156 |
| south | `seg_data[319:256]` | `seg_data`, `seg_valid`, `seg_ready` | M5 | 64 | 164.508 | 190.044 |
| south | `seg_data[383:320]` | `seg_data`, `seg_valid`, `seg_ready` | M5 | 64 | 196.764 | 226.284 |
| south | `seg_data[447:384]` | `seg_data`, `seg_valid`, `seg_ready` | M5 | 64 | 231.324 | 258.828 |
| south | `seg_data[511:448]` | `seg_data`, `seg_valid`, `seg_ready` | M5 | 64 | 261.180 | 291.084 |
| west | `pclk` | APB, `pclk`, `presetn`, `rst_n`, `fc_*` | M4 | 1 | 7.308 | 7.308 |
| west | `presetn` | APB, `pclk`, `presetn`, `rst_n`, `fc_*` | M4 | 1 | 7.644 | 7.644 |
| west | `apb_paddr[11:0]` | APB, `pclk`, `presetn`, `rst_n`, `fc_*` | M4 | 12 | 7.980 | 16.236 |
| west | `apb_penable` | APB, `pclk`, `presetn`, `rst_n`, `fc_*` | M4 | 1 | 16.572 | 16.572 |
| west | `apb_prdata[31:0]` | APB, `pclk`, `presetn`, `rst_n`, `fc_*` | M4 | 32 | 16.908 | 31.740 |
| west | `apb_pready` | APB, `pclk`, `presetn`, `rst_n`, `fc_*` | M4 | 1 | 32.076 | 32.076 |
| west | `apb_psel` | APB, `pclk`, `presetn`, `rst_n`, `fc_*` | M4 | 1 | 32.412 | 32.412 |
| west | `apb_pslverr` | APB, `pclk`, `presetn`, `rst_n`, `fc_*` | M4 | 1 | 32.748 | 32.748 |
| west | `apb_pwdata[31:0]` | APB, `pclk`, `presetn`, `rst_n`, `fc_*` | M4 | 32 | 33.084 | 43.260 |
| west | `apb_pwrite` | APB, `pclk`, `presetn`, `rst_n`, `fc_*` | M4 | 1 | 43.596 | 43.596 |
| west | `rst_n` | APB, `pclk`, `presetn`, `rst_n`, `fc_*` | M4 | 1 | 43.932 | 43.932 |
| west | `fc_link_xoff` | APB, `pclk`, `presetn`, `rst_n`, `fc_*` | M4 | 1 | 44.268 | 44.268 |
| west | `fc_chan_xoff[47:0]` | APB, `pclk`, `presetn`, `rst_n`, `fc_*` | M4 | 48 | 44.604 | 69.372 |
| east | `scan_en` | `scan_*` | M4 | 1 | 7.836 | 7.836 |
| east | `scan_in[15:0]` | `scan_*` | M4 | 16 | 13.788 | 38.316 |
| east | `scan_out[15:0]` | `scan_*` | M4 | 16 | 39.660 | 68.844 |

The nine macros stand in one row. Their lower-left corners in run R18
(release 1.0.1) are listed below.

| Instance | Master | x (um) | y (um) | Orientation |
|---|---|---:|---:|---|
| `u_lane_ram_0.u_macro` | fakeregfile_128x64 | 14.094 | 19.440 | MY |
| `u_lane_ram_1.u_macro` | fakeregfile_128x64 | 46.332 | 19.440 | MY |
| `u_lane_ram_2.u_macro` | fakeregfile_128x64 | 78.570 | 19.440 | MY |
| `u_lane_ram_3.u_macro` | fakeregfile_128x64 | 110.808 | 19.440 | MY |
| `u_flags_ram.u_macro` | fakeregfile_128x64 | 143.046 | 19.440 | MY |
| `u_lane_ram_4.u_macro` | fakeregfile_128x64 | 175.230 | 19.440 | MY |
| `u_lane_ram_5.u_macro` | fakeregfile_128x64 | 207.468 | 19.440 | MY |
| `u_lane_ram_6.u_macro` | fakeregfile_128x64 | 239.706 | 19.440 | MY |
| `u_lane_ram_7.u_macro` | fakeregfile_128x64 | 271.944 | 19.440 | MY |

Pin order, macro placement and the hand-off views are described in the
integration notes (`doc/integration.rst`). The RTL is frozen at commit
797224e (specification, section 10.1); a later RTL change needs a reason from
a report, a review finding or a failing test.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/model/` holds simulation models of the buffer macro and the clock gate |
| `tb/` | Self-checking testbench (twelve runs) |
| `model/` | Python reference model with pytest tests; `model/murphi/` the Murphi models |
| `flow/` | Synthesis script, constraints by mode, manufacturability rule script, OpenROAD flow library and block scripts |
| `checks/` | The project's own checks for targets that `signoff` does not measure |
| `eco/` | Release 1.1's ECO, outside the build: the `BUFFER_PEAK` patch, the cone copy and ECO scripts, their make rules (`eco/peak.mk`), the frozen table and the mutation check of the new logic; they run at commit 7b4a53a |
| `signoff/` | Sign-off configuration of the block (`ilkrx.toml`), that of release 1.1's ECO (`ilkrx_eco.toml`, outside the build), locked limits and the list of open items |
| `doc/` | Specification, interface datasheet, design review, models, integration notes |
| `runs/` | Table of runs, a record of each run that decided something, and `signoff.csv` |

## Tools

The project needs the installed ASAP7 platform of OpenROAD-flow-scripts
(read in place), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout, rumur, Python 3 with pytest, and the `signoff`
command, which is the project's sign-off. Only a `signoff` verdict of
SIGNOFF PASS counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: model tests, `signoff` on lock, design, bench, coverage and mutants, the flow through global placement with its entry checks, `signoff --early` and the floorplan check |
| `make test` | Python model tests |
| `make model` | Murphi models (outside CI, about five minutes) |
| `make bench` | `signoff` on the RTL and testbench, with coverage and mutants |
| `make place` | Synthesis, floorplan, global and detailed placement |
| `make route` | On to scan stitching, clock tree, global and detailed routing |
| `make signoff` | From a clean checkout: the full build to GDS, `signoff`'s parasitics and slack checks on the routed block (folder `build/signoff_pre_eco`), then the ECO stage on the routed database with those parasitics, the clock trunk stage, the final views and a full sign-off pass with every check. A stage or pass is run again only when the SHA-256 of one of its inputs changes, or the version of OpenROAD, Yosys or `signoff`, or for the OpenROAD stages `THREADS` (stamps in `build/stamps`), so a fresh checkout beside a finished build remakes nothing |
| `make peak` (at commit 7b4a53a) | Release 1.1 on a finished release 1.0.1 build: the patched copy in `build/eco/tree`, its synthesis, the cone copy and select, placement, routing rounds, final views and the path report of the new logic, in `build/eco/build`. `make peak-repair` runs a repair on the routed block's extraction and routes its changes, which the router could not do in run R19; it is not part of `make signoff` |
| `make signoff-peak` (at commit 7b4a53a) | `signoff run signoff/ilkrx_eco.toml --record` and every own check in the patched copy, on the ECO's database and views |
| `make bench-peak`, `make -C build/eco/tree check-peak-mutants` (at commit 7b4a53a) | The patched RTL and bench alone; the mutation check of the new logic |
| `make signoff-pass` | One sign-off pass on the build as it stands: final views, the whole `signoff` run with `--record`, and the project's own checks (`ECO=1` from the clock trunk stage after the ECO) |
| `make checks`, `make check-views` | The project's own checks on the build as it stands; the hand-off view check alone |
| `make eco`, `make trunk` | The ECO stage on the routed database (clock split, timing repair, guide lift, detailed route of every net), and the clock trunk stage after it |
