Integration notes
=================

The mapping engine is delivered as one hard block, ``mapping_engine``, which
contains four instances of the hard block ``mapping_slice``. Descriptors enter
on the west edge and leave on the east edge, ``clk`` enters at the southwest
corner, and every other signal port is on the south edge. The supply is taken
from bumps over the outline, which land on the block's M9 straps. The design,
its sizes and its budgets are given in *Mapping engine specification*, and the
ports, formats and registers in *Mapping engine interface*.

Figures in these notes come from run R22 at commit 522e53e, which built both
levels from a clean checkout and passed sign-off and every own check at each,
unless another run is named. Its layouts equal those of run R20. They are
figures of the six-way engine of Releases 1.1 and 1.2. The four-way
derivative, built from the same sources, is integrated in the same way, and
what differs is given under Four-way derivative.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``mapping_engine``
     - ``mapping_slice``
   * - Outline
     - 581.256 x 290.790 um
     - 135.432 x 188.730 um, four instances in a row along the north edge
   * - Macros
     - 52 in all, 4 ``fakeregfile_128x64`` of its own
     - 12 ``fakeram_256x64``, 6 forward and 6 reverse ways
   * - Routing layers
     - Signals M1 to M7, supply mesh on M8 and M9
     - M1 to M6, supply pins on M6
   * - Placed cells (run R22)
     - 149,047 logic cells with the slices, 399,504 taps, fill and decap
     - 29,665 logic cells, 57,544 taps, fill and decap

Clocks
------

.. list-table:: Clock pins and arrival at the port registers (run R22)
   :header-rows: 1
   :widths: 12 22 16 30 20

   * - Clock
     - Pin (M5, south edge)
     - Period in ``func`` and ``bist``
     - Mean arrival at the port registers, slow / typical / fast
     - Port registers from their mean, slow corner
   * - ``clk``
     - x = 2.892 um, at the southwest corner
     - 1.176 ns
     - 396.7 / 305.4 / 257.2 ps
     - within 30.4 ps (limit 58.8 ps)
   * - ``ring_clk``
     - x = 235.884 um
     - 5 ns
     - 202.1 / 147.9 / 117.7 ps
     - within 4.6 ps
   * - ``tck``
     - x = 184.620 um
     - 20 ns
     - 202.3 / 153.6 / 127.7 ps
     - within 2.3 ps

``clk`` comes from the chip's clock generator at the southwest corner. The
block's own tree carries it from the pin to the four slices and to the top's
registers. Its insertion delay is at most 464.4 ps on the rising edge and
488.4 ps on the falling edge at the slow corner, with 67.5 ps and 73.6 ps of
skew across both levels against the specification's 600 ps and 100 ps (see *Mapping engine
specification*, Clock budget). The chip's tree ends at the block's ``clk``
pin and needs no balancing inside the block.

Every port budget counts from the mean clock arrival at the block's port
registers, which the constraints resolve on the extracted wires. The chip's
tree must therefore clock the registers that face the block's ports at the
time of the ``clk`` pin plus that mean, 396.7 ps later at the slow corner.
Any difference between the two counts against the outside share of each
port budget, which the constraints take as ideal. The same holds for
``ring_clk`` and ``tck`` with their own means.

``ring_clk`` is the configuration ring's clock, shared by every node of the
ring, and ``tck`` is the chip's test clock. The three clocks are asynchronous
to each other in ``func`` and ``bist``. In ``shift`` the tester's scan clock
must reach all three clock pins at a 10 ns period, so the chip's clock
selection gives each of them a scan clock path, and the three are timed as
one related clock. A scan capture cycle pulses one of the three alone (Test,
Scan protocol), so the chip's clock selection must also be able to pulse each
pin without the other two, and to hold all three still for a dead cycle.

Resets and start-up
-------------------

