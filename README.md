# Albacore-IQC

Albacore-IQC is the quadrature imbalance corrector and phase extractor of one
polarization receiver of a distributed acoustic sensing interrogator. It takes
two range bins a cycle of 12-bit I/Q from the down-converter, corrects each
bin's offsets, skew and gain, extracts phase and amplitude with a CORDIC and
unwraps the phase, with a fixed latency of 15 cycles. A fit engine with a
128 x 32 register file and two 32x32 multipliers keeps every bin's coefficients
up to date from running moments of the raw samples. The block is one flat level
on IHP SG13G2 at 125 MHz, with twelve 512x64 SRAMs.

![Routed layout](doc/images/albacore_iqc_routed.png)

## Release 1.0

Release 1.0 is commit b160571. One `make signoff` from a fresh clone with an
empty build folder built every result from the RTL to GDS and the hand-off
views, and ended `SIGNOFF PASS albacore_iqc: 29 passed` with every own check
passing (run release-1.0, [runs/release_1_0.rst](runs/release_1_0.rst)). The
figures below come from that run unless a row names another. No sign-off check
stands in [signoff/pending](signoff/pending); it lists two open items of the
project's own, the fit engine's mutant survivors and the register file's
remaining global-route overflow. What was left unchecked is listed under Open
items.

