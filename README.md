# sre: sidelink sensing and resource-exclusion engine

`sre` is the sensing and resource-exclusion engine of one sidelink carrier of
an automotive V2X modem. It keeps the reservations and RSSI that the
demodulator reports, and on each MAC request it projects the reservations into
the selection window, excludes the candidates they block, raises the threshold
until at least 20% of the candidates survive, and returns the best 64. It is
one flat ASAP7 partition with 24 SRAM macros, clocked at 1228.8 MHz, with
AHB-Lite registers on a 250 MHz fabric clock.

![routed base layout E6, cells by unit](doc/images/routed.png)

The picture is the routed base layout E6 of the release run S14 (commit
`32af221`), drawn from its final DEF by `flow/routed_image.py`: cells
coloured by unit, memories with their bank names, pins by interface. E6 is
R5 with four cells added by the change after the freeze. The reservation table runs along the
south edge, the RSSI history along the north edge and the margin map in four
pairs across the middle, inside the intake; evaluation and the RSSI average
lie east of the map, and the sorter, threshold unit, sequencer and registers
in the east. `runs/images/routing.png` shows the wiring use over the die.

## Status

The design holds the base revision E6, which is the layout R5 of the netlist
frozen at `93de747` with one change made on its routed database after the
freeze (AHB transfers in the first two fabric cycles after a fabric reset
wait until the register logic is out of reset), the revisions eco1 and eco2
changed on E6, and eco3, which contains eco2 and is made in metal only on
eco2's layout. **The design is not signed off at the requirements'
targets**, because `clk_core`'s skew over every sink is 74.4 ps at SS
against the 60 ps limit, an own check's item listed in `signoff/pending`
(Open). The release run S14 of release 1.3, `make signoff` of commit
`32af221` in a fresh clone with an empty build folder and nothing else on
the machine, built the four layouts and gave SIGNOFF PASS with `--release`
for each name, and its own checks after them passed apart from that listed
item: 33 steps passed and 0 failed, in 2 hours 19 minutes
(`runs/signoff.rst`). No earlier release is signed off at the targets
either: releases 1.1 and 1.2 have layout R5, whose skew over every sink is
the same 74.4 ps, and the skew over every sink of release 1.0's layout R4
was not measured.

| name | verdict | checks | minutes | own checks after it |
| --- | --- | --- | --- | --- |
| `sre` | **SIGNOFF PASS** | 31 passed, record 18 of 18, frozen 5 of 5 against R5, goals 3 of 3 (eco_size 4), faults 8 of 8; antenna, rebuilt, levels not applicable | 33 | floorplan, route (with the listed skew miss), scan shift, reset, synthesis equivalence, views, views read-back: 7 of 7 |
| `sre_eco1` | **SIGNOFF PASS** | 31 passed, record 18 of 18, frozen 5 of 5, goals 3 of 3, faults 7 of 7; antenna, rebuilt, levels not applicable | 31 | route (with the listed skew miss), scan shift, reset, synthesis equivalence, views, views read-back: 6 of 6 |
| `sre_eco2` | **SIGNOFF PASS** | 31 passed, record 18 of 18, frozen 6 of 6, goals 3 of 3, faults 8 of 8; antenna, rebuilt, levels not applicable | 31 | the same 6 of 6 |
| `sre_eco3` | **SIGNOFF PASS** | 31 passed, record 18 of 18, frozen 10 of 10, goals 3 of 3 (eco_size 0), faults 8 of 8; antenna, rebuilt, levels not applicable | 31 | the same 6 of 6 |

### Targets against measured

Every figure is from S14 unless the run column names another source. E6
is the base layout, E7 and E8 the revisions' layouts on it, and E9 eco3's layout on E8 (`runs/README.rst`).

