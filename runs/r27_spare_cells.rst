R27: spare cells at both levels, Release 1.1
=============================================

Release 1.1 adds groups of spare cells to both levels, for metal-only
changes after the base layers are fixed, and changes nothing in the RTL.
This record holds the findings on the probe's figures (R24) and what was
done about them, the builds that decided the spare registers' clocking
(R24b), two clean runs that stopped on the top (R25, R26) and their fixes,
run R27, one ``make signoff`` from a clean checkout of commit 57b0553 with an
empty build folder, and the release runs on its build. The design of the
spares is in *Mapping engine specification*, Spare cells; the rules for a
change that uses them in *Integration notes*, Spare cells.

Spare cells as built
--------------------

From the floorplan stage of R27 (``build/mapping_slice/floorplan.log``,
``build/mapping_engine/logs/1_floorplan.log``):

.. code-block:: text

  slice: spares: 36 groups (9 to fill gaps), 504 cells, every row point within 20.0 um of a group (worst 19.4 um)
  slice: spare cells: 36 groups, 504 cells, 53.0 um2, 0.36% of the rows' 14696 um2
  top:   spares: 102 groups (8 to fill gaps), 1428 cells, every row point within 20.0 um of a group (worst 20.0 um)
  top:   spare cells: 102 groups, 1428 cells, 150.2 um2, 0.32% of the rows' 47530 um2

Each group: ``NAND2x1``, ``NOR2x1``, 2 ``INVx1``, ``BUFx2``, ``AO21x1``,
``AO32x1``, ``OA21x2``, ``OA332x1``, ``AO22x1``, ``XOR2x2``, ``DFFHQNx1``,
``TIEHIx1``, ``TIELOx1``, all of the regular threshold voltage. The
floorplan check of the slice (``build/mapping_slice/check_floorplan.txt``):

.. code-block:: text

  pass: starting utilization 0.533 (target 0.53), spare cells left out
  pass: 504 spare cells in 36 whole groups of 14 cells
  pass: spare cells: 0 not locked, 0 inputs not on their group's tie cells, 0 outputs connected, 0 registers without a clock net
  pass: spare cells 53.0 um2, 0.21% of the core beside the utilization (at most 1%)

