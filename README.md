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

## Release 1.2

Release 1.2 makes the correction-saturation counters CORR_SAT0 and CORR_SAT1
clear when a read of them executes, so that no clipped bin is lost between a
read and a clearing write (doc/interface.rst, Registers). It is a metal-only
ECO on release 1.1's routed layout, made with release 1.1's spare cells. It is
commit 592a69d. One `make signoff` from a fresh clone with an empty build
folder rebuilt releases 1.0 and 1.1, made the metal-only ECO, built the GDS,
the mask comparison and the hand-off views, ran the whole sign-off from the
project's root with `lock` applicable, and ended
`SIGNOFF PASS albacore_iqc: 31 passed` in 49 minutes with every own check
passing (run release-1.2, [runs/release_1_2.rst](runs/release_1_2.rst)).
The ECO, its spare cells and its figures before and after are in
[runs/eco_1_2.rst](runs/eco_1_2.rst). The figures below come from
release-1.2 unless a row names another run.

The change used seven spare cells of three groups: `spare_37_nand`, `_and`
and `_mux` and `spare_38_nand`, `_and` and `_mux` in the west column beside
the configuration block, and `spare_14_and` in the middle band. No cell was
added, removed, moved or resized. Left are 47 whole groups (8 in each lane
region, 17 in the middle band, 6 in the west column and 8 in the east
column), and groups 14, 37 and 38 without the cells named. The masks that a
chip would cut again are Metal1 to Metal5 and Via1 to Via4; no base layer
changed (doc/integration.rst, Release 1.2).

No sign-off check stands in [signoff/pending](signoff/pending); it lists two
open items of the project's own, the fit engine's mutant survivors and the
register file's global-route overflow. What was left unchecked is listed
under Open items.

## Releases

| Release | Commit | Change | Layout | Sign-off | RTL and testbench |
| --- | --- | --- | --- | --- | --- |
| 1.0 | b160571 | the design at RTL freeze | `make release-1.0` (`build/releases/1.0/build/pnr`) | `make signoff-1.0` | the commit's `rtl/`, `tb/` |
| 1.1 | bd434ba | correction-saturation counters, functional ECO on 1.0 | `make release-1.1` (`build/releases/1.1/build/eco/src/build/pnr`) | `make signoff-1.1` | with the commit's `eco/corr_sat.patch` |
| 1.2 | 592a69d | the counters clear on read, metal-only ECO on 1.1 | `make release-1.2` (`build/releases/1.2/build/metal/src/build/pnr`) | `make signoff-1.2` | with the commit's `eco/corr_sat.patch` and `eco/read_clear.patch` |
| 2.0 | to be named at release | release 1.2's RTL with power changes, on a new layout | `make final` (`build/pnr`) | `make signoff` | `rtl/`, `tb/` |

The mainline holds release 2.0. It is a new full layout of release 1.2's
RTL with changes that save power, so it cannot be made as an ECO on release
1.2's database. It must replace release 1.2 in the chip without a change
there, so its sign-off configuration keeps release 1.2's ports, pin shapes,
pin order and outline in a [frozen] table.

Releases 1.0 to 1.2 are no longer built in this checkout. Each is rebuilt
from its own release commit, whose RTL, patches, scripts and make stay as
they were released. `make release-1.x` exports that commit with
`git archive` into `build/releases/1.x` once and runs the commit's own
layout targets there, and `make signoff-1.x` runs its own `make signoff`
there. The lock is compared only at the project's root, so it has nothing
to judge in an export. The commits are set in the make variables
`RELEASE_1_0_COMMIT`, `RELEASE_1_1_COMMIT` and `RELEASE_1_2_COMMIT`. A clone
without them, such as a shallow one, stops with a message, and a checkout of
the release commit followed by its own `make signoff` does the same work.

The start of release 2.0's [frozen] table is release 1.2's final DEF, rebuilt
by `make frozen-start` in `build/releases/1.2` from release 1.0 through both
ECOs. The target fails unless the DEF's SHA-256 sum is the one recorded in
`eco/release_1_2.sha256`. A rebuild at four threads gave that sum in 8.5
minutes and left 6.2 GB in its export. `RELEASE_1_2_DEF=PATH` points the
sign-off at a DEF that is already built, whose sum is checked just the
same. `make signoff`
builds that DEF and release 2.0's layout side by side under `make -j2`.
`make ci` needs neither the DEF nor the release commits, but the port
comparison with release 1.2 reads release 1.2's RTL from commit 87b7324.
The sums of releases 1.0 and 1.1 stay in `eco/` as well.

`make sources` writes the RTL, testbench and file list of every release into
`build/sources/release_1_0`, `_1_1`, `_1_2` and `_2_0`. Those of releases
1.0 to 1.2 come from their exports with their own patches applied, and
release 2.0's from the checkout.
Each release's hand-off views carry their own in `sources/`.