| target | specification | sre | sre_eco1 | sre_eco2 | sre_eco3 | run |
| --- | --- | --- | --- | --- | --- | --- |
| selection pass, measured workload | at most 3,072 cycles | 2,896 | 2,896 | 2,896 | 2,896 | bench, LANES 4 |
| selection pass, 4-subchannel pool | at most 3,072 cycles | 2,120 | 2,120 | 2,120 | 2,120 | bench |
| contended map banks, 8 passes | at most 3,072 cycles each | 2,717 | | | | `tb/README.rst` |
| coverage, lines and branches | 90% each | 99.4%, 98.7% | 99.4%, 98.7% | 99.4%, 98.7% | 99.4%, 98.7% | |
| mutants, all and control | 85% of 30, 70% of 20 | 96.7%, 95.0% | 96.7%, 95.0% | 96.7%, 95.0% | 96.7%, 95.0% | |
| testbench, 12 runs together | guide 40 s, aim 25 s | 7.6 s | 6.9 s | 8.8 s | 10.1 s | `rtl_simulation_s` |
| slowest gate-level run | at most 5 minutes; the check stops a run at 20 | 50.6 s | 46.0 s | 44.6 s | 46.1 s | `gatesim` logs |
| size | about 80,000 cells | 97,054 after synthesis of the RTL; 113,296 placed | 97,074 (resynthesized RTL) | 97,706 (resynthesized RTL) | 97,002 (resynthesized RTL) | |
| change after freeze | cells added plus moved at most 300 | on R5: 4 added, 0 moved, 0 resized; 10 nets rerouted | 200 added, 0 moved, 0 resized; 506 nets rerouted | 3 added, 0 moved, 0 resized; 42 nets rerouted | in metal only on eco2: 0 added, 0 moved, 0 resized; 43 nets rerouted | `frozen`, `goals` |
| frozen layout | unchanged | clock tree, ports, pins, pin order, outline of R5: 0 changes | clock tree, ports, pins, pin order, outline: 0 changes | the same, 0 changes beyond the 2 new flops that the configuration lists | base layers (cells, fill, taps), clock tree, ports, pins, pin order, outline, and V7, M8, V8, M9 against eco2: 0 changes | `frozen` |
| outline | 1.5:1 from 56% utilization, at most 53,012 um2 | die 282.096 x 187.92 um, 53,011 um2 | same | same | same | |
| core clock, setup at SS, func and shift | 813.8 ps | +16.6 ps, +511.8 ps | +16.6 ps, +511.8 ps | +16.6 ps, +511.8 ps | +16.6 ps, +511.7 ps | |
| hold at SS and FF, both modes | 8 ps uncertainty | +21.9 ps, +5.7 ps | +21.9 ps, +5.8 ps | +21.9 ps, +5.7 ps | +21.9 ps, +5.7 ps | |
| clk_core latency and skew, sign-off's registers | at most 380 ps, 60 ps | 262.6 ps, 41.0 ps | 262.8 ps, 41.1 ps | 262.6 ps, 41.0 ps | 262.5 ps, 41.2 ps | |
| port skew of clk_core, port registers | at most 40.69 ps (5% of the period) | 27.1 ps | 27.0 ps | 27.1 ps | 27.2 ps | |
| clk_core insertion and skew over every sink, own measure | at most 380 ps, 60 ps | 294.6 ps SS, 193.5 ps FF; **74.4 ps SS (miss, `signoff/pending`)**, 45.9 ps FF | 294.8 ps SS; 74.4 ps, 45.9 ps | 294.6 ps SS; 74.4 ps, 45.9 ps | 294.6 ps SS; 74.4 ps, 45.9 ps | flow's `final_clock.rpt`, route check |
| port buffers, own measure | within 5 um of the pin; input at most 2 fF | 4.06 um (`dmd_ctrl_data[4]`); 1.33 fF (`scan_en`) | same | same | same | route check |
| hand-off views against the flat block | within 5 ps | 0 ports beyond; -1.13 to +0.56 ps at SS, -0.34 to +0.17 ps at FF | 0 ports beyond, the same range | 0 ports beyond, -1.12 to +0.56 ps and -0.33 to +0.17 ps | 0 ports beyond, the same range as the base | `make views-check` |
| map merge margin, first change | at least 60 ps (design review) | 70.8 to 94.9 ps by bank (flow's timer) | 70.5 to 104.4 ps by bank (flow's timer) | | | R5, E3 (`runs/ports.rst`) |
| SLVT share | at most 25% of cells | 5.1% | 5.1% | 5.1% | 5.1% | route check |
| static IR drop, worst rail | at most 2.5% per rail | 2.13% (14.9 mV, VSS), estimate | 2.13% | 2.13% | 2.13% | |
| power, workload | estimate | 203.9 mW, 171.3 mW in memories | 203.9 mW | 203.9 mW | 203.9 mW | |
| DRC | no class beyond a stock block's | 0 beyond stock | same | same | same | |
| LVS | clean | clean; metal and vias traced to the cells' pins, no deck in the kit | same | same | same | |
| router violations, unrouted nets, wiring faults | none | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | route check |
| equivalence with the RTL | proved | layout netlist to synthesis: sign-off's `equiv`, 21,756 of 21,756 registers; synthesis to RTL: the equivalence checker | the same, 21,756 registers | the same, 21,758 registers | the same, 21,758 registers | sign-off's `equiv`, `make equiv`; the checker gives no verdict on the layout netlists (Open) |
| scan chains | 16, shift through every chain | 16 of 16 | 16 of 16 | 16 of 16, chain 15 at 579 flops | 16 of 16, chain 15 at 579 flops | own checks |
| outputs after reset from unknown state | none unknown | every output known | every output known | every output known | every output known | own checks |