``rst_n`` and ``ring_rst_n`` are active low and may be asserted and released
at any time, in any order and independently of each other. Each is held low
for at least its minimum length, counted in cycles of its own clock, and that
clock must run while it is held, since the reset acts synchronously after its
synchronizer. The test access port has no reset pin and is reset through
``tms``.

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 40

   * - Reset
     - Synchronizer
     - Minimum length
     - Clears
   * - ``rst_n``
     - Two flip-flops on ``clk``, then one register a slice in the top and
       the slice's own input register
     - 16 ``clk`` cycles
     - Every queue, stage and buffer of the top and the slices, the log
       queue with its unsent records, the key lock and the memory test
       results. Starts the table sweep, after which the engine waits for a
       commit.
   * - ``ring_rst_n``
     - Two flip-flops on ``ring_clk``
     - 16 ``ring_clk`` cycles
     - The ring node, the ring side of the commit and status handshakes and
       the status copy. Shadow registers and the core's active keys stay.
   * - Test access port
     - None, ``tms`` is sampled on ``tck``
     - 5 ``tck`` cycles with ``tms`` at 1
     - Controller state, instruction (to ``IDCODE``), a pending memory test
       request and the port's copy of the memory test status.

``test_mode`` is static. It passes a two-flop synchronizer on ``clk``, which
the core reset clears. The full effect of each reset, and why 16 cycles cover
every pipeline and handshake that it must clear, are given in *Mapping engine
specification*, Resets. No port accepts a transfer while the logic behind it
is in reset. ``s_desc_tready``, ``m_desc_tvalid`` and ``m_log_tvalid`` fall
at the third rising edge of ``clk`` after ``rst_n`` falls.

After power-up the engine is brought into service as follows:

1. Hold ``rst_n`` and ``ring_rst_n`` low with both clocks running, keep
   ``test_mode`` and ``scan_en`` at 0, and reset the test access port.
2. Release both resets, in either order. The engine sweeps its tables and
   then waits for a commit, with ``s_desc_tready`` at 0. The ring node takes
   bytes from the fourth rising edge of ``ring_clk`` after ``ring_rst_n``
   rises.
3. Write ``MODE``, ``EPOCH``, ``FEISTEL_KEY_LO``, ``FEISTEL_KEY_HI`` and every
   ``HASH_KEY_i`` over the ring, since the shadow registers have no reset.
4. Write 1 to ``COMMIT``. After the window given in *Mapping engine
   interface*, ``STATUS``, read ``STATUS`` until bit 0 is 0. Bit 1 at 1,
   bit 2 at 0 and the new epoch in bits 14:4 show that the commit was
   applied.
5. Offer descriptors.

Port timing
-----------

The constraints of each mode are in ``constraints/mapping_engine.sdc``, and
the hand-off holds them resolved for each mode. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output drives 4 fF. Minimum input and output
delays are 0, so the outside may change a signal at the launching edge. The
slack columns give the worst path of each group in run R22, setup at the slow
corner and hold at the fast corner; ``func`` and ``bist`` are constrained
alike and give the same figures.

.. list-table:: Port budgets by mode
   :header-rows: 1
   :widths: 26 14 14 14 16 16

   * - Ports
     - Clock, edge
     - ``func``, ``bist``
     - ``shift``
     - Setup slack
     - Hold slack
   * - ``s_desc_tdata``, ``_tuser``, ``_tvalid``
     - ``clk`` rise
     - in 470 ps
     - not timed
     - +199 ps
     - +13 ps
   * - ``s_desc_tready``
     - ``clk`` rise
     - out 530 ps
     - not timed
     - +269 ps
     - +145 ps
   * - ``m_desc_tdata``, ``_tuser``, ``_tvalid``
     - ``clk`` rise
     - out 530 ps
     - not timed
     - +329 ps
     - +100 ps
   * - ``m_desc_tready``
     - ``clk`` rise
     - in 470 ps
     - not timed
     - +224 ps
     - +24 ps
   * - ``m_log_tdata``, ``_tvalid``
     - ``clk`` rise
     - out 590 ps
     - not timed
     - +283 ps
     - +75 ps
   * - ``m_log_tready``
     - ``clk`` rise
     - in 590 ps
     - not timed
     - +138 ps
     - +17 ps
   * - ``ring_in_*``
     - ``ring_clk`` rise
     - in 2.5 ns
     - not timed
     - +1.622 ns
     - +16 ps
   * - ``ring_out_*``
     - ``ring_clk`` rise
     - out 2.5 ns
     - not timed
     - +2.255 ns
     - +74 ps
   * - ``tms``, ``tdi``
     - ``tck`` rise
     - in 9 ns
     - not timed
     - +10.456 ns
     - +18 ps
   * - ``tdo``, ``tdo_en``
     - ``tck`` fall
     - out 10 ns
     - not timed
     - +9.622 ns
     - +106 ps
   * - ``scan_in[31:0]``
     - ``clk`` rise
     - not timed
     - in 5 ns
     - +4.618 ns
     - +16 ps
   * - ``scan_out[31:0]``
     - ``clk`` rise
     - not timed
     - out 5 ns
     - +4.632 ns
     - +90 ps
   * - ``scan_en``
     - static
     - held at 0
     - held at 1
     -
     -
   * - ``test_mode``
     - static
     - into its synchronizer within 1.176 ns
     - held at 1
     -
     -
   * - ``rst_n``, ``ring_rst_n``
     - asynchronous
     - into the synchronizer within one period of its clock
     - the same
     -
     -

