==============================================
mutant-104: the adder's write into entry 89
==============================================

Release 2.0's mutant draw (run release-2.0) left mutant 104 as a survivor. The
report names the statement of the register file's write decode and says only
that the write match is stuck at 0 in the logic of ``entry_data``. We traced it
through the draw's mutated netlist. Selector bit 104 clears one AND, that
of the adder's write enable (port 2) with its address match against 89::

    assign _01197_ = _02000_ == 7'h59;
    assign _01198_ = _01999_ && _01197_;
    assign _05056_ = _01198_ & ~(_05106_[104]);
    assign _03061_ = _05056_ ? _01199_ : _03064_;
    assign _03062_ = _03065_ | _05056_;

``_01999_``, ``_02000_`` and the data ``_02002_`` are the adder's write port
(``first_write | second_result`` in the adder). ``_03061_`` is the entry's
merged data after port 2, and ``_03062_`` runs on to the gate enable of
``g_entry[89].u_gate``. The netlist shares the condition between data and
enable, so the mutant drops the adder's write into entry 89 as a whole, and the
entry keeps its old value. Every other entry and port, and the bypass, are
untouched. Release 1.2's draw has the same structure under its selector bit
100, so mutant 104 is release 1.2's mutant 100.

Entry 89 is offset 9 of window 5. The argument of run record "mutants-2"
applies unchanged. The adder writes offset 9 only with the skew word at step
46, and the store takes it through the bypass in that cycle. The next access is
multiplier 0's write at step 7 of the next bin in window 5, so the skew word is
never read from the entry, and no port can see the mutant.

Mutant applied to a copy
========================

We applied the mutant by hand to a copy of the RTL outside the checkout::

    -        if (write_enable[port] && (write_address[port] == 7'(index))) begin
    +        if (write_enable[port] && (write_address[port] == 7'(index)) && !((index == 89) && (port == 2))) begin

The locked bench was built in the simulator that ``tools/`` names, from the
copy's files and design.json's bench files, and run with each of design.json's
eleven plusargs entries and ``+period_ns=8``. All eleven ended with BENCH PASS
and no error line. The mutant bench that sign-off compiled for this draw, in the
checkout's build folder, also passed all eleven runs with
``+signoff_mutant=104``, as its verdict says.

``make fit-checks`` run from the copy's root, with the checks as they stood,
passed all eight runs. None of its assertions fires. The one behind mutant 100
holds that no unit reads the adder's offset 9 result from its entry, a fact of
the schedule that the mutant does not change, so it holds mutant 104's
condition but can never fire on it.

The write check
===============

We added a check that every write of the register file lands in its entry
(``iqc_fit_regfile_checks``, bound into ``iqc_fit_regfile``). One cycle after
each write, the entry must hold the written data, merged by OR where ports meet
on one entry. It is skipped while ``scan_en`` is high. Each run prints the
writes judged and the adder's writes at offset 9 among them, and the script
fails a run in which either count is zero. The forced fault ``skew_lost``
closes the clock gate of entry 25 (offset 9 of window 1) for one cycle in which
the adder writes it a new value.

.. list-table::
   :header-rows: 1

   * - Design, checks
     - Runs failed
     - Check fired
     - Bench
   * - mutant 104, checks before this change
     - 0 of 8
     - none
     - BENCH PASS in 8
   * - mutant 104, with the write check
     - 8 of 8
     - write check on entry 89, port 2: 256, 21, 55, 3, 99, 143, 13, 13 times
     - BENCH PASS in 8
   * - RTL, with the write check
     - 0 of 8
     - none
     - BENCH PASS in 8
   * - RTL, ``FIT_FORCE=skew_lost``
     - 8 of 8
     - write check on entry 25, once in each run
     - BENCH PASS in 8
   * - RTL, ``FIT_FORCE=skew_read``
     - 8 of 8
     - as in run record "mutants-2"
     - BENCH PASS in 3

The counts are in the order workload, config, degenerate, kvalues, short seeds 1
and 2, and reset seeds 1 and 2. In the workload the check fired on each of the
256 skew words of window 5. In degenerate it fired on 55 of 72, and the others
wrote the value that the entry already held, which the check cannot tell from a
lost write. The forced fault waits for a write that changes the entry for that
reason. The first lines of the mutant's workload run::

    ERROR: tb/iqc_fit_checks.sv:322: write of port 2 into entry 89 did not land: entry holds 2440317f, written 00817f3d
           Time: 283900000  Scope: iqc_tb.dut.u_fit.u_regfile.u_regfile_checks

The real RTL judged 77,824 writes in the workload, 2,048 of them the adder's at
offset 9, and 912 and 24 in kvalues, the smallest run. The eight runs take
about 27 seconds on 2 threads.

The commands, with COPY the mutated copy (its ``rtl/``, ``tb/`` and
design.json) and WORK a scratch folder::

    cd COPY && python3 CHECKOUT/scripts/fit_checks.py --simulator 'SIM' --work WORK
    make fit-checks CHECK_DIR=WORK
    make fit-checks FIT_FORCE=skew_lost CHECK_DIR=WORK

``SIM`` is the four-state command of ``tools/tools.mk``.

Open
====

- Mutant 104 survives the bench but not ``make fit-checks``. Sign-off's mutant
  check still counts it as a survivor, because the checks are not part of the
  bench.
- The equivalence is reasoned from the schedule. No formal proof was made.
- The write check also fired in all eight runs on a hand-made copy of mutant
  29 (bit 13 of entry 118 stuck at 1), on entry 118 alone, with BENCH PASS in
  every run. That mutant was not otherwise examined here.
- The check runs on the RTL only, like the other fit checks.
