R49 to R51: busy traffic, fill caps and the SRAMs' hold margin
================================================================

Three faults of the laid-out design changed the RTL and the constraints of both
levels of both products, so both were laid out again: the slice's recent-mapping
store and issue, which lost input cycles to a busy address or pair among other
traffic, fill caps above the rate that every stream keeps, and the slice's SRAM
hold checks without their 10% derate. R49 is the six-way engine's ``make
signoff`` from a clean checkout of 3ec12c5 with an empty build folder; its top
missed the project's own clock-slew check and was stopped, and R51 is the
six-way top laid out again with the clock gate rule (f05ad4d) on R49's slice.
R50 is the derivative's ``make signoff-w4`` from a clean checkout of 85ef400.

Busy pair and busy server among other traffic
----------------------------------------------

The bench's hot run offers, with both outputs ready and each stream counted
from 200 cycles in: a busy pair {A, B} of one slice with {Xk, Yk} in every Nth
descriptor (Xk in that slice, Yk in another, no new address), N = 64 at slices
0 and 1 and N = 8 at slices 3 and 2, 2,000 cycles each; a busy pair in 95% of
descriptors and random descriptors with one address in eight new in the rest,
4,000 cycles at outer slice 0 and 8,000 at inner slice 1; and a busy server in
a random field of every descriptor with random clients, one in four new,
4,000 cycles at slice 0, and the same with 12 of 20 clients in its slice once
every 400 descriptors, 5,000 cycles at slice 3. One descriptor a cycle is
required of each.

.. list-table:: Descriptors accepted, sign-off's stream (both simulators, both products)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stream
     - Before, six-way
     - Before, derivative
     - After, both
   * - pair, N = 64, slices 0 and 1
     - 1,989 / 2,000
     - 1,989 / 2,000
     - 2,000 / 2,000
   * - pair, N = 8, slices 3 and 2
     - 1,920 / 2,000
     - 1,920 / 2,000
     - 2,000 / 2,000
   * - pair in 95%, slice 0
     - 3,996 / 4,000
     - 3,989 / 4,000
     - 4,000 / 4,000
   * - pair in 95%, slice 1
     - 7,991 / 8,000
     - 7,982 / 8,000
     - 8,000 / 8,000
   * - server, slice 0
     - 4,000 / 4,000
     - 4,000 / 4,000
     - 4,000 / 4,000
   * - server with clusters, slice 3
     - 4,983 / 5,000
     - 4,992 / 5,000
     - 5,000 / 5,000