Where a port is not timed in a mode, its paths carry nothing that is sampled
there. Sign-off holds ``scan_en`` constant in every mode, so its switch
between shift and capture is not timed by sign-off. The project's flat timing
times it in ``shift``, from the port with its 5 ns input budget to all 38,238
scan enable pins of both levels. Under the scan protocol (Test, Scan
protocol) setup is met at every pin, +3,960.9 ps at the slow corner, with the
test port's two falling-edge registers timed at their falling edge one period
later (+9,306.4 ps), and hold is met, +92.6 ps at the fast corner (run R22).
Paths between the clocks outside ``shift`` are four-phase handshakes with
two-flop synchronizers, bounded by one core period with no hold check. The
scan capture cycle is timed by flat timing as mode ``capture``, one domain at
a time (Test, Scan protocol).

``tdo`` and ``tdo_en`` change on the falling edge of ``tck``, as IEEE 1149.1
requires. Their 10 ns output budget is taken against that falling edge, so
sign-off shows that they settle at the pin within 10 ns of the falling edge
that launches them, and they hold their value until the next falling edge. At
the slow corner ``tdo_en`` settles 0.57 ns after the falling edge at the
``tck`` pin, and ``tdo`` earlier. At the 20 ns period of ``tck``, a tester strobes within the 10 ns from
the following rising edge to the next falling edge. A device that samples
``tdo`` on the rising edge, as the next port in a chain does, has the rest of
the half period, about 9.4 ns, for the board delay and its own setup time.
Each nanosecond by which the ``tck`` period exceeds 20 ns adds half a
nanosecond to this margin.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with no power domains.
Its supply pins are its M9 straps, 1.6 um wide, 58 of ``VDD`` and 57 of
``VSS``, running north to south every 10 um for each net with the two nets
5 um apart. The slice's supply pins are its M6 straps, which the top's M7
joins.

The bumps stand on one 50 um grid over the outline, 12 columns by 6 rows,
each with a 16 um pad. Bump (c, r), for column c = 0 to 11 from the west and
row r = 0 to 5 from the south, stands at (15.628 + 50c, 20.395 + 50r) um and
is ``VDD`` when c + r is even and ``VSS`` when it is odd, 36 of each. The
straps are placed so that every pad covers two straps of its own net, except
the three ``VSS`` pads of column 0, which cover one. The feed points that
sign-off uses are written from the routed grid by
``flow/mapping_engine/bumps.tcl`` into ``signoff/mapping_engine.bumps.toml``,
five points along each strap under a pad, 360 for ``VDD`` and 345 for
``VSS``.

.. list-table:: Power by mode (run R22, typical corner, 0.70 V)
   :header-rows: 1
   :widths: 28 22 50

   * - Mode and run
     - Engine
     - Notes
   * - ``func``, workload
     - 264.7 mW
     - 57.8 mW in each slice, 33.6 mW in the top's own cells and macros
   * - ``func``, insert storm
     - 263.2 mW
     - the drop run; a slice draws 56.9 mW
   * - ``shift``, 10 ns
     - 244.1 mW as analysed
     - counts each slice at its workload power; a slice draws 32.1 mW in
       shift, so the engine draws about 141 mW
   * - ``bist``
     - not measured
     -

