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

The figures below come from release-1.2, a ``make signoff`` of commit 592a69d
from a clean clone, and each table names it. The sign-off
command gave SIGNOFF PASS, every check of our own passed, the listing of worst
paths by class ran through, and the run ended with exit 0 (run record
"release-1.2"). Release 1.0's views and their read-back are described in the
run record "views-2: hand-off views of release-1.0".

Release 1.2
===========

Release 1.2 changes what a read of CORR_SAT0 (0x0D) and CORR_SAT1 (0x0E)
does: the read returns the count and clears the counter in the same cycle,
and a bin that saturates in that cycle is the first count of the new interval
(interface specification, Registers). Software no longer needs a clearing
write after the read, and no bin is lost between the two. A write still
clears them, and every other counter still clears only on a write. Nothing
else changes at the ports: the pins, the latency of 15 cycles, the ``ph_``
results and every other register behave as in release 1.1.

The change was made in metal only on release 1.1's layout (specification,
Release 1.2 ECO). No cell was added, removed, moved or resized, the fill is
unchanged, and sign-off found release 1.1's base layers and clock tree
unchanged. Comparing the two GDS files layer by layer gives the masks that a
chip would cut again:

.. list-table::
   :header-rows: 1

   * - Layers whose shapes differ from release 1.1
     - Unchanged
   * - Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
     - every base layer (among them Activ, GatPoly, Cont, nSD, pSD and NWell), TopVia1, TopMetal1, TopVia2 and TopMetal2

Metal1 changes only where Via1 lands on the pins of the spare cells that the
change joins.

The chip team must take again the GDS, the netlist, the parasitics and the
timing models (whose values moved by at most 1.4 ps). The abstract, the scan
chain description and both SDC files are the same as release 1.1's, byte for
byte. A chip that simulates the block takes the RTL and testbench of the
release from the views (``sources/``), since the RTL in the project's
``rtl/`` is release 1.0's:

.. list-table::
   :header-rows: 1

   * - Release
     - Netlist and layout
     - RTL and testbench
   * - 1.0
     - ``make final`` in the checkout (``build/pnr``)
     - ``rtl/`` and ``tb/``
   * - 1.1
     - ``make release-1.1`` (``build/eco/src/build``)
     - ``rtl/`` and ``tb/`` with ``eco/corr_sat.patch``
   * - 1.2
     - ``make signoff`` (``build/metal/src/build``)
     - ``rtl/`` and ``tb/`` with ``eco/corr_sat.patch`` and ``eco/read_clear.patch``

``make sources`` writes all three into ``build/sources``, and each release's
views carry their own in ``sources/``.

Release 1.1
===========

Release 1.1 adds two counters, CORR_SAT0 (0x0D) and CORR_SAT1 (0x0E), which
count the bins of each lane whose corrected I or Q was clamped (interface
specification, Registers). Software that reads them learns how often the
correction clips, which points at a converter gain set too high or at
coefficients gone wrong. Nothing else changes at the ports: the pins, the
latency of 15 cycles, the ``ph_`` results and every other register behave as
in release 1.0.

The change was made as an ECO on release 1.0's routed layout (specification,
Release 1.1 ECO). The outline, the pins, the floorplan, the power grid, the
placement of every release 1.0 cell and the clock tree above its leaves are
unchanged, which sign-off checked against the release 1.0 layout. The new
logic sits mostly in the west column beside the configuration block, and the
new flip-flops hang on existing leaves of the clock tree.

The chip team must take every view again (GDS, abstract, timing models,
netlist, parasitics and scan description). The abstract's pins and
obstructions are those of release 1.0, and the constraints are unchanged.
The netlist holds the new cells and the spare cells below, and scan chain 4 is
longer by the flip-flops that joined it.

Spare cells
-----------

Fifty groups of spare cells were placed over the floor that holds logic, for a
later fix in metal only: eight in each lane region, eighteen in the middle
band and eight in each of the west and east columns. Group n holds
``spare_n_nand``, ``_nor``, ``_and``, ``_or``, ``_xor`` and ``_mux`` (two-input
gates and multiplexer), ``spare_n_inv``, ``spare_n_buf`` and ``spare_n_flop``
(a scan flip-flop with reset), and every input is tied to the tie-low cell
``spare_n_tie``. The gates and tie cells are dont_touch. The spare
flip-flops' clocks are tied low, so they are no clock sinks and stand in no
scan chain; a fix that uses one hangs it on the tree.

Release 1.2 used seven spare cells of three groups, and left every
flip-flop, buffer, inverter, NOR, OR and XOR:

.. list-table::
   :header-rows: 1

   * - Region
     - Used
     - Left
   * - west column
     - ``spare_37_nand``, ``_and``, ``_mux`` and ``spare_38_nand``, ``_and``, ``_mux``
     - 6 groups whole, and groups 37 and 38 without NAND, AND and multiplexer
   * - middle band
     - ``spare_14_and``
     - 17 groups whole, and group 14 without its AND
   * - lane 0 region, lane 1 region, east column
     - none
     - 8 groups whole in each

