R40 to R46: test closure, Release 1.4
=====================================

Release 1.4 changes the tests of both products: the answers to the mutant
survivors, a gate-level capture of every clock domain against the RTL, the
scan protocol monitor's judgement of ``scan_en`` in every cycle, the fill cap
across seeds and a check of revision B's changed wires beside clock wires.
R40 is the set of these checks on the released builds (R31 for the six-way
engine and revision B, R37 for the derivative). Two of them found misses in
released layouts: the derivative's fill cap and revision B's spacing to one
clock net. The derivative was laid out again at its new cap and judged by a
clean run (R41) and release runs (R42, R43); revision B was routed again under
the clock rule (R44). The six-way engine with revision B was then judged by
one clean ``make signoff`` with the bench of Release 1.4 (R45) and release
runs on its build (R46).

Mutant survivors (R40)
----------------------

The design's own benches left these survivors in runs R31 and R37. The slice's
design bench is the engine's, with ``u_slice0`` as the slice under test.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Mutant
     - Change
     - Answer
   * - slice 20
     - stash entry valid set without a park
     - Killed by run tables at both products: three parks in a new epoch after
       a full stash, then every address of the stash set looked up.
   * - top 11 (six-way), 6 (derivative)
     - test port shift loop, one comparison of ``data_length - 1``
     - Proved equivalent (``make proofs``, PDR, 27 s and 17 s).
   * - top 22
     - top memory test controller's settle count loads 0
     - Proved equivalent under *Mapping engine interface*, Test access port:
       "The host makes no request during a run" (PDR, 2 s a product).
   * - top 109
     - recent-mapping store fills its entries in another order
     - Proved equivalent (k-induction, 3 s).
   * - top 28
     - log arbiter's idle flag held at 1
     - Bounded by an assertion in every run: a commit record follows the last
       mapping record of its epoch by at least 264 cycles. The order alone is
       given by *Mapping engine interface*, Commit. Not caught: nearest gaps 271
       (six-way) and 273 cycles (derivative), with and without the mutant.
   * - top 99
     - forward table's read flag without its reset
     - A core reset in the middle of a read with lookups in the first cycle
       after it (run reset_core) does not catch it. The slice miter was
       undecided after 600 s.
   * - top 17 (derivative)
     - slice 3's memory test done flag without its reset
     - A core reset in the middle of a memory test run with status reads
       after it (run bist_fault) does not catch it.

Mutant runs of the design's benches on the new bench (sign-off's mutant check
alone, four cores, outside a whole run): both slices 100% of all and 100% of
control; six-way top 27 of 30 and 18 of 20, survivors 11, 22, 28, 99 and 109;
derivative top 26 of 30 and 18 of 20, survivors 6, 17, 22, 28, 99 and 109. The
top's counts equal R31's and R37's. ``make bench-fails`` runs the bench on
three patched copies of the RTL (the stash park, the memory test reset and the
commit record's timing) and each fails as it must.

Capture against the RTL (R40)
-----------------------------

``make gatesim`` now loads 16 states a domain through the chains, pulses one
capture edge of one domain, unloads, and compares every scan register with
the RTL into which the loaded state was deposited by the names of the chain
order view (*Gate-level checks*, Capture against the RTL). On R31's final
netlists:

.. list-table::
   :header-rows: 1

   * - Level
     - Domain
     - Bits compared
     - Wrong
   * - six-way slice
     - ``clk``
     - 119,216
     - 0
   * - six-way engine
     - ``clk``, ``ring_clk``, ``tck``
     - 601,504 each
     - 0
   * - derivative slice (R37)
     - ``clk``
     - 115,280
     - 0
   * - derivative engine (R37)
     - ``clk``, ``ring_clk``, ``tck``
     - 581,408 each
     - 0

The bad inputs fail: a reversed chain in the view (2,846 wrong bits), two
names exchanged (12 wrong bits), a capture on another domain (56,093, 1,759
and 57,041 wrong bits), ``scan_en`` held at 1 through a capture cycle and at 0
through shift cycles (``runs/excerpts/capture_w6_r40.txt``).

Fill cap across seeds (R40)
---------------------------

``make fill-cap`` at 2953d9f ran the workload on sign-off's stream and on
``+seed=1`` to ``10`` for each product at several caps
(``runs/excerpts/fill_cap_r40.txt``; the minimum, mean and maximum are in
*Mapping engine specification*, Fill cap). The derivative's cap of 13/16
missed on seeds 2 and 6 (0.9991 and 0.9957 descriptor a cycle), and every
stream passed at 12/16. The six-way engine's cap of 14/16 missed on seed 3
by one cycle (18,464 descriptors in 18,465 cycles, 68 cycles before the first
slice reached its cap), and every stream passed at 13/16. The cost stayed
under 5 SRAM cycles an insert at every cap. The derivative's cap moved to
12/16. The six-way engine's stays 14/16 and stands in the pending list
(``fill_cap_w6``), since moving it changes the six-way netlist and the base of
revision B.

Revision B beside clock wires (R40, R44)
----------------------------------------

``make revision-b-clock-spacing`` measures every wire, patch and via enclosure
of revision B's six changed nets against every clock wire within 5 um on the
same layer, held to the spacing of the clock net's non-default rule (CTS_NDR_0
and CTS_NDR_1: 0.036 um on M1 to M3). On R31's revision B it found 12 pairs
of ``u_tap/_175_`` on M2 and M3 at 0.018 um from ``clknet_3_1__f_tck``. The
scratch route held the changed nets to the layer's spacing only, since every
other net is a special wire there.

