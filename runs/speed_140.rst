==================================================
speed-140: closing release 2.0-C's design at 140 MHz
==================================================

Release 3.0 is release 2.0-C's function, outline and pins at 7.143 ns. We
first measured what release 2.0-C's netlist gives at that period, made a
clock budget from it, and then changed one thing at a time, each judged by a
full layout at six threads and, where it decided something, by sign-off's
slack and clocks checks in a folder of its own (``signoff run --only``).
Slacks named "flow" come from the finishing stage's own extraction, which
reads 1.9% more capacitance than sign-off's (run record "views-3"), so a
flow slack is about 0.1 ns below sign-off's on these layouts.

Measurement
===========

Run m140a is release 2.0-C's netlist (synthesized at 8.0 ns) through release
2.0-C's flow files with the period at 7.143 ns, repairs aiming there. Run
m140s is the same with the netlist synthesized at 7.143 ns. Synthesis reached
98,719 cells against 98,450 and estimated its own miss at 0.03 ns, so it does
not bind.

.. list-table::
   :header-rows: 1

   * - m140a
     - Placement
     - Clock tree stage
     - Routed (flow)
   * - worst setup, slow
     - -0.214 ns, the SRAM read path with ideal clocks
     - -0.338 ns, adder to a register-file entry
     - -0.971 ns, lane correction (TNS -45.5 ns)
   * - register mean, slow / fast
     - --
     - 1.926 / 0.937 ns
     - 2.031 / 0.935 ns
   * - ``dc_`` output registers, off the mean
     - --
     - 0.211 ns ahead
     - 0.217 ns ahead
   * - ``dc_`` window from the clk pin (2.26 ns)
     - --
     - -0.088 ns
     - -0.213 ns
   * - SRAM window, low end (sets it)
     - --
     - 0.764 ns (input hold, fast)
     - 0.652 ns (input hold, fast)
   * - SRAM window, high end (sets it)
     - --
     - 1.270 ns (input setup, slow), built 1.268
     - 1.024 ns (input setup, slow), built 1.102
   * - hold, fast
     - --
     - -0.032 ns
     - -0.010 ns
   * - stage power
     - --
     - 156.97 mW
     - --

The routed layout's worst paths by class, from the timer's list of failing
registers (``report_failing_paths``, flow extraction):

::

    class                          slack   logic  buffers  wire   distance  length
    lane correction (E3 to E4)    -0.971   3.433   1.706   2.030     145 um  1802 um
    CORDIC stage 2 to 3           -0.447   4.947   0.252   1.400     154 um  1376 um
    register-file read, adder     -0.433   2.035   3.414   0.929     228 um  3540 um
    register-file read, mul 0     -0.426   2.129   3.218   0.997    1768 um  3112 um
    moments                       -0.166   4.580   0.801   0.967     690 um   798 um
    register-file write           -0.152   1.108   4.435   0.558    2092 um  2637 um
    SRAM inputs (configuration)   -0.079   1.788   2.802   1.520    1503 um  5062 um

The cause that mattered most was not a path: at the routing stage the repair
on global routes reached +0.119 ns (with its 0.4 ns margin counted, -0.28),
and the same layout read -0.971 ns once routed and extracted. The estimates
took the platform's wire values with 2 ohm a cut, while extraction takes the
kit's rules with the technology LEF's 20 ohm a cut and 12% more capacitance at
the slow corner. Every repair before routing worked against wires 0.5 to 1 ns
too fast on the lane's detouring paths, and the routed repair could not
recover it in a crowded layout (four rounds undone).

Clock budget
============

The budget counts at the slow corner from the clk pin, midway between early
and late as sign-off counts the mean, with the fast corner's figures beside
them. The ``dc_`` window is 35% of 7.143 ns less the 0.24 ns setup
uncertainty, 2.26 ns, and a ``dc_`` output takes 0.54 ns from its clock pin
to the port (flip-flop 0.40, port buffer 0.14), with about 0.09 ns between
the midway and the late arrival of its clock.