Pictures: ``runs/pictures/mapping_slice_spares.png`` and
``runs/pictures/mapping_engine_spares.png`` (placed cells grey, macros and
slices blue, spare cells red; drawn by ``scripts/spare_picture.py`` from
R27's final DEFs, ``make pictures``).

.. image:: pictures/mapping_slice_spares.png
   :width: 40%

.. image:: pictures/mapping_engine_spares.png
   :width: 100%

Finding 1: the slice's setup margin
-----------------------------------

With spares the probe's slice (R24) closed with a worst setup slack of
0.038 ns in the flow, against 0.073 ns in Release 1.0.1 (R22). The flow's
worst paths were read before and after, and the final layouts were timed by
path class at the slow corner on their extracted wires (flat worst slack of
each class, in ps):

.. list-table::
   :header-rows: 1

   * - class of path (slice)
     - R22 (no spares)
     - R24 (spares, all spare registers balanced)
     - R27 (spares, clocked from leaf nets)
   * - register to register
     - 81.9
     - 72.2
     - 107.4
   * - functional inputs to registers
     - 130.4
     - 64.3
     - 116.6
   * - ``scan_in`` to the first register of a chain
     - 76.0
     - 40.4
     - 72.8
   * - registers to functional outputs
     - 142.6
     - 130.3
     - 101.3
   * - flow's final worst setup slack
     - 0.073 ns
     - 0.038 ns
     - 0.071 ns

Readings:

- The groups' places did not cost the logic paths much: the
  register-to-register paths of R24 lost 9.7 ps, and their worst paths (the
  request queue's read pointer into ``second_pseudonym``) have the same start,
  end and depth (29 to 31 levels) before and after.
- The loss came from the clock tree's extra sinks. With all 36 spare
  registers balanced, the tree's insertion rose by about 30 ps (slice clock
  report, rise: 160.2 to 224.4 ps in R22, 181.1 to 253.6 ps in R24), and so
  did the mean arrival from which every port budget counts. The input paths
  lost what the later launch took (``cfg_slice[0]`` into
  ``u_destination_queue/out_address[22]``: 0.062 ns in R24), and at the
  ``scan_in`` ports hold repair built its four stages of ``BUFx4`` (about
  41 ps each) where R22 has ``BUFx2`` (28 to 39 ps), which took those paths
  to 0.038 ns. In a build of R24b (second row of the table under finding 2)
  the fast-corner hold check of ``scan_in[2]`` had its register's clock
  24.1 ps after the mean arrival, against 20.6 ps in R22: the repair then
  sized all four stages up and left 28.1 ps of hold where R22 left 15.0 ps.
- Fixed at that cause: a spare register within 40 um of a register is no
  sink of the tree builder and joins the nearest leaf net after the tree is
  built (finding 2). R27's slice tree has an insertion of 158.6 to 232.4 ps
  (rise), the register-to-register paths gained, and the flow's final worst
  setup slack is 0.071 ns, 2 ps short of R22's. That remainder is on the
  ``scan_in`` port paths, timed at the functional clock only by the flow's
  constraints (sign-off times shift at the 10 ns tester clock), and moves with
  the hold repair's choice of cells: the builds of R24b, which differ only in
  how the spare registers join the tree, closed the slice at 0.039 to
  0.071 ns.
- Not kept: a hold repair that aims at 40 ps of setup slack
  (``-setup_margin 40``) inserted the same 2,483 and 735 hold buffers and left
  the ``scan_in`` paths as they were (R24b).

Finding 2: the clock tree
-------------------------

In R24 the slice's insertion rose by 30 ps and its worst clock-path
transition reached 94.4 of 100 ps. The sinks that caused it are the 36
spare registers, spread over the whole lattice including the empty rows
beside the north macros: the builder balanced them with the 7,459 other
sinks, and the leaves that reached the far ones set the tree's latency. The
spare registers do nothing, so balancing them bought nothing; a spare
register only needs a clock near its neighbours' latency for a later change
to use it at 850 MHz.

Builds that decided the clocking (R24b, each to GDS at both levels from the
working tree; figures from their own reports):

.. list-table::
   :header-rows: 1

   * - build
     - slice
     - top
   * - every spare register on the leaf net whose driver is nearest
     - drivers up to 70.7 um away; setup 0.053 ns, worst clock-pin
       transition 76.9 ps (a spare register)
     - not finished
   * - on the leaf net with the nearest pin
     - furthest 44 um; setup 0.039 ns, 74.8 ps at ``spare_g26_flop``
     - not measured
   * - within 40 um of a register: nearest leaf; further: sinks of the
       builder
     - 34 on leaves, 2 sinks; setup 0.071 ns, 67.6 ps
     - 55 on leaves, 47 sinks; setup 0.085 ns; six sinks on the log queue's
       output leaf, whose registers were clocked 15 ps later at the fast
       corner (two hold buffers on ``m_log_tready``); the root net's
       transition 101.5 ps: **clock-slew check failed**
   * - further ones: groups of up to 4 behind a buffer fed from a net above
       the leaves
     - 1 buffer; setup 0.041 ns
     - 16 buffers; a spare register's clock-pin transition 202.6 ps at the
       tree stage, 103.6 ps routed, latency up to 624 ps: **over the limit**
   * - further ones: one buffer each at the leaf's nearest pin
     - 2 buffers; setup 0.043 ns
     - 29 buffers, runs up to 187 um; 225.2 ps: **over the limit**
   * - further ones: repeated every 40 um from the leaf's nearest pin
     - 2 registers, 4 buffers
     - 51 registers, 142 buffers; the stage stopped (ODB-0368: repair tried
       to resize a protected buffer)
   * - further ones: a branch of their own from the trunk, padded to the
       registers' mean arrival
     - 2 registers, 7 pads, 234.2 ps against 231.3 ps; setup 0.050 ns
     - 45 registers, 2 pads, 430.4 ps against 431.6 ps; setup 0.100 ns; fall
       skew at the fast corner 101.8 ps: **clock check failed**; a spare
       register's clock-pin transition 149.9 ps
   * - R25: slice as in the third row; top: all 102 sinks, balanced
     - 0.071 ns, 67.6 ps
     - 0.152 ns, 61.8 ps; every own clock check passes
   * - R27: as R25, with the top's input nets held and its register branch
       padded with ``BUFx12f`` (below)
     - as R25 (the same layout)
     - 0.175 ns, 62.5 ps; every own clock check passes

Chosen (R25, kept in R27): in the slice, the 34 spare registers within 40 um of a
register join the leaf net with the nearest pin (at most 28.5 um of new
branch); the two beside the north macros, 44.6 and 59.7 um from the nearest
register, stay sinks. At the top all 102 stay sinks, balanced with the
registers, since 47 of them stand more than 40 um from every register of the
sparse band and every other way failed a clock check there. Every spare
register is clocked from ``clk`` at about its neighbours' latency, so a
later metal change can use it at 850 MHz without touching the tree; the
specification says so (Spare cells, clocking of the spare registers).

Finding 3: the test port's groups
---------------------------------

The hand-off's spare list of the top names the groups within the spare
reach (20 um) of a register of ``u_tap``, nearest first, with the nearest
register of the data shift register; writing it fails if there is none.
From R27's ``build/handoff/mapping_engine/mapping_engine_spares.txt``:

.. code-block:: text

  groups within 20.0 um (the spare reach) of a test port register (u_tap), nearest first:
  group            um nearest register                                       within       um nearest register of the data shift register
  spare_g82       4.2 u_tap/tdo$_DFF_N_                                           3    166.4 u_tap/data_shift\[16\]$_DFFE_PP_
  spare_g75       4.8 u_tap/data_shift\[51\]$_DFFE_PP_                            3      4.8 u_tap/data_shift\[51\]$_DFFE_PP_
  spare_g72       5.1 u_tap/g_status_sync\[31\].u_sync/second_stage$_DFF_P_      28      7.7 u_tap/data_shift\[29\]$_DFFE_PP_
  spare_g91       5.6 u_tap/g_status_sync\[39\].u_sync/first_stage$_DFF_P_       38     13.8 u_tap/data_shift\[47\]$_DFFE_PP_
  spare_g56       7.2 u_tap/data_shift\[4\]$_DFFE_PP_                            95      7.2 u_tap/data_shift\[4\]$_DFFE_PP_
  ... (13 groups in all; the last, spare_g71, 19.1 um from its nearest test port register)

Thirteen groups lie within the reach of a test port register, and every
register of ``u_tap`` lies within the reach of some group, as every row
point does. The data shift register spreads over the band's south-east, so
each of its bits has its own nearest group: ``spare_g72`` stands 7.7 um
from ``data_shift[29]``, ``spare_g75`` 4.8 um from ``data_shift[51]``. A
change of the test port takes its spares from the groups nearest the
registers that it changes, by a query of this list, not from a fixed name.

Runs R25 and R26
----------------

R25, ``make signoff`` from a clean checkout of 7f4e5f2: both levels built to
GDS (329 s), gate-level checks passed, the slice's whole run ended in
SIGNOFF PASS (27 checks), the drop runs, the measurements (every own check
passed) and the hand-off views ran; the top's whole run failed its
electrical check:

.. code-block:: text

  FAIL  electrical   27 of 28 items passed, 637 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: m_desc_tready

Its other checks had passed up to drop (``ir``, 1,438 s) when the run was
stopped in DRC, since the verdict was decided. The port's buffer was there
after ``buffer_ports`` and gone after the placement stage's setup repair,
whose buffer removal took it (``3_place.def``: the pin drove an ``AO32`` and
two more gates; in R22 it drove ``input3952``). Commit 527c345 holds the
net from every data input to its buffer under ``dont_touch`` right after
``buffer_ports``; 180 nets are held, and in the routed top every one of the
183 loaded inputs meets a buffer first (the same count on R25's netlist
finds ``m_desc_tready``).

R26, the same from a clean checkout of 527c345, was stopped in its build
phase: a pre-test of the same layout in the working tree found the top's
clock slew over its limit, 121.7 ps at the slow corner on the register
tree's root net, which the register branch's last pad (a ``BUFx4f``)
drives and which the builder had spread about 110 um wide. Commit 57b0553
pads the branch with ``BUFx12f``; on the rebuilt top the worst clock-path
slew is 95.4 ps (slow) and 79.7 ps (fast), and flat timing, clock and slew
pass in every mode. The sign-off command's electrical check alone (``--only
electrical``, an output folder of its own) on that layout, run beside R27,
passed 28 of 28 items.