The scratch route now puts a routing blockage around every wire of a net
with a non-default rule, wider by the rule's spacing less the layer's, and
counts only violations on the changed nets (the blockages touch held wires of
other nets, 47,973 such markers that nothing routes). On R31's base the
changed nets routed on M2 and M3 with no violation, and the check found no
pair closer than a clock net's rule: smallest 0.054 um on M2 and 0.044 um on
M3 to ruled clock nets. Leaf clock nets carry no rule in the base's clock
tree, and the changed nets keep the layer's 0.018 um from them, as the base's
own nets do.

The derivative at 12/16 (R41)
-----------------------------

``FILL_CAP_SIXTEENTHS`` became 12 in the derivative's sizing file, which
changes a constant of the slice's fill check and so both levels' netlists. A
first build of both levels and the sign-off command's slack and electrical
checks on it (before the clean run) gave slice setup +0.049 ns and hold
+0.008 ns, top +0.145 ns and +0.009 ns. R41 was then one ``make signoff-w4
SIGNOFF_RECORD=--record SIGNOFF_RUN=R41 THREADS=8 CORES=0-7`` from a clean
checkout of 289a3a9 with an empty build folder, unattended, 88 min 13 s, exit
0 (``runs/excerpts/measure_w4_r41.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - R37 (13/16)
     - R41 (12/16)
   * - slice setup, hold (ns)
     - +0.054, +0.013
     - +0.049, +0.008
   * - top setup, hold (ns)
     - +0.173, +0.011
     - +0.145, +0.009
   * - flat setup, hold (ps)
     - +108.0, +10.9
     - +83.9, +9.4
   * - clock-path slew, slow (ps)
     - 70.3
     - 81.5
   * - insertion, skew, slow (ps)
     - 483.3, 70.7
     - 481.8, 55.9
   * - SLVT share
     - 3.10%
     - 2.78%
   * - drop budget, VDD and VSS
     - 2.10%, 2.15%
     - 2.10%, 2.20%
   * - slice synthesis cells
     - 22,946
     - 22,938
   * - insert cost, moves and SRAM cycles
     - 0.649, 3.111
     - 0.328, 2.435
   * - top mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - slice mutants, all and control
     - 100%, 100%
     - 100%, 95% (97 survived)

The outlines, the die areas (19,739 and 132,959 um2) and the channels are
R37's. The ECO stage cut the same supply strap ends and left 0 router
markers. The gate-level step (173 s, against 93 s in R37) now holds the
capture of every domain: 115,280 bits at the slice and 581,408 a domain at the
engine, 0 wrong. The fill cap step judged the derivative at 12/16 on eleven
streams (435 s). The slice's mutant 97, the victim pointer that never
advances, survived: at 12/16 the fill parks 2 to 10 entries a slice with the
mutant, which never fills a stash, and no workload seed fails on it. A step of
run tables now fills row 0 of every way but one and inserts once more, which
a rotating pointer places without a park and the mutant parks
(``SLICE_COUNT_0`` reads one stash entry). R41 ran the bench of 289a3a9,
without that step.

Release runs (R42, R43)
-----------------------

The release runs judged R41's build from a checkout of a51d39e, which holds
R41's recorded figures and the bench of Release 1.4 with the rotating victim
step; the RTL, the constraints and the flow's layout scripts of the derivative
are those of 289a3a9. R42, the slice's release run (``signoff run
signoff/mapping_slice_w4.toml --release -j 11``), gave SIGNOFF PASS with 28
checks in 19 min 47 s: bench 13 of 13, coverage as R41, mutants 100% of all
(30 of 30) and 100% of control (20 of 20) by the design's own bench, and the
record's 21 figures equal to R41's (``runs/excerpts/mapping_slice_w4_release_r42.txt``).

