# Address pseudonym mapping engine

The engine replaces the source and destination IPv4 addresses of each 128-bit
AXI4-Stream descriptor with 24-bit pseudonyms, one a cycle at 850 MHz, and
gives an address the same pseudonym for as long as its table entry lives. Four
identical slices, each a hardened partition of forward and reverse cuckoo
tables (one 256x64 SRAM a way and side), sit under a top that holds the slice
hash, the crossbars, a 128-entry reorder buffer, the mapping log, a
configuration ring and an IEEE 1149.1 test port. It is built in ASAP7 with
full scan and March C- memory test on every macro.

One RTL gives two products, chosen by `PRODUCT`: the **six-way engine**
(`w6`, six ways a slice, 52 macros; Releases 1.1 and 1.2) and the **four-way
derivative** (`w4`, four ways a slice, 36 macros; Release 1.3). Only the
sizing file (`rtl/sizing/`: ways, identification code, fill cap), the
outlines and the bump map differ.

![routed top: four slices along the north, shared logic in the south band](runs/pictures/mapping_engine_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the port and register
reference [doc/interface.rst](doc/interface.rst), and the integration notes
[doc/integration.rst](doc/integration.rst).

## Release 1.3 (four-way derivative)

**Release 1.3** is the four-way derivative at commit a0960c1 as run R37 built
and judged it: one `make signoff-w4` from a clean checkout with an empty
build folder, unattended, built both levels (the top with its ECO stage) and
judged them: slice SIGNOFF PASS (27 checks), top SIGNOFF PASS (28 checks,
DRC, levels and the outline and bench goals included), with every own check
and the hand-off passing, in 91 min ("every step ran"). The release runs on
R37's build (`--release`) passed: slice run R38 (SIGNOFF PASS, 28 checks) and
top run R39 (SIGNOFF PASS, 29 checks). Commits after a0960c1 change
documents, run records and test notes only. The record is
[runs/r33_derivative_w4.rst](runs/r33_derivative_w4.rst).

Pictures of its placed and routed levels and spare groups are
`runs/pictures/*_w4_*.png`.

What differs from the six-way engine:

- `WAYS` = 4: eight `fakeram_256x64` a slice, 36 macros, 1,024 entries a
  slice; the test port's identification code `32'h1A5E_2001` (part `A5E2`),
  the ring's `ID` register `32'h4D41_5004`, a memory test status of 37 bits
  (*Mapping engine interface*); 462 signal pins a slice;
- the fill cap is 832 entries a slice (13/16). At the plan's 7/8 the
  workload accepted 0.9883 descriptors a cycle: with four ways the in-flight
  window, not the SRAM cycles, filled first near the cap. At 13/16 it accepts
  1.0000 (record R33 to R39, Function at four ways; one seed);
- outlines: slice 119.070 x 165.780 um (core 1:1.3995 at 53.41%), top
  515.646 x 257.850 um (1.9998:1, channels 8.802 um), 50 bumps in a map of its
  own (`signoff/mapping_engine_w4.bumps.toml`);
- two clock-tree rules of the shared scripts that the six-way's released
  layout predates: clock gates that drive further than 10 um become ICGx2
  (58 at the top), and no spare register joins a full leaf net;
- an ECO stage on the routed top (`flow/mapping_engine/eco.tcl`): 31 M6
  supply strap ends west of `u_slice1` stopped 0.050 um from the slice's
  abstract (0.072 um due); the stage cuts them and their via arrays back, and
  the router's check then leaves no marker.

The six-way engine is unchanged: run R33 rebuilt it from the refactored
sources, last from 39fb0a5 (after which only documents and run records
change), in a build folder of its own, with revision B's base check equal to
Release 1.1's checksums and revision B's final DEF, GDS and database equal to
run R31's (`runs/excerpts/sixway_rebuild_r33.txt`).

How to build each product: `make signoff` judges the six-way engine and
revision B as before (build folder `build/`); `make signoff-w4` (or any
target with `PRODUCT=w4`) builds and judges the derivative in `build/w4/`,
with the configurations `signoff/mapping_slice_w4.toml` and
`signoff/mapping_engine_w4.toml`; `make PRODUCT=w4 handoff` writes its
hand-off views to `build/w4/handoff/`, whose manifest names the product.

## Release 1.2 (revision B)

**Release 1.2** is revision B of the top, a metal-only change of Release 1.1
made with its spare cells, at commit 359ec59 as run R31 built and judged it:
one `make signoff` from a clean checkout with an empty build folder,
unattended, built Release 1.1, checked its final databases, DEFs and GDS
against Release 1.1's checksums (`eco/release_1.1.sha256`), judged it (slice
SIGNOFF PASS with 27 checks, top SIGNOFF PASS with 28), then built revision B
from it and judged it (SIGNOFF PASS, 29 checks, the frozen check against
Release 1.1's routed top included), with every own check of both, in 167
min ("every step ran").
The release run of revision B's top on R31's build (`--release`, run R32)
ended in SIGNOFF PASS (30 checks; `runs/excerpts/mapping_engine_revb_release_r32.txt`).
The slice is Release 1.1's, unchanged (same files, same checksums), so its
Release 1.1 verdicts (R27, R29) carry over. The record is
[runs/r30_revision_b.rst](runs/r30_revision_b.rst).

What changed since 1.1:

- the identification register reads `32'h2A5E_1001` (version 2) instead of
  `32'h1A5E_1001`; nothing else in the function changes. The RTL of `rtl/`
  stays Release 1.1's; the change is `eco/revision_b.patch`, applied by make
  to a copy in the build folder (*Mapping engine interface*, Test access
  port). Since Release 1.3's sources the patch edits the six-way sizing file,
  `rtl/sizing/mapping_sizing_w6.sv`, and revision B rebuilds from them with
  R31's final DEF and GDS (run R33);
- two edits in metal, derived from the changed registers' input cones in
  the routed netlist: input C1 of `u_tap/_403_` moves to the tie-high of
  spare group `spare_g72` (bit 28 loses the term "Capture-DR with IDCODE
  selected"), and the group's spare NAND2 drives `u_tap/data_shift[29]`'s D
  pin (bit 29 gains it); no cell added, removed, moved or resized;
- changed masks: **M2, M3, M4, V1, V2, V3** (per-layer XOR of the two GDS
  files; 43, 37, 2, 68, 70 and 7 polygons of difference). No base layer
  and no layer from V4 up differs; the slices' GDS is Release 1.1's.

How to build it: `make revision-b` builds revision B from a build of
Release 1.1 and judges it; `make signoff` builds and judges both. Revision B's
sign-off configuration is `signoff/mapping_engine_revb.toml`, its layout and
hand-off are in `build/revision_b`, and the picture of the change is
`runs/pictures/mapping_engine_revision_b.png` (the differing wiring in red).


## Release 1.1

**Release 1.1** is the design of commit 57b0553 as run R27 built and judged
it: one `make signoff` from a clean checkout with an empty build folder,
unattended, passed end to end (slice SIGNOFF PASS with 27 checks, top SIGNOFF
PASS with 28 checks, DRC included, every own check passing, "every step
ran"). The release runs (`--release`) on R27's build passed at both levels:
the top in run R28 (29 checks,
`runs/excerpts/mapping_engine_release_r28.txt`), the slice in run R29 (28
checks, `runs/excerpts/mapping_slice_release_r29.txt`). Its record is
[runs/r27_spare_cells.rst](runs/r27_spare_cells.rst), with the before-and-after
table against Release 1.0.1, the pictures with the spare groups
(`runs/pictures/*_spares.png`), the release runs, the bad inputs run on its
build and the readings of the top's hold buffers and clock slew. Its final
databases, DEFs and GDS have the SHA-256 in `eco/release_1.1.sha256`.

Release 1.1 adds groups of spare cells to both levels, for metal-only
changes: 36 groups of 14 regular-threshold cells in each slice and 102 in
the top's band, each group with its own tie cells, placed from a query of
the rows before placement, locked and protected, on no scan chain, and every
spare register clocked by `clk` (design in *Mapping engine specification*,
Spare cells; rules in the integration notes, Spare cells). The RTL is
unchanged.

Changes since 1.0.1:

- spare cell groups at both levels (share of the rows: 0.36% slice, 0.32%
  top; the slice's starting utilization stays 53.32%, the spares' share on
  its own line), a hand-off view listing every spare cell and, at the top,
  the groups nearest the test port's registers;
- in the slice, spare registers within 40 um of a register join the nearest
  leaf net of the clock tree instead of being balanced by the builder (the
  probe with all of them balanced lost 30 ps of insertion and closed at
  0.038 ns in the flow, R27 at 0.071 ns); at the top they stay balanced, as
  every other way failed a clock check there;
- the top's input nets are held from their pin to their buffer, since setup
  repair had removed a port buffer (run R25's electrical failure), and the
  top's register branch is padded with `BUFx12f`, since its last pad drives
  the register tree's root net (121.7 ps of clock slew with `BUFx4f`);
- the floorplan check's bad inputs cover a spare register swapped for its
  scan twin and one without a clock; the hand-off manifest's spare count
  is checked against each list's header (fixed after R27, whose manifest
  counted 1,444 spare cells at the top for 1,428).

## Release 1.0.1

**Release 1.0.1** is the design of commit 522e53e as run R22 built and judged
it; later commits change documents and run records only. It is the first
release whose `make signoff` passes end to end: one run from a clean checkout
with an empty build folder, unattended, in which both levels' whole sign-off
runs ended in SIGNOFF PASS (slice 27 checks, top 28) and
every own check passed. The release runs on the same build
(`signoff run ... --release`, which apply the release bars and compare the
figures with R22's record) ended in SIGNOFF PASS at both levels (run R23:
slice 28 checks, top 29; excerpts in `runs/excerpts/*_release.txt`). The
layout is
that of Release 1.0: R22's final databases, DEFs, netlists, parasitics and
timing views equal R20's byte for byte, and its GDS holds R20's layout
(layout comparison and a per-layer XOR with no difference), now written
without dates. The hand-off views are listed with their checksums in R22's
manifest (`runs/excerpts/handoff_manifest_r22.txt`), which names the commit
and finds the checkout equal to it: the recorded run wrote the run table
again with the same figures.

Release notes:

- Release 1.0's open item is closed by a scan protocol, not by a change of
  RTL or layout. `scan_en` missed setup at the test port's two falling-edge
  registers (`tdo`, `tdo_en`), -693.6 ps at the slow corner in R20. The
  specification now states how the chip's test program loads and unloads:
  `scan_en` changes only in a dead cycle, in which no clock pulses, within
  5 ns of its start, and a capture cycle pulses one clock domain. Under it
  the two registers first sample `scan_en` one and a half periods after a
  change; flat timing checks them at that edge by an exception named pin by
  pin, and the gate-level scan test drives the protocol with a monitor that
  fails any other change of `scan_en` (run record R22).
- The scan capture cycle is timed for the first time: flat timing of a new
  mode `capture`, each domain pulsed alone, setup and hold at both corners,
  and the hand-off carries its constraints.
- The gate-level scan test loads, captures with `tck` alone and unloads seven
  patterns, and checks what the test port's falling-edge registers capture
  against a prediction from its RTL.
- The hand-off manifest lists every file in which the checkout differs from
  its commit, and its check fails on any unexplained one; the GDS files carry
  no dates, so a rebuild of one commit gives the same bytes.
- The weaknesses listed under Status below remain. Release 1.0.1 carries no
  spare cells. Later commits add groups of spare cells at both levels (probe
  R24, [runs/r24_spare_cells_probe.rst](runs/r24_spare_cells_probe.rst));
  they are not part of this release, and until their own clean `make
  signoff` (run R25) has passed they are not signed off.

Release 1.0 (commit 8fbaff5, runs R20 and R21) has the same layout; its
`make signoff` ended in "failed: measure" on the item that 1.0.1 closes. Its
record is [runs/r20_clean_signoff.rst](runs/r20_clean_signoff.rst).

## Targets and measured results

Figures from run R27 (commit 57b0553, Release 1.1, clean checkout, spare
cells in both levels). Run R31 (commit 359ec59, clean checkout) rebuilt
Release 1.1 with the same checksums and gave the same figures, and revision B
(Release 1.2) gave them too: its sign-off slack, power, drop and every own
measurement's pass lines equal the base's; it differs in the wire length
(506,687 um against 506,662) and in the changed paths of the test port
(record R30 and R31, Timing of the changed paths: bit 29's setup 44.8 ps less,
of 19.3 ns). Release 1.0.1's figures are in its record, run R22.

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

Figures from run R37 (commit a0960c1, clean checkout, `make signoff-w4`),
against the same targets; the release runs R38 and R39 judged the same build.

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

## Status

**Four-way derivative (Release 1.3).** Figures and verdicts come from run
R37: one `make signoff-w4` from a clean checkout of commit a0960c1 with an
empty build folder, unattended (91 min). The record is
[runs/r33_derivative_w4.rst](runs/r33_derivative_w4.rst); excerpts are
`runs/excerpts/*_w4_whole_r37.txt`, `measure_w4_r37.txt`,
`handoff_manifest_w4_r37.txt` and the release runs' `*_w4_release_r38.txt`
and `*_w4_release_r39.txt`.

- The derivative's slice is **signed off**: SIGNOFF PASS (27 checks) in R37;
  release run R38 passed (28 checks).
- The derivative's top is **signed off**: SIGNOFF PASS (28 checks, DRC, the
  slice's level and the outline and bench goals included) in R37; release
  run R39 passed (29 checks). Release 1.3 is released at a0960c1.
- Every own check passes on its final layouts: gate-level scan under the
  protocol, reset, March C- on all 36 macros through the test port, the
  identification read (`32'h1A5E_2001`, the six-way's code refused); flat
  timing in every mode and the capture cycle at both corners; clock, slew,
  SLVT, outlines and channels, drop budget; the hand-off check, whose
  manifest names the product.
- Review rows F1 to F5 of the derivative's plan are closed by runs R33 and
  R37 (*Design review*, Review of the four-way derivative).

**Six-way engine (Releases 1.1 and 1.2).** Figures and verdicts come from
run R31: one `make signoff` from a clean checkout of commit 359ec59 with an
empty build folder, unattended from start to end (167 min), which built and
judged Release 1.1 and then revision B (Release 1.2). Release 1.1's own
figures are those of run R27, which R31 reproduced with the same checksums.
Run R33 rebuilt both from the sources of Release 1.3 with the same
checksums. The records are
[runs/r27_spare_cells.rst](runs/r27_spare_cells.rst) and
[runs/r30_revision_b.rst](runs/r30_revision_b.rst); the run table is
[runs/README.rst](runs/README.rst), and short excerpts of the sign-off reports
are in `runs/excerpts/` (`*_whole_r31.txt` are R31's, `*_whole.txt` R27's,
`*_release_r28.txt`, `*_release_r29.txt` and `*_revb_release_r32.txt` the
release runs).

- The slice (the same at both revisions) is **signed off**: SIGNOFF PASS
  (27 checks) in R27 and again in R31; release run R29 passed (28 checks).
- The top of Release 1.1 is **signed off**: SIGNOFF PASS (28 checks, DRC
  included) in R27 and again in R31; release run R28 passed (29 checks).
- The top of revision B is **signed off**: SIGNOFF PASS (29 checks, the
  frozen check against Release 1.1's routed top and DRC included) in R31;
  its release run R32 passed (30 checks). Release 1.2 is released at
  359ec59.
- Every own check passes on the final layouts of both revisions: gate-level
  scan, load, capture and unload under the scan protocol, reset, memory test
  and the identification read (each revision's value refused on the other's
  netlist); flat timing in every mode and in the scan capture cycle at both
  corners, `scan_en` included; clock, slew, SLVT, outline and drop budget;
  the hand-off check of each. `make signoff` ended with "every step ran".
  After R31 the six-way's `make signoff` was not run again whole; R33 rebuilt
  its layouts and revision B's, byte for byte.

**RTL freeze.** The six-way engine's RTL is frozen at commit aded4cb, whose
change held the `STATUS` busy bit in the cycle after the commit handshake.
Since then the RTL has changed only by moving `WAYS`, `IDCODE` and the fill
cap into the sizing files (the six-way's netlists and layouts are unchanged,
run R33); the derivative's RTL is frozen at commit 5dc02fe (its fill cap).

Open or known weaknesses:

- the derivative: its fill cap of 13/16 was tried at that one value and on
  one seed of the workload; top mutant 17 (slice 3's memory test done flag
  without its reset) survives, read as masked by the top's own done flag,
  with no test added and no proof; the ECO stage cuts supply wires that the
  grid script ends at an M7 strap right at a slice's edge, and the grid
  script itself was not changed; the clock-gate rule is off for the
  six-way, whose released layout keeps its ICGx1 gates (its 95.4 ps clock
  slew below stands), and the spare-leaf rule, on for both, changed no choice
  of the six-way's (run R33);
- spare cells: the worst clock-path transition at the slow corner is 95.4 ps
  of the 100 ps limit (R22: 88.2 ps), on the net from a log-arbiter clock
  gate (ICGx1) to its branch's root buffer 25.6 um away; an ICGx2 there
  reads 51.3 ps on R27's parasitics, not built (record R27, Readings after
  the release). The top carries 485 more hold buffers than R22, in front of
  scan inputs of registers on different branches of the register tree's
  root, which R27's tree splits four ways (two in R22); about 719 of its
  2,627 could go with 10 ps of margin, an estimate on the top alone, not
  built. The top's 102 spare registers are balanced sinks of its tree (47
  of them more than 40 um from any register); the slice's spare registers on
  leaf nets sit up to 28.5 um from their leaf's nearest pin;
- revision B: the scratch session held every other net as special wires,
  so the changed nets were routed at the LEF's spacing next to them; the
  clock nets' double-spacing rule was not applied there, and whether a new
  wire runs beside a clock wire was not checked (the sign-off command holds
  such nets to the LEF's spacing, and passed). Revision B's reference netlist for equivalence, synthesized from
  the revised RTL, has 21,212 cells against the base's 20,813; it is never
  laid out, and the difference was not traced;

- the test port's two falling-edge registers meet `scan_en` only under the
  scan protocol; a test program that changes `scan_en` outside a dead
  cycle's first 5 ns leaves their last shift undecided. The exception in
  flat timing rests on the bench's protocol monitor, not on a formal proof;
- capture is timed by flat timing only, with the three domains exclusive;
  pulsed together on one edge, 279 of the 443 endpoints reached from another domain would miss hold (worst -153.6 ps, from `ring_clk` into `clk`);
- the gate-level capture patterns compare `tdo` and `tdo_en` with the test
  port's prediction, and the clk and ring_clk registers with the load; the
  other 178 registers of `tck` are not compared, and the capture of the clk
  and ring_clk domains is simulated by no pattern. The pattern that forces
  Test-Logic-Reset by `tms` history gives the same `tdo` and `tdo_en` as one
  without the rule, so it does not tell the two apart. When a bad driver
  raised `scan_en` inside the capture cycle, the two registers shifted in
  bits that happened to equal the prediction, and only the monitor caught
  it; the monitor judges when `scan_en` changes, not its level in each
  shift cycle;
- five top mutants survive, over the bars (27 of 30 caught over all
  modules, 18 of 20 in control logic): 11, 99 and 109 read as equivalent in
  every reachable state and 22 under a host rule of the interface, none
  proved by a tool; 28 changes only the cycle in which a commit's drain ends,
  which the specification leaves open. Readings in run record R19;
- the skew across the hierarchy is judged on each pin's latency midway
  between its early and late arrival, as sign-off takes a register's latency
  for its port-skew check; the earliest early to latest late spread, which
  puts the derates on both ends of the common trunk, is reported, not judged;
- the flow repairs the top's output hold (scan outputs included) with the
  outputs' minimum delays 50 ps below the constraints, for the later port
  reference of flat timing; sign-off reads the constraints as written;
- in the top's drop analysis each slice draws its own run's workload power
  (57.8 mW) also for scan shift, where it draws 32.1 mW;
- the SRAMs have typical-only timing views and no layout (empty cells in the
  GDS, their pins taken from the LEFs); every figure that involves them is an
  estimate;
- sign-off's DRC deck reads a sample of windows (54 of 266 windows in the slice, 354 of 1,770 at the top); the kit has no
  LVS deck, so LVS traces metal and vias to the cells' pins without device
  extraction;
- the test port has no boundary-scan register; its identification register's
  manufacturer field is 0, and opcode `0000` selects `BYPASS`;
- in the top's GDS the cells shared with the slices hold their shapes twice
  (the stream merges cells of one name), which costs file size only;
- the hand-off check reads each SDC line by line, so a file name built by
  string operations would pass it.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels of the six-way engine and its lock, design and bench
checks at both levels of the four-way derivative, the slice's flow through
placement with its floorplan and scan check and an equivalence proof of the
placed netlist against the RTL, and the sign-off command's early constraint
checks at both levels.

Other targets:

| target | what it does |
|---|---|
| `make all` | both levels from the RTL to GDS, the pictures and the hand-off views |
| `make signoff` | every level to GDS, the sign-off command's whole run at each level (slice first), its power and drop runs of the insert storm and of scan shift, the own gate-level checks, the own measurements and the hand-off views, side by side where their inputs allow, each step's wall time in `build/signoff/steps.txt`; it fails at the end if any step failed (`SIGNOFF_RECORD=--record` renews `runs/signoff.csv`, `SIGNOFF_RUN` names the run in the hand-off manifest) |
| `make handoff` | for both levels: GDS (the top's with the slices merged), LEF, Liberty at three corners, the netlist with and without physical-only cells, SPEF, self-contained SDC per mode (func, bist, shift and the scan capture cycle) and the scan chains' order, with a manifest of sizes, checksums, commit, run and every file in which the checkout differs from the commit, in `build/handoff/`; the views are checked against the manifest, and any unexplained difference from the commit fails (`make handoff-fails` shows the check failing) |
| `make gatesim` | own gate-level checks: scan shift through every chain under the scan protocol, with a monitor of `scan_en` and, at the engine, seven load, capture and unload patterns of the test port, four-state reset, March C- through the test port |
| `make measure` | own measurements: flat timing of both levels in every mode and in the scan capture cycle at both corners (with `scan_en` timed to every scan enable pin in shift), clock insertion and skew across the hierarchy, clock-tree slew against the constraints' clock-path limit, SLVT share, outlines and channels, and the drop budget |
| `make measure-fails`, `make gatesim-fails`, `make slice-check-fails` | each own check on a bad input, which it must fail (the last: the floorplan and scan check on a turned way, an unlocked spare cell, a spare register swapped for its scan twin and one without its clock) |
| `make signoff-w4` | the same for the four-way derivative (`PRODUCT=w4`, build folder `build/w4/`, configurations `signoff/*_w4.toml`), without revision B; each step's wall time in `build/w4/signoff/steps.txt` |
| `PRODUCT=w4` | any target above for the derivative: `make PRODUCT=w4 handoff` writes `build/w4/handoff/`, `make PRODUCT=w4 measure`, `gatesim` and their `-fails` judge its layouts; `PRODUCT=w6` (the default) is the six-way engine |
| `make PRODUCT=w4 top-eco-fails`, `make synth-sizing-fails` | the derivative top's ECO stage run without cutting (it must stop with the router's 31 markers), and synthesis given both products' sizing files (it must stop) |
| `make model` | the protocol models (outside CI) |

The project needs the installed design tools listed, with the step that each
runs and its version, in [tools/README.rst](tools/README.rst), OpenROAD, KLayout, the ASAP7 kit of
OpenROAD-flow-scripts in `$FLOW_HOME`, rumur for `make model`, and the
`signoff` command, which is the project's sign-off: only its SIGNOFF PASS
counts as signed off. `build/` holds every generated file and may be a link to
a scratch disk. The committed pictures in `runs/pictures/` are generated by
`make pictures`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `mapping_pkg.sv` holds the sizes and the hash and Feistel functions; `rtl/sizing/` one sizing file a product (ways, identification code, fill cap) |
| `models/` | behavioural models of the two SRAM macros, with the pins of the kit's LEFs |
| `tb/` | reference model, engine bench and slice unit bench |
| `tests/` | own gate-level benches (scan shift, load, capture and unload under the scan protocol, four-state reset, memory test through the test port) |
| `model/` | Murphi models of the slice pipeline and of the top-to-slice messages |
| `constraints/` | one SDC a level, the mode taken from the sign-off mode (func, bist, shift; capture for flat timing and the hand-off) |
| `flow/` | floorplan, power grid, scan, clock trees, placement, routing and hand-off views, by level |
| `tools/` | the tool layer: synthesis script, stage rules, equivalence, simulation and measurement rules, versions |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `scripts/` | own checks: floorplan and scan targets, chain tracing, flat timing, clock, SLVT, outline and drop budget |
| `runs/` | run table, run records, pictures and report excerpts |
| `doc/` | specification, interface, integration notes, review table, models |