The SRAMs have typical views only, and their power is what their Liberty
gives, so every power and drop figure is an estimate. Static drop is limited
to 3% per rail at 1.25 times the worse of the storm and shift, shared as 0.4%
inside a slice and 2.0% at the top.

.. list-table:: Static drop of each level, worse run (run R22)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - ``VDD``
     - ``VSS``
     - Share
   * - Slice, from its M6 pins
     - 0.26%
     - 0.39%
     - 0.4%
   * - Top, from the bumps to the slice pins and its cells
     - 1.49%
     - 1.43%
     - 2.0%
   * - Both levels, times 1.25
     - 2.19%
     - 2.27%
     - 3%

The worse run is the insert storm at both levels. In scan shift the slice
reads 0.14% on each rail and the top 1.47% on ``VDD`` and 1.43% on ``VSS``,
and at the workload the slice reads 0.26% and 0.39% and the top 1.49% and
1.43%. The chip's own drop from its supply to the
bumps is not part of these figures.

Test
----

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 28 36

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Use
   * - ``func``
     - 0
     - 0
     - ``clk`` 1.176 ns, ``ring_clk`` 5 ns, ``tck`` 20 ns, asynchronous
     - Traffic.
   * - ``bist``
     - 1
     - 0
     - As in ``func``
     - Memory test through the test access port. ``s_desc_tready`` is held
       at 0.
   * - ``shift``
     - 1
     - 1
     - One 10 ns tester clock on all three pins
     - Scan load and unload.
   * - ``capture``
     - 1
     - 0
     - The 10 ns tester clock on one pin a cycle
     - Scan capture. Timed by flat timing, not by the sign-off command.

``test_mode`` is raised only after ``m_desc`` and ``m_log`` have drained, and
``scan_en`` only while ``test_mode`` is 1. After any test, a core reset and a
commit are required before traffic.

Scan protocol
~~~~~~~~~~~~~

The chip's test program loads, captures and unloads by the protocol of
*Mapping engine specification*, Scan protocol, on a 10 ns tester cycle in
which a pulsed clock rises at the cycle's start and falls at its middle:

- ``scan_en`` changes only in a dead cycle, in which none of ``clk``,
  ``ring_clk`` and ``tck`` pulses, within 5 ns of that cycle's start.
- A pattern is: dead cycle with ``scan_en`` rising, the load's 1,176 shift
  cycles, dead cycle with ``scan_en`` falling, the capture cycle, dead cycle
  with ``scan_en`` rising, the unload's shift cycles, overlapped with the next
  pattern's load.
- A capture cycle pulses one domain, ``clk``, ``ring_clk`` or ``tck``. The
  domains are asynchronous in function and their trees are not balanced to
  one another.
- ``test_mode`` stays at 1 from the first load to the last unload.

The protocol costs three dead cycles a pattern: 1,180 tester cycles in place
of 1,177, 0.25% more. It lets the test port's two falling-edge registers,
``tdo`` and ``tdo_en``, stay in full scan: they take their scan enable at the
middle of the first cycle after a dead cycle, which flat timing checks as a
named exception. A test program that changes ``scan_en`` in a cycle with a
clock pulse, or later than 5 ns into a dead cycle, leaves their last shift
undecided. The capture rule also avoids the hold paths between domains that a
capture pulsing all three clocks on one edge would break (see Not signed off,
and estimates).

Scan chains
~~~~~~~~~~~

The block has 32 scan chains from ``scan_in[k]`` to ``scan_out[k]``. Chains
8s to 8s + 7 start in slice s, run through its 931 or 932 registers and its
own ``scan_out``, and continue through registers of the top to the block's
pin. Every chain is 1,174 to 1,176 shift cycles long, the longest 1.001 times
the mean, and inverts or not as listed in the chain order file (run R22).

Lockup latches (``DLLx1``, open while their clock is low) stand wherever a
chain crosses a clock domain or a partition edge, 46 in all (run R22). Each
slice segment ends on one (32), and 14 more sit in the top where a chain
passes between ``clk``, ``ring_clk`` and ``tck``, two on each of chains 5
and 6 and one on each of chains 1 to 4, 7, 23 and 27 to 30. Chain 6 also
holds the two falling-edge registers of ``tdo`` and
``tdo_en``. Every chain ends on a rising-edge register of ``clk`` near its
``scan_out`` pin, so each output changes just after a rising edge of the scan
clock. The scan shift simulation shifts every chain of the final netlists at
its traced length and inversion.

