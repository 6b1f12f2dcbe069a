=========================================================================
release-2.1: the 125 MHz block with the link and rst_n timed from the pin
=========================================================================

The 125 MHz block (configuration ``albacore_iqc``) had two faults at its
ports. Its converter link was signed off from the register mean, while the
converter is reused unchanged and clocked at the block's clk pin. And a reset
of one instance cleared the port flip-flops through the synchronizer's tree,
at a moment that nothing tied to clk, while the converter and the phase
processor went on sampling the ports. Release 2.1 mends both on a new layout
of the mainline. Flow slacks below come from the finishing stage's own
extraction with clk driven as sign-off drives it, sign-off's from ``signoff
run``.

Before the change
=================

The locked limits of the 125 MHz block now count the ``dc_*`` budgets from
the clk pin. Run before-pin is sign-off's sdc and slack checks, in a folder
of their own, on the mainline's last layout before the change (release 3.0's
RTL in release 2.0's outline) with ``LINK_REFERENCE=pin``:

.. list-table::
   :header-rows: 1

   * - Item
     - Worst
     - Ends that miss
   * - hold, func, slow / typical / fast
     - -1.418 / -0.945 / -0.674 ns, dc_cfg to u_link.word_cfg
     - 51 of 21,410, every ``dc_`` input
   * - setup and every other slack item
     - met
     - none

Every input misses by about its flip-flop's insertion delay, since the
converter may change it right after the edge and only a port buffer stands
before the flip-flop. Release 2.0-C's own layout, rebuilt from its commit to
its sum, gives the same picture (run r20c-pin): -1.376 / -0.909 / -0.636 ns
at all 51 inputs, outputs inside their window by 0.074 ns.

For the reset, the new check ``make reset-paths`` times rst_n from the clk
pin at the slow and the fast corner and asks the timer for a constrained
path from rst_n to each of the 76 ``dc_`` and ``ph_`` outputs. On the same
layout it found none of the 152 (run reset-before), because rst_n reaches the
ports only through the asynchronous clears of their flip-flops, which the
timer does not time through.

The change
==========

- RTL: every output leaves its flip-flop through an AND gate with rst_n (the
  output clear gate). The chip drives rst_n from a flip-flop on clk, and the
  constraints (``RESET_REFERENCE=pin``) time rst_n from the clk pin, from
  0.35 ns before to 1.0 ns after the edge, so its assertion reaches every
  port on a timed path. Clearing the port flip-flops synchronously alone would
  not do, since the logic behind them clears at the same untimed moment, and
  the testbench expects the ports low within the cycle in which rst_n falls.
- Constraints and sign-off: ``LINK_REFERENCE=pin`` and ``RESET_REFERENCE=pin``
  for the block's flow and functional mode; the 70 ``dc_`` port registers
  under [[timing.offset]].
- Flow: see the specification, Release 2.1. Each item came from a trial
  below.

Trials
======

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow setup, slow
     - What it showed
   * - s1
     - clear gates, link and rst_n (0 to 1.2 ns) from the pin
     - -0.084 ns
     - the gate adds 0.19 ns to each ``dc_`` output, whose registers still aimed 0.22 ns ahead of the mean
   * - s2
     - ``dc_`` output registers aimed at 1.60 ns
     - +0.080 ns
     - sign-off passes every check run but sdc, which finds no budget for rst_n
   * - s3
     - rst_n to 1.3 ns, aim 1.53 ns
     - -0.624 ns
     - timing repair rebuilt three clear gates into a NAND and an inverter, so their registers were not found
   * - s4
     - clear gates held from placement on
     - -0.035 ns
     - a buffer that timing-driven placement left between register and gate stayed
   * - s5
     - placement's buffers on those nets taken out
     - -0.042 ns
     - rst_n needs 1.30 ns from its pin to the far ``dc_`` ports
   * - s6
     - rst_n 0.4 ns before to 1.1 ns after the edge
     - -0.830 ns
     - rst_n's trunk ran 13 buffers to the synchronizer mid-die before turning west
   * - s7
     - synchronizer at the rst_n pin
     - -0.060 ns
     - a hold buffer on the trunk shared with the synchronizer's branch
   * - s8
     - rst_n to 1.0 ns, three branches from the port buffer
     - -0.120 ns
     - inverter pairs around the clear gates, and the repairs had rebuilt the branches' root
   * - s9
     - inverter pairs taken out at the clock tree stage
     - -0.068 ns
     - hold delays on the west branch, which rst_n 0.4 ns early needed
   * - s10
     - rst_n from 0.35 ns before the edge, the branches' root held
     - +0.098 ns
     - every slack met; sign-off's sdc check fails rst_n ("max above 0")

