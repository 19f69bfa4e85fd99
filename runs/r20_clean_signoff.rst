R20: one make signoff from a clean checkout
===========================================

``make signoff SIGNOFF_RECORD=--record SIGNOFF_RUN=R20 THREADS=8 CORES=0-7``
ran from a fresh clone of commit 8fbaff5 with an empty build folder, from
16:37 to 18:34 (7,014 s) UTC, unattended. It built both levels to GDS, ran the sign-off
command's whole run at each level (slice first), its power and drop runs of
the insert storm and of scan shift at each level, the own gate-level checks,
the own measurements and the hand-off views. The final DEFs equal those of the
probes R18 (slice) and R18b (top), built from the same scripts in the working
checkout.

An earlier start at the same commit, with ``--record --release``, built both
levels (336 s) and stopped at the slice's whole run with ``SIGNOFF ERROR: CI
and releases compare figures with the record; write it in a run of your own``.
It was stopped, the build folder emptied, and R20 started again without
``--release``.

Wall time by step
-----------------

.. code-block:: text

  build both levels to GDS: 336 s, exit 0
  gate-level checks: 95 s, exit 0
  drop runs mapping_slice: 1172 s, exit 0
  sign-off mapping_slice: 2361 s, exit 0
  drop runs mapping_engine: 1187 s, exit 0
  measurements: 382 s, exit 2
  hand-off views: 177 s, exit 0
  sign-off mapping_engine: 4317 s, exit 0
  whole make signoff: 7014 s, exit 2 (failed: measure)

The steps in one block ran side by side: the slice's whole run with its drop
runs and the gate-level checks, then the top's whole run with its drop runs,
the measurements and the hand-off views.

Sign-off
--------

Slice: **SIGNOFF PASS**, 27 checks passed, six not applicable (lock: the
clean clone has no locked limits beside it; frozen, antenna, rebuilt, levels,
faults, record). Setup +0.079 ns at the slow corner, hold +0.009 ns at the
fast one, in every mode; port skew 11.3 ps; clock slew 37.0 ps at typical;
57.8 mW at the workload; drop 0.26% on VDD and 0.39% on VSS against 0.4%; no
DRC marker beyond the stock rules in the 54 of 266 windows read; LVS clean;
99.3% of lines and 99.1% of branches covered; mutants 100% and 100% (96.7% of
all by the engine's bench alone, the share that binds at a release).

Top: **SIGNOFF PASS**, 28 checks passed, six not applicable (lock,
frozen, antenna, rebuilt, faults, record). Setup +0.126 ns and hold +0.010
ns in every mode and corner; port skew 30.4 ps at the functional ports (limit
58.8 ps); clock slew 36.4 ps at typical; 264.7 mW with the four slices at
their workload power; drop 1.49% on VDD and 1.43% on VSS against 2.0%, from
the bumps; DRC: no marker beyond the 14 rules that stock blocks break, in the
354 of 1,770 windows read, so M7.W.2 of R16 is gone; LVS clean; equivalence,
RTL match, crossings (11 of 11), gate-level runs (24 of 24); 99.2% of lines
and 96.2% of branches covered; mutants 27 of 30 and 18 of 20 (two more proved
equivalent by the command); levels and goals (die 169,023 um2 against the
outline goal of 170,700) pass. The five survivors are 11, 22, 28, 99 and 109,
read in run record R19.

Excerpts: ``runs/excerpts/mapping_slice_whole_r20.txt`` and
``runs/excerpts/mapping_engine_whole_r20.txt``; the release runs R21 in ``runs/excerpts/*_release_r21.txt``.

Drop runs
---------

.. list-table::
   :header-rows: 1

   * - level and run
     - power, mW
     - drop VDD
     - drop VSS
   * - slice, storm
     - 56.9
     - 0.260%
     - 0.388%
   * - slice, shift (10 ns)
     - 32.1
     - 0.141%
     - 0.138%
   * - top, storm
     - 263.2
     - 1.494%
     - 1.427%
   * - top, shift (10 ns)
     - 244.1
     - 1.467%
     - 1.426%

Budget at 1.25 times the worse of storm and shift: VDD (1.494% + 0.260%) x
1.25 = 2.192%, VSS (1.427% + 0.388%) x 1.25 = 2.269%, against 3%. The top's
share stays under its 2.0% with the M7 straps of 0.544 um every 2.7 um. In the
top's runs each slice draws its whole run's 57.8 mW, also in shift.

Own checks
----------

- Gate-level: scan shift through 8 chains of 931 to 932 cycles and 32 of 1,174
  to 1,176 (longest 1.001 of the mean), four-state reset at both levels, March
  C- through the test port on all 52 macros of the final netlists: all pass.
- Flat timing across the hierarchy: setup +81.9 ps (slow), hold +10.9 ps
  (fast), in every mode; slice edges +185.7 ps setup, +31.8 ps hold; in shift
  +4,338.8 ps setup and +31.8 ps hold on the slice edges.
- ``scan_en`` in shift, both edges, to 38,238 scan enable pins: hold +92.6 ps
  (fast), +143.1 ps (slow); setup fails on two pins, the test port's
  falling-edge registers, -693.6 ps (slow) and -440.5 ps (fast) at
  ``u_tap/tdo_en``, with ``u_tap/tdo`` likewise. The cause is in run record
  R18. This is the only own check that fails, and ``make signoff`` ends with
  ``failed: measure``.
- Clock-path transition against 100 ps, every mode and corner: worst 88.2 ps
  (slow), 70.7 ps (fast).
- Insertion 464.4 / 488.4 ps and skew 67.5 / 73.6 ps at the slow corner (rise
  / fall); 319.6 / 343.5 ps and 56.3 / 63.8 ps at the fast one.
- SLVT 3.55% of 149,047 standard-cell instances; slice core 1:1.3999 at
  53.32%; top 1.9989:1 with 8.856 um channels.
- Hand-off: 24 views listed with size and checksum in the manifest (run R20,
  commit 8fbaff5, marked dirty because the run's ``--record`` had rewritten
  ``runs/signoff.csv`` in that checkout, the only change), and the hand-off
  check passed.

Release runs
------------

After R20, ``signoff run signoff/NAME.toml --release -j 14`` ran at each
level, one after the other, in the same checkout and on the same build, with
the figures that R20 had recorded: the slice from 18:35 (1,336 s) and the top
after it (2,868 s). Both ended in **SIGNOFF PASS**: the slice with 28 checks,
the top with 29, the record check included, and lock, frozen, antenna,
rebuilt, levels (slice) and faults not applicable. At a release only the
engine's bench counts for the slice, and it caught 96.7% of all mutants and
100% of control ones. An earlier start of ``make signoff`` with ``--record``
and ``--release`` together is described above; the command takes the record
and the release in runs of their own.
