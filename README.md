# Teesta-AULRX

Teesta-AULRX is the autonomous-uplink (AUL) receiver slice of an LTE-LAA
small-cell baseband, one block per unlicensed 20 MHz carrier. It takes the
frequency-domain resource elements of four receive antennas, estimates the
channel from the two DMRS symbols with on-chip reference sequences, combines
the antennas, undoes the transform precoding (120 or 240-point IDFT), demaps
soft bits, decodes the AUL-UCI against up to 64 configured UEs, and combines
the data LLRs into the HARQ soft buffer named by the UCI. The block `aulrx`
is built flat on ASAP7 with the stack trimmed to seven metals, at 1,075.2 MHz,
with nine SRAM macros. The chip's top places four of them and takes the
views described in the integration notes.

Version 1.1, released from commit b080472. It adds the output
`uci_cot_share` to version 1.0 (released from commit 39e2705) as a
functional ECO on the 1.0 layout. The Release notes give what each version
hands over and its known limits; the run records Release 1.1 and Release
1.0 give the release runs, and the run record ECO for release 1.1 gives
how the ECO was built.

![Routed layout of aulrx](runs/layout.png)

The ECO's region on the 1.1 layout, its 46 new cells highlighted among the
1.0 cells, with the new port's net running to the north edge (`make
runs/layout_eco.png`):

![ECO region of release 1.1](runs/layout_eco.png)

## Status

**SIGNOFF PASS** with the release bars for release 1.1: one `make release`
from a clean checkout of commit b080472 rebuilt the 1.0 layout, made the
ECO, built and checked the 1.1 views, passed every own check and bad case on
the ECO's layout, and ended in SIGNOFF PASS with 30 checks passed in both
modes at both corners, nothing pending, the frozen check passed against the
1.0 final DEF and all six goals met: 46 cells added, 0 removed, 0 moved, 87
nets rerouted (at most 91), 6,786 cycles a subframe, die 59,449 um2 (run
record Release 1.1, 3 h 14 min). Its figures matched the record in
`runs/signoff.csv`. An earlier cut at c14e1ce, which differs only in one
make target's name and in documents, passed with the same figures; a first
try at b080472 on a new machine rebuilt both layouts and passed every own
check, and its sign-off run was then killed for want of memory (see the
memory note under Build and test).

Release 1.0 ended in SIGNOFF PASS the same way from commit 39e2705 (run
record Release 1.0). The whole `make signoff` run of commit 61ecf91 on that
layout wrote the recorded figures in `runs/signoff.csv` (output in
`runs/signoff_run.txt`).

After the release, the findings on it (CI time, mutant survivors, DRC
windows) were answered on the released layout. A `make signoff` from a
clean checkout of 0673674 rebuilt the same layout, passed every own check
and bad case, and ended in SIGNOFF PASS with 28 checks passed and every
recorded figure unchanged (run record Release 1.0, section Whole run after
the findings).

Release 1.1 is made as a functional ECO, because the chip's top has placed
four copies of the 1.0 block. The RTL, model and bench changes are patches
in `eco/` that make applies to a copy in `build/eco`. The patched RTL is
synthesized again, and `scripts/eco_plan.py` takes the new register and
port with their cone (46 cells) from that netlist. `flow/eco.tcl` adds
them to the 1.0 final database on filler sites, with every 1.0 cell,
clock buffer and pin where it was, puts the register into the shortest
scan chain of its clock leaf, and routes the 83 nets whose pins changed.
`signoff/aulrx_eco.toml` judges the result, frozen against the 1.0 final
DEF with goals on cells added (46), removed (0), moved (0) and nets rerouted
(at most 91). How the ECO was built is in the run record ECO for release
1.1, and its release run in the run record Release 1.1.

The RTL is frozen. An RTL change needs a reason from a report, a review or a
failing test, written in its commit message.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS | 930 ps, slack not negative | setup 24.2 ps, hold 5.8 ps, both modes and corners | sign-off, release 1.1 at b080472 |
| | | setup 17.4 ps at the slow corner, by the flow's own timer; sign-off's slack check passed | `build/aulrx_eco/reports/final_timing.txt`, release 1.1 at b080472 |
| ECO, frozen against the 1.0 final DEF | outline, placement, clock tree and pins unchanged; cells added at most 46, removed 0, moved 0, nets rerouted at most 91 | unchanged but for the new pin and register; 46, 0, 0, 87 | sign-off frozen and goals, release 1.1 at b080472 |
| ECO, new paths | slack not negative | setup 94.8 ps slow, hold 21.1 ps fast; to `uci_cot_share` 178.4 ps setup | `make eco-timing`, release 1.1 at b080472 |
| throughput, cycles per subframe | at most 7,056 | 6,786 (`FIGURE re_cycles`, workload run) | sign-off goals, release 1.1 at b080472 |
| outline | 1.4 : 1 at 56%, die at most 59,449 um2 | core 283.122 x 202.500 um (57,332 um2), die 287.442 x 206.820 um (59,449 um2) | `make utilization`, release 1.1 at b080472 |
| utilization, routed | at most 70% (own check) | 58.0% of the core | `make utilization`, release 1.1 at b080472 |
| M7 / M6 strap share | at most 25% / 20% | 21.8% / 18.4% | `make strap-share`, release 1.1 at b080472 |
| static IR drop, per rail | at most 2.5% | VDD 1.59%, VSS 1.55%, at the M7 feed points | sign-off, release 1.1 at b080472 |
| power on the workload | | 90.89 mW, each SRAM at 3 mW (1.0: 90.90 mW) | sign-off, release 1.1 at b080472 |
| SLVT share | at most 28% of cells | 7.26% of 161,585 logic cells | `make slvt-share`, release 1.1 at b080472 |
| M8/M9 shapes in the GDS | none | none | `make gds-layers`, release 1.1 at b080472 |
| clock means, `axi_clk` less `clk` | within 10 ps (own check) | -5.0 ps slow, 6.0 ps fast | `make port-clocks`, release 1.1 at b080472 |
| hand-off views against the layout | models within 3 ps (own check) | abstract agrees; models worst 1.13 ps slow, 0.59 ps fast | `make view-checks`, release 1.1 at b080472 |
| hold buffers | | 1,989 (6,501 on the first pass); the ECO added none | `make hold-buffers`, layout of commit dfe5900 |
| cells after synthesis | 1.5 x the `cells` setting of 300,000 | 149,429, the 1.0 netlist (149,383) with the ECO's cone | sign-off size check, release 1.1 at b080472 |
| coverage | 90% of lines and branches | 99.59% of lines, 99.41% of branches, on the patched RTL | sign-off coverage check, release 1.1 at b080472 |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 on the patched RTL (seeds 2 and 3 each miss one bar on 1.0) | sign-off mutants check, default draw, release 1.1 at b080472; seeds 2 and 3 in the run record Mutant draws |

The plan counted on about 50,000 cells. The full RTL needs about 150,000,
because of the storage and the one-cycle add-compare-select that the plan
fixes and about 30 registered multipliers. One combiner lane instead of two
gives about 131,000 and halves the throughput, so the design keeps two lanes
and the specification gives the corrected planned size. The sign-off's cell
setting is twice that size.

## Tools needed

- The installed `signoff` command, which is the project's sign-off.
- The team's synthesis, place-and-route, simulation and equivalence tools.
  The notes in `tools/` give their versions and the steps each one runs.
- The installed ASAP7 platform (`$FLOW_HOME/platforms/asap7`), OpenROAD and
  ImageMagick for pictures, KLayout's Python module (`$PYTHON_EXE`) for the
  GDS merge and the GDS check, Verilator, Python 3 with NumPy.

`build/` holds every result and is never committed. Make it a link to a
folder under /var/cache where results should outlive the checkout.

## Build and test

| command | what it does |
|---|---|
| `make gds` | synthesis where the RTL changed, then the layout from floorplan to GDS in `build/aulrx` |
| `make test` | the test command of CI, ending in a line `N passed, N failed` |
| `make signoff` | the 1.0 layout from the committed files, the ECO on it, every own check and bad case on the ECO's layout, the views and their checks, the final netlist's equivalence proof, the scan flush, the reset check, the new paths' timing and the whole `signoff run signoff/aulrx_eco.toml --record` (the 1.0 run took about 3 hours at `-j 2` from a clean checkout of 0673674, with one process of 32 to 37 GB and up to 42 GB in all; release 1.1 held up to 42.4 GB in all) |
| `make views` | the hand-off views of the ECO's layout (release 1.1) in `build/aulrx_eco/views/` |
| `make view-checks` | their abstract against the ECO's final DEF and each timing model against the flat layout |
| `make release` | `make signoff` with the release bars instead of `--record` (3 h 14 min for release 1.1 at b080472, 2 h 48 min at c14e1ce, 2 h 33 min for release 1.0) |
| `make hold-buffers` | the final layout's hold buffers by path class, stage and corner |
| `make port-clocks` | insertion delay and skew at the port registers and the two clocks' means, at both corners |
| `make eco` | the release 1.1 ECO on the 1.0 layout, to GDS, in `build/aulrx_eco` |
| `make eco-checks` | every own check, bad case and view check of the list above on the ECO's layout |
| `make eco-timing` | setup and hold of the ECO's new paths in both modes at both corners |
| `make eco-bench`, `make eco-unit-uci`, `make eco-bench-bad` | the patched benches, and six faulty variants of the patch that both must catch |
| `make signoff-1.0`, `make release-1.0` | the former `make signoff` and `make release`, on the 1.0 layout |
| `make views-1.0`, `make view-checks-1.0` | the same views and checks for the 1.0 layout, in `build/aulrx/views/` |

Memory: at `-j 2` the whole sign-off run held up to 42.4 GB in all in
the release 1.1 run. On a machine of 47 GB without swap, one such run was
killed by the kernel when sign-off's own process (34 GB) and two synthesis
processes of its checks (8 and 7 GB) ran at once. Give such a machine swap
(the release 1.1 run had a swap file of 24 GB) or run `make signoff
SIGNOFF_RUN_JOBS=1`; the latter was not run on this design.

`make test` runs its checks in two lanes side by side, with fixed thread
counts that add up to at most 14:

- the stack script's check, every unit bench, the mutant proofs, the
  top-level bench in four states, the sign-off function checks (`--only
  lock,design,bench,coverage,mutants` at `-j 6`), and the bad cases that
  need no routed database
- the flow through placement with its floorplan and scan checks, then the
  equivalence proof of the stitched netlist beside `signoff run --early`
  on the placed design, then the release 1.1 configuration's lock, design
  and bench checks on the patched copy (`--only lock,design,bench` at
  `-j 4`)

The layout to GDS, the views and their checks, the final netlist's
equivalence proof, the scan flush, the reset check and the bad cases that
read the routed database run in `make signoff` and so in `make release`.

A dry run of `.ci/run` on a clean clone of commit c14e1ce, with an empty
HOME on an otherwise idle machine, passed 10 of 10 checks in 509 s (8.5
minutes, against the 20 aimed for). The first lane took 509 s and the
second 365 s. A dry run on a clean clone of b080472, the release 1.1
commit, the same way but beside the release's sign-off run, passed 10 of
10 in 735 s. Times by check, in s:

| check | lane | c14e1ce, idle | b080472, beside sign-off |
|---|---|---|---|
| stack script's check | 1 | 1 | 2 |
| unit benches | 1 | 3 | 5 |
| mutant proofs | 1 | 10 | 15 |
| top-level bench, four states | 1 | 4 | 7 |
| sign-off function checks with mutants, `-j 6` | 1 | 471 | 671 |
| bad cases without a routed database | 1 | 20 | 34 |
| flow through placement | 2 | 50 | 83 |
| equivalence of the stitched netlist, beside the early sign-off | 2 | 38 | 98 |
| early sign-off, `-j 4` | 2 | 273 | 470 |
| release 1.1 lock, design and bench, `-j 4` | 2 | 42 | 69 |

## Own checks

Sign-off judges the design. The project's own checks cover what the
requirements ask beyond it, and each is seen to fail on its bad cases.

| check | target | bad cases |
|---|---|---|
| scan flush through every chain of the final netlist | `make scan-flush` | `make scan-flush-broken` |
| no control output unknown after reset, four states | `make reset-x` | `make reset-x-broken` |
| SLVT share at most 28% | `make slvt-share` | `make slvt-share-bad` |
| utilization, die and core figures | `make utilization` | `make utilization-bad` |
| no shape on M8, M9 or their vias in the GDS | `make gds-layers` | `make gds-layers-bad` |
| stack resistances in the database | `make stack-resistance` | `make stack-resistance-bad` |
| M7 and M6 strap share | `make strap-share` | the floorplan check cases |
| the two clocks' means within 10 ps at both corners | `make port-clocks` | `make port-clocks-bad` |
| abstract and timing models against the layout | `make view-checks` | `make view-checks-bad` |
| the flow's DRC deck finds no judged marker in any window that no sign-off draw judged | `make drc-rest` | `make drc-rest-bad` |
| three IDFT mutant survivors reach no output of their modules | `make mutant-proofs` | its own failing miters |
| the ECO plan stops on a removed register, a changed released register and an empty patch | `make eco` | `make eco-plan-bad` |
| the patched benches catch wrong versions of the change | `make eco-bench` | `make eco-bench-bad` |

## Closed and open

Closed: the specification, the reference model, the full RTL (frozen), the
top-level bench and unit benches, constraints for both modes, the stack
script, synthesis, the layout flow from floorplan to GDS, the post-route
trim of the `axi_clk` delay chain, the hand-off views and their checks, and
the own checks. `signoff/pending` is empty.

Open:

- The ECO configuration names the 1.0 synthesized netlist with the ECO's
  cone as its synthesized netlist, not the resynthesized one, because
  sign-off's equivalence of the layout with the resynthesized netlist gave
  no answer: stopped after 40 minutes once, and ended in ERROR after 43
  minutes on the release 1.1 layout, with 283 of 32,356 registers' next
  states undecided (the multipliers are built anew). The
  resynthesized netlist is proved against the patched RTL by the own check.
- The direct proof of the ECO's final netlist against the patched RTL
  (`make eco-equivalence-direct`) ends without an answer. `make signoff`
  proves it in four steps instead, and the new output rests on the copied
  cone and on sign-off's rtl check.
- The ECO cannot be made in metal only, because the 1.0 layout has no spare
  cells.
- The mutant draws of seeds 2 and 3 each miss one bar (13 of 20 in control
  logic, 24 of 30 over all modules). Every survivor of both was answered
  and none reaches a port, so no test could be added (run record Mutant
  draws).
- Sign-off's DRC draws on the released layout judged 486 of the 609
  windows (79.8%, counted by `make drc-union`, whose bad cases are
  `make drc-union-bad`), short of the 90% aimed for, because the draw
  seldom reaches windows with few cells. `make drc-rest` runs the flow's
  deck on the other 123 windows instead, with no judged marker.
- The tightest global-route area beside the staging SRAMs reads 95% of
  what detailed routing can fill, against 90% aimed for.

The reference model of each unit was written beside that unit's RTL, from
the unit's section of the specification, so a misreading of that section can
be shared by both. The top-level bench was written apart from the RTL, from
the specification alone.

## What sign-off did not cover

- DRC runs the flow's KLayout deck on sample windows only (122 of the die's
  609 windows of 10 um in each release run). Seventeen draws on the 1.0
  layout together judged 486 windows with no judged marker (run record DRC
  draws). The 26 windows that the ECO changed ran the deck on the 1.1
  layout after its release, with no judged marker, by the drc-rest script
  on a window list taken from the ECO's final DEF by a script that is not
  committed (run record Release 1.1). The other 123
  ran through the same deck in `make drc-rest`, which
  does not judge markers in the latch-up rule (it needs more context than
  the cut keeps) or on M4 and below inside the SRAMs, whose layouts the GDS
  lacks (run record Closure on the frozen outline, section Sampled checks).
- LVS holds each cell's layout to its library's and traces metal to every
  pin. No device is extracted, since ASAP7 has no LVS deck.
- The SRAMs are black boxes with typical-only timing views, so paths
  through them, their power and the IR drop they cause are estimates.
- Power comes from a simulation without cell delays, so glitch power is
  left out.
- Equivalence is proven with `scan_en` held low and the scan outputs left
  out. The scan path is covered by the scan flush. In the release 1.1 run,
  1,826 of 98,172 compare points of the RTL-to-layout proof (1,833 of
  98,168 in 1.0) rested on 20,000 random cycles, not on a proof.
- The crossing search covered the functional mode only.
