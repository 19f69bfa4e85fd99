R19: insert cost at the fill cap, faulty macros through the test port, mutant survivors
======================================================================================

This run confirms the plan's fill cap from measured insert costs, adds memory
test runs with a faulty macro to the engine bench, and answers the engine's
mutant survivors of R16. The RTL is unchanged. The bench changes are commits
88759dd (insert cost) and d2bebf8 (faulty macros). The sign-off command ran at
d2bebf8:

.. code-block:: none

   signoff run signoff/mapping_engine.toml --only mutants -j 4 --out OUT
   signoff run signoff/mapping_engine.toml --only lock,design,bench,coverage -j 4 --out OUT
   signoff run signoff/mapping_slice.toml --only lock,design,bench -j 4 --out OUT
   signoff run signoff/mapping_slice.toml --only coverage,mutants -j 4 --out OUT

Every check passed. The engine's bench passed all twelve runs, and its
coverage is 99.24% of lines and 96.16% of branches (R16: 99.05% and 95.96%).
The slice's bench passed its ten runs, and its coverage (99.3% and 99.1%) and
mutants (30 of 30, 20 of 20) are as in R16.

Insert cost at the fill cap
---------------------------

The plan's fill cap of 7/8 x ``WAYS`` x 256 = 1,344 entries a slice stands if
an insert costs at most 8 SRAM cycles on average over the last eighth of the
fill. The workload run now measures this cost. The SRAM model records the pins
of every instance at each clock edge while the bench asks for them, so the
bench reads each forward way's accesses without a hierarchical name. From
them it keeps a copy of every forward table and accounts each access:

- a write to one way is the insert engine's; the first write of an insert
  carries its new address, in allocation order, and each later write carries
  the entry that the write before it evicted;
- a write that overwrites a valid entry is a move; an evicted entry that is
  not written next has been parked in the stash, after exactly 8 moves;
- a read of every way at the new address's bucket rows, after the lookup that
  allocated it and before its first write, is the insert engine's re-read. The
  bench sends no address again until its insert has written, so no other
  lookup reads those rows then;
- an insert costs its re-read, if any, a read and a write for each move, and
  its final write.

The account also checks itself. Every write must go to its entry's bucket row,
a direct write may not evict, a moved entry must have been read, and the
entries parked at the pins must equal each slice's stash count read over the
ring. The run goes on until every slice has reached the cap and costs entries
1,176 to 1,343 of each slice, 672 inserts.

.. code-block:: none

   insert cost, slice 0, entries 1176 to 1343: 168 inserts, 136 re-read, 71 moves, 446 SRAM cycles; 0 parked in the fill
   insert cost, slice 1, entries 1176 to 1343: 168 inserts, 116 re-read, 56 moves, 396 SRAM cycles; 0 parked in the fill
   insert cost, slice 2, entries 1176 to 1343: 168 inserts, 140 re-read, 94 moves, 496 SRAM cycles; 0 parked in the fill
   insert cost, slice 3, entries 1176 to 1343: 168 inserts, 133 re-read, 66 moves, 433 SRAM cycles; 0 parked in the fill
   insert cost over the whole fill: 5376 inserts, 1.700 SRAM cycles an insert
   FIGURE fill_moves_per_insert 0.427
   FIGURE fill_sram_cycles_per_insert 2.635

