===============================
Albacore-IQC integration notes
===============================

Albacore-IQC is one hard block of 2,952 um by 1,860 um on IHP SG13G2 at
125 MHz, with twelve RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs inside. The
interrogator places it twice, once for each polarization receiver. Each
instance takes the converter link on its west edge, gives phase and amplitude
on its east edge, and takes clock, reset and scan on its south edge. Its
function and ports are specified in the interface specification, and its
clocking, floorplan and grid in the specification.

These notes are for release 2.0 and for release 2.1, which replaces it in the
two-instance chip (part Release 2.1), their part Release 2.0-C for the
derivative of the four-instance chip, 2,500 um by 2,000 um, and their part
Release 3.0 for that derivative at 140 MHz. Link timing gives the converter
link's timing model of every release, releases 2.1 and 3.1 included, and
Reset the rule for driving rst_n. Release 2.0's figures come from
release-2.0, the release run: ``make signoff`` of commit 76ae5ae in a fresh
clone. The sign-off command gave SIGNOFF PASS with the lock check applicable,
and every check of our own passed. Each table names the run.

Release 2.1
===========

Release 2.1 is the 125 MHz block of the two-instance chip with the converter
link and rst_n timed from the clk pin, and it replaces release 2.0 there. The
outline, the pins, their shapes and their order are release 1.2's and 2.0's,
which sign-off holds to release 1.2's final layout (release-2.1, frozen
check), so the chip's floorplan does not change. Every port carries the same
value as in release 1.2 at both clock edges of every cycle of the eleven
testbench runs (release-2.1, port comparison). What the chip must change:

- Clock the converter with the edge that reaches the block's clk pin, and
  meet the link from that pin (Link timing, Release 2.1). The rule of release
  2.0 that put the converter's clock at the block's register mean is gone.
- Drive each instance's rst_n from a flip-flop on clk, inside the window of
  Reset.
- Take every view again: the layout, the netlist (release 3.0's RTL with an
  output clear gate on every ``dc_`` and ``ph_`` output), the timing models,
  which now hold rst_n's arcs to every output, and the constraints, which time
  the ``dc_`` ports and rst_n from the pin. Views taken at commit a132a2a are
  replaced: release 2.1's layout now hangs the ``dc_`` branch of rst_n on the
  rst_n port's own net, which changes the wiring of two nets and shortens
  rst_n's arcs to the ``dc_`` outputs by about 0.1 ns.

The figures come from release-2.1g, the sign-off of the release's layout, and
its own checks (run record "release-2.1"). The sign-off ended SIGNOFF PASS,
30 passed, with the locked limits applied, which give rst_n its window from
the clk pin (Reset) as its budget. The worst func setup at the slow corner,
at +0.173 ns, keeps the +0.100 ns guard for a later metal-only change.

- Power on the workload at the typical corner is 147.19 mW at sign-off's
  power (122.7 mA a rail at 1.2 V), against release 2.0's 148.25 mW. With the SRAMs at their table's access
  energies it draws 161.08 mW, 134.2 mA a rail, with a drop of 0.34% on VSS
  fed at both ends of the straps and every segment and via within its current
  limit (worst 0.26 of a limit, Metal1), run 21g-grid. The chip's grid must be
  sized for 134.2 mA a rail (release 2.0: 135 mA).
- The static drop is 0.31% (3.69 mV), and every supply segment and via is
  within its current limit.
