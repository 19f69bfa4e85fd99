Integration notes
=================

The mapping engine is delivered as one hard block, ``mapping_engine``, which
contains four instances of the hard block ``mapping_slice``. Descriptors enter
on the west edge and leave on the east edge, ``clk`` enters at the southwest
corner, and every other port is on the south edge. The supply is taken from
bumps over the outline, which land on the block's M9 straps. The bump map and
the design with its clocks and resets are given in *Mapping engine
specification*, and the ports, formats and registers in *Mapping engine
interface*.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``mapping_engine``
     - ``mapping_slice``
   * - Outline
     - 581.26 x 290.79 um
     - 135.43 x 188.73 um, four instances in a row along the north edge
   * - Macros
     - 52 in all, 4 ``fakeregfile_128x64`` of its own
     - 12 ``fakeram_256x64``, 6 forward and 6 reverse ways
   * - Routing layers
     - Signals M1 to M7, supply mesh on M8 and M9
     - M1 to M6, supply pins on M6

The derivation of these sizes is given in *Mapping engine specification*,
Sizes and margins, and the placement of the slices in its section Floorplan.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Clock
     - Source in ``func`` and ``bist``
     - Notes
   * - ``clk``
     - The chip's clock generator, placed at the block's southwest corner.
     - Drives the slices and most of the top. The block's own tree balances
       the four slices and the top from the corner pin.
   * - ``ring_clk``
     - The configuration ring's clock, shared by every node of the ring.
     - Asynchronous to ``clk``.
   * - ``tck``
     - The chip's test port.
     - Asynchronous to both others.

The periods are given in *Mapping engine specification*, Clocking. In
``shift`` the tester's scan clock must reach all three clock pins, so the
chip's clock selection provides a scan clock path to each of them.

Resets and start-up
-------------------

``rst_n`` and ``ring_rst_n`` are active low and may be asserted and released
at any time, independently of each other. Each must be held low for at least
the minimum length, counted in cycles of its own clock, and that clock must
run while it is held, since the reset acts synchronously after its
synchronizer. The test access port has no reset pin and is reset through
``tms``. The minimum lengths and what each reset clears are given in *Mapping
engine specification*, Resets.

After power-up the engine is brought into service as follows:

1. Hold ``rst_n`` and ``ring_rst_n`` low with both clocks running, keep
   ``test_mode`` and ``scan_en`` at 0, and reset the test access port.
2. Release both resets. The engine sweeps its tables and then waits for a
   commit, with ``s_desc_tready`` at 0.
3. Write ``MODE``, ``EPOCH``, ``FEISTEL_KEY_LO``, ``FEISTEL_KEY_HI`` and every
   ``HASH_KEY_i`` over the ring, since the shadow registers have no reset.
4. Write 1 to ``COMMIT``. After the window given in *Mapping engine
   interface*, ``STATUS``, read ``STATUS`` until bit 0 is 0. Bit 1 at 1,
   bit 2 at 0 and the new epoch in bits 14:4 show that the commit was
   applied.
5. Offer descriptors.

Configuration ring
------------------

The engine is one node of a byte-wide daisy chain. ``ring_in_*`` comes from
the previous node's outputs and ``ring_out_*`` goes to the next node's
inputs. Each byte passes through the node in one ``ring_clk`` cycle. The
engine answers to the node id given in *Mapping engine interface*, Ring
frames, which no other node on the ring may use. A read frame addressed to the
engine carries the register's value onward, so the host finds the answer in
the frame when it comes back around the ring. A ring reset of this node cuts a
frame that it is passing, and the nodes after it receive that frame short and
apply nothing from it.

Test access port
----------------

The port daisy-chains with the chip's other test ports. ``tdi`` comes from the
previous device or the chip's test data input, and ``tdo`` goes to the next.
``tdo_en`` is 1 while the port shifts and serves as the enable of the chip's
test data output or of its chain selection. The instruction register is 4 bits
long, and the port has no boundary-scan register. The ``IDCODE`` value and the
data registers are given in *Mapping engine interface*, Test access port.

