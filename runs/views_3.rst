========================================================
views-3: parasitics of the hand-off views at each corner
========================================================

From release 3.0 on, the chip times this block's ports from its views at
140 MHz, so each corner's SPEF in the views must be the parasitics that
sign-off times at that corner. Release 3.0's layout is not built yet, so we
changed the parasitics rule of the views and ran it on release 2.0-C's finished
layout (final DEF 37801313...)::

    make views views-readback PNR_DIR=build/c/pnr BLOCK_FLOW=flow/albacore_iqc_c \
      VIEWS_DIR=build/hv/views THREADS=4 \
      -o build/c/pnr/5_final.odb -o build/c/pnr/final.def -o build/c/pnr/final.gds

The ``-o`` options keep make from building the layout again in ``build/c``,
whose stage stamps no longer match the checkout since the constraints took
PERIOD. PERIOD was not set, so the constraints, models and slacks below are
release 2.0-C's at 8.0 ns. Every view was written, the abstract check passed,
the eight chains traced, and all ten read-back checks passed. Both targets
took 7 minutes 19 seconds, one session at a time.

What sign-off extracts
======================

Sign-off's parasitics of the trial c-trial1, whose DEF is the release DEF,
come from one extraction in OpenROAD with the kit's nominal rules
(``IHP_rcx_patterns.rules``, the same file in the kit and the platform) and the
technology LEF's cut resistances (Cont 22 ohm, Via1 to Via4 20 ohm, TopVia1
4 ohm, TopVia2 2.2 ohm). Its slow, typical and fast SPEFs are that extraction
with ``*C_UNIT`` set to 1.12, 1 and 0.88 PF, which it takes as max, nominal
and min RC. No corner has a rules file of its own, and the kit's min, nom and
max rule sets are not used. Sign-off's help speaks of about 11% from nominal,
and its files carry 12%.

The earlier views had the same corners, the nominal extraction with the
capacitance scaled by 1.12 and 0.88. What differed was the extractor. The
views took the router's own extraction of ``5_final.odb``, and sign-off
extracts the final DEF in OpenROAD:

.. list-table::
   :header-rows: 1

   * - Figure, release 2.0-C
     - Router's extraction (views of release-2.0c)
     - Sign-off (c-trial1)
   * - wire capacitance, slow / typical / fast
     - 2,144.4 / 1,914.6 / 1,684.9 pF
     - 2,103.8 / 1,878.4 / 1,653.0 pF
   * - read-back setup, func, slow
     - +0.020 ns
     - +0.158 ns

Both setup figures come from the read-back's own timing session, with the
views' netlist and constraints and only the slow SPEF exchanged. The router's
extraction reads 1.9% more capacitance and takes 0.138 ns off the slow setup.

Change
======

- Each corner is extracted in a session of its own, in OpenROAD on the final
  DEF: the technology LEF's cut resistances, ``define_process_corner
  -ext_model_index 0``, ``extract_parasitics -ext_model_file`` with the
  nominal rules, and ``write_spef``. The corner's factor then goes into
  ``*C_UNIT``, as sign-off sets it.
- The header no longer says ``"ESTIMATE"``. Two comments after
  ``*DESIGN_FLOW`` name the rules and the corner::

      // Rules /opt/pdk/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules, model 0, with the technology LEF's cut resistances
      // Corner slow, capacitance factor 1.12 in *C_UNIT, as sign-off takes the rules for max RC