.. list-table::
   :header-rows: 1

   * - Item
     - Bound
     - m140a routed
     - Release 3.0 (run release-3.0)
   * - register mean, slow
     - at most 1.90 ns for the ``dc_`` window with the registers 0.3 ns ahead
     - 2.031
     - 1.997
   * - ``dc_`` output registers, slow
     - at most 1.63 ns (window), at least mean - 0.30 ns
     - 1.825 (0.217 ahead)
     - 1.773 (0.236 ahead)
   * - SRAM clock pins, slow
     - advance above the low end + 0.1 and below the high end - 0.1
     - 0.967 to 1.102 ahead
     - 0.982 to 1.073 ahead
   * - SRAM input hold, fast
     - sets the low end; hold repair keeps 0.1 ns at the tree stage
     - +0.162 ns
     - +0.178 ns
   * - worst hold, fast
     - at least 0, the ``dc_`` outputs' early side among them
     - -0.010 ns (flow)
     - +0.048 ns (sign-off)

The two windows pull the mean opposite ways only weakly here. The SRAM tree
is built by hand from the clk pin and reaches the pins at 0.91 to 1.01 ns
whatever the register tree does, so the SRAM advance is the register mean
less about 0.95 ns. A mean of 1.90 ns would leave an advance of about 0.95 ns,
inside every measured SRAM window. The register mean, not the SRAMs, is what
the ``dc_`` window needs to come down, and the tree builder gave 1.86 to 1.97
ns at the tree stage and 1.96 to 2.11 ns routed in every layout below.

Changes
=======

Each change with its prediction and what was measured. Power is the stage
estimate of the finished layout unless named.

.. list-table::
   :header-rows: 1

   * - Change
     - Predicted
     - Measured
   * - Repairs keep their slack (no slack given to power), close every end within reach, pay up to 10% of area for 1% of period; estimates from the kit's rules at the slow corner with 20 ohm cuts (commit 7cb0794, run a1)
     - the 1.1 ns between global routes and extraction closes to the repair's margin, and repair works on the real paths
     - routed start -0.394 ns against -0.971; sign-off setup +0.125 ns, hold +0.061 ns, clocks pass; 161.85 mW (stage estimate); ``dc_`` window -0.236 ns
   * - Synthesis at 6.5 ns in place of 7.143 (run a1-65)
     - faster logic cones
     - flow setup -0.381 ns, hold -0.155 ns, register mean 2.137 ns: worse, not taken
   * - Offsets subtracted at E3 beside the bank select (commit f60a870, run a5)
     - the E3 to E4 path loses a 13-bit subtraction, about 0.8 ns, and leaves the lane correction class
     - lane correction no longer among the ends under +0.25 ns; sign-off setup +0.104 ns (worst: lane 0's valid[13] to lane 1's bank 0 coef macro), hold +0.043 ns
   * - Effort high and a 0.5 ns margin on global routes (run a4, before f60a870)
     - a further 0.1 ns of setup
     - flow setup +0.095 against +0.033, fast hold -0.035 ns: not taken
   * - ``dc_`` tap trimmed by its drive, aim 0.28 ns ahead (commit 8aa9c6b, runs a3, a5)
     - registers within 0.02 ns of the aim, window +0.06 ns better
     - 0.248 (a3) and 0.280 ns (a5) ahead; window -0.117 (a3) and -0.211 ns (a5), the mean 1.964 and 2.096 ns
   * - Each lane's pipeline gate copied 8, 12 or 16 times, each copy clocking one stretch of the lane (runs s12, s14, s13, from a5's placement)
     - the lanes' gate subtrees, the deepest branches, lose one or two levels, and the mean about 0.1 ns
     - routed mean 2.004, 2.003 and 1.997 ns against 2.096; sign-off setup +0.153 ns and hold +0.048 ns with 16 copies (s15)
   * - The finish times the tap's four drives on the routed layout and keeps the one nearest 0.29 ns ahead (commit e9b2d51, run s15)
     - the registers at 0.27 to 0.29 ns ahead
     - buf_8 0.302, buf_4 0.228 ns ahead on s13's routed layout: the step between drives is 0.074 ns, so buf_4 stays and the window is -0.163 ns

