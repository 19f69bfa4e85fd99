# Address pseudonym mapping engine

The engine replaces the source and destination IPv4 addresses of each 128-bit AXI4-Stream descriptor
with 24-bit pseudonyms, one a cycle at 850 MHz, and gives an address the same pseudonym for as long
as its table entry lives. Four identical slices, each a hardened partition of forward and reverse
cuckoo tables (one 256x64 SRAM a way and side), sit under a top that holds the slice hash, the
crossbars, a 128-entry reorder buffer, the mapping log, a configuration ring and an IEEE 1149.1 test
port. It is built in ASAP7 with full scan and March C- memory test on every macro. One RTL gives two
products, chosen by `PRODUCT`: the **six-way engine** (`w6`, the default, 52 macros) and the
**four-way derivative** (`w4`, 36 macros). Only the sizing file (`rtl/sizing/`), the outlines and
the bump map differ.

![six-way top routed in run R27: four slices along the north, shared logic in the south band](runs/pictures/mapping_engine_routed.png)

The documents are the [specification](doc/plan.rst), the [interface](doc/interface.rst), the
[integration notes](doc/integration.rst), the [release notes](doc/release_notes.rst), the
[gate-level checks and test notes](tests/README.rst) and the [run records](runs/README.rst).

## Targets and measured results

Six-way engine: run R49 (commit 3ec12c5, `make signoff` from a clean checkout and an empty build
folder, fill cap 13/16) signed off the slice; its top missed the own clock-slew check and its whole
run was stopped, as was that of R51, the top laid out again with its far clock gates as ICGx2
(f05ad4d). R52 is the top laid out at commit 9fd3d0a on R49's slice, with its gated clock trees'
cells at most 60 um apart: the own clock-slew and clock-tree checks pass, and the layout has not
been judged by sign-off or by the other own checks. The six-way top is not signed off.
Derivative: run R50, `make signoff-w4` from a clean checkout of 85ef400 (fill cap 11/16; make built
both levels to GDS in its empty build folder first), with the top's whole run made again on the same
build once its bump map had been written from its grid (commit 916fbb6). No release run has been
made on these layouts.