- The clk pin's load at the slow corner is 0.089 pF in the model (release 2.0:
  0.112 pF). The flip-flops' mean insertion delay with an ideal edge at clk is
  2.025 ns at the slow corner and 0.926 ns at the fast (release-2.1g, the
  finish's clock report), and the chip clocks the phase processor there
  (Clock).
- rst_n's pin is a timing endpoint of the synchronizer (recovery and removal)
  and the start of a combinational arc to every ``dc_`` and ``ph_`` output in
  the models.

Release 2.0
===========

Release 2.0 is a new full layout of release 1.2's RTL with lower power, and it
replaces release 1.2 in the chip without a change there. Nothing changes at
the ports or in the registers. Every port must carry the same value as in
release 1.2 in every cycle, and the port comparison found them equal at
every output port in all eleven runs of the testbench (release-2.0). The
latency stays 15 cycles, and CORR_SAT0 and CORR_SAT1 clear on a read as in
release 1.2. The outline, the
pins, their order and their shapes are release 1.2's, and sign-off holds them
to release 1.2's final layout (release-2.0, frozen check).

The placement, the clock tree and the routing are new, so every mask of the
block changes and the chip must take every layer again. Every view must be
taken again as well:

.. list-table::
   :header-rows: 1

   * - View
     - Against release 1.2
   * - GDS
     - new on every layer
   * - abstract
     - size, symmetry, pins, supply pins and obstructions the same, shape for
       shape, with new antenna figures on the signal pins (release-2.0)
   * - timing models
     - new timing (see Clock and Link timing)
   * - netlist
     - new, with 192 clock gates (133 in release 1.2) and 10,168 flip-flops in
       the chains (9,880)
   * - parasitics
     - new
   * - constraints
     - the same but for the register that the port budgets hang on, now
       ``u_fit.u_mul1.b_q[24]$_DFF_P_/CLK`` (release-2.0)
   * - scan description
     - new chains, eight of 1,271 flip-flops (see Scan)

The chip's antenna check must read the new abstract, since a pin's antenna
figures follow the wire that the router drew behind it.

Release 1.2 drew 166.3 mW on the testbench's workload at the typical corner
(release-1.2), and release 2.0 draws 148.3 mW (release-2.0). The saving comes
from clock gates on every group of eight or more flip-flops with an exact load
condition, operand and write buses that are held while unused, record write
data held per parity bank, and clock tree leaves of small inverters and buffers
(specification, Power).

Each release's netlist goes with one RTL. Releases 1.0 to 1.2 are built from
their own commits, whose RTL, patches and scripts stay as they were released:

.. list-table::
   :header-rows: 1

   * - Release
     - RTL and testbench
     - Netlist and layout
     - Built by
   * - 1.0
     - ``rtl/`` and ``tb/`` of release 1.0's commit
     - full flow
     - ``make release-1.0`` (``build/releases/1.0/build``)
   * - 1.1
     - the same with ``eco/corr_sat.patch``, from release 1.1's commit
     - ECO on release 1.0
     - ``make release-1.1`` (``build/releases/1.1/build/eco/src/build``)
   * - 1.2
     - the same with ``eco/corr_sat.patch`` and ``eco/read_clear.patch``, from
       release 1.2's commit
     - metal-only ECO on release 1.1
     - ``make release-1.2`` (``build/releases/1.2/build/metal/src/build``)
   * - 2.0
     - ``rtl/`` and ``tb/`` of release 2.0's commit
     - full flow
     - ``make release-2.0`` (``build/releases/2.0/build``)
   * - 2.1
     - ``rtl/`` and ``tb/`` of the mainline
     - full flow
     - ``make final`` in the checkout (``build/pnr``)

``make signoff-1.x`` signs off release 1.x in its export. ``make sources``
writes the RTL, testbench and file list of every release into
``build/sources/release_1_0`` to ``release_1_2`` and ``release_2_1``, and each release's views
carry their own in ``sources/``.

Release 2.0-C
=============

Release 2.0-C is release 2.0 in the slot that the four-instance interrogator
chip leaves each instance: a die of exactly 2,500 um by 2,000 um (5.00 mm2),
against release 2.0's 2,952 um by 1,860 um. The RTL, the testbench and the
function at every port are release 2.0's, and so are the ports, the edge of
each and the order along it, which sign-off holds to release 2.0's final
layout (release-2.0c, frozen check). The layout is new: the macros stand in a
new arrangement (specification, Release 2.0-C), so every pin position, every
view and every figure below is the derivative's own. Release 2.0 stays the
block of the two-instance chip. The figures come from release-2.0c, the
release run of the derivative (run record "release-2.0c").

Outline, placement and pins
---------------------------

The abstract's origin is the die's lower left corner and its size the die.
Every signal pin is a 0.20 um by 0.72 um shape on the die edge, Metal3 on the
west and east edges and Metal2 on the south edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order from south to north or west to east
     - Centres along the edge (um)
   * - west
     - ``dc_data[47:24]`` (lane 1)
     - y 214.62 to 407.82
   * - west
     - ``dc_cfg``, ``dc_ready``, ``dc_rsp_data[15:0]``, ``dc_rsp_last``, ``dc_rsp_valid``, ``dc_sop``, ``dc_valid``
     - y 607.32 to 781.20
   * - west
     - ``dc_data[23:0]`` (lane 0)
     - y 1,593.90 to 1,785.42
   * - east
     - ``ph_amp1``, ``ph_phase1``
     - y 213.78 to 408.24
   * - east
     - ``ph_valid``
     - y 1,307.46
   * - east
     - ``ph_amp0``, ``ph_phase0``
     - y 1,593.48 to 1,785.84
   * - south
     - ``scan_in[7:0]``, ``scan_en``, ``clk``, ``rst_n``, ``test_mode``, ``scan_out[7:0]``
     - x 808.80 to 856.32

The block may take R0, MX, MY or R180 (``SYMMETRY X Y``). R0 and MX keep the
link on the west and the phase on the east, MX moves clock, reset and scan to
the north edge, and MY and R180 put the link on the east. A quarter turn is not
allowed, as for release 2.0. The width is 5,208.33 pitches of 0.48 um and the
height 4,761.90 pitches of 0.42 um, so the pins lie on the chip's tracks when
x of the placement is a multiple of 0.48 um for R0 and MX (0.32 um above one
for MY and R180), and y a multiple of 0.42 um for R0 and MY (0.04 um above one
for MX and R180).

Supplies
--------

The supply pins are the ends of the block's 39 TopMetal2 straps on the west
and east edges: 20 VDD straps with centres from y 44.9 um to 1,944.9 um every
100 um, and 19 VSS straps from 94.9 um to 1,894.9 um between them, each 10 um
wide. Feeding from the west and east edges serves four instances side by side
in a row, or two rows of two, because those edges face the channels that carry
each instance's link and phase wires, and a chip busbar on TopMetal2 along a
channel, over those wires, joins the strap ends of the instances on both sides
of it. The north and south edges carry no supply pins, so instances may stand
close there. The block's static drop was computed fed at both ends of every
strap. Fed from one side only, at 125 MHz and the SRAMs' table energies, it
rose to 0.85% on VSS (run record "grid-one-side"); release 3.0's part gives
its figures at 140 MHz. A chip TopMetal2
line that runs beside a strap for more than 50 um must keep 5 um from it
(TM2.bR); the outer straps stand 40 um and 50 um inside the die's south and
north edges.

The chip's grid and package must be sized for the current at the SRAMs' table
energies, 130 mA a rail, as for release 2.0 (Power). Run c-grid is ``make
c-grid-current`` on release 2.0-C's layout, which adds 1.16 mW at every SRAM
(signoff/sram_table_power.toml):

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off's power (release-2.0c)
     - SRAMs at their table's energies (c-grid)
   * - power on the gate-level workload, typical corner
     - 141.8 mW (74.1 mW in the SRAMs)
     - 155.7 mW (88.0 mW in the SRAMs)
   * - current per rail at 1.2 V, the power over 1.2 V
     - 118 mA
     - 130 mA, to size the chip grid and package for
   * - static drop inside the block, VDD, against a share of 0.5%
     - 0.22% (2.66 mV)
     - 0.24% (2.87 mV)
   * - static drop inside the block, VSS, against a share of 0.5%
     - 0.26% (3.08 mV)
     - 0.27% (3.29 mV)
   * - worst current density over the technology's limit, any layer or cut
     - 0.37 (Metal1, VDD)
     - 0.39 (Metal1, VDD)
   * - worst TopMetal2 current density, against the technology's 16 mA/um
     - 0.50 mA/um (VSS)
     - 0.56 mA/um (VSS)

Clock
-----

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Value
   * - mean clock arrival at the registers from the clk pin
     - 2.11 ns
   * - port registers, farthest from the register mean
     - 0.28 ns (``dc_`` outputs ahead of it)
   * - ``dc_`` outputs from the clk pin, worst against the 2.56 ns window
     - +0.073 ns
   * - SRAM clock pins ahead of the register mean
     - 1.02 to 1.12 ns, inside 0.79 to 1.35 ns

What differs from release 2.0
-----------------------------

- The outline, every pin position (not the order), the supply straps' heights
  and count (39 against 37), the GDS on every layer, the abstract, the timing
  models, the netlist, the parasitics and the scan chains.
- The constraints are release 2.0's, but for the register that the port
  budgets hang on, now ``g_lane[1].u_lane.u_moments.g_bank[0].mean_q_next[2]$_DFF_P_/CLK``
  (release-2.0c).
- The power on the workload is 141.8 mW against 148.3 mW, since the die is
  smaller and its wires shorter.
- The spare groups stand ten in each lane region and thirty in the band.

Release 3.0
===========

Release 3.0 is release 2.0-C at 140 MHz (7.143 ns) for the faster
four-instance chip, whose converter and phase processor run at that clock.
The function at every port in every cycle is release 2.0-C's, and so are the
slot, the outline, every pin's shape and place and the pin order, which
sign-off holds to release 2.0-C's final layout (release-3.0, frozen check).
The chip's floorplan and the block's place in it do not change: Release
2.0-C's Outline, placement and pins, and its rules for orientation, hold
unchanged. The layout inside is new. The figures come from release-3.0, the
release run (run record "release-3.0").

Timing at 140 MHz
-----------------

The ``dc_`` ports get 65% of the period outside the block (4.643 ns) and the
``ph_`` outputs 45% (3.215 ns), as the locked limits give them. Both budgets
count from the block's register mean, as in release 2.0-C. Link timing gives
what this means for the chip's converter clock, the timing models' figures at
the clk pin, and the ``dc_`` outputs' window from the pin. The ``dc_`` outputs'
hold at the fast corner is +0.048 ns, the least of the block (release-3.0).

Clock
-----

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Value
   * - mean clock arrival at the registers from the clk pin
     - 2.00 ns (0.94 ns at the fast corner)
   * - port registers, farthest from the register mean
     - 0.235 ns (``dc_`` outputs ahead of it; 0.236 ns on the flow's extraction)
   * - ``dc_`` outputs from the clk pin, worst against the 2.26 ns window
     - -0.163 ns
   * - SRAM clock pins ahead of the register mean
     - 0.98 to 1.07 ns, inside 0.64 to 1.21 ns

Supplies
--------

The supply pins are release 2.0-C's TopMetal2 strap ends on the west and east
edges. The supply current rises with the clock: at 140 MHz the chip's grid
and package must be sized for 145 mA a rail at the SRAMs' table
energies, against 130 mA for release 2.0-C (design review R19).

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off's power (release-3.0)
     - Table energies, both ends (140-grid)
     - Table energies, west ends only (140-grid-west)
     - Table energies, east ends only (140-grid-east)
   * - power on the gate-level workload, typical corner
     - 160.6 mW (83.0 mW in the SRAMs)
     - 174.5 mW
     - 174.5 mW
     - 174.5 mW
   * - current per rail at 1.2 V
     - 133.9 mA
     - 145.4 mA, to size the chip grid and package for
     - 145.4 mA, all at the west edge
     - 145.4 mA, all at the east edge
   * - static drop inside the block, VDD
     - 0.25% (2.96 mV)
     - 0.26% (3.17 mV)
     - 0.85% (10.20 mV)
     - 0.84% (10.03 mV)
   * - static drop inside the block, VSS
     - 0.28% (3.35 mV)
     - 0.30% (3.57 mV)
     - 1.01% (12.07 mV)
     - 0.93% (11.18 mV)
   * - worst current density over the technology's limit
     - 0.36 (Metal1)
     - 0.38 (Metal1, VSS)
     - 0.92 (Metal1, VSS)
     - 0.54 (Metal1, VSS)
   * - worst TopMetal2 current density, against 16 mA/um
     - --
     - 0.62 mA/um
     - 1.15 mA/um
     - 1.12 mA/um

Fed from one side only, the drop rises to about 1%, within the block's 3%
limit but over the 0.5% share that the chip's budget gives the block (Power).
A chip that feeds an outer instance from one side must grant it a share of
1.1% and take the rest from its own 2%; every segment and via stays within
its DC limit, the worst at 0.92 of it on a Metal1 rail near the fed edge.

What differs from release 2.0-C
-------------------------------

- The clock, 140 MHz, and with it every port budget, the timing models and
  the constraints, which take the period from ``PERIOD``.
- The GDS inside the outline, the netlist, the parasitics, the scan chains
  (1,271 and 1,272 flip-flops) and the current per rail.
- The parasitics of the views are extracted at each corner as sign-off
  extracts them (Views).
- The ``dc_`` outputs miss their window from the clk pin by 0.163 ns, where
  release 2.0-C kept +0.073 ns.

Earlier releases
================

Release 1.2 made a read of CORR_SAT0 (0x0D) and CORR_SAT1 (0x0E) return the
count and clear the counter in the same cycle. A bin that saturates in that
cycle is the first count of the new interval, so software needs no clearing
write after the read and loses no bin (interface specification, Registers). A
write still clears them, and every other counter still clears only on a
write. Release 1.2 was a metal-only change of release 1.1's layout, made with
seven spare cells of release 1.1's groups 14, 37 and 38. In release 2.0 the
read clear is ordinary logic of the RTL.

Release 1.1 added CORR_SAT0 and CORR_SAT1, which count the bins of each lane
whose corrected I or Q was clamped (interface specification, Registers). A
high count points at a converter gain set too high or at coefficients gone
wrong. It was an ECO on release 1.0's routed layout, with the same outline,
pins and constraints.

A chip that still carries release 1.0 or 1.1 must not expect the read clear.

Spare cells
===========

Release 2.0 places fifty new groups of spare cells over the floor that holds
logic, for a later fix in metal only. None is used. Group n holds
``spare_n_nand``, ``_nor``, ``_and``, ``_or``, ``_xor`` and ``_mux``
(two-input gates and multiplexer), ``spare_n_inv``, ``spare_n_buf`` and
``spare_n_flop`` (a scan flip-flop with reset), and the tie-low cell
``spare_n_tie``, whose net ``spare_n_low`` holds every input of the group.
The gates, the tie cells and their nets are dont_touch. The spare flip-flops'
clocks are tied low, so they are no clock sinks and stand in no scan chain. A
fix that uses one hangs it on the tree.

.. list-table::
   :header-rows: 1

   * - Region
     - Groups
     - Arrangement
   * - lane 1 region
     - 0 to 7
     - one row across
   * - middle band
     - 8 to 25
     - six across, three deep
   * - lane 0 region
     - 26 to 33
     - one row across
   * - west column
     - 34 to 41
     - one column
   * - east column
     - 42 to 49
     - one column

That is 450 spare cells and 50 tie cells (release-2.0).

Views
=====

``make signoff`` writes every view of release 2.1 into ``build/views`` from
the finished layout, and reads each one back into a fresh session with the
kit's files alone, failing on any load error or unexpected warning. The spare
flip-flops' tied clocks are the one warning that it expects.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``albacore_iqc.gds``
     - the signed-off stream, top cell ``albacore_iqc``, with the kit's cells and SRAMs merged in
   * - ``albacore_iqc.lef``
     - abstract: outline, pins, supply pins and obstructions
   * - ``albacore_iqc_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models of functional mode, one session a corner, without input drivers
   * - ``albacore_iqc.v``
     - scan-inserted netlist of the layout, filler cells left out
   * - ``albacore_iqc_scan.txt``
     - the eight scan chains with their ports, lengths and flip-flop order
   * - ``albacore_iqc_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of every net
   * - ``albacore_iqc_func.sdc``, ``albacore_iqc_shift.sdc``
     - the constraints of both modes as signed off, standing alone
   * - ``sources/``
     - the RTL and testbench of the release, with their file list (``design.json``)

The GDS carries the standard-cell filler cells (145,348 of them, release-2.0)
and no decap cells. It carries no density fill on any layer, so the chip's fill
step covers the block as well (see Density). All nine read-back sessions
loaded their views without a failure (release-2.0).

Each corner's parasitics are extracted in a session of their own as sign-off
extracts them: the kit's nominal rules with the technology LEF's cut
resistances, and the corner's capacitance factor (1.12 slow, 1 typical, 0.88
fast) in the file's capacitance unit. The header names the rules and the
corner. On release 2.0-C's layout the three files equal sign-off's own from
their divider line on (run record "views-3"). Releases 2.0 and 2.0-C were
handed off with slow and fast files that scaled the layout tool's extraction,
which read 1.9% more capacitance, and said in their header that they were
estimates. The kit's own min, nom and max rule sets gave 2.7 to 3.4 times the
capacitance of the nominal rules on route-3, so they are not used (run record
"views-1: hand-off views of route-3").

Outline and placement
=====================

The abstract's origin is the lower left corner of the die, and its size is the
die, 2,952 um by 1,860 um. Every pin touches the edge. The outline is the one
fixed at RTL freeze. Inside it the macro rows leave two lane regions of 130 um
and a middle band of 795 um for the fit engine.

The block may be placed as R0, MX, MY or R180 (``SYMMETRY X Y``). A quarter turn
is not allowed, because it would turn the gates of every cell and SRAM and put
the TopMetal2 supply pins across the chip's TopMetal2 direction.

The block's Metal1 to Metal5 tracks run from its own origin at 0.48 um in x and
0.42 um in y, so its pins lie on the chip's tracks when the chip uses the same
pitches from its own origin and:

- x of the placement is a multiple of 0.48 um in every orientation, since the
  width is 6,150 pitches
- y is a multiple of 0.42 um for R0 and MY, and 0.18 um above a multiple of
  0.42 um for MX and R180, since the height is not a whole number of pitches

Metal1 to Metal5 are closed over the whole block, so chip signals never cross
it. TopMetal1 is closed only at the block's straps and TopMetal2 only at its
supply pins (release-2.0, abstract check):

.. list-table::
   :header-rows: 1

   * - Layer
     - Block shapes
     - Free over the block
   * - TopMetal1
     - 115 straps, 2.2 um wide at a 25.2 um pitch, VDD and VSS in turn, running north over the core height
     - 91.7%
   * - TopMetal2
     - 37 supply straps, 10 um wide, 40 um apart, running east across the block
     - 80.1%

The block's TopMetal2 straps are 10 um wide, so a chip TopMetal2 line that runs
beside one of them for more than 50 um must keep 5 um from it (TM2.bR).

Density
=======

The kit's density rules were run on route-3's GDS alone, without fill
(views-1). They were not run on any release. Releases 1.0 to 1.2 have 7% and
8% more standard-cell area than route-3 and about 5% more wire, and release 2.0
was not compared. On route-3 the
block was under the minimum global density of Activ and of every metal, and no
layer was over its maximum:

.. list-table::
   :header-rows: 1

   * - Layer
     - Global density
     - Kit's range
     - 800 um windows under 25%
   * - Activ
     - 32.0%
     - 35 to 55%
     -
   * - GatPoly
     - 20.2%
     - at least 15%
     -
   * - Metal1
     - 28.3%
     - 35 to 60%
     - none
   * - Metal2
     - 19.7%
     - 35 to 60%
     - 28, down to 14.3%
   * - Metal3
     - 27.1%
     - 35 to 60%
     - 8, down to 19.5%
   * - Metal4
     - 24.8%
     - 35 to 60%
     - 10, down to 18.7%
   * - Metal5
     - 17.0%
     - 35 to 60%
     - 22, down to 9.7%
   * - TopMetal1
     - 8.3%
     - 25 to 70%
     -
   * - TopMetal2
     - 19.9%
     - 25 to 70%
     -

The chip's fill must therefore reach inside the block on Activ and on Metal1
to Metal5, as well as in the free TopMetal1 and TopMetal2 over it. Fill on
Metal1 to Metal5 adds capacitance to the block's wires that none of the views
holds. The block's setup margin at the slow corner is +0.179 ns
(release-2.0), and
its timing must be run again at chip level from the filled layout.

Pins
====

Every signal pin is a 0.20 um by 0.72 um shape on the die edge. The positions
are the pin centres of release 1.0, which every later release keeps, and the
abstract gives each one.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Centres along the edge (um)
   * - west
     - Metal3
     - ``dc_data[47:24]`` (lane 1)
     - y 212.94 to 337.68
   * - west
     - Metal3
     - ``dc_cfg``, ``dc_ready``, ``dc_rsp_data[15:0]``, ``dc_rsp_last``, ``dc_rsp_valid``, ``dc_sop``, ``dc_valid``
     - y 549.78 to 1,308.72
   * - west
     - Metal3
     - ``dc_data[23:0]`` (lane 0)
     - y 1,520.82 to 1,646.82
   * - east
     - Metal3
     - ``ph_amp1``, ``ph_phase1``
     - y 212.52 to 337.68
   * - east
     - Metal3
     - ``ph_valid``
     - y 929.04
   * - east
     - Metal3
     - ``ph_amp0``, ``ph_phase0``
     - y 1,520.40 to 1,647.24
   * - south
     - Metal2
     - ``scan_in[7:0]``, ``scan_en``, ``clk``, ``rst_n``, ``test_mode``, ``scan_out[7:0]``
     - x 1,869.60 to 1,916.64, in that order

That is 70 pins on the west edge, 57 on the east edge and 20 on the south
edge.

Power
=====

VDD and VSS are the block's only supplies. The SRAMs' array supply is joined to
VDD inside. The supply pins are the TopMetal2 straps, 10 um wide, and each
strap ends at both the west and the east edge. The grid is release 1.2's.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Centres (um)
     - Ends
   * - VDD
     - 19
     - y = 38.9 + 100 n, n = 0 to 18
     - 38, at x = 0 and x = 2,952
   * - VSS
     - 18
     - y = 88.9 + 100 n, n = 0 to 17
     - 36, at x = 0 and x = 2,952

The chip grid must feed all 74 strap ends. The block's static drop was
analysed with every end as an ideal source, and no analysis was made with fewer
ends.

The 3% limit on static drop covers the path from the chip's supply to the
block's cells, so it is shared between the chip grid and the block. We take
0.5% (6 mV of 1.2 V) as the block's share, which leaves 2.5% (30 mV) for the
chip grid and package up to the strap ends.

Sign-off's power weights each SRAM's clock energies as if the macro's enables
were independent. In this design a write is always an access, so at the access
energies of the SRAM's own table the twelve macros draw 13.9 mW more on the
workload (design review R12). The chip's grid and package must be sized for
that current, 135 mA a rail, rather than for sign-off's 124 mA. Sign-off's
figure is still the one that the power target is judged on. At 135 mA the
chip's 30 mV allows 0.22 ohm a rail from its supply to the strap ends.

Two runs of sign-off's power and static drop checks on release 2.0's layout,
each followed by our current density check, give the figures below:

- r20-power, at sign-off's own power, which repeats the power, drop and
  current density of the release run (release-2.0).
- r20-grid, with 1.16 mW added at every SRAM (``make grid-current``, run record
  "grid-current-2.0"). That is the 13.9 mW shared evenly, since sign-off takes
  one figure for every instance of a macro. At the table's energies each of the
  eight record macros draws 1.70 mW more and each of the four coefficient macros
  0.07 mW more, so r20-grid places about 4.4 mW at the coefficient macros that
  belongs to the record macros.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off's power (r20-power)
     - SRAMs at their table's energies (r20-grid)
   * - power on the gate-level workload, typical corner
     - 148.3 mW (74.1 mW in the SRAMs)
     - 162.1 mW (88.0 mW in the SRAMs)
   * - current per rail at 1.2 V, the power over 1.2 V
     - 124 mA
     - 135 mA, to size the chip grid and package for
   * - static drop inside the block, VDD, against a share of 0.5%
     - 0.30% (3.62 mV)
     - 0.33% (3.94 mV)
   * - static drop inside the block, VSS, against a share of 0.5%
     - 0.30% (3.60 mV)
     - 0.33% (3.94 mV)
   * - worst current density over the technology's limit, any layer or cut
     - 0.28 (Metal1, VSS)
     - 0.31 (Metal1, VSS)
   * - worst TopMetal2 current density, against the technology's 16 mA/um
     - 0.46 mA/um (VSS)
     - 0.51 mA/um (VSS)

Release 1.2 drew 139 mA a rail at sign-off's power (release-1.2), and its SRAMs
drew the same 13.9 mW more at their table's energies (run record "power-2.0").

Clock
=====

``clk`` is the block's only clock. Inside, one tree clocks the flip-flops and
a second, hand-built branch from the clk pin clocks the twelve SRAMs, 1.011 to
1.293 ns ahead of the flip-flop mean at the slow corner (inside its window of
0.628 to 1.497 ns). The ``dc_`` output flip-flops take their clock from a
buffer of the flip-flop tree near them, through a tap. The clock tree stage
aims them 0.22 ns ahead of the mean at the slow corner, but no later than
1.90 ns from the clk pin, and the finish sets the tap to drive 8 on the routed
layout, routing only its two nets again. In the routed layout they arrive up
to 0.260 ns ahead of the mean, inside the 0.3 ns that the specification allows
a port register (release-2.0, layout figures check). The chip sees one clock
pin, and the timing models hold both branches.

The insertion delay from the clk pin to the clock pins, with an ideal edge at
the pin, midway between early and late (release-2.0, timing sessions of the
views):

.. list-table::
   :header-rows: 1

   * - Corner
     - Flip-flops, mean (min to max)
     - SRAMs, mean
     - ``dc_`` input flip-flops
     - ``dc_`` output flip-flops
     - ``ph_`` output flip-flops
   * - slow
     - 1.895 (1.635 to 2.325) ns
     - 0.821 ns
     - 1.795 ns
     - 1.650 ns
     - 1.879 ns
   * - typical
     - 1.238 (1.074 to 1.500) ns
     - 0.579 ns
     - 1.180 ns
     - 1.083 ns
     - 1.235 ns
   * - fast
     - 0.865 (0.756 to 1.055) ns
     - 0.446 ns
     - 0.830 ns
     - 0.761 ns
     - 0.864 ns

In release 1.2 the same sessions gave a flip-flop mean of 1.792, 1.191 and
0.844 ns, with a span of 1.579 to 2.108 ns at the slow corner. Sign-off drove
every input with sg13g2_buf_4, which makes the mean 2.122, 1.367 and 0.937 ns
at the slow, typical and fast corners (release-2.0).

The chip's clock tree must:

- drive clk at least as strongly as sg13g2_buf_4 close to the pin, whose load is
  0.112 pF at the slow corner (0.089 pF in release 1.2)
- clock the phase processor's flip-flops at the block's flip-flop mean,
  because the ``ph_`` budget counts from that mean, and the converter's
  flip-flops where Link timing places them for the release. The models give
  the span as ``min_clock_tree_path`` and ``max_clock_tree_path`` on clk.
- keep jitter and its own skew to the block within the 0.24 ns (setup) and
  0.05 ns (hold) of clock uncertainty that the block was signed off with
- run at 25 MHz in scan shift

Time the models with a propagated clock, because with an ideal clock the timer
takes the model's insertion delay off its checks. The models hold no clock
uncertainty. Their setup and hold values already carry the block's 5% derate.
Their clock-to-output arcs carry none, so the chip's cell and net derate of 5%
(``set_timing_derate -early 0.95 -late 1.05``, without ``-cell_check``) must
apply to the instance. Timed that way, every port arc of every model equals the
block's own timing within 2.7 ps (release-2.0, read-back).

Note that the ``dc_`` outputs' hold is thinnest at the fast corner, because
they launch ahead of the mean that the converter's hold counts from. Sign-off,
with sg13g2_buf_4 on clk, gives +0.041 ns there (dc_rsp_data[15]), and
+0.085 ns and +0.174 ns at the typical and slow corners. The sessions that
wrote the models, with an ideal edge at clk, reported a worst hold of +0.044,
-0.011 and -0.025 ns at the slow, typical and fast corners (release-2.0), and
the final layout stage's own timing puts its worst hold on the ``dc_`` outputs
(-0.028 ns at the fast corner, dc_rsp_data[15]). The
chip's timing must therefore check the converter's hold on the ``dc_``
outputs with the converter's clock edge where the chip places it.

Link timing
===========

The converter registers neither side of the link, is reused unchanged, and its
clock is not balanced to this block's registers, so the chip clocks the
converter with the edge that reaches the block's clk pin. Every ``dc_`` input
goes to a flip-flop next to its pin, and every output comes from one (through
its output clear gate in release 2.1). The constraints give the ``dc_`` ports
65% of the period outside the block and the ``ph_`` outputs 45%
(specification, Interface timing). Releases 2.1 and 3.1 count the ``dc_``
budgets from the clk pin, as the converter sees them. Releases 2.0, 2.0-C and
3.0 were signed off with them counted from the block's register mean, and
they miss the link from the pin (below). The ``ph_`` budget counts from the
register mean in every release, and the chip clocks the phase processor at
that mean.

.. list-table::
   :header-rows: 1

   * - Release
     - Period
     - ``dc_`` input and output delay
     - Counted from
   * - 2.1
     - 8.0 ns
     - 5.2 ns
     - the clk pin
   * - 2.0 and 2.0-C
     - 8.0 ns
     - 5.2 ns
     - the block's register mean
   * - 3.0
     - 7.143 ns
     - 4.643 ns
     - the block's register mean
   * - 3.1
     - 7.143 ns
     - 4.643 ns
     - the clk pin

Releases 2.0, 2.0-C and 3.0
---------------------------

These releases hang the ``dc_`` input and output delays on the register whose
clock arrives nearest the mean of the block's flip-flops, with a minimum delay
of 0. That edge lies later than the edge at the clk pin by the block's mean
insertion delay, which differs between corners and between releases. With an
ideal edge at clk, each release's views give (link-models):

.. list-table::
   :header-rows: 1

   * - Release
     - Register mean, slow corner
     - Register mean, fast corner
   * - 2.0
     - 1.895 ns
     - 0.865 ns
   * - 2.0-C
     - 1.935 ns
     - 0.872 ns
   * - 3.0
     - 1.811 ns
     - 0.874 ns

Sign-off drove clk through sg13g2_buf_4, which puts the mean about 0.2 ns
later at the slow corner (Clock, and the Clock tables of releases 2.0-C and
3.0).

Timed from the clk pin, as the converter sees the link, these releases miss
it. A ``dc_`` input that the converter changes soon after the edge reaches its
flip-flop before that flip-flop's clock, so a word launched at edge n can be
captured at edge n instead of n+1, or split between the two. Sign-off with
the ``dc_`` budgets from the pin (the 125 MHz limits, ``LINK_REFERENCE=pin``)
gives on release 2.0-C's own layout a hold miss at every one of the 51 ``dc_``
inputs of 1.376 ns at the slow corner, 0.909 ns at the typical and 0.636 ns at
the fast, with the outputs inside their window by 0.074 ns (run r20c-pin). On
the 125 MHz block's last layout before release 2.1, release 3.0's RTL in
release 2.0's outline, it gave 1.418, 0.945 and 0.674 ns (run before-pin).

The chip times the block with its timing model, whose arcs count from the clk
pin and contain the insertion delay. Seen from the clk pin with an ideal edge
there, the 0.24 ns and 0.05 ns of uncertainty and the 5% derate, the models
of each release give the figures below (link-models). A negative setup
means that a ``dc_`` input may arrive after the next edge at the clk pin,
because the input flip-flops are clocked later than the pin. A ``dc_`` output
is valid from its latest change until its earliest change after the next edge.

.. list-table::
   :header-rows: 1

   * - Release, corner
     - ``dc_`` inputs, setup before the edge
     - ``dc_`` inputs, hold after the edge
     - ``dc_`` outputs change after the edge
     - ``dc_`` outputs valid after the edge
     - ``ph_`` outputs change after the edge
   * - 2.0, slow
     - -0.426 ns
     - 1.238 ns
     - 2.023 to 2.288 ns
     - 2.288 to 10.023 ns
     - 2.228 to 2.992 ns
   * - 2.0, typical
     - -0.226 ns
     - 0.849 ns
     - 1.311 to 1.484 ns
     - 1.484 to 9.311 ns
     - 1.436 to 1.916 ns
   * - 2.0, fast
     - -0.118 ns
     - 0.617 ns
     - 0.912 to 1.026 ns
     - 1.026 to 8.912 ns
     - 0.988 to 1.302 ns
   * - 2.0-C, slow
     - -0.311 ns
     - 1.211 ns
     - 2.050 to 2.303 ns
     - 2.303 to 10.050 ns
     - 2.268 to 2.996 ns
   * - 2.0-C, typical
     - -0.166 ns
     - 0.813 ns
     - 1.317 to 1.486 ns
     - 1.486 to 9.317 ns
     - 1.444 to 1.886 ns
   * - 2.0-C, fast
     - -0.075 ns
     - 0.582 ns
     - 0.909 to 1.020 ns
     - 1.020 to 8.909 ns
     - 0.985 to 1.283 ns
   * - 3.0, slow
     - -0.402 ns
     - 1.192 ns
     - 1.962 to 2.229 ns
     - 2.229 to 9.105 ns
     - 2.260 to 2.918 ns
   * - 3.0, typical
     - -0.260 ns
     - 0.868 ns
     - 1.302 to 1.482 ns
     - 1.482 to 8.445 ns
     - 1.474 to 1.862 ns
   * - 3.0, fast
     - -0.166 ns
     - 0.669 ns
     - 0.928 to 1.048 ns
     - 1.048 to 8.071 ns
     - 1.034 to 1.275 ns

A converter clocked at the pin edge meets these models only if none of its
outputs changes before the hold figure after the edge: 0.617 ns (release 2.0),
0.582 ns (2.0-C) or 0.669 ns (3.0) at the fast corner, with the figures of
that release alone. A converter that is reused unchanged does not give that.
Release 2.1 replaces release 2.0 and release 3.1 replaces release 3.0.
Release 2.0-C has no such successor, and its miss stands (signoff/pending,
link_pin_2_0c).

A check of ours also times the ``dc_`` outputs from the clk pin with their
whole insertion delay, as a converter clocked at the pin edge would see them
(design review R8). It drives clk through sg13g2_buf_4 and holds the outputs
to 35% of the period less the 0.24 ns setup uncertainty at the slow corner:

.. list-table::
   :header-rows: 1

   * - Release
     - Latest change after the clk-pin edge
     - Window
     - Margin
   * - 2.0
     - 2.524 ns (dc_rsp_data[2])
     - 2.56 ns
     - +0.036 ns (release-2.0)
   * - 2.0-C
     - 2.487 ns (dc_rsp_data[14])
     - 2.56 ns
     - +0.073 ns (release-2.0c)
   * - 3.0
     - 2.423 ns (dc_rsp_data[4])
     - 2.26 ns
     - -0.163 ns (release-3.0)

The check does not change a release's link model. Release 3.0 meets its
budgets from the register mean, and a chip that clocks the converter at the
pin edge instead must take its responses 0.163 ns later than the 65% share
allows at the slow corner. The cause and the attempts are in the
specification, Release 3.0, and the run record "speed-140". Releases 2.0 and
2.0-C keep their ``dc_`` outputs inside the window from the pin as well, but a
converter clocked at the pin edge would still have to meet their ``dc_``
inputs' hold figures above with its clock-to-output and wire delay alone.

Release 2.1
-----------

Release 2.1 is the 125 MHz block with the converter link timed from the clk
pin. In the functional mode its constraints give every ``dc_`` input and
output 5.2 ns (65% of 8 ns) of maximum delay and 0 of minimum delay, on clk at
the pin with no reference register, so sign-off charges the whole insertion
delay of the flip-flop that launches or captures a ``dc_`` port against the
block's 35%. The shift mode counts the ``dc_`` hold from the pin too, as in
release 3.1. The chip must meet:

- every ``dc_`` input at its pin no later than 5.2 ns after the clk-pin edge
- no ``dc_`` input changing before the edge
- the converter's capture of each ``dc_`` output within 5.2 ns before the
  next edge, counting its wires, setup time and skew, with a hold requirement
  of at most 0 ns after the edge

Sign-off holds each ``dc_`` output to a change between 0.05 ns and 2.56 ns
after the edge, which is 8.0 ns less 5.2 ns and the setup uncertainty, and
holds the changes that rst_n causes to the same bounds (Reset).

Seen from the clk pin with an ideal edge there, the same uncertainty and the
5% derate, release 2.1's models give the figures below (release-2.1g, the
models read back against the block's own timing):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``dc_`` inputs, setup before the next edge
     - ``dc_`` inputs, hold after the edge
     - ``dc_`` outputs change after the edge
     - ``dc_`` outputs valid after the edge
     - rst_n to ``dc_`` outputs
     - rst_n to ``ph_`` outputs
   * - slow
     - 2.691 ns
     - -1.336 ns
     - 1.929 to 2.210 ns
     - 2.210 to 9.929 ns
     - 0.874 to 1.237 ns
     - 3.631 to 4.654 ns
   * - typical
     - 1.681 ns
     - -0.744 ns
     - 1.268 to 1.437 ns
     - 1.437 to 9.268 ns
     - 0.616 to 0.853 ns
     - 2.247 to 2.905 ns
   * - fast
     - 1.135 ns
     - -0.451 ns
     - 0.887 to 1.007 ns
     - 1.007 to 8.887 ns
     - 0.462 to 0.633 ns
     - 1.485 to 1.944 ns

The table is consistent with what the chip must meet. The inputs' hold lies
before the edge at every corner, so an input may change at the edge itself,
and an input may arrive up to 5.309 ns after the edge at the slow corner,
0.109 ns later than the budget. The outputs change between 1.929 and
2.210 ns after the edge at the slow corner, inside the 2.56 ns bound, and no
earlier than 0.887 ns at the fast corner. rst_n's arcs count from its own
change: with rst_n at most 1.0 ns after the edge, the ``dc_`` outputs settle by
2.237 ns at the slow corner, and with rst_n at least 0.35 ns before the edge
they change no earlier than 0.112 ns after it at the fast corner. Each model
arc equals the block's own timing within 3.7 ps for the clock's arcs and
6.4 ps for rst_n's (release-2.1g, read-back).

The ``dc_`` port registers take their clock from the register tree through a
tap aimed early (specification, Release 2.1). With an ideal edge at clk,
midway between early and late, the layout figures and the finish's clock
report give (release-2.1g):

.. list-table::
   :header-rows: 1

   * - Clock pins
     - Slow corner
     - Fast corner
   * - ``dc_`` input registers (51)
     - 1.893 to 2.014 ns
     - 0.861 to 0.939 ns
   * - ``dc_`` output registers (19)
     - 1.587 to 1.608 ns
     - 0.735 to 0.743 ns
   * - ``ph_`` output registers (57), mean
     - 1.981 ns
     - 0.918 ns
   * - all registers, mean (min to max)
     - 2.025 (1.587 to 2.399) ns
     - 0.926 (0.735 to 1.144) ns

Release 3.1
-----------

Release 3.1 is the 140 MHz grade with the converter link timed from the clk
pin. In the functional mode its constraints give every ``dc_`` input and
output 4.643 ns (65% of 7.143 ns) of maximum delay and 0 of minimum delay, on
clk at the pin with no reference register, so sign-off charges the whole
insertion delay of the flip-flop that launches or captures a ``dc_`` port
against the block's 35%. In the shift mode the ``dc_`` hold counts from the
pin as well, and the maximum delays from the register mean, because sign-off
takes a budget from the pin only from the locked limits (specification,
Release 3.1). The hand-off shift constraints, written with every corner
loaded, time the ``dc_`` ports from the pin in full. The ``ph_`` budget still counts from the register mean.

The chip clocks the converter's flip-flops with the edge that reaches the
block's clk pin, within the 0.24 ns (setup) and 0.05 ns (hold) of uncertainty
that the block was signed off with. A chip built for release 3.0, whose
converter clock stands at the register mean, must move it to the pin edge. The
chip must meet:

- every ``dc_`` input at its pin no later than 4.643 ns after the clk-pin edge
- no ``dc_`` input changing before the edge, since sign-off checks the inputs'
  hold with a minimum delay of 0 from the pin
- the converter's capture of each ``dc_`` output within 4.643 ns before the
  next edge, counting its wires, setup time and skew, with a hold requirement
  of at most 0 ns after the edge

Sign-off holds each ``dc_`` output to a change between 0.05 ns and 2.26 ns
after the edge, which is 7.143 ns less 4.643 ns and the setup uncertainty.

Seen from the clk pin with an ideal edge there, the same uncertainty and the
5% derate, release 3.1's models give the figures below (release-3.1, the
models read back as for the other releases):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``dc_`` inputs, setup before the edge
     - ``dc_`` inputs, hold after the edge
     - ``dc_`` outputs change after the edge
     - ``dc_`` outputs valid after the edge
   * - slow
     - 2.029 ns
     - -0.770 ns
     - 1.610 to 1.817 ns
     - 1.817 to 8.753 ns
   * - typical
     - 1.325 ns
     - -0.440 ns
     - 1.029 to 1.166 ns
     - 1.166 to 8.172 ns
   * - fast
     - 0.930 ns
     - -0.248 ns
     - 0.716 to 0.807 ns
     - 0.807 to 7.859 ns