Views
=====

``make signoff`` writes every view of release 1.2 into
``build/metal/src/build/views`` from the finished layout, and reads each one
back into a fresh session with the kit's files alone, failing on any load
error or unexpected warning. The spare flip-flops' tied clocks are the one
warning that it expects.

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

The GDS carries the standard-cell filler cells (147,458 of them) and no decap
cells. It carries no density fill on any layer, so the chip's fill step covers
the block as well (see Density).

The typical parasitics are extracted with the kit's nominal rules. The slow and
fast files are that extraction with the capacitance scaled by 1.12 and 0.88,
and say in their header that they are estimates. The kit's own min, nom and max
rule sets gave 2.7 to 3.4 times the capacitance of the nominal rules on route-3,
so they are not used (run record "views-1: hand-off views of route-3").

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
supply pins (release-1.2, abstract check):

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
(views-1). They were not run on release-1.0, release-1.1 or release-1.2, whose layouts
have 7% and 8% more standard-cell area and about 5% more wire. On route-3 the block was under the
minimum global density of Activ and of every metal, and no layer was over its
maximum:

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
holds. The block's setup margin at the slow corner is +0.172 ns
(release-1.2), and its timing must be run again at chip level from the filled
layout.

Pins
====

Every signal pin is a 0.20 um by 0.72 um shape on the die edge. The
positions are the pin centres of release-1.0, which releases 1.1 and 1.2 keep. The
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
strap ends at both the west and the east edge.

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

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - static drop inside the block, VDD
     - 0.32% (3.80 mV), against a share of 0.5%
     - release-1.2
   * - static drop inside the block, VSS
     - 0.32% (3.87 mV), against a share of 0.5%
     - release-1.2
   * - left for the chip grid to the strap ends
     - 2.5% (30 mV)
     - from the share
   * - power on the gate-level workload, typical corner
     - 166.3 mW (76.3 mW in the SRAMs), 139 mA a rail at 1.2 V
     - release-1.2
   * - worst TopMetal2 current density
     - 0.49 mA/um (VSS), against the technology's 16 mA/um
     - release-1.2, current density check

Clock
=====

``clk`` is the block's only clock. Inside, one tree clocks the flip-flops and
a second, hand-built branch from the clk pin clocks the twelve SRAMs, 1.02 to
1.12 ns ahead of the flip-flop mean at the slow corner (inside its window of
0.57 to 1.34 ns). The ``dc_`` output flip-flops take their clock from a buffer of
the flip-flop tree near them, about 0.2 ns ahead of the mean. The chip sees one
clock pin, and the timing models hold both branches.

The insertion delay from the clk pin to the clock pins, with an ideal edge at
the pin, midway between early and late (release-1.2):

.. list-table::
   :header-rows: 1

   * - Corner
     - Flip-flops, mean (min to max)
     - SRAMs, mean
     - ``dc_`` input flip-flops
     - ``dc_`` output flip-flops
     - ``ph_`` output flip-flops
   * - slow
     - 1.792 (1.579 to 2.108) ns
     - 0.720 ns
     - 1.786 ns
     - 1.597 ns
     - 1.745 ns
   * - typical
     - 1.191 (1.062 to 1.382) ns
     - 0.504 ns
     - 1.189 ns
     - 1.073 ns
     - 1.158 ns
   * - fast
     - 0.844 (0.763 to 0.978) ns
     - 0.384 ns
     - 0.847 ns
     - 0.769 ns
     - 0.822 ns

Sign-off drove every input with sg13g2_buf_4, which makes the mean 1.960,
1.291 and 0.902 ns at the slow, typical and fast corners (release-1.2).

The chip's clock tree must:

- drive clk at least as strongly as sg13g2_buf_4 close to the pin, whose load is
  0.089 pF at the slow corner
- balance the block's flip-flop mean, not its clk pin, to the converter's and
  the phase processor's flip-flops, because the port budgets count from that
  mean. The models give the span as ``min_clock_tree_path`` and
  ``max_clock_tree_path`` on clk.
- keep jitter and its own skew to the block within the 0.24 ns (setup) and
  0.05 ns (hold) of clock uncertainty that the block was signed off with
- run at 25 MHz in scan shift

Time the models with a propagated clock, because with an ideal clock the timer
takes the model's insertion delay off its checks. The models hold no clock
uncertainty. Their setup and hold values already carry the block's 5% derate.
Their clock-to-output arcs carry none, so the chip's cell and net derate of 5%
(``set_timing_derate -early 0.95 -late 1.05``, without ``-cell_check``) must
apply to the instance. Timed that way, every port arc of every model equals
the block's own timing within 2.0 ps (release-1.1).

