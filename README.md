# Albacore-IQC

Albacore-IQC is the quadrature imbalance corrector and phase extractor of one
polarization receiver of a distributed acoustic sensing interrogator. It takes
two range bins a cycle of 12-bit I/Q from the down-converter, corrects each
bin's offsets, skew and gain, extracts phase and amplitude with a CORDIC and
unwraps the phase, with a fixed latency of 15 cycles. A fit engine with a
128 x 32 register file and two 32x32 multipliers keeps every bin's coefficients
up to date from running moments of the raw samples. The block is one flat level
on IHP SG13G2 with twelve 512x64 SRAMs. Five blocks are kept: release 2.1
at 125 MHz in the 2,952 um x 1,860 um outline of the two-instance chip, with
the converter link and rst_n timed from the clk pin, which replaces release
2.0 there; release 2.0-C, the same function at 125 MHz in the 2,500 um x
2,000 um slot of the four-instance chip; and two 140 MHz grades of release
2.0-C in that slot with its pins: release 3.1, the grade with the converter
link timed from the clk pin, and release 3.0, which counts the link from the
register mean and misses its window from the pin.

![Routed layout of release 2.1](doc/images/albacore_iqc_2_1_routed.png)

## Release 2.1

Release 2.1 is the 125 MHz block of the two-instance chip with the converter
link timed from the clk pin, as the converter sees it, and with every output
cleared by rst_n through a gate of its own, so that a reset of one instance
reaches the ports at a timed point after a clk edge. The chip drives rst_n
from a flip-flop on clk (integration notes, Reset). The RTL is release 3.0's
with the output clear gates; the function at every port in every cycle is
release 2.0's, and the outline, pins, pin shapes and pin order are release
1.2's, which sign-off holds under [frozen] against release 1.2's final DEF
rebuilt from its commit (specification, Release 2.1; run record
[runs/release_2_1.rst](runs/release_2_1.rst)).

The release commit is e8da211. The layout comes from the committed flow, and
a clean clone rebuilds its final DEF byte for byte (run ci-2.1g). `make -j2
signoff SIGNOFF_ARGS=--record` built it in the checkout, with release 1.2's
final DEF rebuilt from its commit to its recorded sum for the [frozen] start,
made the GDS, views, pictures and congestion maps, ran the whole sign-off from
the project's root with `lock` applicable, every own check and the worst
paths by class, in 35 minutes (run release-2.1g).