The window of rst_n is bound at both ends by the ``dc_`` outputs. Its latest
change leaves 1.56 ns to reach the farthest ``dc_`` port, up to 3.7 mm of wire
from the rst_n pin, through the gate and the port buffer (about 1.35 ns at the
slow corner). Its earliest change must not reach a ``dc_`` port inside the
converter's hold at the fast corner, where the shortest path is about 0.55 ns
and the repairs keep 0.1 ns of hold margin. The window must also be wide
enough for sign-off's sdc check to read it against the register mean, which
moves by about 1.2 ns between the slow and the fast corner; in s10 that check
still failed, because it wants an input's latest change after the register
mean.

Sign-off's view of rst_n
========================

Sign-off reads every input budget against the register mean. With rst_n
timed from the pin, its sdc check reported (run s10)::

    fail input_delay/func: rst_n: [-2.369, -1.019] ns against the mean clock
    arrival at slow_1p08V_125C (max above 0)

A budget from the pin is taken only from the locked limits, which give rst_n
none, and a project entry with ``against = "pin"`` fails the lock check,
tried again with this version of sign-off (run shift-retry). The item stays in
signoff/pending with a 'tool:' reason, and ``make reset-paths`` stands in: it
reads the constraints back and fails unless rst_n has exactly that window
from the clk pin (seen failing with another window, run rp-bad), and it asks
for a timed path from rst_n to every output at both corners. Sign-off's slack
check does time rst_n from the pin at every corner.

The release run
===============

Run release-2.1 is ``make -j2 signoff SIGNOFF_ARGS=--record`` in the checkout
at commit 6be5214, on trial s10's layout, which the committed flow rebuilds
unchanged. Release 1.2's final DEF was rebuilt from its commit to its sum for
the [frozen] start. Sign-off failed on two sdc items: the shift mode, which
took ``LINK_REFERENCE=pin`` from make's environment while its entry still
asked for a minimum of 0 from the mean (``[2.019, 5.2] ns against the mean``),
and rst_n (above). The own checks passed but three layout figures (the
starting utilization, 62.55%, and the output registers' bounds, which had not
been given) and the view read-back, whose own timing of the outputs now held
rst_n's paths. Commits 93ce586 and a132a2a mend those three.

Run release-2.1b is the sign-off alone, ``signoff run signoff/albacore_iqc.toml
--record`` from the project's root on the same layout, with the views, their
read-back and the layout figures made again:

::

    OPEN  sdc          19 of 20 items passed, 627 s
            fail input_delay/func: rst_n: no [[timing.port]] gives input_ns (the SDC
            has [-2.369, -1.019] ns against the mean clock arrival at slow_1p08V_125C)
            [open: tool: ...]
    PASS  frozen       4 of 4 items passed, 633 s
    PASS  slack        39 of 39 items passed
    SIGNOFF OPEN albacore_iqc (not signed off): 29 passed; open: sdc; not
    applicable: rebuilt, levels, faults, record