## Targets and results

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Clock | 125 MHz, setup uncertainty 240 ps, hold 50 ps | as constrained in both modes | release-1.0 |
| Setup, slow corner, both modes | no negative slack | +0.143 ns (func), +16.22 ns (shift) | release-1.0 |
| Hold, fast and slow corners, both modes | no negative slack | +0.067 ns fast, +0.221 ns slow | release-1.0 |
| Converter link, 5.2 ns input and output delay | met from the mean clock arrival | met (in the setup and hold rows) | release-1.0 |
| `dc_` outputs from the clk pin, full insertion delay | 2.8 ns window less 0.24 ns | +0.070 ns (dc_ready) | release-1.0, link-window |
| Phase outputs, 3.6 ns output delay | met | met (in the setup and hold rows) | release-1.0 |
| Latency, sample in to phase out | fixed, at most 16 cycles | 15 in every bench run and at gate level | release-1.0, bench and gate-workload |
| Lane throughput, gate level | 2 bins a cycle | 2.000 | release-1.0, gate-workload |
| Fit interval, gate level | 12 cycles | 12.000 | release-1.0, gate-workload |
| Refresh of 2,048 bins at the minimum gap | at most 26,500 cycles | 26,095 | release-1.0, gate-workload |
| Register-file read with bypass from all four write ports to a multiplier operand | one cycle | every bench run matches the model bit for bit while the schedule reads results in their write cycle (6,144 bypassed reads of offset 6 in the workload run); the read paths meet at 8 ns | release-1.0, bench, fit-checks and worst-paths |
| Modes | functional and scan shift | both signed off | release-1.0 |
| Scan | full scan, eight chains, shift at 25 MHz | 9,846 flip-flops in 8 chains of 1,230 to 1,231, shifted through at 40 ns | release-1.0, scan-sim |
| Size | about 110,000 cells, at most 220,000 | 98,005 cells at RF_ENTRIES = 128 (87,693 logic cells), the largest accepted register file | release-1.0 |
| Outline | under 7 mm2, about 1.6 to 1, 62% starting utilization, fixed at RTL freeze | 2,952 um x 1,860 um, 5.49 mm2, 62.1% | release-1.0 |
| Frozen outline against the locked goal | die area at most 5,491,000 um2 | 5,490,720 um2 | release-1.0 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 routed, Metal1 for pins, none above | release-1.0 |
| Static IR drop | at most 3% per rail | 0.32% (3.9 mV) | release-1.0 |
| Current density | within the technology's DC limits | every segment and via of VDD and VSS within | release-1.0, current-density |
| TopMetal2 wide-line spacing (TM2.bR) | no violation | held | release-1.0, check-floorplan |
| SRAM clock pins ahead of the register mean, slow corner | inside the window that their own paths allow | window 0.59 to 1.37 ns, built 1.04 to 1.13 ns | release-1.0, layout-figures |
| DRC and LVS | no marker, no waiver | pass (the kit's extra rule decks not run) | release-1.0 |
| Mutants | within the sign-off bars | 28 of 30 and 18 of 20; four survivors argued equivalent | release-1.0, run record "mutants-2" |
| Coverage | within the sign-off bars | 98.8% of lines, 98.4% of branches | release-1.0 |

The runs are listed in [runs/runs.csv](runs/runs.csv), with a record of each
run that decided something in `runs/`. In that table `cell_area_um2` is the
standard-cell area without the macros and `die_area_um2` the die.

## Open items

- The four mutant survivors in the fit engine (0, 29, 91 and 100) are argued
  equivalent from the schedule, with assertions that `make fit-checks` runs;
  no formal proof was made (run record "mutants-2").
- The kit's extra DRC rule decks and its density rules were not run. The GDS
  carries no metal fill, which the chip adds (doc/integration.rst).
- The global route of the released layout still lists 1,146 tracks of
  overflow over the register file (7,489 before the floorplan change), with no gcell edge short of tracks; detailed
  routing ends clean (run record "Routing headroom and setup margin of
  route-4").
- The rtl check rests 659 of 33,022 compare points on 20,000 random cycles
  (release-1.0).
- The block's views give the `dc_` outputs +0.067 ns of hold at the fast
  corner against the mean clock arrival; the chip must check the converter's
  hold at its own clk edge (doc/integration.rst).
- The slow and fast SPEF of the views are the nominal extraction scaled, and
  marked as estimates (run record "views-1").

## RTL freeze

The RTL is frozen at commit 606369a, with the outline above. Later RTL changes
need a reason from a report, a review or a failing test.

## Using the repository

The checks that every change must pass (about 25 minutes):

    make ci

This runs the fit engine's schedule checks, the sign-off command's function
checks (`lock`, `design`, `bench`, `mutants`, `coverage`), synthesis and the
layout to detailed routing, `signoff run --early` on the placed DEF, the
floorplan check, the sign-off command's layout and slack checks on the routed
database (a miss fails unless `signoff/pending` lists it), and the equivalence
of the routed netlist with the RTL.

    make signoff

This rebuilds every result from the RTL to GDS and the hand-off views
(`build/views`: GDS, abstract LEF, Liberty for the slow, typical and fast
corners, scan-inserted netlist and scan chain description, SPEF for each
corner, SDC for both modes), draws the congestion maps, runs the whole
sign-off and then the project's own checks: the scan shift through all eight
chains, the four-state reset check, current density on every supply segment
and via, the layout figures (utilization, clock skew, the SRAM clock window),
the `dc_` output window from the clk pin, the gate-level sustained workload,
the fit engine's schedule checks and the read-back of every view. It ends with
the worst setup and hold paths by class. It takes about an hour. The TopMetal2
spacing rule TM2.bR is held by the floorplan check.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `final`,
`gds`, `views`, `views-readback`, `picture`, `congestion`, `check-floorplan`,
`equiv`, `worst-paths`. Each layout stage saves a database and a DEF in
`build/pnr/` and runs again only when the content of its inputs changes.
Layout runs are pinned at six threads, at which they repeat exactly.

The project needs the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), the synthesis, layout, simulation and equivalence
tools described in [tools/README.rst](tools/README.rst), OpenROAD and OpenSTA
for pictures, path reports and view read-back, KLayout, Python 3 and tclsh,
with the IHP SG13G2 PDK under `$PDK_ROOT` and the OpenROAD flow platform files
under `$FLOW_HOME`.

The block is one flat level, so no flat timing across a hierarchy applies.

## Contents

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model package, top-level testbench and the fit engine's schedule checks |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | layout scripts, view scripts and their make rules |
| `tools/` | tool set-up: make include, synthesis script, hooks, tool notes |
| `scripts/` | the project's own checks, reports and generators |
| `signoff/` | sign-off configuration, locked limits, feed points and open items |
| `doc/` | specification, interface specification, integration notes, design review |
| `runs/` | table of runs and run records |
