R30 and R31: revision B, a metal-only change, Release 1.2
=========================================================

Revision B changes the identification value of the test port from
``32'h1A5E_1001`` to ``32'h2A5E_1001`` in metal only, with the spare cells of
Release 1.1 (commit 57b0553, run R27). This record holds the change, its
derivation and edits, the trial build and its whole sign-off run (R30), and
the clean run that builds and judges Release 1.1 and then revision B (R31)
with the release run of revision B's top (R32). The design of the change is in
*Mapping engine specification*, Revision B: a metal-only change; the review
of its plan in *Design review*, Review of revision B (rows E1 to E6).

The change in RTL
-----------------

``eco/revision_b.patch``, applied by make to a copy of the sources in
``build/revision_b/src``:

.. code-block:: text

  rtl/mapping_pkg.sv        localparam logic [31:0] IDCODE = 32'h1A5E_1001;  ->  32'h2A5E_1001;
  tb/mapping_engine_tb.sv   localparam bit [31:0] IDCODE_VALUE = 32'h1A5E_1001;  ->  32'h2A5E_1001;

The top bench's line is the only bench line that must know the value; the
gate-level benches take it as a parameter (``GATESIM_IDCODE``). ``rtl/``
stays Release 1.1's.

Base check
----------

Before any ECO stage, ``scripts/check_base.sh`` compares the base in the
build folder with ``eco/release_1.1.sha256``, the SHA-256 of R27's final
databases, DEFs and GDS of both levels:

.. code-block:: text

  PASS: mapping_slice/final.odb f92e8b1693fe4247149ca5e21773db306d3fee1f8fbb3700becf2747bd8e7c3b
  PASS: mapping_slice/final.def c0615855668ba680b50868901901820f3063de553e3600975857ce16c7abf794
  PASS: mapping_slice/final.gds d6a73f6dbf16e91072eec1663d80bad578fcb3abf45c61ad249a398c9cfe56a8
  PASS: mapping_engine/final.odb 845bbd2ba97a5f71e42e2c63918d83604722e6e4d238e28ab0a6c1d29ad861bf
  PASS: mapping_engine/final.def d7bd179370e0302b15c7ca245cd9d620b4df80ef775ef53848db9bfc4d671934
  PASS: mapping_engine/final.gds b00972327f5f447f5b59daf0cae53ba225e26469d1117b08a485d75e68084d26
  base check: all 6 files equal the release (eco/release_1.1.sha256)

``make revision-b-base-fails`` gives it a base whose top DEF has one line
more; it fails and names the file:

.. code-block:: text

  FAIL: mapping_engine/final.def differs from the release: dfbe7ec2a608..., release d7bd179370e0...

Logic derivation
----------------

``scripts/eco_derive.py`` on the base's routed netlist
(``build/revision_b/eco/derivation.txt``):