Test access port
~~~~~~~~~~~~~~~~

The port daisy-chains with the chip's other test ports. ``tdi`` comes from
the previous device or the chip's test data input, and ``tdo`` goes to the
next. ``tdo_en`` is 1 while the port shifts and serves as the enable of the
chip's test data output or of its chain selection. The block adds one device
to the chain wherever the chip places it: 4 bits to the instruction chain,
which capture ``4'b0001``, and 1 bit in bypass. Its identification register
reads ``32'h1A5E_1001`` in revision A (Releases 1.0 to 1.1) and
``32'h2A5E_1001`` in revision B (Release 1.2, a metal-only change); a test
program tells them apart by the version field, bits 31:28. The four-way
derivative reads ``32'h1A5E_2001``, whose part number, bits 27:12, is
``A5E2`` in place of ``A5E1``. The port has no boundary-scan register. Its
register map is given in *Mapping engine interface*, Test access port.

Memory test
~~~~~~~~~~~

All 52 macros (36 in the four-way derivative) are tested in parallel by
March C- and read back through the test access port. ``clk`` runs at its functional period throughout.

1. Stop offering descriptors and let ``m_desc`` and ``m_log`` drain.
2. Set ``test_mode`` to 1, which holds ``s_desc_tready`` at 0.
3. Reset the test access port, then load instruction ``BIST_CTRL``, shift a 1
   into its data register and pass through Update-DR. This raises a run
   request, which the port holds until the core acknowledges it and then
   lowers by itself, a few ``tck`` cycles later. Nothing needs to be shifted
   to end the request, and no further request is made until the run is read
   out.
4. Wait for the run to finish. A slice takes 2,562 ``clk`` cycles (3.0 us)
   and the top's macros half that, so 200 ``tck`` cycles in Run-Test/Idle at
   the 20 ns period cover it.
5. Load instruction ``BIST_STATUS`` and shift out its 53 bits (37 in the
   four-way derivative). Bit 0, done, comes out first. If done is 0, capture
   and shift again.
6. The test passes when done is 1 and every fail flag is 0. A set flag names
   its macro by the bit map in *Mapping engine interface*, Test access port.
7. Set ``test_mode`` to 0, apply a core reset and commit again before traffic,
   since the tables hold test patterns and the run's start has cleared the
   engine's active flag.

.. list-table:: ``BIST_STATUS`` words
   :header-rows: 1
   :widths: 30 36 34

   * - State
     - Six-way engine (bit 52 to bit 0)
     - Four-way derivative (bit 36 to bit 0)
   * - After a core reset, before any run
     - ``53'h0``
     - ``37'h0``
   * - Run in progress
     - bit 0 at 0, fail flags not yet valid
     - the same
   * - Run finished, every macro passed
     - ``53'h1``, shifted out as a 1 followed by 52 zeros
     - ``37'h1``, a 1 followed by 36 zeros
   * - Run finished, slice 2 reverse way 1 failed
     - ``53'h1_0000_0001`` (bit 32 and done)
     - ``37'h40_0001`` (bit 22 and done)
   * - Run finished, the log queue macro failed
     - ``53'h10_0000_0000_0001`` (bit 52 and done)
     - ``37'h10_0000_0001`` (bit 36 and done)

A TAP reset during the run does not stop it, and withdraws a request that the
core has not yet acknowledged. A request made with ``test_mode`` at 0 is
acknowledged and dropped. The final-netlist simulation of the block runs this
procedure and read ``53'h1`` after its first status read (run R22). The
derivative's final-netlist run passed in run R37 ("all 36 macros passed
March C-").

Not signed off, and estimates
-----------------------------

Both levels passed the sign-off command's whole run in run R22, and every own
check passed. The items below lie outside those checks.

- The SRAM macros (``fakeram_256x64`` and ``fakeregfile_128x64``) have
  typical-only timing views, taken at every corner with a 10% derate. Every
  slack through them, and every power and drop figure, is an estimate
  (run R22).