The table is consistent with what the chip must meet. The inputs' hold lies
before the edge at every corner, 0.248 ns before it at the fast corner, so an
input may change at the edge itself. The setup of 2.029 ns at the slow corner
lets an input arrive up to 5.114 ns after the edge, 0.471 ns later than the
4.643 ns budget. The outputs change between 1.610 and 1.817 ns after the edge
at the slow corner, 0.443 ns inside the 2.26 ns bound, and no earlier than
0.716 ns at the fast corner, well after 0.05 ns. At the final layout stage,
with clk driven through sg13g2_buf_4, the latest change is 2.034 ns
(dc_rsp_data[4]), 0.226 ns inside the bound (release-3.1).

The 70 ``dc_`` port registers take their clock from the west branch. With an
ideal edge at clk, midway between early and late, the timing sessions of the
views give (release-3.1):

.. list-table::
   :header-rows: 1

   * - Clock pins
     - Corner
     - Min
     - Mean
     - Max
   * - ``dc_`` input registers (51)
     - slow
     - 1.041 ns
     - 1.286 ns
     - 1.575 ns
   * - ``dc_`` output registers (19)
     - slow
     - 1.199 ns
     - 1.206 ns
     - 1.210 ns
   * - all registers (10,172)
     - slow
     - 1.041 ns
     - 1.752 ns
     - 2.044 ns
   * - ``dc_`` input registers (51)
     - fast
     - 0.478 ns
     - 0.592 ns
     - 0.726 ns
   * - ``dc_`` output registers (19)
     - fast
     - 0.549 ns
     - 0.554 ns
     - 0.556 ns
   * - all registers (10,172)
     - fast
     - 0.478 ns
     - 0.820 ns
     - 0.977 ns

