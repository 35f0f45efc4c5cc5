# sre: sidelink sensing and resource-exclusion engine

`sre` is the sensing and resource-exclusion engine of one sidelink carrier of
an automotive V2X modem. It keeps the reservations and RSSI that the
demodulator reports, and on each MAC request it projects the reservations into
the selection window, excludes the candidates they block, raises the threshold
until at least 20% of the candidates survive, and returns the best 64. It is
one flat ASAP7 partition with 24 SRAM macros, clocked at 1228.8 MHz, with
AHB-Lite registers on a 250 MHz fabric clock.

![routed layout R4, cells by unit](doc/images/routed.png)

The picture is the signed-off routed layout R4 (commit `eac40bf`), drawn from
its final DEF by `flow/routed_image.py`: cells coloured by unit, memories
with their bank names, pins by interface. The reservation table runs along
the south edge, the RSSI history along the north edge and the margin map in
four pairs across the middle, inside the intake; evaluation and the RSSI
average lie east of the map, and the sorter, threshold unit, sequencer and
registers in the east. `runs/images/routing.png` shows the wiring use over
the die.

## Status

The base revision is **signed off** and its netlist is frozen. The whole
sign-off run S5, `make signoff` from a clean checkout of commit `eac40bf`
with the lock beside it and `--record`, ended with SIGNOFF PASS (29 checks
passed, lock among them; frozen, antenna, rebuilt, levels and record not
applicable), and all seven steps of `make signoff` passed, the own checks
and simulations included (`runs/signoff.rst`). The two functional changes
after netlist freeze are specified, reviewed and tested on RTL, but their
layout stages are not finished and they are not signed off.

| target | specification | measured | run |
| --- | --- | --- | --- |
| selection pass, measured workload | at most 3,072 cycles | 2,896 cycles | S5 bench, LANES 4 |
| selection pass, 4-subchannel pool | at most 3,072 cycles | 2,120 cycles | S5 bench |
| coverage | 90% lines and branches | 99.4% lines, 98.7% branches | S5 |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 90.0% | S5 |
| size | about 80,000 cells | 99,402 cells after synthesis | S5 |
| outline | 1.5:1 from 56% utilization, at most 53,012 um2 | die 282.096 x 187.92 um, 53,011 um2 | S5 |
| core clock, setup at SS | 813.8 ps | +15.9 ps (func), +589.5 ps (shift) | S5 |
| hold at SS and FF | 8 ps uncertainty | +14.7 ps and +6.9 ps (both modes) | S5 |
| clk_core latency and skew, sign-off's registers | at most 380 ps, 60 ps | 279.3 ps mean, 46.5 ps | S5 |
| clk_core insertion and skew over registers, own measure | at most 380 ps, 60 ps | 311.3 ps SS, 203.1 ps FF; 50.9 ps, 35.5 ps | R4 |
| memory clock pins, own measure | no later than the latest register, at most 60 ps before the earliest | 235.2 to 259.3 ps SS, 158.1 to 180.5 ps FF | R4 |
| SLVT share | at most 25% of cells | 6.7% | R4 |
| static IR drop | at most 2.5% per rail | 2.10% VDD, 2.14% VSS (estimate) | S5 |
| DRC | no class beyond a stock block's | 0 markers beyond stock, on the 111 of the die's 551 windows that the command drew | S5 |
| LVS | clean | clean; metal and vias traced to the cells' pins, since the kit has no LVS deck | S5 |
| router violations | none | 0 | S5 |
| equivalence with the RTL | proved | synthesized and final netlists proved; in `rtl` 624 of 67,681 compare points rest on 20,000 random cycles | S5, `make equiv` |
| scan chains | 16, shift through every chain | 16 of 16 shift back | S5 steps, `make scan-sim` |
| outputs after reset from unknown state | none unknown | every output known, ID and CONFIG read back | S5 steps, `make reset-sim` |
| map merge margin for the first change | at least 60 ps (design review) | 89.8 to 109.6 ps by bank | S5 (`runs/paths.rst`) |

