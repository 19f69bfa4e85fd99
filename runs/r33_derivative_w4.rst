R33 to R39: the four-way derivative, Release 1.3
================================================

The four-way derivative is a second product of the same RTL at ``WAYS`` = 4:
eight 256x64 macros a slice and 36 in all. This record holds the change of
the sources that serves both products and its check on the six-way engine
(R33), the derivative's first layouts and trial whole runs (R34, R35), a
clean run stopped when the top's last routing markers were read (R36), the ECO
stage that removed them, the clean run (R37) and the release runs (R38,
R39). The design is in *Mapping
engine specification*, Derivative W4: four ways a slice, 36 macros; the
review of its plan in *Design review*, Review of the four-way derivative
(rows F1 to F5).

Sources of both products (R33)
------------------------------

``WAYS``, ``IDCODE`` and the fill cap are in a sizing package,
``mapping_sizing_pkg``, with one file a product outside every source
wildcard: ``rtl/sizing/mapping_sizing_w6.sv`` and
``rtl/sizing/mapping_sizing_w4.sv``. ``rtl/mapping_pkg.sv`` reads the three
values from it. ``PRODUCT`` (``flow/product.mk``: ``w6``, the default, or
``w4``) puts the product's file first in every list that compiles the RTL:
synthesis of both levels, the gate-level benches, the equivalence reference
and revision B's copy. Each product's design file names the same file.
Synthesis names the file in its log and stops unless exactly one is among
its sources (``make synth-sizing-fails`` gives it both products' files; it
stops with ``expected one sizing file among the sources, found 2``).

Revision B's patch edits the six-way sizing file alone; the top bench reads
the code from the package, so its copy is not patched. The check of the
patched code and the derivation read the sizing file.

Run R33 rebuilt the six-way engine from clean checkouts, each in a build folder
of its own, first of 8e53a4e (the refactored sources), then of ce0c6c7
(with the fill cap by product and the derivative's clock-tree rules) and
last of 39fb0a5 (with the derivative top's ECO stage, after which only
documents and run records change): ``make slice-gds slice-views top-final
top-gds``, then revision B's layout. Each time
revision B's base check found all six files of Release 1.1 equal to
``eco/release_1.1.sha256``, the derivation chose ``spare_g72`` and made the
same two edits, and revision B's final DEF, GDS and database equalled run
R31's (the GDS also R31's hand-off manifest); the changed mask layers are
M2, M3, M4, V1, V2 and V3 as before (``runs/excerpts/sixway_rebuild_r33.txt``).
The first time, ``make revision-b`` was run, which ends in revision B's
whole sign-off run; that run was stopped after six minutes, so as not to run
two whole sign-off runs at once, and the second time only its layout and
mask targets were run, the third time on one thread beside the release run
R39. Revision B's verdicts of R31 and R32 stand for the same files. Each synthesis log names one sizing file (F2).

Function at four ways (R34)
---------------------------

The derivative's configurations are ``signoff/mapping_slice_w4.toml`` and
``signoff/mapping_engine_w4.toml``, with their own locked limits, design files
(``designs/mapping_slice_w4.json``, ``designs/mapping_engine_w4.json``), build
folder ``build/w4`` and, at the top, the bump map
``signoff/mapping_engine_w4.bumps.toml``. Every faulty-macro run names a
macro that exists at four ways (F3): the test port run faults
``u_slice0.u_reverse_table.g_way[3]`` (flag 7), the memory test runs
``u_slice1.u_forward_table.g_way[2]`` (flag 10) and the reorder buffer's
source register file (flag 33). The first draw of the forward run, slice 3's
way 2 as in the six-way, left flag 10 unstimulated, and mutant 7
(``u_bist.fail_flags[10]`` stuck at 0) survived (run R35 below); with flag
10's macro faulted it is caught. The top bench's read of an unused ring
address after the last hash key follows ``WAYS`` (``7'h0d`` at four ways,
``7'h0f`` at six as before).

The function runs (lock, design, bench, coverage and mutants at both levels,
on four cores) passed once the forward run named flag 10's macro (the top's
first run, with the first draw, failed mutants at 25 of 30): slice coverage 99.3% of lines and 99.1% of branches,
mutants 96.7% of all and 100% of control; top mutants 26 of 30 and 18 of
20. All runs print ``WAYS 4``; the ring ``ID`` register reads
``32'h4D41_5004`` and the test port's code ``32'h1A5E_2001`` (F5); a bench
that expects the six-way's values fails with ``IDCODE read 1a5e2001,
expected 1a5e1001`` and ``ID register read 4d415004, expected 4d415006``,
and the six-way's ``g_way[4]`` named in a run at four ways fails with
"names no macro" (bad inputs built by hand for these function runs, not
committed). At the cap of 13/16 (below) the function runs were made again
on three cores before R37: top bench 17 of 17, coverage and mutants passed
(26 of 30 and 18 of 20), slice bench 13 of 13, coverage and mutants passed.