The output registers run 0.546 ns ahead of the register mean at the slow
corner and 0.266 ns at the fast corner. The final layout stage, which drives
clk through sg13g2_buf_4, puts every group about 0.2 ns later at the slow
corner and 0.07 ns later at the fast corner (output registers at 1.406 to
1.417 ns and 0.620 to 0.627 ns, release-3.1).

The clk pin's load at the slow corner is 0.102 pF in release 3.1's model
(release-3.1), against 0.106 pF in release 3.0's (release-3.0).

Release 3.1 draws 162.30 mW on the workload at sign-off's power (135.3 mA a
rail at 1.2 V). With the SRAMs at their table's access energies it draws
176.19 mW, 146.8 mA a rail, with a drop of 0.29% on VSS fed at both ends of
the straps and every segment and via within its current limit (worst 0.36 of
a limit, Metal1), run 140b-grid. The chip's grid must be sized for
146.8 mA a rail. Fed from one side only it was not run for release 3.1;
release 3.0's layout, with the same grid and 1.4 mA a rail less, dropped
1.01% (west) and 0.93% (east).

Reset
=====

``rst_n`` is active low and must stay low for at least 2 clk cycles. Each
instance has its own rst_n, and a reset of one does not touch the other, so
the converter and the phase processor keep running on clk while one instance
is reset.

