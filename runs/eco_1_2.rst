=====================================================================
eco-1.2: the clearing read of the correction counters, in metal only
=====================================================================

Release 1.2 makes CORR_SAT0 and CORR_SAT1 clear when a read of them executes
(interface specification, Registers) as a metal-only ECO on release 1.1's
routed layout, with the spare cells that release 1.1 placed (specification,
Release 1.2 ECO). The figures below come from the run eco12-1, a ``make
signoff`` in the working checkout at commit bc9ae3d, unless a line names
another run. Its layout is the one that the release run rebuilt; its bench
was still release 1.1's, so bench, gatesim, mutants and coverage failed
there, and every other check passed (below). The clean run of the release is
the run record "release-1.2".

Start
=====

The full flow rebuilt release 1.0 and the release 1.1 ECO rebuilt release 1.1
from the committed files at six threads. Both final DEFs had their recorded
sums, and the copy for release 1.2 applied both patches::

    start build/eco/src/build/pnr/final.def: sum as recorded for release 1.1
    applied eco/corr_sat.patch
    applied eco/read_clear.patch

Patch
=====

The RTL change adds a read clear to the two counters: on a read of the
counter, the next state is the event of that cycle alone. In release 1.1's
netlist the counter's write clear is one NAND (the write strobe and the
index decode) whose output drives the counter bits' clear directly and,
through an inverter and two buffers, in the other polarity. The read strobe
(``_016394_``) and each counter's index decode (``net84745``, ``net84722``,
which also select the counter in the read multiplexer) exist as nets. So the
change is the gates below, taken from the nearest unused spare of the same
function. Lane 1's event is folded into its counter's incrementer, so a spare
AND makes it again from the lane's E5 valid bit and saturation flag.

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Function
     - Region
     - From its logic
     - Its place in the change
   * - spare_38_nand
     - NAND2
     - west column
     - 39.5 um
     - CORR_SAT0 read clear, active low: read strobe and index 0x0D
   * - spare_38_and
     - AND2
     - west column
     - 35.3 um
     - CORR_SAT0 clear, active low: the write clear's NAND and the read clear; drives the net that the NAND drove
   * - spare_38_mux
     - MUX2
     - west column
     - 38.3 um
     - CORR_SAT0 bit 0: the next bit 0, or lane 0's event on a read
   * - spare_37_nand
     - NAND2
     - west column
     - 204.8 um
     - CORR_SAT1 read clear, active low: read strobe and index 0x0E
   * - spare_37_and
     - AND2
     - west column
     - 118.1 um
     - CORR_SAT1 clear, active low, as for CORR_SAT0
   * - spare_14_and
     - AND2
     - middle band
     - 144.1 um
     - CORR_SAT1's event: lane 1's E5 valid bit and saturation flag
   * - spare_37_mux
     - MUX2
     - west column
     - 190.7 um
     - CORR_SAT1 bit 0: the next bit 0, or lane 1's event on a read

