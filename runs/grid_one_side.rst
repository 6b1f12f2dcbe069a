=====================================================================
grid-one-side: static drop and current density fed from one side only
=====================================================================

The chip may feed its outer instances of the block from one side. Until now
the block's drop and current density were only computed with every TopMetal2
strap fed at both ends, 40 VDD and 38 VSS points at x = 2 um and x = 2,498 um.
Release 3.0 keeps release 2.0-C's floorplan and grid, so its straps are the
same, and we computed the block fed at the west ends only and at the east ends
only, at the SRAMs' table energies.

``scripts/power_sources.py`` takes ``--side west`` or ``--side east`` (default
``both``) and says the side in the generated file's first line. The west and
east feed files were generated from release 2.0-C's floorplan DEF, 20 VDD and
19 VSS points each. Release 3.0 has three grid-current configurations, both
ends, west and east, which differ only in the feed file. They are run by ``make
140-grid-current``, ``make 140-grid-west`` and ``make 140-grid-east``.

The current density check was extended for these runs:

- It sums the current that crosses a line 12 um inside the west and east die
  edges, which only the straps cross, and fails when the sum differs from the
  rail's current by more than 1%. A one-side run then shows all of the rail's
  current entering at its own side.
- It holds the DEF to the one that the run read, by the sum that the run's
  report lists. Without ``--def`` it takes that DEF, which is how ``make
  grid-current-files`` runs a configuration on the layout of its own
  ``[files]``.
- ``make grid-current`` runs the density check even when sign-off's power or
  drop fails, and then fails, so that a failing run still gives its densities.

What was run
============

