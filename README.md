# ufr: upstream frame reassembly block

`ufr` rebuilds the Ethernet frames of the eight PON ports of a 10G-EPON OLT
from the corrected 64b/66b blocks of its two FEC decoder lanes, stores each
frame in its port's bank, drops every frame that touches an uncorrectable
codeword or fails a check, and streams the good frames to the packet buffer
on a 128-bit valid/ready interface. It is one flat block in ASAP7 at
1.41 GHz, with 24 SRAM macros.

![Routed layout](doc/layout.png)

The picture is the routed layout of commit f2d6256 with its M4 and M5
wiring, drawn by `make picture` (flow/picture.tcl, reduced for this page):
frame banks on the south edge, LLID tables and counter banks in the
north-east, lane pins on the west edge, stream pins on the east edge.

**Status: not signed off.** The layout is routed, streamed to GDS and
judged by the whole sign-off command in both modes; the items that fail are
listed in `signoff/pending` and under Open items below.

## Targets

Each figure names the run and the commit that made it. Run records are in
`runs/`. Flow figures come from the layout stages' own reports; sign-off
figures from `signoff run signoff/ufr.toml`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, both modes, every corner | 709 ps, slack >= 0 | +22.8 ps (sign-off); +24.6 ps at SS by the flow | 06_first_signoff, f2d6256 |
| Hold, both modes, every corner | slack >= 0 | +4.7 ps (sign-off); +5.7 ps at FF by the flow | 06_first_signoff, f2d6256 |
| Uncertainty | setup 21 ps, hold 8 ps | in both mode constraints; sdc check passes | 06_first_signoff, f2d6256 |
| Lane clock insertion to the capture flops | <= 150 ps | 119.6 / 116.2 ps rise, 128.2 / 125.0 ps fall at SS (lane 0 / 1) | lane report, f2d6256 |
| Lane capture-flop spread | <= 25 ps | 7.3 / 6.4 ps at SS | lane report, f2d6256 |
| Lane window slack at SS, setup / hold | >= 0 | +81.0 / +33.3 ps lane 0, +80.8 / +42.5 ps lane 1 | lane report, f2d6256 |
| Lane window slack at FF, setup / hold | >= 0 | +96.1 / +73.3 ps lane 0, +95.6 / +78.0 ps lane 1 | lane report, f2d6256 |
| Core clock insertion delay | <= 380 ps | 310.5 ps latest, 287.0 ps mean at SS (flow) | 06_first_signoff, f2d6256 |
| Core clock skew | <= 60 ps | 47.6 ps at SS (flow) | 06_first_signoff, f2d6256 |
| Control clock against core | edge-aligned | 278.4 ps mean against 287.0 ps at SS (flow) | 06_first_signoff, f2d6256 |
| Sustained load, both lanes at peak | at least 88.0% | 88.6% | bench `sustained`, 8bde3a5 |
| First beat after the terminate's pop | at most 13 cycles | 9 cycles by schedule; at most 19.1 from the lane pins in the bench (bound 20) | bench `sustained`, 0697e0b |
| Utilization at the floorplan | 63% | 63.8% after placement; 62.9% at the floorplan | 02_first_placement, 6d75c98 |
| Core aspect | 1.2 tall to 1 wide | 1.202 | 02_first_placement, 6d75c98 |
| Routed cells (no taps or fill) | about 85,000 planned (an estimate), at most 170,000 | 78,697 | 06_first_signoff, f2d6256 |
| SRAM macros | 24 | 24 | 06_first_signoff, f2d6256 |
| Die and core | | die 211.68 x 252.72 um (53,496 um2), core 207.36 x 248.40 um (51,508 um2) | 06_first_signoff, f2d6256 |
| Router violations | 0 | 0; sign-off routing, drc and lvs pass | 06_first_signoff, f2d6256 |
| SLVT share | at most 25% | 0% of the routed cells | SLVT share check, f2d6256 |
| Four-state reset check | no control output unknown | 0 unknown samples, RTL and synthesized netlist | xreset check, f2d6256 |
| RTL coverage | 90% lines and branches | 99.8% lines, 98.3% branches | bench extension, ca1cad5 |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, control met (sign-off draw); 28 of 30 and 29 of 30 in two earlier draws at 20 descriptors | 06_first_signoff, f2d6256 |
| Idle standard-cell power | at most 15% of full load | 56.1% at TT, 57.4% at SS (missed) | idle power check, f2d6256 |
| Static IR drop | at most 3% per rail | ir check passes | 06_first_signoff, f2d6256 |
| Signal layers | M1 to M7 | routed on M1 to M7 | 06_first_signoff, f2d6256 |