The distance runs from the spare to the mean place of the cells on its nets.
Three groups gave cells (37 and 38 beside the configuration block, 14 in the
middle band for the second AND that the west column's groups had no more of).
No gate loses its load: the two write-clear NANDs now drive the ANDs, and the
two counters' old bit-0 gates drive the multiplexers. Every input of a used
spare is driven by the change, and the unused inputs of the other spares
stay on their tie cells.

The equivalence checker proved the routed netlist equal to the patched RTL
(``make equiv`` in the copy, 115 s)::

    equiv: PASS, build/pnr/5_final.v equals the RTL (115 s)

Route
=====

The stage moves the two NANDs' outputs and the two flip-flops' D pins to new
nets, connects the spares, destroys the wire of every net whose pins changed
(20 nets), and routes them with an incremental global route and detailed
routing on Metal2 to Metal5 (Metal1 for pins)::

    router violations 0
    cells added 0
    cells removed 0
    cells resized 0
    cells moved 0
    nets rerouted 22
    wire added 1903.9 um of 11446384.0 um
    spare cells used 7

The longest new net is lane 1's event (435.5 um), from the lane's valid and
saturation nets to spare_14_and and back to spare_37_mux. The read strobe
grew from 163.3 to 376.7 um. Two nets that the stage did not touch changed
wire where the router moved them aside (``_061227_``, 2.6 to 2.9 um, and
``eco_net84638``, length unchanged). The stage takes 12.5 s at six threads
(the release 1.1 ECO stage took 53 s, the full layout from the netlist 3 min
18 s), and repeats exactly: a second run gave the same DEF.

Frozen
======

Sign-off compares the layout with release 1.1's under [frozen], keeping
ports, pins, pin order, outline, base layers and the clock tree with nothing
excepted (eco12-1)::

    PASS  frozen       6 of 6 items passed, 560 s
            pass base_layers: 0 changes
            pass clock_tree: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=22

Masks
=====

``make masks`` in the copy makes release 1.1's GDS again from its DEF and
compares each layer of it with release 1.2's GDS, cell by cell and placement
by placement. It fails when a layer other than Metal1 to Metal5, TopMetal1,
TopMetal2 or their vias differs, and was seen to fail on a copy of the GDS
with one NAND moved by 0.48 um (Activ, GatPoly, Cont, pSD, NWell and the
boundary listed). On release 1.2::

    masks with changed shapes: Metal1, Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5
    base layers with changed shapes: none

Metal1 changes only at the Via1 landings on the spare cells' pins, since the
router keeps signal wires on Metal2 and above. A chip would cut the nine
masks Metal1 to Metal5 and Via1 to Via4 again.

Timing by class
===============

Worst slack by class, with sign-off's parasitics, from ``make worst-paths``
on release 1.1 (eco-4) and release 1.2 (eco12-1). The configuration class
holds the counters.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, slow, 1.1
     - Setup, slow, 1.2
     - Hold, fast, 1.1
     - Hold, fast, 1.2
   * - register-file read to multiplier operand
     - +0.172
     - +0.172
     - +0.380
     - +0.380
   * - configuration, link and initialization
     - +0.228
     - +0.228
     - +0.113
     - +0.113
   * - SRAM inputs
     - +0.266
     - +0.259
     - +0.218
     - +0.218
   * - register-file read to write-back
     - +0.212
     - +0.214
     - +0.697
     - +0.697
   * - link ports (``dc_``)
     - +1.339
     - +1.339
     - +0.068
     - +0.068
   * - block
     - +0.172
     - +0.172
     - +0.068
     - +0.068

Every other class is within 2 ps of release 1.1. The SRAM inputs' worst path
is release 1.1's (the configuration queue's head pointer to an SRAM data
input). Its 7 ps come from two of its stages, rebuffer47222 (+3.4 ps) and
rebuffer81466 (+2.5 ps), neither of which drives a net that the change
rerouted; we did not trace which neighbouring wire added to their load. The paths through
the used spares, in the flow's own extraction, have +1.222 ns of setup at the
slow corner (queue head to CORR_SAT1 bit 0 through spare_37_and and
spare_37_mux) and +0.375 ns of hold at the fast corner.

Views
=====

Against release 1.1's views, the abstract, the scan chain description and
both SDC files are the same byte for byte. The GDS, the netlist, the SPEF and
the timing models change; the timing models' values move by at most 1.4 ps.

Pictures
========

The used spare cells and the new nets (magenta) and the unused spare cells
(yellow), on the block and, with the other cells left out, on the area of
the change:

.. image:: ../doc/images/albacore_iqc_eco_1_2.png

.. image:: ../doc/images/albacore_iqc_eco_1_2_zoom.png

Not checked
===========

- No timing repair was needed or run: every path through the change meets
  with margin, so no spare buffer or inverter was used.
- The kit's extra DRC decks and density rules were not run, as at release 1.1.
