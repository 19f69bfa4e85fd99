R22: the scan protocol, capture timing and a make signoff that passes end to end
================================================================================

Release 1.0 (run R20) left one own check failing: flat timing of mode
``shift`` found ``scan_en`` missing setup at the test port's two falling-edge
registers, so ``make signoff`` ended in ``failed: measure``. This record holds
the decision that closes it, the timing and test that rest on it, the timing
of the scan capture cycle, the hand-off's commit listing and dateless GDS,
and run R22, one ``make signoff`` from a clean checkout that passes every
step, with the release runs on its build (R23).

The failing lines of R20
------------------------

From ``runs/excerpts/flat_shift_slow_r20.txt`` (flat timing of ``shift`` at
the slow corner, run R20):

.. code-block:: text

  FAIL: scan_en rise setup at the shift clock: WNS -693.6 ps at u_tap/tdo_en$_DFF_N_/SE, 2 failing, 38238 of 38238 scan enable pins reached
  FAIL: scan_en fall setup at the shift clock: WNS -676.3 ps at u_tap/tdo_en$_DFF_N_/SE, 2 failing, 38238 of 38238 scan enable pins reached
    scan_en rise setup failing: -693.6 u_tap/tdo_en$_DFF_N_/SE
    scan_en rise setup failing: -587.6 u_tap/tdo$_DFF_N_/SE

At the fast corner the worst was -440.5 ps. The cause (run record R18):
``scan_en`` arrives up to 5 ns after the rising edge of the 10 ns tester
clock, and the two registers, ``SDFLx1`` cells clocked on the falling edge of
``tck``, sample it 5 ns after that edge. With a minimum input delay of 0,
``scan_en`` may also change before their edge, so their last shift before a
capture was undecided. No wire or buffer can meet a check whose budget is the
whole half period.

Decision
--------

Both registers stay in full scan and the RTL does not change. The
specification gains a scan protocol (*Mapping engine specification*, Scan
protocol), which the integration notes give to the chip's test program (Test,
Scan protocol):

- ``scan_en`` changes only in a tester cycle in which none of ``clk``,
  ``ring_clk`` and ``tck`` pulses (a dead cycle), within the scan ports' 5 ns
  input budget of that cycle's start;
- a pattern is: dead cycle with ``scan_en`` rising, the load's shift cycles,
  dead cycle with ``scan_en`` falling, the capture cycle, dead cycle with
  ``scan_en`` rising, the unload's shift cycles (overlapped with the next
  load);
- a capture cycle pulses one domain, ``clk``, ``ring_clk`` or ``tck``, since
  the domains are asynchronous in function and their trees are not balanced
  to one another.

It costs three dead cycles a pattern, 1,180 tester cycles in place of 1,177.

The exception and its assertion
-------------------------------

After a dead cycle a rising-edge register first samples the changed
``scan_en`` one period after the change, as the default check assumes, and a
falling-edge register one and a half periods after it, since the dead cycle
has no falling edge. ``scripts/flat_timing.tcl`` therefore sets, in ``shift``
only and only in flat timing:

.. code-block:: tcl

  set_multicycle_path -setup 2 -end -from [get_ports scan_en] -to $falling_pins
  set_multicycle_path -hold 1 -end -from [get_ports scan_en] -to $falling_pins

with ``$falling_pins`` the two pins named in the script,
``u_tap/tdo$_DFF_N_/SE`` and ``u_tap/tdo_en$_DFF_N_/SE``. The script lists
every scan enable pin of an ``SDFL`` register and fails if that list is not
exactly the named one (bad input in ``make measure-fails``: an exception that
names ``tdo`` alone fails with ``FAIL: falling-edge scan registers: 2 found
..., the exception names 1``). Hold stays at the default edge: its slack is
the same as without the exception.

The exception rests on the protocol monitor of the gate-level scan test
(``tests/scan_shift_tb.sv``, described in ``tests/README.rst``), which drives
``scan_en`` as a port by the protocol and fails a run in which ``scan_en``
changes in a cycle with a clock pulse or later than 5 ns into a dead cycle.
The bench drives the changes at 0, 2.5, 5.0, 1.25 and 3.75 ns into their dead
cycles. ``make gatesim-fails`` runs three drivers that break the protocol,
each refused with one line:

.. code-block:: text

  scan protocol: scan_en changed 6.000 ns into dead cycle 2, after its 5.0 ns window
  scan protocol: scan_en changed 1.000 ns into cycle 8290, in which clk ring_clk tck pulsed
  scan protocol: scan_en changed 2.500 ns into cycle 8292, in which tck pulsed

At the engine the bench then runs seven patterns of load, capture with
``tck`` alone and unload. The unload compares every ``clk`` and ``ring_clk``
register with what was loaded, and ``tdo`` and ``tdo_en`` with a prediction
from the test port's RTL, which applies the capture cycle's rising edge to the
whole ``tck`` domain before the falling-edge registers sample. The patterns
give both registers 1 and 1 (Shift-DR and Shift-IR held), 0 and 0 (Shift-DR
left with ``tms`` at 1, and Test-Logic-Reset forced by ``tms`` history), and 0
and 1 (a data bit of 0 in Shift-DR). The other 178 ``tck`` registers are not
compared. A netlist whose ``tdo`` register has its data input tied to 0 fails
with ``chain 6 pattern 0: u_tap/tdo$_DFF_N_ holds 0 after the capture,
expected 1``.

