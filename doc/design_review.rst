Design review
=============

The architecture plan was reviewed before design work by readers who had no
part in it and had only the requirements and the plan. They worked concrete
cases through it, recomputed its budgets and reported only faults that they
could show with a failing case. A second reading of the plan added six cases,
writing *Mapping engine specification* and *Mapping engine interface* found
five more, and building and recording the RTL two more. Flat timing of the
layout found one more, and the change that closed it two cases in its test.
Every fix below is part of the specification.

The last column names the test, model, script or run that checks each fix,
and the run that last passed it. An engine run is one ``+test=`` run of
``tb/mapping_engine_tb.sv`` (for example engine run ``workload``), and a
slice run one of ``tb/slice_tb.sv``; the sign-off command's bench check runs
both sets. The models are ``model/slice_pipeline.m`` and
``model/messages.m``, run by ``make model``. The gate-level checks are the
testbenches in ``tests/``, run by ``make gatesim``. Run R22 ran every bench
run, gate-level check and measurement at commit 522e53e, the engine runs in
the sign-off command's bench check and the slice runs in its coverage and
mutant checks, and every one named here passed. The models' results are given in *Protocol models*, Results.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - high
     - Descriptor D0 sends both addresses to slice 0 and D1 sends its
       destination to slice 2, so two destination results reach the response
       crossbar in one cycle. Up to four results of one side can be ready
       together, the side's buffer macro has one write port and the slice had
       no way to wait, so a result is lost and the buffer head never
       completes. The log ports had the same shape.
     - Each slice has a source and a destination response queue, sent under
       credits. The crossbar grants the oldest result of each side every
       cycle. Request credits return when the response is taken. Log ports
       hold their record until granted.
     - Engine run ``backpressure`` (forced same-slice pairs, skewed slice
       loads, held log release), every result checked, run R22. Model
       ``messages.m``.
   * - R2
     - high
     - One descriptor in four sends both addresses to one slice. A slice that
       takes one request a cycle holds the engine near 0.8 to 0.875
       descriptors a cycle, under the goal of 1.0.
     - The request queue takes two writes a cycle and issues one lookup a
       cycle. Credits count requests.
     - Engine run ``workload``, ``FIGURE desc_per_cycle`` at least 1.0:
       1.0 in run R22.
   * - R3
     - high
     - In an all-new storm, 16 admitted inserts fill the 16-entry window. The
       oldest must evict a victim and finds no slot, so the slice deadlocks or
       drops the victim, which later gets a second pseudonym. The 17th new
       address was refused as table full with the table nearly empty.
     - An insert is admitted only with a stash slot and a window slot
       reserved. A new address without a reservation waits and is not
       refused. Table full is given only at the fill cap or with a full
       stash. The two window slots first kept for moving entries are not
       needed, since a victim takes over the slot of the entry that displaced
       it.
     - Model ``slice_pipeline.m`` (deadlock, one pseudonym per address).
       Engine run ``storm`` and slice run ``storm``, run R22.
   * - R4
     - high
     - A commit of key K2 finds the prefetch queue holding four pseudonyms of
       key K1, inserts pending and a victim in motion. New addresses get
       pseudonyms of the old key, and the victim is written after the sweep,
       so two live entries share a pseudonym.
     - The commit holds the input, drains the queues, window, insert engine,
       reorder buffer and log, then swaps keys, flushes the Feistel pipeline
       and prefetch queue, sweeps, loads the counter and writes a commit
       record.
     - Engine run ``commit``, with a commit in mid-traffic and in mid-storm,
       checking uniqueness and re-identification across it. Run R22.
   * - R5
     - high
     - A core reset alone after 500 mappings restarts the counter, so the next
       new address gets the keyed permutation of 0, a pseudonym already seen in
       captured traffic. Queued log records vanish without notice.
     - The counter is ``{epoch, index}``, the epoch loaded by each commit.
       After a core reset no descriptor is accepted until a commit. Log
       records carry the epoch, and the loss of unsent records on reset is
       specified.
     - Engine run ``reset_core``, with a core reset alone in mid-traffic,
       then a commit with a new epoch. No pseudonym repeats, and log and
       re-identification agree. Run R22.
   * - R6
     - high
     - With ``tck`` idle in the field the test access port keeps its power-up
       state, and a start bit at 1 would let the memory test overwrite live
       tables. A run started with 100 descriptors in the reorder buffer wipes
       them. In four-state simulation an unknown controller state may never
       clear.
     - The TAP reset clears any state, an unknown one included. A run starts
       only with ``test_mode`` at 1, which also holds off the input. The host
       drains the engine before raising ``test_mode``, since a run destroys
       whatever is in flight, and follows every run with a core reset and a
       commit.
     - Four-state reset check ``tests/xprop_tb.sv`` (test access port reset
       from an unknown state). Engine run ``tap``, requesting a test with
       ``test_mode`` at 0 during traffic. Memory test through the port on
       the final netlist, ``tests/bist_tap_tb.sv``: 52 of 52 macros pass in
       run R22.
   * - R7
     - medium
     - With the planned 4 ways, re-identification of pseudonym 1024 folds
       onto way 0, row 0 and returns the address of pseudonym 0. A forged or
       old-epoch pseudonym does the same.
     - A reverse row holds the full counter value. An address is returned
       only for the active epoch, an index below the allocation index, a
       valid row and a matching stored value. Otherwise the answer is not
       assigned.
     - Engine runs ``tables`` and ``storm``, and slice run ``reident``, with a
       pseudonym equal to the allocation index, ``WAYS`` x 256 (1,536) and one
       of an earlier epoch. Run R22.
   * - R8
     - high
     - ``tdo`` launched on the falling edge at 10 ns against a 10 ns output
       delay taken from the rising edge leaves 0 ns. A scan chain ending on a
       lockup latch launches at 5 ns against the 5 ns scan output budget and
       also leaves 0 ns.
     - ``tdo`` and ``tdo_en`` are constrained against the falling edge, with
       the reason beside the constraint. No chain ends on a lockup latch, and
       every chain ends on a rising-edge flop near its ``scan_out``.
     - Sign-off's slack check: ``tdo_en`` +9.622 ns in ``func`` and
       ``bist``, ``scan_out`` +4.632 ns in ``shift``. Chain trace
       ``scripts/scan_chains.tcl`` and scan shift ``tests/scan_shift_tb.sv``
       on the final netlists. Run R22. The setup of ``scan_en`` to these two
       registers in ``shift`` was a separate miss, closed by the scan
       protocol (T1).
   * - R9
     - high
     - The plan's bump map gave each rail its own 50 um grid, twice the bumps
       of a 50 um array. With a true 50 um checkerboard and one feed point a
       bump, the top's drop at about 1.2 W/mm2 over the slices is about 3.9%
       against a share of 1.8%.
     - One 50 um checkerboard of VDD and VSS, each bump fed over its pad,
       wide M8 and M9 straps over the slices and M7 joined to every slice M6
       strap. Shares of 2.0% at the top and 0.4% in a slice. First IR run on
       the floorplan.
     - Floorplan analysis ``flow/mapping_engine/ir_floorplan.tcl`` (runs R03
       and R05). Sign-off's ir check with the bump feed points of
       ``signoff/mapping_engine.bumps.toml``, written by
       ``flow/mapping_engine/bumps.tcl``, and the drop budget
       ``scripts/ir_budget.tcl`` (``make measure-ir``): 2.192% on VDD and
       2.269% on VSS in run R22.
   * - R10
     - medium
     - Past about 90% fill, inserts average more than 3 moves, and each then
       costs more than the 8 free SRAM cycles available at one insert in 16
       cycles. The backlog fills the window and stalls lookups.
     - A fill cap, planned at 7/8 of the table and confirmed from measured
       move counts, beyond which new addresses are refused as table full. The
       bucket re-read is skipped when the window shows no write to it.
     - Engine run ``workload`` to the fill cap, 1.0 descriptor a cycle in run
       R22, and slice run ``fill``. The same run measures the insert cost over
       the last eighth of the fill, 2.635 SRAM cycles against 8 (run R19), and
       fails above 8; the cap stands.
   * - R11
     - medium
     - A ring reset in mid-frame restarts the node's parser and cuts short the
       frame that it was passing on.
     - Frames carry a start flag. A cut frame is applied by no node, is
       counted, and the node resynchronizes on the next start.
     - Engine run ``reset_ring``, with a ring reset alone in each cycle of a
       frame. Run R22.

