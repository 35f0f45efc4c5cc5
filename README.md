# sre: sidelink sensing and resource-exclusion engine

`sre` is the sensing and resource-exclusion engine of one sidelink carrier of
an automotive V2X modem. It keeps the reservations and RSSI that the
demodulator reports, and on each MAC request it projects the reservations into
the selection window, excludes the candidates they block, raises the threshold
until at least 20% of the candidates survive, and returns the best 64. It is
one flat ASAP7 partition with 24 SRAM macros, clocked at 1228.8 MHz, with
AHB-Lite registers on a 250 MHz fabric clock.

![placed layout](doc/images/placed.png)

The picture is the placed design of run P5 (`runs/placement.rst`): the
reservation table along the south edge, the RSSI history along the north
edge, the margin map across the middle, and the sorter, threshold unit and
sequencer in the east.

## Status

The design is **not signed off**. The whole flow runs from RTL to a routed
GDS on the outline frozen at RTL freeze. The last whole sign-off run, S2 on
layout R3, passed every check that judges the design (27 passed) and failed
only on bookkeeping: two pending rows for an IR drop that now passes, and a
missing `runs/signoff.csv`. The rows were removed; the record of a run with
`--record` is not committed yet (`runs/signoff.rst`).

| target | specification | measured | run |
| --- | --- | --- | --- |
| selection pass, measured workload | at most 3,072 cycles | 2,896 cycles | S2 bench, LANES 4 |
| selection pass, 4-subchannel pool | at most 3,072 cycles | 2,120 cycles | S2 bench |
| coverage | 90% lines and branches | 99.4% lines, 98.7% branches | S2 |
| mutants | 85% of 30, 70% of 20 in control | 93.3%, 90.0% | S2 |
| size | about 80,000 cells | 99,402 cells after synthesis | S2 |
| outline | 1.5:1 from 56% utilization | die 282.096 x 187.92 um, frozen | R3 |
| core clock, setup at SS | 813.8 ps | +13.9 ps | S2 |
| hold at SS and FF | 8 ps uncertainty | +17.9 ps and +4.0 ps | S2 |
| clk_core insertion, own measure with memories | at most 380 ps | 287.8 ps SS, 197.0 ps FF | R3 |
| clk_core skew, own measure with memories | at most 60 ps | 47.9 ps SS, 45.0 ps FF | R3 |
| clk_core latency and skew, sign-off's registers | | 253.5 ps mean, 32.9 ps | S2 |
| SLVT share | at most 25% of cells | 4.6% | R3 |
| static IR drop | at most 2.5% per rail | 2.10% VDD, 2.14% VSS (estimate) | S2 |
| DRC and LVS | no class beyond a stock block's | 0 markers beyond stock, LVS clean | S2 |
| router violations | none | 0 | S2 |
| equivalence with the RTL | proved | synthesized, placed and final netlists | S2, `make equiv` |
| scan chains | 16, shift through every chain | 16 of 16 shift back | R3, `make scan-sim` |
| outputs after reset from unknown state | none unknown | 22 of 22 checks | R3, `make reset-sim` |

The figures come from commit `e59c673` (layout R3, sign-off run S2) and the
runs named in `runs/`, which keeps the table of runs and a record of each.
Power and IR drop are estimates, since the memories' power is the specified
3.0 and 1.8 mW and their Liberty.

### RTL freeze

The RTL is frozen. At freeze the synthesized netlist has 99,426 cells with
14,781 um2 of cells and 13,483 um2 of memories, and the outline is the 1.5:1
die that 56% utilization gives: die 282.096 x 187.92 um (53,011 um2), core
277.776 x 183.60 um (51,000 um2). `doc/plan.rst` derives it. A later RTL
change needs a reason from a report, a review or a failing test.

### Closed

- Specification of ports, registers and pass rules (`doc/interface.rst`),
  the plan (`doc/plan.rst`) and the review table (`doc/design_review.rst`).
- Reference model (`model/`) with unit tests, and generated test cases
  (`tests/cases/`).
- Full RTL at LANES 4, chosen by the rule in `runs/lanes.rst`, and frozen.
- Self-checking testbench (`tb/`), gate-level scan shift and four-state
  reset testbenches (`tb/gate/`).
- Constraints for `func` and `shift`, synthesis, floorplan, scan flops and
  chains, taps, supply grid, placement with spare-gate islands, clock tree,
  routing, fill and GDS.
- Every design check of the whole sign-off run S2, IR drop included after
  the grid change of `runs/ir.rst`.

### Open

- A whole sign-off run with `--record`, and its `runs/signoff.csv`.
- The two functional changes after netlist freeze.
- Four surviving mutants, listed in `tb/README.rst`.
- About 11,000 hold buffers, mostly on scan shift paths and memory inputs.

## Using it

| command | what it does |
| --- | --- |
| `make check` | the test command: model tests, function sign-off, flow to GDS, early sign-off, equivalence, floorplan and route checks, scan and reset simulations |
| `make place`, `make final` | the flow to placement, or to the routed GDS, under `build/sre/` |
| `make function` | `signoff` checks lock, design, bench, coverage and mutants |
| `make early` | `signoff run --early` on the placed design |
| `make equiv` | equivalence of the synthesized netlist, or of `NETLIST=`, with the RTL |
| `make signoff` | flow to GDS, the whole sign-off run and the own checks (outside CI; run it alone) |
| `make scan-sim`, `make reset-sim` | gate-level scan shift and four-state reset simulations of the final netlist |
| `make bench-sim` | the testbench runs of the sign-off configuration in the simulator |
| `make cases` | writes `tests/cases/*.hex` again from the model |

`build/` may be a link to a cache folder; every result in it is rebuilt from
the committed files.

## Tools

The project needs the sign-off command `signoff`, which is the project's
sign-off (only SIGNOFF PASS counts), the ASAP7 platform under `$FLOW_HOME`,
Verilator, OpenROAD, Python 3 with pytest, and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, which says
which tool runs each step. `.ci/run` installs pytest if it is missing and
runs `make check`.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` models of the two memory macros |
| `tb/` | top-level testbench |
| `model/` | reference model and its unit tests |
| `tests/` | case generator, generated cases, planted faults |
| `constraints/` | SDC by mode |
| `flow/` | layout scripts and settings by stage |
| `tools/` | synthesis script, stage runner, tool versions |
| `signoff/` | sign-off configuration and the specification's limits |
| `scripts/` | test command and own checks |
| `runs/` | table of runs and their records |
| `doc/` | plan, interface, units, design review |
