==================================================
mutants-2: the fit engine's four mutant survivors
==================================================

signoff-3 left four mutant survivors, all in the fit engine and all within the
mutant check's bars. We traced each one through the mutated netlist to the
entry, write port or slot that it changes, and held that against the
sequencer's schedule table. None of the four can change a port, so no test at
the ports can kill them, and we list all four as equivalent mutants. The facts
of the schedule that the arguments rest on are now assertions, bound into
``iqc_fit`` by ``tb/iqc_fit_checks.sv``.

The arguments are reasoned from the RTL and the specification. They are not a
formal proof, and the mutant check's own proof left all four undecided.

The register file and the schedule
==================================

The register file has four write ports (0 multiplier 0, 1 multiplier 1, 2 the
adder, 3 the load port) and seven read ports. A read of an entry that a port
writes in the same cycle returns the write data through the bypass, not the
entry. Bin j runs the 47-step table (steps 0 to 46) in slot j mod 4 and window
j mod 8 (128 entries), the entries 16w to 16w + 15. A multiplier result is
written 3 steps after its issue, a subtraction or scale 1 step after and the
other adder results 2 steps after. A window comes back eight bins later, at
least 96 cycles on, when its last bin has long finished, so bins never share
entries. The register file has no reset, and after a reset the first bin in
each window writes offsets 6 and 9 before it reads them.

Offsets 6 and 9 of a window are used as follows.

.. list-table::
   :header-rows: 1

   * - Offset
     - Step
     - Write
     - Read
     - Read from
   * - 6
     - 6
     - multiplier 0 (MUL_SHIFT_8, issued at 3)
     - adder, b of ADD_SUB
     - bypass
   * - 6
     - 22
     - multiplier 0 (MUL_RSQ_STEP, issued at 19)
     - multiplier 0, b of MUL_SHIFT_29
     - bypass
   * - 6
     - 35
     - multiplier 1 (MUL_RCP_STEP, issued at 32)
     - multiplier 1, b of MUL_SHIFT_29
     - bypass
   * - 9
     - 7
     - multiplier 0 (MUL_SQUARE_SUB, issued at 4)
     - adder, b of ADD_NORMALIZE
     - bypass
   * - 9
     - 9
     -
     - multiplier 1, a of MUL_SHIFT_17
     - entry, written at step 7 by multiplier 0
   * - 9
     - 25
     - multiplier 0 (MUL_SHIFT_29, issued at 22)
     - multiplier 0, a and b of MUL_SHIFT_30
     - bypass
   * - 9
     - 31
     -
     - multiplier 1, a of MUL_SHIFT_29
     - entry, written at step 25 by multiplier 0
   * - 9
     - 46
     - adder (ADD_SKEW, issued at 44)
     - store of the coef word
     - bypass

Survivor 0: multiplier 0 into entry 17
======================================

The mutant holds bit 2 of multiplier 0's write address at 1 in the address
compare of entry 17 only (window 1, offset 1). Bit 2 of 17 is 0, so that
compare can never match, and multiplier 0 can no longer write entry 17. The
bypass compares and every other entry are untouched.

The table gives multiplier 0 the targets 0, 3, 6, 9, 11, 12, 13, 14 and 15
only, and the unit carries the target unchanged to its write port. The
sequencer merges the slots' rows by OR, and its clash assertion says that two
bins never meet on one unit. Even an OR of two of these targets never gives
offset 1, because each nonzero one has bit 1 or bit 3 set. The mutant removes a write that never
happens, so it is equivalent.

The assertion under MULTIPLIER 0 TARGETS fails on any issue of multiplier 0 to
offset 1 of a window. With ``+fit_force=mul0_offset1`` one issue is moved to
offset 1 for one cycle, and the run (test=short, seed 1) stops at once::

    NOTE forced fault mul0_offset1, held for one cycle
    [18396000] %Error: iqc_fit_checks.sv:81: Assertion failed in iqc_tb.dut.u_fit.u_fit_checks: multiplier 0 issued with target entry 1, offset 1 of window 0

Survivor 29: bit 13 of every value stored in entry 118
======================================================

Entry 118 is offset 6 of window 7. The stuck bit sits on the multiplier 0
stage of the entry's merged write data, and the later ports OR into that value,
so every value stored in entry 118 gets bit 13 set, whichever port writes it.
The write enable, the bypass data and every other entry are untouched.

Every read of offset 6 falls in the cycle of a write to it (table above) and
takes the bypass, so no unit ever reads what entry 118 holds. The stuck bit
reaches nothing else, so the mutant is equivalent.