Note that the ``dc_`` outputs' hold is thinnest at the fast corner. Sign-off,
with sg13g2_buf_4 on clk, gives +0.068 ns there (dc_rsp_last). At release 1.0
the session that wrote the fast model, with an ideal edge at clk, reported a
worst hold of +0.032 ns, also at dc_rsp_last. The margin is smaller there because a session
of one corner hangs the port budget on another flip-flop near the mean, whose
clock arrives later. Both margins are small, so the chip's timing must check
the converter's hold on the ``dc_`` outputs with its own clock edge at the pin.

Link timing
===========

The converter registers neither side of the link. The block's constraints give
the ``dc_`` ports 5.2 ns of the 8.0 ns period outside the block, counted from the
block's flip-flop mean, and the ``ph_`` outputs 3.6 ns (specification, Interface
timing). Every ``dc_`` input goes to a flip-flop next to its pin, and every output
comes from one.

Seen from the clk pin, with an ideal edge there, the 0.24 ns and 0.05 ns of
uncertainty and the 5% derate (release-1.2):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``dc_`` inputs, setup before the edge
     - ``dc_`` inputs, hold after the edge
     - ``dc_`` outputs change after the edge
     - ``ph_`` outputs change after the edge
   * - slow
     - -0.457 ns
     - 1.204 ns
     - 1.973 to 2.318 ns
     - 2.244 to 2.778 ns
   * - typical
     - -0.267 ns
     - 0.849 ns
     - 1.301 to 1.526 ns
     - 1.467 to 1.776 ns
   * - fast
     - -0.158 ns
     - 0.631 ns
     - 0.919 to 1.071 ns
     - 1.026 to 1.232 ns

A negative setup means that a ``dc_`` input may arrive after the next edge at the
clk pin, because the input flip-flops are clocked later than the pin.

The converter's own clock is not balanced to this block's flip-flops, so the
``dc_`` outputs are also timed from the clk pin with their whole insertion delay.
With the sign-off's driver on clk they change at most 2.492 ns after the edge
at the slow corner (dc_ready). That is 0.068 ns inside the 2.8 ns left to the
block less the 0.24 ns of uncertainty (release-1.2, ``dc_`` output window check).

Reset
=====

``rst_n`` is asynchronous and active low, and must stay low for at least 2 clk
cycles. It resets every control flip-flop at once and is released through a
two-stage synchronizer. Each instance has its own rst_n, and a reset of one
does not touch the other.

.. list-table::
   :header-rows: 1

   * - When
     - Ports
   * - rst_n low
     - ``dc_ready``, ``dc_rsp_valid`` and ``ph_valid`` are low, ``dc_rsp_data``, ``dc_rsp_last`` and the ``ph_`` data ports are 0, and no word is accepted
   * - first two edges after rst_n rises
     - words are dropped and not counted
   * - from the third edge until dc_ready rises
     - words are dropped and counted in ERR_EARLY, while every SRAM word is initialized
   * - 516th edge after rst_n rises
     - ``dc_ready`` rises and words are accepted
   * - operation
     - ``ph_valid`` rises 15 cycles after each accepted bin pair

In operation the constraints bound rst_n at 4.0 ns from the pin to the
synchronizer and do not check its removal, since the synchronizer takes either
outcome. In scan (test_mode = 1) rst_n drives every flip-flop's reset straight,
so the tester changes it only while clk is stopped.

Scan
====

Scan is full, with eight chains through all 9,880 flip-flops. Chain n runs from
``scan_in[n]`` to ``scan_out[n]`` with no inversion. Chain 4 holds 1,262
flip-flops, chains 1 and 5 hold 1,232, chain 7 holds 1,230 and the others
1,231 (release-1.2). The 50 spare flip-flops stand in no chain. ``make views`` writes the
order of every chain from the layout into ``albacore_iqc_scan.txt``, together
with the shift settings.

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
signed off with +16.18 ns of setup slack and +0.068 ns of hold slack
(release-1.2), and a simulation shifted through all eight chains of that
layout. In operation scan_out carries the last flip-flop of each chain and can
be left open.

Software rules
==============

These rules bind the software that drives the block through the link. They are
specified in the interface specification.

- Send no word before ``dc_ready`` is high (Reset).
- Set CONTROL.fit_enable only after at least 8 x 2^k full-length pulses since
  initialization, 2,048 pulses at k = 8 (Enabling the fit engine).
- Keep at most four configuration packets outstanding. A read is outstanding
  until its last response word, and a write until a later read has answered.
  The link has no backpressure, and a packet beyond the four is dropped
  (Configuration packets, Queue).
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
     - they are black boxes, which sign-off compares with the kit's own GDS and checks at their edge (0 faults, release-1.2)
   * - SRAM timing and power
     - they rest on the kit's Liberty views of the SRAM alone (slow, typical and fast), which no run of ours tests
   * - slow and fast parasitics
     - they are scaled from the nominal extraction, as sign-off takes them, because the kit's corner rule sets were unusable on this layout
   * - scan capture at speed
     - the constraints have a shift mode and a functional mode only, and the timing models describe functional mode
   * - static drop with fewer than all 74 strap ends fed
     - not analysed