.. list-table:: Insert cost over the last eighth of the fill (workload, sign-off's seed)
   :header-rows: 1

   * - slice
     - moves an insert
     - SRAM cycles an insert
   * - 0
     - 0.42
     - 2.65
   * - 1
     - 0.33
     - 2.36
   * - 2
     - 0.56
     - 2.95
   * - 3
     - 0.39
     - 2.58
   * - all
     - 0.427
     - 2.635, limit 8

The cap stands, with the cost at a third of the limit. The plan's random-walk
estimate of 0.8 moves and 3.6 cycles at the cap was pessimistic. Most inserts
re-read their bucket (525 of 672), since the snapshot of the allocating
lookup is often stale under full traffic. Eleven more seeds of the same run
(``+seed=2`` to ``12``) gave 0.426 to 0.530 moves and 2.570 to 2.885 cycles an
insert. Four of them parked one or two entries in the fill, and each time the
stash counts read the same number. The bench
fails the run above 8 cycles, and a copy of the bench with the limit set to 2.0
failed as it should: ``inserts over the last eighth of the fill cost 2.635 SRAM
cycles on average, more than 2.0``.

Faulty macros through the test port
-----------------------------------

Mutant 6 of R16, a fail flag held at 0 on its way into the test port, survived
because every macro passed. Both SRAM models now include the stuck-bit case of
``tests/cases``, selected for one instance by ``+fault_macro``, so a run can
make one macro fail. Three runs follow the memory test procedure of the
integration notes through the test port and require the named macro's flag set
and every other flag clear.

.. list-table::
   :header-rows: 1

   * - run
     - faulty macro
     - flag (status bit)
     - result
   * - ``tap``
     - slice 0, reverse way 4
     - 10 (11)
     - five runs, each exactly flag 10
   * - ``bist_fault``
     - slice 3, forward way 2
     - 38 (39)
     - two runs, each exactly flag 38
   * - ``bist_fault``
     - reorder buffer, source results
     - 49 (50)
     - two runs, each exactly flag 49

The bench may have at most twelve runs, and had ten, so the reverse-way case
is carried by the existing ``tap`` run rather than a run of its own. Its
traffic never reaches the faulty row, allocation index 1,114. The mutant check
now catches mutant 6 in that run. All twelve runs together took 34.8 s of
simulation wall time in the mutant check's first pass, within the command's
40 s.

Mutant survivors
----------------

.. list-table:: Engine mutant check
   :header-rows: 1

   * - run
     - all
     - control
   * - R16
     - 26 of 30, 86.7%
     - 18 of 20, 90%
   * - R19
     - 27 of 30, 90%
     - 18 of 20, 90%

Five survivors remain. None has a test that a legal stimulus can drive to
kill it. Three are equivalent in every reachable state, one rests on a host
rule, and one changes only timing that the specification leaves open.

Mutant 11 (test port, one copy of the data register's shift loop, bit 0 of the
length inverted). The synthesized loop has one compare for each bit; the
mutated one is bit 4's, which takes ``tdi`` when the length minus 1 is 4. The
length is a decode of the instruction and takes only the values 1, 32 and 53,
in every state. With bit 0 inverted these become 0, 33 and 52, and neither
set contains 5, so bit 4 shifts from bit 5 as before. Equivalent in every
state.

Mutant 22 (memory test, the settle count loaded with 0 instead of 8). The count
holds done low for 8 cycles after a start, while the slices' done flags of an
earlier run are still high. The top's controller clears its own done at every
start it takes and is busy otherwise, so done can rise early only when a start
comes while the top's controller is running and ends within those 8 cycles,
that is, for a request during a run. *Mapping engine interface*, Test access
port, forbids the host such a request. Equivalent under that host rule; with
it broken, done would pulse high for about 4 ``clk`` cycles, which a
``tck`` sample catches only by phase.

Mutant 28 (log arbiter, idle held at 1). Idle is read only by the commit's
drain. Without it the drain can end while the last mapping records are still
in the landing buffers or their credits on the way back, up to a few cycles
earlier. The log queue never fills (at most 112 of 128 records, by the hold
threshold), so those records are still written long before the commit record,
which waits for the 256-cycle sweep, and credits are not cleared by a commit.
Every output value and every order is unchanged; only the cycle in which the
commit completes moves. The specification gives the drain's conditions but no
cycle count at the ports, so no check based on it can tell the two apart. Not
equivalent; left as a survivor.

Mutant 99 (slice forward table, the read-done flag not reset). The flag only
enables the clock of the read data register. Outside reset it takes the same
value as before. During reset it may load the register once more with the
macro's output. Every user of that register (hit stage, insert engine)
qualifies it with a flag that the reset clears, and after a reset the first
lookup after the commit reloads it before anything reads it, including a
lookup that the recent-mapping store answers. Equivalent in every state.

Mutant 109 (recent-mapping store, the replace pointer counts 0, 3, 2, 1). The
order is still a cycle through all four entries, so each store replaces the
entry written four stores before, as the original does, and a clear starts
both at entry 0 with every entry invalid. The set of stored addresses and
pseudonyms is the same in every cycle, and both outputs are ORs over the
entries. Equivalent in every state.

Check times
-----------

.. list-table:: Wall time of the engine's checks, 4 cores
   :header-rows: 1

   * - check
     - R16
     - R19
   * - bench (build and twelve runs)
     - 646 s
     - 270 s
   * - coverage
     - 983 s
     - 276 s
   * - mutants
     - 1,939 s
     - 993 s

The R16 times are from a whole run, not from these checks alone, and are
given for scale only. The twelve runs took
26.6 s of simulation together in the bench check and 34.8 s in the mutant
check's first pass, within the command's 40 s. The slice's checks took 163 s
(bench), 320 s (coverage) and 498 s (mutants); its workload run gave the same
insert cost figures.

Not run
-------

Sign-off's gatesim check, which repeats every bench run on the synthesized and
the final netlist, was not run. That the faulty macro and the forward ways are
found by their flattened netlist names was checked only on a small case, in
Verilator and in the simulator. The project's own gate-level checks (``make gatesim``,
``make gatesim-fails``) were not run either; the stuck-bit model that the
last of them builds was compiled and simulated in the simulator on a small
case. The workload run now goes on until every slice is at the cap, so its
activity for power differs from R16's, and the new figures
``bench_fill_moves_per_insert`` and ``bench_fill_sram_cycles_per_insert`` are
not yet in ``runs/signoff.csv``.
