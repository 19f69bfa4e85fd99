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
[integration notes](doc/integration.rst) and the [release notes](doc/release_notes.rst).

## Targets and measured results

### Six-way engine (Releases 1.1 and 1.2)

Figures from run R27 (commit 57b0553, Release 1.1, clean checkout, spare cells in both levels). Run
R31 (commit 359ec59, clean checkout) rebuilt Release 1.1 with the same checksums and figures.
Revision B (Release 1.2) gives them too, apart from its wire length and the changed paths of the
test port (release notes, Release 1.2). Release 1.0.1's figures are in run record R22.

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV | 1.176 ns | slice setup +0.074 ns, top +0.165 ns, every mode | sign-off |
| hold, also at FF | 0 ns | slice +0.010 ns, top +0.010 ns | sign-off |
| uncertainty | 35 ps setup, 8 ps hold | as constrained; the sdc check passes | sign-off |
| flat timing across the hierarchy, every mode, SS and FF | 0 ps | setup +101.8 ps, hold +11.0 ps | own |
| `scan_en` to every scan enable pin in shift, both edges, under the scan protocol | 0 ps | setup +3,986.1 ps (the test port's two falling-edge registers +9,284.5 ps at their edge under the protocol), hold +67.3 ps, all 38,238 pins | own |
| scan capture cycle, each clock domain alone, SS and FF | 0 ps | setup +500.5 ps, hold +11.0 ps | own |
| clock-path transition, every mode and corner | 100 ps | 95.4 ps (slow), 79.7 ps (fast) | own |
| core insertion delay | at most 600 ps | 473.8 / 499.0 ps (slow, rise / fall) | own |
| core skew across the hierarchy | at most 100 ps | 70.8 / 71.4 ps slow, 57.6 / 67.4 ps fast | own |
| SLVT share | at most 28% | 3.93% | own |
| slice outline | 1:1.4, 53% | 1:1.3999, 53.32% (spare cells 0.21% of the core, apart) | own |
| spare cells | a small share of each level's rows | slice 504 (0.36%), top 1,428 (0.32%) | own |
| die area at RTL freeze | slice 25,800 um2, top 170,700 um2 | 25,560 and 169,023 um2 | sign-off goals |
| top outline and channels | about 2:1, at most 10 um | 1.9989:1, 8.856 um | own |
| static drop, slice share | 0.4% | 0.26% VDD, 0.39% VSS (workload) | sign-off |
| static drop, top share | 2.0% | 1.50% VDD, 1.43% VSS (workload, slices included) | sign-off |
| static drop, both levels at 1.25x the worse of storm and shift | 3% | 2.20% VDD, 2.27% VSS | own, from sign-off's drop runs |
| throughput | at least 1.0 descriptor a cycle | 1.0 (workload), 1.0 (busy server), 1.0 (busy pair) | sign-off bench |
| hit latency | at most 16 cycles | 15 | sign-off bench |
| fill cap: insert cost over the last eighth of the fill | at most 8 SRAM cycles | 2.635 (0.427 moves an insert) | sign-off bench |
| coverage | 90% of lines and branches | slice 99.3% / 99.1%, top 99.2% / 96.2% | sign-off |
| mutants | 85% of all, 70% of control | slice 96.7% over all modules and 100% in control logic (runs R27 and R31, by the design's own bench, which binds at a release; 100% / 100% with the slice's unit bench added), top 90% / 90% (27 of 30, 18 of 20) | sign-off |
| scan chains | 32, at most 1.05 of the mean | 32 of 1,174 to 1,176 cycles, longest 1.001 of the mean; shifted, and at the engine loaded, captured and unloaded, under the scan protocol | own |
| memory test through the test port, final netlist | every macro passes | 52 of 52 | own and sign-off gatesim |
| DRC and LVS | no error beyond a stock block's | slice and top: no marker beyond the rules that stock blocks break; LVS clean at both levels | sign-off |

### Four-way derivative (Release 1.3)

Figures from run R37 (commit a0960c1, clean checkout, `make signoff-w4`), against the same targets.
The release runs R38 and R39 judged the same build.

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV | 1.176 ns | slice setup +0.054 ns, top +0.173 ns, every mode | sign-off |
| hold, also at FF | 0 ns | slice +0.013 ns, top +0.011 ns | sign-off |
| placed timing before routing, SS, scan, clock gates, OCV and uncertainty | within 5% of the period | slice setup +41 ps, top +126 ps (met) | flow reports |
| flat timing across the hierarchy, every mode, SS and FF | 0 ps | setup +108.0 ps, hold +10.9 ps | own |
| `scan_en` to every scan enable pin in shift, both edges, under the scan protocol | 0 ps | setup +4,045.8 ps (the test port's two falling-edge registers +9,592.6 ps at their edge under the protocol), hold +59.6 ps, all 36,980 pins | own |
| scan capture cycle, each clock domain alone, SS and FF | 0 ps | setup +419.4 ps, hold +10.9 ps | own |
| clock-path transition, every mode and corner | 100 ps | 70.3 ps (slow), 62.0 ps (fast) | own |
| core insertion delay | at most 600 ps | 457.5 / 483.3 ps (slow, rise / fall) | own |
| core skew across the hierarchy | at most 100 ps | 69.4 / 70.7 ps slow, 50.9 / 56.2 ps fast | own |
| SLVT share | at most 28% | 3.10% | own |
| slice outline | 1:1.4, 53% | 1:1.3995, 53.41% (spare cells 0.23% of the core, apart) | own |
| spare cells | a small share of each level's rows | slice 420 in 30 groups, top 1,092 in 78 groups | own |
| die area at RTL freeze | slice 19,950 um2, top 134,300 um2 | 19,739 and 132,959 um2 | sign-off goals |
| top outline and channels | about 2:1, at most 10 um | 1.9998:1, 8.802 um | own |
| static drop, slice share | 0.4% | 0.26% VDD, 0.25% VSS (workload) | sign-off |
| static drop, top share | 2.0% | 1.42% VDD, 1.48% VSS (workload, slices included) | sign-off |
| static drop, both levels at 1.25x the worse of storm and shift | 3% | 2.10% VDD, 2.15% VSS | own, from sign-off's drop runs |
| throughput | at least 1.0 descriptor a cycle | 1.0 (workload), 1.0 (busy server), 1.0 (busy pair) | sign-off bench |
| hit latency | at most 16 cycles | 15 | sign-off bench |
| fill cap: insert cost over the last eighth of the fill | at most 8 SRAM cycles | 3.111 (0.649 moves an insert), cap 832 a slice | sign-off bench |
| coverage | 90% of lines and branches | slice 99.3% / 99.1%, top 99.2% / 96.2% | sign-off |
| mutants | 85% of all, 70% of control | slice 96.7% over all modules and 100% in control logic by the design's own bench (100% / 100% with the unit bench), top 86.7% / 90% (26 of 30, 18 of 20) | sign-off |
| scan chains | 32, at most 1.05 of the mean | 32 of 1,134 to 1,136 cycles (36,338 registers, 46 lockup latches), longest 1.0004 of the mean; shifted under the scan protocol | own |
| memory test through the test port, final netlist | every macro passes | 36 of 36 | own and sign-off gatesim |
| identification read through the test port, final netlist | `32'h1A5E_2001` | read; the six-way's `32'h1A5E_1001` refused | own |
| routing | no marker left | slice 0; top 31 after routing, 0 after the ECO stage | router |
| DRC and LVS | no error beyond a stock block's | slice and top: no marker beyond the rules that stock blocks break; LVS clean at both levels | sign-off |

## Building and testing

CI (`.ci/run`) calls `make ci`: the sign-off command's lock, design, bench, coverage and mutant
checks at both levels of the six-way engine, its lock, design and bench checks at both levels of the
derivative, the slice's flow through placement with its floorplan and scan check and an equivalence
proof against the RTL, and the early constraint checks at both levels.

| | six-way engine (`PRODUCT=w6`) | four-way derivative (`PRODUCT=w4`) |
|---|---|---|
| both levels to GDS, pictures, hand-off | `make` | `make PRODUCT=w4` |
| whole sign-off from a clean checkout | `make signoff`, revision B included | `make signoff-w4` |
| build folder | `build/` | `build/w4/` |
| configurations | `signoff/mapping_slice.toml`, `signoff/mapping_engine.toml` | `signoff/mapping_slice_w4.toml`, `signoff/mapping_engine_w4.toml` |
| hand-off views, own checks | `make handoff`, `make gatesim`, `make measure` | the same with `PRODUCT=w4` |
| bad inputs, which must fail | `make gatesim-fails measure-fails handoff-fails slice-check-fails synth-sizing-fails` | the same with `PRODUCT=w4`, and `top-eco-fails` |
| revision B | `make revision-b` on a build of Release 1.1, in `build/revision_b/` | none |

A whole sign-off writes each step's wall time to `signoff/steps.txt` in its build folder, and fails
at the end if any step failed. `SIGNOFF_RECORD=--record` renews `runs/signoff.csv`, and
`SIGNOFF_RUN` names the run in the hand-off manifest. The gate-level checks are described in
[tests/README.rst](tests/README.rst).

The project needs the installed `signoff` command, which is its sign-off: only its SIGNOFF PASS
counts as signed off. Where the command cannot serve a check, the check is listed in
`signoff/pending` with a reason that starts with `tool:`, and the smallest own check takes its
place. The design tools, the step that each runs and their versions are in
[tools/README.rst](tools/README.rst). OpenROAD, KLayout, the ASAP7 kit of OpenROAD-flow-scripts in
`$FLOW_HOME` and rumur (`make model`) are needed too. `build/` may be a link to a scratch disk, and
`make pictures` draws the committed pictures in `runs/pictures/`.

## Releases and status

Both products are signed off, and `signoff/pending` lists no item. Each release below was built from
a clean checkout and judged by one `make signoff` (`make signoff-w4` for 1.3). The release notes,
[doc/release_notes.rst](doc/release_notes.rst), say what each changed, and open Release 1.4, the
test closure of both products.

| release | commit | product | whole run | release runs |
|---|---|---|---|---|
| 1.3 | a0960c1 | four-way derivative | R37: SIGNOFF PASS at the slice (27 checks) and the top (28), every own check passing | R38 (slice, 28), R39 (top, 29) |
| 1.2 | 359ec59 | six-way engine, revision B of the top | R31: Release 1.1 rebuilt with its checksums, SIGNOFF PASS at its slice (27) and top (28) and at revision B's top (29), every own check of both passing | R32 (revision B's top, 30), and the slice's of 1.1 |
| 1.1 | 57b0553 | six-way engine | R27: SIGNOFF PASS at the slice (27) and the top (28), every own check passing | R28 (top, 29), R29 (slice, 28) |
| 1.0.1 | 522e53e | six-way engine | R22: SIGNOFF PASS at the slice (27) and the top (28), every own check passing | R23 (slice, 28, and top, 29) |
| 1.0 | 8fbaff5 | six-way engine | R20: SIGNOFF PASS at both levels, but `make signoff` failed in measure | R21 (both levels) |

**Six-way engine.** Run R33 rebuilt both revisions byte for byte from the sources of Release 1.3,
and `make signoff` was not run whole after R31. The RTL is frozen at aded4cb and has since changed
only by moving `WAYS`, `IDCODE` and the fill cap into the sizing files. Open items:

- Top mutants 11, 99 and 109 (equivalent in every reachable state), 22 (under a host rule) and 28
  (it moves only the cycle in which a commit's drain ends) survive within the bars, none proved by a
  tool (run record R19).
- The worst clock-path slew is 95.4 ps of 100 ps (R22: 88.2 ps), on the net from a log arbiter's
  ICGx1 to its branch's root buffer 25.6 um away. An ICGx2 there reads 51.3 ps on R27's parasitics,
  not built. The released layout keeps its ICGx1
  gates, so the derivative's clock-gate rule is off for it.
- The top holds 2,627 hold buffers, 485 more than R22, and about 719 could go with 10 ps of margin
  (an estimate, not built). The top's 102 spare registers are balanced sinks, and the slice's on
  leaf nets sit up to 28.5 um from their leaf's nearest pin (run record R27).
- Revision B's new wires were routed at the LEF's spacing, without the clock nets' double-spacing
  rule, and were not checked beside clock wires. Its reference netlist for equivalence (21,212 cells
  against the base's 20,813) was never laid out, and the difference was not traced.

**Four-way derivative.** Review rows F1 to F5 are closed by runs R33 and R37. The RTL is frozen at
5dc02fe. Open items:

- The fill cap of 13/16 was tried at that one value, on one seed.
- Top mutants 6, 17, 22, 28, 99 and 109 survive within the bars. Only 17 is read, as masked by the
  top's own done flag, with no test and no proof.
- The ECO stage cuts supply wires that the grid script ends at an M7 strap at a slice's edge, and
  the grid script was not changed. The spare-leaf rule, on for both products, changed no choice of
  the six-way's (run R33).

**Both products.** Open items:

- The test port's two falling-edge registers meet `scan_en` only under the scan protocol, and a
  change outside a dead cycle's first 5 ns leaves their last shift undecided. Their timing exception
  rests on the bench's protocol monitor, not on a proof.
- Capture is timed by flat timing alone, with the three domains exclusive. Pulsed together, 279 of
  443 endpoints would miss hold (worst -153.6 ps, `ring_clk` into `clk`, run R22).
- The gate-level capture patterns compare only `tdo`, `tdo_en` and the `clk` and `ring_clk`
  registers (not the six-way's other 178 `tck` registers), capture in no domain but `tck`, and do
  not tell the `tms` history rule of Test-Logic-Reset apart. The monitor judges when `scan_en`
  changes, not its level in each shift cycle.
- Skew is judged at each pin's latency midway between early and late, and the whole early-to-late
  spread is only reported.
- The flow repairs the top's output hold with minimum output delays 50 ps below the constraints',
  which sign-off reads as written.
- The top's drop counts each slice at its workload power also in scan shift (six-way: 57.8 mW
  against 32.1 mW).
- The SRAMs have typical-only timing and no layout, so every figure that involves them is an
  estimate.
- DRC reads a sample of windows (six-way 54 of 266 in the slice and 354 of 1,770 at the top,
  derivative in R37 41 of 204 and 271 of 1,352). The kit has no LVS deck, so LVS traces metal and
  vias to the cells' pins without device extraction.
- The test port has no boundary-scan register, its manufacturer field is 0, and opcode `0000`
  selects `BYPASS`.
- The top's GDS holds the shapes of the cells shared with the slices twice, which costs file size
  only.
- The hand-off check reads each SDC line by line, so a file name built by string operations would
  pass it.
