Protocol models
===============

Two Murphi models check the protocols of the mapping engine before and beside
its RTL. The slice pipeline model follows one slice cycle by cycle, from the
issue of a request to the reverse row, together with the insert engine, the
window, the stash and the issue gate. The messages model follows the requests,
results, credits and log records that pass between the top and the slices.
Both are at the smallest size at which requests collide. ``make model`` builds
them with Rumur, compiles the generated checkers with ``cc -O2 -mcx16``, runs
each with 4 threads and a limit of 300 seconds, and fails when a property
fails, a cover point is never reached or a run does not finish. The target is
not part of continuous integration.

Every rule that the models showed to be wrong is kept in the model behind a
constant, with the corrected rule as the default. ``make model`` also runs each
model with the rule in its first form and fails unless the recorded
counterexample appears, so every check is seen to fail on a known fault.

Slice pipeline model
--------------------

One firing of the rule ``cycle`` is one clock cycle. In it a request may enter
stage 1, stage 2 reads the ways at the request's rows, stage 3 holds the read
data and compares the window and stash, and stage 4 merges the way compares,
that early result and a bypass compare of the entry allocated in the cycle
before, then answers or allocates. Stage 5 writes the reverse row of a new
mapping or reads it for a re-identification. The insert engine uses the ways
only in a cycle without a lookup in stage 2. It starts the oldest pending
insert, writes it into an empty way of its bucket or evicts a victim into the
window, reads the victim's bucket, and parks a moving entry in the stash when
it finds no room after the last allowed move. A new entry is written with the
bucket data that its lookup read, unless a way write has hit that bucket
since, in which case the bucket is read again (see F1). A written window entry stays
for one more cycle, which is when the lookup that read the old contents passes
stage 4, and then leaves. The issue gate is the specified one: a window slot
beyond the two kept for moving entries, and a stash slot for every pending
insert and every request in stages 1 to 4 unless the stash is full (see F2).

The choices that the specification leaves open are made by the checker, so
every policy is covered: which empty way takes an entry, which way gives the
victim, in which cycles requests arrive (a cycle without issue also stands
for an empty request queue, ``log_hold`` and full response queues), and
whether the window and stash compares are made in stage 3 with the bypass or
in stage 4. The second form is set by the constant ``EARLY_COMPARE`` and was
run once by hand, with the same state count and no error.

.. list-table:: Sizes of the slice pipeline model
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Model
     - Design
   * - Ways x rows
     - 2 x 2
     - 6 x 256
   * - Addresses
     - 5
     - any
   * - Fill cap
     - 4
     - 1,248
   * - Window (kept for moving entries)
     - 4 (2)
     - 16 (2)
   * - Stash
     - 2
     - 16
   * - Moves before parking
     - 2
     - 8
   * - Re-identified pseudonyms
     - 0 to 3
     - any

Addresses 1 to 4 share one row in both ways and address 5 shares only the
way 1 row, so buckets overlap fully and partly. Five addresses are the fewest
with which both table-full causes appear: the stash fills only when two
entries stay in the ways and two are parked, and a fifth address then meets
it. At this size the stash fills at the fourth allocation, which is also the
fill cap, so the full-stash cause is reached only together with the cap.

The model checks these properties in every reachable state:

- one pseudonym per address: a lookup that finds no entry is never for an
  address that already has a pseudonym, and every copy in the ways, window
  or stash holds the address's first pseudonym,
- no lost entry: every address with a pseudonym is in its bucket, the window
  or the stash,
- lookups see the latest state: a hit returns the pseudonym given to that
  address by the requests before it, in arrival order,
- a re-identification of a pseudonym below its sampled allocation index finds
  the reverse row written,
- a table-full outcome only at the fill cap or with a full stash, because a
  miss never finds the window or stash without its reserved slot, and at most
  two moving entries are in the window,
- no deadlock: from every state the slice can drain to idle, and a request
  can be issued again.

It leaves out the commit, the table sweep and the core reset, the Feistel
pipeline and prefetch queue (a pseudonym is always ready), the request queue
and the response and log ports (only their effect, cycles without issue, is
kept), and the reverse read data and check stages 6 and 7, which touch no
shared state and are folded into stage 5.