- The macros have no layout. The GDS holds them as empty cells, and DRC and
  LVS take them as their LEF pins (run R22). The chip's memories replace
  them.
- The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device. Its DRC deck ran on 54 of the slice's
  266 windows and on 354 of the top's 1,770 (run R22).
- Capture is timed by flat timing only (mode ``capture``), not by the
  sign-off command, and only under the protocol's rule of one domain a
  capture cycle. Pulsed together on one edge, 279 of the 443 endpoints
  that a path from another domain reaches would miss hold, 278 from
  ``ring_clk`` into ``clk`` (worst -153.6 ps at the slow corner) and one from
  ``tck`` into ``clk`` (run R22, flat timing, reported without a verdict). Power in ``bist``
  is not measured.

Spare cells
-----------

Both levels carry groups of spare cells for metal-only changes (design and
reasons in *Mapping engine specification*, Spare cells). Figures from run
R27.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cell (regular threshold voltage)
     - In a group
     - ``mapping_slice`` (each of 4)
     - ``mapping_engine``, own band
   * - ``NAND2x1``, ``NOR2x1``, ``BUFx2``, ``AO21x1``, ``AO32x1``,
       ``OA21x2``, ``OA332x1``, ``XOR2x2``
     - 1 each
     - 36 each
     - 102 each
   * - ``INVx1``
     - 2
     - 72
     - 204
   * - ``AO22x1`` (with an inverter on the select: the multiplexer)
     - 1
     - 36
     - 102
   * - ``DFFHQNx1`` (register, no scan)
     - 1
     - 36
     - 102
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - 36 each
     - 102 each
   * - Groups, cells, area
     - 14 cells
     - 36, 504, 53.0 um2 (0.36% of the rows)
     - 102, 1,428, 150.2 um2 (0.32% of the rows)

Rules for a change that uses them:

- Every point of the standard-cell rows lies within 20 um (Manhattan) of a
  group's centre; groups stand on a staggered lattice of 19 um. A spare x1
  gate with 20 um of wire on each side adds about 66 ps to a path at the slow
  corner, without a new buffer.
- Spare cells carry the prefix ``spare_`` and the name of their group
  (``spare_gNN_KIND``). They are ``LOCKED`` and under ``dont_touch``: a change
  lifts ``dont_touch`` from the cells it uses for its edits only, leaves them
  locked, and gives it back.
- Each group's inputs are tied, in turn, to its own ``TIEHIx1`` and
  ``TIELOx1`` (nets ``spare_gNN_tiehi_net`` and ``_tielo_net``), never to a
  rail. An input that a change uses leaves its tie net for its new net; unused
  inputs stay tied and unused outputs stay open.
- Spare registers are on no scan chain, so a register added by a metal change
  is not scanned. Each is clocked by ``clk`` at about its neighbours'
  latency: in each slice 34 of the 36 are on the leaf net of the tree nearest
  to them, and the other 2 and all 102 of the top are sinks of the tree,
  balanced with the registers. The clock tree stays as it is when a spare
  register is used.
- ``LEVEL_spares.txt`` of the hand-off lists every spare cell with its cell,
  lower-left location and orientation. The top's list then names the groups
  within 20 um of a register of the test access port, nearest first, with
  the nearest register of its data shift register. A spare cell whose output
  reaches a cell outside the groups is marked ``used, drives NET``.

Revision B (Release 1.2) used two spare cells of the top, both of group
``spare_g72`` beside the test port: ``spare_g72_nand`` drives the D pin of
``u_tap/data_shift[29]``, and ``spare_g72_tiehi`` ties input C1 of
``u_tap/_403_`` high as well as its group's inputs. Every other spare cell of
both levels is free. Revision B's hand-off adds
``mapping_engine_mask_layers.txt``, the layers in which its GDS differs from
Release 1.1's: M2, M3, M4 and the vias V1, V2 and V3; the base layers and the
slices are Release 1.1's.

Hand-off views
--------------

