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
GDS, and the first whole sign-off run has been made on it; what it found open
is in `signoff/pending` and `runs/signoff.rst`. The RTL is not frozen yet.

| target | specification | measured | run |
| --- | --- | --- | --- |
| selection pass, measured workload | at most 3,072 cycles | 2,896 cycles | bench `test=workload`, LANES 4 |
| selection pass, 4-subchannel pool | at most 3,072 cycles | 2,120 cycles | bench `test=narrow` |
| testbench on RTL | 12 runs pass | 12 of 12 pass | `make function` |
| coverage | 90% lines and branches | 99.4% lines, 98.7% branches | `make function` |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 18 of 20 caught | `make function` |
| size | about 80,000 cells | 99,426 cells after synthesis | P6 |
| outline | 1.5:1 from 56% utilization | die 282.10 x 187.92 um (1.501) | P6 |
| core clock, setup at SS | 813.8 ps | WNS +11.6 ps routed (flow's own extraction) | R2 |
| hold at SS and FF | 8 ps uncertainty | +12.3 ps and +3.3 ps routed | R2 |
| clk_core insertion and skew | at most 380 ps and 60 ps | 287.8 ps and 49.4 ps at SS | R2 |
| SLVT share | at most 25% of cells | 7.2% at placement | P6 |
| router violations | none | 0 | R2 |
| equivalence with the RTL | proved | synthesized and placed netlists proved | `make equiv` |

The figures come from commit `fae0802` and the runs named in `runs/`, which
keeps the table of runs and a record of each.

### Closed

- Specification of ports, registers and pass rules (`doc/interface.rst`),
  the plan (`doc/plan.rst`) and the review table (`doc/design_review.rst`).
- Reference model (`model/`) with unit tests, and generated test cases
  (`tests/cases/`).
- Full RTL at LANES 4, chosen by the rule in `runs/lanes.rst`.
- Self-checking testbench (`tb/`); lock, design, bench, coverage and mutants
  pass in sign-off.
- Constraints for `func` and `shift`, synthesis, floorplan, scan flops and
  chains, taps, power grid, placement with spare-gate islands, clock tree,
  routing, fill and GDS, with timing met at SS and FF in the flow's own
  reports and 72 ps kept on the map merge path (60 ps needed).

### Open

- The items of `signoff/pending`, from the first whole sign-off run.
- RTL freeze and its outline, the scan shift simulation through every chain,
  the four-state reset simulation, and `make signoff` as one command over all
  of it.
- The two functional changes after netlist freeze.
- Four surviving mutants, listed in `tb/README.rst`.
- The register block is placed in the southeast, not under the AHB pins.

## Using it

| command | what it does |
| --- | --- |
| `make check` | the test command: model tests, function sign-off, flow to GDS, early sign-off, equivalence, floorplan and route checks |
| `make place`, `make final` | the flow to placement, or to the routed GDS, under `build/sre/` |
| `make function` | `signoff` checks lock, design, bench, coverage and mutants |
| `make early` | `signoff run --early` on the placed design |
| `make equiv` | equivalence of the synthesized netlist, or of `NETLIST=`, with the RTL |
| `make signoff` | the whole sign-off run on the routed design |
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