Power and IR drop are estimates, since the memories' power is the specified
3.0 and 1.8 mW and their Liberty is typical only. The own clock measure and
the SLVT share come from the flow's final reports (`final_clock.rpt`,
`final_vt.rpt`) of each layout.

### Release 1.3

- Commit built by the release run: `32af221` (S14, 2026-12-25). The commits
  after it change documents and comments only.
- What changed from release 1.2:
  - AHB transfers in the first two fabric cycles after a fabric reset wait
    until the register logic is out of reset, with `ahb_hreadyout` high
    throughout the reset itself (`doc/interface.rst`, Resets). The change is
    made on R5's routed database (layout E6, Netlist freeze below), and the
    three revisions are laid out on it.
  - The route, final and change stages write a wiring report, which the
    route check requires at zero, and the test command runs the route check
    on every revision's layout.
  - `clk_core`'s skew is measured over every sink, memories included, and
    its miss at SS is listed (Open).
  - The layout netlists are proved equal to their syntheses by sign-off's
    `equiv` check, and the syntheses to the RTL by the equivalence checker
    (Open).
- GDS of the release: `build/sre/final.gds` and `build/sre_eco1/`,
  `build/sre_eco2/` and `build/sre_eco3/final.gds`, as `make signoff` writes
  them (not committed).
- Run records: `runs/signoff.rst` (S13, S13b, S14), `runs/ahb_reset.rst`,
  `runs/eco1.rst`, `runs/eco2.rst`, `runs/eco3.rst`, `runs/views.rst`,
  `runs/ports.rst`.
- Views: `make views` and `make views-eco1`, `views-eco2`, `views-eco3`
  write, into each layout's `views/` folder, `sre.gds`, `sre.lef`,
  `sre_slow.lib` and `sre_fast.lib`, `sre.v`, `sre_slow.spef` and
  `sre_fast.spef`, `sre_func.sdc` and `sre_shift.sdc`, and
  `sre_resets_slow.sdc` and `sre_resets_fast.sdc`. None is committed.
- Integration note: `doc/integration.rst`.

### Release 1.2 (superseded)

Release 1.3 supersedes release 1.2, which was built before the change of
the base. Its record follows as it was.


- Commit built by the release run: `e53cc67` (S12, 2026-12-24). The commits
  after it change documents only. The record rows of `sre_eco3` were written
  before it by a whole run with `--record` of `9305994`, which gave SIGNOFF
  PASS (`runs/signoff.rst`).
- What changed from release 1.1: revision eco3, which contains eco2, stores
  a pool size above 27 as 27, takes a window length above 256 as 256 and
  gives one empty beat for a window length of 0 (`doc/interface.rst`,
  Revisions). It is a stage in metal only on eco2's routed database
  (`flow/eco3.tcl`): 17 spare gates of the register island, no cell added,
  removed, moved or resized, fill and taps kept, and only the nets whose pins
  change routed again. It needs the masks of M1 to M7 and V1 to V6; V7, M8,
  V8 and M9 are unchanged (`runs/eco3.rst`). The spare gates left by island
  are in `doc/plan.rst`.