| target | limit | six-way engine | four-way derivative | source |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV | 1.176 ns | slice +0.050 ns, top not judged | slice +0.031, top +0.126 ns | sign-off |
| hold, also at FF, SRAM hold checks grown by 10% | 0 ns | slice +0.012 ns, top not judged | slice +0.013, top +0.010 ns | sign-off |
| flat timing across the hierarchy, every mode, SS and FF | 0 ps | not judged on R52 | setup +91.1, hold +10.7 ps | own |
| scan capture, each clock domain alone | 0 ps | not judged on R52 | setup +518.0, hold +10.7 ps | own |
| clock-path transition, every mode and corner | 100 ps | slice 52.5 ps (R49), top 74.6 ps (R52) | 82.6 ps | own |
| core insertion delay and skew across the hierarchy, SS | 600 ps, 100 ps | 507.0 and 68.0 ps (R52) | 483.5 and 73.3 ps | own |
| SLVT share | 28% | not judged on R52 | 3.20% | own |
| slice outline | 1:1.4, 53% | 1:1.4008, 53.32% (R49's slice) | 1:1.4009, 53.36% | own |
| top outline and channels | about 2:1, 10 um | not judged on R52 | 1.9996:1, 8.964 um | own |
| die area at RTL freeze | goals | slice 25,617 um2, top not judged | slice 19,849, top 133,782 um2 | sign-off goals |
| static drop, slice and top shares | 0.4%, 2.0% | slice 0.34%, top not judged | slice 0.31%, top 1.37% | sign-off |
| static drop, both levels, 1.25x the worse of storm and shift | 3% | not judged on R52 | 2.04% | own |
| throughput: workload, busy server, busy pair, each alone and among other traffic (hot run), on sign-off's stream | 1.0 descriptor a cycle | 1.0 each | 1.0 each | sign-off bench |
| throughput up to the fill cap, 250 streams, each address new with probability 1/8 | 1.0 in every cycle | 250 of 250 at 13/16 | 250 of 250 at 11/16 | own (make fill-cap at 8e0d67c) |
| hit latency | 16 cycles | 15 | 15 | sign-off bench |
| insert cost over the last eighth of the fill | 8 SRAM cycles | 1.946 | 2.054 | sign-off bench |
| coverage, lines and branches | 90% | slice 99.3/99.2%, top not judged | slice 99.3/99.2%, top 99.3/96.3% | sign-off |
| mutants, all and control, by the design's own bench | 85%, 70% | slice 100/95%, top not judged | slice 100/100%, top 80.0/90% (top FAILS the 85% bar) | sign-off |
| scan chains | 32, 1.05 of the mean | 1,174 to 1,176 cycles (R49) | 1,135 to 1,137 cycles | own |
| capture of every domain against the RTL, final netlists | 0 wrong bits | 0 of 1,924,560 (R49) | 0 of 1,860,336 | own |
| memory test through the test port, final netlist | every macro | 52 of 52 (R49) | 36 of 36 | own, sign-off gatesim |
| DRC and LVS | no error beyond a stock block's | slice clean, top not judged | clean at both levels | sign-off |

The six-way figures marked R49 come from R49's build, whose top was laid out again since.

## Building and testing

| | six-way engine | four-way derivative |
|---|---|---|
| both levels to GDS, pictures, hand-off | `make` | `make PRODUCT=w4` |
| whole sign-off from a clean checkout | `make signoff` | `make signoff-w4` |
| build folder and configurations | `build/`, `signoff/mapping_{slice,engine}.toml` | `build/w4/`, `signoff/mapping_{slice,engine}_w4.toml` |
| own checks | `make gatesim measure handoff fill-cap proofs` | the same with `PRODUCT=w4` |
| bad inputs, which must fail | `make gatesim-fails measure-fails handoff-fails fill-cap-fails proofs-fails bench-fails` | the same with `PRODUCT=w4` |
| stages outside the build | revision B of Release 1.1 (`flow/revision_b.mk`, `eco/`) runs at commit 55da122, on a build of Release 1.1 | the top's ECO stage of run R50 (`tools/top_eco.mk`, `flow/mapping_engine/eco.tcl`) and `top-eco-fails` run at commit 7fc1c3e |

CI (`.ci/run`) calls `make ci`: sign-off's lock, design, bench, coverage and mutant checks of the
six-way engine and the lock, design and bench checks of the derivative at both levels, the slice's
flow through placement with its floorplan and scan check and its equivalence to the RTL, and the
early constraint checks. A whole sign-off writes each step's wall time to `signoff/steps.txt` in its
build folder and fails at the end if any step failed. `SIGNOFF_RECORD=--record` renews
`runs/signoff.csv`.

The project needs the installed `signoff` command, which is its sign-off: only its SIGNOFF PASS
counts as signed off. Where the command cannot serve a check, the check is listed in
`signoff/pending` with a reason that starts with `tool:`, and the smallest own check takes its
place; no such row stands. The design tools, the step that each runs and their versions are in
[tools/README.rst](tools/README.rst). OpenROAD, KLayout, Yosys with SBY, the ASAP7 kit of
OpenROAD-flow-scripts in `$FLOW_HOME` and rumur (`make model`) are needed too.

## Releases

| release | commit | product | whole run | release runs |
|---|---|---|---|---|
| 1.4 | a51d39e | four-way derivative at its fill cap of 12/16 | R41: SIGNOFF PASS at the slice (27 checks) and the top (28) | R42 (slice, 28), R43 (top, 29) |
| 1.3 | a0960c1 | four-way derivative | R37 | R38, R39 |
| 1.2 | 359ec59 | six-way engine, revision B of the top | R31 | R32 |
| 1.1 | 57b0553 | six-way engine | R27 | R28, R29 |
| 1.0.1 | 522e53e | six-way engine | R22 | R23 |

The [release notes](doc/release_notes.rst) give what each release changed and how it was judged.

## Status

This layout of both products mends three faults of the released designs:

- A busy address or a busy pair of one slice among other traffic no longer loses input cycles to
  its own lookups: the slice's recent-mapping store replaces its least recently used entry and a
  hit refreshes it, and when the store answers the head of the request queue, the mapping request
  behind it takes the way read of that cycle (*Mapping engine specification*, Recent-mapping store
  and Credits, where the credit budget is derived again). The bench's hot run now holds a busy pair
  with another descriptor of its slice in every 64th or 8th cycle, a busy pair in 95% of
  descriptors among random ones, and a busy server among random clients with and without clusters
  in its slice; each failed before the mend and passes after it on sign-off's stream.
- The fill caps are set so that every stream of `make fill-cap`, 250 a product, takes one
  descriptor a cycle up to the cap: 13/16 (1,248 entries a slice) in the six-way engine and 11/16
  (704) in the derivative. At the former caps, 14/16 and 12/16, 9 and 1 of the 250 streams lost
  cycles.
- The slice's SRAM hold checks grow by 10% as the specification's derate says
  (`set_timing_derate -early 1.10 -cell_check`), as the top's register files' already did.

The six-way engine is therefore a new layout and not a metal-only change of Release 1.1; `make
signoff` signs off its two levels and no longer builds revision B (Building and testing).

**Open, six-way engine.**

- The top is not signed off. The slice's new views moved the top's placement, and the input
  stage's gated clock branch spread over about 230 um: one BUFx24 drove ten leaf buffers up to 110
  um to either side at 106.5 ps (R49), and 108.8 ps with the far clock gates as ICGx2 (R51), against
  100 ps. A clock-wire repair after both trees fixed the slew but broke skew (190.6 ps) and
  insertion (600.1 ps); the flow now keeps the gated trees' cells at most 60 um apart in the
  six-way top (R52: slew 74.6 ps, skew 65.0 ps, insertion 507.0 ps, flow report setup +0.116 ns and
  hold +0.008 ns). R52 needs the top's whole sign-off run and the other own checks, then `make
  signoff` from a clean checkout.

**Open, four-way derivative.**

- R50's top is SIGNOFF FAIL on the mutant check alone (24 of 30, bar 26; 27 checks passed): new
  survivors 13 (`swap` without `!hold`) and 21 (the recent store's entry 0 left valid by a reset or
  commit) need better tests, then the top's whole run again. Its slice is SIGNOFF PASS (27 checks).

**Open, both products.**

- No release run (`--release`) has been made on R49's or R50's build, so the released designs stay
  Release 1.4 (the derivative at 12/16) and Release 1.2 (the six-way engine's revision B), which
  hold the three faults above; the layouts of R49 and R50 are candidates.
- Busy traffic still loses a cycle now and then at an outer slice. On 72 more streams of the hot
  run than sign-off's (two simulators, seeds 1 to 24 and 1 to 12, both products), 5 lost 1 or 2
  cycles: the busy pair in 95% of descriptors at slice 0 in two, the clustered busy server at slice 3
  in three. With a busy pair in 80% of descriptors, slice 0 lost 1 or 2 cycles of 20,000 in four of
  five streams and slice 1 none. *Credits* derives this: 24 credits leave room for two delayed
  requests beside a busy pair at an outer slice. Each further credit costs three queue entries in
  every slice, about 100 um2 of its outline, against 183 um2 left under the slice's die area goal
  (25,617 of 25,800 um2 in R49), and the budget stays at 24.
- Six-way slice mutant 90 (`swap` without its `!next_recent` term, so a second request that the
  store knows also takes a way read) survives the bench; control mutants are 19 of 20 (R49). Its results are equal;
  a busy pair with a new address of its slice in every 16th, 8th or 4th descriptor did not tell it
  apart, and no test that does has been found.
- Sign-off's equivalence check at the slice rests 109 of its 23,446 compare points, the second
  lane's registers, on 20,000 random cycles; `make slice-equivalence` proves the slice's netlist
  equal to the RTL.
- `make fill-cap` judges each stream from 600 cycles after the input opens, not from its first
  cycle.
- The proof of mutant 109 (the recent store as it was) runs only at commit 55da122; the six-way
  proof of mutant 99 took 999 s of its 1,200 s limit.
- The top mutants below are those of the draw on Release 1.4's RTL (R45 to R47, R41 to R43); on the
  present RTL the six-way top's mutant check has not run, and the derivative's top (R50) caught 24 of 30 and 18 of 20, below the bar of 26 of 30: new survivors 13 (`swap` without `!hold`) and 21 (the recent store's entry 0 valid after a reset or commit) beside 6, 18, 24, 28, 92 and 99, so R50's top is SIGNOFF FAIL on mutants alone (27 checks passed) and CI's mutant check of the six-way top, not run on this RTL, may fail too.
- Mutant 99 (the forward table's read flag without its reset) survives the bench: a directed trace
  shows a different slice output only after a commit that breaks the drain rule, which the engine
  does not give (`make forward-trace`). `make proofs` proves the slice equivalent under that rule
  with `scan_en` at 0; the rule's form at the slice's ports is argued from the engine's commit
  sequence, not proved. Mutant 28 is bounded, not caught. Mutant 22 is proved only under the rule
  that the host makes no request during a run.
- The workload run reports its rate but fails only through the top's sign-off goal on sign-off's own
  stream; the other seeds are judged by `make fill-cap`.
- The test port's falling-edge registers meet `scan_en` only under the scan protocol, and capture is
  timed with the three domains exclusive: pulsed together, 279 of 443 endpoints would miss hold
  (run R22).
- The capture check keeps queue pointers and way numbers in range in its random states, which rests
  on a reading of the RTL, and cannot tell apart two registers that hold their value in every
  capture and feed nothing else.
- Skew is judged at each pin's latency midway between early and late. The flow repairs the top's
  output hold with minimum output delays 50 ps below the constraints'. The top's drop counts each
  slice at its workload power also in scan shift.
- The SRAMs have typical-only timing and no layout, so every figure that involves them is an
  estimate. DRC reads a sample of windows, and LVS traces metal and vias to the cells' pins without
  device extraction, since the kit has no LVS deck.
- The test port has no boundary-scan register, its manufacturer field is 0, and opcode `0000`
  selects `BYPASS`. The top's GDS holds the cells shared with the slices twice.