It ended `SIGNOFF PASS albacore_iqc: 30 passed`. The locked limits give rst_n
its window from the clk pin, 0.35 ns before to 1.0 ns after the edge, as its
budget, and sign-off times rst_n's paths from the pin at every corner. Every
own check passed but the layout figures' starting utilization, 62.55% against
61.5 to 62.5%, a listed miss (Open items); `make worst-paths` holds the
+0.100 ns setup guard. The final DEF's sum is in `eco/release_2_1.sha256`
(5c119f34...). It differs from the layout first handed off at a132a2a
(3437f14f...) only in the connections and wires of rst_n's port net and its
port buffer's net: the finish hangs the `dc_` branch of rst_n on the port's
own net, which took the worst func setup from +0.095 ns to +0.173 ns, so the
hand-off views of a132a2a are replaced (run record
[runs/release_2_1.rst](runs/release_2_1.rst), The setup guard).

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Clock | 125 MHz (8 ns), setup uncertainty 240 ps, hold 50 ps | as constrained in both modes | release-2.1g |
| Die, outline and pins | at most 5,491,000 um2; release 1.2's ports, pins, pin order and outline | 2,952 um x 1,860 um, 5,490,720 um2; held (frozen, 4 of 4, against release 1.2's DEF fa3e725e...) | release-2.1g |
| Converter link from the clk pin | 5.2 ns outside each way, -min 0, functional mode | `dc_` outputs from their registers +0.175 ns (dc_rsp_data[12]); inputs' hold met at every corner in both modes | release-2.1g, worst-paths |
| rst_n's assertion at every output | from 0.35 ns before to 1.0 ns after the clk-pin edge, each output's own budget | +0.173 ns (rst_n to dc_rsp_last, slow), output hold +0.097 ns (rst_n to dc_rsp_data[1], fast); a timed path to all 76 outputs at both corners | release-2.1g, reset-paths |
| Sign-off's sdc check of rst_n's budget | the locked budget, -0.35 to 1.0 ns from the clk pin, functional mode | pass (sdc, 20 of 20) | release-2.1g |
| Setup guard for a later metal-only change | worst func setup at the slow corner at least +0.100 ns, rst_n's paths included | +0.173 ns (rst_n to dc_rsp_last; register paths +0.194 ns) | release-2.1g, worst-paths |
| Setup and hold, both modes, every corner | no negative slack | setup +0.173 ns (func), +11.63 ns (shift); hold +0.089 ns fast, +0.295 ns slow | release-2.1g |
| Power on the workload, typical corner | as signed off (release 2.0: 148.25 mW) | 147.19 mW (SRAMs 74.08, clock 11.56, sequential 28.69, combinational 32.85) | release-2.1g |
| `dc_` output registers, slow corner | 1.40 to 1.70 ns (budget) | 1.587 to 1.608 ns (margins 0.187 and 0.092) | release-2.1g, layout-figures |
| `ph_` registers from the register mean | at most 0.3 ns | 0.126 ns | release-2.1g, layout-figures |
| SRAM clock pins ahead of the register mean | inside their window | window 0.634 to 1.367 ns, built 1.042 to 1.217 ns | release-2.1g, layout-figures |
| Starting utilization | 61.5 to 62.5% (62% planned) | 62.55%, listed miss | release-2.1g, layout-figures |
| Locked bench on the RTL and both netlists; equivalence | pass | pass (bench, gatesim, equiv, rtl) | release-2.1g |
| Latency, throughput, fit interval, refresh at gate level | 15 fixed, 2 bins a cycle, 12, at most 26,500 | 15, 2.000, 12.000, 26,095 | release-2.1g, gate-workload |
| Same function as release 2.0 at every port in every cycle | bit for bit | every output port equal to release 1.2 at both clock edges of every cycle of the eleven bench runs | release-2.1g, port-compare |
| Scan; four-state reset | eight chains within 1%, shift at 25 MHz; no control output unknown after reset | 8 chains of 1,271 and 1,272, shifted through at 40 ns; known on the RTL and the netlist | release-2.1g, scan-sim and xcheck |
| Static drop; current density | at most 3% a rail; DC limits | 0.31% (3.69 mV); within | release-2.1g, current-density |
| Current per rail to size the chip for | at the SRAMs' table energies | 134.2 mA (122.7 mA at sign-off's power), drop 0.34%, density within (worst 0.26 of a limit) | 21g-grid |
| Global-route overflow of the finished layout; detailed routing | at most 4,539 tracks; clean | 331 tracks; 0 violations | release-2.1g |
| DRC and LVS | no marker | pass (the kit's extra rule decks not run) | release-2.1g |
| Mutants, coverage | sign-off's bars | 28 of 30, 18 of 20 (survivors 1, 29, 91, 104); 98.9% lines, 98.2% branches | release-2.1g |
| Hand-off views | read back, timing models with rst_n's arcs | 10 read-back checks, 0 failures; every model arc within 3.7 ps of the block's own timing for the clock and 6.4 ps for rst_n | release-2.1g, views-readback |

The link and reset models as the chip must meet them are in the integration
notes (Link timing, Release 2.1, and Reset).

## Release 3.1

Release 3.1 is release 3.0 signed off with the converter link timed from the
clk pin in sign-off itself (configuration `albacore_iqc_140b`, locked limits
`signoff/albacore_iqc_140b.limits.toml`): the same RTL, netlist, function,
slot, outline, pins and pin order at 7.143 ns, which its sign-off holds under
[frozen] against release 3.0's final DEF rebuilt from its commit. The 70
west port registers (every flip-flop that a `dc_` input reaches or that
drives a `dc_` output) take their clock from a branch of their own from the
clk pin, aimed inside a budget measured on release 3.0's layout, and trimmed
on the routed layout (specification, Release 3.1; run record
[runs/link_pin_140.rst](runs/link_pin_140.rst)).

The release commit is c74ba1b. One `make -j2 release-3.1
SIGNOFF_ARGS=--record` from a fresh clone of that commit with no build
folder, cloned beside the locked limits and testbench, rebuilt release 3.0's
final DEF from its commit to its recorded sum for the [frozen] start, built
release 3.1 from release 3.0's synthesis to GDS with its views
(`build/140b/views`), pictures and congestion maps, ran the whole sign-off of
`albacore_iqc_140b` from the project's root with `lock` applicable, every own
check, the worst paths by class and the kit's extra rule decks, in 1 hour 50 minutes, 57 of them in the extra decks
(run release-3.1, [runs/release_3_1.rst](runs/release_3_1.rst)). It ended
`SIGNOFF PASS albacore_iqc_140b: 30 passed`, and every own check passed (scan shift, four-state reset, current density, layout figures with the west branch's bounds, gate-level workload, fit-engine checks, views read-back, port comparison with release 1.2). The final
DEF's sum is in `eco/release_3_1.sha256`. Sign-off's shift mode times the
`dc_` hold from the pin by each corner's mean arrival, because it takes a
budget from the pin only from the locked limits (signoff/pending,
shift_link_reference).

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Clock | 140 MHz (7.143 ns), setup uncertainty 240 ps, hold 50 ps | as constrained in both modes | release-3.1 |
| Die, outline and pins | 2,500 um x 2,000 um, at most 5,000,000 um2; release 3.0's (release 2.0-C's) ports, pins, pin order and outline | 5,000,000 um2; held (frozen, 4 of 4, against release 3.0's DEF fa025c50...) | release-3.1 |
| Converter link from the clk pin | 65% of the period outside each way (4.643 ns), -min 0, functional mode | `dc_` outputs +0.233 ns (dc_rsp_data[4]), inputs' hold met at every corner in both modes | release-3.1 |
| West port registers (`dc_`), slow corner | output registers between 1.22 and 1.61 ns (budget) | 1.406 to 1.417 ns (margins 0.186 and 0.193); input registers 1.248 to 1.785 ns | release-3.1, layout-figures |
| Power on the workload, typical corner | at most 168.0 mW | 162.30 mW (SRAMs 82.95, clock 13.70, sequential 32.25, combinational 33.40) | release-3.1 |
| Setup guard | worst setup of every mode, corner and check at least +0.100 ns | +0.233 ns (func, slow, the `dc_` output) | release-3.1 |
| Setup and hold, both modes, every corner | no negative slack | setup +0.233 ns (func), +17.56 ns (shift); hold +0.083 ns fast, +0.323 ns slow | release-3.1 |
| `ph_` registers from the register mean | at most 0.3 ns | 0.097 ns | release-3.1, layout-figures |
| SRAM clock pins ahead of the register mean | inside their window, 0.1 ns at each end | window 0.718 to 1.391 ns, built 0.920 to 1.031 ns (0.202 and 0.360 ns) | release-3.1, layout-figures |
| Locked bench on the RTL and both netlists at 7.143 ns; equivalence | pass | pass (bench, gatesim, equiv, rtl) | release-3.1 |
| Latency, throughput, fit interval, refresh at gate level | 15 fixed, 2 bins a cycle, 12, at most 26,500 | 15, 2.000, 12.000, 26,095 | release-3.1, gate-workload |
| Same function as release 2.0 at every port in every cycle | bit for bit | every output port equal to release 1.2 at both clock edges of every cycle of the eleven bench runs | release-3.1, port-compare |
| Scan | eight chains within 1%, shift at 25 MHz | 8 chains of 1,271 and 1,272, shifted through at 40 ns | release-3.1, scan-sim |
| Spare cells | 50 groups by region | 10 in each lane region, 30 in the band | release-3.1 |
| Static drop; current density | at most 3% a rail; DC limits | 0.28% (VSS, 3.32 mV); within | release-3.1, current-density |
| Current per rail to size the chip for | at the SRAMs' table energies | 146.8 mA (135.3 mA at sign-off's power), drop 0.29%, density within (worst 0.36 of a limit); fed from one side not run for release 3.1 (release 3.0: 1.01% west, 0.93% east) | 140b-grid |
| Global-route overflow of the finished layout; detailed routing | at most 4,539 tracks; clean | 62 tracks; 0 violations | release-3.1 |
| DRC, LVS and the kit's extra rule decks | no marker | pass; the kit's extra rule decks: 0 markers in 862 rules | release-3.1 |
| Mutants, coverage | sign-off's bars | 28 of 30, 18 of 20 (survivors 1, 29, 91, 104); 98.9% lines, 98.2% branches | release-3.1 |
| Hand-off views | read back, timing models with the branch | 10 read-back checks, 0 failures; SPEF at each corner as sign-off extracts (slow 2,079 pF, typical 1,856 pF, fast 1,634 pF of wire); the models carry the branch (integration notes, Link timing) | release-3.1, views-readback |

The link as the chip must meet it, the branch's arrival at both corners and
the current per rail are in the integration notes (Link timing, Release 3.1).

## Release 3.0

Release 3.0 is kept as released, with its `dc_` window from the clk pin open;
release 3.1 is the same grade with the link signed off from the pin. Release
3.0 is the 140 MHz grade (7.143 ns) of release 2.0-C for the faster
four-instance chip: the same function at every port in every cycle, and
release 2.0-C's outline, pins and pin order, which its sign-off holds under
[frozen] against release 2.0-C's final DEF rebuilt from its commit. It is a
new layout on release 2.0-C's floorplan, grid and clock files with repairs
that keep their slack and estimate the real wires, the lane's offset
subtraction moved one stage earlier, each lane's pipeline clock gate copied
by stretch of the lane, and the `dc_` output registers aimed at their 0.3 ns
bound by a trimmed tap (specification, Release 3.0; run record "speed-140").

The release commit is a3d35ef. One `make -j2 release-3.0
SIGNOFF_ARGS=--record` from a fresh clone of that commit with no build
folder, cloned beside the locked limits and testbench, rebuilt release
2.0-C's final DEF from its commit to its recorded sum for the [frozen] start,
built release 3.0 from synthesis at 7.143 ns to GDS with its views
(`build/140/views`), pictures and congestion maps, ran the whole sign-off of
`albacore_iqc_140` from the project's root with `lock` applicable, every own
check and the worst paths by class, in 50 minutes (run release-3.0-clean,
[runs/release_3_0.rst](runs/release_3_0.rst)). It ended `SIGNOFF PASS
albacore_iqc_140: 30 passed`, and every own check passed but the `dc_` output
window from the clk pin, which is missed by 0.163 ns after three attempts and
stands in [signoff/pending](signoff/pending). Release 3.0 is therefore signed
off by the sign-off command, but not at every target of release 2.0-C: its
`dc_` outputs need 0.16 ns more of the converter's 65% share than the link
allows. The final DEF (sum in `eco/release_3_0.sha256`) is byte for byte that
of the first run of the same commit (release-3.0), during whose own checks the
build disk filled, and of trial s16.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Clock | 140 MHz (7.143 ns), setup uncertainty 240 ps, hold 50 ps | as constrained in both modes | release-3.0 |
| Die, outline and pins | 2,500 um x 2,000 um, at most 5,000,000 um2; release 2.0-C's ports, pins, pin order and outline | 5,000,000 um2; held (frozen, 4 of 4) | release-3.0 |
| Power on the workload, typical corner | at most 168.0 mW | 160.62 mW (SRAMs 82.95, clock 13.88, sequential 32.16, combinational 31.64) | release-3.0 |
| Setup guard | worst setup of every mode, corner and check at least +0.100 ns | +0.153 ns (func, slow) | release-3.0 |
| Setup and hold, both modes, every corner | no negative slack | setup +0.153 ns (func), +17.17 ns (shift); hold +0.048 ns fast, +0.192 ns slow | release-3.0 |
| `dc_` outputs from the clk pin | 35% of the period less 0.24 ns, 2.26 ns | -0.163 ns (dc_rsp_data[4]), open | release-3.0, link-window |
| `dc_` output registers from the register mean | at most 0.3 ns | 0.236 ns on the flow's extraction (layout-figures); 0.235 ns on sign-off's (its port skew), mean 1.997 ns | release-3.0 |
| SRAM clock pins ahead of the register mean | inside their window, 0.1 ns at each end | window 0.635 to 1.211 ns, built 0.982 to 1.073 ns (0.347 and 0.138 ns) | release-3.0, layout-figures |
| Locked bench on the RTL and both netlists at 7.143 ns; equivalence | pass | pass (bench, gatesim, equiv, rtl) | release-3.0 |
| Latency, throughput, fit interval, refresh at gate level | 15 fixed, 2 bins a cycle, 12, at most 26,500 | 15, 2.000, 12.000, 26,095 | release-3.0, gate-workload |
| Register-file read with four-port bypass to a multiplier operand | one cycle | the bench and fit checks pass; the read paths meet at 7.143 ns with +0.153 ns, the worst class | release-3.0-clean, worst-paths and fit-checks |
| Same function as release 2.0 at every port in every cycle | bit for bit | every output port equal to release 1.2 at both clock edges of every cycle of the eleven bench runs | release-3.0-clean, port-compare |
| Register map, CORR_SAT0/1 cleared on read | as the interface specification gives | every bench run matches the model, among them corrsat and corrsat_full | release-3.0, bench |
| Scan | eight chains within 1%, shift at 25 MHz | 8 chains of 1,271 and 1,272, shifted through at 40 ns | release-3.0, scan-sim |
| Clock gating | gates by their sinks, test enable on scan_en | the RTL's 192 gates, each lane's pipeline gate copied sixteen times in the layout (222 in all) | release-3.0 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 routed, Metal1 for pins, none above | release-3.0 |
| Spare cells | 50 groups by region | 10 in each lane region, 30 in the band | release-3.0 |
| Static drop; current density | at most 3% a rail; DC limits | 0.28% (3.35 mV); within, worst 0.36 of a limit | release-3.0, current-density |
| Current per rail to size the chip for | at the SRAMs' table energies | 145.4 mA (133.9 mA at sign-off's power), drop 0.30%; fed from the west only 1.01%, from the east only 0.93%, density within (worst 0.92 of a limit) | 140-grid, 140-grid-west, 140-grid-east |
| Global-route overflow of the finished layout; detailed routing | at most 4,539 tracks; clean | 76 tracks; 0 violations | release-3.0 |
| DRC and LVS | no marker | pass (the kit's extra rule decks not run) | release-3.0 |
| Mutants, coverage | sign-off's bars | 28 of 30, 18 of 20 (survivors 1, 29, 91, 104); 98.9% lines, 98.2% branches | release-3.0 |
| Hand-off views | read back | 10 read-back checks, 0 failures; SPEF extracted at each corner as sign-off extracts (slow 2,032 pF, typical 1,815 pF, fast 1,597 pF of wire) | release-3.0-clean, views-readback |

## Release 2.0

Release 2.0 cuts the power on the testbench's workload from 166.3 mW to
148.25 mW at 125 MHz, and replaces release 1.2 in the chip without a change
there: the same function at every port in every cycle, the same outline, pins,
pin shapes and pin order, and every target of release 1.2 held. It is a new
full layout of release 1.2's RTL with power changes, commit 76ae5ae. One
`make signoff` from a fresh clone with an empty build folder, cloned beside
the locked limits and testbench, rebuilt release 1.2 from its commit to its
recorded final DEF for the [frozen] start, built release 2.0 from synthesis to
GDS and its views, ran the whole sign-off from the project's root with `lock`
applicable and ended `SIGNOFF PASS albacore_iqc: 30 passed` with every own
check passing and the worst paths listed, in 49 minutes (run release-2.0,
[runs/release_2_0.rst](runs/release_2_0.rst)). The run wrote runs/signoff.csv
again (`--record`), since power and timing moved. Its final DEF is byte for
byte that of the last layout in the working checkout. Later commits change
documents, run records, make's keeping of stage DEFs and the floorplan check
of `make ci`, which counts the spare flip-flops apart; none changes a layout
or an input of the sign-off.

The power work is recorded in [runs/power_1_2.rst](runs/power_1_2.rst) (where
release 1.2's power went, and the budget made from it) and
[runs/power_2_0.rst](runs/power_2_0.rst) (each change with its predicted and
measured saving, the breakdown after, and the worst paths by class), and the
specification's Power section says what changed and why. The SRAMs' power in
sign-off's report is 13.9 mW below their own table's access energies in both
releases, because the report takes the macros' enables as independent
(design review R12); the target is sign-off's figure, and the saving between
the releases is the same either way.

No sign-off check of release 2.0 stands in [signoff/pending](signoff/pending).
It holds the project's own open items:
the fit engine's mutant survivors, the register file's global-route overflow,
release 3.0's `dc_` window, the shift-mode reference of releases 2.1 and 3.1,
and release 2.0-C's link from the pin. What was left unchecked is listed
under Open items.

## Release 2.0-C

Release 2.0-C is release 2.0's RTL, testbench and function in the slot that
the four-instance chip leaves each instance, exactly 2,500 um x 2,000 um,
with every target of release 2.0 held, the same ports on the same edges in the
same order, power at most 150 mW and the +0.100 ns setup guard. In that
outline a row of three macros spans the core, so the macro arrangement is
new: each lane's bank 1 coefficient macro stands on end at the band's side,
which gives each lane a door into the band (specification, Release 2.0-C).
The arrangement was chosen from a study of thirteen plans at placement and
global route and five through routing
([runs/floorplan_c.rst](runs/floorplan_c.rst)).

The release commit is 34630df. One `make -j2 release-2.0c
SIGNOFF_ARGS=--record` from a fresh clone with no build folder, cloned beside
the locked limits and testbench, rebuilt release 2.0's final DEF from its
commit to its recorded sum for the [frozen] start, built release 2.0-C from
synthesis to GDS with its views (`build/c/views`), pictures and congestion
maps, ran the whole sign-off of `albacore_iqc_c` from the project's root with
`lock` applicable, every own check and the worst paths by class (run
release-2.0c, [runs/release_2_0c.rst](runs/release_2_0c.rst)). It ran 46 minutes and ended
`SIGNOFF PASS albacore_iqc_c: 30 passed` with every own check passing. Its
final DEF is byte for byte the trial layout's (sum in `eco/release_2_0c.sha256`).
Later commits change documents, run records and the derivative's floorplan
check in `make ci`, which had held row S2 in line with row S1 as in an
earlier plan; none changes a layout or an input of the sign-off.
The run wrote its own rows (name `albacore_iqc_c`) into runs/signoff.csv.

The routed layout is [doc/images/albacore_iqc_c_routed.png](doc/images/albacore_iqc_c_routed.png),
with its congestion maps beside it.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Die | exactly 2,500 um x 2,000 um, at most 5,000,000 um2 | 2,500 um x 2,000 um, 5,000,000 um2 | release-2.0c |
| Power on the workload, typical corner | at most 150.0 mW | 141.83 mW (SRAMs 74.08 mW) | release-2.0c |
| Setup guard | worst func setup at the slow corner at least +0.100 ns | +0.158 ns | release-2.0c |
| Setup and hold, both modes, every corner | no negative slack | setup +0.158 ns (func), +16.21 ns (shift); hold +0.032 ns fast, +0.164 ns slow | release-2.0c |
| `dc_` outputs from the clk pin | 2.56 ns window | +0.073 ns | release-2.0c, link-window |
| Port registers from the register mean | at most 0.3 ns | 0.281 ns (`dc_` outputs) | release-2.0c |
| SRAM clock pins ahead of the register mean | inside their window | window 0.79 to 1.35 ns, built 1.02 to 1.12 ns | release-2.0c, layout-figures |
| Interface against release 2.0 | same ports, edges and order | held | release-2.0c, frozen |
| Latency, throughput, fit interval, refresh at gate level | 15 fixed, 2 bins a cycle, 12, at most 26,500 | 15, 2.000, 12.000, 26,095 | release-2.0c, gate-workload |
| Locked bench on RTL and both netlists; equivalence | pass | pass | release-2.0c |
| Register-file read with four-port bypass to a multiplier operand | one cycle | the bench and fit checks pass; the read paths meet at 8 ns with +0.177 ns | release-2.0c, worst-paths |
| Register map, CORR_SAT0/1 cleared on read | as the interface specification gives | every bench run matches the model | release-2.0c, bench |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 routed, Metal1 for pins | release-2.0c |
| Scan | eight chains within 1% | 8 chains of 1,271 | release-2.0c, scan-sim |
| Spare cells | 50 groups by region | 10 in each lane region, 30 in the band | release-2.0c |
| Static drop; current density | at most 3% a rail; DC limits | 0.26% (VSS); within, worst 0.37 of a limit | release-2.0c, current-density |
| Current per rail to size the chip for | at the SRAMs' table energies | 129.8 mA (118.2 mA at sign-off's power), drop 0.27%, density 0.39 of a limit | c-grid |
| Global-route overflow of the finished layout; detailed routing | at most 4,539 tracks; clean | 276 tracks; 0 violations | release-2.0c |
| DRC and LVS | no marker | pass; the kit's extra rule decks: 0 markers in 862 rules | release-2.0c, c-extra-drc |
| Mutants, coverage | sign-off's bars | 28 of 30, 18 of 20; 98.9% lines, 98.2% branches | release-2.0c |

## Releases

| Release | Commit | Change | Layout | Sign-off | RTL and testbench |
| --- | --- | --- | --- | --- | --- |
| 1.0 | b160571 | the design at RTL freeze | `make release-1.0` (`build/releases/1.0/build/pnr`) | `make signoff-1.0` | the commit's `rtl/`, `tb/` |
| 1.1 | bd434ba | correction-saturation counters, functional ECO on 1.0 | `make release-1.1` (`build/releases/1.1/build/eco/src/build/pnr`) | `make signoff-1.1` | with the commit's `eco/corr_sat.patch` |
| 1.2 | 592a69d | the counters clear on read, metal-only ECO on 1.1 | `make release-1.2` (`build/releases/1.2/build/metal/src/build/pnr`) | `make signoff-1.2` | with the commit's `eco/corr_sat.patch` and `eco/read_clear.patch` |
| 2.0 | 76ae5ae | release 1.2's RTL with power changes, on a new layout | `make release-2.0` from its commit (`build/releases/2.0/build/pnr`) | that commit's `make signoff` | the commit's `rtl/`, `tb/` |
| 2.0-C | 34630df | release 2.0 in the 2,500 um x 2,000 um slot of the four-instance chip | `make release-2.0c-def` from its commit (`build/releases/2.0c/build/c/pnr`) | `make release-2.0c`, that commit's own release target | the commit's `rtl/`, `tb/` |
| 3.0 | a3d35ef | release 2.0-C at 140 MHz, the lane's offsets a stage earlier | `make release-3.0-def` from its commit (`build/releases/3.0/build/140/pnr`) | `make release-3.0`, in an export of its commit | the commit's `rtl/`, `tb/` |
| 3.1 | c74ba1b | release 3.0 with the converter link timed from the clk pin, the west port registers on a branch of their own | `make release-3.1` in an export of its commit (`build/releases/3.1/build/140b/pnr`) | `make release-3.1` | the commit's `rtl/`, `tb/` |
| 2.1 | e8da211 | release 3.0's RTL with output clear gates in release 2.0's outline, the link and rst_n timed from the clk pin | `make final` (`build/pnr`) | `make signoff` | `rtl/`, `tb/` |

The mainline RTL is release 2.1's: release 3.0's with the output clear gates,
which releases 3.0 and 3.1 lack, so those two are built and signed off from
their own commits in exports, as releases 2.0 and 2.0-C are. Their block files
stay in `flow/albacore_iqc_140` and `flow/albacore_iqc_140b`, where `make
140-TARGET` and `140b-TARGET` run the grades' flows on the checkout's RTL;
those layouts are not releases. Releases 2.0 and 2.0-C were each rebuilt to
their recorded sums in a fresh clone after release 3.1's changes: `make
release-2.0` (sum c030c28d...) and `make release-2.0c-def` (sum
37801313..., again in r20c-pin), run rebuild-3.1, and release 3.0 rebuilt from
its commit to its sum (fa025c50...) in release-3.1. `make c-final` builds
release 2.0-C's outline from the mainline's RTL at 125 MHz with the link and
rst_n from the pin, which `make ci` places and checks early; it is not a
release. Release
2.0 is a new full layout of release 1.2's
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
same. `make -j2 signoff` builds that DEF and release 2.0's layout side by
side. The port comparison with release 1.2, which `make signoff` runs, reads
release 1.2's RTL from commit 87b7324; `make ci` needs neither the DEF nor
the release commits. The sums of releases 1.0 and 1.1 stay in `eco/` as well.

`make sources` writes the RTL, testbench and file list of releases into
`build/sources/release_1_0`, `_1_1`, `_1_2` and `_2_1`. Those of releases
1.0 to 1.2 come from their exports with their own patches applied, and
`_2_1` from the checkout. Releases 2.0 to 3.1 carry theirs in their commits.
Each release's hand-off views carry their own in `sources/`.

## Release 2.0 targets and results

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Power on the workload, typical corner | at most 150.0 mW (release 1.2: 166.3 mW) | 148.25 mW (SRAMs 74.09 mW) | release-2.0 |
| Setup guard for a later metal-only change | worst func setup at the slow corner at least +0.100 ns | +0.179 ns | release-2.0 |
| Clock | 125 MHz, setup uncertainty 240 ps, hold 50 ps | as constrained in both modes | release-2.0 |
| Setup, slow corner, both modes | no negative slack | +0.179 ns (func), +16.71 ns (shift) | release-2.0 |
| Hold, fast and slow corners, both modes | no negative slack | +0.041 ns fast, +0.174 ns slow | release-2.0 |
| Converter link, 5.2 ns input and output delay | met from the mean clock arrival | met (in the setup and hold rows) | release-2.0 |
| `dc_` outputs from the clk pin, full insertion delay | 2.8 ns window less 0.24 ns | +0.036 ns (dc_rsp_data[2]) | release-2.0, link-window |
| Phase outputs, 3.6 ns output delay | met | met (in the setup and hold rows) | release-2.0 |
| Latency, sample in to phase out | fixed, at most 16 cycles | 15 in every bench run and at gate level | release-2.0, bench and gate-workload |
| Lane throughput, gate level | 2 bins a cycle | 2.000 | release-2.0, gate-workload |
| Fit interval, gate level | 12 cycles | 12.000 | release-2.0, gate-workload |
| Refresh of 2,048 bins at the minimum gap | at most 26,500 cycles | 26,095 | release-2.0, gate-workload |
| Register-file read with bypass from all four write ports to a multiplier operand | one cycle | every bench run matches the model bit for bit while the schedule reads results in their write cycle (6,144 bypassed reads of offset 6 in the workload run); the read paths meet at 8 ns | release-2.0, bench, fit-checks and worst-paths |
| Same function as release 1.2 at every port in every cycle | bit for bit, valid or not | every output port equal at both clock edges of every cycle of the eleven bench runs | release-2.0, port-compare |
| Register map, CORR_SAT0/1 cleared on read | as the interface specification gives | every bench run matches the model, among them the runs corrsat and corrsat_full | release-2.0, bench |
| Drop-in for release 1.2 | ports, pins, pin order and outline kept | held | release-2.0, frozen |
| Modes | functional and scan shift | both signed off | release-2.0 |
| Scan | full scan, eight chains, shift at 25 MHz, chains within 1% | 10,168 flip-flops in 8 chains of 1,271, shifted through at 40 ns; 50 spare flip-flops outside the chains | release-2.0, scan-sim |
| Clock gating | gates placed by their sinks, test enable on scan_en | 192 gates; 97.5% of flip-flop clock pins behind a gate (release 1.2: 78.3%) | release-2.0, power breakdown |
| Size | about 110,000 cells, at most 220,000 | 98,438 cells from synthesis at RF_ENTRIES = 128 (88,508 logic cells); 134,347 placed | release-2.0 |
| Outline | under 7 mm2, about 1.6 to 1, 62% starting utilization, fixed at RTL freeze | 2,952 um x 1,860 um, 5.49 mm2, 62.5% | release-2.0 |
| Frozen outline against the locked goal | die area at most 5,491,000 um2 | 5,490,720 um2 | release-2.0 |
| Spare cells for the next metal-only change | 50 groups, by region | 50 groups: 8 in each lane region, 18 in the middle band, 8 in each side column | release-2.0 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 routed, Metal1 for pins, none above | release-2.0 |
| Static IR drop | at most 3% per rail | 0.30% (3.6 mV) | release-2.0 |
| Current density | within the technology's DC limits | every segment and via of VDD and VSS within | release-2.0, current-density |
| TopMetal2 wide-line spacing (TM2.bR) | no violation | held | release-2.0, check-floorplan |
| SRAM clock pins ahead of the register mean, slow corner | inside the window that their own paths allow | window 0.63 to 1.50 ns, built 1.01 to 1.29 ns | release-2.0, layout-figures |
| Global-route overflow of the finished layout | no more than release 1.1's 4,539 tracks | 1,100 (690 gcell edges) on a fresh global route, against 4,539 on release 1.1 by the same command tracks | release-2.0 |
| DRC and LVS | no marker, no waiver | pass (the kit's extra rule decks not run) | release-2.0 |
| Mutants | within the sign-off bars | 28 of 30 and 18 of 20; four survivors in the fit engine (1, 29, 91 and 104), at the statements of release 1.2's 0, 29, 91 and 100 | release-2.0 and signoff/pending |
| Coverage | within the sign-off bars | 98.9% of lines, 98.2% of branches | release-2.0 |

The runs are listed in [runs/runs.csv](runs/runs.csv), with a record of each
run that decided something in `runs/`. In that table `cell_area_um2` is the
standard-cell area without the macros and `die_area_um2` the die.

## Open items

- Releases 2.0, 2.0-C, 3.0 and 3.1 have no output clear gates: a reset of one
  instance clears their ports at a moment that no check ties to clk
  (integration notes, Reset). Release 2.1 replaces release 2.0; the
  four-instance chip's releases keep the fault.
- Release 2.0-C's own layout, timed from the clk pin as the 125 MHz limits now
  count the link, misses hold at all 51 `dc_` inputs by 1.376, 0.909 and
  0.636 ns at the slow, typical and fast corners (run r20c-pin;
  signoff/pending, link_pin_2_0c). It stays as released. The derivative's
  configuration in the checkout, with release 2.1's RTL and constraints, was
  placed, routed and timed (c10, c-routed; again with release 2.1's finish in
  c-guard): its link and rst_n are met, and its sdc check passes with the
  locked rst_n budget, but it misses setup by 0.354 ns on paths into a
  coefficient macro and by 0.386 ns at the flow's finish, with its SRAMs 0.879 ns ahead of a register mean of
  2.21 ns, under the 0.9 ns aim; it is not a release and was not closed.
- Release 2.1 starts at 62.55% utilization, over the layout-figures check's
  61.5 to 62.5% for the outline that was frozen at 62% with release 1.0's
  RTL; the gates, the offsets moved a stage earlier and release 2.0's power
  changes added the cells. The floorplan check takes a tolerance of one point
  there. The check stays as it is and the miss is listed here.
- The shift mode's `dc_` hold counts from the pin by each corner's mean arrival
  in releases 2.1 and 3.1, since sign-off takes a link budget from the pin
  only from the locked limits (signoff/pending, shift_link_reference, tried
  again with sign-off 1.6d in runs shift-retry and shift-retry-2).
- Not run for release 2.1: the kit's extra rule decks, the drop with the grid
  fed from one side, the density rules and metal fill. Not run since it
  moved into an export of its commit: `make release-3.1` (a release run of
  about two hours), last run from a fresh clone of its commit (release-3.1);
  `make release-3.0` ran in its export (rel30-export).
- The SRAMs' power in sign-off's report rests on its treatment of the three
  enables as independent; at the macro table's access energies the twelve
  macros take 13.9 mW more, in release 1.2, 2.0 and 2.0-C alike (design review
  R12). The target is sign-off's figure; the integration notes give the
  current at the table's energies (135 mA a rail for release 2.0, 130 mA for
  2.0-C) as the figure to size the chip's grid for (runs r20-grid, c-grid).
- The mutant survivors in the fit engine (1, 29, 91 and 104 in release 2.0's
  and 2.0-C's draw) are argued equivalent from the schedule, with assertions
  that `make fit-checks` runs, each seen to fire on a forced fault; mutant 104
  (the adder's lost write of entry 89) now fires the register-file write check
  in all eight runs (run record "mutant-104"). Sign-off's mutant check still
  counts them as survivors, and no formal proof was made (signoff/pending).
- Glitch power is not counted by sign-off, and no change claims it.
- Release 3.0's `dc_` outputs miss their 2.26 ns window from the clk pin by
  0.163 ns (release-3.0), and its inputs need 0.669 ns of hold after the pin
  edge at the fast corner (integration notes, Link timing). Release 3.0 stays
  as released with that window open (signoff/pending); release 3.1 is the
  grade that meets the link from the pin.
- The `dc_` outputs keep thin margins in releases 2.0 and 2.0-C: release
  2.0 +0.036 ns of window with its registers 0.260 ns from the mean, release
  2.0-C +0.073 ns of window and +0.032 ns of hold at the fast corner. Release
  2.0-C's registers stand 0.281 ns from the mean on sign-off's extraction (its
  port skew) and 0.284 ns on the flow's, which the layout-figures check
  reads; the two extractions differ by 1.9% of capacitance (run record
  "views-3"). Release 3.0's are 0.275 ns and 0.280 ns.
- Layouts that differed only in the clock tree's `dc_` tap read up to 0.2 ns
  of setup apart (run record "speed-140"), so release 3.0's +0.153 ns holds
  for this layout, not for any small change of its clock. Release 3.1's west
  branch does not hang on the register tree, and its finish trim moved its
  registers by under 0.05 ns a step.
- Fed from one side only, release 3.0's drop is 1.01% (west) and 0.93% (east) on VSS at the SRAMs'
  table energies, within 3% but over the 0.5% share that the integration notes
  give the block (runs 140-grid-west, 140-grid-east).
- Each lane's `read_held` register (64 flip-flops) holds a configuration read
  word that the configuration block takes in the same cycle; the bench passes
  with its gate stuck shut. It was left, as removing it changes the function's
  structure outside the power work.
- The kit's extra DRC rule decks ran on release 2.0-C's GDS (0 markers, run
  c-extra-drc) and on release 3.1's (0 markers in 862 rules, release-3.1); not on release 2.0's or 3.0's. The
  density rules were not run, and no GDS carries metal fill, which the chip
  adds (integration notes).
- The rtl check rests part of its compare points on random cycles: 641 of
  34,000 in release-2.1g, 653 of 34,000 in release-3.1, 644 in release-3.0 (641 of 33,988 in release-2.0), among them CORDIC
  stage bits (`u_cordic.stage[2]`), which sign-off's prover leaves to
  simulation.
- Releases 2.0 and 2.0-C were handed off with slow and fast SPEF that scaled
  the layout tool's extraction, marked as estimates; release 3.0's views are
  extracted at each corner as sign-off extracts them (run record "views-3").
- The stage power estimate now reads sign-off's sequential power (run record
  "stage-power-bias"); about 3,400 fit-engine flip-flops still read 5 to 15%
  low there, since the simulation starts them unknown.

## RTL freeze

The RTL is frozen at commit 606369a, with the outline above. Later RTL changes
need a reason from a report, a review or a failing test.

Release 1.1 changed the RTL for a change request: the interrogator's gain
control needs to know how often each lane's correction clips at 12 bits.
Release 1.2 changed it for a second one: the correction-saturation counters
clear when read, so that no clipped bin is lost between a read and a clearing
write. Both were ECOs and are kept as patches in their release commits.

Release 2.0 changes the RTL for power: release 1.2 was signed off at 166.3 mW
on the workload, and the next tape-out needs at most 150 mW from this block
with the same function at every port in every cycle. The breakdown of release
1.2's power (run record "power-1.2") named the changes: clock gates on
registers that seldom change, the SRAMs' read data loaded only after a read,
write buses, operands and the capture's record bus held still when nobody
uses them, and each SRAM bank's own record write data. The mainline `rtl/`
and `tb/` held release 2.0, which is release 1.2's RTL with these changes and
release 1.2's testbench unchanged.

Release 3.0 changes the RTL for speed: at 7.143 ns the lane's path from the
raw sample through the offset subtraction to the correction products missed
by 0.97 ns on release 2.0-C's routed netlist (run record "speed-140"). The
offsets are subtracted one stage earlier, beside the coefficient bank select,
with the same value in every register from E4 on and the same function at
every port in every cycle (specification, Release 3.0).

Release 2.1 changes the RTL for the reset: a reset of one instance cleared
the port flip-flops through the synchronizer's tree at a moment that nothing
tied to clk (design review R27). Every output now leaves its flip-flop
through an AND gate with rst_n, which the chip drives from a flip-flop on clk,
with the same values at every port in every cycle of the testbench
(specification, Reset and initialization).

## Using the repository

The checks that every change must pass:

    make ci

This runs the fit engine's schedule and power checks, the sign-off command's
function checks (`lock`, `design`, `bench`, `mutants`, `coverage`) from the
project's root, the full flow from synthesis through detailed routing,
`signoff run --early` on the placed layout, the floorplan check, the sign-off
command's layout and slack checks on the routed layout (a miss fails unless
`signoff/pending` lists it), and the equivalence of the routed netlist with
the RTL. It also places the derivative in release 2.0-C's slot from the
mainline's synthesis, holds it to its floorplan and runs `signoff run
--early` on it (`make c-ci`). Releases 3.0 and 3.1 are no longer placed in
CI, because their RTL is that of their commits and not the checkout's.
A clean clone of commit e1f3d6e with an empty HOME ran `.ci/run` in 20
minutes 53 seconds: "7 passed, 0 failed" (run ci-2.1g), and its layout ended
on release 2.1's final DEF (5c119f34...), byte for byte.

    make signoff

This builds release 2.1 and signs it off: release 1.2's final DEF from its
release commit for the [frozen] start (checked against its recorded sum),
release 2.1 from synthesis to GDS, the hand-off views (`build/views`: GDS,
abstract LEF, Liberty for the slow, typical and fast corners, scan-inserted
netlist and scan chain description, SPEF for each corner, SDC for both modes,
and the RTL and testbench in `sources/`), the pictures and congestion maps.
It then runs the whole sign-off from the project's root, so that `lock` is
compared, and the project's own checks: the scan shift through all eight
chains, the four-state reset check, current density on every supply segment
and via, the layout figures (utilization, port registers, the SRAM clock
window), rst_n's window from the clk pin and its timed paths to every output
(`make reset-paths`), the gate-level sustained workload, the fit engine's
schedule and power checks, the read-back of every view and the port
comparison with release 1.2. It ends with the worst setup and hold paths by
class, and fails if the functional mode's worst setup at the slow corner is
under the +0.100 ns guard. `SIGNOFF_ARGS=--record` writes runs/signoff.csv again. The TopMetal2
spacing rule TM2.bR is held by the floorplan check. `RELEASE_1_2_DEF=PATH`
takes an already built release 1.2 DEF, whose sum is checked all the same.

    make release-3.1

This builds release 3.0's final DEF from its commit for the [frozen] start
(checked against `eco/release_3_0.sha256`), exports release 3.1's commit into
`build/releases/3.1` and runs its own `make release-3.1` there with that DEF:
release 3.1 from release 3.0's synthesis at 7.143 ns to GDS, its views, the
whole sign-off of `albacore_iqc_140b`, every own check, the worst paths by
class and the kit's extra rule decks on its GDS (about 55 minutes). The lock
is compared only at the project's root, so it has nothing to judge in an
export. `RELEASE_3_0_DEF=PATH` takes an already built release 3.0 DEF.
`make 140b-TARGET` runs a layout or check target of the grade's flow on the
checkout's RTL (`140b-place`, `140b-final`, `140b-routed` and the others),
which is not release 3.1.

    make release-3.0

This builds release 2.0-C's final DEF from its commit for the [frozen] start
(checked against `eco/release_2_0c.sha256`), exports release 3.0's commit
into `build/releases/3.0` and runs its own `make release-3.0` there with that
DEF: release 3.0 from synthesis at 7.143 ns to GDS, its views, the whole
sign-off of `albacore_iqc_140` and every own check. Its commit's
runs/signoff.csv holds no rows for release 3.0, so the sign-off passes only
with `SIGNOFF_ARGS=--record`, as at the release, which writes them into the
export. Run rel30-export (without it) rebuilt release 3.0's final DEF to its
sum, and its sign-off passed 29 checks and failed `record` alone; every own
check passed but the `dc_` window from the pin, as released.
`RELEASE_2_0C_DEF=PATH` takes an already built release 2.0-C DEF. `make 140-TARGET` runs a layout or
check target of the grade's flow on the checkout's RTL (`140-place`,
`140-final`, `140-link-window` and the others), which is not release 3.0.
`make 140-grid-current`, `140-grid-west` and `140-grid-east` give the supply
current, drop and current density of the layout in `build/140` at the SRAMs'
table energies, fed at both strap ends, the west ends or the east ends.

    make release-2.0c

This runs release 2.0-C's own release target in an export of its commit:
release 2.0 from its commit for that release's [frozen] start, release 2.0-C
from synthesis to GDS and its whole sign-off. The lock is compared only at
the project's root, so it has nothing to judge in an export.
`make c-TARGET` runs a layout or check target on release 2.0-C's outline in
the checkout; `PLAN=x make c-place C_DIR=build/c_x` places one of the
arrangements of the floorplan study. `make c-grid-current` and `make
grid-current` give the supply current at the SRAMs' table energies, and `make
c-extra-drc` runs the kit's extra rule decks on the derivative's GDS (about
50 minutes).

What each main target builds:

| Target | Builds | Folder |
| --- | --- | --- |
| `make ci` | the checks that every change must pass (above) | `build/` |
| `make signoff` | release 2.1: release 2.0's outline at 125 MHz from the mainline RTL, with release 1.2's final DEF for [frozen], its views, sign-off and own checks | `build/pnr`, `build/views` |
| `make release-3.1` | release 3.1 and its whole sign-off, in an export of its commit | `build/releases/3.1` |
| `make release-3.0` | release 3.0 and its whole sign-off, in an export of its commit | `build/releases/3.0` |
| `make release-3.0-def` | release 3.0's final DEF from its commit a3d35ef | `build/releases/3.0/build/140/pnr` |
| `make release-2.0c`, `release-2.0c-def` | release 2.0-C's release target, or its final DEF alone, from its commit | `build/releases/2.0c` |
| `make release-2.0` | release 2.0's layout from its commit | `build/releases/2.0` |
| `make release-1.x`, `signoff-1.x` | releases 1.0 to 1.2 and their sign-off from their commits | `build/releases/1.x` |
| `make c-TARGET`, `140-TARGET`, `140b-TARGET` | one layout or check target of the flows of release 2.0-C's outline at 125 MHz, of release 3.0 or of release 3.1, on the checkout's RTL | `build/c`, `build/140`, `build/140b` |

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `final`,
`gds`, `views`, `views-readback`, `picture`, `congestion`, `check-floorplan`,
`equiv`, `worst-paths`, `stage-power` (the workload's power on a layout stage,
`STAGE=3_cts` or `5_final`), `frozen-start`, `release-1.0` to `release-2.0`,
`signoff-1.0` to `signoff-1.2` and `sources`. Each layout stage saves a
database and a DEF and runs again only when the content of its inputs
changes. Layout runs are pinned at six threads (release 3.1's at eight), at
which they repeat exactly.

The project needs the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), the synthesis, layout, simulation and equivalence
tools described in [tools/README.rst](tools/README.rst), git (for the
release commits), OpenROAD and OpenSTA for pictures, path reports and view
read-back, KLayout, Python 3 and tclsh, with the IHP SG13G2 PDK under
`$PDK_ROOT` and the OpenROAD flow platform files under `$FLOW_HOME`.

The block is one flat level, so no flat timing across a hierarchy applies.

## Contents

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model package and top-level testbench (locked), the fit engine's schedule checks and the power checks |
| `constraints/` | one SDC per mode (`func`, `shift`), the period from `PERIOD`, the link's reference from `LINK_REFERENCE` |
| `flow/` | layout scripts, view scripts, stage power and their make rules, the make rules of the earlier releases; `flow/albacore_iqc_c/` holds release 2.0-C's setup, floorplan, grid and clock files, `flow/albacore_iqc_140/` release 3.0's and `flow/albacore_iqc_140b/` release 3.1's |
| `tools/` | tool set-up: make include, synthesis script, hooks, tool notes |
| `scripts/` | the project's own checks, reports and generators |
| `eco/` | the SHA-256 sums of the releases' final DEFs |
| `design.json`, `design_140.json` | the design at 125 MHz and at the 140 MHz grade (releases 3.0 and 3.1), for sign-off |
| `signoff/` | sign-off configuration, locked limits, feed points and open items |
| `doc/` | specification, interface specification, integration notes, design review |
| `runs/` | table of runs and run records |
