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

The design is **not signed off**. The RTL, testbench, constraints and flow
through placement are in place; the clock tree, scan stitching, routing, GDS
and the full sign-off run are not done yet.

| target | specification | measured | run |
| --- | --- | --- | --- |
| selection pass, measured workload | at most 3,072 cycles | 2,896 cycles | bench `test=workload`, LANES 4 |
| selection pass, 4-subchannel pool | at most 3,072 cycles | 2,120 cycles | bench `test=narrow` |
| testbench on RTL | 12 runs pass | 12 of 12 pass | `make function` |
| coverage | 90% lines and branches | 99.4% lines, 98.7% branches | signoff coverage |
| size | about 80,000 cells | 99,426 cells after synthesis | P5, P6 |
| outline | 1.5:1 from 56% utilization | die 282.10 x 187.92 um (1.501) | P5 floorplan |
| core clock, setup at SS | 813.8 ps | WNS +37.6 ps at placement, ideal clocks | P6 |
| hold at SS | 8 ps uncertainty | +24.9 ps at placement, ideal clocks | P5 |
| SLVT share | at most 25% of cells | 7.2% | P5 |
| insertion delay, skew | 380 ps, 60 ps | not built | |
| static IR drop | 2.5% per rail | not run | |
| routing, DRC, LVS | clean | not run | |

The figures come from commit `38dec8b` and the runs named; `runs/` keeps
the table of runs and a record of each.

### Closed

- Specification of ports, registers and pass rules (`doc/interface.rst`),
  the plan (`doc/plan.rst`) and the review table (`doc/design_review.rst`).
- Reference model (`model/`) with unit tests, and generated test cases
  (`tests/cases/`).
- Full RTL at LANES 4, chosen by the rule in `runs/lanes.rst`.
- Self-checking testbench (`tb/`); the sign-off checks lock, design, bench,
  coverage and mutants pass.
- Constraints for `func` and `shift`, synthesis, floorplan, scan flop swap,
  taps, power grid and placement within the timing aim, with spare-gate
  islands beside the map banks and the registers, and 72 ps of slack kept on
  the map merge path (60 ps needed).

### Open

- Scan chain stitching, clock tree, routing, GDS, and the full sign-off run in
  both modes (`signoff/pending` is empty because no full run has been made).
- Equivalence of the layout netlist with the RTL.
- The two functional changes after netlist freeze.

## Using it

| command | what it does |
| --- | --- |
| `make check` | the test command: model tests, function sign-off, flow through placement, early sign-off, floorplan check |
| `make place` | synthesis, floorplan and placement under `build/sre/` |
| `make function` | `signoff` checks lock, design, bench, coverage and mutants |
| `make early` | `signoff run --early` on the placed design |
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