Before and after
----------------

.. list-table:: ``scan_en`` to the two falling-edge registers in ``shift``, slack in ps, rise / fall of ``scan_en`` (flat timing; R20 without the exception, R22 with it, on the same layout)
   :header-rows: 1

   * - pin and check
     - R20 slow
     - R20 fast
     - R22 slow
     - R22 fast
   * - ``tdo_en`` setup
     - -693.6 / -676.3
     - -440.5 / -440.7
     - +9,306.4 / +9,323.7
     - +9,559.6 / +9,559.3
   * - ``tdo`` setup
     - -587.6 / -575.6
     - -379.9 / -378.7
     - +9,412.4 / +9,424.4
     - +9,620.1 / +9,621.3
   * - ``tdo_en`` hold
     - met (not listed)
     - met (not listed)
     - +5,448.4 / +5,462.2
     - +5,284.1 / +5,297.7
   * - ``tdo`` hold
     - met (not listed)
     - met (not listed)
     - +5,354.8 / +5,371.8
     - +5,231.7 / +5,242.8

Each setup slack moved by exactly one period, 10,000 ps, as the exception
intends. R20's report listed only the worst hold over all pins; the hold of
these two pins stands at the default edge, half a period before the launch,
in both runs. Every other scan enable pin keeps its single-period check: in
R22 setup +3,960.9 ps (slow) and hold +92.6 ps (fast, as in R20) over all
38,238 pins, and the whole of flat timing of ``shift`` passes at both corners
(setup +977.1 ps slow, hold +10.9 ps fast).

Capture timing
--------------

Constraints gain mode ``capture``: the 10 ns tester clock on each pin,
``test_mode`` 1, ``scan_en`` 0, and the three clocks logically exclusive, as
the protocol pulses one domain a capture cycle. The test port's outputs keep
no budget there: their budget counts from the falling edge of their own 20 ns
clock and cannot fit the 10 ns tester clock (with it, ``tdo_en`` missed setup
by 391.1 ps on R20's layout; this is the bad input of ``make measure-fails``
for the capture check), and a capture pattern reads the two registers through
the chain, not at the pins. Every other functional port keeps its budget.
Flat timing judges setup and hold at both corners for each domain pulsed
alone, across the hierarchy, and then reports without a verdict what pulsing
all three together would break.

In R22, every path within a domain passes at both corners:

.. list-table:: Flat timing of mode ``capture`` (run R22), worst slack in ps
   :header-rows: 1

   * - domain pulsed alone
     - endpoints
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
   * - ``clk``
     - 78,309
     - +977.1
     - +1,076.9
     - +35.3
     - +10.9
   * - ``ring_clk``
     - 928
     - +4,821.1
     - +4,891.6
     - +40.2
     - +13.1
   * - ``tck``
     - 360
     - +434.0
     - +689.4
     - +47.0
     - +18.6