- GDS of the release: `build/sre/final.gds` and `build/sre_eco1/`,
  `build/sre_eco2/` and `build/sre_eco3/final.gds`, as `make signoff` writes
  them (not committed).
- Run records: `runs/signoff.rst` (S8 to S12, the record rows),
  `runs/eco3.rst`, `runs/ports.rst`, `runs/eco1.rst`, `runs/eco2.rst`,
  `runs/views.rst`, `runs/paths.rst`, `runs/hold.rst`.
- Views: `make views` and `make views-eco1`, `views-eco2`, `views-eco3`
  write, into each layout's `views/` folder, `sre.gds`, `sre.lef`,
  `sre_slow.lib` and `sre_fast.lib`, `sre.v`, `sre_slow.spef` and
  `sre_fast.spef`, `sre_func.sdc` and `sre_shift.sdc`, and
  `sre_resets_slow.sdc` and `sre_resets_fast.sdc`. None is committed.
- Integration note: `doc/integration.rst`.

### Release 1.1 (superseded)

Release 1.1 reproduced. `make signoff` of `a4673cd` (the release commit
`6325bc5` with documents after it) was run from a clean checkout with the
lock beside it and an empty build folder, on another machine of 15 cores with
nothing else running. It took 2 hours 4 minutes, and 25 steps passed, 0
failed. Its three DEF files equal S10's byte for byte. `sre` gave SIGNOFF
PASS with `--release`, 30 passed, in 2,080 s, `sre_eco1` SIGNOFF PASS, 31
passed, in 2,128 s, and `sre_eco2` SIGNOFF PASS, 31 passed, in 2,051 s, each
report with `release` true and no check left unrun. Its figures equal those
below. The bench's 12 runs took 11.2, 8.3 and 8.6 s by sign-off's measure,
and the slowest gate-level run 61.4, 59.3 and 48.6 s of wall time. Every own
check passed, the views and their read-back (0 ports beyond 5 ps) among them.
Release 1.2 supersedes it by adding revision eco3. Its record follows as it
was.

- Commit built by the release run: `6325bc5` (S10, 2026-12-24). The commits
  after it change documents only. The earlier runs S8 (`45a88bc`, which
  failed `sre_eco2` on one slew at the irq buffer) and S9 (`c7ecfa1`,
  `sre_eco2` alone after the fix) are kept in `runs/signoff.rst`.
- What changed from release 1.0: the port buffers stand at their pins
  (`runs/ports.rst`), hold repair keeps 6 ps more at the registers that the
  inputs reach, the views time each gate input on its own and bound the
  resets at the model's pins, their read-back passes and runs in
  `make signoff`, the reset sweep is 5 times shorter, the contended map banks
  catch the crossbar pointer mutant, and eco2 drives the irq buffer through
  a new `BUFx4`.
- Netlist freeze moved to R5 (below).
- GDS of the release: `build/sre/final.gds`, `build/sre_eco1/final.gds` and
  `build/sre_eco2/final.gds`, as `make signoff` writes them (not committed).
- Run records: `runs/signoff.rst` (S8, S9, S10, the record rows), `runs/ports.rst`,
  `runs/eco1.rst`, `runs/eco2.rst`, `runs/views.rst`, `runs/paths.rst`,
  `runs/hold.rst`.
- Views: `make views`, `make views-eco1`, `make views-eco2` write, into each
  layout's `views/` folder, `sre.gds`, `sre.lef`, `sre_slow.lib` and
  `sre_fast.lib`, `sre.v`, `sre_slow.spef` and `sre_fast.spef`,
  `sre_func.sdc` and `sre_shift.sdc`, and `sre_resets_slow.sdc` and
  `sre_resets_fast.sdc`. None is committed.
- Integration note: `doc/integration.rst`.

### Release 1.0 (superseded)

