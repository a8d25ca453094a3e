# ufr: upstream frame reassembly block

`ufr` rebuilds the Ethernet frames of the eight PON ports of a 10G-EPON OLT
from the corrected 64b/66b blocks of its two FEC decoder lanes, stores each
frame in its port's bank, drops every frame that touches an uncorrectable
codeword or fails a check, and streams the good frames to the packet buffer
on a 128-bit valid/ready interface. It is one flat block in ASAP7 at
1.41 GHz, with 24 SRAM macros.

![Placed layout](doc/layout.png)

The picture is the placed layout of commit 6d75c98, drawn by `make picture`
(flow/picture.tcl, reduced for this page): frame banks on the south edge,
LLID tables and counter banks in the north-east, logic in the centre.

**Status: not signed off.** The design is placed at full size; clock trees,
routing, GDS and the whole sign-off run are not done yet. Open items are in
`signoff/pending` and below.

## Targets

Each figure names the run and the commit that made it. Run records are in
`runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) | 709 ps, slack >= 0 | +17.2 ps after placement | 02_first_placement, 6d75c98 |
| Uncertainty | setup 21 ps, hold 8 ps | in both mode constraints; sdc check passes | early sign-off, 6d75c98 |
| Port budgets | as specified | sdc and constrained checks pass | early sign-off, 6d75c98 |
| Sustained load, both lanes at peak | at least 88.0% | 88.6% | bench `sustained`, 0697e0b |
| First beat after the terminate's pop | at most 13 cycles | 9 cycles by schedule; at most 19.1 from the lane pins in the bench (bound 20) | bench `sustained`, 0697e0b |
| Utilization at the floorplan | 63% | 62.9% | 02_first_placement, 6d75c98 |
| Core aspect | 1.2 tall to 1 wide | 1.202 (203.04 x 244.08 um) | 02_first_placement, 6d75c98 |
| Placed cells | about 85,000 | 56,516 | 02_first_placement, 6d75c98 |
| SRAM macros | 24 | 24 | 02_first_placement, 6d75c98 |
| SLVT share | at most 25% | 0% after synthesis | 01_first_synthesis, d10ac21 |
| RTL coverage | 90% lines and branches | 99.0% lines, 97.7% branches | sign-off coverage, 0697e0b |
| Mutants caught | 85% of 30, 70% of 20 in control | 80% (24 of 30), control met | sign-off mutants, 0697e0b |
| Lane clock trees | insertion <= 150 ps, spread <= 25 ps | not measured yet | |
| Core clock tree | insertion <= 380 ps, skew <= 60 ps | not measured yet | |
| Idle power | at most 15% of full load | not measured yet | |
| Static IR drop | at most 3% per rail | not measured yet | |
| Signal layers | M1 to M7 | set in the flow; not routed yet | |

The block is one flat level, so flat timing across a hierarchy does not
apply.

## Building

You need the installed sign-off command `signoff`, which is the project's
sign-off and is required, and the team's synthesis, layout, simulation and
equivalence tools. `tools/README.rst` names them, gives their versions and
says which tool runs each step. The ASAP7 platform is read from
`$FLOW_HOME` (default `/opt/orfs/flow`).

| Command | What it does |
|---|---|
| `make` | Synthesis, floorplan, power grid, scan flop swap, placement and the picture |
| `make test` | The test command, which CI runs: lint, the sign-off command's lock, design, bench and coverage checks, mutants, synthesis with its equivalence proof, the layout to placement, the early sign-off run on the placed design and the floorplan check with its bad case |
| `make sim-TEST` | One testbench run in the simulator, for example `make sim-sustained` |
| `make model` | The two protocol models (needs the Debian package rumur), outside CI |
| `make signoff` | The whole sign-off |

`build/` holds every result and is not committed. Stages rerun when the
content of their inputs changes.

## Contents

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `ufr` |
| `tb/` | Self-checking testbench, reference model, and the project's models of the memories and the clock gate cell |
| `model/` | Murphi models of the frame protocol and the counter pipeline |
| `constraints/` | One SDC for each mode (`func`, `shift`) and the layout flow's SDC |
| `flow/` | Layout stages: floorplan, power grid, scan swap, placement, picture |
| `checks/` | Floorplan and scan check of the placed design |
| `tools/` | Tool commands, synthesis script and tool notes |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Plan, interface specification, design review, protocol models |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/cases/` | Inputs that the project's own checks must fail on |

## Open items

- Clock trees, routing, GDS, hand-off views and the whole sign-off in both
  modes are not done.
- Scan chains are swapped but not stitched.
- The mutant bar is missed (24 of 30 caught, 26 needed); the survivors get
  directed tests.
- Idle power, IR drop, lane and core clock trees are not measured.
