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

Version 1.1, released from commit b080472, is the current release. It
added the output `uci_cot_share` to version 1.0 (released from commit
39e2705) as a functional ECO on the 1.0 layout. Each release is rebuilt by
`make release` in a checkout of its own commit. The Release notes give what
each version hands over and its known limits, and the run records Release
1.1 and Release 1.0 give the release runs.

Release 1.2, under way on this branch, recovers logic and clock power on a
new layout that the chip's top can take in place of 1.1: the same function,
outline, pins and supply grid. The release run is still to come.

The routed layout of the release 1.2 work at commit 0cc949a, signed off
below (`make runs/layout.png`):

![Routed layout of aulrx](runs/layout.png)

## Status

Release 1.2 is not released yet. What stands now:

- Release 1.1's change is folded into the RTL, model and benches, and the
  project's bench and cases equal the locked release 1.1 bench. The ECO
  lane of release 1.1 is retired, and its stage scripts stay as general
  ECO rules (`make eco ECO_BASE=FOLDER`).
- The baseline, the folded RTL laid out by the released flow, draws 90.69
  mW on the sustained workload, 42.14 mW of it logic power (sequential,
  combinational and clock). The run record Power analysis gives the power
  by unit, class, register bank, clock branch and SRAM, the plan that
  follows from it, and its review (design review P1 to P10). The goals
  were set in `signoff/aulrx.toml` before the first RTL change: logic power
  at most 35.82 mW (85%), power at most 84.37 mW, and 6,786 cycles a
  subframe.
- The RTL now has circular buffers in the IDFT's four radix-2 delay lines,
  a gate for the combiner's new-data state and a gate in each SRAM
  wrapper, and synthesis inserts a clock gate on every enable of 8 bits or
  more (535 gates in all). The layout keeps release 1.1's outline, pins and
  grid, read from `flow/outline_pins_1.1.def`, and carries 640 spare cells
  in 40 groups.
- A point of exactly zero gets LLRs of 0 from the soft demapper, so an
  empty allocation fails as `crc_fail` in both modulations whatever the UE
  table holds.
- The current layout is that of commit 0cc949a. It is signed off:
  **SIGNOFF PASS** in a whole `make signoff` from a clean clone of commit
  e2c2e19 (run record Empty 16QAM allocation and the clock window, 3 h 43
  min), whose final DEF is byte for byte the 0cc949a layout's. Every own
  check and bad case passed, and sign-off passed 29 checks with the frozen
  outline and pins and all five goals met: logic power 27.51 mW (65% of
  the baseline, goal at most 35.82 mW), power 60.95 mW (goal at most 84.37
  mW), 6,786 cycles a subframe, setup slack 24.3 ps at SS and hold slack
  5.8 ps at FF. Its figures are in `runs/signoff.csv`. The commits after
  e2c2e19 change records and the Makefile's default for FLOW_HOME, which
  that run's environment set to the same folder.
- The integration notes (Clocks) give the window of `axi_clk` pin arrival
  against `clk` that the chip's top must hold at each corner, from the
  crossing slacks of release 1.1's layout and of 0cc949a's.
- Open: the release run and its record, sign-off's DRC draws of other
  seeds on this layout, and the difference of the 1.2 views from 1.1's
  (Closed and open, below).

Release 1.1 ended in SIGNOFF PASS with the release bars from commit b080472
(run record Release 1.1, 3 h 14 min), and release 1.0 from commit 39e2705
(run record Release 1.0).