R43, the top's release run (``signoff run signoff/mapping_engine_w4.toml
--release -j 11``), gave SIGNOFF PASS with 29 checks in 48 min 6 s: bench 17
of 17, gatesim 24 of 24, mutants 26 of 30 and 18 of 20 (survivors 6, 17, 22,
28, 99 and 109, as in R41; 6, 17, 22 and 109 are proved equivalent by ``make
proofs``, 28 is bounded, 99 is open), levels, goals and DRC passing, and the
record's figures equal to R41's (``runs/excerpts/mapping_engine_w4_release_r43.txt``).
With R41, R42 and R43 the derivative at its fill cap of 12/16 is released as
Release 1.4 at a51d39e.

Bad inputs on R41's build (``runs/excerpts/fails_w4_r41.txt``), from the same
checkout beside R42, on two threads: every gate-level bad input (the three
new capture cases and the two level faults of the protocol monitor among
them), the measurements', the hand-off's, the floorplan and spare checks',
the ECO stage's, the sizing file's, the four bench cases (commit record,
stash, memory test reset, rotating victim), the proofs' (three
counterexamples) and the trace's failed as they must, and so did
``make fill-cap-fails``.

Revision B routed again (R44)
-----------------------------

R44 rebuilt Release 1.1's base and revision B from an empty build folder
(``make revision-b-layout revision-b-masks``, three threads). The first try
failed the base check on the top's GDS (the database and DEF were Release
1.1's): built as a prerequisite of revision B's GDS, the base's top GDS
inherited revision B's target variables and merged the slice's GDS a second
time (157 MB against 125 MB). ``make signoff`` builds the base first and never
met this. Revision B's two additions are now private to its own GDS target,
and the second try passed the base check on all six files. The changed nets
routed on M2 and M3 with no violation on a changed net, the splice left every
other line of the base's DEF as it was, and the changed mask layers are M2,
M3, M4, V1, V2 and V3 as in R31, with no base layer differing. Revision B's
final DEF is d333e85b..., its GDS 1249b800... (R31: 46e167d1... and a
different GDS).

On that layout (``runs/excerpts/revision_b_r44.txt``) the clock spacing check
passes with no pair closer than a clock net's rule (nearest 0.054 um on M2,
0.044 um on M3), and its bad input fails. Revision B's own checks pass: flat
timing of every mode (func setup +101.8 ps, hold +11.0 ps), clock tree, slew
(95.4 ps at the log arbiter's gate, as the base), SLVT share, outlines, the
drop budget (2.198% and 2.268%), the gate-level checks with the capture of
every domain against revision B's RTL, the identification read of
``32'h2A5E1001`` and the refusal of the base's code, and the hand-off.

A whole sign-off run of revision B's top alone followed (``signoff run
signoff/mapping_engine_revb.toml -j 11 --record``, with R31's slice report
copied into the build for the levels check). Its log, read 33 minutes after
the start, showed the frozen, slack, gate-level, routing, drop, LVS and mutant
checks passed, with DRC, levels and the record still running. The machine was
then shut down, the run did not end and its build and log were lost, so R44
has no verdict of the sign-off command and the figures above are the own
checks' only. The layout of R44 is rebuilt by any ``make revision-b`` from
this commit.

The six-way engine's clean run (R45)
------------------------------------

R45 was one ``make signoff SIGNOFF_RECORD=--record SIGNOFF_RUN=R45 THREADS=8
CORES=0-7`` from a clean checkout of 8a35bfc with an empty build folder,
unattended, 8,807 s (146 min 47 s), on a 15-core machine. The checkout's
files that make reads equal a51d39e's, so the bench, the gate-level checks and
the fill cap step are those of Release 1.4 that judged the derivative in R42
and R43. The steps and their wall times (``runs/excerpts/measure_r45.txt``):

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time (s)
     - Result
   * - both levels to GDS
     - 295
     - exit 0
   * - gate-level checks (scan shift, protocol, capture of every domain, reset, memory test)
     - 259
     - exit 0
   * - sign-off of mapping_slice
     - 1,968
     - SIGNOFF PASS, 27 checks
   * - sign-off of mapping_engine
     - 3,155
     - SIGNOFF PASS, 28 checks
   * - drop runs, slice and top
     - 1,080 and 1,096
     - exit 0
   * - measurements
     - 267
     - exit 0, every check passing
   * - hand-off views
     - 137
     - exit 0, the manifest names R45 and a checkout equal to the commit
   * - fill cap
     - 480
     - **exit 2**: seed 3 misses at 14/16 (18,464 descriptors in 18,465 cycles)
   * - revision B layout and masks
     - 176
     - exit 0, base check equal to Release 1.1 on all six files
   * - revision B's drop runs and checks
     - 1,094 and 634
     - exit 0, clock spacing passing
   * - sign-off of mapping_engine_revb
     - 3,213
     - SIGNOFF PASS, 29 checks