Messages model
--------------

Each rule is one event at one unit, so every interleaving of the two slices,
every latency of the crossbar registers and every grant order of the response
crossbar is explored. The top accepts a descriptor with a source and a
destination slice when the reorder buffer has a free entry and the slices have
the request credits, and both requests reach their slices' request queues in
the same event, the source first. A slice issues a request when its pipeline
has room, ``log_hold`` is 0 as the slice last saw it, and its response queue
and log buffer have room for every request in flight. A finished request puts
its result in the queue of its side and may also produce a log record. A
result goes to its landing buffer when the slice has a response credit, and
the response crossbar writes it to the reorder buffer, returning a request
credit to the top's counter and a response credit to the slice. The log path
is the slice's log buffer, the landing buffer with its credits, the arbiter
and the log queue. The top raises ``log_hold`` while the log queue is full,
and each slice sees the level after a delay of its own.

A message that its receiver cannot take is an error: a request for a full
request queue, a result for a full landing buffer, a result for a free
reorder buffer entry or for a side already done, a credit for a full counter.
Credit returns reach their counter in the event that frees the entry, since a
later return only delays a send. The crossbar registers between a slice and
its landing buffers count as landing entries, because credits cover both.

.. list-table:: Sizes of the messages model
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Model
     - Design
   * - Slices
     - 2
     - 4
   * - Reorder buffer
     - 2
     - 128
   * - Request credits and request queue
     - 2
     - 16
   * - Requests in a slice's pipeline
     - 2
     - 7
   * - Response queue a side
     - 2
     - 16
   * - Response credits a side
     - 1
     - 4
   * - Log buffer a slice
     - 2
     - not yet fixed
   * - Log credits a slice
     - 1
     - 4
   * - Log queue
     - 1
     - 128

The model checks that no queue, buffer or counter overflows, that every
request and result of a live reorder buffer entry exists exactly once, that
the request, response and log credits always add up with the entries they
cover, that the entries in use run from the head of the reorder buffer to its
tail and leave from the head only, and that from every state every descriptor
can complete and every log record can leave. It leaves out the skid register
and its registered ready, the hashes, the contents of results and records, the
commit drain, and the two writes a cycle into a response queue, because a
completion is one event.

Results
-------

Both models were run with 4 threads on a shared machine, where the times vary
by about a fifth from run to run. ``make model`` takes under two minutes in all.

.. list-table:: Model runs
   :header-rows: 1
   :widths: 32 16 18 12 22

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - Slice pipeline
     - 350,359
     - 1,000,819
     - 26 s
     - no error, 7 cover points hit
   * - Messages
     - 769,514
     - 4,653,072
     - 33 s
     - no error, 5 cover points hit
   * - Slice pipeline, re-read rule as first written
     - 2,342
     - 2,796
     - below 1 s
     - lost entry (F1)
   * - Slice pipeline, issue gate as first written
     - 57,944
     - 103,915
     - below 1 s
     - deadlock (F2)
   * - Messages, acceptance rule as first written
     - 5
     - 6
     - below 1 s
     - credit underflow (F3)

Findings
--------

F1, stale bucket data
~~~~~~~~~~~~~~~~~~~~~

The re-read of a bucket was to be skipped when the window shows no write to
it. Window entries leave one cycle after their write, long before an insert
that queued behind them starts. In the counterexample, new addresses X and Y
share a row of way 0. X enters stage 1 in cycle 1 and Y in cycle 3, and no
request enters in cycle 4. Y's lookup reads the empty row in cycle 4. X is
allocated in cycle 4 and written into way 0 in cycle 5, a cycle without a
lookup in stage 2. Y is allocated in cycle 6, when X's window entry leaves.
In cycle 7 the insert engine starts Y, the window shows no write, and Y is
written over X with the data read in cycle 4. X is lost, and its next lookup
gives it a second pseudonym. The fault needs X to be written after Y's lookup
read the row and X's window entry to leave before Y's insert starts. On an
otherwise idle slice that is a spacing of two or three cycles. A spacing of one
cycle is safe, because X's entry is still in the window, and at four cycles
Y's lookup already reads X. Other lookups that hold stage 2 delay X's write
and widen the failing spacings.