The same review corrected the planned hit latency of the outer slices to
15 cycles, one under the limit of 16. The RTL takes 14, or 15 when both
addresses go to one slice (see *Mapping engine specification*, Hit latency).

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - C1
     - high
     - Every address is known and every descriptor goes to one server, with
       sources spread. The server's slice receives 1.25 requests a cycle but
       reads its ways once a cycle, so the engine settles at 0.8 descriptors a
       cycle, and at 0.5 when two hosts in one slice exchange all the traffic.
       That slice also has no free SRAM cycles for inserts.
     - Fixed. A recent-mapping store in each slice answers a second request
       in the same cycle without a way read (see *Mapping engine
       specification*, Recent-mapping store), eight landing credits a side
       carry one result a cycle (D1), and 24 request credits a slice cover the
       two requests a cycle of a busy pair over the 11-cycle credit loop (see
       *Mapping engine specification*, Credits).
     - Slice run ``hot``, which measures the slice alone. Engine run ``hot``
       (``hot_desc_per_cycle`` and ``hot_pair_desc_per_cycle``, goal 1.0):
       1.0 for both in run R22. With 16 request credits and 4 landing credits
       run R06 had given 0.80, then 0.922 to 0.976, for the busy server and
       0.727 to 0.800 for the busy pair.
   * - C2
     - high
     - Address A has run out of moves and sits in the stash with pseudonym p.
       A commit drains, flushes and sweeps both tables but leaves the stash,
       so the next descriptor with A gets the old p and no log record, and
       re-identifying p then fails or returns another address.
     - Fixed. Commit and core reset both clear the stash, its reservations,
       the recent-mapping store and the live-entry count.
     - Engine run ``tables``, with a commit and then a core reset over a
       stash filled on purpose with equal hash keys. Slice runs ``stash``,
       ``commit`` and ``reset``. Run R22.
   * - C3
     - high
     - Commit 1 uses key K1 and epoch 1, commit 2 key K2 and epoch 2. The
       epoch is inside the permuted value, so outputs are distinct only under
       one key. At 1,344 allocations a slice in each commit, the expected
       repeats are 1,344 x 1,344 / 2^22 = 0.43 a slice, 1.7 for the engine.
       A repeated pseudonym re-identifies to the wrong address. A change
       between sequential and keyed mode does the same.
     - Fixed with a residual. The Feistel key and mode are loaded by the
       first accepted commit after a core reset and locked until the next. A
       commit that changes either is rejected. A key change across a core
       reset can still repeat pseudonyms, so the host treats it as a new
       namespace.
     - Engine run ``commit``, with commits that change the key, the mode and
       the epoch, checking rejection and uniqueness across accepted commits.
       Run R22.
   * - C4
     - medium
     - New address A gets p, and its insert waits behind 13 others for over
       100 cycles. p comes back for re-identification 20 cycles after its
       descriptor left, finds the reverse row not yet written and is reported
       not assigned.
     - Fixed. The lookup pipeline writes the reverse row in cycle 5, where
       re-identifications also read, instead of the insert engine. Every
       re-identification sees every earlier allocation of its slice.
     - Engine run ``tables``, re-identifying a pseudonym in the cycle after
       its allocation and the pseudonyms of a storm a few cycles later. Slice
       run ``reident``. Run R22.
   * - C5
     - high
     - A commit request reaches the core while it drains. A 16-cycle ring
       reset then clears the shadow registers, so the core loads cleared
       keys, or the ring side forgets its request and the host rewrites the
       shadow bytes while the core drains, which mixes old and new keys. The
       drain has no time limit, so no reset length covers it.
     - Fixed. Shadow registers have no reset. The core copies them when the
       synchronized request arrives, before it drains. The ring side accepts
       no shadow write until the acknowledge has fallen again and raises no
       new request before.
     - Engine run ``reset_ring``, with a ring reset alone in each
       ``ring_clk`` cycle of the commit handshake. Engine run ``commit``, with
       shadow writes right after a commit request. Run R22.
   * - C6
     - high
     - A forward lookup takes four stages after the queue and a
       re-identification seven. Padding forward lookups to keep results in
       request order takes the hit latency to 18 cycles. Without padding, a
       forward lookup issued three cycles after a re-identification finishes
       in the same cycle with nothing to arbitrate.
     - Fixed. Results leave in the order in which they finish. Each response
       queue takes three writes a cycle (re-identification, mapping request
       and the recent-mapping store's second lane), and the reorder buffer
       restores descriptor order, and the hit latency stays under the limit
       (see *Mapping engine specification*, Hit latency).
     - Engine run ``tables``, with mapping requests and re-identifications
       interleaved in one slice. Engine run ``workload``,
       ``FIGURE hit_latency_cycles`` at most 16: 15 in run R22. Slice run
       ``latency``, 6 and 8 cycles.

Found while writing the specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - S1
     - high
     - A slice's stash holds 16 parked entries. Issue needs a free stash slot
       for each request in flight, so no request issues, the table-full
       outcome that a full stash should give is never reached, credits never
       return and the input stops. A commit's drain never ends, and only a
       core reset recovers.
     - With a full stash, requests issue without a stash reservation and
       every miss takes the table-full outcome.
     - Engine run ``tables``, with a full stash made with equal hash keys,
       then known and new addresses to that slice and a commit. Slice run
       ``stash``.
   * - S2
     - medium
     - The memory test status register gave each slice 8 fail flags. At
       ``WAYS`` = 5 or 6 a slice has 10 or 12 macros, and the extra ones have
       no flag.
     - The register is laid out from ``WAYS``, 8 x ``WAYS`` + 5 bits, 53 at
       ``WAYS`` = 6, with slice s's macro m at bit 1 + 12s + m.
     - Engine run ``tap`` and slice run ``bist``, which check the register's
       length and a passing run. ``make gatesim-fails`` runs
       ``tests/bist_tap_tb.sv`` with a stuck bit in slice 2's reverse way 1
       (``tests/cases/fakeram_stuck_bit.vh``) and requires that one flag and
       no other. No fault is forced in the other 51 macros, so their flags'
       positions are checked only through the RTL's layout of the
       register.
   * - S3
     - medium
     - The memory test request crossed as a toggled level. After an odd
       number of requests, a TAP reset returns the level to 0, which the core
       side reads as a new request and, with ``test_mode`` at 1, starts a run.
       A core reset that clears the core side's copy of the level does the
       same.
     - The request is a four-phase handshake that the core acknowledges and
       acts on at its rising edge only, so no reset of either side creates a
       request. A TAP reset withdraws a pending request.
     - Engine run ``tap``, with a TAP reset in each of the first three
       ``tck`` cycles after a request and core resets after four and after
       five requests with ``test_mode`` at 1, checking that no run starts.
   * - S4
     - low
     - In the row hash of way 0, rotations 9 and 17 are equal modulo 8, so
       ``fold(mix(~x))`` equals ``fold(mix(x))`` under every key. An address
       and its complement always share their way-0 row, and way 5 has the same
       property. Only one way is affected, so no insert fails from it.
     - Fixed. The third rotations of ways 0, 2, 4 and 5 and of the slice
       hash were changed so that no pair of rotations is congruent modulo 8.
       Over 3,000 random keys and addresses, an address and its complement
       now share a row in about 20 cases a way, against 12 expected at random.
     - Hash check values in the interface specification, used by the
       reference model and the RTL.
   * - S5
     - low
     - The clock trunk was planned on M7 alone, but M7 runs only north-south
       in this kit, so the trunk's east-west runs have no layer.
     - The east-west runs use M6 in the south band, where no slice covers it.
     - The trunk report of the top's route stage (run R08 and later) and
       the layer check ``scripts/check_floorplan.tcl`` of the placed
       design.

Found in the RTL
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - D1
     - high
     - Every descriptor's destination is one server, so its slice must return
       one destination result a cycle. With 4 landing credits a side, and a
       credit away for 5 cycles at an inner slice and 7 at an outer one, a
       side returned at most 0.8 results a cycle at an inner slice and 0.57
       at an outer one, and the engine followed.
     - Fixed. Each slice holds 8 landing credits a side, which cover the
       7-cycle loop at one result a cycle.
     - Engine run ``hot`` and slice run ``hot``, busy server.
   * - D2
     - medium
     - The host writes ``COMMIT`` and polls ``STATUS`` with frames back to
       back. The ring side's handshake ends after about six ``ring_clk``
       cycles, before a refreshed status copy shows the core's commit, so
       the second poll can read bit 0 at 0 with the old epoch and bit 1 at 1.
       A host that takes this as the end of the commit reports a commit as
       applied that has yet to run, or misses its rejection.
     - Fixed. The ring side holds bit 0 from the end of its handshake until
       the second status copy after it, which was sampled after the core had
       taken the request (see *Mapping engine interface*, ``STATUS``). The
       first version of this hold left bit 0 at 0 for one ``ring_clk`` cycle,
       the cycle after the handshake ended, before the hold count was loaded;
       the delayed busy flag now covers that cycle.
     - Engine run ``commit`` reads ``STATUS`` back to back after ``COMMIT``
       writes, with the first read 0 to 11 ``ring_clk`` cycles after the
       write and 18 more attempts around the handshake's end, and requires
       bit 0 while the engine holds its input. With the first version six reads, each 6
       cycles after the frame's last byte, saw bit 0 clear.

Found in layout and test
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - T1
     - high
     - Flat timing of ``shift`` (run R18) times ``scan_en`` to every scan
       enable pin. The test port's ``tdo`` and ``tdo_en`` registers shift on
       the falling edge of ``tck``, half a period after the rising edge from
       which the 5 ns input budget of ``scan_en`` counts, and ``scan_en`` may
       change anywhere from 0 to 5 ns. Their setup failed by 693.6 ps at the
       slow corner and 440.5 ps at the fast one (run R20), and their last
       shift before a capture was undecided. No layout can meet it.
     - The scan protocol (*Mapping engine specification*, Scan protocol):
       ``scan_en`` changes only in a dead cycle, within 5 ns of its start,
       so a falling-edge register first samples it one and a half periods
       after the change. Flat timing takes their setup at that edge by a
       multicycle of 2 named pin by pin, hold at its default edge, and fails
       if another falling-edge scan register appears. Both stay in full scan
       and the RTL is unchanged.
     - Flat timing of ``shift`` at both corners, bad input ``measure-fails``
       (an exception that names one register); gate-level scan test with the
       protocol monitor, bad inputs ``scan-protocol-fails``. Run R22, and
       the bad inputs on its build.
   * - T2
     - medium
     - The gate-level scan test predicts what ``tdo`` and ``tdo_en`` capture
       in a ``tck`` capture cycle. A prediction from the loaded state alone
       is wrong: the two registers sample at the falling edge, after the
       capture cycle's rising edge has stepped the controller and the
       shift registers. With ``tms`` at 1 in Shift-DR, the controller
       leaves Shift-DR at the rising edge and both capture 0, not the
       loaded Shift-DR's values.
     - The prediction applies the capture cycle's rising edge to the whole
       ``tck`` domain first (controller state with its ``tms`` history,
       instruction and data shift registers, with the held ``tms`` and
       ``tdi``) and then evaluates the two falling-edge registers. Patterns
       cover both outcomes, 1 and 0.
     - Gate-level scan test at the engine, its seven capture patterns; bad
       input ``scan-capture-fails`` (``tdo``'s data input tied to 0). Run
       R22, and the bad input on its build.
   * - T3
     - medium
     - A protocol monitor that accepts a change of ``scan_en`` only at a dead
       cycle's start would fail a legal test program, and one that samples
       only at the start would miss a late change. The window is the dead
       cycle's first 5 ns, both ends included.
     - The monitor judges every change by its time inside the cycle and by
       whether any clock pin pulsed in that cycle. The test drives the
       changes at several offsets inside the window, its ends included, and
       the bad inputs drive one 6 ns into a dead cycle and one in a shift
       cycle.
     - Gate-level scan test, bad inputs ``scan-protocol-fails``. Run R22,
       and the bad inputs on its build.

Review of the spare cells
-------------------------

A review of the change that adds spare cells (Release 1.1) found three
cases in the flow as it stood; the flow was then built with the fixes. It
left two questions open, which the sign-off command answers on the layouts
with spares: whether equivalence accepts spare registers that have no
counterpart in the RTL, and whether DRC and LVS accept tie cells whose nets
stay inside a group and cells whose outputs are open. Run R27 answered both
(record *R27: spare cells at both levels*): the command's equivalence check
passed at both levels with the 36 spare registers of each slice and the 102
of the top in the layout and none in the RTL, and its DRC and LVS checks
passed at both levels.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - S1
     - high
     - The flow swaps every register for its scan twin, orders every scan
       register into a chain by place and registers the clock of every scan
       register at the top. A spare register would be swapped, moved off
       its place, and stitched into a chain whose shift then stops at it,
       since its data input is tied and its output open.
     - Swapping, stitching, the top's segment list and the top's clock
       registration skip the prefix ``spare_``. The floorplan and scan
       check counts spare registers apart and fails on one that has a scan
       input or on a group that is not whole.
     - Floorplan and scan check on the slice's placement, bad input
       ``slice-check-fails`` (a spare register swapped for its scan twin);
       gate-level scan shift of every chain at both levels. Run R27, and
       the bad input on its build.
   * - S2
     - high
     - A spare register whose clock is tied counts as an unclocked register
       and its data pin as an unconstrained endpoint, which CI and the
       sign-off command's ``constrained`` check fail; and a later change
       could not use it at 850 MHz without a new clock wire into the frozen
       tree.
     - Spare registers are clocked by ``clk`` (*Mapping engine
       specification*, Spare cells): near registers, on the nearest leaf
       net once the tree is built, else as sinks of the tree builder. The
       floorplan and scan check fails on a spare register without a clock
       net.
     - Sign-off ``constrained`` and ``clocks`` at both levels; the project's
       clock slew and skew measurements; floorplan and scan check, bad
       input ``slice-check-fails`` (a spare register's clock removed). Run
       R27, and the bad input on its build.
   * - S3
     - medium
     - The floorplan check's starting utilization (53.32%, within half a
       point of 53%) counts every cell in the rows. Spare cells, 0.21% of
       the slice's core, would enter it and move it, while their own share
       would be seen nowhere.
     - The check leaves the prefix ``spare_`` out of the starting
       utilization and reports the spares' share of the core on its own
       line, with a limit of 1%. The plan's utilization stays that of the
       design's own cells, with the share beside it.
     - Floorplan and scan check on the slice's floorplan (53.32%, spares
       0.21% of the core). Run R27. Counting the spares in would stay
       within the half-point tolerance, so no bad input shows this case
       failing; the check's two lines show the split.

Review of revision B, a metal-only change
-----------------------------------------

A review of the plan for revision B (*Mapping engine specification*,
Revision B: a metal-only change), made before the change was built, found
five cases and suspected a sixth; the change was then built with the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - E1
     - high
     - The main line held Release 1.0.1, with no spare cells, while the spare
       flow stood on an unreleased branch. A rebuild of the base then has no
       spares, the ECO's query finds no group, and the gates that the change
       needs could only be added, which the frozen check's base layers
       report as new cells.
     - Revision B starts from Release 1.1, released with its clean run (R27)
       and release runs (R28, R29). Make compares the rebuilt base's final
       database, DEF and GDS of both levels with Release 1.1's checksums
       (``eco/release_1.1.sha256``) before any ECO stage runs, and stops on a
       difference.
     - ``make revision-b-base`` in revision B's runs; bad input
       ``make revision-b-base-fails`` (the top's DEF with one line more
       fails and is named).
   * - E2
     - medium
     - Spares are placed ``dont_touch``; the first disconnect of a chosen
       spare's input from its tie net stops the database with a
       ``dont_touch`` error.
     - The ECO stage lifts ``dont_touch`` on exactly the spare it edits,
       keeps it LOCKED, edits, and sets it again; it stops if the spare was
       not protected before or is not after, and if any instance changed
       master, place, orientation or status.
     - Revision B's ECO stage log (``eco.txt``): ``spare_g72_nand``
       lifted and set again, LOCKED; 200,077 instances before and after.
   * - E3
     - medium
     - An incremental detailed route on the routed top moves neighbours and
       clock trunks (M6 and M7); the frozen check compares the clock tree by
       cells and places and wires only on the layers it names, so a moved
       trunk passes it, shifts skew and the top's 10 ps of hold, and adds
       masks.
     - The changed nets are routed in a scratch session read from the
       patched DEF, with every other net's wires held as special wires, and
       their wiring is spliced into the patched DEF, which must equal the
       base line for line outside those nets. The frozen table names every
       layer from V4 up.
     - Revision B's sign-off, frozen (18 items, 0 cells added, removed,
       resized or moved, 6 nets rerouted) and timing; flat timing and skew
       of revision B; the mask-layer list.
   * - E4
     - medium
     - The gate-level memory test bench fixed the expected identification
       value and fails on revision B's netlist at its read; the gate-level
       targets compiled the base package and simulated the base database.
     - The expected value is a bench parameter (``GATESIM_IDCODE``); the
       gate-level targets take the RTL folder and the database as
       variables; ``idcode-read`` reads the register through the port on a
       netlist, and ``idcode-read-fails`` reads the other revision's value
       on the same netlist as its bad input.
     - ``make gatesim`` and ``gatesim-fails`` on the base (1A5E1001 passes,
       2A5E1001 fails), ``make revision-b-gatesim`` on revision B (2A5E1001
       passes, 1A5E1001 fails); memory test on both netlists.
   * - E5
     - low
     - The hand-off check accepted only known view names, so a mask-layer
       list failed ``make handoff``; the top's views were built from the
       base database, and an ECO that wrote there would have made the
       frozen start the final layout itself.
     - The ECO writes to ``build/revision_b`` alone; revision B's hand-off
       is built from it into its own folder, with the mask-layer list as a
       named view that the manifest check knows, and the spare list marks
       the used cells.
     - ``make revision-b-handoff`` and its manifest check.
   * - E6
     - medium
     - Suspected: the term "Capture-DR with IDCODE selected" may exist only
       inside merged gates, so that one spare group cannot build the change.
     - The derivation searches the cones for a net that carries the term or
       its complement by truth table; it found one (``u_tap/_175_``, the
       complement, feeding the ten bits whose value is 1), so one group
       sufficed. Where none exists the derivation stops and says that the
       term must first be built from spares of more than one group.
     - ``make revision-b-derive-fails``: with that net left out of the
       search, the derivation stops at bit 29 with that message.