The block is one flat level, so flat timing across a hierarchy does not
apply.

## RTL freeze

The RTL was frozen at commit 8bde3a5 (the descriptor queue depth set to
24). From then on a change to the RTL needs a reason from a report, a
review or a failing test, named in its commit. One change followed: the
root clock gates of commit 95b33a8, for the idle power report of run 07
(56.1% of full load against 15%), with the plan's idle clock gating section
and rows G1 to G7 of the design review.

## Building

You need the installed sign-off command `signoff`, which is the project's
sign-off and is required, and the team's synthesis, layout, simulation and
equivalence tools. `tools/README.rst` names them, gives their versions and
says which tool runs each step. The ASAP7 platform is read from
`$FLOW_HOME` (default `/opt/orfs/flow`).

| Command | What it does |
|---|---|
| `make` | Synthesis, floorplan, power grid, scan flop swap and stitching, placement, clock trees, routing, the ECO stage, GDS, the hand-off views and the picture |
| `make test` | The test command, which CI runs: lint, the sign-off command's lock, design, bench and coverage checks, the root gate assertions on their bad case, mutants, synthesis with its equivalence proof, the layout through routing and the ECO stage, the early sign-off run on the placed design, the floorplan and scan check with its bad case, the scan shift simulation with its bad case, the sign-off command's routing and slack checks on the routed layout, and the equivalence proof of the routed netlist |
| `make sim-TEST` | One testbench run in the simulator, for example `make sim-sustained` |
| `make model` | The two protocol models (needs the Debian package rumur), outside CI |
| `make handoff` | The hand-off views in `build/handoff` (GDS, LEF, Liberty, SPEF and SDC per corner, netlist, scan chains, lane and idle power reports, manifest); `make check-handoff` reads them back against the routed layout, and `make check-handoff-bad` shows that check failing on a bad view |
| `make signoff` | The whole sign-off, then the project's own measurements (`make checks`: reset check in four states, lane and clock reports, idle power ratio, SLVT share, utilization; `make checks-bad` shows each failing on its bad case), then the hand-off and its read-back; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |

`build/` holds every result and is not committed. Stages rerun when the
content of their inputs changes.

## Contents

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `ufr` |
| `tb/` | Self-checking testbench, reference model, and the project's models of the memories and the clock gate cell |
| `model/` | Murphi models of the frame protocol and the counter pipeline |
| `constraints/` | One SDC for each mode (`func`, `shift`) and the layout flow's SDC |
| `flow/` | Layout stages: floorplan, power grid, scan swap, placement with scan stitching, clock trees, routing, final views, GDS merge, picture |
| `checks/` | Floorplan and scan check, and the project's own measurements (lane and clock reports, idle power, SLVT share, utilization) |
| `tools/` | Tool commands, synthesis script and tool notes |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Plan, interface specification, design review, protocol models, integration notes for the chip |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/cases/` | Inputs that the project's own checks must fail on |

## Open items

- The whole sign-off of commit f2d6256 is recorded in
  `runs/06_first_signoff.rst`; the checks it failed are listed in
  `signoff/pending`.
- Idle power misses its limit by far (56.1% of full load against 15%):
  the clock trees above the clock gates and the ungated memory input
  registers keep running in idle.
- Gate-level runs of reset_core failed from one random start; the bench's
  reset wait is corrected, and the gate-level runs are not repeated yet.
