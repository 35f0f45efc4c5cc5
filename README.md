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

The base revision is **signed off**: the whole sign-off run S3 on layout R3
(commit `25eadd0`) ended with SIGNOFF PASS (28 checks passed; lock, frozen,
antenna, rebuilt, levels and record not applicable), and the project's own
checks and simulations pass on the same layout. `make signoff` from a clean
checkout of commit `df5e3cc` rebuilt that layout and gave SIGNOFF PASS again
(S4, record included), with all own checks passing. `runs/signoff.rst` keeps the
record, and `runs/signoff.csv` the figures that later runs are held to. The
two functional changes after netlist freeze are not made yet. The testbench
gained checks after S3 (commit `12385de`); lock, design, bench, coverage and
mutants passed again on it, and no whole run was made after that.

| target | specification | measured | run |
| --- | --- | --- | --- |
| selection pass, measured workload | at most 3,072 cycles | 2,896 cycles | S3 bench, LANES 4 |
| selection pass, 4-subchannel pool | at most 3,072 cycles | 2,120 cycles | S3 bench |
| coverage | 90% lines and branches | 99.4% lines, 98.7% branches | S3 |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 90.0% | `make function` at `12385de` |
| size | about 80,000 cells | 99,402 cells after synthesis | S3 |
| outline | 1.5:1 from 56% utilization | die 282.096 x 187.92 um, frozen | R3 |
| core clock, setup at SS | 813.8 ps | +13.9 ps | S3 |
| hold at SS and FF | 8 ps uncertainty | +17.9 ps and +4.0 ps | S3 |
| clk_core insertion, own measure with memories | at most 380 ps | 287.8 ps SS, 197.0 ps FF | R3 |
| clk_core skew, own measure with memories | at most 60 ps | 47.9 ps SS, 45.0 ps FF | R3 |
| clk_core latency and skew, sign-off's registers | | 253.5 ps mean, 32.9 ps | S3 |
| SLVT share | at most 25% of cells | 4.6% | R3 |
| static IR drop | at most 2.5% per rail | 2.10% VDD, 2.14% VSS (estimate) | S3 |
| DRC and LVS | no class beyond a stock block's | 0 markers beyond stock, LVS clean | S3 |
| router violations | none | 0 | S3 |
| equivalence with the RTL | proved | synthesized, placed and final netlists | S3, `make equiv` |
| scan chains | 16, shift through every chain | 16 of 16 shift back | R3, `make scan-sim` |
| outputs after reset from unknown state | none unknown | 22 of 22 checks | R3, `make reset-sim` |

The figures come from layout R3, built from commit `e59c673` and unchanged
since, with sign-off runs S2 and S3 (commit `25eadd0`, the same figures), and
the runs named in `runs/`, which keeps the table of runs and a record of each.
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
- The whole sign-off of the base revision (S3, SIGNOFF PASS), IR drop
  included after the grid change of `runs/ir.rst`.

### Open

- The two functional changes after netlist freeze.
- One surviving mutant, the crossbar pointer of map bank 1, which changes
  only the update order that the specification leaves free; two more that
  the command lists are proved equivalent in `tests/mutants` (`tb/README.rst`).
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
