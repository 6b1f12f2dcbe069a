==========================
Albacore-IQC design review
==========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, again for the cases R7 to R11 below, and once more
for release 2.0's power changes (R12), where the gated read data, the
per-bank record data, the gates open in reset, scan, the ``dc_`` output window
and the SRAM clock window were worked through and held. R13 to R15 come
from release 2.0-C's floorplan study and trial layouts, each worked through
as the others were, R16 to R20 from the review of release 3.0's plan
before its closure work, R21 to R25 from the review of release 3.0's
results, which led to release 3.1, and R26 to R30 from the review of the
125 MHz block's link and reset timing, which led to release 2.1. Each finding is a failing case that was worked through the plan. The fix is in the
specification or the interface specification, and the last column names the
testbench run (``+test=NAME``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The phase processor sees 15 cycles from dc_sop to ph_valid, not 14, and a stage between record read and write would make the distance even, so a bank's read and write meet on one edge
     - major
     - Latency stated as 15 cycles between sampling edges; one transport stage allowed, only before the record read
     - FIGURE latency_cycles in every run; the lanes' assertion on two requests to one macro in one cycle
   * - R2
     - A configuration access after a 1,024-pair pulse meets the lanes' drain, a write of k reaches the last pairs, and a coef write races a fit result in flight
     - major
     - Configuration waits until the lanes have drained and the fit engine is idle; k is staged to the next dc_sop; a coef write always lands after the fit result in flight
     - ``config``
   * - R3
     - Rank-one or truncated statistics give zero or negative input to the reciprocal square root, and skew leaves Q0.11
     - major
     - Fit engine off after reset; floors on var_i and on var_i * var_q - cov^2 >= floor * var_i; skew and gain saturate; every case counted
     - ``degenerate``
   * - R4
     - Entries 64 to 95 of a 96-entry register file were never addressed, so the size parameter stopped moving the size
     - major
     - Windows rotate over the whole file; RF_ENTRIES moves in windows of 16
     - ``workload`` (every entry written and read); synthesis run records
   * - R5
     - A_DIN needs 1.03 to 1.22 ns of hold at the slow corner, more than the planned clock advance
     - minor
     - A_BM tied high; macro clock ahead of the registers within the window that its own input and read paths allow (specification, SRAM clock window); delay cells where needed
     - minimum-delay reports after the clock tree; hold items of the sign-off run
   * - R6
     - The fit engine idles in the gaps, so a refresh takes 26,112 cycles rather than 24,576
     - minor
     - None: no record is written back in a gap; the refresh limit of 26,500 cycles allows for the gaps
     - FIGURE fit_interval_cycles and refresh_cycles in ``workload``
   * - R7
     - Truncating moment updates settle about 2^(k-1) of their LSB low. At k = 8 a balanced tone of amplitude 40 stores var 672 and cov -128, and the fit writes gain 1.02 and skew +0.19
     - major
     - The fit engine adds 2^(k-1) to every captured mean and power; the lane update stays truncating
     - ``kvalues`` (absolute check of gain and skew for a balanced tone at k = 8)
   * - R8
     - The plan counts the west-edge output budget from the mean register arrival, but the converter's clock is not balanced to it, so the full insertion delay of a ``dc_`` output flip-flop counts against 2.8 ns
     - major
     - The specification charges the full insertion delay; the tree keeps the west-edge port registers early, and a timing report from the clk port measures the ``dc_`` output paths
     - ``make link-window`` on the final layout's ``dc_`` output report from the clk port
   * - R9
     - After a reset in mid-pulse, the rest of the pulse arrives without dc_sop and would be taken as bins from 0 on, with ph_valid
     - major
     - A pulse opens only at an accepted dc_sop; samples outside an open pulse are dropped and counted in ERR_NO_SOP
     - ``reset``
   * - R10
     - The link has no backpressure, so a long gap of read requests overflows any configuration queue and the responses fall out of step
     - major
     - At most four packets outstanding; a packet beyond that is dropped whole and counted in ERR_OVERFLOW, with no response
     - ``errors``
   * - R11
     - Enabling the fit engine after 2^k pulses uses moments that are only 63% settled, which gives gain 1.5 and skew -1 for a balanced receiver with offsets
     - major
     - Software enables the fit engine only after 8 x 2^k full-length pulses (interface specification, Enabling the fit engine)
     - ``workload`` enables after 8 x 2^k pulses
   * - R12
     - The power report multiplies the SRAM enables' duties as if they were independent, but A_REN is the inverse of A_WEN and a write is always an access, so each record macro reads 1.70 mW below its own table's access energies: 13.9 mW over the twelve macros, in release 1.2 and 2.0 alike
     - major
     - The target stays sign-off's power_mw, as specified, and the run record "power-2.0" gives each release's SRAM power at the table's access energies beside it; the savings between releases are unaffected, since the bias is the same in both
     - ``scripts/power_breakdown.py`` on each sign-off run
   * - R13
     - In the 2,500 um x 2,000 um slot a row of three macros spans the core, so each lane region meets the band only through 106 um of gaps in its inner row, 442 tracks on Metal2 and Metal4, while each lane exchanges about 400 signals with the band (capture 146, configuration 142, write-back 60, link 40); with rows of three the routed layouts missed setup by about 4 ns on wires routed round the rows
     - critical
     - Each lane's bank 1 coefficient macro stands on end at the band's side, which leaves each lane a door of 400 um or more into the band (specification, Release 2.0-C)
     - run record "floorplan-c"; the derivative's floorplan check holds each door to at least 400 um
   * - R14
     - The integration notes gave the current per rail at sign-off's power, but the chip's grid and package are sized from them, and at the SRAMs' table energies each rail carries about 11 mA more (R12)
     - major
     - The notes give the current at the table energies as the figure to size for, beside sign-off's, with the block's drop and current density at that current, for release 2.0 and 2.0-C
     - ``make grid-current`` and ``make c-grid-current``
   * - R15
     - Four instances of release 2.0-C side by side that abut at their west or east edges cannot be fed, since the supply pins are the TopMetal2 straps' ends on those edges
     - major
     - The integration notes require a channel with a TopMetal2 busbar along each instance's west and east edges, which the link and phase wires need as well; the north and south edges may abut
     - integration notes, Release 2.0-C
   * - R16
     - At 7.143 ns the SRAM window closes: the input setup of release 2.0-C's paths into the macros puts the high end at about 0.49 ns, below the low end of 0.79 ns set by the macro inputs' hold at the fast corner
     - major
     - Repairs keep their slack and estimate the slow corner's extraction, which took the paths into the macros from -0.078 to +0.138 ns at the high end; the low end follows the built pins through hold repair
     - ``make 140-layout-figures`` with 0.1 ns at each end (release-3.0)
   * - R17
     - The ``dc_`` window from the clk pin needs a register mean of about 1.90 ns, while the SRAM pins must stay about 0.8 to 1.1 ns ahead of that mean
     - major
     - The SRAM tree is built by hand and stands about 0.95 ns ahead of any mean from 1.9 to 2.1 ns, so only the ``dc_`` window binds; the register tree gives 2.00 ns routed with each lane's pipeline gate copied, and the window stays open by 0.163 ns after three attempts (specification, Release 3.0)
     - the clock budget of run record "speed-140"; ``make 140-link-window`` (open, signoff/pending)
   * - R18
     - Every setup class needs 0.73 to 0.80 ns at 7.143 ns, two of them on the architectural single cycles of the register-file read
     - critical
     - Repairs aiming at the grade with estimates of the real wires, and the lane's offsets subtracted a stage earlier; the register-file read to its operands meets with its one cycle
     - the worst paths by class of release-3.0 against the +0.100 ns guard
   * - R19
     - The supply current rises about 12% with the frequency, beyond the 130 mA a rail that the chip's grid was sized for from release 2.0-C's notes
     - major
     - The integration notes give release 3.0's current per rail at sign-off's power and at the SRAMs' table energies as the figure to size the chip's grid for, with the drop and current density fed from both sides and from one
     - ``make 140-grid-current``, ``140-grid-west`` and ``140-grid-east``
   * - R20
     - The die-area goal of the locked limits would pass any outline of 5.0 mm2, so it does not hold release 2.0-C's outline and pins
     - major
     - The configuration's [frozen] table keeps ports, pins, pin order and outline against release 2.0-C's final DEF, rebuilt from its commit to its recorded sum
     - the frozen check of release-3.0
   * - R21
     - The link was signed off from the register mean, while the requirements charge the launching flip-flop's insertion delay against the window; from the pin, release 3.0's ``dc_`` outputs miss by 0.163 ns and its inputs need 0.73 ns of hold at the fast corner
     - critical
     - Release 3.1's limits and constraints count the ``dc_`` budgets from the clk pin, and the west port registers take a branch of their own from the pin, aimed inside the budget of run record "link-pin-140"
     - sign-off's setup and hold of every ``dc_`` port from the pin at every corner (slack, func, release-3.1)
   * - R22
     - Scan shift still counted the ``dc_`` ports from the mean
     - major
     - The shift SDC puts the ``dc_`` ports' hold at the pin by each corner's mean arrival, because sign-off takes a budget from the pin only from the locked limits, which budget the functional mode alone; the maximum delays stay on the mean with over 30 ns to spare
     - sign-off's shift-mode hold of the ``dc_`` ports at every corner (slack, shift, release-3.1); signoff/pending, shift_link_reference
   * - R23
     - One functional SDC serves every level, so a pin reference could move the mainline's, release 2.0-C's and release 3.0's budgets
     - major
     - ``LINK_REFERENCE`` is ``mean`` unless a configuration or the grade's make sets ``pin``; release 3.0's layout from the checkout is byte for byte its released DEF
     - ``--early`` on all four configurations in ``make ci``, the timing checks of release-3.1, the mainline's ``make signoff`` (mainline-3.1) and run r30-tree
   * - R24
     - A 0.1 ns margin on a ``dc_`` tap whose routed delay moved by 0.2 to 0.3 ns between layouts
     - major
     - The branch from the pin does not move with the register tree; its output registers aim at the middle of a 0.39 ns budget, about 0.19 ns from each end, and the finish trims its first buffer in steps under 0.05 ns, choosing the drive with the largest least margin
     - the ``dc_`` outputs' slack and that of the paths into their registers in release-3.1, with the trim's log
   * - R25
     - The own check held the west registers to 0.3 ns of the mean, which pin timing makes meaningless for them
     - minor
     - For a pin-timed level the layout-figures check gives the west registers' arrival at both corners and holds the output registers between the budget's bounds, while the ``ph_`` registers keep 0.3 ns of the mean (specification, Release 3.1)
     - ``make 140b-layout-figures`` (release-3.1), seen failing on release 3.0's layout (fig-bad)
   * - R26
     - The 125 MHz block's link was signed off from the register mean, while the converter is reused unchanged with its clock at the clk pin; from the pin every ``dc_`` input misses hold by 0.674 ns at the fast corner, and a word launched at edge n is captured at edge n, and the integration notes asked the chip to clock the converter at the mean
     - critical
     - The locked limits and the block's constraints count the ``dc_`` budgets from the clk pin; hold repair delays the inputs, the output registers aim at 1.53 ns, and the rule on the converter's clock is dropped
     - sign-off's slack of every ``dc_`` port from the pin at every corner (before-pin fails, release-2.1 passes)
   * - R27
     - A reset of one instance clears its port flip-flops through the synchronizer's tree at a moment that nothing ties to clk, while the converter and the phase processor sample the ports
     - critical
     - The chip drives rst_n from a flip-flop on clk; rst_n clears every output through one gate, and the constraints time rst_n from the pin to every output within its budget; clearing the port registers synchronously alone would not do, since the logic behind them clears at the same untimed moment
     - ``make reset-paths`` (reset-before fails with no timed path from rst_n at any port, release-2.1 passes) and sign-off's slack on the rst_n paths
   * - R28
     - Timing repair rebuilt three clear gates into a NAND and an inverter, and the flow then found no port register behind those ports, so their registers stayed on the register tree
     - major
     - The clear gates keep their cells from placement on, and the stage fails unless it finds one for each output
     - the placement stage's count of gates (run s4, then s5 on)
   * - R29
     - One synthesized tree carried rst_n to the synchronizer and both edges, so hold delays for the synchronizer's removal landed on the ``dc_`` outputs' path
     - major
     - Three branches of rst_n of their own, whose roots the repairs keep, and the synchronizer at the rst_n pin
     - the ``dc_`` outputs' slack from rst_n in runs s8 to s10 and release-2.1
   * - R30
     - rst_n's path to the farthest ``dc_`` outputs, about 2.8 mm from its pin, passed the port buffer and the west branch's buffer in series, and left +0.095 ns of func setup at the slow corner, under the +0.100 ns guard for a later metal-only change
     - major
     - The west branch's buffer, beside the port buffer, takes its input from the rst_n port's own net on the routed layout, and only rst_n's two nets are routed again
     - ``make worst-paths`` with the guard (guard-before fails, release-2.1g passes)