Run R27
-------

``make signoff SIGNOFF_RECORD=--record SIGNOFF_RUN=R27 THREADS=8
CORES=0-7`` from a fresh clone of commit 57b0553 with an empty build folder,
unattended, about 1 h 41 min from start to end, exit 0 with "every step ran"
(``build/signoff/steps.txt``):

.. code-block:: text

  build both levels to GDS: 365 s, exit 0
  gate-level checks: 107 s, exit 0
  drop runs mapping_slice: 987 s, exit 0
  sign-off mapping_slice: 1791 s, exit 0
  drop runs mapping_engine: 920 s, exit 0
  measurements: 341 s, exit 0
  hand-off views: 152 s, exit 0
  sign-off mapping_engine: 3567 s, exit 0

- Slice: SIGNOFF PASS, 27 checks (``runs/excerpts/mapping_slice_whole.txt``).
- Top: SIGNOFF PASS, 28 checks, DRC included
  (``runs/excerpts/mapping_engine_whole.txt``).
- Own checks: every one passed (``runs/excerpts/measure_r27.txt``): flat
  timing in func, bist, shift and capture at both corners, clock insertion
  and skew, clock slew in every mode and corner, SLVT share, both outlines
  (the slice's starting utilization 53.32% with the spares' 0.21% of the
  core on its own line), the drop budget; gate-level scan shift at both
  levels, load, capture and unload at the engine under the scan protocol,
  reset and memory test through the test port; the hand-off check (28 views,
  14 a level, the spare lists included; ``runs/excerpts/handoff_manifest_r27.txt``).