Release 3.0's layout does not exist yet, so every run is on release 2.0-C's
final DEF at 125 MHz (sum 37801313..., the release's), as a stand-in. The two
one-side runs used temporary copies of the west and east configurations that
take release 2.0-C's limits and common settings, one run at a time with four
threads:

- c-grid: the existing both-ends run of ``make c-grid-current``, whose feed
  points, SRAM power and DEF are the same. Only the density check was run again
  on it.
- c-grid-west: ``make grid-current-files`` with the west copy, out in
  build/signoff/hg_grid_west (power 317 s, ir 515 s, 9 min 11 s in all).
- c-grid-east: the same with the east copy, out in build/signoff/hg_grid_east
  (power 335 s, ir 550 s, 9 min 54 s in all).

Both sign-off runs ended ``SIGNOFF PARTIAL`` with power and ir passed, and
the density check exited 0 on each. c-grid-west's drop check::

    PASS  ir           2 of 2 items passed, 515 s
            note: static, with ideal supplies: VDD at the 20 points of power.sources; VSS at the 19 points of power.sources
    drop/VDD  0.74933 % (at most 3), 8.99 mV at _101113_ (2418.72, 370.933)
    drop/VSS  0.85058 % (at most 3), 10.2 mV at ph_phase0[12]$_DFF_PP0_ (2470.98, 1757.4)

The end of the density check on c-grid-west and on c-grid-east::

    rail      current       west       east      drop      drop  worst density over its limit
    VDD      129.8 mA   129.8 mA     0.0 mA  0.7493 %  8.992 mV  0.604 on Metal1
    VSS      129.8 mA   129.8 mA     0.0 mA  0.8506 % 10.207 mV  0.754 on Metal1

    VDD      129.8 mA     0.0 mA   129.8 mA  0.7455 %  8.946 mV  0.398 on Metal1
    VSS      129.8 mA     0.0 mA   129.8 mA  0.8234 %  9.881 mV  0.454 on Metal1

Results
=======

Every run gives 155.72 mW on the workload (88.0 mW in the SRAMs), which is
129.8 mA a rail at 1.2 V.

.. list-table::
   :header-rows: 1

   * - Figure
     - c-grid (both ends)
     - c-grid-west
     - c-grid-east
   * - current entering at the west and east edges, VDD
     - 63.7 and 66.1 mA
     - 129.8 and 0.0 mA
     - 0.0 and 129.8 mA
   * - current entering at the west and east edges, VSS
     - 63.9 and 65.9 mA
     - 129.8 and 0.0 mA
     - 0.0 and 129.8 mA
   * - static drop, VDD
     - 0.239% (2.87 mV)
     - 0.749% (8.99 mV)
     - 0.746% (8.95 mV)
   * - static drop, VSS
     - 0.274% (3.29 mV)
     - 0.851% (10.21 mV)
     - 0.823% (9.88 mV)
   * - worst current density over its limit, VDD
     - 0.390 (Metal1)
     - 0.604 (Metal1)
     - 0.398 (Metal1)
   * - worst current density over its limit, VSS
     - 0.323 (Metal1)
     - 0.754 (Metal1)
     - 0.454 (Metal1)
   * - worst TopMetal2 current density, VDD and VSS
     - 0.48 and 0.56 mA/um
     - 0.91 and 1.02 mA/um
     - 0.90 and 1.00 mA/um

Fed from one side, the worst drop moves to the far edge of the block and is
about three times the both-ends figure. VSS fed from the west is the worst
case, 0.85% (10.2 mV) near the east edge at (2,471, 1,757) um. The drop stays
well inside the specification's 3% a rail.

The worst current density of all is 0.754 of the limit, on VSS Metal1 of
c-grid-west at (397.50, 1,613.77) um, 0.196 mA over 0.26 um. The densities
rise because the Metal1 rails carry more of the current along the rows when
the grid is fed from one side. On c-grid-west's VSS the sum of current times
length over horizontal Metal1 segments is 2,358 mA um, against 887 mA um on
c-grid. No segment or via exceeds its limit.

Finding for integration
=======================

The integration notes (Power) give the block 0.5% (6 mV) of the 3% and leave
2.5% (30 mV) to the chip grid and package. Both one-side runs exceed that
share on both rails, by up to 4.2 mV on VSS. An instance fed from one side
needs a block share of 0.9% (10.2 mV), which leaves the chip 25.8 mV, or 0.199
ohm a rail at 129.8 mA in place of 0.231 ohm. The integration notes still say
that an instance fed from one side was not analysed.

At 140 MHz the power, and with it the drop and densities, can be expected to
rise by about the ratio of the clock rates (1.12), to roughly 0.95% fed from
one side. That is an estimate from this run, not a measurement.

Failures seen
=============

- The density check on c-grid-west's current files with every current doubled
  exited 1 with ``FAIL  VSS: 6 on Metal1 over the limit of 1.0 (worst
  1.508)`` and ``FAIL  VDD: 5 on Metal1 over the limit of 1.0 (worst
  1.208)``.
- On c-grid with a copy of its report whose power was raised by half, it
  exited 1 with ``FAIL  VDD: 129.8 mA enters across the die edges, not the
  rail's 194.7 mA``, and the same for VSS.
- Given release 2.0's DEF with c-grid's report, it exited 1 with ``FAIL
  build/pnr/final.def has sum c030c28dc99a..., but the run read
  build/c/pnr/final.def with sum 37801313d521...``. A report that lists no
  DEF also failed.
- ``make grid-current`` with a sign-off command that fails (``SIGNOFF=false``)
  ran the density check on c-grid-west and then exited with an error.
- The feed generator, on a copy of the floorplan DEF with one VDD strap 30 um
  short of the west edge, exited 1 for ``--side west`` and ``--side both``
  (``VDD strap at y = 944.9 does not reach the west die edge``) and wrote the
  east feed points for ``--side east``.
- A configuration that includes both the both-ends and the west feed files is
  refused by sign-off (``power.sources.VDD is already set, to another value,
  by an included file``).

The density check still gives c-grid's figures as recorded at release 2.0-C
and r20-grid's on release 2.0's layout, with both sides feeding.

Not run
=======

- ``make 140-grid-current``, ``140-grid-west`` and ``140-grid-east``, because
  release 3.0's layout does not exist yet. Their configurations were only
  validated by sign-off.
- The both-ends run was not repeated on release 2.0-C's layout, since c-grid
  has the same inputs.
- Only the typical corner and 125 MHz were analysed. Glitch power is left out,
  and the SRAM power is shared evenly between the twelve macros, as in
  grid-current-2.0.
- The feed points are ideal sources at the strap ends. The chip grid's own
  resistance, and a feed that mixes sides between straps, were not analysed.
- A sign-off drop check that fails was not seen in a real run.