Sign-off's slack items: func output setup +0.095 ns at the slow corner (rst_n
to dc_rsp_last), setup +0.194 ns (register to register), hold +0.089 ns fast
and +0.295 ns slow, removal +0.286 ns fast (rst_n at the synchronizer), output
hold +0.131 ns fast (rst_n to dc_rsp_data[1]), shift setup +11.65 ns and
output hold +0.207 ns fast. The own checks of release-2.1 and release-2.1b:
scan shift through all eight chains, four-state reset on the RTL and the
netlist, current density, gate-level workload (15, 2, 12, 26,095), the fit
engine's checks in eight runs, the port comparison with release 1.2 (equal in
11 runs), ``make reset-paths`` (rst_n at -0.35 to 1.0 ns, all 76 outputs timed
at both corners) and the view read-back (10 checks, 0 failures) passed; the
layout figures passed but the starting utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - Mainline before (mainline-3.1)
     - Release 2.1
   * - ``dc_`` inputs' hold from the pin, fast corner
     - -0.674 ns (before-pin)
     - met, worst hold of the mode +0.089 ns
   * - ``dc_`` outputs from the pin, slow corner
     - inside the window by the own check only
     - +0.184 ns (dc_rsp_data[8])
   * - rst_n to the outputs
     - no timed path (reset-before)
     - +0.095 ns setup (dc_rsp_last), +0.131 ns hold (fast)
   * - func setup, slow corner
     - +0.190 ns
     - +0.095 ns (the rst_n path; registers +0.194 ns)
   * - hold, fast corner
     - +0.047 ns
     - +0.089 ns
   * - power on the workload
     - 147.65 mW
     - 147.19 mW
   * - cells from synthesis
     - 98,240
     - 98,538
   * - fresh global-route overflow
     - 590 tracks
     - 346 tracks
   * - static drop
     - not recorded here
     - 0.31%

The final DEF's sum is in ``eco/release_2_1.sha256``. Not run: the kit's extra
rule decks, the grid fed from one side, density and fill. The view read-back
first failed on rst_n's latest arc to the ``ph_`` outputs, 6.1 ps later in
the model than in the block's own timing against the 5 ps kept for the
clock's arcs; rst_n's arcs are held to 10 ps since (a132a2a).

Run 21-grid gives the supply current with the SRAMs at their table's access
energies: 161.08 mW, 134.2 mA a rail, a drop of 0.34% on VSS and every
segment and via within its limit (worst 0.26 of a limit).

The derivative
==============

Release 2.0-C's configuration in the checkout includes the same limits, and
takes release 2.1's RTL, constraints and flow. Its layout (c10) and its
routed sign-off checks (c-routed) meet the link and rst_n from the pin (output
setup +0.037 ns, output hold +0.114 ns at the fast corner), but miss setup by
0.354 ns on 98 ends into the coefficient macros, with the SRAMs 0.879 ns ahead
of a register mean of 2.21 ns, under the 0.9 ns aim. It was not closed, and
release 2.0-C itself stays as released with its miss from the pin (r20c-pin,
signoff/pending, link_pin_2_0c).

Continuous integration
======================

A clean clone of a132a2a with an empty HOME failed ``.ci/run`` after 9
minutes at ``make early`` (run ci-2.1): the early run reads pending rows only
under ``early/`` keys, so rst_n's open sdc item failed there. Commit 532efc5
adds those rows. A clean clone of 532efc5 then passed
in 21 min 51 s, "7 passed, 0 failed" (run ci-2.1b), and its routed layout
ended on release 2.1's final DEF (3437f14f...), byte for byte.

Releases 3.0 and 3.1 from their commits
=======================================

Release 2.1's RTL has the clear gates, which releases 3.0 and 3.1 lack, so
``make release-3.0`` and ``make release-3.1`` now run their own commits'
makes in exports. An export has no repository, and the port comparison reads
release 1.2's RTL from the history, so those makes get this clone's
``GIT_DIR`` (git archive of 87b7324 failed in an export without it). Run
rel30-export rebuilt release 3.0 in its export: final DEF fa025c50..., its
recorded sum; sign-off 29 passed and ``record`` failed alone, because the
commit's runs/signoff.csv has no release 3.0 rows (the release itself ran
with ``--record``); every own check passed but the ``dc_`` window from the
pin, as released; the port comparison found every port equal to release 1.2
in 11 runs. ``make release-3.1`` was not run in its new form.

