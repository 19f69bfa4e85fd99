R16: whole sign-off runs of both final levels and the project's own checks
==========================================================================

The final layouts are the slice of R07 and the top of R15, at commit adf334f.
The steps of ``make signoff`` ran one by one, in the order of the recipe: the
slice's whole run, then the top's whole run, the command's power and drop
runs of the insert storm and of scan shift at both levels beside them
(``make ir-workloads``), the own gate-level checks on the final netlists
(``make gatesim`` with the final databases), the own measurements
(``make measure``) and the hand-off views (``make handoff``). A clean
checkout of that commit built the slice and the top again with the same final
DEF and netlist.

Sign-off
--------

The slice's whole run passed every check, **SIGNOFF PASS** (27 checks, six
not applicable): setup +0.019 ns at the slow corner and hold +0.011 ns at the
fast one in every mode, port skew 18.6 ps, clock slew 41.5 ps at typical,
57.8 mW at the workload, drop 0.27% on VDD and 0.37% on VSS, no DRC marker
beyond the stock rules, LVS clean, 99.3% of lines and 99.1% of branches
covered, and every mutant caught (30 of 30, 20 of 20).

The top's whole run passed 28 checks and failed one, **SIGNOFF FAIL**: setup
+0.111 ns and hold +0.012 ns in every mode and corner, 264.9 mW with the four
slices at the workload, drop 1.46% on VDD and 1.38% on VSS against its 2.0%,
LVS clean, equivalence and RTL match, crossings (11 of 11), gate-level runs
(20 of 20), 99.0% of lines and 96.0% of branches covered, mutants 26 of 30 and
18 of 20, and the levels and goals checks. The drc check failed on rule
M7.W.2, the deck's maximum M7 width of 0.64 um, with 210 markers in the 354
windows it read: the M7 supply straps of R15 are 1.088 um wide. Every other
marker lies in rules that stock blocks break too. The miss stands in
``signoff/pending``.

The straps were widened in R15 to carry the slices' current, and their width
was judged there by the drop alone. Straps of 0.544 um every 2.7 um carry the
same metal within the width rule (R17): that layout routed with no violation,
setup +0.109 ns and hold +0.011 ns in the flow, and sign-off's power and ir
checks by group read a drop of 1.49% on VDD and 1.43% on VSS. It has had no
whole run, so the committed flow still builds R15.

Drop budget
-----------

Sign-off's power and ir checks, run by group with the bench's storm run (mode
func) and its shift run (mode shift, all three clocks at the tester's 10 ns),
gave:

.. list-table:: Power and drop by run (sign-off, typical corner)
   :header-rows: 1

   * - level and run
     - power
     - VDD
     - VSS
   * - slice, workload (whole run)
     - 57.8 mW
     - 0.27%
     - 0.37%
   * - slice, insert storm
     - 56.8 mW
     - 0.27%
     - 0.37%
   * - slice, scan shift
     - 32.1 mW
     - 0.14%
     - 0.14%
   * - top with four slices, insert storm
     - 263.3 mW
     - 1.46%
     - 1.38%
   * - top with four slices, scan shift
     - 244.2 mW
     - 1.43%
     - 1.38%

The top's analysis counts each slice at its own whole run's power, 57.8 mW
at the workload, for the storm and for shift alike; the slice draws 32.1 mW
in shift, so the top's shift figure is high. The budget takes each level's
drop of a rail at the worse of its two runs, adds the levels and multiplies
by 1.25:

- VDD: (1.4567% + 0.2743%) x 1.25 = 2.164%, at most 3.0%.
- VSS: (1.3816% + 0.3657%) x 1.25 = 2.184%, at most 3.0%.

The storm is the worse run at both levels, and the budget passes (``make
measure-ir``).

Own checks
----------

Scan shift through all chains on the final netlists passed: 8 slice chains of
931 to 932 cycles and 32 top chains of 1,174 to 1,176 cycles, the longest
1.001 of the mean. The four-state reset passed at both levels (the test port
reset from an unknown state included), and March C- through the test port
passed all 52 macros. Flat timing of both levels passed in every mode at both
corners (setup +95.2 ps at the slow corner, hold +12.4 ps at the fast corner
in func and bist, +7.7 ps in shift). Core insertion was at most 524.6 ps and
skew at most 80.3 ps (fast, falling edge). SLVT cells were 4.11% of 157,613.
The clock-pin slew script recorded that no constraint limits clock-path
transition. Each of these checks failed on its bad input (``make
measure-fails``, ``make gatesim-fails``).

Mutant survivors
----------------

The engine's mutant check caught 26 of 30 mutants of all kinds and 18 of 20
of control, over its bars of 85% and 70%. The survivors were read against the
RTL; none was proved equivalent by a tool.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Mutant
     - Change
     - Reading
   * - 6
     - A memory-test fail flag stuck at 0 on its way into the test port.
     - Observable, but only with a faulty macro. No port can make a macro
       fail, and the bench may not reach inside the design; a fault-model
       macro would be needed. Open.
   * - 11
     - One bit of the data register's length inverted in the shift logic.
     - The loop is unrolled and the change sits in the copy for bit 4, which
       it alters only for lengths 4 and 5; the lengths are 1, 32 and 53.
   * - 22
     - The memory test's settle count of 8 loaded as 0.
     - A wrong done could only appear for a request made during a run, which
       the host rules forbid, and then as a pulse of about 4 clk cycles that
       the 20 ns test clock does not capture reliably.
   * - 28
     - The log arbiter's idle flag stuck at 1.
     - The log queue cannot fill (at most 112 records of 128), so records
       wait only in the commit's record state, after the drain; without the
       flag the drain ends 2 cycles earlier and still after the last record.
   * - 99
     - The forward table's read-done flag kept through reset.
     - It gates only the clock of the read data register, and no stage uses
       that data without its own reset valid flag.
   * - 109
     - The recent-mapping store's replace pointer counts 0, 3, 2, 1.
     - The store still replaces its oldest entry, and a match is the OR over
       all four entries, so no output changes.