An RTL change needs a reason from a report, a review or a failing test,
written in its commit message.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| release 1.2: logic power (sequential, combinational, clock) on the workload | at most 35.82 mW (85% of the baseline's 42.14) | 27.51 mW | sign-off goals, whole run of e2c2e19 (layout of 0cc949a), SIGNOFF PASS |
| release 1.2: power on the workload | at most 84.37 mW | 60.95 mW (estimate for the SRAMs on their abstract) | sign-off goals, whole run of e2c2e19 |
| release 1.2: core clock at SS, cycles a subframe, outline and pins | slack not negative; at most 6,786; release 1.1's | setup 24.3 ps, hold 5.8 ps; 6,786; frozen check passed | sign-off, whole run of e2c2e19 |
| release 1.2: slew, capacitance and fanout | the libraries' limits | passed, every scan_en net at most 24 loads | sign-off's electrical check, whole run of e2c2e19 |
| release 1.2: static IR drop, SLVT share, routed utilization | 2.5%; 28%; 70% | 1.14% VDD, 1.08% VSS; 11.18%; 57.1% | sign-off and own checks, whole run of e2c2e19 |
| release 1.2: `axi_clk` pin arrival less `clk` | inside the window of the integration notes (Clocks) | window -29.1 to +26.5 ps fast, -87.9 to +59.3 ps slow | final stage's crossing slacks, 0cc949a |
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
| `make signoff` | the layout from the committed files, release 1.1's final DEF rebuilt from b080472 for the frozen outline and pins, every own check and bad case, the views and their checks, the final netlist's equivalence proof, the scan flush, the reset check and the whole `signoff run signoff/aulrx.toml --record` (release 1.1's run took 3 h 14 min at `-j 2` and held up to 42.4 GB in all) |
| `make release` | `make signoff` with the release bars instead of `--record` |
| `make views` | the hand-off views of the layout in `build/aulrx/views/` |
| `make view-checks` | their abstract against the final DEF and each timing model against the flat layout |
| `make power-tables` | the power tables of a sign-off power run (`POWER_SIGNOFF`) and its netlist (`POWER_NETLIST`), with the RTL monitor's load and enable shares, in `build/power` |
| `make hold-buffers` | the final layout's hold buffers by path class, stage and corner |
| `make port-clocks` | insertion delay and skew at the port registers and the two clocks' means, at both corners |
| `make bench-bad` | six faulty variants of the UCI report that the top-level and UCI benches must both catch |
| `make eco ECO_BASE=FOLDER` | a functional ECO from the patches in `eco/` on the released layout in FOLDER, to GDS in `build/aulrx_eco`, with `make eco-checks`, `make eco-timing` and `make eco-views` on it. No layout of this tree is made by it, and neither `make signoff` nor CI runs it or its bad cases (`make eco-plan-bad`). The ECO scripts made release 1.1 and run as released at commit b080472, where `make release` runs them |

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
  on the placed design

The layout to GDS, the views and their checks, the final netlist's
equivalence proof, the scan flush, the reset check and the bad cases that
read the routed database run in `make signoff` and so in `make release`.

A dry run of `.ci/run` on a clean clone of commit 38a4472, with an empty
HOME on an otherwise idle machine, passed 9 of 9 checks in 664 s (11
minutes, against the 20 aimed for). One of 0cc949a, beside a partial
sign-off run and own checks, took 903 s. One of 868a47f, on an idle
machine with the environment cleared but for PATH and an empty HOME,
passed 9 of 9 in 643 s. Times by check, in s:

| check | lane | 38a4472, idle | 0cc949a, beside sign-off | 868a47f, idle, environment cleared |
|---|---|---|---|---|
| stack script's check | 1 | 2 | 3 | 2 |
| unit benches | 1 | 6 | 7 | 4 |
| mutant proofs | 1 | 69 | 97 | 62 |
| top-level bench, four states | 1 | 8 | 10 | 8 |
| sign-off function checks with mutants, `-j 6` | 1 | 545 | 742 | 542 |
| bad cases without a routed database | 1 | 33 | 43 | 25 |
| flow through placement | 2 | 69 | 88 | 57 |
| equivalence of the stitched netlist, beside the early sign-off | 2 | 84 | 129 | 89 |
| early sign-off, `-j 4` | 2 | 400 | 600 | 365 |

## Own checks

Sign-off judges the design. The project's own checks cover what the
requirements ask beyond it, and each is seen to fail on its bad cases.

| check | target | bad cases |
|---|---|---|
| scan flush through every chain of the final netlist, spare flops off the chains only with tied clocks | `make scan-flush` | `make scan-flush-broken` |
| no control output unknown after reset, four states | `make reset-x` | `make reset-x-broken` |
| SLVT share at most 28% | `make slvt-share` | `make slvt-share-bad` |
| utilization, die and core figures | `make utilization` | `make utilization-bad` |
| no shape on M8, M9 or their vias in the GDS | `make gds-layers` | `make gds-layers-bad` |
| stack resistances in the database | `make stack-resistance` | `make stack-resistance-bad` |
| M7 and M6 strap share | `make strap-share` | the floorplan check cases |
| the two clocks' means within 10 ps at both corners | `make port-clocks` | `make port-clocks-bad` |
| abstract and timing models against the layout | `make view-checks` | `make view-checks-bad` |
| the flow's DRC deck finds no judged marker in any window that no sign-off draw judged | `make drc-rest` | `make drc-rest-bad` |
| four mutant survivors (three of the IDFT, one of the combiner's walker) reach no output of their modules | `make mutant-proofs` | its own failing miters |
| the committed outline file is the one written from the rebuilt release 1.1 layout | `make outline-pins-match` | the frozen check of sign-off on the same file |
| the supply grid's special wiring equals release 1.1's | `make grid-match` | `make grid-match-bad` |
| the benches catch wrong versions of the UCI report | `make bench-bad` | its six variants |
| the ECO plan stops on a removed register, a changed released register and an empty patch | `make eco ECO_BASE=FOLDER` | `make eco-plan-bad` |

## Closed and open

Closed for release 1.1 and kept: the specification, the reference model,
the top-level bench and unit benches, constraints for both modes, the stack
script, synthesis, the layout flow from floorplan to GDS, the post-route
trim of the `axi_clk` delay chain, the hand-off views and their checks, and
the own checks. For release 1.2: the fold of 1.1 into the source, the
baseline, the power analysis, plan, review and goals, the RTL and synthesis
changes of the plan, the frozen outline and pins, and the spare cells.

Open for release 1.2 (the locked open-items list holds the row `*` while
the work goes on):

- Sign-off's DRC draws of other seeds on the new layout and `make
  drc-rest` with their list (it still takes the 1.0 draws' list), the
  difference of the 1.2 views from 1.1's in a record, and the release run
  with its notes and record.
- The proof of the 1.2 RTL against the folded 1.1 RTL with the clock gates
  read as enables (`make rtl-1.1-equivalence`) gave no full answer. Against the 1.1 RTL, the 1.2
  netlist differs only at the nine SRAM clock pins, which the new SRAM
  gates drive by design (the macros are compared at their pins, and the
  gates change no value the logic sees because a macro holds its output
  while not enabled); 18,045 registers found no partner, the IDFT's 8,250
  radix-2 line flops and the registers whose values follow from them.
  With the 1.2 gates put into the 1.1 RTL, the proof ended without an
  answer, with 18,035 registers unpaired. The IDFT unit bench (22,536
  points against the model), the top-level bench on the RTL and the
  netlists, and the proof of each netlist against the 1.2 RTL cover them
  instead.
- The mutant draws of seeds 2 and 3 each miss one bar on the 1.2 RTL (13
  of 20 in control logic, 22 of 30 over all modules). All 21 survivors
  were answered as equivalent on legal inputs (run record Mutant draws,
  section Release 1.2 RTL); the default draw passes both bars (29 of 30,
  17 of 20).

The reference model of each unit was written beside that unit's RTL, from
the unit's section of the specification, so a misreading of that section can
be shared by both. The top-level bench was written apart from the RTL, from
the specification alone.

## What sign-off did not cover

- DRC runs the flow's KLayout deck on sample windows only (122 of the die's
  609 windows of 10 um in each run). Seventeen draws on the 1.0 layout
  together judged 486 windows with no judged marker (run record DRC
  draws), and `make drc-rest` ran the same deck on the other 123. The
  release 1.2 layout has had no draw of its own yet, so `make drc-rest`
  on it still takes the 1.0 draws' list and covers only those 123 windows.
  The script does not judge markers in the latch-up rule (it needs more
  context than the cut keeps) or on M4 and below inside the SRAMs, whose
  layouts the GDS lacks (run record Closure on the frozen outline, section
  Sampled checks).
- LVS holds each cell's layout to its library's and traces metal to every
  pin. No device is extracted, since ASAP7 has no LVS deck.
- The SRAMs are black boxes with typical-only timing views, so paths
  through them, their power and the IR drop they cause are estimates.
- Power comes from a simulation without cell delays, so glitch power is
  left out.
- Equivalence is proven with `scan_en` held low and the scan outputs left
  out. The scan path is covered by the scan flush. In the whole run of
  e2c2e19, 1,986 of 98,253 compare points of the RTL-to-layout proof rested
  on 20,000 random cycles. In the release 1.1 run,
  1,826 of 98,172 compare points of the RTL-to-layout proof (1,833 of
  98,168 in 1.0) rested on 20,000 random cycles, not on a proof.
- The SRAM gates save power only on the SRAM abstract's charge at every
  clock edge, so that saving is an estimate. The gates change no value the
  logic sees because the macro model holds its output while not enabled,
  which the equivalence checks cannot see, since they compare the macros
  at their pins.
- The crossing search covered the functional mode only.