The setup guard and rst_n's locked budget
=========================================

Release 2.0, which release 2.1 replaces, keeps a setup guard for a later
metal-only change: worst func setup at the slow corner at least +0.100 ns.
Release 2.1's first layout (final DEF 3437f14f..., commit a132a2a) missed it
on rst_n's paths: sign-off's worst func setup at the slow corner, at a slack
of +0.0949 ns, ran from rst_n through its west branch, the clear gate of
dc_rsp_last and the port buffer, with dc_rsp_valid (+0.0962), dc_rsp_data[13] (+0.0976),
dc_rsp_data[15] (+0.0983) and dc_rsp_data[12] (+0.0986) behind it. The
register paths had +0.194 ns.

Lock. The locked limits of the 125 MHz block now give rst_n a
functional-mode budget of -0.35 to 1.0 ns from the clk pin. With that copy
and without the four rows that had held rst_n's sdc item open, sign-off's
sdc, constrained, exceptions and slack checks on 3437f14f... passed: sdc 20
of 20, constrained 19 of 19, exceptions 3 of 3, slack 39 of 39 (run
lock-21).

Check before the mend. ``make worst-paths`` now takes ``--setup-guard
0.100`` and fails unless the functional mode's worst setup at the slow
corner, over every class, reaches it. On 3437f14f..., rebuilt by the
committed flow to that sum, with its sign-off parasitics (release-2.1b) it
failed (run guard-before)::

    reset    820   +0.095 ... stages 10, buf 5, buf_ns 0.640, inv 4, apart 3094
    FAIL  setup guard: worst func setup at slow_1p08V_125C +0.0949 ns (reset,
          rst_n to dc_rsp_last), at least +0.100 ns

Cause. rst_n's pin stands on the south edge at x = 1,894 um, between two
lane 1 macros; the ``dc_`` ports lie on the west edge up to y = 1,200 um. The
path runs 1.56 ns from the pin's latest change to the ports' required time.
The port buffer (buf_16) stood at the mouth of the macro channel, 253 um from
the pin, and the west branch's buffer beside it took its input from the port
buffer's output, so the path passed two buffers at the pin before its
repeaters: 0.075 ns at the port, 0.151 ns in the port buffer, then four
inverters over 1,880 um of channel and two buffers up the west edge
(0.133, 0.145, 0.200, 0.103, 0.105, 0.143 and 0.120 ns), the clear gate
(0.171 ns) and the port buffer (0.119 ns). The port buffer serves the branches
to the ``ph_`` gates and the synchronizer, whose hold delays placement had kept
off the ``dc_`` path; it adds nothing to the ``dc_`` path but its delay.

Change. The finish now moves the west branch buffer's input from the port
buffer's net to the rst_n port net and routes only those two nets again
(``reset_west_from_port`` in flow/setup.tcl, RESET WEST BRANCH in
flow/finish.tcl). No cell is added, moved or resized. Placement keeps the
branch on the port buffer, because the repairs after placement had taken the
branch buffers out. The stages before the finish rebuild byte for byte, and
the final DEF (5c119f34...) differs from 3437f14f... in the connections and
wires of rst_n and net11960 alone. The finish's own extraction gave +0.170 ns
from rst_n to the ``dc_`` outputs at the slow corner and +0.092 ns of hold
from rst_n to dc_rsp_data[1] at the fast corner, a path that the change
shortens as well; the port net now carries two buf_16 inputs (0.069 pF
against 0.053 pF at the slow corner).