.. code-block:: text

  identification value: base 32'h1A5E1001, revision 32'h2A5E1001
  bits that change: 28 (1 -> 0), 29 (0 -> 1)
  term T = Capture-DR with IDCODE selected: controller state == 4'h3 and instruction == 4'b0001 (test port RTL)
  cone leaves: 13 (8192 assignments, each net's table computed over all)
  nets carrying T: none; nets carrying not T: ['u_tap/_175_']
  bit 28 (1 -> 0): register u_tap/data_shift[28]$_DFFE_PP_, D net u_tap/_234_, cone of 27 gates; revised D = D and not T
    edit: u_tap/_403_ (OA331x1_ASAP7_75t_R) pin C1 from u_tap/_175_ to the spare group's tie-high; no cell used
  bit 29 (0 -> 1): register u_tap/data_shift[29]$_DFFE_PP_, D net u_tap/_236_, cone of 25 gates; revised D = D or T
    edit: a spare nand (NAND2x1_ASAP7_75t_R) with A = u_tap/_235_, B = u_tap/_175_ drives u_tap/data_shift[29]$_DFFE_PP_ D

The data shift register's captured value is folded into the capture logic:
``u_tap/_175_`` is an OR3 of the inverted capture decode, the inverted
instruction bits and bit 0, so it carries not T, and it feeds the C1 input of
the capture logic of the ten bits whose value is 1. Bit 28's D is
``OAI21(data_shift[28], capture or shift, OA331(..., C1 = not T))``: with C1
tied high the term no longer forces a 1. Bit 29's D is the inverter of
``u_tap/_235_``, so ``NAND2(u_tap/_235_, u_tap/_175_)`` is D or T. Each edit
was judged by the cone's truth table over all 8,192 assignments of the 13
leaves; before that the script checked that the base's D gives the base value
whenever T holds, which confirms that the cone is read as the RTL intends.

The plan suspected that the term might exist only inside merged gates. It
exists here as a net, so one group sufficed. ``make revision-b-derive-fails``
leaves that net out of the search: the derivation stops with ``FAIL: bit 29:
no rewire and no single spare gate gives the revised function; the term may
exist only inside merged gates and must be built from spares of more than one
group``.

ECO stage and routing
---------------------

``flow/revision_b/eco.tcl`` on a copy of the base's routed top
(``build/revision_b/eco/eco.txt``):

.. code-block:: text

  spare group chosen: spare_g72, centre (291.465, 82.485) um, 9.1 um from the farthest touched instance (reach 20.0 um)
    u_tap/_403_: 9.1 um
    u_tap/data_shift\[29\]$_DFFE_PP_: 7.7 um
  edit: rewire u_tap/_403_ C1 tie1
    u_tap/_403_ C1: u_tap/_175_ -> spare_g72_tiehi_net
  edit: spare s1 nand A u_tap/_235_ B u_tap/_175_ Y eco_revb_data_shift_29_d
    spare_g72_nand A: spare_g72_tielo_net -> u_tap/_235_
    spare_g72_nand B: spare_g72_tiehi_net -> u_tap/_175_
    new net eco_revb_data_shift_29_d
    spare_g72_nand Y: (open) -> eco_revb_data_shift_29_d
    spare spare_g72_nand (NAND2x1_ASAP7_75t_R): dont_touch lifted for the edit and set again, placement LOCKED
  edit: connect u_tap/data_shift[29]$_DFFE_PP_ D eco_revb_data_shift_29_d
  instances: 200077 before and after, none added, removed, moved, resized or re-oriented

Spares used: ``spare_g72_nand`` and the group's tie-high ``spare_g72_tiehi``,
whose net now also holds ``u_tap/_403_`` C1. The inverter ``u_tap/_406_``
that drove bit 29's D stays in place and drives nothing.

Six nets changed their pins: ``u_tap/_175_``, ``u_tap/_235_``,
``u_tap/_236_`` (left with its driver alone, so no wire),
``spare_g72_tiehi_net``, ``spare_g72_tielo_net`` and
``eco_revb_data_shift_29_d``. ``flow/revision_b/route.tcl`` read the patched
DEF into a scratch session, held every other net's 728,344 wire shapes as
special wires of the same shapes and vias, and routed the six on the lowest
range of M2-M3, M2-M4 and M2-M5 that gave no violation: M2-M3, 0 violations,
59 um of wire (37 um on M2, 22 um on M3). ``scripts/def_splice.py`` copied
their wiring into the patched DEF and checked every other line against the
base's: ``6 nets spliced (228 lines); all 1146393 other lines equal the
base's``. The database was read from the spliced DEF, the base's core area
set again (a database read from DEF takes the core from the rows, which leave
out the slices; the outline check failed on the first trial database for
that reason, fixed in 14e517b), and the finish stage wrote the parasitics,
netlist and reports, as for the base.

Layers and masks
----------------

``scripts/gds_layer_xor.py``, a per-layer XOR of the base's and revision B's
top GDS (``build/revision_b/mask_layers.txt``, 152 s):

.. code-block:: text

  class   layer                     gds  xor polygons   xor area um2
  metal   M2 drawing               20/0            43         0.5319
  metal   V1 drawing               21/0            68         0.0220
  metal   V2 drawing               25/0            70         0.0227
  metal   M3 drawing               30/0            37         0.4180
  metal   V3 drawing               35/0             7         0.0030
  metal   M4 drawing               40/0             2         0.2896
  changed layers: M2 drawing 20/0, V1 drawing 21/0, V2 drawing 25/0, M3 drawing 30/0, V3 drawing 35/0, M4 drawing 40/0
  no base layer differs

Every other layer, base or metal, has 0 polygons of difference; M1 was XORed
(the vias' M1 enclosures moved with them) and came out at 0. M4 and V3 change
only by what the changed nets lost: ``u_tap/_175_`` had an M4 run in the
base. The new wiring is on M2 and M3 with V1 and V2. The script was seen to
fail on a copy of the base with one rectangle added on the gate layer
(``FAIL: base layers differ: Gate drawing 7/0``).

Run R30: the trial build
------------------------

Revision B built by ``make revision-b-layout`` on the working build, whose
base has R27's checksums (the base check above), then revision B's whole
sign-off run, ``signoff run signoff/mapping_engine_revb.toml -j 11 --out
build/signoff/mapping_engine_revb_trial``, 3,555 s, beside the revision's own
checks:

- Sign-off: 30 checks passed, among them frozen (18 of 18 items: base layers,
  ports, pins, pin order, outline, clock tree, and no change on V4 to V9, M5
  to M9 and Pad; cells added, removed, resized and moved 0, nets rerouted 6),
  equiv and rtl against the revised RTL, bench (17 of 17 items, the revised
  bench), gatesim, slack (setup +0.1648 ns, hold +0.0102 ns), clocks, drc,
  lvs, ir and levels; one failed, ``record``: ``runs/signoff.csv has no row
  for mapping_engine_revb: run once with --record, and commit it``. The
  configuration was new; R31 runs it with ``--record``. Its figures equal
  R27's top but for the reference netlist's cells (21,212 from the revised
  RTL, 20,813 from the base's) and the wire length (506,690 um, 28 um more).
- Flat timing, every mode and the capture cycle at both corners: all pass,
  with R27's figures (func setup +101.8 ps slow, hold +11.0 ps fast; capture
  setup +500.5 ps); clock insertion 473.8/499.0 ps and skew 70.8/71.4 ps
  (slow, rise/fall); worst clock slew 95.4 ps; SLVT, outline (after the core
  area fix) and drop budget (2.198% VDD, 2.268% VSS, from revision B's drop
  runs and the slice's) pass.
- Gate-level checks on revision B's netlist with the revised RTL copy:
  ``SCAN SHIFT PASS`` at both levels, ``XPROP PASS`` (four runs), ``BIST
  PASS: done, and all 52 macros passed March C-`` (RTL and netlist),
  ``IDCODE PASS 32'h2A5E1001 after the TAP reset and after loading IDCODE``;
  the base's value read on it, the bad input, failed with ``IDCODE read
  32'h2A5E1001, expected 32'h1A5E1001`` twice.
- Hand-off from ``build/revision_b/handoff``: 29 views, the mask-layer list
  among them, ``spare_g72_nand`` and ``spare_g72_tiehi`` marked used; its
  check failed only on the uncommitted files of the working checkout, as it
  must.

Timing of the changed paths
---------------------------

``make revision-b-paths`` (``scripts/changed_paths.tcl``), the flat engine of
the base and of revision B, worst path to each D pin, in ps:

.. list-table::
   :header-rows: 1

   * - Endpoint, check
     - Corner
     - func, bist
     - shift, capture
     - Base
     - Revision B
   * - ``data_shift[29]/D`` setup
     - slow
     - 19,305.3 -> 19,260.5
     - 9,305.3 -> 9,260.5
     - from the controller's state[1]
     - -44.8
   * - ``data_shift[29]/D`` setup
     - fast
     - 19,633.2 -> 19,612.7
     - 9,633.2 -> 9,612.7
     - from the controller's state[1]
     - -20.5
   * - ``data_shift[29]/D`` hold
     - slow
     - 104.1 -> 130.2
     - 104.1 -> 130.2
     - from a status synchronizer
     - +26.1
   * - ``data_shift[29]/D`` hold
     - fast
     - 45.4 -> 56.4
     - 45.4 -> 56.4
     - from a status synchronizer
     - +11.0
   * - ``data_shift[28]/D`` setup and hold
     - both
     - unchanged
     - unchanged
     - 19,340.3 / 87.6 slow, 19,654.9 / 37.6 fast (func)
     - 0
   * - any data shift register D pin
     - both
     - setup 0.2 to 0.4 ps less, hold unchanged
     - capture as func; shift unchanged
     - worst setup from ``tdi`` (func, bist, capture), worst hold at ``data_shift[12]``
     - -0.4 to 0

The spare NAND2 takes the inverter's place on bit 29's paths, in a group 7.7 um
from the register, and its new wiring adds delay on both checks; the test port's clock
is 20 ns (10 ns in shift and capture), so the change costs nothing that
matters. Full table: ``build/revision_b/changed_paths.txt``.

Run R31: make signoff from a clean checkout
-------------------------------------------

R31, ``make signoff SIGNOFF_RECORD=--record SIGNOFF_RUN=R31 THREADS=8
CORES=0-7`` from a fresh clone of commit 359ec59 with an empty build folder,
unattended, 09:25 to 12:12 on 2026-12-26 (167 min 26 s), exit 0, "make
signoff: every step ran". Its steps (``build/signoff/steps.txt``):

.. code-block:: text

  build both levels to GDS: 312 s, exit 0
  gate-level checks: 80 s, exit 0
  drop runs mapping_slice: 921 s, exit 0
  sign-off mapping_slice: 1877 s, exit 0
  drop runs mapping_engine: 1076 s, exit 0
  measurements: 359 s, exit 0
  hand-off views: 180 s, exit 0
  sign-off mapping_engine: 3872 s, exit 0
  revision B layout: 248 s, exit 0
  drop runs mapping_engine_revb: 1054 s, exit 0
  revision B checks: 566 s, exit 0
  sign-off mapping_engine_revb: 3737 s, exit 0

- Release 1.1 rebuilt: both levels' final databases, DEFs and GDS have the
  SHA-256 of ``eco/release_1.1.sha256`` (R27's), as the base check of the
  revision B layout step printed (``base check: all 6 files equal the
  release``). Judged again: slice SIGNOFF PASS (27 checks), top SIGNOFF
  PASS (28 checks, DRC included), its own checks and hand-off passing, with
  R27's figures (``runs/excerpts/mapping_slice_whole_r31.txt``,
  ``mapping_engine_whole_r31.txt``); the base's identification read
  ``IDCODE PASS 32'h1A5E1001``. Its recorded rows equal R27's.
- Revision B built from it in 248 s, with the derivation, edits, routing
  and splice of the trial; its final DEF and GDS have the trial's SHA-256
  (46e167d1... and e2f8bdb6...). Its top's whole run: **SIGNOFF PASS**, 29
  checks (``runs/excerpts/mapping_engine_revb_whole_r31.txt``): frozen 18 of
  18 items (cells added, removed, resized and moved 0; nets rerouted 6),
  equiv and rtl against the revised RTL, bench, coverage and mutants of the
  revised sources, slack (setup +0.1648 ns, hold +0.0102 ns), clocks,
  electrical, power (265.34 mW), ir, LVS, DRC and levels. Recorded as
  ``mapping_engine_revb`` in ``runs/signoff.csv``: R27's top figures but for
  the reference netlist's cells (21,212) and the wire length (506,687 um,
  25 um more).
- Revision B's own checks: flat timing of every mode and of the capture
  cycle at both corners, clock insertion and skew, clock slew (95.4 ps),
  SLVT, outline and drop budget (2.198% VDD, 2.268% VSS) pass; gate-level
  ``SCAN SHIFT PASS`` at both levels (chains of 931 to 932 and 1,174 to
  1,176 cycles), ``XPROP PASS``, ``BIST PASS: done, and all 52 macros passed
  March C-`` on the revised RTL and on revision B's netlist, ``IDCODE PASS
  32'h2A5E1001 after the TAP reset and after loading IDCODE``, and the
  base's value on revision B's netlist failed as its bad input (``IDCODE
  read 32'h2A5E1001, expected 32'h1A5E1001``, twice). The base's value was
  refused on revision B here, and revision B's value on the base's netlist
  in the bad inputs of R29 (``IDCODE read 32'h1A5E1001, expected
  32'h2A5E1001``).
- Revision B's hand-off (``build/revision_b/handoff``): 29 views, the
  mask-layer list among them (``runs/excerpts/mask_layers_revb_r31.txt``),
  ``spare_g72_nand`` and ``spare_g72_tiehi`` marked used; the check passed
  (``runs/excerpts/handoff_manifest_revb_r31.txt``).

Run R32: release run of revision B's top
----------------------------------------

R32, ``signoff run signoff/mapping_engine_revb.toml --release -j 14 --out
build/signoff/release_revb`` on R31's build, after R31 ended, in a folder of
its own: **SIGNOFF PASS**, 30 checks, 3,205 s wall, frozen included and the
22 recorded figures of ``mapping_engine_revb`` compared
(``runs/excerpts/mapping_engine_revb_release_r32.txt``). With R31 and R32,
revision B is released as Release 1.2 at 359ec59. The slice is Release 1.1's
(same files), whose release run is R29.