Release 1.0 did not reproduce. `make signoff` was run again from a clean
checkout of `62b0ca3` (the release commit's tree with documents after it),
with the lock beside it and an empty build folder, on a machine with as
many cores and as much memory as S7's, where each name's sign-off took 72
to 90 minutes against S7's 42 to 46:

- `sre`: SIGNOFF PASS, 30 passed, with the figures below exactly, in 72
  minutes.
- `sre_eco1`: SIGNOFF PASS, 31 passed, in 84 minutes.
- `sre_eco2`: SIGNOFF FAIL, 30 passed, `gatesim` failed, in 90 minutes. On
  the final netlist, the run `test=resets,seed=10,sweep_first=1,fabric_phase_ps=2100`
  from random start 3 gave no verdict within the check's 20 minutes. From
  start 1 the same run took 1,110 s for 545,363 core cycles and 477 passes,
  and `test=resets,seed=9` took 1,113 to 1,164 s. The two resets runs took
  1,027 to 1,164 s on every netlist of the revisions, and 640 s on the base's.
- All 13 own checks passed; the run's script counted 18 steps passed and 1
  failed. The bench's 12 runs took 48 s (base) and 43 s (eco2) by sign-off's
  measure, over its guide of 40 s.

A verdict that hangs on the machine's speed is no release, so release 1.0 is
superseded by release 1.1. Its record follows as it was.

- Commit built by the release run: `1ff3902` (S7, 2026-12-23). The commits
  after it change documents and rewrite eco2's testbench patch as a plain
  diff (`6b49393`), which gives a byte-identical patched tree; no input of
  the layouts or of the sign-off checks changed.
- Verdicts: `sre` SIGNOFF PASS, `sre_eco1` SIGNOFF PASS, `sre_eco2`
  SIGNOFF PASS, each with `--release`. Own checks in the same run: 13 of 13
  passed (the base's floorplan check; for each of the three the route check,
  the scan shift through all 16 chains, the four-state reset simulation and
  the equivalence of the final netlist with its RTL).
- GDS of the release: `build/sre/final.gds`, `build/sre_eco1/final.gds` and
  `build/sre_eco2/final.gds`, as `make signoff` writes them (not committed).
- Run records: `runs/signoff.rst` (S5, S6, S7, the record rows),
  `runs/eco1.rst`, `runs/eco2.rst`, `runs/views.rst`, `runs/paths.rst`,
  `runs/hold.rst`.
- Views: `make views`, `make views-eco1`, `make views-eco2` write, into
  `build/sre/views/`, `build/sre_eco1/views/` and `build/sre_eco2/views/`:
  `sre.gds`, `sre.lef` (abstract), `sre_slow.lib` and `sre_fast.lib` (each
  corner in a session of its own, from constraints without
  `set_driving_cell`), `sre.v`, `sre_slow.spef` and `sre_fast.spef`, and
  `sre_func.sdc` and `sre_shift.sdc`. None is committed.
- Integration note: `doc/integration.rst` (clock entry and insertion delay
  by corner, pins by edge with budgets, supply straps and IR, resets, scan,
  the three revisions).

### Netlist freeze

The netlist is frozen at commit `93de747`, layout R5. `make final` lays R5
out again in `build/sre/frozen` from `rtl/` with `eco/frozen/rtl.patch`,
which takes out the change made to the base after the freeze, and its DEF
equals R5's byte for byte. The base revision in `build/sre` is R5 with that
change made on its routed database by `flow/ahb_reset.tcl` (layout E6: AHB
transfers in the first two fabric cycles after a fabric reset wait until the
register logic is out of reset; 4 cells added, 9 nets routed again,
`runs/ahb_reset.rst`). A new run of the changed RTL was tried and not kept,
because its synthesis drew the map merges in a form that eco1's stage does
not take. The revisions eco1 and eco2 start from E6, and eco3 from eco2's
layout, whose base layers are final. The freeze was first declared at commit
`eac40bf` (layout R4) and moved to R5 because the read-back of R4's hand-off
views failed (`runs/views.rst`). A later change to the base needs a reason
from a report, a review or a failing test. The outline is the 1.5:1 die that
56% utilization gives, die 282.096 x 187.92 um, core 277.776 x 183.60 um.

### Closed

- AHB transfers in the first two fabric cycles after a fabric reset: the
  register slave keeps their address phase and holds the data phase until
  the logic is out of reset, with `ahb_hreadyout` high throughout the reset
  (`doc/interface.rst`, Resets). The testbench's `resets` runs drive
  back-to-back transfers at the first and second edges after 7 releases
  each, on every revision, and fail on the register block before the change
  (`tb/README.rst`). The change is a stage on R5's routed database
  (`flow/ahb_reset.tcl`, layout E6), so eco1, eco2 and eco3 take it from
  their start and their stages run unchanged (`runs/ahb_reset.rst`).
- The route, final and change stages write a wiring report (unrouted nets and
  the layout tool's wiring faults), which the route check requires at zero;
  the test command runs the route check on every revision's layout as well.
  The check was seen to fail on a layout with a net's wire removed and a cell
  moved.
- The clock report and the route check hold `clk_core`'s skew over every
  sink, memories included.
- Specification of ports, registers and pass rules (`doc/interface.rst`),
  the plan (`doc/plan.rst`) and the review tables (`doc/design_review.rst`,
  with the five faults of the release 1.1 review).
- Reference model (`model/`) with unit tests, and generated test cases
  (`tests/cases/`).
- Full RTL at LANES 4, chosen by the rule in `runs/lanes.rst`, and frozen.
- Self-checking testbench (`tb/`), gate-level scan shift and four-state
  reset testbenches (`tb/gate/`). The reset sweep keeps the offsets that
  meet a new crossing state: the 12 runs take 10.9 s together by sign-off's
  measure (24.7 s before), and the slowest gate-level run 45 s (302 s
  before), with every mutant still caught and the same coverage.
- The crossbar pointer mutant of map bank 1 is caught by the contended map
  banks of the `workload` run (3,453 cycles against the bound of 3,072;
  `tb/README.rst`), 19 of 20 control mutants.
- Constraints for `func` and `shift`, synthesis, floorplan, scan flops and
  chains along the clock tree, taps, supply grid, port buffers at their pins,
  placement with spare-gate islands, clock tree with the memories clocked
  ahead, routing, fill and GDS.
- Hand-off views of all four revisions, with reset bounds at the model's
  pins for each corner, and their read-back, which passes at 5 ps in every
  revision (S14, `runs/views.rst`); the integration note (`doc/integration.rst`)
  gives the largest input capacitance of each pin row for the top to drive.
- Revision eco3 in metal only on eco2: specified with its meeting points,
  reviewed (faults M1 to M3), patched on eco2's sources (`eco/eco3`), tested
  from the ports in the existing runs' case files (every pool size written
  and read back, W of 257 to 511 against 256, W = 0), scripted
  (`flow/eco3.tcl`, `make eco3`), proved equal to the RTL with both patches
  (the layout netlist against its synthesis by sign-off's `equiv`, the
  synthesis against the RTL by the equivalence checker, S14), and given SIGNOFF PASS with `signoff/sre_eco3.toml`, whose
  frozen table keeps eco2's base layers and the layers V7 to M9.
- Both functional changes eco1 and eco2: specified (`doc/interface.rst`, Revisions),
  reviewed (`doc/design_review.rst`), patched (`eco/`), tested (each
  revision's testbench passes its 12 runs on the patched RTL and fails on the
  base RTL), scripted on the frozen routed database (`flow/eco1.tcl`,
  `flow/eco2.tcl`, `make eco1`, `make eco2`) within 300 cells added or moved,
  and proved equal to the patched RTL, the layout netlist against its
  synthesis by sign-off's `equiv` and the synthesis against the RTL by the
  equivalence checker (S14).
- `make signoff` builds all four layouts and runs the sign-off command on
  each with `--release`, followed by its own checks, the views and their read-back
  included; `make check` also applies the three changes, proves them and
  runs `lock`, `design` and `bench` on the revisions' configurations.
  `.ci/run`, which runs `make check`, passed on a clean checkout of commit
  `32af221` in 1,571 s, and `make signoff` of the same commit is S14.

### Open

- `clk_core`'s skew over every sink is 74.4 ps at SS against the 60 ps limit
  (45.9 ps at FF), because the memories are clocked up to 30.6 ps before the
  earliest register. It is listed in `signoff/pending` as the route check's
  own item `route/clock/slow`. One tree level less of memory lead gave 68.2
  ps, since history banks 0 and 1 then fall after the latest register
  (`runs/ahb_reset.rst`).
- Sign-off's crossing check takes the fabric reset's crossing as scheme
  `other`, with its reason, and does not verify it: the synchronizer's first
  stage also holds off AHB data phases that start while the logic is in
  reset, which its reset scheme does not allow. In such a data phase the
  first stage reaches `ahb_hreadyout` through gates alone
  (`rtl/sre_regs.sv`), so a first stage that samples the release as it
  changes can pass a late-settling level to the port; it has the rest of the
  fabric cycle to settle, and no failure-rate figure was worked out for it.
- The equivalence checker gives no verdict on the layout netlists of this
  tree. Without a named reset it paired none of the registers of the changed
  base netlist with the RTL's (the AHB slave's address-phase registers have
  no reset), and with both resets held it gave none within 2,400 to 5,400 s
  (`runs/ahb_reset.rst`, `tools/README.rst`). The test command and `make signoff` therefore prove
  each layout netlist with sign-off's `equiv` check, register by register
  against the synthesis of its RTL, and prove that synthesis equal to the
  RTL with the equivalence checker (`make equiv`, about a minute). `make eco1-equiv` to
  `make eco3-equiv` and `make equiv NETLIST=...` on a layout netlist are left
  in the tree and give no verdict.