In release 2.1 the chip must drive each instance's rst_n from a flip-flop on
clk, and rst_n must change from 0.35 ns before to 1.0 ns after the clk edge at
the block's clk pin, at every corner, counting the flip-flop's clock skew to
the block's clk pin, its clock-to-output delay and the wire. A flip-flop beside
the block's rst_n pin, clocked from the net that drives the block's clk pin,
meets that with room. The block times rst_n from the clk pin against that
window: its release at the synchronizer, by recovery and removal, and its
assertion through the output clear gates to every ``dc_`` and ``ph_`` output,
within that output's own budget. So every output of an instance that is reset
falls at a timed point after a clk edge: after the receivers' hold at that
edge and in time for their setup at the next one. The figures are in Link
timing, Release 2.1. The locked limits give rst_n this window from the clk
pin as its budget, which sign-off's sdc check holds the constraints to, and
``make reset-paths`` asks for a timed path from rst_n to every output. The scan outputs have no clear gate, and in
operation the chip leaves them open (Scan).

.. list-table::
   :header-rows: 1

   * - When
     - Ports
   * - rst_n low
     - ``dc_ready``, ``dc_rsp_valid`` and ``ph_valid`` are low, ``dc_rsp_data``, ``dc_rsp_last`` and the ``ph_`` data ports are 0, and no word is accepted; in release 2.1 the ``dc_`` outputs are 0 at most 1.237 ns and the ``ph_`` outputs at most 4.654 ns after rst_n falls (slow corner, models of release-2.1g)
   * - first two edges after rst_n rises
     - words are dropped and not counted
   * - from the third edge until dc_ready rises
     - words are dropped and counted in ERR_EARLY, while every SRAM word is initialized
   * - 516th edge after rst_n rises
     - ``dc_ready`` rises and words are accepted
   * - operation
     - ``ph_valid`` rises 15 cycles after each accepted bin pair