S5 ran on layout R4, which the flow of commit `eac40bf` builds (R4 itself
was first built in `build/sre` from commit `a6ce538`, with the same DEF and
netlist). The own measure and the SLVT share come from R4's final reports.
Power is 204.2 mW on the workload, 171.3 mW of it in the memories; power and
IR drop are estimates, since the memories' power is the specified 3.0 and
1.8 mW and their Liberty is typical only.

### Netlist freeze

The netlist is frozen at commit `eac40bf`, and its routed database
`build/sre/final.odb` (layout R4, rebuilt by `make final`) is the start of
both functional changes. A later change to the base needs a reason from a
report, a review or a failing test, and both changed revisions are then
rebuilt and signed off again. The RTL was frozen before (`doc/plan.rst`);
the outline is the 1.5:1 die that 56% utilization gives, die 282.096 x
187.92 um, core 277.776 x 183.60 um.

### Closed

- Specification of ports, registers and pass rules (`doc/interface.rst`),
  the plan (`doc/plan.rst`) and the review tables (`doc/design_review.rst`).
- Reference model (`model/`) with unit tests, and generated test cases
  (`tests/cases/`).
- Full RTL at LANES 4, chosen by the rule in `runs/lanes.rst`, and frozen.
- Self-checking testbench (`tb/`), gate-level scan shift and four-state
  reset testbenches (`tb/gate/`).
- Constraints for `func` and `shift`, synthesis, floorplan, scan flops and
  chains along the clock tree, taps, supply grid, placement with spare-gate
  islands, clock tree with the memories clocked ahead, routing, fill and GDS.
- Hold buffers cut from 11,176 to 4,610 (`runs/hold.rst`), with the map
  merge margin kept for the first change (`runs/paths.rst`).
- The whole sign-off of the base at netlist freeze (S5, SIGNOFF PASS).
- Both functional changes specified (`doc/interface.rst`, Revisions),
  reviewed (`doc/design_review.rst`), patched (`eco/`) and tested: each
  revision's testbench passes its 12 runs on the patched RTL and fails on
  the base RTL.
- Hand-off views (`make views`) and the integration note
  (`doc/integration.rst`).

### Open

- The layout stages of the two functional changes (`flow/eco1.tcl`,
  `flow/eco2.tcl`) are in progress and unrecorded. Their last runs on R4:
  ECO 1 added 200 cells and moved none, kept the merge path at 77.3 ps or
  more in every bank with 0 router violations, its netlist was proved equal
  to the patched RTL and partial sign-off runs passed (`runs/eco1.rst`);
  ECO 2 added 2 cells and used 19 spare gates, with 0 router violations, its
  netlist proved equal to the patched RTL and partial sign-off runs passing
  (`runs/eco2.rst`). Neither has a whole sign-off run, and the release run of
  all three revisions is not made.
- The read-back of the views (`make views-check`) fails: 3 ports at SS and
  11 at FF differ from the flat timing by more than 5 ps, from the resets'
  latency-free bound, long input nets lumped into the model's pin
  capacitance and three AHB read-data outputs (`runs/views.rst`).
- The crossbar pointer mutant of map bank 1 survives the mutant check,
  which simulates without assertions; the assertion `granted` reports it in
  three runs (`tb/README.rst`). Two more survivors are proved equivalent in
  `tests/mutants`.
- The testbench's 12 runs take 37 to 45 s in Verilator, against sign-off's
  guide of 40 s.
- The IR margin is 0.36 points, worst at map bank 5's register file.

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
| `make views`, `make views-check` | hand-off views under `build/sre/views/` (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode) and their read-back |
| `make eco1`, `make eco2` | a functional change on the frozen base's routed database, into `build/sre_eco1/` or `build/sre_eco2/` |
| `make eco1-bench`, `make eco2-bench` | a revision's testbench runs in sign-off, on the patched copy of the design |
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
| `doc/` | plan, interface, units, design review, integration note |
| `eco/` | patches of the two functional changes and their make targets |