Before the mend, over 19 streams (simulator seeds 1 to 8 at both products and
Verilator's default), the spaced pair always gave 1,989 and 1,920, the pair in
95% lost 3 to 40 of 4,000 at slice 0 and 1 to 28 of 8,000 at slice 1, and the
server with clusters 6 to 22 of 5,000. After it, 5 of 72 more streams
(simulator seeds 1 to 24, Verilator ``+seed=1`` to 12, both products) lost 1
or 2 cycles: the pair in 95% at slice 0 in two (simulator six-way seed 7,
Verilator derivative seed 3) and the server with clusters at slice 3 in three
(simulator derivative seed 11, Verilator six-way seeds 5 and 7). In the two
simulator cases ``s_desc_tready`` fell with 3 of the outer slice's 24 request
credits left. With the pair in 80% of descriptors and 20,000 cycles at each of
slices 0 and 1 (a copy of the bench, simulator seeds 1 to 5, six-way), slice 0
lost 1 or 2 cycles in four streams and slice 1 none, as *Mapping engine
specification*, Credits, derives: one such stop in about 4,096/q cycles at an
outer slice with other traffic in a share q of the descriptors. A probe of the
server with clusters (simulator seed 4) stopped the input with 2 of slice 3's
credits left and its queue empty, every credit held by requests in flight.

Fill caps (make fill-cap)
-------------------------

``make fill-cap`` runs 250 fill streams a product (seeds 1 to 250), each from
empty tables after a commit, one descriptor offered a cycle, each address new
with probability 1/8, and judges every cycle from 600 cycles after the input
opens to the first slice's last entry below its cap. The slice's mend changed
none of these streams.

.. list-table:: make fill-cap at commit 8e0d67c
   :header-rows: 1
   :widths: 24 14 14 48

   * - Product, cap
     - Streams
     - Losing
     - Worst stream
   * - six-way, 14/16 (1,344)
     - 250
     - 9 (217 cycles)
     - seed 49, 58 lost of 20,221 (0.99713)
   * - six-way, 13/16 (1,248)
     - 250
     - 0
     - none
   * - derivative, 12/16 (768)
     - 250
     - 1 (3 cycles)
     - seed 202, 3 lost of 10,795 (0.99972)
   * - derivative, 11/16 (704)
     - 250
     - 0
     - none

The caps are 13/16 and 11/16. ``make fill-cap-fails`` fails on the
derivative judged at 14/16, on a log without its lost-count line, on a log one
accepted descriptor short of its window and on a log with a listed lost cycle
removed.

The six-way engine, R49 and R51
-------------------------------

R49 built both levels to GDS in 512 s, and the slice's whole run gave SIGNOFF
PASS with 27 checks (3,176 s; excerpt ``excerpts/mapping_slice_whole_r49.txt``):
setup +0.050 ns at SS, hold +0.012 ns at FF with the SRAMs' hold checks grown
by 10%, die 25,617 um2, drop 0.34%, lines 99.3%, branches 99.2%, mutants 100%
of all and 95% of control. Control mutant 90, ``swap`` without its
``!next_recent`` term, survives: a second request that the store knows then
also takes a way read, and its result is the same. A busy pair with a new
address of its slice in every 16th, 8th or 4th descriptor did not tell it
apart. Sign-off's equivalence check rests 109 of the slice's 23,446 compare
points, the second lane's registers, on 20,000 random cycles.
``make slice-equivalence`` proves the slice's netlist equal to the RTL. The
gate-level checks passed on R49's final netlists: scan shift of 8 slice chains
(931 to 932 cycles) and 32 top chains (1,174 to 1,176), capture of every domain
against the RTL with 0 wrong bits of 1,924,560, the memory test of 52 macros
and the identification read.

R49's own measurements failed on the top's clock-path slew; flat timing in
every mode and in capture, the SLVT share, both outlines and the drop budget
passed on that top: the ICGx1 of
``u_input``'s gated branch drove ten leaf buffers at up to 106.5 ps at the slow
corner, nine pins over the limit of 100 ps in every mode. The rule that swaps a
clock gate driving further than 10 um for ICGx2 had been off in the six-way
engine only to rebuild Release 1.1's top byte for byte. The top's whole run was
stopped after 23 of its checks had passed, and the top was laid out again with
the rule (R51).

R51 laid the top out again at f05ad4d on R49's slice: 84 clock gates became
ICGx2, and the input stage's gated branch still read 108.8 ps, ten pins over,
since its one BUFx24 drives ten leaf buffers up to 110 um to either side (the
placement spread that branch's 136 sinks over about 230 um). Its whole run was
stopped. Two trials on R49's build did not close it: ``repair_clock_nets
-max_wire_length 50`` after both trees (987607e) gave 90.3 ps of slew but took
the top registers' latency from 357.5 to 548.1 ps at the slow corner, a skew of
190.6 ps and an insertion of 600.1 ps against limits of 100 and 600 ps; called
between the gated trees and the register branch it buffered the unbuilt
register net, and the route stage could not pad the register branch to the
register files' latency (559.0 against 444.8 ps), or, with that net under
dont_touch, added 21 buffers in 11 nets and left 113.6 ps. The flow was set
back to f05ad4d's (fc8d4aa).

R52 built the top again on R49's build with ``clock_tree_synthesis
-distance_between_buffers 60`` on the gated nets of the six-way top (9fd3d0a);
the slice, rebuilt on the way, gave R49's DEF and GDS again (the SHA-256 that
R49's report gives). ``make measure-slew measure-clock`` passed in every mode
and corner: worst clock-path slew 74.6 ps, insertion 480.1 / 507.0 ps and skew
65.0 / 68.0 ps (rise / fall) at the slow corner, 334.2 / 357.6 and 53.4 / 61.1
ps at the fast one. The flow's final report gave setup +0.116 ns and hold
+0.008 ns. R52 has not been judged by sign-off or by the other own checks, so
the six-way top is open.

The derivative, R50
-------------------

R50 ran ``make signoff-w4`` from a clean checkout of 85ef400, whose levels
make had built to GDS in the empty build folder first (the build step then
took 4 s). The slice's whole run gave SIGNOFF PASS with 27 checks (1,880 s;
excerpt ``excerpts/mapping_slice_w4_whole_r50.txt``): setup +0.031 ns, hold
+0.013 ns with the SRAMs' hold checks grown by 10%, die 19,849 um2, drop 0.31%,
lines 99.3%, branches 99.2%, mutants 100% and 100%. The gate-level checks
passed on the final netlists: 8 slice chains of 901 to 902 cycles, 32 top
chains of 1,135 to 1,137, capture of every domain with 0 wrong bits of
1,860,336, the memory test of 36 macros and the identification read. The
hand-off check listed 28 views, and ``make fill-cap`` passed on 250 streams at
11/16 (318 s).

The top's drop runs stopped: the bump map that sign-off reads,
``signoff/mapping_engine_w4.bumps.toml``, had not been written again for the
top, which grew with its slice, and its first bump lay on no M9 strap. make
signoff's build never asked for the map; ``top-final`` and ``top-gds`` now do
(916fbb6). The top's whole run, already under way, was stopped, and the map was
written from R50's grid (55 bumps in place of 50). The own measurements other
than the drop budget passed on R50's top: flat timing in every mode and in
capture, clock insertion 483.5 ps and skew 73.3 ps at the slow corner, worst
clock-path slew 82.6 ps, SLVT 3.20%, slice outline 1:1.4009 at 53.36%, top
outline 1.9996:1 with 8.964 um channels. The top's whole run again on the same build with the new map gave SIGNOFF FAIL (excerpt ``excerpts/mapping_engine_w4_whole_r50.txt``): 27 checks passed (setup +0.126 ns, hold +0.010 ns, die 133,782 um2, drop 1.37%, DRC and LVS clean), and the mutant check caught 24 of 30 of all, below 26, and 18 of 20 of control. The survivors are 6, 18, 24, 28, 92 and 99, answered or bounded earlier (*Gate-level checks and test notes*), and two new on this RTL: 13, ``swap`` without its ``!hold`` term, which acts only in cycles that issue nothing, and 21, entry 0 of the recent store left valid by a reset or commit, which a lookup after a commit of the address that entry 0 last held would show. Neither has an answer yet. The drop budget with the new map is 2.04% (limit 3%).

