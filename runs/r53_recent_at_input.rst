R53 and R54: the recent store at the slice's input
===================================================

A busy pair, or one busy address, of one slice among random descriptors still
stopped the input at an outer slice now and then, and the new layout of the
previous change had not been signed off at both levels. The recent-mapping
store was moved to the slice's input register, which changed the slice's RTL in
both products, so both were laid out again. R53 is the six-way engine's ``make
signoff`` from a clean checkout of 8b7b076, R54 the derivative's ``make
signoff-w4`` from a clean checkout of the same commit. Both levels of both
products were built to GDS in clean clones of 9fdd9fa first; 8b7b076 changes
no file that the layouts read beyond that commit, but for the derivative
top's ECO stage, which it takes out of the build (its finish is made again).

The design change
-----------------

Traces of ``s_desc_tready``, the request credits and the slice's issue stage,
made with a monitor that is not part of the bench, showed two causes, both at
the busy pair's slice:

- The store answered only the first two requests of the request queue, so the
  pair's requests waited behind every way read of other traffic in their slice.
  A random descriptor with both its addresses there, or a run of them, left the
  slice issuing one request a cycle for a few cycles, each such cycle one
  request behind, and an outer slice, whose pair held 22 of its 24 credits,
  stopped the input after two.
- A run of other lookups of the slice filled the store while the pair waited,
  and took the pair's entries.

The store now looks up both lanes of the slice's input register (one request
of each side) and answers a mapping request that it holds there; the result
enters the response queue of its side in the next cycle, through the port that
the store's second lane used, and the request never enters the request queue
(``rtl/mapping_slice.sv``, ``rtl/slice_request_queue.sv``). Only way reads and
re-identifications are queued, and the slice issues one a cycle; the swap, the
second lane's four stages and the recent flags and pseudonyms of the way-read
pipeline are gone. A request that the store answers takes 3 cycles from port to
port instead of 6, so its credit comes back three cycles sooner and a busy pair
holds 16 credits at an outer slice and 14 at an inner one (*Mapping engine
specification*, Credits). The store counts the uses of each entry up to three;
the victim is the least recently used entry that is not busy (three uses), else
the least recently used one; an entry unused for a whole period of 64 cycles
loses a use (``rtl/slice_recent.sv``).

Three intermediate designs were measured on the same streams (seeds 1 to 300
of ``pair_stream``) and left. With the use counts and the second lane's
result written one cycle after issue, 11 six-way streams lost a cycle: the
pair's two results then reached their response queues in different cycles, and
the side that waited lost output cycles. With the head on a short path of its
own as well, 0 six-way and 3 derivative streams lost one: runs of way reads of
other traffic at the head of the queue still held the pair's requests behind
them. With 26 request credits and the store at the head of the queue, no
six-way stream lost a cycle, but the slice's synthesized cell area grew by
202.7 um2, more than the derivative slice's die area goal leaves at 53%
utilization. A first form of the use counts, which aged every entry at each new
entry, let a run of seven other lookups age the pair out (3 of 300 six-way
streams lost a cycle).

Synthesized cell and macro area of the slice: 13,039.7 um2 (six-way) and
10,012.1 um2 (derivative), against 13,203.8 and 10,188.4 before.

The busy pair among random descriptors
--------------------------------------

The bench's run ``pair_stream`` (``+seed=N``) makes this stream: about
600 addresses mapped with random descriptors (one address in two new), a new
pair A, B of one slice mapped (or one address, A = B, in one stream of four),
then one descriptor offered every cycle, random with one address in eight new
in a share q of the descriptors and the pair otherwise (source and destination
swapped in one of four), counted over 20,000 cycles from 300 cycles in. The
seed draws the slice (0 to 3) and q (5, 10, 15 or 20%).

.. list-table:: Streams that lost an input cycle, seeds 1 to N (Verilator, the bench build of make fill-cap)
   :header-rows: 1
   :widths: 40 20 20 20

   * - RTL
     - Streams a product
     - Six-way
     - Derivative
   * - 7fc1c3e (store at the head of the queue)
     - 300
     - 49, 66 cycles
     - 56, 80 cycles
   * - the store as it was, with use counts
     - 300
     - 43, 59 cycles
     - not run
   * - bfdc32b (store at the input)
     - 1,000
     - 0
     - 0

Before the change the losing streams were at outer slices 0 and 3 at every
share (5 to 20%), and one derivative stream at slice 2. ``make pair-stream``
judges seeds 1 to 300 of each product in ``make signoff``'s side lane; its
table is in the run's build folder (below).