- The read-back has a parasitics check. Each SPEF must name one rules file
  that exists and its own corner with a factor, and must not be marked as an
  estimate. The three files must hold the same number of nets, the wire
  capacitance (the nets' totals times ``*C_UNIT``) must fall from slow to
  typical to fast, and where two corners name the same rules their totals must
  stand in the ratio of their factors within 0.01%.
- The netlist sessions, which read each SPEF with the kit's Liberty and the
  views' netlist, checked the annotation with a pattern that never matched
  the timer's report (``Found 450 unannotated drivers.``), so that check had
  passed without reading it. It now lists the unannotated drivers and fails on
  any that is not a spare cell's output, on a partial annotation and on a
  report line that it does not understand.

The timing models, abstract, netlist and constraints are made as before. The
abstract and netlist are byte for byte those of release 2.0-C's views. The
constraints differ only in the reference pin of the port budgets, now
``u_fit.u_adder.b_q[2]`` in place of
``g_lane[1].u_lane.u_moments.g_bank[0].mean_q_next[2]``, because the register
nearest the mean clock arrival moved with the wires.

Results
=======

From readback.txt::

    ok    netlist_slow_func: 133377 instances (12 SRAMs), 133746 nets, 147 ports; setup 0.158 ns, hold 0.165 ns
            expected: 450 unannotated drivers, all outputs of spare cells
    ok    parasitics: slow 2103.8 pF, typ 1878.4 pF, fast 1653.0 pF over 133746 nets each, rules IHP_rcx_patterns.rules

    corner    nets C_UNIT pF  total pF  to typ factor  rules
    slow    133746      1.12   2103.83  1.1200   1.12  IHP_rcx_patterns.rules
    typ     133746         1   1878.42  1.0000      1  IHP_rcx_patterns.rules
    fast    133746      0.88   1653.01  0.8800   0.88  IHP_rcx_patterns.rules

    ok    10 read-back checks, 0 failures

From ``*DIVIDER`` on, each of the three SPEFs is byte for byte sign-off's SPEF
of the same corner in c-trial1, so the name map, every net and ``*C_UNIT``
agree. Only the date and our two comments differ. Each extraction took 64 to
90 seconds on one thread.

The slow SPEF and model were also made with release 3.0's settings on the
same layout (``BLOCK_FLOW=flow/albacore_iqc_140 BLOCK_BASE=flow/albacore_iqc_c
PERIOD=7.143``). The SPEF is the same, and the model's session read the
constraints at 7.143 ns, where release 2.0-C's layout misses setup by
0.701 ns, as expected of a layout built for 8 ns.

.. list-table::
   :header-rows: 1

   * - Read-back session
     - Views of release-2.0c
     - views-3
     - Sign-off (c-trial1)
   * - func, slow, setup / hold
     - +0.020 / +0.163 ns
     - +0.158 / +0.165 ns
     - +0.158 / +0.164 ns
   * - func, typical, setup / hold
     - +1.621 / +0.077 ns
     - +1.627 / +0.077 ns
     - +1.624 / +0.075 ns
   * - func, fast, setup / hold
     - +1.943 / +0.032 ns
     - +1.946 / +0.034 ns
     - +1.944 / +0.032 ns
   * - shift, slow, setup / hold
     - +16.204 / +0.163 ns
     - +16.207 / +0.165 ns
     - +16.207 / +0.164 ns

The parasitics are now sign-off's, so the differences of up to 3 ps that
remain lie in the constraints, which the views write with all three corners
loaded (views-2).

The port times of the timing models moved little. At the slow corner the
``ph_`` outputs change up to 22 ps earlier and the ``dc_`` inputs' setup and
hold times moved by up to 11 ps, at the typical corner by up to 12 ps and at
the fast corner by up to 7 ps. Every model still matches the block's own
timing within 2.7 ps. The timing session of the slow model, which times the
block with an ideal clk edge and no input drivers, now reports a worst hold
of +0.025 ns against +0.048 ns before. As in views-2, that figure is not the
chip's, which times the block from its own clock tree.

Checks seen to fail
===================

We gave the read-back three bad sets of parasitics in a copy of the views
folder, and the views of release 2.0-C:

- A copy of the typical SPEF as the slow one::

      FAIL  parasitics: slow 1878.4 pF, typ 1878.4 pF, fast 1653.0 pF over 133746 nets each, rules IHP_rcx_patterns.rules
              slow: the header gives the corner and factor [('typ', '1.0')]
              wire capacitance at slow (1878.421 pF) is not above typ (1878.421 pF)

- The same copy with its header changed to the slow corner's::

      FAIL  parasitics: slow 1878.4 pF, typ 1878.4 pF, fast 1653.0 pF over 133746 nets each, rules IHP_rcx_patterns.rules
              wire capacitance at slow (1878.421 pF) is not above typ (1878.421 pF)
              slow: wire capacitance is 1.00000 times typ's, and the header's factors give 1.12000

- The slow SPEF without the clk net::

      FAIL  netlist_slow_func: 133377 instances (12 SRAMs), 133746 nets, 147 ports; setup 0.158 ns, hold 0.165 ns
              drivers without full parasitics: 451 unannotated, 0 partially, not spare cells: ['clk']
      FAIL  parasitics: slow 2103.8 pF, typ 1878.4 pF, fast 1653.0 pF over 133746 nets each, rules IHP_rcx_patterns.rules
              the corners' SPEFs hold different numbers of nets: {'slow': 133745, 'typ': 133746, 'fast': 133746}

- Release 2.0-C's views, from the router's extraction, fail on every corner
  because the header names no rules and marks slow and fast as estimates.

Open and not checked
====================

- Release 3.0's layout and PERIOD=7.143 were not run. Its views must be made
  and read back once the layout exists.
- The three extraction sessions ran one after the other. Side by side under
  ``make -j`` they were not tried.
- Sign-off was not run. The comparison uses the parasitics that c-trial1 left.
- The shift mode is read back at the slow corner only, as before.
- The README's open items, the integration notes on the views' parasitics and
  the table of steps in ``tools/`` still describe the scaled estimates and the
  router's extraction, and need the same change.