Releases 2.0, 2.0-C, 3.0 and 3.1 take rst_n as an asynchronous input, bounded
at half a period from the pin to the synchronizer, with its removal not
checked, since the synchronizer takes either outcome. rst_n clears their port
flip-flops through the synchronizer and its tree, at a moment that no check
ties to clk. In those releases a reset of one instance while the converter
and the phase processor sample its ports can meet their setup and hold
window, and they can take a mixed word or go metastable. This is a fault of
those releases, and release 2.1 replaces release 2.0 in the two-instance chip.

In scan (test_mode = 1) rst_n drives every flip-flop's reset straight, so the
tester changes it only while clk is stopped.

Scan
====

Scan is full, with eight chains through all 10,168 flip-flops. Chain n runs from
``scan_in[n]`` to ``scan_out[n]`` with no inversion, and every chain holds 1,271
flip-flops (release-2.0). The chains are stitched anew by location, so their
order shares nothing with release 1.2's. The 50 spare flip-flops stand in no
chain. ``make views`` writes the order of every chain from the layout into
``albacore_iqc_scan.txt``, together with the shift settings.

.. list-table::
   :header-rows: 1

   * - Input
     - Shift
     - Operation
   * - ``test_mode``
     - 1
     - 0
   * - ``scan_en``
     - 1
     - 0
   * - ``rst_n``
     - 1
     - as above
   * - ``clk``
     - 40 ns (25 MHz)
     - 8 ns (125 MHz)