The hot run now also holds the pair at outer slice 0 among 20% random
descriptors for 3,000 cycles, with three random descriptors of that slice in the
first six of every 500. On 7fc1c3e's RTL with the new bench it lost 4 cycles
(six-way) and 1 (derivative) and failed; on bfdc32b's RTL it passes at both.

Mutants of the new RTL
----------------------

Sign-off's mutant check alone (``signoff run CONFIG --only mutants``) on a
clean clone of 9fdd9fa, before the bench's two new checks of the store:

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 46

   * - Configuration
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
     - Survivors
   * - six-way slice
     - 29 of 30
     - 18 of 20
     - 29 (``u_recent.used[2]`` stuck at 1), 97 (``write_second`` with ``stay_valid[1]`` stuck at 1),
       108 (the ageing decrement's constant 1 made 0)
   * - derivative slice
     - 29 of 30
     - 18 of 20
     - the same three
   * - six-way engine
     - 26 of 30
     - 17 of 20
     - 3 (the spare victim's age term stuck at 1), 12 (``tap_port``'s ``data_length`` bit 0), 23
       (``engine_bist``'s settle count loads 0), 28 (the log arbiter's idle flag), 92, 98, 109
   * - derivative engine
     - 25 of 30 (FAIL)
     - 18 of 20
     - 4 (as six-way 3), 7 (as 12), 17 (slice 3's memory test done flag without reset), 23, 28, 98,
       109

The hot run's new check of the store's victims (4dbb66a) looks up, after a
commit, four addresses of slice 0, three of them again, and a fifth; then three
made busy, one that never was, 200 idle cycles, and a fifth. The address that
should have been replaced must take 3 cycles more at the output than the one
kept (14 against 11). Copies of the RTL with slice mutant 29, slice mutant 108
and engine mutant 3 (the whole term made 1) each fail it; the RTL passes.
Slice mutant 97 writes an answered destination request into the queue slot
after the tail, which the next push overwrites before any read: the request
credits, which count the input register's answered requests too, keep that slot
free. This is argued from the credits, not proved.

Engine mutant 12 (derivative 7): the same edit made by hand in the RTL of every
iteration of the shift loop (``data_length ^ 1``) fails run ``tap``, but
sign-off's copy passed it; the project's proof of the iteration-4 form of this
mutant (``make proof-tap-w6``, ``proof-tap-w4``) passed on this RTL in 22 s and
19 s, and so did those of mutants 23 (``proof-bist-*``, 1 and 2 s) and 17
(``proof-done-w4``, 22 s). The proofs of mutant 98 (the forward table's read
flag without its reset, mutant 99 of the earlier draws) were not decided within
their 1,200 s on this RTL (``make proof-forward-w6``, ``proof-forward-w4``,
exit 124).

R53: the six-way engine
-----------------------

``make signoff SIGNOFF_RECORD=--record SIGNOFF_RUN=R53`` in a clean clone of
8b7b076, whose build folder held both levels built to GDS from a clean clone of
9fdd9fa (the build step found them up to date in 21 s; the top's synthesis ran
again on a changed make include and gave the same netlist). Steps and wall
times from ``build/signoff/steps.txt``: gate-level checks 119 s, slice drop
runs 906 s, slice sign-off 1,721 s, top drop runs 1,045 s, measurements 276 s,
hand-off views 119 s, fill cap 378 s, pair stream 312 s, top sign-off 3,019 s.
Excerpts: ``excerpts/mapping_slice_whole_r53.txt`` and
``excerpts/mapping_engine_whole_r53.txt``; pictures:
``pictures/mapping_slice_routed.png``, ``pictures/mapping_engine_routed.png``.

- Slice: SIGNOFF FAIL, 26 checks passed, ``gatesim`` failed. Setup +0.050 ns,
  hold +0.012 ns, die 25,282 um2, drop 0.35%, coverage 99.3% of lines and 99.2%
  of branches, mutants 30 of 30 and 19 of 20 (survivor 97), DRC and LVS clean.
- Top: SIGNOFF FAIL, 26 passed, ``gatesim`` and ``levels`` (the slice's
  report) failed. Setup +0.148 ns, hold +0.010 ns, die 167,129 um2, drop
  1.45%, coverage 99.2% and 96.3%, mutants 26 of 30 and 17 of 20 (survivors 3,
  12, 23, 28; 92, 98, 109), DRC and LVS clean.
- ``gatesim`` at both levels: run ``hot`` on the synthesized and the final
  netlists from the third random start (``+verilator+rand+reset+2
  +verilator+seed+3``) ended ``busy server in slice 3 among random clients,
  clustered in its slice: 4999 descriptors in 5000 cycles``. The RTL bench
  gives the same from that start, and from 2 of 16 starts (3 and 14); the
  derivative's RTL bench lost none from starts 1 to 16. A trace of the six-way
  stream (the monitor of the design change above) shows a run of about 17
  descriptors each with the server, answered by the store, and a client of
  slice 3 that needed a way read; the slice issued one a cycle with no queue,
  and the request credits of slice 3 fell from 13 to 3 before the input
  stopped. With 26 credits (a copy of the RTL), start 8 of 12 still lost a
  cycle.
- Own checks (``make measure``): flat timing setup +79.0 ps and hold +10.9 ps
  over every mode and corner, scan capture of each domain alone setup +491.9
  ps and hold +10.9 ps, clock-path transition 98.3 ps at the input stage's
  branch (slow corner), insertion 497.7 ps and skew 72.2 ps at SS, SLVT 3.83%,
  slice utilization 53.36%, channels 8.694 um, drop budget 2.25% of 3%.
  ``make gatesim``, ``make handoff``, ``make fill-cap`` (250 of 250 at 13/16)
  and ``make pair-stream`` (300 of 300) pass.
- ``make slice-equivalence`` on R53's build: the slice's final netlist is
  equivalent to the RTL.

R54: the derivative
-------------------

``make signoff-w4 SIGNOFF_RECORD=--record SIGNOFF_RUN=R54`` in a clean clone of
51d3eee, whose build folder held both levels built to GDS from a clean clone of
9fdd9fa (73 s: the top's finish and GDS made again without the ECO stage).
Steps: gate-level checks 108 s, slice drop runs 868 s, slice sign-off 1,494 s,
top drop runs 761 s, measurements 253 s, hand-off views 115 s, fill cap 260 s,
pair stream 294 s, top sign-off 2,575 s. Excerpts:
``excerpts/mapping_slice_w4_whole_r54.txt``,
``excerpts/mapping_engine_w4_whole_r54.txt``; pictures ``pictures/*_w4_*.png``.

- Slice: SIGNOFF FAIL on ``ir`` alone, 26 checks passed (``gatesim`` among
  them). VSS drop 0.65% (4.57 mV) against the slice's 0.4%, at
  ``u_forward_table/g_way[3].u_ram/macro_clock_3_leaf3133`` (BUFx12f) and the
  fillers beside it on the VSS rail at y 163.08 um, x 94 to 98 um, in the
  channel between forward ways 2 and 3; the next worst cell read 2.13 mV
  (0.30%). Setup +0.064 ns, hold +0.010 ns, die 19,486 um2, coverage 99.3% and
  99.2%, mutants 30 of 30 and 19 of 20 (survivor 97), DRC and LVS clean.
- Top: SIGNOFF FAIL on ``mutants`` (25 of 30 against 26; control 18 of 20) and
  ``levels``, 26 passed. Setup +0.123 ns, hold +0.005 ns, die 131,266 um2,
  drop 1.44%, coverage 99.2% and 96.3%, DRC and LVS clean. Survivors 7, 13, 17,
  23, 28; 98, 109 (README, Status; tests/README.rst, Mutant survivors).
- Own checks: flat timing setup +71.7 ps and hold +11.0 ps, scan capture setup
  +496.5 ps and hold +11.0 ps, clock-path transition 88.2 ps, insertion 478.4
  ps and skew 68.2 ps at SS, SLVT 3.24%, slice utilization 53.43%, channels
  8.694 um, drop budget 2.62% of 3% (the slice's VSS share 0.65% in it). ``make
  gatesim``, ``make handoff``, ``make fill-cap`` (250 of 250 at 11/16) and
  ``make pair-stream`` (300 of 300) pass.
- Tried after R54 in a scratch build of the derivative's slice, neither kept:
  a placement blockage over the core's top row (placement stopped, DPL-0033, on
  the row's fixed end caps), and the top three rows removed before the taps
  (placed and routed; the forward ways' clock leaf buffers then stood one row
  lower, at y 162.54 um, at the top of the same channels). Sign-off's drop
  check alone on that scratch build (``--only ir``, no sign-off) read 0.54% on
  VDD at way 2's leaf buffer and 0.61% on VSS at way 3's, both over 0.4%: the
  channels' rails near the top edge stay weak wherever those buffers stand.