- ``--record`` rewrote ``runs/signoff.csv`` with R27's figures, committed
  with this record; the manifest names commit 57b0553 with that file as the
  one, explained, difference.
- On R27's build, ``make slice-check-fails`` made the floorplan and scan
  check fail on each of its four bad inputs (a turned way; an unlocked
  spare cell; a spare register swapped for its scan twin, which also broke
  its group's whole-group and tie counts; a spare register without its
  clock). ``make gatesim-fails``, ``measure-fails`` and ``handoff-fails``
  were not run on it: the release run had the cores.
- The manifest's line on the spare lists counts 1,444 cells at the top: its
  count took the 16 lines of the test-port section as cells (the list holds
  1,428). Commit eb0818b, after R27, counts the cell lines only and fails
  when they differ from the list's header; it changes the manifest's text,
  not a view.

Before and after, Release 1.0.1 (R22) against Release 1.1 (R27)
---------------------------------------------------------------

Sign-off figures from ``runs/signoff.csv`` (R22 as committed with Release
1.0.1, R27 as recorded), flat timing, clock and drop from the own
measurements, cells from the final netlists (taps, fill and decap left out)
and the final DEFs, overflow from the last global route of the route stage.

.. list-table::
   :header-rows: 1

   * - figure
     - slice R22
     - slice R27
     - top R22
     - top R27
   * - design's own placed cells
     - 29,665
     - 29,721
     - 30,387
     - 29,678
   * - of them registers / clock buffers and inverters / hold buffers
     - 7,451 / 619 / 2,596
     - 7,451 / 562 / 2,637
     - 7,790 / 1,020 / 2,142
     - 7,790 / 989 / 2,627
   * - spare cells (groups)
     - 0
     - 504 (36)
     - 0
     - 1,428 (102)
   * - spare cells by kind, each level
     - \-
     - 36 each of NAND2x1, NOR2x1, BUFx2, AO21x1, AO32x1, OA21x2,
       OA332x1, AO22x1, XOR2x2, DFFHQNx1, TIEHIx1, TIELOx1; 72 INVx1
     - \-
     - 102 each; 204 INVx1
   * - taps, fill, decap
     - 57,544
     - 57,039
     - 169,328
     - 168,963
   * - cell area by sign-off (um2; spares included)
     - 5,256.51
     - 5,315.96
     - 4,904.33
     - 5,113.18
   * - utilization: design's cells at floorplan / spares
     - 53.32% / \-
     - 53.32% / 0.21% of the core, 0.36% of the rows
     - \-
     - spares 0.32% of the rows
   * - synthesized cells (size check)
     - 24,317
     - 24,317
     - 22,956
     - 20,813
   * - setup / hold slack, sign-off (ns)
     - +0.0786 / +0.0094
     - +0.0743 / +0.0104
     - +0.1261 / +0.0101
     - +0.1648 / +0.0102
   * - flat timing, func: setup slow / hold fast (ps)
     - \-
     - \-
     - +81.9 / +10.9 (both levels)
     - +101.8 / +11.0 (both levels)
   * - clock insertion slow, rise / fall (ps)
     - \-
     - \-
     - 464.4 / 488.4
     - 473.8 / 499.0
   * - clock skew slow, rise / fall (ps)
     - \-
     - \-
     - 67.5 / 73.6
     - 70.8 / 71.4
   * - worst clock-path slew, slow / fast (ps)
     - \-
     - \-
     - 88.2 / 70.7
     - 95.4 / 79.7
   * - power, sign-off workload (mW)
     - 57.78
     - 57.84
     - 264.67
     - 265.34
   * - static drop VDD / VSS, storm
     - 0.260% / 0.388%
     - 0.262% / 0.386%
     - 1.494% / 1.427%
     - 1.496% / 1.429%
   * - drop budget, both levels x 1.25 (VDD / VSS)
     - \-
     - \-
     - 2.192% / 2.269%
     - 2.198% / 2.268%
   * - wire length, sign-off (um)
     - 304,821
     - 305,806
     - 495,344
     - 506,662
   * - overflow after repair, last global route
     - 5 tracks on 5 edges
     - 16 tracks on 14 edges
     - 1,357 tracks, no edge short
     - 1,192 tracks, no edge short

Readings: the spares cost the slice 4.3 ps of sign-off setup slack and
nothing in hold; the top gained setup slack (its placement and tree differ),
its synthesized netlist is 2,143 cells smaller since synthesis reads the
slice's slow view, which changed with the slice's layout, and it carries 485
more hold buffers than R22's. The clock-path slew at the slow corner rose to
95.4 ps, 4.6 ps under the limit, at a buffer of a gated branch of the top's
log arbiter; its cause was not analysed. Power and drop moved by under
0.3%, wire length by 0.3% (slice) and 2.3% (top).