Decision: every way write marks each pending insert, and each lookup in
stages 3 and 4, whose bucket has the written row in that way. An insert uses
its lookup's read data only when it is unmarked, and re-reads its bucket
otherwise. Re-reading every bucket is also correct and saves the stored read
data, at one SRAM cycle an insert.

F2, deadlock with a full stash
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gate needs a free stash slot for every pending insert and every request
in stages 1 to 4. Parked entries leave only at a commit, so once the stash is
full no request ever issues again, hits included. In the counterexample four
new addresses of one bucket fill both ways and both stash slots. The slice
then keeps its credits, the top stops at the first descriptor for that slice,
and the engine stops. Decision: with a full stash a request issues without a
stash reservation, and every miss takes the table-full outcome. Releasing the
reservation also at the fill cap was checked and is correct, but is not
needed.

F3, both addresses in one slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Acceptance was written as a request credit in each target slice. In the
counterexample a slice holds one request with two credits, and the next
descriptor sends both addresses to it, so the slice gets a third request.
Decision: a descriptor needs from each slice as many credits as it sends
requests to it, two when both addresses go to one slice.

Rules confirmed
~~~~~~~~~~~~~~~

These rules were needed by the models and hold as written:

- Two kept window slots suffice, because a move takes at least three cycles
  (read, read data, write) and a written entry leaves one cycle after its
  write. A faster move needs a new check.
- One bypass compare, for the entry allocated in the cycle before, completes
  the early window and stash compare. The insert engine writes only in a
  cycle without a lookup in stage 2, so a lookup in stage 3 read the ways
  before any victim of that cycle left them.
- With the early compare a written window entry may leave in the cycle of its
  write. With the compare in stage 4 it must stay one cycle more, as
  specified, or a lookup misses it.
- The issue gate must count every request in flight against the room in the
  response queues and the log buffer. Counting only the queues' present
  contents overflows the log buffer.
- ``log_hold`` is not needed for correctness, since the log credits and the
  slice's gate already stop a slice whose log path is full. A further run of
  the messages model with slices that ignore ``log_hold`` passed every check.
- The slice's log buffer needs a depth of its own in the specification. The
  gate holds issue until the buffer has room for a record from every request
  in flight, so a depth below the pipeline's forward stages costs throughput
  but never a record.
- A table-full outcome from a full stash depends on when the stash filled,
  which depends on insert timing. The reference model has to take the stash
  count from the slice, or accept that outcome while the slice reports a full
  stash.

Tests from the counterexamples
------------------------------

Each finding has a testbench run.

F1. Load every hash key with one value ``k`` and commit. Send two new
addresses of one slice, ``X = k ^ 32'h0101_0101`` and
``Y = k ^ 32'h0202_0202``, which share every row, so that Y reaches the slice
two cycles after X and no request of that slice follows in the next cycle. For example,
descriptor 0 carries X as its source, descriptor 1 carries two addresses of
other slices, descriptor 2 carries Y, and descriptors 3 to 10 carry no address
of that slice. Repeat with three cycles between X and Y. The fault shows when
the insert engine puts both into the same empty way, as a lowest-free-way
policy does. Then send X again. X must keep its first pseudonym, the log must
hold one record for each of X and Y, and re-identifying both pseudonyms must
return X and Y.

F2. Load every hash key with one value ``k`` and commit. Send 22 new addresses
``k ^ (b x 32'h0101_0101)``, b = 1 to 22, which fall into one row of every way
and into one slice, so that 6 fill the bucket and 16 are parked. Then send a
23rd such address and each of the first 22 again, followed by ordinary
traffic. The 23rd must take the table-full outcome, the others must get their
pseudonyms, and every descriptor must complete.

F3. Hold ``m_log_tready`` at 0 and send new addresses until the log queue is
full and ``log_hold`` stops the slices, then send descriptors whose source
goes to slice s and destination to another slice until slice s holds 15
requests, and then one descriptor with both addresses in slice s. That
descriptor must not be forwarded until slice s has two credits. Raise
``m_log_tready``. Every descriptor must complete in order with the results of
its own addresses, and no mapping may be missing from the log.