- The IR margin is 0.37 points (2.13% against 2.5%), worst at map bank 5's
  register file.
- History banks 0 and 1 are clocked up to 17 ps after the register mean in
  R5, where the plan puts every memory ahead of it; the memories still meet
  their bounds, and the memory inputs take 900 more hold buffers than in R4
  (`runs/ports.rst`). The memory feed rule was left as it is.
- After eco3 the register island `spare_regs` has 0 NAND2, 1 NOR2, 9 XNOR2,
  1 AOI21 and 3 INV left (`doc/plan.rst`), so a further change in metal
  near the registers has little to work with; the map islands are 60 um or
  more from the registers.
- The testbench's own copy of `CONFIG` stores the pool size as written,
  without eco3's clamp. No run uses that copy after a write above 27, so no
  result depends on it, but a later case that did would expect the wrong
  pool.
- The contended map banks hold one chosen arrangement of the measured
  workload's parameters to 3,072 cycles; with the contended records at the
  start of each lane's reads the base itself takes 3,083 cycles
  (`tb/README.rst`).

## Using it

| command | what it does |
| --- | --- |
| `make check` | the test command: model tests, function sign-off, flow to GDS, early sign-off, equivalence, floorplan and route checks, scan and reset simulations, and for each revision the lock, design and bench checks, the change on its routed start and its equivalence |
| `make place`, `make final` | the frozen netlist's flow to placement under `build/sre/frozen/`, or to the base revision's routed GDS under `build/sre/` |
| `make function` | `signoff` checks lock, design, bench, coverage and mutants |
| `make early` | `signoff run --early` on the frozen netlist's placed design |
| `make equiv` | equivalence of the synthesized netlist, or of `NETLIST=`, with the RTL |
| `make signoff` | the four layouts to GDS, the whole sign-off run of `sre`, `sre_eco1`, `sre_eco2` and `sre_eco3` with `--release` one after another, and the own checks on each, its views and their read-back included (outside CI; two to four hours; run it alone). `SIGNOFF_NAMES`, `SIGNOFF_FLAGS` and `SIGNOFF_OWN_ONLY=1` narrow it |
| `make scan-sim`, `make reset-sim` | gate-level scan shift and four-state reset simulations of the final netlist |
| `make views`, `make views-check` | hand-off views under `build/sre/views/` (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode) and their read-back; `views-eco1`, `views-eco2`, `views-eco3` and `views-check-eco1` to `views-check-eco3` for the revisions |
| `make eco1`, `make eco2`, `make eco3` | a functional change on its routed start (the frozen base, or eco2's layout for eco3 in metal only), into `build/sre_eco1/` to `build/sre_eco3/` |
| `make eco1-bench` to `make eco3-bench` | a revision's lock, design and testbench checks in sign-off, on the patched copy of the design |
| `make eco1-equiv` to `make eco3-equiv` | the equivalence checker on a revision's final netlist against its patched RTL; it gives no verdict on these layouts (Open) |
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
| `eco/` | patches of the three functional changes and their make targets |
