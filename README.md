# Address pseudonym mapping engine

The engine replaces the source and destination IPv4 addresses of each 128-bit
AXI4-Stream descriptor with 24-bit pseudonyms, one a cycle at 850 MHz, and
gives an address the same pseudonym for as long as its table entry lives. Four
identical slices, each a hardened partition with six ways of forward and
reverse cuckoo tables (twelve 256x64 SRAMs), sit under a top that holds the
slice hash, the crossbars, a 128-entry reorder buffer, the mapping log, a
configuration ring and an IEEE 1149.1 test port. It is built in ASAP7 with
full scan and March C- memory test on all 52 macros.

![routed top: four slices along the north, shared logic in the south band](runs/pictures/mapping_engine_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the port and register
reference [doc/interface.rst](doc/interface.rst), and the integration notes
[doc/integration.rst](doc/integration.rst).

## Status

The slice is **signed off**: the sign-off command's whole run on its final
layout ended in SIGNOFF PASS (run R16). The top is **not signed off**: its
whole run on its final layout passed 28 checks and failed DRC on one rule,
M7.W.2, the deck's maximum M7 width of 0.64 um, which the top's 1.088 um M7
supply straps break (210 markers in the windows read). Straps of 0.544 um
every 2.7 um carry the same metal within the rule; that layout (R17) routes
with no violation and sign-off's drop check by group reads 1.49% on VDD, but
it has had no whole run, so the committed flow still builds the judged
layout. Both levels are
routed to GDS at full size (WAYS = 6, 52 SRAM macros, 30,969 placed cells a
slice and 33,737 at the top). The project's own checks pass on the final
layouts and netlists: scan shift through all 8 and 32 chains, four-state
reset, March C- through the test port on all 52 macros, flat timing of both
levels in every mode at both corners, clock insertion and skew across the
hierarchy, SLVT share, outlines and channels, and the drop budget at 1.25
times the worse of the insert storm and scan shift.

**RTL freeze.** The RTL is frozen at commit aded4cb, whose change held the
`STATUS` busy bit in the cycle after the commit handshake, a fault found by
the bench's back-to-back `STATUS` reads. Later RTL changes need a reason from
a report, a review or a failing test.

The figures below come from the layouts built at commit adf334f: the slice
of run R07 and the top of run R15, each built again from a clean checkout with
the same result, and from the runs named in the table. The run table is in
[runs/README.rst](runs/README.rst), and short excerpts of the sign-off
reports are in `runs/excerpts/`.

Open or known weaknesses:

- the top's DRC rule M7.W.2, as above (a row of `signoff/pending`);
- the locked planned sizes (slice 50,000 cells, top 30,000) are twice the
  specification's estimates (25,000 a slice, 15,000 at the top), so the size
  bar is looser than the specification states; listed in `signoff/pending`
  and kept as locked;
- six mutants of the top survive (26 of 30 and 18 of 20 caught, over the bars
  of 85% and 70%): one needs a faulty macro, which no port can cause and the
  bench may not reach inside the design for, and five were read as equivalent
  in function, not proved (reasons in run R16);
- `make signoff` ran end to end at commit 994e13c up to the top's whole run,
  which was stopped in its DRC check after it had failed the drop once the
  slices' own power was counted (R14); the final runs (R16) are the recipe's
  steps run one by one at commit adf334f;
- the skew across the hierarchy is judged on each pin's latency midway
  between its early and late arrival, as sign-off takes a register's latency
  for its port-skew check; the earliest early to latest late arrival, which
  puts the derates on both ends of the common trunk, is 137.1 ps and is
  reported, not judged (run records R10 to R15);
- the flow repairs the top's output hold with the outputs' minimum delays
  50 ps below the constraints, for the later port reference of flat timing;
  sign-off reads the constraints as written;
- in the top's drop analysis each slice draws its own run's workload power
  (57.8 mW) also for scan shift, where it draws 32.1 mW;
- the register files' clocks are padded only when early; in R15 they arrive
  up to 37 ps after the top registers' mean at the slow corner, within the
  skew limit;
- no constraint limits clock-path transition, so the clock-slew script
  records that it has nothing to judge; sign-off's own clock check holds it to
  60 ps at typical (41.5 ps in the slice).

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV | 1.176 ns | slice setup +0.019 ns, top +0.111 ns, every mode (sign-off) | R16 |
| hold, also at FF | 0 ns | slice +0.011 ns, top +0.012 ns (sign-off) | R16 |
| uncertainty | 35 ps setup, 8 ps hold | as constrained; sign-off sdc check passes | R16 |
| flat timing across the hierarchy, every mode, SS and FF | 0 ps | setup +95.2 ps, hold +12.4 ps (func, bist), hold +7.7 ps (shift) | R15 |
| core insertion delay | at most 600 ps | 504.6 / 524.6 ps (slow, rise / fall) | R15 |
| core skew across the hierarchy | at most 100 ps | 72.9 / 63.1 ps slow, 61.6 / 80.3 ps fast | R15 |
| SLVT share | at most 28% | 4.11% | R15 |
| slice outline | 1:1.4, 53% | 1:1.3999, 53.32% | R15 |
| top outline and channels | about 2:1, at most 10 um | 1.9989:1, 8.856 um | R15 |
| static drop, slice share | 0.4% | 0.27% VDD, 0.37% VSS (workload) | R16 |
| static drop, top share | 2.0% | 1.46% VDD, 1.38% VSS (workload, slices included) | R16 |
| static drop, both levels at 1.25x the worse of storm and shift | 3% | 2.16% VDD, 2.18% VSS | R16 |
| throughput | at least 1.0 descriptor a cycle | 1.0 (workload), 1.0 (busy server), 1.0 (busy pair) | R16 |
| hit latency | at most 16 cycles | 15 | R16 |
| coverage | 90% of lines and branches | slice 99.3% / 99.1%, top 99.0% / 96.0% | R16 |
| mutants | 85% of all, 70% of control | slice 100% / 100%, top 86.7% / 90% | R16 |
| scan chains | 32, at most 1.05 of the mean | 32 of 1,174 to 1,176 cycles, longest 1.001 of the mean | R16 |
| memory test through the test port, final netlist | every macro passes | 52 of 52 | R16 |
| DRC and LVS | no error beyond a stock block's | slice clean; top LVS clean, DRC 210 markers of M7.W.2, **miss** | R16 |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the slice's flow through placement with its floorplan
and scan check and an equivalence proof of the placed netlist against the RTL,
and the sign-off command's early constraint checks at both levels.

Other targets:

| target | what it does |
|---|---|
| `make all` | both levels from the RTL to GDS, the pictures and the hand-off views |
| `make signoff` | every level to GDS, the sign-off command's whole run at each level (slice first), its power and drop runs of the insert storm and of scan shift, the own gate-level checks, the own measurements and the hand-off views; it fails at the end if any step failed |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode and the scan chains' order of both levels, in `build/handoff/` |
| `make gatesim` | own gate-level checks: scan shift through every chain, four-state reset, March C- through the test port |
| `make measure` | own measurements: flat timing of both levels in every mode at both corners, clock insertion and skew across the hierarchy, clock-pin slew, SLVT share, outlines and channels, and the drop budget |
| `make measure-fails`, `make gatesim-fails` | each own check on a bad input, which it must fail |
| `make model` | the protocol models (outside CI) |

The project needs the installed design tools listed in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, the ASAP7 kit of
OpenROAD-flow-scripts in `$FLOW_HOME`, rumur for `make model`, and the
`signoff` command, which is the project's sign-off: only its SIGNOFF PASS
counts as signed off. `build/` holds every generated file and may be a link to
a scratch disk. The committed pictures in `runs/pictures/` are generated by
`make pictures`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `mapping_pkg.sv` holds the sizes and the hash and Feistel functions |
| `models/` | behavioural models of the two SRAM macros, with the pins of the kit's LEFs |
| `tb/` | reference model, engine bench and slice unit bench |
| `tests/` | own gate-level benches (scan shift, four-state reset, memory test through the test port) |
| `model/` | Murphi models of the slice pipeline and of the top-to-slice messages |
| `constraints/` | one SDC a level, the mode taken from the sign-off mode |
| `flow/` | floorplan, power grid, scan, clock trees, placement, routing and hand-off views, by level |
| `tools/` | the tool layer: synthesis script, stage rules, equivalence, simulation and measurement rules, versions |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `scripts/` | own checks: floorplan and scan targets, chain tracing, flat timing, clock, SLVT, outline and drop budget |
| `runs/` | run table, run records, pictures and report excerpts |
| `doc/` | specification, interface, integration notes, review table, models |
