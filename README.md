# ufr: upstream frame reassembly block

`ufr` rebuilds the Ethernet frames of the eight PON ports of a 10G-EPON OLT
from the corrected 64b/66b blocks of its two FEC decoder lanes, stores each
frame in its port's bank, drops every frame that touches an uncorrectable
codeword or fails a check, and streams the good frames to the packet buffer
on a 128-bit valid/ready interface. It is one flat block in ASAP7 with 24
SRAM macros, in two grades with the same outline and pins: 1.41 GHz
(release 1.1) and 1.5 GHz (release 1.2).

![Routed layout](doc/layout_1500.png)

The picture is the routed layout of the 1.5 GHz grade (run 30, commit
4dfc8d2), with its M4 and M5 wiring, drawn by `make picture GRADE=1500`
(flow/picture.tcl, reduced for this page): frame banks on the south edge,
LLID tables and counter banks in the north-east, lane pins on the west
edge, stream pins on the east edge. `make picture` draws release 1.1's
layout into `doc/layout.png`.

`make signoff` signs off release 1.1 (`signoff/ufr.toml`), and
`make signoff GRADE=1500` the 1.5 GHz grade (`signoff/ufr_1500.toml`).

**1.5 GHz grade, release 1.2: signed off.** Release 1.2 is commit
08795b0, whose README, integration notes and run records are final and
whose build inputs are those of commit 4dfc8d2; the README and
integration notes after it differ only in naming it.
From a fresh clone of 4dfc8d2 with an empty build link and an empty home
folder, `make signoff GRADE=1500 SIGNOFF_FLAGS="--record -j 6" THREADS=8`
(run 30) rebuilt release 1.0's base and release 1.1, found both equal to
their sign-off builds, and gave SIGNOFF PASS with 29 checks for the
grade, the frozen check against release 1.1's layout among them (ports,
pins, pin order and outline kept); the project's measurements (`make
checks`) and the hand-off read-back passed. Then the release run on that
build, `signoff run signoff/ufr_1500.toml --release`, gave SIGNOFF PASS
with 30 checks, the record check among them, and every figure equal
(run 31). Nothing
is listed in `signoff/pending`. See [Release 1.2](#release-12).

**1.41 GHz grade, release 1.1: signed off.** Release 1.1 is commit
cc34bdd (see [Release 1.1](#release-11)). It fixes the drop
cause of a frame cut by a block whose own state would drop it, as a
functional ECO on the routed layout of release 1.0, with 1.0's outline,
pins, clock trees and placement kept. `make signoff` from a clean
checkout of it (run 21) gives SIGNOFF PASS: 30 checks pass and none is
open, the frozen check among them, and the project's own measurements
(`make checks`) and the hand-off read-back pass. The release run on that
build (run 22, `--release`) gives SIGNOFF PASS. What is closed, what is
open and what stays an estimate is listed below.

## Targets

Each figure names the run and the commit that made it. Run records are in
`runs/`. Flow figures come from the layout stages' own reports, sign-off
figures from `signoff run signoff/ufr.toml`, and the rest from the
project's own measurements (`make checks`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, both modes, every corner | 709 ps, slack >= 0 | +17.3 ps (sign-off, func SS, pb_ready_i to the stream register); +21.1 ps at SS by the flow | 21_release_signoff, 7254925 |
| Hold, both modes, every corner | slack >= 0 | +4.3 ps (sign-off, FF); +4.9 ps at FF by the flow | 21_release_signoff, 7254925 |
| Uncertainty | setup 21 ps, hold 8 ps | in both mode constraints; sdc check passes | 21_release_signoff, 7254925 |
| Lane clock insertion to the capture flops | <= 150 ps | 121.7 / 127.3 ps rise, 130.7 / 135.0 ps fall at SS (lane 0 / 1) | lane report in 21_release_signoff, 7254925 |
| Lane capture-flop spread | <= 25 ps | 14.8 / 7.8 ps at SS | lane report in 21_release_signoff, 7254925 |
| Lane window slack at SS, setup / hold | >= 0 | +83.7 / +36.5 ps lane 0, +91.1 / +32.4 ps lane 1 | lane report in 21_release_signoff, 7254925 |
| Lane window slack at FF, setup / hold | >= 0 | +95.9 / +74.8 ps lane 0, +101.3 / +71.8 ps lane 1 | lane report in 21_release_signoff, 7254925 |
| Core clock insertion delay | <= 380 ps | 360.2 ps at SS, 209.5 ps at FF (latest register) | clock report in 21_release_signoff, 7254925 |
| Core clock skew | <= 60 ps | 52.8 ps at SS, 34.9 ps at FF | clock report in 21_release_signoff, 7254925 |
| Control clock against core | edge-aligned | control registers at 349.3 ps, +7.9 ps from the core's mean at SS; sign-off clocks check passes | clock report in 21_release_signoff, 7254925 |
| Sustained load, both lanes at peak | at least 88.0% | 88.6% | bench `sustained` in 21_release_signoff, 7254925 |
| First beat after the terminate's pop | at most 13 cycles | 9 cycles by schedule, 10 or 11 when the port's next frame writes its bank in the drain's start cycle (interface specification); at most 19.1 from the lane pins in the bench (bound 21), also after long idle periods (`gaps`) | bench `sustained` and `gaps` in 21_release_signoff, 7254925 |
| Utilization at the floorplan | 63% | 62.9% at RTL freeze, when the outline was frozen; 62.1% in the same outline now | floorplan check in 21_release_signoff, 7254925 |
| Core aspect | 1.2 tall to 1 wide | 1.198 (core 207.36 x 248.40 um, frozen) | floorplan check in 21_release_signoff, 7254925 |
| Die area (locked goal) | at most 53,500 um2 | 53,496 um2 (die 211.68 x 252.72 um) | 21_release_signoff, 7254925 |
| Routed cells (no taps or fill) | about 85,000 planned (an estimate), at most 170,000 | 76,957 (76,885 of release 1.0 and 72 patch cells) | flow in 21_release_signoff, 7254925 |
| SRAM macros | 24 | 24 | 21_release_signoff, 7254925 |
| Router violations | 0 | 0; sign-off routing, drc and lvs pass | 21_release_signoff, 7254925 |
| Kept from release 1.0 (frozen check) | ports, pins, pin order, outline, clock trees, placement | all kept: 72 cells added, 0 removed, 0 resized, 0 moved, 139 nets rerouted | 21_release_signoff, 7254925 |
| SLVT share | at most 25% | 0% of the routed cells | SLVT share check in 21_release_signoff, 7254925 |
| Four-state reset check | no control output unknown | 0 unknown samples, RTL and synthesized netlist | xreset check in 21_release_signoff, 7254925 |
| RTL coverage | 90% lines and branches | 99.8% lines, 98.2% branches | 21_release_signoff, 7254925 |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%); control 18 of 20 (90%) | 21_release_signoff, 7254925 |
| Idle standard-cell power | at most 15% of full load | 6.3% at TT (0.95 of 15.18 mW); 9.5% at SS (1.19 of 12.52 mW) | idle power check in 21_release_signoff, 7254925 |
| Static IR drop | at most 3% per rail | 0.70% on VDD (4.9 mV), 0.74% on VSS (5.21 mV) | 21_release_signoff, 7254925 |
| Power at TT (sustained run) | none set | 129.0 mW, 115.5 mW of it in the memories (Liberty and stated power) | 21_release_signoff, 7254925 |
| Signal layers | M1 to M7 | routed on M1 to M7 | 21_release_signoff, 7254925 |

The block is one flat level, so flat timing across a hierarchy does not
apply.

## Closed and open

Closed in release 1.1: a frame cut by a start, early codeword start or
overrun block is counted as cut, whatever the cutting block's own enable
or codeword state (design review row P1; the cut-frame cases of the bench
run `errors` fail on the 1.0 RTL, run 18, and pass on the RTL and both
netlists of 1.1); the interface specification states the cause order and
the corrected latency of back-to-back frames (row P2). The fix is a
patch of 72 cells on the routed layout of release 1.0, which every build
rebuilds and compares with 1.0 (`make check-base`, runs 20 and 21); the
frozen check passes against it with no base cell moved or removed, and
the equivalence and RTL checks prove the patched netlist. Closed in
release 1.0 and still holding: the root clock gates bring idle power to
6.3% of full load at TT; the ECO stage runs after routing in every
build; the hand-off views are built and read back within 5 ps.

Open, and known weaknesses:

- Four mutants of the sign-off draw survive (runs 16 and 21). Survivors
  10 and 16 keep a memory enabled while idle, and survivor 18 holds a
  wake term of the pipeline gate at 1, so that the gate stays open in
  idle. Survivor 21 removes the pipeline gate's four-cycle hold, so that
  gate, and the register file's
  gate behind it, closes in the cycle after the last wake term falls. No
  register of the pipeline group takes data without a wake term in the
  cycle before, so no case needs the hold, and the mutant only lowers
  power. Each survivor changes power and nothing at any port, so no test
  at the ports can catch it, and the idle power check, whose bar is the
  whole block's 15%, was not shown to fail on survivors 10, 16 and 18.
  The mutant check passes with 26 of 30 (bar 85%).
- The bench is under the bench check's 40 s only on a lightly loaded
  machine: 36.1 s in run 18, 43 s in run 21 with the other checks beside
  it, which the check notes without failing. 70% of it is the counter
  saturation flood, which alone catches mutant 14, so it stays.
- No bench check times the 10- and 11-cycle first-beat cases of
  back-to-back frames that the interface specification now gives.
- The starting utilization is 62.1%, below the requirements' 63%,
  because the outline frozen at RTL freeze (62.9% then) is kept; the
  utilization check passes within its 1% band.
- The memories have a typical-only timing view with a 10% derate, and
  their power and the IR drop rest on that view and, in the sign-off, on
  their stated power: those figures are estimates (`doc/integration.rst`,
  Power).
- The kit has no LVS deck: the sign-off lvs check traces the GDS's metal
  and vias to the cells' pins and extracts no device. Its DRC deck ran on
  115 of the die's 572 windows, and 69,401 markers in 13 rules that
  stock blocks also break are not judged.

## Release 1.2

Release 1.2 is commit 08795b0 (build inputs of 4dfc8d2, signed off in
runs 30 and 31). The 1.5 GHz grade runs the core clock at 0.666 ns and the control clock at
1.332 ns; every other limit is the 1.41 GHz grade's (the plan, section
1.5 GHz grade). It is built from release 1.1's RTL, synthesized and laid
out again at the new clock in release 1.1's outline, with the pins copied
from 1.1's final layout. No RTL changed, and the bench is as released:
every bench, gate-level and mutant run of `signoff/ufr_1500.toml` ran at
the grade's clocks and passed, with a load of 83.2%.

| Target | Limit | 1.5 GHz grade (run 30, commit 4dfc8d2) | Release 1.1 (run 21, commit 7254925) |
|---|---|---|---|
| Setup, sign-off | slack >= 0 at 666 ps (709 ps for 1.1) | +20.4 ps (func SS) | +17.3 ps |
| Hold, sign-off | slack >= 0 | +6.9 ps (FF) | +4.3 ps |
| Core clock insertion at SS | <= 380 ps | 367.3 ps | 360.2 ps |
| Core clock skew at SS / FF | <= 60 ps | 56.0 / 38.4 ps (64.2 / 48.5 ps before the clock pad stage, run 26) | 52.8 / 34.9 ps |
| Lane insertion / spread at SS | <= 150 / 25 ps | at most 132.0 / 7.5 ps | 135.0 / 14.8 ps |
| Sustained load | 82.7 to 83.8% (88.0% for 1.1) | 83.2% | 88.6% |
| SLVT share | <= 25% | 0.1% | 0% |
| Idle cell power, TT / SS | <= 15% | 6.3% / 9.8% | 6.3% / 9.5% |
| Static IR drop | <= 3% per rail | 0.81% worst rail (5.68 mV) | 0.74% |
| Power at TT | none set | 131.4 mW (117.7 mW memories, 3.14 mW leakage) | 129.0 mW |
| Starting utilization | 63% | 62.1% | 62.1% |
| Die | 211.68 x 252.72 um | 211.68 x 252.72 um, pins and order as 1.1 (frozen check) | the same |
| Placed cells | about 85,000 planned | 82,489 | 76,957 |
| Views' minimum period of `clk_core_i` at SS | at most the period | 657.9 ps (666 ps) | 686.1 ps (709 ps) |
| Mutants, all / control | 85% / 70% | 26 of 30 / 18 of 20 | the same |

Runs 23 to 26 record the gap of release 1.1's layout at the new clock
(-21.9 ps on 36 endpoints), the first build, the clock tree attempts and
a first clean-checkout sign-off, which passed the sign-off command but
left the core skew at SS at 64.2 ps (run 27 is its release run). Run 28
records two more attempts on the skew, and run 29 the one taken: a clock
pad stage after routing (`flow/clock_pad.tcl`) gives each core clock net
whose registers are all clocked early one buffer after its driver (15
nets, 174 registers), and the ECO stage then repairs from it with a
15 ps setup margin, so that the hand-off views' minimum period stays
under the core period. Run 30 is the clean-checkout sign-off of that
flow, and run 31 its release run. The grade's views are in
`build/g1500/handoff` after `make handoff GRADE=1500`, and
`doc/integration.rst` (1.5 GHz grade) says what the chip changes to take
them. The weaknesses listed for release 1.1 below hold for the grade too;
its core skew at SS keeps 4.0 ps to its limit.

## Release 1.1

Release 1.1 is commit cc34bdd. It has the final README, integration
notes and run records of the release, and its build inputs are those of
commit 7254925, which the sign-off run below was made on: the two differ
only in `README.md`, `doc/integration.rst` and `runs/`. Commit 7254925
still carries draft figures in its README and notes, so it is not the
release's name. Its figures are those of the table above.
From a fresh clone of commit 7254925 with an empty build folder and an empty
home folder, `make signoff SIGNOFF_FLAGS="-j 6" THREADS=8` rebuilt
everything in 121 minutes: the base from the RTL of release 1.0, which
`make check-base` found equal to 1.0 in its RTL, netlists, DEF and LEF,
then the patch, the sign-off command, `make checks` and the hand-off with
its read-back (run 21). Then `signoff run signoff/ufr.toml --release
--out build/signoff/release -j 6` on that build gave SIGNOFF PASS (run
22). The hand-off views are in `build/handoff` after `make handoff`, with
`manifest.txt` naming commit 7254925; `doc/integration.rst` (ECO from
release 1.0) lists what changed for the chip and what is equal to 1.0.

## Release 1.0

Release 1.0 is commit 26e7bc6, and stays buildable there. Its figures are
those of runs 16 and 17; the before-and-after table of run 21 gives them
beside those of 1.1.
From a fresh clone of that commit with an empty build folder and an
empty home folder, `make signoff SIGNOFF_FLAGS="--record -j 6"
THREADS=8` rebuilt everything in 141 minutes and gave SIGNOFF PASS (run
16), with `make checks` and the hand-off read-back passing;
`runs/signoff.csv` came out unchanged and the checkout stayed clean.
Then `signoff run signoff/ufr.toml --release --out build/signoff/release
-j 6` on that build gave SIGNOFF PASS, 29 checks passed with the record
check (run 17). The hand-off views of the release are in `build/handoff`
after `make handoff`, with `manifest.txt` naming commit 26e7bc6 and the
SHA-256 of each file. `doc/integration.rst` now describes the views of
1.1, and its ECO section what differs from 1.0.

An earlier attempt (runs 12 and 13) was made on a commit that was lost
before it landed; its bench lacked the counter saturation step, and its
release run failed on the mutant check alone (25 of 30).

## RTL freeze

The RTL was frozen at commit 8bde3a5 (the descriptor queue depth set to
24). From then on a change to the RTL needs a reason from a report, a
review or a failing test, named in its commit. Two changes followed: the
root clock gates of commit 95b33a8, for the idle power report of run 07
(56.1% of full load against 15%), with the plan's idle clock gating section
and rows G1 to G7 of the design review; and the drop cause order of the
block decoder in commit f430ba1, for the failing cut-frame cases of run 18
and row P1 of the design review, released as a functional ECO (1.1).

## Building

You need the installed sign-off command `signoff`, which is the project's
sign-off and is required, and the team's synthesis, layout, simulation and
equivalence tools. `tools/README.rst` names them, gives their versions and
says which tool runs each step. The ASAP7 platform is read from
`$FLOW_HOME` (default `/opt/orfs/flow`).

| Command | What it does |
|---|---|
| `make` | Both grades: release 1.1 as below, then the 1.5 GHz grade (`make GRADE=1500`) |
| `make build` | The base (release 1.0's RTL through synthesis, floorplan, power grid, scan flop swap and stitching, placement, clock trees, routing, the ECO stage and fill, in `build/base`), synthesis of the RTL and of the patch, the patch stage on the routed base, the ECO stage, fill, GDS, the hand-off views and the picture |
| `make test` | The test command, which CI runs: lint, the sign-off command's lock, design, bench and coverage checks, the root gate assertions on their bad case, mutants, synthesis with its equivalence proof, the base layout with the early sign-off run on its placement, the floorplan and scan check with its bad case, the scan shift simulation with its bad case, the comparison of the base with release 1.0 (`check-base`) with its bad case, the patch, ECO and final stages, the sign-off command's routing, slack and frozen checks on the patched layout, and the equivalence proof of the patched netlist; then the same for the 1.5 GHz grade (`make ci-grade GRADE=1500`: its bench, synthesis with its equivalence proof, placement with the early sign-off run and the floorplan check, scan shift, routing, clock pad, ECO and final stages with the sign-off routing, slack and frozen checks, the equivalence proof of its routed netlist) and `check-1410` with its bad case. A rehearsal of `.ci/run` in a clean checkout of commit 24d902e took 75 minutes and passed, with the grade's clean-checkout sign-off beside it; commit 4dfc8d2 changed only the measurements' figure folder, which CI does not run |
| `make sim-TEST` | One testbench run in the simulator, for example `make sim-sustained` |
| `make model` | The two protocol models (needs the Debian package rumur), outside CI |
| `make handoff` | The hand-off views in `build/handoff` (GDS, LEF, Liberty, SPEF and SDC per corner, netlist, scan chains, lane and idle power reports, manifest); `make check-handoff` reads them back against the routed layout, and `make check-handoff-bad` shows that check failing on a bad view |
| `make check-base` | Compares the rebuilt base with release 1.0: its RTL, synthesized netlist, final netlist, DEF and LEF (`flow/eco/release_1_0.sha256`); `make check-base-bad` shows it failing on a fixed decoder |
| `make check-1410` | Compares release 1.1's synthesized and final netlists, final DEF and LEF with its sign-off build (run 21) by SHA-256 (`flow/eco/release_1_1.sha256`); `make check-1410-bad` shows it failing on a changed DEF |
| `make GRADE=1500` | The 1.5 GHz grade alone: synthesis at 0.666 ns, then floorplan (release 1.1's outline, pins copied from its final layout), power grid, scan, placement, clock trees, routing, the clock pad stage, the ECO stage and the final views in `build/g1500`; any other target takes `GRADE=1500` the same way (`make checks GRADE=1500`, `make handoff GRADE=1500`) |
| `make grade-gap` | Times release 1.1's routed layout with the grade's clocks and writes the failing endpoints by class (run 23) |
| `make signoff` | The base comparison, the whole sign-off, then the project's own measurements (`make checks`: reset check in four states, lane and clock reports, idle power ratio, SLVT share, utilization; `make checks-bad` shows each failing on its bad case), then the hand-off and its read-back; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |

`build/` holds every result and is not committed. Stages rerun when the
content of their inputs changes.

## Contents

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `ufr` |
| `tb/` | Self-checking testbench, reference model, and the project's models of the memories and the clock gate cell |
| `model/` | Murphi models of the frame protocol and the counter pipeline |
| `constraints/` | One SDC for each mode (`func`, `shift`) and the layout flow's SDC, for each grade (`ufr_1500_*` for the 1.5 GHz grade) |
| `design.json`, `design_1500.json` | Design descriptions that the sign-off configurations name, one for each grade |
| `flow/` | Layout stages: floorplan, power grid, scan swap, placement with scan stitching, clock trees with the root gates, routing, the functional patch stage, the ECO stage, final views, hand-off constraints, GDS merge, picture; `flow/eco/` holds the patch logic, the reverse patch to the RTL of release 1.0 and its hashes |
| `checks/` | Floorplan and scan check, and the project's own measurements (lane and clock reports, idle power, SLVT share, utilization) |
| `tools/` | Tool commands, synthesis script, the grade's rules (`tools/grade.mk`) and tool notes |
| `signoff/` | Sign-off configurations of both grades, their locked limits and the one pending list |
| `doc/` | Plan, interface specification, design review, protocol models, integration notes for the chip |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/cases/` | Inputs that the project's own checks must fail on |