In shift the SRAMs are disabled and the ``dc_`` inputs are free. scan_in is
sampled at the rising edge of clk and scan_out changes after it. The shift
constraints give the tester half the period on each side (20 ns). Shift was
signed off with +16.71 ns of setup slack and +0.041 ns of hold slack, and a
simulation shifted through all eight chains of that layout (release-2.0). In
operation scan_out carries the last flip-flop
of each chain and can be left open.

Software rules
==============

These rules bind the software that drives the block through the link. They are
specified in the interface specification.

- Send no word before ``dc_ready`` is high (Reset).
- Set CONTROL.fit_enable only after at least 8 x 2^k full-length pulses since
  initialization, 2,048 pulses at k = 8 (Enabling the fit engine).
- Keep at most four configuration packets outstanding, and at most three of
  them writes. A read is outstanding until its last response word, and a write
  until a later read has answered, so four outstanding writes would leave no
  room for the read that retires them. The link has no backpressure, and a
  packet beyond the four is dropped (Configuration packets, Queue).
- To load coefficients that stay, clear CONTROL.fit_enable, wait for
  STATUS.fit_idle, and then write the coef words (Meeting cases).

Not checked at block level
==========================

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - density with fill in place
     - the GDS carries no density fill, because fill is the chip's over the whole die, so the block's density was measured without it, on route-3 only (see Density), and its timing with fill was not run
   * - the kit's extra rule decks
     - left out of sign-off (as at a release above 10,000 cells), because each runs on one core for over an hour at this die size
   * - inside the SRAMs in DRC and LVS
     - they are black boxes, which sign-off compares with the kit's own GDS and checks at their edge (0 faults, release-2.0)
   * - SRAM timing and power
     - they rest on the kit's Liberty views of the SRAM alone (slow, typical and fast), which no run of ours tests
   * - slow and fast parasitics
     - they are scaled from the nominal extraction, as sign-off takes them, because the kit's corner rule sets were unusable on this layout
   * - scan capture at speed
     - the constraints have a shift mode and a functional mode only, and the timing models describe functional mode
   * - static drop with fewer than all 74 strap ends fed
     - not analysed
