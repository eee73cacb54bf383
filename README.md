# Teesta-AULRX

Teesta-AULRX is the autonomous-uplink (AUL) receiver slice of an LTE-LAA
small-cell baseband, one block per unlicensed 20 MHz carrier. It takes the
frequency-domain resource elements of four receive antennas, estimates the
channel from the two DMRS symbols with on-chip reference sequences, combines
the antennas, undoes the transform precoding (120 or 240-point IDFT), demaps
soft bits, decodes the AUL-UCI against up to 64 configured UEs, and combines
the data LLRs into the HARQ soft buffer named by the UCI. The block `aulrx`
is built flat on ASAP7 with the stack trimmed to seven metals, at 1,075.2 MHz,
with nine SRAM macros.

![Routed layout of aulrx](runs/layout.png)

**Status: SIGNOFF PASS** in the whole run of `make signoff` at commit
3188f91, in both modes at both corners, with nothing pending. The run record
is `runs/layout.rst`, the run's output `runs/signoff_run.txt`. Its DRC
judged a fifth of the die's windows, as sign-off does at this size.

**RTL freeze.** The RTL is frozen at the commit that adds this line. From
here on an RTL change needs a reason from a report, a review or a failing
test, written in its commit message. Coverage runs in CI (sign-off's
coverage check, in `make test`).

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS | 930 ps, slack not negative at sign-off | setup 24.5 ps, hold 9.7 ps (sign-off, both modes and corners) | second whole run, 3188f91 |
| throughput, cycles per subframe | at most 7,056 | 6,786 (`FIGURE re_cycles`, workload run) | sign-off goals check, second whole run |
| planned size | 50,000 cells | 149,392 cells after synthesis, 166,270 logic cells routed | `runs/layout.rst` |
| outline | 1.4 : 1 at 56% | core 283.122 x 202.500 um (57,332 um2), die 287.442 x 206.820 um (59,449 um2) | `doc/units/floorplan.rst` |
| utilization, routed | | 58.7% (logic and macros over the core) | `make utilization` |
| M7 / M6 strap share | at most 25% / 20% | 21.9% / 18.4% | `make strap-share` |
| static IR drop, per rail | at most 2.5% | VDD 1.79%, VSS 1.81%, at the M7 feed points | second whole run |
| SLVT share | at most 28% of cells | 6.35% of routed logic cells | `make slvt-share` |
| M8/M9 shapes in the GDS | none | none | `make gds-layers` |
| coverage | 90% of lines and branches | 99.6% of lines, 99.4% of branches | sign-off coverage check, `doc/verification.rst` |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20; survivors and their reasons in `doc/verification.rst` | sign-off mutants check, first whole run |

The plan counted on about 50,000 cells. The full RTL needs about 150,000,
because of the storage and the one-cycle add-compare-select that the plan
fixes and about 30 registered multipliers; one combiner lane instead of two
gives about 131,000 and halves the throughput, so the design keeps two lanes
and the planned size is corrected in the specification. The sign-off's
planned `cells` setting of 100,000 allows 150,000 cells in the synthesized
netlist, which leaves 608 to spare.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; the top is `rtl/aulrx.sv` |
| `model/` | bit-exact reference model of every unit, in Python |
| `tb/` | the top-level testbench and the SRAM simulation models |
| `tests/` | unit benches (`tests/units/`), the netlist scan and reset benches (`tests/scan/`), generated vectors and check cases (`tests/cases/`) and their generators |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `stack/` | the script that writes the seven-metal ASAP7 set-up, and its check |
| `flow/` | one script per layout stage |
| `scripts/` | own checks beside sign-off: floorplan, strap share, feed points, SLVT share, utilization, M8/M9 in the GDS, stack resistance, port clocks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface specification, design review |
| `runs/` | run table, run records and pictures |
| `tools/` | everything that names the team's synthesis, place-and-route, simulation and equivalence tools; see `tools/README.rst` |

## Tools needed

- The installed `signoff` command, which is the project's sign-off.
- The team's synthesis, place-and-route, simulation and equivalence tools,
  listed with their versions and the steps they run in `tools/README.rst`.
- The installed ASAP7 platform (`$FLOW_HOME/platforms/asap7`), OpenROAD and
  ImageMagick for pictures, KLayout's Python module (`$PYTHON_EXE`) for the
  GDS merge and the GDS check, Verilator, Python 3 with NumPy.

`build/` holds every result and is never committed; make it a link to a
folder of its own under /var/cache where results should outlive the
checkout.

## Tests

`make test` is the test command that CI runs (`.ci/run`). It runs:

- the stack script's check against damaged inputs;
- every unit bench (`make unit-NAME`);
- `signoff run signoff/aulrx.toml --only lock,design,bench,coverage,mutants`;
- the top-level bench in the simulator in four states;
- the flow through global placement and scan stitching (`make ci-flow`),
  which stops on an unconstrained endpoint, a constraint that matches
  nothing, an illegal macro or an unconnected supply, and the floorplan and
  strap-share checks;
- the equivalence proof of that stitched netlist against the RTL
  (`make equivalence`);
- `signoff run --early` on the stitched layout;
- the layout to GDS (`make gds`), the own checks on it (`make own-checks`:
  SLVT share, utilization, M8/M9 shapes, stack resistance, strap share and
  the feed points in the configuration), the port clock report and the
  equivalence proof of the final netlist;
- the scan flush through every chain and the four-state reset check on the
  final netlist, each also on broken copies that must fail;
- the own checks on their bad cases, each of which must fail.

It ends with a line `N passed, N failed`.

`make signoff` builds the layout from the committed files, runs the own
checks, the scan flush and the reset check, and then the whole
`signoff run signoff/aulrx.toml --record` (about 110 minutes at `-j 4`, most
of the machine's memory). `make runs/layout.png` draws the picture.

## Own checks and the sign-off command

Sign-off judges the design; the project's own checks cover what the
requirements ask beyond it, and each is seen to fail on a bad input:

| check | target | bad cases |
|---|---|---|
| scan flush through every chain of the final netlist | `make scan-flush` | `make scan-flush-broken` |
| no control output unknown after reset, four states | `make reset-x` | `make reset-x-broken` |
| SLVT share at most 28% | `make slvt-share` | `make slvt-share-bad` |
| utilization, die and core figures | `make utilization` | `make utilization-bad` |
| no shape on M8, M9 or their vias in the GDS | `make gds-layers` | `make gds-layers-bad` |
| stack resistances in the database | `make stack-resistance` | `make stack-resistance-bad` |
| M7 and M6 strap share | `make strap-share` | the floorplan check cases |

## Closed and open

Closed: the specification, the reference model, the full RTL (frozen), the
top-level bench and unit benches, constraints for both modes, the stack
script, synthesis, and the layout flow from floorplan to GDS with scan
stitched by placement, clock trees, routing on M1 to M7, fill, and the own
checks. Open: `signoff/pending` is empty; the items left open without a failing
check are listed at the end of `runs/layout.rst`. The
reference models were written beside the RTL of each unit by the same
engineer, from the unit's section of the specification; the top-level bench
was written from the specification by another.