## Targets and results

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Clock | 125 MHz, setup uncertainty 240 ps, hold 50 ps | as constrained in both modes | release-1.2 |
| Setup, slow corner, both modes | no negative slack | +0.172 ns (func), +16.18 ns (shift) | release-1.2 |
| Hold, fast and slow corners, both modes | no negative slack | +0.068 ns fast, +0.223 ns slow | release-1.2 |
| Converter link, 5.2 ns input and output delay | met from the mean clock arrival | met (in the setup and hold rows) | release-1.2 |
| `dc_` outputs from the clk pin, full insertion delay | 2.8 ns window less 0.24 ns | +0.068 ns (dc_ready) | release-1.2, link-window |
| Phase outputs, 3.6 ns output delay | met | met (in the setup and hold rows) | release-1.2 |
| Latency, sample in to phase out | fixed, at most 16 cycles | 15 in every bench run and at gate level | release-1.2, bench and gate-workload |
| Lane throughput, gate level | 2 bins a cycle | 2.000 | release-1.2, gate-workload |
| Fit interval, gate level | 12 cycles | 12.000 | release-1.2, gate-workload |
| Refresh of 2,048 bins at the minimum gap | at most 26,500 cycles | 26,095 | release-1.2, gate-workload |
| Register-file read with bypass from all four write ports to a multiplier operand | one cycle | every bench run matches the model bit for bit while the schedule reads results in their write cycle (6,144 bypassed reads of offset 6 in the workload run); the read paths meet at 8 ns | release-1.2, bench, fit-checks and worst-paths |
| Correction-saturation counters | counted per bin, and cleared by a read or a write, as the interface specification gives | every bench run matches the model, among them a run for each case of clamping, one that fills a counter to 0xFFFF, and reads that clear the counters in each lane and bank, with and without an event in their cycle and after waiting in the queue | release-1.2, bench |
| Modes | functional and scan shift | both signed off | release-1.2 |
| Scan | full scan, eight chains, shift at 25 MHz | 9,880 flip-flops in 8 chains of 1,230 to 1,262, shifted through at 40 ns; 50 spare flip-flops outside the chains | release-1.2, scan-sim |
| Size | about 110,000 cells, at most 220,000 | 97,962 cells from synthesis of the release 1.2 RTL at RF_ENTRIES = 128 (87,638 logic cells); the layout keeps release 1.1's 133,818 placed cells | release-1.2 |
| Outline | under 7 mm2, about 1.6 to 1, 62% starting utilization, fixed at RTL freeze | 2,952 um x 1,860 um, 5.49 mm2, 62.1% | release-1.2 |
| Frozen outline against the locked goal | die area at most 5,491,000 um2 | 5,490,720 um2 | release-1.2 |
| Metal-only ECO kept to release 1.1 | ports, pins, pin order, outline, base layers and clock tree unchanged, nothing excepted | held: no cell added, removed, resized or moved; 22 nets rerouted, 7 spare cells joined | release-1.2, frozen |
| Masks that the ECO changes | metal and via layers only | Metal1 to Metal5 and Via1 to Via4; no base layer | release-1.2, masks |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 routed, Metal1 for pins, none above | release-1.2 |
| Static IR drop | at most 3% per rail | 0.32% (3.9 mV) | release-1.2 |
| Current density | within the technology's DC limits | every segment and via of VDD and VSS within | release-1.2, current-density |
| TopMetal2 wide-line spacing (TM2.bR) | no violation | held | release-1.2, check-floorplan |
| SRAM clock pins ahead of the register mean, slow corner | inside the window that their own paths allow | window 0.57 to 1.34 ns, built 1.02 to 1.12 ns | release-1.2, layout-figures |
| DRC and LVS | no marker, no waiver | pass (the kit's extra rule decks not run) | release-1.2 |
| Mutants | within the sign-off bars | 27 of 30 and 18 of 20; five survivors in the fit engine argued equivalent (0, 24, 29, 91 and 100), none in the changed counters | release-1.2; run record "mutants-2" and signoff/pending |
| Coverage | within the sign-off bars | 98.8% of lines, 98.4% of branches | release-1.2 |

The runs are listed in [runs/runs.csv](runs/runs.csv), with a record of each
run that decided something in `runs/`. In that table `cell_area_um2` is the
standard-cell area without the macros and `die_area_um2` the die.

## Open items

- The four mutant survivors in the fit engine (0, 29, 91 and 100) are argued
  equivalent from the schedule, with assertions that `make fit-checks` runs;
  no formal proof was made (run record "mutants-2"). Release 1.2's draw adds
  survivor 24 (a sequencer slot's lane without reset), argued equivalent from
  the RTL alone, since the lane is written when its slot starts and read only
  while the slot is busy; no assertion or proof stands behind it.
- The kit's extra DRC rule decks and its density rules were not run. The GDS
  carries no metal fill, which the chip adds (doc/integration.rst).
- The global route of release 1.0's routing stage listed 1,146 tracks of
  overflow over the register file, with no gcell edge short of tracks
  (run record "Routing headroom and setup margin of route-4"). A fresh global
  route of the finished layout lists 3,851 tracks for release 1.0 and 4,539
  for release 1.1, the increase beside the configuration block where the ECO
  placed its cells; detailed routing ends clean (run record "eco-1.1").
  Release 1.2 reroutes 22 nets and keeps the rest of that routing.
- The rtl check rests 663 of 33,124 compare points on 20,000 random cycles
  (release-1.2).
- The block's views give the `dc_` outputs +0.068 ns of hold at the fast
  corner against the mean clock arrival; the chip must check the converter's
  hold at its own clk edge (doc/integration.rst).
- The slow and fast SPEF of the views are the nominal extraction scaled, and
  marked as estimates (run record "views-1").
- Scan chain 4 holds 1,262 flip-flops against 1,230 to 1,232 in the others,
  because 31 of the ECO's flip-flops joined it beside the configuration block.

## RTL freeze

The RTL is frozen at commit 606369a, with the outline above. Later RTL changes
need a reason from a report, a review or a failing test.

Release 1.1 changes the RTL after the freeze for one change request: the
interrogator's gain control needs to know how often each lane's correction
clips at 12 bits, which shows a converter gain set too high or coefficients
gone wrong, and no register showed it. The change was first committed in
`rtl/` as 16bbf74 and moved into `eco/corr_sat.patch` at ffbd7f8.

Release 1.2 changes it for a second change request: the gain control reads
CORR_SAT0 and CORR_SAT1 once per control interval and then clears them with
a write, but configuration packets reach the block only between pulses, so
the clearing write can execute one or more pulses after the read, and every
bin that clips in between is lost. The counters now clear at their read
(`eco/read_clear.patch`).

The frozen RTL, testbench and layout scripts in `rtl/`, `tb/` and `flow/`
stay as released. Make applies the patches, which carry the RTL, the
reference model and the tests, to copies of the project in `build/eco/src`
(release 1.1) and `build/metal/src` (release 1.2), where the ECOs run.

## Using the repository

The checks that every change must pass (24 minutes in a clean clone):

    make ci

This builds release 1.0's layout with the full flow and checks its final DEF
against the recorded sum, makes release 1.1 by its ECO in its copy and checks
its final DEF in turn, makes the copy of release 1.2 and its metal-only ECO,
and then runs the fit engine's schedule checks on the release 1.2 RTL, the
sign-off command's function checks (`lock`, `design`, `bench`, `mutants`,
`coverage`) from the project's root on the release 1.2 RTL and testbench,
the floorplan check on the start's floorplan, the sign-off command's layout,
slack and `frozen` checks on the routed release 1.2 layout (a miss fails
unless `signoff/pending` lists it), and the equivalence of the routed netlist
with the release 1.2 RTL. The ECOs have no placement of their own, so
`signoff run --early` is not part of it.

    make signoff

This rebuilds every result: releases 1.0 and 1.1, the metal-only ECO, the
GDS, the comparison of each mask layer with release 1.1's GDS (failing on
any base layer), the hand-off views (`build/metal/src/build/views`: GDS,
abstract LEF, Liberty for the slow, typical and fast corners, scan-inserted
netlist and scan chain description, SPEF for each corner, SDC for both modes,
and the release's RTL and testbench in `sources/`) and the pictures of the
change. It then runs the whole sign-off from the project's root with release
1.2's configuration (`signoff/albacore_iqc_1_2.toml`, with its [frozen]
table), so that `lock` is compared, and the project's own checks in the copy:
the scan shift through all eight chains, the four-state reset check, current
density on every supply segment and via, the layout figures (utilization,
clock skew, the SRAM clock window), the `dc_` output window from the clk pin,
the gate-level sustained workload, the fit engine's schedule checks and the
read-back of every view. It ends with the worst setup and hold paths by class.
`SIGNOFF_ARGS=--record` writes runs/signoff.csv again. The TopMetal2 spacing
rule TM2.bR is held by the floorplan check.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `final`,
`gds`, `views`, `views-readback`, `picture`, `congestion`, `check-floorplan`,
`equiv`, `worst-paths`, `eco-copy`, `metal-copy`, `release-1.1`, `release-1.2`,
`signoff-1.1` and `sources`. In this checkout the layout targets build and
check release 1.0 (`build/pnr/`). In the copies, `make -C build/eco/src
LAYOUT=eco PNR_HOOKS=tools/eco_hooks.tcl TARGET` runs them on release 1.1,
whose stages are `eco` and `final`, and `make -C build/metal/src LAYOUT=metal
TARGET` on release 1.2, whose stages are `eco` and `final` and which adds
`masks`. Each layout stage saves a database and a DEF and runs again only
when the content of its inputs changes. Layout runs are pinned at six
threads, at which they repeat exactly.

The project needs the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), the synthesis, layout, simulation and equivalence
tools described in [tools/README.rst](tools/README.rst), `patch`, OpenROAD and OpenSTA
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
| `eco/` | the RTL and testbench changes of releases 1.1 and 1.2 as patches, and the sums of release 1.0's and 1.1's final DEFs |
| `signoff/` | sign-off configurations of releases 1.0, 1.1 and 1.2, locked limits, feed points and open items |
| `doc/` | specification, interface specification, integration notes, design review |
| `runs/` | table of runs and run records |