**The fill cap.** With the plan's cap of 7/8 (896 entries a slice) the
workload run accepted 11,118 descriptors in 11,250 cycles, 0.9883 a cycle,
against the requirement of one a cycle and the goal of 1.0. Over the last
eighth of the fill an insert made 1.498 moves and cost 4.891 SRAM cycles,
inside the specification's limit of 8. Each 100-cycle stretch accepted 100
descriptors until the first slice passed about 870 entries; from there its
in-flight window held 15 pending entries and its stash one or two parked
ones, new addresses waited for a reservation, and credits were withheld
(an instrumented copy of the bench, not committed). With four ways the
window binds before the SRAM cycles. The sizing file now gives the cap in
sixteenths: 14 for the six-way (1,344 entries, its slice netlist unchanged:
same SHA-256 as R31's), 13 for the derivative (832 entries). At 13/16 the
same run accepted 10,118 descriptors in 10,118 cycles (1.0000), with 0.649
moves and 3.111 SRAM cycles an insert over the last eighth. The cap was
tried at this one value and on seed 1 only.

First layouts and trial runs (R34, R35)
---------------------------------------

The derivative is laid out by the six-way's scripts, which find the macros,
pins and slices by query; settings that differ by product read
``FLOW_PRODUCT``.

R34, the first layout (fill cap 7/8), to GDS at both levels in about seven
minutes:

- slice: synthesis 23,547 cells (7,205 registers); core 117.018 x 163.890 um
  at 53% of cells and macros; the four forward ways along the north edge in
  two facing pairs (pins facing across each pair's 14 um channel), two
  reverse ways down each of the west and east edges with pins facing inward;
  every floorplan and scan target of the check passed (8 chains of 900 and
  901, 31 spare groups). Placed setup +89 ps, routed setup +68 ps, hold
  +13 ps, 0 routing violations;
- top: die 515.754 x 258.120 um (1.998:1), channels 8.694 um, south band
  13.1% full. The first drop analysis on the floorplan read 1.60% (VDD) and
  1.35% (VSS) of the 2.0% top share; 50 bumps with 250 feed points a rail.
  Placed setup +119 ps; routed setup +135 ps, hold +11 ps;
- flat clock: insertion 476.3 ps, skew 75.9 ps (at most 600 and 100), but
  clock-path slew 96.7 ps at the slow corner, at a log arbiter's ICGx1
  driving its tree's first buffer, the six-way's weak point again;
- the slice's trial whole run (``runs/excerpts/mapping_slice_w4_trial_r34.txt``):
  26 checks passed; electrical failed on fan-out: two leaf nets of the clock
  tree drove 33 pins against 32, each with a spare register that the flow
  had hung on its nearest leaf. Record failed for want of the configuration's
  row, as a first run must.

Changes for R35: clock gates whose output reaches a load further than 10 um
become ICGx2 after the gated trees are built (48 at the top, none in the
slice), and a spare register joins no leaf net that already drives 32 pins.
Both rules sit in the shared scripts; the first is off for the six-way
(``FLOW_PRODUCT`` w6), whose released layout predates it, and the second
changes no choice the six-way made (R33's rebuild is byte for byte). The
worst flat clock-path slew fell to 81.8 ps, inside a slice.

R35's trial whole run of the top on that layout
(``runs/excerpts/mapping_engine_w4_trial_r35.txt``) passed 26 checks, DRC
included, in 72 min on eight cores, and failed four, each with its cause
known: mutants (25 of 30, the forward faulty run as first drawn, see above),
goals (``bench_desc_per_cycle`` 0.9883, the fill cap), levels (the slice had
changed since its trial run) and record (no row yet).

The frozen RTL and the ECO stage (R36)
--------------------------------------

The fill cap of 13/16 is the derivative's last RTL change (commit 5dc02fe).
Its layout, which run R36 built again from a clean checkout of c3a4808 with
the same DEF:

- slice: synthesis 22,954 cells (7,205 registers, area 9,501.1 um2); die
  119.070 x 165.780 um, core 116.910 x 163.620 um (1:1.3995), starting
  utilization 53.41%; 24,944 standard cells placed; 30 spare groups (420
  cells, 0.23% of the core). Placed setup +41 ps, hold +17 ps; routed setup
  +50 ps, hold +13 ps, 0 routing violations;
- top: synthesis 20,437 cells (7,518 registers); die 515.646 x 257.850 um
  (1.9998:1), channels 8.802 um; drop on the floorplan 1.63% (VDD) and 1.47%
  (VSS); 50 bumps, the M9 straps' offsets 3.843 um (x) and 9.945 um (y) from
  the core, both positive (the review's suspected negative offset does not
  occur at this die); 78 spare groups (1,092 cells); 58 clock gates sized up.
  Placed setup +126 ps, hold +50 ps; routed setup +173 ps, hold +11 ps.

The top's detailed routing ended with 31 markers (M6 spacing), all between
the ends of the top's horizontal M6 supply straps in the channel west of
``u_slice1`` and that slice's abstract, whose obstruction covers its whole
area on M6: each strap, with the 4 x 7 via array that joins it to an M7
strap at its end, stopped 0.050 um before the slice's edge, where 0.072 um
is due for a 0.288 um wide wire. The R34 and R35 layouts had the same 31;
the six-way's channels (8.856 um) left none. In the merged GDS the slice's
nearest M6 shape there is 1.08 um inside its edge (its straps start at its
core): an M6 space check of the GDS in a 5 x 167 um window round that edge
found no pair closer than the 0.032 um minimum
(``runs/readings_r36/m6_channel_space.py``; with a limit of 0.2 um the same
script reports 63 pairs, the straps' own 0.096 um spacing, so it does find
close pairs). The markers were against the abstract alone, but routing did
not close, and R36, started at c3a4808, was stopped nine minutes in (both
levels built in 386 s, the gate-level checks passed in 96 s, the slice's
whole run had begun).

The ECO stage (``flow/mapping_engine/eco.tcl``, ``make PRODUCT=w4
top-eco``) reads the routed top, cuts each such strap end back to the
layer's spacing (134.302 to 134.280 um), gives each via array that reaches
past the new end one cut column fewer on that side (4 x 7 to 4 x 6, its
west edge kept), and runs the router's check of the whole top in an
incremental session with no net changed: 31 strap ends and 31 arrays cut, 0
markers, 34 s. ``make PRODUCT=w4 top-eco-fails`` runs the check with no
wire cut; it stops with ``eco: 31 markers are left after the ECO``. Timing
after the final stage is unchanged (setup +173 ps, hold +11 ps). The
six-way's top is built without the stage.

Clean run (R37)
---------------

``make signoff-w4 SIGNOFF_RECORD=--record SIGNOFF_RUN=R37 THREADS=8
CORES=0-7`` in a fresh clone of a0960c1 with an empty build folder,
unattended, 91 min, exit 0, "every step ran". Its final DEFs and GDS equal
those of the working build above (same SHA-256), and its ECO stage cut the
same 31 ends. Steps (``runs/excerpts/measure_w4_r37.txt``):

.. code-block:: text

  build both levels to GDS: 414 s, exit 0
  gate-level checks: 93 s, exit 0
  drop runs mapping_slice_w4: 1089 s, exit 0
  sign-off mapping_slice_w4: 1835 s, exit 0
  drop runs mapping_engine_w4: 868 s, exit 0
  measurements: 336 s, exit 0
  hand-off views: 189 s, exit 0
  sign-off mapping_engine_w4: 3187 s, exit 0
  mapping_slice_w4: SIGNOFF PASS
  mapping_engine_w4: SIGNOFF PASS

- Slice: SIGNOFF PASS, 27 checks (``runs/excerpts/mapping_slice_w4_whole_r37.txt``):
  setup +0.054 ns, hold +0.013 ns; drop 0.26% (VDD) and 0.25% (VSS) of the
  0.4% share; 39.5 mW on the workload; coverage 99.3% of lines and 99.1% of
  branches; mutants 96.7% of all and 100% of control by the design's own
  bench (100% and 100% with the unit bench); DRC and LVS clean; die
  19,739 um2 (goal 19,950).
- Top: SIGNOFF PASS, 28 checks (``runs/excerpts/mapping_engine_w4_whole_r37.txt``):
  setup +0.173 ns, hold +0.011 ns; drop 1.42% (VDD) and 1.48% (VSS) of the
  2.0% share; 191.1 mW; coverage 99.2% and 96.2%; mutants 26 of 30 (86.7%)
  and 18 of 20 (90%), survivors 6, 17, 22, 28, 99 and 109; DRC (271 of
  1,352 windows) and LVS clean; levels passed on the slice's R37 report;
  goals: die 132,959 um2 (goal 134,300), 1.0 descriptor a cycle, hit
  latency 15.
- Own checks: flat timing setup +108.0 ps and hold +10.9 ps over every mode
  and both corners, capture +419.4 / +10.9 ps, ``scan_en`` to all 36,980
  scan enable pins (setup +4,045.8 ps, hold +59.6 ps, the test port's
  falling-edge registers +9,592.6 ps under the protocol); insertion
  457.5 / 483.3 ps and skew 69.4 / 70.7 ps (slow, rise / fall), 50.9 /
  56.2 ps fast; clock-path slew 70.3 ps slow, 62.0 ps fast; SLVT 3.10%;
  outlines 1:1.3995 at 53.41% and 1.9998:1 with 8.802 um channels; drop
  budget 2.10% (VDD) and 2.15% (VSS) of 3% at 1.25 times the worse of storm
  (top 189.8 mW) and shift (171 mW); scan shift through 8 slice chains of
  900 and 901 and 32 engine chains of 1,134 to 1,136 under the protocol;
  four-state reset; March C- "all 36 macros passed" on the RTL and the
  final netlist; identification read ``32'h1A5E2001``.
- Hand-off: 28 views in ``build/w4/handoff``, manifest ``product: mapping
  engine, four-way derivative W4``, run R37, commit a0960c1, the checkout
  differing only in ``runs/signoff.csv`` (the recorded run), explained
  (``runs/excerpts/handoff_manifest_w4_r37.txt``).
- Record: the run wrote 20 figures of the top and 19 of the slice to
  ``runs/signoff.csv`` (the derivative's first rows).

Release runs (R38, R39)
-----------------------

On R37's build, in its checkout, one at a time, with ``--release`` (the
release bars, nothing open, the figures compared with R37's record):

- R38, ``signoff run signoff/mapping_slice_w4.toml --release -j 14``:
  SIGNOFF PASS, 28 checks, the record's 21 items compared, 16 min 55 s
  (``runs/excerpts/mapping_slice_w4_release_r38.txt``).
- R39, ``signoff run signoff/mapping_engine_w4.toml --release -j 14``:
  SIGNOFF PASS, 29 checks (DRC, levels, goals and the record's 22 items
  included), 39 min 40 s (``runs/excerpts/mapping_engine_w4_release_r39.txt``).

With R37, R38 and R39, Release 1.3 is released at a0960c1. Commits after it
change documents, run records and test notes only.

While R38 ran, every own check's bad inputs ran on R37's build (``make -k
PRODUCT=w4 gatesim-fails measure-fails handoff-fails slice-check-fails
top-eco-fails synth-sizing-fails``, two threads), each failing as it must,
exit 0 (``runs/excerpts/fails_w4_r37.txt``); among them the identification
read, which refused the six-way's ``32'h1A5E1001`` on the derivative's final
netlist (``IDCODE read 32'h1A5E2001, expected 32'h1A5E1001``), and the hand-off
check of the derivative's manifest read as the six-way's.

Open
----

- The fill cap of 13/16 rests on one seed of the workload run.
- Top mutant 17 (slice 3's memory test done flag without its reset) survives
  in the derivative; the top's own done flag clears on reset and on start,
  which reads as masking it; no test was added and no tool proved it.
- The ECO stage cuts supply wires of the grid only; it was needed because the
  grid generator ends the channel straps at an M7 strap that stands right at
  the slice's edge. The grid script itself was not changed.