Questions the review left open
------------------------------

- Equivalence with spare registers that have no RTL counterpart: the
  command's equivalence check passed at both levels in R27 (slice 6 of 6,
  top 6 of 6) with 36 spare registers in each slice's layout and 102 in the
  top's, none in the RTL. The netlist reader needs no entry for them; the
  only change the probe needed was naming the tie nets apart from their
  cells (R24).
- DRC and LVS of tie cells with open outputs and in-group tie nets: the
  command's DRC (slice 3 of 3, top 3 of 3, on its sampled windows) and LVS
  (7 of 7 at both levels) passed in R27.

Release runs
------------

R28, ``signoff run signoff/mapping_engine.toml --release -j 14 --out
build/signoff/release_engine`` on R27's build, started after R27 ended, in a
folder of its own: **SIGNOFF PASS**, 29 checks, about 50 min
(``runs/excerpts/mapping_engine_release_r28.txt``).

R29, ``signoff run signoff/mapping_slice.toml --release -j 14 --out
build/signoff/release_slice`` on the same build (its final databases and GDS
have the SHA-256 of R27's manifest, read before the run), in a folder of its
own: **SIGNOFF PASS**, 28 checks, 1,196 s wall, 21 recorded figures compared
(``runs/excerpts/mapping_slice_release_r29.txt``). Both levels' release runs on
one build of Release 1.1 have passed, so Release 1.1 is released at 57b0553.

Bad inputs on R27's build
-------------------------

With the release runs done, the three bad-input targets that R27's session had
left unrun were run on R27's build, from a checkout of the current scripts
(commit 0d40460, whose layout stages equal 57b0553's; it adds revision B's
stages, the manifest's spare count and the gate-level checks' parameters and
identification read), one after the other, 3 threads each:

- ``make gatesim-fails`` (115 s, exit 0; the netlists written from the
  placed databases, as the target's defaults read them): every bad input
  failed with its line: ``chain 3: 2172 bits wrong at scan_out`` (a scan
  enable tied low); ``chain 5: 0 continuations after 199 elements`` (an open
  scan input, in the chain trace); ``scan protocol: scan_en changed 6.000 ns
  into dead cycle 2, after its 5.0 ns window``, ``... 1.000 ns into cycle
  8290, in which clk ring_clk tck pulsed`` and ``... 2.500 ns into cycle
  8292, in which tck pulsed`` (the three protocol faults); ``chain 6 pattern
  0: u_tap/tdo$_DFF_N_ holds 0 after the capture, expected 1`` (tdo's data
  tied to 0); ``s_desc_tready is x after its reset`` (an open data input);
  ``fail flag 31 (status bit 32, slice 2 reverse way 1) is 1`` (a stuck
  macro bit, the only flag raised); and the new identification read with
  the other revision's value, ``IDCODE read 32'h1A5E1001, expected
  32'h2A5E1001``, twice, with no pass line.
- ``make measure-fails`` (215 s, exit 0): ``125768 drivers without
  parasitics`` (flat timing, a slice SPEF of one net); ``rise insertion 673.8
  ps (at most 600)``; ``rise skew 205.0 ps (at most 100)``; ``worst slew 95.4
  ps at clkbuf_0_u_log_arbiter_g_slice_3__u_landing__0198_/A, 36355 pins over
  the limit`` (a 20 ps limit); ``clock slew func slow: FAIL (no limit
  set)``; ``scan_en rise setup at the shift clock: WNS -550.6 ps``; the
  falling-edge exception naming one of its two registers; ``capture, tck
  pulsed alone, setup: WNS -395.1 ps at tdo_en`` (the test port's output
  budget in capture); ``SLVT 78.00%`` of a slice made SLVT; ``starting
  utilization 54.22%`` (the placement judged as the floorplan); ``top storm:
  no sign-off report`` (the drop budget without its runs).
- ``make handoff-fails`` (110 s, exit 0): the manifest check failed the bad
  copy on every planted fault (the slice's SPEF missing, the top's typical
  Liberty empty, the slice's func constraints sourcing the sign-off helper
  and reading the environment, the top's shift constraints reading a file of
  the build folder, a dated slice GDS, the slice's spare list replaced by the
  top's), the clone with a modified file outside the run record failed on
  that file, a manifest written outside a git checkout failed, and the
  stream's date check failed the dated GDS against its reference.

Readings after the release: hold buffers and clock slew of the top
-------------------------------------------------------------------

Two readings of the top (``mapping_engine``) compare R27, the clean build of Release 1.1 at
57b0553 with spare cells, with R22, the build of Release 1.0.1. Both builds were read as they
stand. Nothing in them was changed, and no layout was changed for these readings. The scripts
named below were run with the place-and-route tool on the two final databases, and each figure
names the run and the file or script that gave it.

Hold buffers
~~~~~~~~~~~~

The hold repair (``repair_timing -hold`` in the clock tree stage with a 10 ps margin, and again
in the global-route and post-route rounds of the routing stage with 10 ps and 5 ps) names every
buffer it inserts ``hold<n>``. In ``final.v`` of each build, R22 has 2,142 such instances and R27
has 2,627, so R27 has 485 more. The difference arises in the clock tree stage, whose log reports
1,076 hold buffers inserted for 982 violating endpoints in R22 and 1,580 for 1,172 in R27
(``logs/4_cts.log``).

Each buffer was grouped by the worst minimum-delay path through its input pin at the fast
corner. The top was loaded alone, with the slices and register files by their fast views and
the sign-off command's extracted ``FF.spef``, as the sign-off timing session of each build reads
it (``load_top.tcl`` and ``hold_buffers.tcl``, run by ``tools/readings_r27.sh``). It was read in each
sign-off mode (func, bist, shift) and once as the layout flow reads it, with no mode set and the
outputs' minimum delays 50 ps lower. The func reading reproduces the sign-off hold WNS of R27
(10.2 ps, against 10.2 ps in ``timing/func/FF/hold.rpt``). Register-to-register paths are split
by where the launch and capture clock paths part (``scan_links.tcl``, ``link_clocks.py``).

======================================================================  =====  =====  =======
Group (worst path through the buffer, fast corner), clock                R22    R27    R27-R22
======================================================================  =====  =====  =======
Top register to scan input (SI), registers on different root branches    270    804    +534
Top register to scan input (SI), registers on one root branch           1,167  1,142   -25
Top register to data pin (D), different root branches                     10     90     +80
Top register to data pin (D), one root branch                             21     50     +29
``m_desc`` outputs                                                        309    117    -192
``m_log`` outputs                                                         103    201     +98
``scan_out`` outputs                                                       31      5     -26
``s_desc`` inputs to top registers                                         71     58     -13
``scan_in`` ports to the slices' ``scan_in``                               34     41      +7
Top registers to slice inputs                                              68     63      -5
``m_desc_tready``, ``m_log_tready`` inputs                                  3      3       0
Top registers to register file inputs                                       3      5      +2
``ring_clk`` scan links, and ``tck`` to ``ring_clk`` lockup paths          50     46      -4
``ring_in`` inputs                                                          2      2       0
Total                                                                   2,142  2,627    +485
======================================================================  =====  =====  =======

Every group except the two ``ring_clk`` rows is on ``clk``. The scan-input groups count the same
in func, bist, shift and the flow's reading, because the scan input's hold check of the scan
flip-flop is timed in every mode. Between readings, only the scan ports, the outputs and three
data-pin buffers change group. No hold buffer
drives a spare cell.

The increase sits in front of the scan inputs (SI) of the top's own ``clk`` registers, and a
smaller part in front of their data pins. Both are on links whose two registers hang on
different branches at the root of the register tree. The root net is the output of the
register branch's last pad buffer. In R22 this net (``clock_registers_pad_net6903``) has two
loads on 144.8 um of routed wire. In R27 (``clock_registers_pad_net7825``) it has four loads on
151.6 um, and they reach from x = 283 um to x = 395 um (``clock_branch.tcl``). Of the 7,124
``clk`` scan links of the top, 264 in R22 and 659 in R27 part at that net, and they carry 270 and
804 hold buffers (``out/link_clocks.txt``). On such a link the whole tree below the pads is
outside the common path, so the clock pessimism credit covers only the pads. The 5% early and
late derates of the constraints then apply to about 200 ps of clock on the two sides. For the
links that carry buffers, the derate left after the credit averages 13.3 ps in R22 and 16.0 ps
in R27, and the clock latency below the parting cell (both sides summed) averages 160.7 ps and
196.7 ps. The nominal skew of the buffered links did not grow (mean 5.1 ps in R22, 3.2 ps in
R27). The extra buffers therefore come from more links crossing the root split and a deeper
tree under it, not from a larger skew between neighbours.

The tree below the pads is the builder's, made with the 102 spare registers as balanced sinks
(flow ``cts.tcl``, ``release_spare_clocks``). At the fast corner it adds 124.3 ps (R22) and
134.2 ps (R27) from the last pad to the mean register (``tree_points.tcl``). The top registers'
arrivals (mid-way between early and late) spread over 243.0 to 278.7 ps in R22 and over 256.6
to 311.1 ps in R27 (``out/scan_links.txt``). The change of pad cell from BUFx4f to BUFx12f (commit 57b0553) is on
the common path and does not enter these links. It moves the top registers against the slices'
pins at the fast corner. The chain costs 41.9 ps in R22 (four BUFx4f) and 47.4 ps in R27 (five
BUFx12f) at the fast corner, against 75.1 ps and 72.0 ps at the slow corner, where the pads are
set to their target. ``final_trunk.txt`` gives the top registers' mean clock at the fast corner
as 273.9 ps (R22) and 291.6 ps (R27), while the slices' pins stay at 179.5 to 181.1 ps and
180.1 to 183.3 ps. The slice-edge groups barely move (-5 and +7), so this shift does not
explain the increase.

The other candidates were checked against the groups:

- The flow's output minimum delays, 50 ps below the constraints, do not cause the increase. The
  output groups fell from 443 to 323 buffers. The ``m_desc`` and ``m_log`` groups moved in
  opposite directions, and that was not analysed further.
- The ``scan_in`` paths that the flow times at the functional clock add 7 buffers.
- The input nets held under ``dont_touch`` since 527c345 do not cause it. The ``s_desc`` group
  fell by 13, and the two ready inputs hold 3 buffers in each build.
- The spare registers have no hold buffers of their own. They enter only through the shape of
  the register tree. A tree built without them on the R27 placement was not tried. The link to
  the spares rests on the root split and on the record of commit 57b0553, which says the builder
  spread the root net 110 um wide once the spares came in.

Area and leakage (``hold_summary.py``, ``out/hold_summary.txt``; areas from the kit's LEF sizes,
leakage from each build's sign-off power report ``power/instances.tsv``, typical corner):

=====  ========================  =========  =================
Run    Cells                     Area um2   Leakage uW (TT)
=====  ========================  =========  =================
R22    1,874 BUFx2, 268 BUFx4      163.97     0.244
R27    2,133 BUFx2, 494 BUFx4      205.91     0.307
=====  ========================  =========  =================

Recovery. Through each buffer the least hold slack was taken over the four readings (the flow's
reading holds the outputs 50 ps tighter, which stands in for flat timing at the ports). Within
each chain of buffers in series, buffers were then taken out, smallest delay first, while every
path through the chain kept a margin (``hold_summary.py``, column ``removable_*`` of
``out/hold_buffers_all.tsv``). In R27, 2,122 buffers sit on paths with more than 20 ps of hold
slack in every reading, 467 on paths with more than 30 ps, and 10 on paths with more than 50 ps.
With a 10 ps margin (the flow's own), 719 buffers could go (53.23 um2, 0.068 uW): 397 in front
of scan inputs, 84 in front of data pins, 96 at outputs, 63 in front of slice inputs and 53
behind ``s_desc``. With 20 ps the count is 155 (11.56 um2), and with 5 ps it is 1,650. For R22
the counts are 607, 220 and 1,286. Judged by the three sign-off modes alone, with the outputs
at their written minimum delay, the count at 10 ps is 946 in R27.

These counts are estimates. They come from the top alone, with the slices by their views. They
take no account of one removal moving another path's slack beyond its own chain. Setup was not
rechecked, although taking out a buffer only shortens a path. Paths to slice inputs and ports
would need flat timing before anything is removed, because the slices' views stand in for their
registers here.

A later release could keep the extra buffers from coming in at all. It would limit how many
scan links cross the root split, either by ordering the top's chains within root branches or by
hanging the spare registers outside the balanced tree at the top. That is the source of the 534
buffers.

Clock slew
~~~~~~~~~~

The project's measure (``scripts/clock_slew.tcl``, ``build/measure/slew/func_slow.txt``) gives
R27's worst clock-path slew as 95.4 ps at
``clkbuf_0_u_log_arbiter_g_slice_3__u_landing__0198_/A``, against R22's 88.2 ps at
``clkbuf_0_u_request_crossbar_g_slice_2__g_stage_0__u_stage__001_/A``. ``clock_branch.tcl``
reads the top alone at the slow corner in func with the flow's ``final.spef``, and gives 95.4 ps
at the same pin of R27.

The pin is the input of the root buffer of one gated branch of the log arbiter. The net is
``u_log_arbiter/g_slice[3].u_landing/_0198_``, the output of the clock gate
``u_log_arbiter/g_slice[3].u_landing/g_entry[2].u_entry_gate/u_icg`` (ICGx1). It has one load,
the branch's root buffer ``clkbuf_0_u_log_arbiter_g_slice_3__u_landing__0198_`` (BUFx12f, SLVT).
Its routed wire is 25.59 um long, because the gate stands at (336.37, 57.78) um and the root
buffer at (329.08, 75.06) um. Below it, 5 leaf buffers clock 64 registers (10 to 15 each) within
x 322.0 to 337.7 um and y 54.5 to 88.0 um, and no spare register is among them. The gate's own
clock input has 39.5 ps of slew. It is one of 11 clock gates on the leaf net
``clknet_leaf_4_clock_registers_net``, which has 74.9 um of wire.

The same branch of R22 (``out/branch_R22_SS.txt``) reads 50.0 ps at that pin. There the gate
stands at (326.59, 66.69) um and the root buffer 4.13 um of wire away at (325.30, 68.31) um. Its
64 registers lie within y 55.4 to 78.8 um on 8 leaf buffers. The gate's clock input has 24.0 ps
of slew, as one of 4 gates on a leaf net of 16.0 um.

The slew rose because the placement and the tree changed around the gate, not because spares
joined the branch. The gate moved about 13 um south-east, and its registers spread over 33.5 um
north to south instead of 23.5 um. The builder put the branch's root buffer near the middle of
its leaves and not near the gate, so the weak ICGx1 now drives a BUFx12f input over 25.6 um. Two
spare groups stand 11.0 to 16.4 um from the gate in R27 (``spare_g43_*`` and ``spare_g58_*``, 28
locked cells, ``slew_whatif.tcl``), and none in R22. The groups take row space that the branch's
cells used in R22. This is a likely cause of the spread, but the reading does not prove it. The
parent leaf net with 11 gates raised the gate's input slew by 15.5 ps, and this adds to the
output slew.

The following changes were tried in a scratch session on R27's routed parasitics at the slow
corner, with nothing written (``slew_whatif.tcl``, ``out/tree_and_slew.txt``). The figures are
the slew at the root buffer's input.

==========================================  ==============  ==========================
Change                                      Slew at ``/A``  Slew at the root's loads
==========================================  ==============  ==========================
As built (ICGx1, BUFx12f root)                 95.4 ps         up to 27.3 ps
Gate as ICGx2                                  51.3 ps         up to 25.5 ps
Gate as ICGx3                                  38.2 ps         up to 25.0 ps
Root buffer as BUFx6f                          78.2 ps         up to 39.4 ps
Root buffer as BUFx4f                          75.2 ps         up to 53.7 ps
==========================================  ==============  ==========================

For a later release, the wrapper's clock gate could be given two drive strengths, ICGx1 to ICGx2
(0.262 to 0.277 um2 a gate from the LEF). That alone brings this net to 51.3 ps, well under 90
ps. The 124 ICGx1 instances of the top's ``final.v`` would cost 1.8 um2 in all. Another fix would place each gated
branch's root buffer beside its gate after the tree is built. R22's 4.1 um gave 50.0 ps with
ICGx1, and this was not tried on R27. A smaller root buffer gets under 90 ps but raises the
slew at its loads and the branch's delay. A smaller cluster size on the register branch's leaves
would shorten the gate's parent net (11 gates on 75 um), but it was not tried, and it acts only
on the gate's input slew. A buffer-distance setting does not reach this net, which has one
buffer already.

What the readings did not establish
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The recovery counts are per-chain estimates on the top alone (see above). No buffer was taken
  out and timed again, and flat timing was not run for them.
- The root split of four was not rebuilt without the spare registers, so the link to the spares
  rests on the tree's structure and the record of commit 57b0553.
- The opposite moves of the ``m_desc`` (-192) and ``m_log`` (+98) output groups were not traced
  to a cause.
- The ICGx2 and root-buffer figures keep the routed parasitics of the ICGx1 layout. The move of
  the root buffer beside the gate was not timed.
- Power other than leakage was not read.

Scripts and outputs
~~~~~~~~~~~~~~~~~~~

The Tcl and Python scripts named above are in ``runs/readings_r27``, and
``tools/readings_r27.sh`` runs them all on two builds (variables R22_BUILD,
R22_CLONE, R27_BUILD, R27_CLONE), pinned to cores 12 to 14 with one thread a
session; the summaries of the run quoted here are committed in
``runs/readings_r27/out`` (``hold_summary.txt``, ``hold_groups.tsv``,
``link_clocks.txt``, ``scan_links.txt``, ``tree_and_slew.txt`` and the two
branch reports). The readings ran on 2026-12-26 on R22's and R27's builds as
they stand; the per-buffer tables (about 20 MB) are not committed and are
written again by the script.

- ``load_top.tcl`` loads one build's routed top at one corner and in one mode,
  as the sign-off timing session reads it.
- ``hold_buffers.tcl`` describes every ``hold<n>`` instance with its chain and
  the worst hold path through it.
- ``scan_links.tcl`` gives the top registers' clock arrivals, their clock
  ancestry and their scan links; ``scan_links.py`` and ``link_clocks.py`` turn
  these into the skew, parting and derate figures.
- ``tree_points.tcl`` gives the arrivals at the register branch's root and its
  last pad.
- ``hold_summary.py`` writes the group table, area, leakage and recovery
  counts.
- ``clock_branch.tcl`` and ``slew_whatif.tcl`` give the gated branch and the
  what-if slews.
