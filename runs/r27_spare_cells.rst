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

The slice's release run on the same build was not run in this session: it
needs about 22 min more, after which the session would have had no time to
land. Until it passes, Release 1.1 is a candidate and Release 1.0.1 stays the
released design.
