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

![Placement of aulrx](runs/placement.png)

**Status: not signed off.** The design is complete at full size and placed;
clock tree, routing, GDS and the whole sign-off run are still to come. Every
open item stands in `signoff/pending`.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS, placed | WNS no worse than -47 ps at placement, 0 at sign-off | WNS -18.9 ps, TNS -222 ps after detailed placement, ideal clocks | `place_latest` in `runs/runs.csv`, 5908b32 |
| throughput, cycles per subframe | at most 7,056 | 6,786 (`FIGURE re_cycles`, workload run) | sign-off bench check, 5908b32 |
| planned size | 50,000 cells | 140,616 cells after synthesis (see below) | `runs/placement.rst`, 5908b32 |
| outline | 1.4 : 1 at 56% | core 278.046 x 198.720 um, 56.0% at the floorplan | `doc/units/floorplan.rst`, 5908b32 |
| M7 / M6 strap share | at most 25% / 20% | 21.9% / 18.4% | `scripts/strap_share.tcl`, 5908b32 |
| static IR drop, per rail | at most 2.5% | 1.92% VDD, 1.67% VSS, estimate at placement without clock tree | `runs/placement.rst`, 5908b32 |
| SLVT share | at most 28% of cells | 13.8% after synthesis | `runs/synthesis.rst` |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20; survivors and their reasons in `doc/verification.rst` | sign-off mutants check, 08c8317 |
| M8/M9 shapes in the GDS | none | no GDS yet | open |

The plan counted on about 50,000 cells. The full RTL needs about 140,000,
because of the storage and the one-cycle add-compare-select that the plan
fixes and about 30 registered multipliers; one combiner lane instead of two
gives 130,763 and halves the throughput, so the design keeps two lanes and
the planned size is corrected in the specification. This is over the
sign-off's planned `cells` setting of 100,000, which allows 150,000 cells in
the synthesized netlist.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; the top is `rtl/aulrx.sv` |
| `model/` | bit-exact reference model of every unit, in Python |
| `tb/` | the top-level testbench and the SRAM simulation models |
| `tests/` | unit benches (`tests/units/`), generated vectors (`tests/cases/`) and their generators |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `stack/` | the script that writes the seven-metal ASAP7 set-up, and its check |
| `flow/` | one script per layout stage |
| `scripts/` | floorplan, strap-share and feed-point checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface specification, design review |
| `runs/` | run table, run records and pictures |
| `tools/` | everything that names the team's synthesis, place-and-route, simulation and equivalence tools; see `tools/README.rst` |

## Tools needed

- The installed `signoff` command, which is the project's sign-off.
- The team's synthesis, place-and-route, simulation and equivalence tools,
  listed with their versions and the steps they run in `tools/README.rst`.
- The installed ASAP7 platform (`$FLOW_HOME/platforms/asap7`), OpenROAD for
  pictures, Verilator, Python 3 with NumPy.

`build/` holds every result and is never committed; make it a link to a
folder of its own under /var/cache where results should outlive the
checkout.

## Tests

`make test` is the test command that CI runs (`.ci/run`). It runs:

- the stack script's check against damaged inputs;
- every unit bench (`make unit-NAME`);
- `signoff run signoff/aulrx.toml --only lock,design,bench` with the
  top-level bench;
- the top-level bench in the simulator in four states, which also shows that
  no control output is unknown after reset;
- the flow through global placement and scan stitching (`make ci-flow`),
  which stops on an unconstrained endpoint, a constraint that matches
  nothing, an illegal macro or an unconnected supply, and the floorplan and
  strap-share checks;
- the equivalence proof of that stitched netlist against the RTL
  (`make equivalence`);
- `signoff run --early` on the stitched layout.

It ends with a line `N passed, N failed`.

`make place` runs the flow through detailed placement, and
`make runs/placement.png` draws the picture.

## Closed and open

Closed at this stage: the specification, the reference model, the full RTL,
the top-level bench and unit benches, constraints for both modes, the stack
script, synthesis, and the layout flow through detailed placement with its
checks. Open: the clock trees, routing, GDS and the whole sign-off run in
both modes, coverage, and RTL freeze. Every open check stands in
`signoff/pending` with its reason. The reference models were written beside
the RTL of each unit by the same engineer, from the unit's section of the
specification; the top-level bench was written from the specification by
another.
