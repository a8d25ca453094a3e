# ufr: upstream frame reassembly block

`ufr` rebuilds the Ethernet frames of the eight PON ports of a 10G-EPON OLT
from the corrected 64b/66b blocks of its two FEC decoder lanes, stores each
frame in its port's bank, drops every frame that touches an uncorrectable
codeword or fails a check, and streams the good frames to the packet buffer
on a 128-bit valid/ready interface. It is one flat block in ASAP7 with 24
SRAM macros, in two grades with the same outline and pins: 1.41 GHz and
1.5 GHz.

![Routed layout](doc/layout_1500.png)

The picture is the routed layout of the 1.5 GHz grade (working build of
commit c15cf3f, equal to run 38's), with its M4 and M5 wiring, drawn by `make picture GRADE=1500`
(flow/picture.tcl, reduced for this page): frame banks on the south edge,
LLID tables and counter banks in the north-east, lane pins on the west
edge, stream pins on the east edge. `make picture` draws the 1.41 GHz
grade's layout into `doc/layout.png`.

`make signoff` signs off the 1.41 GHz grade (`signoff/ufr.toml`), and
`make signoff GRADE=1500` the 1.5 GHz grade (`signoff/ufr_1500.toml`).

**Release 1.3, both grades: SIGNOFF PASS from clean checkouts.** Release
1.3 fixes two faults at the ports: a port's bank words were freed only with
the read of a frame's last word, so back-to-back long frames of one port
were dropped for a full bank with the stream never stalled, and the
AXI4-Lite engine performed an access whose valids had fallen at the end of
its ready cycle (a master entering reset). The bench cases of run 32 fail
on the RTL of releases 1.1 and 1.2 and pass on the new RTL and on both
grades' routed netlists. Both grades are laid out again from the RTL in the
same outline, with every pin copied from release 1.1's layout. Every output
port whose net also drives logic inside the block has a buffer of its own,
so that the hand-off views agree with the layout (run 35). From fresh
clones with an empty build link and home folder, `make signoff
SIGNOFF_FLAGS="--record -j 4" THREADS=8` gave SIGNOFF PASS with 29 checks,
`make checks` passed and the hand-off read-back passed, for the 1.41 GHz
grade at commit afef2e0 (run 37) and for the 1.5 GHz grade at commit
c15cf3f (run 38). The 1.41 GHz grade's layout is the same at c15cf3f. The
release runs (`--release`) were not made.
Releases 1.1 (1.41 GHz) and 1.2 (1.5 GHz) carry the faults above; see
[Earlier releases](#earlier-releases).

## Targets

Each figure names the run and the commit that made it. Run records are in
`runs/`. Sign-off figures come from `signoff run` in runs 37 (1.41 GHz,
afef2e0) and 38 (1.5 GHz, c15cf3f), the rest from the project's own
measurements (`make checks`) in the same runs unless another run is named.

| Target | Limit | 1.41 GHz grade (run 37) | 1.5 GHz grade (run 38) |
|---|---|---|---|
| Setup, both modes, every corner | slack >= 0 at 709 / 666 ps | +44.8 ps | +21.1 ps |
| Hold, both modes, every corner | slack >= 0 | +7.1 ps | +5.1 ps |
| Core clock insertion at SS | <= 380 ps | 361.4 ps | 378.3 ps |
| Core clock skew at SS / FF | <= 60 ps | 55.8 / 39.7 ps | 56.2 / 42.3 ps (62.2 ps at SS without clock pads, run 36) |
| Lane insertion / spread at SS | <= 150 / 25 ps | at most 126.6 / 11.2 ps | at most 146.2 / 14.7 ps |
| Frozen: ports, pins, pin order, outline | as release 1.1 | frozen check passes; final outline and pins equal release 1.1's (run 33) | the same |
| Sustained load | at least 88.0% (82.7 to 83.8% at 0.666 ns) | 88.6% | 83.2% |
| First beat after the terminate's pop | at most 13 cycles | 9 to 11 cycles by schedule (interface specification); bench latency checks pass | the same |
| Idle cell power, TT / SS | <= 15% | 6.6% / 10.0% | 7.6% / 10.9% |
| Power at TT (sustained run) | none set | 129.5 mW | 132.0 mW |
| Static IR drop, worst rail | <= 3% | 1.16% | 0.58% |
| SLVT share | <= 25% | 0.0% | 0.0% |
| Starting utilization | 63% | 62.1% (frozen outline) | 62.1% |
| Die | 211.68 x 252.72 um | 211.68 x 252.72 um | the same |
| Four-state reset check | no control output unknown | passes, RTL and netlist | the same |
| Bench on RTL and routed netlist | every run passes | 18 of 18 bench items, 24 of 24 gate-level items | the same |
| Mutants caught | 85% of 30, 70% of 20 in control | 86.7%, 90.0% in control | 86.7%, 90.0% in control |
| Hand-off read-back | views within 5 ps of the layout | passes, at most 0.8 ps apart | passes, at most 0.9 ps apart (5.4 ps apart in run 34) |

The block is one flat level, so flat timing across a hierarchy does not
apply.

## Closed and open

Closed in release 1.3: bank words are freed as the drain reads them
(interface specification, Frame buffer and descriptors), so one port at
its full rate keeps every frame of any accepted length, and an AXI4-Lite
access is performed only at its handshake (interface specification, Access
rules). The reference model, the frame protocol model and its decisions 5
and 7 follow the new release (`make model`: 183,300 states, every planted
fault caught). The interface specification and plan were corrected where
they were wrong or ambiguous, among them the largest frame length at which
every port at its full rate loses no frame for a full bank: 2,928 octets
(plan, Throughput; run 32). The hand-off read-back miss of run 34 was
traced to the views' writer, which times each input check with every
output at its largest load (46 fF): every output port whose net also drives
logic inside the block now has a buffer of its own, and the views time
gate inputs on one net one by one, as the sign-off timer does (run 35).

Open, and known weaknesses:

- The release runs (`--release`) of release 1.3 were not made.
- The 1.5 GHz grade's core insertion at SS keeps 1.7 ps and its skew
  3.8 ps to their limits, and both rest on the clock pad stage's floor,
  which had to rise from 310 to 322 ps (run 36). The 1.41 GHz grade's skew
  keeps 4.2 ps and rests on its own pad thresholds.
- The frozen check compares each final layout with its own floorplan. That
  its pins are release 1.1's rests on the floorplan's copy from
  `flow/pins_release_1_1.def`, which fails on a missing or extra pin, and
  on the comparison recorded in run 33.
- Six mutants of the sign-off draw survive (run 32): four keep a clock gate
  or a memory enable open (power only, invisible at the ports), one holds
  a wake term of the pipeline gate, and one inverts a busy term; the idle
  power check was not shown to fail on them.
- The bench's reference model bounds the drain's read-ahead at 16 beats
  with the stream held, while the block holds at most five, so its
  `FREE_WORDS` checks accept a wider range than the block can show.
- No bench check times the 10- and 11-cycle first-beat cases of
  back-to-back frames.
- The starting utilization is 62.1%, below the requirements' 63%, because
  the frozen outline is kept; the utilization check passes within its 1%
  band.
- The memories have a typical-only timing view with a 10% derate, and
  their power and the IR drop rest on that view and on their stated power:
  those figures are estimates (`doc/integration.rst`, Power).
- The kit has no LVS deck: the sign-off lvs check traces the GDS's metal
  and vias to the cells' pins and extracts no device. Its DRC deck runs on
  a sample of the die's windows.

## Earlier releases

Release 1.2 (1.5 GHz grade) is commit 08795b0, signed off in runs 30 and
31 (SIGNOFF PASS, 29 checks; release run 30 checks). Release 1.1 (1.41
GHz) is commit cc34bdd, a functional patch of 72 cells on the routed
layout of release 1.0, signed off in runs 21 and 22. Release 1.0 is commit
26e7bc6 (runs 16 and 17). Their figures are in those runs' records and in
`runs/signoff.csv`. Release 1.1's patch stage, the rebuild of release
1.0's base and the comparisons of both releases with their sign-off builds
(`make check-base`, `make check-1410`) run at commit 672bcc1; their
scripts (`flow/patch.tcl`, `flow/eco/`, `tools/synth_patch.tcl`) stay in
the tree, outside the build and CI.

## RTL freeze

The RTL was frozen at commit 8bde3a5 (the descriptor queue depth set to
24). From then on a change to the RTL needs a reason from a report, a
review or a failing test, named in its commit. Two changes followed: the
root clock gates of commit 95b33a8, for the idle power report of run 07
(56.1% of full load against 15%), with the plan's idle clock gating section
and rows G1 to G7 of the design review; and the drop cause order of the
block decoder in commit f430ba1, for the failing cut-frame cases of run 18
and row P1 of the design review, released as a functional ECO (1.1); and
the bank-word release and the AXI4-Lite handshake in commit 6803be9, for
the failing cases of run 32 (1.3).

## Building

You need the installed sign-off command `signoff`, which is the project's
sign-off and is required, and the team's synthesis, layout, simulation and
equivalence tools. `tools/README.rst` names them, gives their versions and
says which tool runs each step. The ASAP7 platform is read from
`$FLOW_HOME` (default `/opt/orfs/flow`).

| Command | What it does |
|---|---|
| `make` | Both grades: the 1.41 GHz grade as below, then the 1.5 GHz grade (`make GRADE=1500`) |
| `make build` | Synthesis, then floorplan (the frozen outline, pins copied from `flow/pins_release_1_1.def`), power grid, scan flop swap and stitching, placement, clock trees, routing, the clock pad stage, the ECO stage and fill in `build/pnr`, GDS, the hand-off views and the picture |
| `make test` | The test command, which CI runs: lint, the sign-off command's lock, design, bench and coverage checks, the root gate assertions on their bad case, mutants, synthesis with its equivalence proof, the layout with the early sign-off run on its placement, the floorplan and scan check with its bad case, the scan shift simulation with its bad case, the sign-off command's routing, slack and frozen checks on the final layout, and the equivalence proof of the routed netlist; then the same for the 1.5 GHz grade (`make ci-grade GRADE=1500`, without the coverage, mutant and bad cases) |
| `make sim-TEST` | One testbench run in the simulator, for example `make sim-sustained` |
| `make model` | The two protocol models (needs the Debian package rumur), outside CI; `make model-faults` shows every planted fault caught |
| `make handoff` | The hand-off views in `build/handoff` (GDS, LEF, Liberty, SPEF and SDC per corner, netlist, scan chains, lane and idle power reports, manifest); `make check-handoff` reads them back against the routed layout, and `make check-handoff-bad` shows that check failing on a bad view |
| `make GRADE=1500` | The 1.5 GHz grade alone, in `build/g1500`; any other target takes `GRADE=1500` the same way (`make checks GRADE=1500`, `make handoff GRADE=1500`) |
| `make grade-gap` | Times the 1.41 GHz layout with the 1.5 GHz grade's clocks and writes the failing endpoints by class |
| `make signoff` | The whole sign-off, then the project's own measurements (`make checks`: reset check in four states, lane and clock reports, idle power ratio, SLVT share, utilization; `make checks-bad` shows each failing on its bad case), then the hand-off and its read-back; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |

`build/` holds every result and is not committed. Stages rerun when the
content of their inputs changes.

## Contents

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `ufr` |
| `tb/` | Self-checking testbench, reference model, the project's models of the memories and the clock gate cell, and the list of open items (`tb/pending`) |
| `model/` | Murphi models of the frame protocol and the counter pipeline |
| `constraints/` | One SDC for each mode (`func`, `shift`) and the layout flow's SDC, for each grade (`ufr_1500_*` for the 1.5 GHz grade) |
| `design.json`, `design_1500.json` | Design descriptions that the sign-off configurations name, one for each grade |
| `flow/` | Layout stages: floorplan, power grid, scan swap, placement with scan stitching, clock trees with the root gates, routing, the clock pad stage, the ECO stage, final views, hand-off constraints, GDS merge, picture; the pin reference of release 1.1 and its generator; release 1.1's patch stage and `flow/eco/` (the patch logic, the reverse patch to the RTL of release 1.0 and the hashes of both releases), which run at commit 672bcc1 |
| `checks/` | Floorplan and scan check, and the project's own measurements (lane and clock reports, idle power, SLVT share, utilization) |
| `tools/` | Tool commands, synthesis script, the grade's rules (`tools/grade.mk`) and tool notes |
| `signoff/` | Sign-off configurations of both grades and their locked limits |
| `doc/` | Plan, interface specification, design review, protocol models, integration notes for the chip |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/cases/` | Inputs that the project's own checks must fail on |