The worst ``tck`` setup path runs from ``tdi`` (input budget 9 ns of the test
port's own clock, kept in capture) to ``u_tap/data_shift[52]``. For the
record only, with all three clocks pulsed together on one edge, 443 endpoints
have a hold path from another domain and 279 of them would fail: 278 from
``ring_clk`` into ``clk`` (worst -153.6 ps slow, -135.0 ps fast, at the
commit staging registers) and one from ``tck`` into ``clk`` (the memory test
request synchronizer, -129.4 / -107.5 ps). These are the asynchronous
crossings, whose trees are not balanced to one another; the one-domain rule
of the protocol keeps them out of every capture.

Hand-off: the commit and the GDS
--------------------------------

The manifest names the commit and lists every file in which the checkout
differs from it, with its SHA-256 sum; the check fails on any difference but
the run table ``runs/signoff.csv``, which a recorded sign-off run rewrites.
``make handoff-fails`` shows it failing on a checkout with ``flow/handoff.mk``
changed (``FAIL: the checkout differs from commit ...: flow/handoff.mk
(modified), which nothing explains``), on a checkout outside git, and on a
dated GDS.

Both levels' GDS are now written without the dates of their library and
structure headers: the stream step writes a dated file, and
``scripts/gds_no_dates.py`` writes it again with zero dates once KLayout's
layout comparison finds the two the same. A probe checkout of 8e8adff built
both levels from an empty folder (390 s; its final DEFs, netlists and
parasitics equal R20's) and streamed both GDS. The checkout was then brought
to 522e53e, which changes only the manifest script, both GDS files were
deleted and streamed again, and R22 streamed them in its own clean build of
522e53e. All three gave the same bytes:

.. code-block:: text

  506de3ee834da329f0196fb1393358cecc5a7e5939e9d9016ab0cfaa092afc4c  mapping_slice final.gds (probe, probe again, R22)
  6d187d8718560e76912717df47c940f07e8957e768c58ef761898748eb43c2f0  mapping_engine final.gds (probe, probe again, R22)

On the probe's build, ``make handoff`` at 8e8adff stopped at
``handoff_manifest: mapping_slice/mapping_slice_capture.sdc: no view of that
name``, since the manifest's list of views lacked the new mode. Commit 522e53e
added it, and the probe's ``make handoff`` and ``make handoff-fails`` then
passed, the latter with every bad input failing as it must.

R22: one make signoff from a clean checkout
-------------------------------------------

``make signoff SIGNOFF_RECORD=--record SIGNOFF_RUN=R22 THREADS=8 CORES=0-7``
ran from a fresh clone of commit 522e53e with an empty build folder, from
21:58 to 23:48 UTC (6,599 s), unattended. An earlier start at 8e8adff was
stopped four minutes in, once the probe's hand-off had shown the manifest's
missing view; its build folder was emptied.

.. code-block:: text

  build both levels to GDS: 401 s, exit 0
  gate-level checks: 137 s, exit 0
  drop runs mapping_slice: 1207 s, exit 0
  sign-off mapping_slice: 2291 s, exit 0
  drop runs mapping_engine: 1190 s, exit 0
  measurements: 522 s, exit 0
  hand-off views: 219 s, exit 0
  sign-off mapping_engine: 3907 s, exit 0
  make signoff: every step ran; see each sign-off verdict above

- Slice: **SIGNOFF PASS**, 27 checks passed; lock, frozen, antenna, rebuilt,
  levels, faults and record not applicable (``runs/excerpts/mapping_slice_whole.txt``).
- Top: **SIGNOFF PASS**, 28 checks passed; lock, frozen, antenna, rebuilt,
  faults and record not applicable (``runs/excerpts/mapping_engine_whole.txt``).
- ``--record`` wrote ``runs/signoff.csv`` again, and it equals the committed
  record of R20 byte for byte: every figure that the command records is
  unchanged (setup +0.079 / +0.126 ns, hold +0.009 / +0.010 ns, coverage,
  mutants, power, drop and the bench's figures). The checkout therefore
  stayed equal to its commit, and the manifest says so.
- Own checks (``runs/excerpts/measure_r22.txt``): every report passes,
  flat timing of ``func``, ``bist``, ``shift`` and ``capture`` at both
  corners (``runs/excerpts/flat_shift_slow_r22.txt`` and
  ``flat_capture_slow_r22.txt``), clock insertion 464.4 / 488.4 ps and skew
  67.5 / 73.6 ps at the slow corner, clock-path slew 88.2 ps, SLVT, both
  outlines, and the drop budget, (1.494% + 0.260%) x 1.25 = 2.192% on VDD and
  (1.427% + 0.388%) x 1.25 = 2.269% on VSS. Gate-level: scan under the
  protocol with the seven capture patterns, reset, memory test, all passing.
- After R22, ``make gatesim-fails`` and ``make measure-fails`` ran on its
  final netlists, parasitics and reports, and every bad input failed as it
  must, the new ones included (the three protocol faults, the tied ``tdo``
  input, the exception that names one register, capture with the test port's
  own output budget).

Comparison with R20
~~~~~~~~~~~~~~~~~~~

The final databases, DEFs, netlists and parasitics of both levels, and the
slice's LEF and timing views, have the same SHA-256 sums in R22 as in R20
(for example the slice's ``final.def`` 442b090dee97..., the top's
18f397b086e9...). Of the hand-off views listed in R20's manifest, every one
has the same size and SHA-256 sum in R22's
(``runs/excerpts/handoff_manifest_r22.txt``) except the two GDS files. Those
hold R20's layout: KLayout's layout comparison in ``scripts/gds_no_dates.py``
found the same cells, shapes and instances at both levels (slice 196 cells,
402,806 shapes, 482,996 instances; top 255 cells, 876,958 shapes, 1,179,648
instances), and a per-layer XOR of the flat layouts, run by hand, found no
difference on any layer (0 polygons). R22 adds the two constraints of mode
``capture``, 26 views in all. The layouts are unchanged.

R23: release runs
~~~~~~~~~~~~~~~~~

After R22, ``signoff run signoff/NAME.toml --release -j 14`` ran at each
level, one after the other, in R22's checkout and on its build, each with its
own ``--out``: the slice from 23:49 to 00:11 UTC (1,337 s) and the top from
00:11 to 01:01 (2,970 s). Both ended in **SIGNOFF PASS**: the slice with 28
checks and the top with 29, the record check included (21 and 22 figures
compared with R22's record); lock, frozen, antenna, rebuilt, faults (and at
the slice levels) not applicable. Excerpts:
``runs/excerpts/mapping_slice_release.txt`` and
``runs/excerpts/mapping_engine_release.txt``. A partial sign-off run of
another checkout ran at low priority beside the top's release run; it shared
the cores, not the build.