``tdo`` and ``tdo_en`` change on the falling edge of ``tck``. Their 10 ns
output budget is taken against that falling edge, so sign-off shows that they
settle at the pin within 10 ns of the falling edge that launches them, and
they hold their value until the next falling edge. At the 20 ns period of
``tck``, ``tdo`` is therefore valid from the rising edge that follows the
launching edge until the next falling edge, a window of 10 ns. A tester
strobes within that window. A device that samples ``tdo`` on the rising edge,
as the next port in a chain does, relies on the engine's actual output delay
being shorter than the budget. Sign-off reports that difference as the slack
on ``tdo``, and the board delay and setup time of the receiving device must
fit within it. Each nanosecond by which the ``tck`` period exceeds 20 ns adds
half a nanosecond to this margin.

Scan
----

The block has 32 scan chains on ``scan_in[31:0]`` and ``scan_out[31:0]``,
shifted with ``scan_en`` and ``test_mode`` at 1 and the scan clock on all
three clock pins. Their external budgets are given in *Mapping engine
interface*, Top ports. Chains 8s to 8s + 7 start in slice s, whose own
``scan_in[7:0]`` and ``scan_out[7:0]`` carry them, and continue through flops
of the top to the block's ``scan_out`` pins. Lockup latches are inside the
block wherever a chain crosses a clock domain or a slice edge. Every chain
ends on a rising-edge ``clk`` flop of the top near its ``scan_out`` pin, so
each output changes just after a rising edge of the scan clock. The order of
every chain is delivered as a file with the hand-off views.

Memory test
-----------

All 52 macros are tested in parallel by March C- and read back through the
test access port. ``clk`` runs at its functional period throughout.

1. Stop offering descriptors and let ``m_desc`` and ``m_log`` drain.
2. Set ``test_mode`` to 1, which holds ``s_desc_tready`` at 0.
3. Reset the test access port, then load instruction ``BIST_CTRL``, shift a 1
   into its data register and pass through Update-DR. This raises a run
   request, which the port holds until the core acknowledges it and then
   lowers by itself, a few ``tck`` cycles later. Nothing needs to be shifted
   to end the request, and no further request is made until the run is read
   out.
4. Wait for the run to finish. Its length is derived in *Mapping engine
   specification*, Memory test, and 200 ``tck`` cycles in Run-Test/Idle at
   the 20 ns period cover it.
5. Load instruction ``BIST_STATUS`` and shift out its data register. Bit 0,
   done, comes out first. If done is 0, capture and shift again.
6. The test passes when done is 1 and every fail flag is 0. A set flag names
   its macro by the bit map in *Mapping engine interface*, Test access port.
7. Set ``test_mode`` to 0, apply a core reset and commit again before traffic,
   since the tables hold test patterns and the run's start has cleared the
   engine's active flag.

A TAP reset during the run does not stop it, and withdraws a request that the
core has not yet acknowledged. A request made with ``test_mode`` at 0 is
acknowledged and dropped.

The final-netlist simulation of the block runs this procedure.

Hand-off views
--------------

``make handoff`` writes the following views of ``mapping_slice`` and of
``mapping_engine`` into ``build/handoff/``, one folder a block, with a list of
their SHA-256 sums. The top's GDS contains the slices' GDS. Each timing view
and each mode's constraints come from a session of their own on the final
database and its extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - GDS
     - Layout of the block.
   * - LEF
     - Abstract with pins, obstructions and supply pins.
   * - Liberty
     - Timing view at the slow, typical and fast corner, in the union of the
       modes, with the clock propagated through the block's own tree.
   * - Netlist
     - Gate-level Verilog after routing, scan chains included.
   * - SPEF
     - Extracted parasitics; the kit has one extraction corner.
   * - SDC
     - Constraints for ``func``, ``bist`` and ``shift``, with the clocks
       propagated and the port budgets resolved on the extracted wires.
   * - Scan chain order
     - The registers and lockup latches of every chain from ``scan_in`` to
       ``scan_out``, with its length in shift cycles and its inversion, as
       traced on the final netlist.

The register map of the ring and of the test access port is *Mapping engine
interface*.