The SRAM advance aim was lowered to 0.8 ns, but the hand-built SRAM tree
already stands 0.93 to 0.96 ns ahead at the tree stage, so no register delay
buffer is added and the aim does not act. On every layout of the table both
ends of the SRAM window keep at least 0.1 ns (a5: low end 0.700 ns with 0.403
ns, high end 1.324 ns with 0.133 ns).

Runs differ by up to 0.2 ns of setup and 0.15 ns of register mean from small
changes of the clock tree (a1 against a3, which differ only in the ``dc_``
tap). A release is therefore a layout whose sign-off slack was read before
its release run, which repeats it at six threads. The first release run
(release-3.0a, commit b27051e) repeated a5 and ended SIGNOFF PASS with the
``dc_`` window at -0.211 ns; the second (release-3.0b, commit e9b2d51)
repeated s15, with the gate copies, and failed sign-off's electrical check on
rst_n; the third (release-3.0, commit a3d35ef) repeats s16, s15 with a buffer
on rst_n's load, at +0.153 ns of setup and -0.163 ns of window.

The dc_ window
==============

Three attempts, each from the budget above:

1. Aim the ``dc_`` output registers at the 0.3 ns bound (runs a1, a3, a5).
   The tap source was the tree buffer whose arrival lay nearest the target,
   which moved the registers in steps of 0.05 to 0.15 ns, so a trim by the
   tap's drive was added (buf_16, 8, 4, 2, timed at the tree stage). The
   offset held from the tree stage to the routed layout within 0.03 ns, and
   the registers ended 0.25 and 0.28 ns ahead. The window then rests on the
   mean alone: -0.117 ns at a mean of 1.964 ns and -0.211 ns at 2.096 ns.
2. A non-default rule (double width and spacing) on every level of the
   register tree (run a2n, from a1's placement). The routed mean fell by
   0.047 ns to 1.985 ns, the ``dc_`` registers took an earlier source and
   stood 0.374 ns ahead (window -0.003 ns, but over the 0.3 ns bound), and
   hold failed at both corners (-0.059 ns slow, -0.051 ns fast). Not taken.
3. A shallower register tree. At the tree stage alone (runs s1 to s10, from
   a1's placement), a skew limit of 0.15 ns, a looser leaf slew, 1,400 um
   between buffers, inverters alone, the tree builder's own gate clones (59,
   none of them a lane's pipeline gate) and a hand-built trunk from the pin to
   the registers' centre (two inv_16) all left the mean between 1.86 and 2.31
   ns. With the trunk and a tree on each gated net, the lanes' pipeline gates,
   with 1,110 registers each across a 2.5 mm region, took 1.15 to 1.27 ns from
   gate to register on their own, the deepest branches of all. Copying each
   lane's pipeline gate by stretch of the lane (runs s12 to s15, routed) took
   the mean to 2.00 ns, 0.10 ns lower, and the window to -0.082 ns with the
   registers 0.303 ns ahead (8 copies), or to -0.163 ns at 0.228 ns ahead (16
   copies), since the tap's drives step by 0.074 ns there and 0.302 ns ahead is
   over the bound less its margin.

A non-scan flip-flop (dfrbpq_2) with the scan multiplexer beside it would
take 0.08 ns off each ``dc_`` output path (0.391 against 0.473 ns from clock
to port in a one-cell check); with the registers held at 0.29 ns and a mean
of 2.00 ns that would leave the window within about 0.01 ns of closing. It
needs the scan stitching, the chain description, the scan simulation and the
floorplan check's chain trace to know a multiplexed flip-flop, and was not
made. The window stays open with its best figure in signoff/pending; the
``dc_`` registers keep the 0.3 ns bound and their output hold.

Not run
=======

- Sign-off's whole run on any trial; only ``--only slack`` (a1, a3, a5) and
  ``clocks`` (a1). The release run is the whole run.
- The clock trials s1 to s10 were not routed.
- Power of a3, a4 and a5 was not estimated; the release run measures it.