Review of the four-way derivative
---------------------------------

A review of the plan for the four-way derivative (*Mapping engine
specification*, Derivative W4: four ways a slice, 36 macros), made before the
derivative was built, worked cases through the plan and the six-way design as
built. It found five cases, and the plan was fixed as below. Each row stands
open until a run passes its test, and that run is then named in its last
column.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - F1
     - high
     - ``WAYS`` and ``IDCODE`` move into a sizing package. Revision B's patch
       edits the ``IDCODE`` line of the shared package and of the top bench,
       so its hunks are rejected, the check of the patched code finds
       nothing, and the derivation stops with no ``IDCODE`` found. Revision B
       is no longer built, and the six-way engine's ``make signoff`` stops.
     - The patch, the check of the patched code and the derivation's package
       argument are written against the six-way sizing file, with no bench
       hunk, since the bench reads the code from the package. The six-way
       engine rebuilt from the refactored sources must give Release 1.1's
       final databases, DEFs and GDS byte for byte.
     - ``make revision-b`` on the refactored sources: the base check against
       ``eco/release_1.1.sha256`` passes, the derivation makes the same two
       edits with group ``spare_g72``, and revision B's final DEF and GDS
       equal those of run R31. Closed by run R33: on the refactored sources
       (8e53a4e, and again at ce0c6c7) the base check found all six files
       equal, the derivation chose ``spare_g72`` with the same two edits, and
       revision B's final DEF, GDS and database equalled R31's.
   * - F2
     - medium
     - The flow compiles from make's source lists and wildcards, not from the
       design file. Two sizing files in ``rtl/`` give two declarations of one
       package in the top's list, while a file outside ``rtl/`` is in no list
       and slice synthesis stops at an undeclared ``WAYS``. Sign-off and
       layout could also read different sizes.
     - The sizing files stand in ``rtl/sizing/``, outside every wildcard. The
       make variable ``PRODUCT`` puts its product's file first in every list
       that compiles the RTL (synthesis of both levels, the gate-level
       testbenches, the equivalence reference and revision B's copy), and
       each product's design file names the same file.
     - Each product's synthesis log names one sizing file, its own; the
       six-way engine's base check of F1 passes. Closed by runs R33 and R37:
       the six-way's logs name ``rtl/sizing/mapping_sizing_w6.sv`` (revision
       B's reference its patched copy), the derivative's
       ``rtl/sizing/mapping_sizing_w4.sv``; synthesis stops when given both
       (``make synth-sizing-fails``).
   * - F3
     - medium
     - The top bench's ``tap`` run injects its fault into
       ``u_slice0.u_reverse_table.g_way[4].u_ram.u_macro``, which does not
       exist at four ways. The bench reports that the flag names no macro,
       the run fails, and the derivative's top cannot pass its bench check.
     - Every macro that a bench run names exists in the product built. The
       derivative's design file names existing ways, and the benches take
       the identification code, ``WAYS`` and the macro count from the sizing
       package.
     - The sign-off command's design and bench checks of the derivative's
       top (``signoff/mapping_engine_w4.toml``): every run passes, and the
       ``tap`` run reads its faulty macro's fail flag and no other. Closed by
       run R37 (and the derivative's function runs): the top's bench passed
       17 of 17 items, the ``tap`` run faulting
       ``u_slice0.u_reverse_table.g_way[3]`` and reading flag 7 alone; the
       six-way's ``g_way[4]`` at four ways fails with "names no macro".
   * - F4
     - medium
     - One generated bump map serves both products. The six-way's 72 bumps
       put 17 off the derivative's outline of about 518 x 259 um and its
       feed points 3.1 um off the derivative's M9 straps, or the derivative's
       flow overwrites the six-way's committed map with 55 bumps of its own.
     - The derivative has a bump map of its own,
       ``signoff/mapping_engine_w4.bumps.toml``, written by its targets and
       included by its top's configuration, with its M9 straps placed on its
       bumps. The six-way engine's map stays as committed.
     - After a build of the derivative the six-way's map has no difference
       from its commit, the derivative's map reports its bump count, and the
       drop runs of both products pass. Closed by run R37: the
       derivative's map holds 50 bumps (250 feed points a rail) on its M9
       straps, its drop runs passed (top 1.42% VDD and 1.48% VSS, budget
       2.10% and 2.15%), and ``signoff/mapping_engine.bumps.toml`` has no
       difference from its commit; the six-way's drop runs are R31's, on the
       same map.
   * - F5
     - low
     - The plan called ``32'h4D41_5004`` the identification register, but
       that is the ring's ``ID`` register at address 0x00. A test written
       from the plan expects the wrong value through the test port, and the
       value has bit 0 at 0, which IEEE 1149.1 forbids for an identification
       code.
     - The derivative's test port reads ``32'h1A5E_2001`` (version 1, part
       ``A5E2``) as ``IDCODE``, and its ring ``ID`` register reads
       ``32'h4D41_5000 + WAYS``, ``32'h4D41_5004``.
     - Gate-level identification read (``idcode-read``) on the derivative's
       final netlist with ``32'h1A5E_2001``, with the six-way's
       ``32'h1A5E_1001`` as its bad input (``idcode-read-fails``); the
       engine bench's read of the ring ``ID`` register. Closed by run R37:
       the final netlist read ``32'h1A5E2001`` and the check refused the
       six-way's code; the bench read the ring ``ID`` as ``32'h4D41_5004``.

The review also suspected three faults that it could not show. Runs R33,
R36 and R37 showed whether each occurs.

- A changed source list may renumber the net names that synthesis gives, so
  that the six-way engine rebuilt from the refactored sources no longer
  equals Release 1.1 and revision B's derivation no longer finds its nets.
  Only the rebuild against Release 1.1's checksums shows it (the run of F1).
  It does not occur: R33's netlists equal R31's and the derivation found its
  nets.
- The top's check of its levels may look for the slice's sign-off report
  under the macro's name, ``mapping_slice``, rather than under the
  derivative's configuration name, ``mapping_slice_w4``. The whole sign-off
  run of the derivative's top shows it. The derivative's top configuration
  names the report of the slice's run (``report`` of its ``mapping_slice``
  macro, in ``build/w4/signoff/mapping_slice_w4``), and R37's levels check
  passed on it.
- The supply grid script's formula gives the derivative's M9 strap offset
  as a negative value (-0.239 um), and how the script handles that is not
  established. The derivative's floorplan stage and its drop runs show it.
  It does not occur at the built outline (515.646 x 257.850 um): the offsets
  come out at 3.843 um (x) and 9.945 um (y), and R37's drop runs passed with
  every feed point on a strap. The formula's handling of a negative value
  stays untested.

The review also corrected two figures of the plan. A slice has about 460
signal pins at four ways, not 530, since the memory test ports and the hash
key inputs follow ``WAYS`` (462 by the RTL, *Mapping engine specification*,
Derivative W4: four ways a slice, 36 macros), and about 30 um, not 38, is left
south of the reverse macro columns.