The first assertion under VALUES TAKEN ONLY THROUGH THE BYPASS fails when a
unit reads offset 6 without a write in the same cycle. With
``+fit_force=offset6_read`` the store of the offsets word (step 45) is sent to
offset 6 for one cycle::

    NOTE forced fault offset6_read, held for one cycle
    [18732000] %Error: iqc_fit_checks.sv:88: Assertion failed in iqc_tb.dut.u_fit.u_fit_checks: a unit read offset 6 from its entry, without a write in the same cycle

Survivor 100: the adder's write into entry 89
=============================================

Entry 89 is offset 9 of window 5. The mutant drops the adder's term (port 2)
from the entry's write enable and data, so the adder's writes into entry 89
never happen. The adder's write port, the bypass and the other ports' writes
are untouched.

The adder writes offset 9 only once in a bin, the skew word at step 46, and the
store reads it in that cycle through the bypass. The next access to the entry
is multiplier 0's write at step 7 of the next bin in window 5, eight bins later,
before the stored read at step 9. A reset on the way changes nothing, because a
bin after it also writes at step 7 first. The skew word is therefore never read
from the entry, and the mutant is equivalent.

The second assertion fails when a unit reads, without a bypass, an entry whose
last write was the adder's offset 9 result. With ``+fit_force=skew_read`` one
store of the offsets word is sent to such an entry for one cycle::

    NOTE forced fault skew_read, held for one cycle
    [19364000] %Error: iqc_fit_checks.sv:91: Assertion failed in iqc_tb.dut.u_fit.u_fit_checks: a unit read the adder's offset 9 result from its entry, after the cycle of its write

Survivor 91: the order of the slots
===================================

In a cycle without a start the mutant inverts bit 1 of ``next_slot`` instead
of holding it, so the bit toggles in every idle cycle. A bin started d cycles
after one that took slot s then takes slot (s + 1) xor 2((d - 1) mod 2) in
place of s + 1. The window sequence and everything else are unchanged.

- Bins in flight together started a whole number of 12-cycle intervals apart.
  Within a pulse the fit engine captures every twelfth pair, and the pairs are
  written back in consecutive cycles (specification, Fit engine, Capture), so
  a cleared enable only removes starts. Starts of different pulses are at
  least 65 cycles apart (64 idle cycles and a fixed write-back latency), more
  than a bin's 47 cycles. The sequencer's own assertions (a start only in
  step with the bins in flight, and only into a free slot) hold in every bench
  run.
- For d a multiple of 12, d - 1 is odd and the next slot is s - 1 mod 4. Bins
  then take the slots in descending order, and a slot comes round again only
  after four starts, 48 cycles or more, when its bin has finished. A start more
  than 47 cycles after the last finds every slot free. The mutated sequencer
  therefore never starts a bin in an occupied slot.
- The slot number is then only a name. A bin keeps its slot for its whole
  schedule, and it writes the slot's state before it reads it: lane, pair and
  window at the start, and the adder's side values as below.

.. list-table::
   :header-rows: 1

   * - Side value per slot
     - Written at the end of step
     - Read at step
   * - scale shift, var_i floor guard (ADD_NORMALIZE)
     - 8
     - 35, 46
   * - determinant shift t (ADD_DET_NORM)
     - 17
     - 37
   * - variance shift na (ADD_VAR_NORM)
     - 23
     - 44
   * - residual floor guard (ADD_FLOOR)
     - 37
     - 46
   * - gain saturated (ADD_GAIN)
     - 39
     - 46

Every bin thus runs the same operations on the same values in the same cycles,
and only the internal slot index differs, so the mutant is equivalent. We added
no assertion for it, because the sequencer's alignment and free-slot
assertions already state the condition. In a trial, a start forced five cycles
after another tripped the alignment assertion (``iqc_fit_seq.sv:415``), which
shows that it is live in the bench's simulator. That forced fault was not kept.

Running the checks
==================

The checks were first included in the bench, and sign-off's design check
refused the bind:

::

    FAIL  design       13 of 14 items passed, 1 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/iqc_fit_checks.sv:106 bind iqc_fit