The run ended "make signoff: failed: fill-cap", exit 2, with every step run and
every sign-off verdict SIGNOFF PASS. The fill cap miss is the row
``fill_cap_w6`` of ``signoff/pending`` (Fill cap across seeds, above), and the
same table as R40's.

Both levels were built again to Release 1.1's checksums: the base check of
revision B's layout step found the final databases, DEFs and GDS of the slice
and the top equal to ``eco/release_1.1.sha256``. Revision B's final DEF
(d333e85b...) and GDS (1249b800...) equal R44's, with no base layer differing,
so the layout that R44 routed under the clock rule is the one judged here. The
``--record`` runs wrote the slice's, the top's and revision B's figures to
``runs/signoff.csv`` with no byte changed, so the bench's figures did not move.

The sign-off command's verdicts (``runs/excerpts/mapping_slice_whole_r45.txt``,
``mapping_engine_whole_r45.txt``, ``mapping_engine_revb_whole_r45.txt``): the
slice's mutants 100% of all and of control by the design's own bench, bench 13
of 13, coverage 99.3% lines and 99.1% branches; the top's bench 17 of 17,
gatesim 24 of 24, mutants 90% of all (27 of 30) and 90% of control (18 of 20),
survivors 11, 22, 28, 99 and 109 as in R31; revision B's with the frozen check
against Release 1.1's routed top. The own measurements equal R31's: flat setup
+101.8 ps, clock insertion 499.0 ps and skew 71.4 ps, clock slew 95.4 ps, SLVT
3.93%, drop budget 2.198% and 2.268%; the capture of every domain compared
1,923,728 register bits with 0 wrong.

R45 is the whole sign-off of revision B's route of R44 that R44's own run did
not finish.

Release runs on R45's build (R46 to R48)
----------------------------------------

The release runs judged R45's build from its own clean checkout of 8a35bfc,
one after the other, each with ``--release -j 11`` and an output folder of its
own, while the bad inputs ran beside the first on two other cores.

R46, the slice's release run (``signoff run signoff/mapping_slice.toml
--release``), gave SIGNOFF PASS with 28 checks in 1,166 s: bench, coverage and
gatesim passing, mutants 30 of 30 and 20 of 20 caught by the design's own
bench, and the record's 21 figures equal to R45's
(``runs/excerpts/mapping_slice_release_r46.txt``).

R47, the top's release run (``signoff run signoff/mapping_engine.toml
--release``), gave SIGNOFF PASS with 29 checks in 2,865 s: bench, gatesim 24 of
24, mutants 27 of 30 and 18 of 20 (survivors 11, 22, 28, 99 and 109, each
answered under Mutant survivors above), levels, goals and DRC passing, and the
record's 22 figures equal to R45's
(``runs/excerpts/mapping_engine_release_r47.txt``).

R48, revision B's release run (``signoff run signoff/mapping_engine_revb.toml
--release``), gave SIGNOFF PASS with 30 checks in 2,724 s: the frozen check
against Release 1.1's routed top (18 items), bench, gatesim 24 of 24, mutants
27 of 30 and 18 of 20 with the same survivors, levels, goals and DRC passing,
and the record's 22 figures equal to R45's
(``runs/excerpts/mapping_engine_revb_release_r48.txt``). Revision B's route of
R44 has thus passed its whole run and its release run, but the six-way engine's
``make signoff`` does not pass end to end (the fill cap step), so it is not
released again.

Bad inputs on R45's build (``runs/excerpts/fails_r45.txt``), from the same
checkout on two cores beside R46: every gate-level bad input, the
measurements', the hand-off's, the floorplan and spare checks', the sizing
file's, the four bench cases, the proofs' bad inputs of that checkout (three
counterexamples), the trace's, the fill cap's and revision B's base,
clock spacing and derivation bad inputs failed as they must; the target exited
0 after 2,180 s. The proof of mutant 99 and its bad input came later; ``make
proofs`` (718 s, every proof passing, mutant 99's in 365 s at the six-way and
276 s at the derivative) and ``make proofs-fails`` (254 s, four counterexamples)
ran on the merged sources with ``CORES=8-10``.