``make handoff`` writes the views of ``mapping_slice`` and of
``mapping_engine`` into ``build/handoff/``, one folder a level. Each timing
view and each mode's constraints are written by a timing run of their own on the
final database and its extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View (LEVEL is the level's name)
     - Content
   * - ``LEVEL.gds``
     - Layout. The top's contains the slices' layout, merged in. Written
       without dates in its headers, so a rebuild of one commit gives the
       same bytes.
   * - ``LEVEL.lef``
     - Abstract with pins, obstructions and supply pins.
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing view at each corner, in the union of the modes, with the
       clock propagated through the level's own tree.
   * - ``LEVEL.v``
     - Gate-level Verilog after routing, scan chains included, without
       physical-only cells (taps, fill and decap).
   * - ``LEVEL_physical.v``
     - The same netlist with the physical-only cells.
   * - ``LEVEL.spef``
     - Extracted parasitics, one file for each RC corner of the kit's
       extraction rules, which have one.
   * - ``LEVEL_func.sdc``, ``_bist.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - Constraints of each mode, self-contained, with the clocks propagated
       and the port budgets resolved on the extracted wires. ``capture`` is
       the scan capture cycle (Test, Scan protocol).
   * - ``LEVEL_scan_chains.txt``
     - Every chain's scan ports, length in shift cycles and inversion, then
       its registers and lockup latches from ``scan_in`` to ``scan_out``,
       as traced on the hand-off netlist and shifted in simulation.
   * - ``LEVEL_spares.txt``
     - Every spare cell with its cell, lower-left location in um and
       orientation, from the final database; in the top's, then the groups
       within the spare reach of the test access port's registers, nearest
       first (Spare cells).
   * - ``MANIFEST.txt``, ``SHA256SUMS``
     - Every view with its size and SHA-256 sum, the commit and run it was
       built from, every file in which the checkout differed from that
       commit with its SHA-256 sum, the final database of each level, the
       RC corner, the physical-only cells left out of ``LEVEL.v`` and the
       result of the scan shift. The hand-off check fails on any differing
       file but the run table, which a recorded sign-off run rewrites.

The hand-off of run R22 holds 26 views, 13 a level, and its manifest names
commit 522e53e with the checkout equal to it: the run's ``--record`` wrote
the run table again with the same figures. Its views equal
those of run R20 byte for byte, except the two GDS files, which now carry no
dates and hold the same layout (layout comparison and XOR), and the two
constraints of mode ``capture``, which are new. The physical-only cells left
out of ``LEVEL.v`` are 2,851 taps, 17,634 fill and 37,059 decap cells in the
slice and 5,119 taps, 19,763 fill and 144,446 decap cells in the top.
``mapping_engine_func.sdc`` and ``mapping_engine_bist.sdc`` are identical,
since the top's constraints treat the two modes alike.

The hand-off of run R27 (commit 57b0553, spare cells in both levels) holds
28 views, 14 a level, the spare lists added; its manifest names the commit
with the run table as the one, explained, difference. The physical-only
cells left out of ``LEVEL.v`` are 2,851 taps, 17,525 fill and 36,663 decap
cells in the slice and 5,119 taps, 19,947 fill and 143,897 decap cells in
the top. Its manifest counts 1,444 spare cells at the top, taking the 16
lines of the test-port section for cells; the list holds 1,428, and the
manifest script counts them so from commit eb0818b on.

Four-way derivative
-------------------

The four-way derivative is built from the same sources with ``PRODUCT=w4``,
at four ways a slice. It is integrated as the six-way engine is, with the
same ports on the same edges, the same clocks, port budgets, resets and
start-up, the same test modes, scan protocol and 32 scan chains, and its
supply from bumps on a 50 um grid over its outline. It holds 36 SRAM macros,
eight ``fakeram_256x64`` in each slice (four forward and four reverse ways)
and the top's four ``fakeregfile_128x64``. A test program and the chip see
the differences below, which *Mapping engine interface* gives in full.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Four-way derivative
     - Six-way engine
   * - Identification register
     - ``32'h1A5E_2001`` (version 1, part ``A5E2``)
     - ``32'h1A5E_1001``, and ``32'h2A5E_1001`` in revision B
   * - Ring ``ID`` register (0x00)
     - ``32'h4D41_5004``
     - ``32'h4D41_5006``
   * - Hash keys written before the first commit
     - ``HASH_KEY_0`` to ``HASH_KEY_4`` (0x08 to 0x0C)
     - ``HASH_KEY_0`` to ``HASH_KEY_6`` (0x08 to 0x0E)
   * - Memory test
     - 36 macros, ``BIST_STATUS`` of 37 bits
     - 52 macros, 53 bits
   * - Table entries and fill cap a slice
     - 1,024 and 704
     - 1,536 and 1,248

.. list-table:: Figures of the derivative (run R37, the clean run of Release 1.3)
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``mapping_engine``
     - ``mapping_slice``
   * - Outline
     - 515.646 x 257.850 um (1.9998:1), core 502.686 x 244.890 um at
       (6.480, 6.480)
     - 119.070 x 165.780 um, core 116.910 x 163.620 um at (1.080, 1.080);
       four instances in a row along the north edge at y = 85.590 um,
       8.802 um apart
   * - Macros
     - 36 in all, 4 ``fakeregfile_128x64`` of its own
     - 8 ``fakeram_256x64``, 4 forward and 4 reverse ways
   * - Routing layers
     - Signals M1 to M7, supply mesh on M8 and M9
     - M1 to M6, supply pins on M6
   * - Cells
     - 20,437 after synthesis (7,518 registers); 110,435 logic cells over
       both levels
     - 22,954 after synthesis (7,205 registers), 24,944 standard cells
       placed
   * - Clock
     - ``clk`` at the top's registers by 383.1 ps at the slow corner
       (``tck`` 171.8 ps, ``ring_clk`` 174.7 ps); flat insertion 457.5 /
       483.3 ps and skew 69.4 / 70.7 ps (slow, rise / fall); clock-path slew
       70.3 ps slow
     - ``clk`` at the port registers by 201.4 ps at the slow corner, port
       skew 13.4 ps
   * - Timing at sign-off, worst over the modes
     - setup +0.173 ns, hold +0.011 ns; flat +108.0 / +10.9 ps
     - setup +0.054 ns, hold +0.013 ns
   * - Bumps and supply pins
     - 50 bumps, 10 columns by 5 rows on the 50 um grid, VDD and VSS as a
       checkerboard, 250 feed points a rail
       (``signoff/mapping_engine_w4.bumps.toml``)
     - ``VDD`` and ``VSS`` on M6, 31 straps each
   * - Power and static drop
     - 191.1 mW on the workload (189.8 mW insert storm, 171 mW scan shift,
       typical corner); drop 1.42% (VDD) and 1.48% (VSS)
     - 39.5 mW on the workload (38.7 mW storm, 22.2 mW shift); drop 0.26%
       (VDD) and 0.25% (VSS); both levels at 1.25 times the worse run
       2.10% and 2.15% of 3%
   * - Scan chains and lockup latches
     - 32 chains of 1,134 to 1,136 shift cycles, 36,338 registers, 14
       lockup latches of its own
     - 8 chains of 900 and 901, 7,205 registers, 8 lockup latches
   * - Spare cell groups
     - 78 groups, 1,092 cells
     - 30 groups, 420 cells

The derivative's figures are those of run R37 (record *R33 to R39: the
four-way derivative*). Release 1.4 moved its fill cap to 12/16, which changes
a constant of the slice's fill check, and run R41 laid it out and signed it
off again. The outline, macros, layers, bumps, chain lengths and spare groups
above are unchanged there, and its timing, clock, cell and drop figures are in
the record *R40 to R44: test closure, Release 1.4*. The cap has since come
down to 11/16 (*Mapping engine specification*, Fill cap), which changes the
same constant, and no layout has been built at it. The routed database of
the derivative's top passes through an ECO stage that cuts 31 supply strap
ends back from ``u_slice1``'s edge; nothing of it is seen at the ports.

The derivative's hand-off is built with ``PRODUCT=w4`` from its own build
folder, ``build/w4/``, into a hand-off folder of its own under it, and never
into the six-way engine's ``build/handoff/``. Its views are those of Hand-off
views, with the same names, since the modules keep theirs, and its
``MANIFEST.txt`` names the product (the four-way derivative, ``w4``) beside
the commit and the run, so that the two products' hand-offs cannot be taken
for one another. Run R37 wrote it (28 views, manifest ``product: mapping
engine, four-way derivative W4``).