``tb/iqc_fit_checks.sv`` is therefore compiled beside the bench. Verilator
builds the bench's files from design.json with the SRAM and clock-gate models
that the bench check compiles, and the file is added after them. Every run
then also counts what the checks judged. All nine runs passed with the checks
bound:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Multiplier 0 issues
     - Cycles reading offset 6
     - Stores of offset 9
   * - test=workload
     - BENCH PASS
     - 22,528
     - 6,144
     - 2,048
   * - test=config
     - BENCH PASS
     - 1,892
     - 516
     - 172
   * - test=errors
     - BENCH PASS
     - 0 (fit engine off)
     - 0
     - 0
   * - test=degenerate
     - BENCH PASS
     - 6,336
     - 1,728
     - 576
   * - test=kvalues
     - BENCH PASS
     - 264
     - 72
     - 24
   * - test=short, seeds 1 and 2
     - BENCH PASS
     - 8,756 and 12,573
     - 2,388 and 3,429
     - 796 and 1,143
   * - test=reset, seeds 1 and 2
     - BENCH PASS
     - 1,180 and 1,210
     - 321 and 329
     - 105 and 108

Each of the three assertions was seen to fail once, on its forced fault, as
quoted above. The bench itself is unchanged from signoff-3.

``make fit-checks`` now runs them. It compiles the same files in the
simulator that ``tools/`` names, from an all-X start on 2 threads, and runs the
eight bench runs in which the fit engine works (all but test=errors). A run
fails on a nonzero exit, on any error line, without ``BENCH PASS``, or when one
of the three counts is zero. All eight passed in 4.8 s, each with the counts in
the table above. ``make ci`` and ``make signoff`` run the target, which closes
the first open item below.

``FIT_FORCE=NAME`` puts one forced fault into every run. The target was seen
to fail on each of the three, and in every run the assertion of that fault
fired with the message quoted in its section above:

.. list-table::
   :header-rows: 1

   * - Forced fault
     - Assertions fired (line of ``iqc_fit_checks.sv``)
     - Runs failed
     - Runs with BENCH PASS, failed by the assertion alone
   * - mul0_offset1
     - 81, then 88
     - 8 of 8
     - reset, seed 1
   * - offset6_read
     - 88
     - 8 of 8
     - degenerate, reset seed 1
   * - skew_read
     - 91
     - 8 of 8
     - degenerate, reset seeds 1 and 2

The target printed these lines for test=short seed 1, with the three counts
after "judged" in the order of the table above::

    FAIL  short_1     +test=short +seed=1 +fit_force=mul0_offset1 judged 4081/1113/371 (exit code 1, 23 error lines, no BENCH PASS, ...)
    FAIL  short_1     +test=short +seed=1 +fit_force=offset6_read judged 4081/1114/371 (exit code 1, 22 error lines, no BENCH PASS, ...)
    FAIL  short_1     +test=short +seed=1 +fit_force=skew_read judged 4675/1275/425 (exit code 1, 22 error lines, no BENCH PASS, ...)

Note that mul0_offset1 also fires the offset 6 check three cycles later. The
first issue of multiplier 0 in a bin is MUL_SHIFT_8 at step 3, so the fault
moves its write from offset 6 to offset 1, and the read of offset 6 at step 6
finds no write to bypass. The Verilator runs above stopped at the first error
and did not show it. Through the same check, test=errors (fit engine off)
failed on its zero counts (judged 0/0/0).

The mutant run
==============

``signoff run signoff/albacore_iqc.toml -j 4 --only design,bench,mutants --out
build/signoff/h1_mutants`` at commit db7b30c took 6 minutes 22 seconds and
ended::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        12 of 12 items passed, 35 s
    PASS  mutants      2 of 2 items passed, 381 s
    SIGNOFF PARTIAL albacore_iqc (not signed off): 3 passed; not run: lock, coverage, gatesim, ...

The draw depends only on the RTL, which did not change, so it is signoff-3's
draw (53 mutants with the three redrawn), with the same verdict for each. None
of the four survivors dies, as expected of equivalent mutants.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3
     - mutants-2
   * - all modules, caught
     - 28 of 30 (93.3%, bar 85%)
     - 28 of 30 (93.3%)
   * - control logic, caught
     - 18 of 20 (90%, bar 70%)
     - 18 of 20 (90%)
   * - set aside by the check's rule
     - 1 and 2
     - 1 and 2
   * - survivors
     - 0, 29, 91, 100; 0 read from the table, the others unexplained
     - 0, 29, 91, 100, each equivalent by the arguments above
   * - assertions on these schedule facts
     - none
     - three, each seen to fail once

Open
====

- The schedule checks run beside the bench, in ``make fit-checks``, which
  ``make ci`` and ``make signoff`` include, because sign-off does not accept
  them in the bench.
- The four equivalences are reasoned, not proved. No formal run was made, and
  the mutant check still counts the four as survivors.
- The checks run on the RTL only. A netlist has no
  ``iqc_fit`` to bind to.