Release run. Run release-2.1g is ``make -j2 signoff SIGNOFF_ARGS=--record``
at e8da211 in the checkout, with release 1.2's final DEF at its sum for the
[frozen] start, in 34 min 47 s::

    PASS  sdc          20 of 20 items passed, 479 s
    PASS  slack        39 of 39 items passed, 309 s
    PASS  frozen       4 of 4 items passed, 434 s
    PASS  drc          3 of 3 items passed, 1102 s
    PASS  lvs          10 of 10 items passed, 1140 s
    SIGNOFF PASS albacore_iqc: 30 passed; not applicable: rebuilt, levels,
    faults, record
    PASS  setup guard: worst func setup at slow_1p08V_125C +0.1733 ns (reset,
          rst_n to dc_rsp_last), at least +0.100 ns

Sign-off's slack items: func output setup +0.173 ns at the slow corner (rst_n
to dc_rsp_last), register setup +0.194 ns, hold +0.089 ns fast and +0.295 ns
slow, output hold +0.097 ns fast (rst_n to dc_rsp_data[1], from +0.131),
removal +0.299 ns fast, shift setup +11.63 ns and shift output hold +0.207 ns
fast. The ``dc_`` outputs' worst path from their registers is +0.175 ns
(dc_rsp_data[12], worst-paths), which rst_n's path to the same port had hidden
at +0.099 ns; the register paths did not change. Power 147.19 mW, drop 0.31%
(3.69 mV), routing 0 violations, fresh global-route overflow 331 tracks on 244
gcell edges. The own checks passed but the layout figures' starting
utilization (62.55%, listed): scan shift, four-state reset, current density,
reset paths (all 76 outputs timed at both corners, least setup slack 0.176 ns
at dc_rsp_last in the flow's timing), gate-level workload (15, 2, 12,
26,095), the fit engine's checks in eight runs, the view read-back (10
checks, 0 failures; model arcs within 3.7 ps for the clock and 6.4 ps for
rst_n) and the port comparison (equal to release 1.2 in 11 runs). The clock
arrivals moved by up to 2 ps against the first layout (register mean
2.025 ns against 2.024 ns at the slow corner, flow's extraction), with only
rst_n's two nets routed again beside the clk pin's.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3437f14f... (release-2.1b)
     - 5c119f34... (release-2.1g)
   * - sign-off
     - OPEN, 29 passed (sdc for rst_n)
     - PASS, 30 passed
   * - func setup, slow corner
     - +0.095 ns (rst_n to dc_rsp_last)
     - +0.173 ns (rst_n to dc_rsp_last)
   * - output hold, fast corner
     - +0.131 ns
     - +0.097 ns (rst_n to dc_rsp_data[1])
   * - rst_n to ``dc_`` outputs, slow, model
     - 0.975 to 1.340 ns
     - 0.874 to 1.237 ns
   * - fresh global-route overflow
     - 346 tracks
     - 331 tracks

The derivative. Its configuration in the checkout shares the finish, so its
layout was built again from the floorplan with the change, and its routed
checks ran again (c-guard): sdc passes 20 of 20 with the locked rst_n budget
and without its rows, routing passes, and setup still misses by 0.354 ns on 98 ends
into the coefficient macros (g_lane[1].u_lane.valid[13] to
g_lane[0].u_lane.u_coef_b1.u_macro/A_DIN[36]), as in c-routed, with output
setup +0.091 ns (dc_rsp_data[7] from its register) and output hold +0.082 ns
at the fast corner (rst_n to dc_rsp_data[2]). It stays not closed.

Run 21g-grid repeats the supply current at the SRAMs' table energies on this
layout (``make grid-current``): 161.08 mW, 134.2 mA a rail, a drop of 0.34% on
VSS and every segment and via within its limit (worst 0.26 of a limit), as
21-grid gave on the first layout.

A clean clone of e1f3d6e with an empty HOME passed ``.ci/run`` in 20 min 53 s,
"7 passed, 0 failed" (run ci-2.1g): the early run and the routed checks pass
sdc 20 of 20 with the locked rst_n budget and no rst_n rows, and the routed
layout ended on 5c119f34..., byte for byte.
