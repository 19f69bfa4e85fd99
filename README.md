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

Six-way engine: run R45 (commit 8a35bfc, `make signoff` from a clean checkout with the bench of
Release 1.4), whose layouts have Release 1.1's checksums (run R27, commit 57b0553), so every layout
figure equals R27's and R31's; release runs R46 (slice) and R47 (top) on its build. Revision B gives
the same figures apart from its changed paths (release notes). Derivative: run
R41 (commit 289a3a9, `make signoff-w4` from a clean checkout, fill cap 12/16); its mutant figures
are those of the release runs R42 (slice) and R43 (top) on R41's build with the bench of Release 1.4.

| target | limit | six-way engine | four-way derivative | source |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV | 1.176 ns | slice +0.074, top +0.165 ns | slice +0.049, top +0.145 ns | sign-off |
| hold, also at FF | 0 ns | slice +0.010, top +0.010 ns | slice +0.008, top +0.009 ns | sign-off |
| flat timing across the hierarchy, every mode, SS and FF | 0 ps | setup +101.8, hold +11.0 ps | setup +83.9, hold +9.4 ps | own |
| `scan_en` in shift under the scan protocol, every scan enable pin | 0 ps | setup +3,986.1, hold +67.3 ps | setup +4,075.2, hold +73.7 ps | own |
| scan capture, each clock domain alone | 0 ps | setup +500.5, hold +11.0 ps | setup +497.3, hold +9.4 ps | own |
| clock-path transition, every mode and corner | 100 ps | 95.4 ps | 81.5 ps | own |
| core insertion delay | 600 ps | 499.0 ps | 481.8 ps | own |
| core skew across the hierarchy | 100 ps | 71.4 ps | 55.9 ps | own |
| SLVT share | 28% | 3.93% | 2.78% | own |
| slice outline | 1:1.4, 53% | 1:1.3999, 53.32% | 1:1.3995, 53.42% | own |
| top outline and channels | about 2:1, 10 um | 1.9989:1, 8.856 um | 1.9998:1, 8.802 um | own |
| die area at RTL freeze | goals | 25,560 and 169,023 um2 | 19,739 and 132,959 um2 | sign-off goals |
| static drop, slice and top shares | 0.4%, 2.0% | 0.39%, 1.50% | 0.29%, 1.48% | sign-off |
| static drop, both levels, 1.25x the worse of storm and shift | 3% | 2.27% | 2.20% | own |
| throughput for addresses spread at random over the slices (workload), with one busy address or busy pair of one slice among them (busy server, busy pair), and slower where one slice needs more than one table lookup a cycle | 1.0 descriptor a cycle | 1.0 each | 1.0 each | sign-off bench |
| throughput up to the fill cap over eleven seeds, each address new with probability 1/8, independently, and otherwise a known one chosen at random | 1.0 | 10 of 11 (seed 3: 0.9999) | 11 of 11 | own (R45, R41) |
| hit latency | 16 cycles | 15 | 15 | sign-off bench |
| insert cost over the last eighth of the fill | 8 SRAM cycles | 2.635 | 2.435 | sign-off bench |
| coverage, lines and branches | 90% | slice 99.3/99.1%, top 99.2/96.2% | slice 99.3/99.1%, top 99.2/96.2% | sign-off |
| mutants, all and control, by the design's own bench | 85%, 70% | slice 100/100%, top 90/90% | slice 100/100%, top 86.7/90% | sign-off |
| scan chains | 32, 1.05 of the mean | 1,174 to 1,176 cycles | 1,134 to 1,136 cycles | own |
| capture of every domain against the RTL, final netlists | 0 wrong bits | 0 of 1,923,728 | 0 of 1,859,504 | own |
| memory test through the test port, final netlist | every macro | 52 of 52 | 36 of 36 | own, sign-off gatesim |
| DRC and LVS | no error beyond a stock block's | clean at both levels | clean at both levels | sign-off |

## Building and testing

| | six-way engine | four-way derivative |
|---|---|---|
| both levels to GDS, pictures, hand-off | `make` | `make PRODUCT=w4` |
| whole sign-off from a clean checkout | `make signoff` (revision B included) | `make signoff-w4` |
| build folder and configurations | `build/`, `signoff/mapping_{slice,engine}.toml` | `build/w4/`, `signoff/mapping_{slice,engine}_w4.toml` |
| own checks | `make gatesim measure handoff fill-cap proofs` | the same with `PRODUCT=w4` |
| bad inputs, which must fail | `make gatesim-fails measure-fails handoff-fails fill-cap-fails proofs-fails bench-fails` | the same with `PRODUCT=w4`, and `top-eco-fails` |
| revision B | `make revision-b`, on a build of Release 1.1 | none |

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

Release 1.4 closes the tests of both products: the slice's last mutant survivors are caught by the
design's own bench, mutants 11 (6 in the derivative), 22, 109 and 17 are proved equivalent
(`make proofs`), mutant 28 is bounded by an assertion under *Mapping engine interface*, Commit, every
clock domain's capture is simulated on the final netlists against the RTL through the hand-off's
chain order view, and the scan protocol monitor judges `scan_en` in every cycle. Mutant 99 is
proved equivalent at the slice under the commit rule (`make proofs`). The derivative's fill cap
moved to 12/16 and it was laid out and signed off again (R41). Revision B's scratch route now keeps
the clock nets' double spacing (R44), and the six-way engine with that revision B was judged by one
clean `make signoff` (R45) and release runs (R46 to R48).

**Open, six-way engine.**

- `signoff/pending` lists `fill_cap_w6`: at its cap of 14/16 the workload lost one cycle on seed 3
  of eleven (R40, again in R45); every seed passes at 13/16. Moving the cap changes the six-way
  netlist and the base of revision B, and was not done, so `make fill-cap` and `make signoff` fail
  on it.
- R45, the clean `make signoff` with the bench of Release 1.4, gave SIGNOFF PASS at the slice (27
  checks), the top (28) and revision B's top (29, its route of R44), with every other step passing;
  it ended failed on the fill cap step alone. The release runs on its build passed: R46 (slice, 28
  checks), R47 (top, 29) and R48 (revision B's top, 30). Because `make signoff` does not pass end
  to end, the six-way engine is not released again, and Release 1.2 stays the released revision B.
- The worst clock-path slew is 95.4 ps of 100 ps, at a log arbiter's ICGx1 25.6 um from its branch's
  root buffer; the derivative's ICGx2 rule is off for the six-way to keep Release 1.1's layout.
- The top holds 2,627 hold buffers, about 719 of which could go with 10 ps of margin (an estimate).
- Revision B's reference netlist for equivalence was never laid out, and its difference from the
  base's was not traced.

**Open, both products.**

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
