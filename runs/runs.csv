run,commit,stage,cells,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,die_area_um2,record,power_mw
synth-rf96,e44d62d,synthesis,85641,0.15 (estimate),,,,,1178706,,synthesis_rf_entries.rst,
synth-rf128,467bef8,synthesis,97559,0.07 (estimate),,,,,1340290,,synthesis_rf_entries.rst,
place-1,e7a9b29,placement,97559,0.518,0.000,,"trial global route: 11% of die over 100%, peak 139%, no edge short",,1607070,6205500,place_1.rst,
route-1,2e8bb75,GDS (first floorplan 3150x1970),97559,-1.573,-157.755,"+0.261 slow, +0.088 fast","peak 138%, no edge short",0,,6205500,route_1_2.rst,
route-2,2e8bb75 + outline,GDS (frozen outline 2952x1860),97559,-2.141,-277.428,"+0.165 slow, -0.098 fast","12% of die over 100%, peak 137%",0,,5490720,route_1_2.rst,
route-3,94fca6f,GDS (frozen outline),98005,+0.048 (sign-off),0.000,"+0.297 slow, +0.084 fast (sign-off)","7,489 tracks, 14% of die over 100%, peak 137%",0,1683150,5490720,route_3.rst,
signoff-2,94fca6f,whole sign-off,98005,+0.048,0.000,+0.084,,0,1683150,5490720,signoff_full2.rst,
signoff-3,94fca6f,whole sign-off with --record,98005,+0.048,0.000,+0.084,,0,1683150,5490720,signoff_full3.rst,
mutants-2,db7b30c,"RTL mutants: 28 of 30 and 18 of 20 caught, survivors 0, 29, 91 and 100 argued equivalent",,,,,,,,,mutants_2.rst,
route-4,595cccd,GDS (lane regions 130 um),98005,+0.207 (sign-off subset),0.000,+0.100 (sign-off subset),"943 tracks, 0 edges short, 14.5% of die over 100%, peak 121%",0,1797900,5490720,route_4.rst,
signoff-4,595cccd,whole sign-off of route-4,98005,+0.207,0.000,+0.100,,0,1797850,5490720,signoff_full4.rst,
route-5,461f54e,GDS (dc_ output registers on the register tree),98005,+0.083 (flow),0.000,"+0.138 dc_ output hold, slow","1,146 tracks, 0 edges short, 14.8% of die over 100%, peak 120%",0,1801525,5490720,route_4.rst,
release-1.0,b160571,make signoff from a clean clone: SIGNOFF PASS and every own check,98005,+0.143,0.000,+0.067,,0,1801525,5490720,release_1_0.rst,
eco-1,6374851,whole sign-off of the ECO layout: electrical failed (8 clock buffers over the fanout limit) and record (excepted endpoints),98277,+0.171,0.000,+0.068,,0,1816700,5490720,eco_1_1.rst,
eco-2,37f5d39,whole sign-off of the ECO layout: clocks failed (clock-pin slew 243.6 ps at 6 pins); stopped after that,98277,,,,,,,5490720,eco_1_1.rst,
eco-3,88a8a78,whole sign-off of the ECO layout: parasitics failed (5 new leaf nets); stopped after that,98277,,,,,,,5490720,eco_1_1.rst,
eco-4,ef500b0,"make signoff of the ECO with --record: SIGNOFF PASS, own checks passing after two fixes of theirs",98277,+0.171,0.000,+0.068,"4,539 tracks on a fresh global route (3,851 on the start by the same command)",0,1816966,5490720,eco_1_1.rst,166.3
release-1.1,bd434ba,"make signoff from a clean clone: the start rebuilt, the ECO, SIGNOFF PASS and every own check",98277,+0.171,0.000,+0.068,"4,539 tracks on a fresh global route (3,851 on the start by the same command)",0,1816966,5490720,release_1_1.rst,166.3
eco12-1,bc9ae3d,"make signoff of release 1.2 in the working checkout with release 1.1's bench: bench, gatesim, mutants and coverage failed on the changed counters, every other check and every own check passed",97962,+0.172,0.000,+0.068,,0,1816966,5490720,eco_1_2.rst,166.3
release-1.2,592a69d,"make signoff from a fresh clone beside the locked limits: releases 1.0 and 1.1 rebuilt to their sums, the metal-only ECO, SIGNOFF PASS with lock, every own check",97962,+0.172,0.000,+0.068,,0,1816966,5490720,release_1_2.rst,166.3
base-1.2,45462d2,signoff run --only power with release 1.2's configuration on its rebuilt layout (DEF sum fa3e725e...); slack not run,97962,,,,,,1816966,5490720,power_1_2.rst,166.34
t1,ae8e26b,"release 1.2 netlist, small clock-tree leaves and spares by region, full flow; signoff --only slack,power",,+0.166,,+0.047,,,,5490720,power_2_0.rst,160.76
so_20a,c869b03,"power RTL, full flow; signoff --only slack,power,frozen,clocks,electrical; dc_ window own check -0.082 ns",97866,+0.249,,+0.009,,,,5490720,power_2_0.rst,150.24
so_20b,c869b03,so_20a with the dc_ tap at an absolute aim; output hold and port skew failed,97866,+0.262,,-0.179,,,,5490720,power_2_0.rst,149.66
so_t3,c869b03,so_20a with slack above the repair margins given to power,97866,+0.188,,+0.018,,,,5490720,power_2_0.rst,149.46
so_20c,e7cadf3,per-bank record data and no gate behind a gate; output hold failed,98634,+0.196,,-0.046,,,,5490720,power_2_0.rst,148.95
signoff-2.0a,b23b74b,"make signoff in the checkout: 30 passed, record failed (not run with --record); own layout-figures failed (dc_ registers 0.328 ns off the mean)",98438,+0.242,0.000,+0.018,"1,083 tracks on a fresh global route",0,1828300,5490720,power_2_0.rst,148.12
release-2.0,76ae5ae,"make signoff from a fresh clone beside the locked limits and testbench: release 1.2 rebuilt to its sum for [frozen], SIGNOFF PASS with lock, every own check, --record",98438,+0.179,0.000,+0.041,"1,100 tracks on a fresh global route (4,539 on release 1.1 by the same command)",0,1826834,5490720,release_2_0.rst,148.25
ci-2.0,cec4144,".ci/run in a clean clone with an empty HOME: fit and power checks, function, full flow through detailed routing, early, floorplan check, routed checks, equivalence: 6 passed, 0 failed in 24 min 22 s",,,,,,0,,5490720,release_2_0.rst,
floorplan-c-a,e6d0e1e,"2.0-C plan a, rows of three, placement: trial global route overflow by the inner rows' channels; detailed routing stopped at 19,511 violations after the second pass",98438,,,,"8,272 tracks",,,5000000,floorplan_c.rst,
floorplan-c-b,e6d0e1e,"2.0-C plan b, lane regions of 130 um, placement",98438,,,,"24,564 tracks",,,5000000,floorplan_c.rst,
floorplan-c-d,e6d0e1e,"2.0-C plan d, doors at the core's sides, placement",98438,,,,"10,758 tracks",,,5000000,floorplan_c.rst,
floorplan-c-g,e6d0e1e,"2.0-C plan g, lane-fed logic outside the fit fence, to the finished layout: routed clean, flow's setup -4.259 ns from wires routed round the rows",98438,-4.259,-2033.369,-0.026,"6,523 tracks at placement",0,,5000000,floorplan_c.rst,138.35 (stage estimate at the tree)
floorplan-c-h,e6d0e1e,"2.0-C plan h, wider channels: detailed routing stopped at 121,716 violations after the first pass",98438,,,,"9,400 tracks at placement",,,5000000,floorplan_c.rst,
floorplan-c-s,cd66f1b,"2.0-C plan s, standing coefficient macros, to the finished layout: routed clean, flow's setup -4.247 ns, registers at the band's south-west corner clocked up to 1.7 ns late",98438,-4.247,-1514.727,-0.531,"2,212 tracks at placement",0,,5000000,floorplan_c.rst,140.90 (stage estimate at the tree)
floorplan-c-t,cd66f1b,"2.0-C plan t, a second door for lane 1, to the finished layout: sign-off slack +0.227 ns setup, +0.024 ns hold; dc_ window -0.035 ns (two outputs through inverter pairs)",98438,+0.227,0.000,+0.024,"1 track at placement",0,,5000000,floorplan_c.rst,140.01 (stage estimate at the tree)
c-trial1,cd66f1b,"2.0-C plan t with the dc_ clock aim and port buffers off inverter pairs, six threads: sign-off slack, clocks, electrical and power pass; every own layout check passes; final DEF 37801313",98438,+0.158,0.000,+0.032,"276 tracks on a fresh global route",0,,5000000,floorplan_c.rst,141.83
c-grid,34630df,"make c-grid-current on release 2.0-C's layout: sign-off's power and drop with 1.16 mW added at every SRAM (table energies), current-density check on that run",98438,,,,,,,5000000,release_2_0c.rst,155.72
c-extra-drc,34630df,"make c-extra-drc on the trial GDS, geometry equal to the release's: the kit's extra rule decks, 862 rules, 0 markers, 3,025 s; density not checked",98438,,,,,0,,5000000,release_2_0c.rst,
release-2.0c,34630df,"make -j2 release-2.0c from a fresh clone beside the locked limits and testbench: release 2.0 rebuilt to its sum for [frozen], SIGNOFF PASS albacore_iqc_c with lock, every own check, --record; 46 min 9 s",98438,+0.158,0.000,+0.032,"276 tracks on a fresh global route",0,1816594,5000000,release_2_0c.rst,141.83
ci-2.0c,3d816fd,".ci/run in a clean clone with an empty HOME: fit and power checks, function, full flow through detailed routing, early, floorplan check, 2.0-C placement with its floorplan check and early sign-off, routed checks, equivalence: 7 passed, 0 failed in 25 min 21 s (a first run of c24ffb5 failed the 2.0-C floorplan check)",,,,,,0,,5000000,release_2_0c.rst,
m140a,bd88c43,"release 2.0-C's netlist and flow at 7.143 ns, to the finished layout: flow setup -0.971 ns (lane correction), register mean 2.031 ns, dc_ window -0.213 ns, SRAM window high end -0.078 ns; 156.97 mW stage estimate at the tree",98450,-0.971,-45.539,-0.010,,0,,5000000,speed_140.rst,156.97 (stage estimate at the tree)
m140s,ec1a5bc,"m140a with the netlist synthesized at 7.143 ns, to the clock tree stage: setup -0.494 ns, register mean 2.015 ns",98719,-0.494,-1.563,-0.031,,,,5000000,speed_140.rst,
a1,7cb0794,"release 3.0 flow: repairs keep their slack, estimates from the kit's rules; sign-off slack and clocks pass, dc_ window -0.236 ns (flow)",98719,+0.125,0.000,+0.061,,0,,5000000,speed_140.rst,161.85 (stage estimate)
a1-65,7cb0794,"a1 with the netlist synthesized at 6.5 ns: flow setup -0.381 ns, hold -0.155 ns, register mean 2.137 ns",100041,-0.381,-3.382,-0.155,,0,,5000000,speed_140.rst,
a2n,7cb0794,"a1's placement with a non-default rule on every level of the register tree: mean 1.985 ns, dc_ registers 0.374 ns ahead, dc_ window -0.003 ns, hold -0.059 ns slow and -0.051 ns fast (flow)",98719,+0.122,0.000,-0.059,,0,,5000000,speed_140.rst,
a3,7cb0794,"a1 with the dc_ tap trimmed by its drive: dc_ registers 0.248 ns ahead, dc_ window -0.117 ns, sign-off setup -0.072 ns",98719,-0.072,,+0.042,,0,,5000000,speed_140.rst,
a4,7cb0794,"a3 with effort high and a 0.5 ns margin on global routes: flow setup +0.095 ns, fast hold -0.035 ns",98719,+0.095,0.000,-0.035,,0,,5000000,speed_140.rst,
a5,f60a870,"offsets subtracted at E3, dc_ tap trim: sign-off setup +0.104 ns, hold +0.043 ns; dc_ registers 0.280 ns ahead, dc_ window -0.211 ns, SRAM window margins 0.403 and 0.133 ns",98734,+0.104,0.000,+0.043,"26 tracks at placement",0,,5000000,speed_140.rst,
s12,8aa9c6b,"a5's placement, each lane's pipeline gate copied 8 times (five threads), to the finished layout: register mean 2.004 ns, dc_ registers 0.303 ns ahead, dc_ window -0.082 ns (flow)",98734,+0.171,0.000,-0.017,,0,,5000000,speed_140.rst,
s13,8aa9c6b,"as s12 with 16 copies and the dc_ aim at 0.26 ns: mean 1.997 ns, dc_ registers 0.228 ns ahead, dc_ window -0.159 ns (flow)",98734,+0.116,0.000,+0.006,,0,,5000000,speed_140.rst,
s14,8aa9c6b,"as s13 with 12 copies: mean 2.003 ns, dc_ registers 0.302 ns ahead, dc_ window -0.085 ns, fast hold -0.042 ns (flow)",98734,+0.162,0.000,-0.042,,0,,5000000,speed_140.rst,
s15,e9b2d51,"s13 finished with the tap's drives timed on the routed layout (buf_4 kept): sign-off setup +0.153 ns, hold +0.048 ns, clocks pass, port skew 0.235 ns; dc_ window -0.163 ns (flow)",98734,+0.153,0.000,+0.048,,0,,5000000,speed_140.rst,
release-3.0a,b27051e,"make -j2 release-3.0 from a fresh clone (layout of a5): SIGNOFF PASS albacore_iqc_140 with lock, 30 passed; every own check but the dc_ window (-0.211 ns); 38 min 18 s",98722,+0.104,0.000,+0.043,"86 tracks on a fresh global route",0,1835057,5000000,release_3_0.rst,160.40
release-3.0b,e9b2d51,"make -j2 release-3.0 from a fresh clone (layout of s15): SIGNOFF FAIL, 29 passed, electrical failed (rst_n meets the reset synchronizer with no buffer); dc_ window -0.163 ns; 44 min 49 s",98722,+0.153,0.000,+0.048,"62 tracks on a fresh global route",0,1836800,5000000,release_3_0.rst,160.62
s16,a3d35ef,"release-3.0b's routed layout finished with a buffer on every switching input port's load (rst_n to the synchronizer): sign-off electrical, slack, clocks and routing pass",98722,+0.153,,,,0,,5000000,release_3_0.rst,
140-grid-b,e9b2d51,"make 140-grid-current, 140-grid-west and 140-grid-east on release-3.0b's layout: 174.51 mW, 145.4 mA a rail; drop 0.30% both ends, 1.01% west only, 0.93% east only (VSS); worst density 0.915 of its limit (Metal1, west only)",98722,,,,,,,5000000,release_3_0.rst,174.51
r20-rebuild,f3c14af,"make release-2.0 from commit 76ae5ae in an export: release 2.0's final DEF rebuilt to its recorded sum c030c28d...",98438,,,,,,,5490720,release_3_0.rst,
release-3.0,a3d35ef,"make -j2 release-3.0 SIGNOFF_ARGS=--record from a fresh clone beside the locked limits and testbench: release 2.0-C rebuilt to its sum for [frozen], SIGNOFF PASS albacore_iqc_140 with lock, 30 passed; own checks scan-sim, xcheck, current-density, layout-figures and gate-workload passed, link-window failed (-0.163 ns); the disk filled during the fit checks",98722,+0.153,0.000,+0.048,"76 tracks on a fresh global route",0,1836795,5000000,release_3_0.rst,160.62
release-3.0-own,a3d35ef,"fit-checks, 140-views-readback, port-compare and 140-worst-paths run again in release-3.0's clone on the same layout and sign-off output: all pass (8 fit runs, 10 read-back checks, ports equal in 11 runs, worst setup class +0.153 ns)",98722,+0.153,,+0.048,,,,5000000,release_3_0.rst,
140-grid,a3d35ef,"make 140-grid-current on release-3.0's layout: sign-off's power and drop with the SRAMs at their table energies, both strap ends fed: 174.51 mW, 145.4 mA a rail, drop 0.26% VDD and 0.30% VSS, worst density 0.38",98722,,,,,,,5000000,release_3_0.rst,174.51
140-grid-west,a3d35ef,"make 140-grid-west on release-3.0's layout, the west strap ends alone: drop 0.85% VDD and 1.01% VSS, worst density 0.92 of its limit (Metal1, VSS)",98722,,,,,,,5000000,release_3_0.rst,174.51
140-grid-east,a3d35ef,"make 140-grid-east on release-3.0's layout, the east strap ends alone: drop 0.84% VDD and 0.93% VSS, worst density 0.54 (Metal1, VSS)",98722,,,,,,,5000000,release_3_0.rst,174.51
ci-3.0,af2a589,".ci/run in a clean clone with an empty HOME: fit and power checks, function, full mainline flow through detailed routing, early, floorplan check, 2.0-C and 3.0 placement with their floorplan checks and early sign-off, routed checks, equivalence: 8 passed, 0 failed in 25 min 15 s (a first run of f3c14af failed the mainline floorplan check at 62.6%)",,,,,,0,,5000000,release_3_0.rst,
release-3.0-clean,a3d35ef,"make -j2 release-3.0 SIGNOFF_ARGS=--record from a fresh clone of a3d35ef beside the locked limits and testbench, no build folder: release 2.0-C rebuilt to its sum for [frozen], SIGNOFF PASS albacore_iqc_140 with lock, 30 passed; every own check passed but the dc_ window (-0.163 ns); final DEF fa025c50..., equal to release-3.0's; 50 min 10 s",98722,+0.153,0.000,+0.048,"76 tracks on a fresh global route",0,1836795,5000000,release_3_0.rst,160.62
m140b,a3d35ef,"signoff run --only slack,clocks on release 3.0's final layout (fa025c50...) under albacore_iqc_140b, the link from the clk pin in both modes: dc_ outputs -0.163 ns (19 of 84 ends), every dc_ input's hold -1.364 slow / -0.970 typical / -0.729 fast in both modes; clocks pass",98722,-0.163,,-1.364,,,,5000000,link_pin_140.rst,
b-budget,a3d35ef,"flow timing session on release 3.0's layout with the link from the pin: setup into the dc_ output registers +0.651 ns, hold from the dc_ input registers +0.114 fast / +0.363 slow, their setup into the SRAMs +0.245 ns; output registers at 1.761 to 1.776 ns slow",98722,,,,,,,5000000,link_pin_140.rst,
r30-tree,3ce7bd8,"make 140-final in the checkout (release 3.0's block files with the shared files of release 3.1, LINK_REFERENCE unset): final DEF fa025c50..., equal to release 3.0's",98722,,,,,,,5000000,link_pin_140.rst,
r30-def,3ce7bd8,"make frozen-start-140b: release 3.0 exported from a3d35ef and built by its own make (140-final) in 5 min 42 s; final DEF fa025c50..., release 3.0's recorded sum",98722,,,,,,,5000000,link_pin_140.rst,
b1,3ce7bd8,"make 140b-final at eight threads, then signoff run of albacore_iqc_140b in its own folder: flow +0.171 / hold +0.087; sign-off setup +0.233 (dc_rsp_data[4] from the pin), hold +0.083, clocks pass with 70 offset registers, DRC and LVS pass; lock failed on the shift entry's against, size/equiv/gatesim on a wrong netlist path (both corrected)",,+0.233,0.000,+0.083,,0,1873000,5000000,link_pin_140.rst,162.3
s-shift,3ce7bd8,"signoff --only lock,sdc on b1 with the shift dc_ entry without against and the shift SDC from the pin: lock passes, sdc fails (shift dc_ delays read against the mean, -1.942 to 2.701 ns)",,,,,,,,5000000,link_pin_140.rst,
g-shift,3ce7bd8,"signoff --only lock,sdc on b1 with no shift dc_ entry and the shift SDC from the pin: lock passes, sdc fails (no entry gives the shift budget)",,,,,,,,5000000,link_pin_140.rst,
wp-bad,7e10bbf,"scripts/worst_paths.py on release 3.0's layout and sign-off parasitics with LINK_REFERENCE=pin and --require for the dc_ class in both modes: fails (hold -0.729 ns fast in both modes, output setup -0.163 ns)",98722,,,,,,,5000000,link_pin_140.rst,
wp-b1,7e10bbf,"the same on b1 (PERIOD unset, so the 8.0 ns budgets): dc_ class hold +0.188 ns fast in both modes, passes",,,,+0.188,,,,5000000,link_pin_140.rst,
fig-bad,3ce7bd8,"layout-figures check with albacore_iqc_140b on release 3.0's layout, bounds 1.45 and 1.0 ns: fails on the latest bound (output registers at 1.776 ns); with albacore_iqc_140 output equal to the previous script's",98722,,,,,,,5000000,link_pin_140.rst,
link-models,32770ee,"the dc_ inputs' setup and hold and the outputs' change window from the clk pin, read from each release's own Liberty views (2.0, 2.0-C rebuilt from their exports to their sums; 3.0 from release-3.0-clean): fast hold 0.617, 0.582 and 0.669 ns",,,,,,,,,link_pin_140.rst,
release-3.1a,b14ea81,"make -j2 release-3.1 SIGNOFF_ARGS=--record from a fresh clone (shift mode timed from the mean in full): release 3.0 rebuilt to its sum, final DEF equal to b1's; SIGNOFF FAIL albacore_iqc_140b, 29 passed, slack failed on the dc_ outputs' shift-mode hold from the mean (-0.091 slow, -0.114 typical, -0.107 fast; 19 of 84 ends); setup +0.233, power 162.3 mW; own checks that ran passed; stopped before the extra decks",98722,+0.233,0.000,-0.114,,0,1873000,5000000,link_pin_140.rst,162.3
shift-test,b14ea81,"flow timing session of b1 with the shift SDC's minimum delays on the pin (-add_delay): dc_ outputs' shift hold +0.732 ns and inputs' +0.215 ns at the fast corner, setup +34.9 ns",,,,,,,,5000000,link_pin_140.rst,
b1-shift,b14ea81,"signoff --only lock,sdc,slack on b1 with that SDC: lock and slack pass, sdc fails (the merged delays read as timed from the pin)",,+0.233,,+0.083,,,,5000000,link_pin_140.rst,
lock-pending,b14ea81,"signoff --only lock with a pending row for the lock's against item: SIGNOFF ERROR, the lock can't be left open",,,,,,,,5000000,link_pin_140.rst,
140b-grid,c74ba1b,"make 140b-grid-current on release 3.1's layout (final DEF 47ecc89e..., trial b1's build in the checkout): sign-off's power and drop with the SRAMs at their table energies, both strap ends fed: 176.19 mW, 146.8 mA a rail, drop 0.26% VDD and 0.29% VSS, worst density 0.36",98722,,,,,,,5000000,release_3_1.rst,176.19
ci-3.1,c74ba1b,".ci/run in a clean clone with an empty HOME: fit and power checks, function, full mainline flow through detailed routing, early, floorplan check, 2.0-C, 3.0 and 3.1 placement with their floorplan checks and early sign-off, routed checks, equivalence: 9 passed, 0 failed in 34 min 23 s, beside release-3.1's own checks",,,,,,0,,5000000,release_3_1.rst,
b1-drc,3ce7bd8,"signoff --only drc with the kit's extra rule decks (albacore_iqc_140b_drc) on trial b1's GDS: 862 rules, 0 markers, 53 min",,,,,,0,,5000000,release_3_1.rst,
release-3.1,c74ba1b,"make -j2 release-3.1 SIGNOFF_ARGS=--record from a fresh clone beside the locked limits and testbench, no build folder: release 3.0 rebuilt from a3d35ef to its sum for [frozen], SIGNOFF PASS albacore_iqc_140b with lock, 30 passed; every own check passed; dc_ outputs +0.233 ns from the pin, inputs' hold met; extra rule decks 0 markers in 862 rules; final DEF 47ecc89e..., equal to b1's; 109 min 43 s",98722,+0.233,0.000,+0.083,62 tracks on a fresh global route,0,1872980,5000000,release_3_1.rst,162.30
mainline-3.1,c74ba1b,"make signoff in the checkout (c74ba1b's inputs; later commits add a grid-current target and documents): release 1.2's DEF at its sum, the mainline (release 2.0's outline, release 3.0's RTL at 125 MHz) from synthesis to GDS and views; SIGNOFF FAIL albacore_iqc, 30 passed, record failed alone (wire length 10.43 m against release 2.0's recorded 11.10 m, tolerance 0.22 m); own checks passed but layout-figures (starting utilization 62.58% against 61.5 to 62.5); 41 min 53 s after a build of 7 min 58 s",98240,+0.190,0.000,+0.047,590 tracks on a fresh global route,0,1827370,5490700,release_3_1.rst,147.65
mainline-3.1-record,c74ba1b,"signoff run signoff/albacore_iqc.toml --record on the same mainline layout, in a folder of its own: SIGNOFF PASS albacore_iqc, 30 passed; runs/signoff.csv's mainline rows rewritten from release 2.0's to the mainline's (release 3.0's RTL); 27 min 14 s",98240,+0.190,0.000,+0.047,,0,1827370,5490700,release_3_1.rst,147.65
rebuild-3.1,1ed928d,"fresh clone: make release-2.0c-def (5 min 15 s) and make release-2.0 (4 min 49 s) from their commits: final DEFs 37801313... and c030c28d..., their recorded sums; release 3.0 was rebuilt from a3d35ef to fa025c50... in release-3.1",,,,,,,,,release_3_1.rst,
ci-3.1b,db0d578,".ci/run in a clean clone with an empty HOME, alone on the machine: 9 passed, 0 failed in 34 min 6 s",,,,,,0,,5000000,release_3_1.rst,
before-pin,416eeab,"signoff --only sdc,slack on the mainline's last layout before release 2.1 (release 3.0's RTL in release 2.0's outline, built in the checkout) with the 125 MHz limits counting dc_* from the clk pin and LINK_REFERENCE=pin: hold missed at all 51 dc_ inputs by 1.418 / 0.945 / 0.674 ns at slow / typical / fast (dc_cfg to u_link.word_cfg); setup met",98240,,,-0.674,,,,5490700,release_2_1.rst,
reset-before,416eeab,"make reset-paths' check on the same layout with rst_n timed from the pin: 152 of 152 port paths (76 dc_ and ph_ outputs, max and min) have no timed path from rst_n at either corner",98240,,,,,,,5490700,release_2_1.rst,
shift-retry,416eeab,"signoff 1.6d --only lock on a copy of albacore_iqc_140b with against = ""pin"" in its shift dc_ entry: the lock check still fails ('files that are not locked set timing.port.against')",,,,,,,,5000000,release_2_1.rst,
r20c-pin,34630df,"release 2.0-C's final DEF rebuilt from its commit (37801313..., its sum), signoff --only slack in a folder of its own with the 125 MHz limits, LINK_REFERENCE=pin and rst_n asynchronous as released: hold missed at all 51 dc_ inputs by 1.376 / 0.909 / 0.636 ns at slow / typical / fast (dc_data[32]); setup +0.074",,+0.074,,-1.376,,,,5000000,release_2_1.rst,
s1,a874222,"working tree: output clear gates, link and rst_n timed from the pin (rst_n 0 to 1.2 ns), dc_ output registers aimed as before: flow slack -0.084 ns at slow (dc_rsp_data[1] window from the pin, the clear gate adds 0.19 ns), hold +0.081 fast",98465,-0.084,-1.354,+0.081,,0,,5490700,release_2_1.rst,
s2,a874222,"working tree: dc_ output registers aimed at 1.60 ns: flow +0.080 / +0.082; sign-off --only crossings,slack,exceptions,clocks,constrained,sdc: all pass but sdc (no [[timing.port]] gives rst_n input_ns)",98465,+0.080,0.000,+0.082,,0,,5490700,release_2_1.rst,
s3,a874222,"working tree: rst_n 0 to 1.3 ns, aim 1.53 ns: flow -0.624 ns; timing repair had rebuilt three clear gates (dc_ready, dc_rsp_data[7], [11]) into a nand2 and an inverter, so their registers were not found and stayed on the register tree",,-0.624,-11.840,+0.067,,0,,5490700,release_2_1.rst,
s4,a874222,"working tree: clear gates held from placement on: flow -0.035 ns (dc_rsp_data[2]: a buffer that timing-driven placement left between register and gate, which the clock tree stage could not take out while the gate was held)",,-0.035,-0.035,+0.080,,0,,5490700,release_2_1.rst,
s5,a874222,"working tree: placement's buffers on the dc_ output registers' nets taken out: flow -0.042 ns, now rst_n to dc_rsp_data[15] (1.30 ns from the rst_n pin)",,-0.042,-1.060,+0.103,,0,,5490700,release_2_1.rst,
s6,a874222,"working tree: rst_n -0.4 to 1.1 ns: flow -0.830 ns, rst_n's trunk ran 13 buffers to the synchronizer mid-die before turning west",,-0.830,-78.219,+0.096,,0,,5490700,release_2_1.rst,
s7,a874222,"working tree: synchronizer at the rst_n pin: flow -0.060 ns (rst_n to dc_rsp_last, a hold buffer on the shared trunk)",,-0.060,-0.894,+0.096,,0,,5490700,release_2_1.rst,
s8,a874222,"working tree: rst_n -0.4 to 1.0 ns, three branches from its port buffer: flow -0.120 ns (inverter pairs around the clear gates, repairs had rebuilt the branches' root)",,-0.120,-0.561,+0.101,,0,,5490700,release_2_1.rst,
s9,a874222,"working tree: inverter pairs taken out at the clock tree stage: flow -0.068 ns (rst_n to dc_rsp_data[1] through hold delays on the west branch, which rst_n 0.4 ns early needed)",,-0.068,-0.648,+0.088,,0,,5490700,release_2_1.rst,
s10,997a795,"rst_n -0.35 to 1.0 ns, the branches' root held: flow +0.098 / +0.092; sign-off --only crossings,electrical,slack,constrained,exceptions,clocks,sdc: all pass but sdc, which fails rst_n ('max above 0' against the mean)",98465,+0.095,0.000,+0.089,,0,,5490700,release_2_1.rst,
rp-bad,6be5214,"make reset-paths' script on s10's layout with --reset-window 0 1.2: fails on the window at both corners (the constraints give -0.35 to 1.0 ns)",,,,,,,,5490700,release_2_1.rst,
c10,997a795,"make c-final, the derivative's configuration in the checkout with release 2.1's RTL and flow: flow -0.386 ns at slow on the fit engine's multiplier operands (u_fit.u_mul0.a_q), hold +0.095; register mean 2.21 ns and the SRAMs 0.879 ns ahead of it, under the 0.9 ns aim",,-0.386,-23.821,+0.095,,0,,5000000,release_2_1.rst,
release-2.1,6be5214,"make -j2 signoff SIGNOFF_ARGS=--record in the checkout on trial s10's layout (the committed flow rebuilds it unchanged): release 1.2's DEF at its sum; SIGNOFF FAIL albacore_iqc, 29 passed, sdc failed on the shift mode's dc_ entry (LINK_REFERENCE=pin from make's environment) and on rst_n (tool row); own checks passed but layout-figures (starting utilization 62.55%, output register bounds not given) and views-readback (outputs' own timing held rst_n's paths)",98538,+0.095,0.000,+0.089,346 tracks on a fresh global route,0,1827710,5490720,release_2_1.rst,147.19
release-2.1b,a132a2a,"signoff run signoff/albacore_iqc.toml --record alone on the same layout: SIGNOFF OPEN albacore_iqc, 29 passed, open: sdc (rst_n's budget from the pin, tool row); runs/signoff.csv rewritten; views, read-back (10 checks, 0 failures) and layout figures made again (only the starting utilization, 62.55%, off); final DEF 3437f14f...",98538,+0.095,0.000,+0.089,,0,1827710,5490720,release_2_1.rst,147.19
21-grid,a132a2a,"make grid-current on release 2.1's layout: 161.08 mW with the SRAMs at their table energies, 134.2 mA a rail, drop 0.34% on VSS, every segment and via within its limit (worst 0.26 of a limit)",,,,,,,,5490720,release_2_1.rst,161.08
c-routed,997a795,"make c-routed on c10 (the derivative's configuration in the checkout): slack fails on setup -0.354 ns (g_lane[1].u_lane.valid[13] to lane 0's coefficient macro A_DIN[36], 98 ends); the link and rst_n meet (output setup +0.037 ns, output hold +0.114 ns fast, hold +0.090 ns fast); sdc open on rst_n only",,-0.354,-13.12,+0.090,,0,,5000000,release_2_1.rst,
ci-2.1,a132a2a,".ci/run in a clean clone with an empty HOME: failed after 534 s at make early, whose sdc item for rst_n counts no ordinary pending row (early runs read early/ rows only)",,,,,,,,5490720,release_2_1.rst,
ci-2.1b,532efc5,".ci/run in a clean clone with an empty HOME, beside short checks in the checkout: 7 passed, 0 failed in 21 min 51 s; the routed layout's final DEF equals release 2.1's (3437f14f...)",,+0.095,0.000,,,0,,5490720,release_2_1.rst,
rel30-export,8c5a56a,"make release-3.0 in the checkout: release 2.0-C's DEF at its sum, release 3.0 built and signed off by its own make in an export of a3d35ef with this clone's GIT_DIR: final DEF fa025c50..., its recorded sum; SIGNOFF FAIL albacore_iqc_140, 29 passed, record failed alone (the commit's runs/signoff.csv has no release 3.0 rows; the release ran with --record); own checks passed but link-window (-0.163 ns, as released); port comparison equal to release 1.2 in 11 runs",98722,,,,,0,,5000000,release_2_1.rst,160.62
ci-2.1c,797d426,".ci/run in a clean clone with an empty HOME, alone on the machine: 7 passed, 0 failed in 18 min 48 s",,+0.095,0.000,,,0,,5490720,release_2_1.rst,
lock-21,eec05ae,"signoff --only sdc,constrained,exceptions,slack on release 2.1's final DEF (3437f14f...) with the locked rst_n budget from the clk pin and without the four rst_n rows of signoff/pending: sdc 20 of 20, constrained 19 of 19, exceptions 3 of 3, slack 39 of 39",98538,+0.095,0.000,+0.089,,,,5490720,release_2_1.rst,
guard-before,03f25f9,"make worst-paths with --setup-guard 0.100 on release 2.1's final DEF (3437f14f..., rebuilt by the committed flow to that sum) with its sign-off parasitics (release-2.1b): FAIL, worst func setup at the slow corner +0.0949 ns (rst_n to dc_rsp_last)",98538,+0.095,,,,,,5490720,release_2_1.rst,
release-2.1g,e8da211,"make -j2 signoff SIGNOFF_ARGS=--record in the checkout (34 min 47 s) on the layout with rst_n's west branch on the port net (final DEF 5c119f34..., only rst_n and net11960 rewired): release 1.2's DEF at its sum; SIGNOFF PASS albacore_iqc, 30 passed, lock applicable; worst-paths passes the +0.100 ns guard (+0.1733 ns, rst_n to dc_rsp_last); own checks passed but layout-figures' starting utilization (62.55%, listed); read-back 10 checks, 0 failures; ports equal to release 1.2 in 11 runs",98538,+0.173,0.000,+0.089,331 tracks on a fresh global route,0,1827710,5490720,release_2_1.rst,147.19
c-guard,e8da211,"make c-final and make c-routed for the derivative's configuration in the checkout with the finish's rst_n change: slack fails on setup -0.354 ns (98 ends into lane 0's coefficient macro, as c-routed); output setup +0.091 ns, output hold +0.082 ns fast (rst_n to dc_rsp_data[2]); sdc 20 of 20 with the locked rst_n budget; routing passes",,-0.354,-13.12,+0.082,,0,,5000000,release_2_1.rst,
21g-grid,e1f3d6e,"make grid-current on release 2.1's layout with rst_n's west branch on the port net (5c119f34...): 161.08 mW with the SRAMs at their table energies, 134.2 mA a rail, drop 0.34% on VSS, every segment and via within its limit (worst 0.26 of a limit)",,,,,,,,5490720,release_2_1.rst,161.08
ci-2.1g,e1f3d6e,".ci/run in a clean clone with an empty HOME: 7 passed, 0 failed in 20 min 53 s; the routed layout's final DEF equals release 2.1's (5c119f34...)",,+0.173,0.000,,,0,,5490720,release_2_1.rst,
shift-retry-2,2540256,"signoff run --only lock with a copy of the configuration whose shift-mode dc_* entry says against = ""pin"", once the locked limits give rst_n its entry against the pin: lock fails again (files that are not locked set timing.port.against, which moves the locked budgets); row shift_link_reference stays",,,,,,,,,release_2_1.rst,
