Mapping engine interface
========================

This document specifies what is seen at the ports and registers of the
address pseudonym mapping engine (``mapping_engine``) and of its slice
(``mapping_slice``). It is complete enough for a testbench and a reference
model to be written from it. The internal structure, the sizes and the
budgets are given in *Mapping engine specification*.

Two products are built from the same RTL: the six-way engine of Releases 1.1
and 1.2 (``WAYS`` = 6) and the four-way derivative (``WAYS`` = 4). Everything
below holds for both. Where a value follows from ``WAYS`` or from the
identification code, both are given, and the table lists every such value.

.. list-table:: Values that differ between the products
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Six-way engine
     - Four-way derivative
   * - Cuckoo ways a slice (``WAYS``)
     - 6
     - 4
   * - SRAM macros, 2 x ``WAYS`` a slice and 4 in the top
     - 52
     - 36
   * - Table entries a slice, ``WAYS`` x 256
     - 1,536
     - 1,024
   * - Fill cap a slice, ``WAYS`` x 256 x ``FILL_CAP_SIXTEENTHS`` / 16 (sizing file)
     - 1,248 (13/16)
     - 704 (11/16)
   * - Identification register (Test access port)
     - ``32'h1A5E_1001``, and ``32'h2A5E_1001`` in revision B
     - ``32'h1A5E_2001``
   * - Ring ``ID`` register (Register map)
     - ``32'h4D41_5006``
     - ``32'h4D41_5004``
   * - Ring ``HASH_KEY_i`` registers
     - i = 0 to 6, addresses 0x08 to 0x0E
     - i = 0 to 4, addresses 0x08 to 0x0C
   * - Memory test status register (``BIST_STATUS``), 8 x ``WAYS`` + 5
     - 53 bits
     - 37 bits
   * - Slice ports ``cfg_hash_keys`` and ``bist_fail``
     - 192 and 12 bits
     - 128 and 8 bits
   * - Slice port bits, ``clk`` included
     - 531
     - 463

Top ports
---------

Every output is driven by a flip-flop. ``tdo`` and ``tdo_en`` are driven by
flip-flops on the falling edge of ``tck``, every other output by a flip-flop on
the rising edge of its clock. The external delay is the share of the clock
period used outside the engine, given to sign-off as input or output delay.
The ports are the same in both products, 30 ports of 426 bits: 423 signal
pins and the three clocks.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 12 47

   * - Port
     - Dir
     - Width
     - Clock
     - External delay
     - Function
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - Core reset, active low.
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - Configuration ring clock.
   * - ``ring_rst_n``
     - in
     - 1
     - async
     -
     - Ring reset, active low.
   * - ``tck``
     - in
     - 1
     -
     -
     - Test clock.
   * - ``tms``, ``tdi``
     - in
     - 1
     - ``tck`` rise
     - 9 ns
     - Test mode select and test data in.
   * - ``tdo``, ``tdo_en``
     - out
     - 1
     - ``tck`` fall
     - 10 ns
     - Test data out and its enable. ``tdo_en`` is 1 in Shift-IR and Shift-DR.
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - 1 in memory test and scan.
   * - ``scan_en``
     - in
     - 1
     - shift
     - 5 ns
     - Scan shift enable, 0 in functional operation.
   * - ``scan_in``
     - in
     - 32
     - shift
     - 5 ns
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 32
     - shift
     - 5 ns
     - Scan chain outputs. Tied low in the RTL, driven by the inserted chains.
   * - ``s_desc_tdata``
     - in
     - 128
     - ``clk``
     - 470 ps
     - Input descriptor.
   * - ``s_desc_tuser``
     - in
     - 1
     - ``clk``
     - 470 ps
     - 1 for a re-identification descriptor.
   * - ``s_desc_tvalid``
     - in
     - 1
     - ``clk``
     - 470 ps
     -
   * - ``s_desc_tready``
     - out
     - 1
     - ``clk``
     - 530 ps
     -
   * - ``m_desc_tdata``
     - out
     - 128
     - ``clk``
     - 530 ps
     - Output descriptor.
   * - ``m_desc_tuser``
     - out
     - 4
     - ``clk``
     - 530 ps
     - Result status.
   * - ``m_desc_tvalid``
     - out
     - 1
     - ``clk``
     - 530 ps
     -
   * - ``m_desc_tready``
     - in
     - 1
     - ``clk``
     - 470 ps
     -
   * - ``m_log_tdata``
     - out
     - 64
     - ``clk``
     - 590 ps
     - Log record.
   * - ``m_log_tvalid``
     - out
     - 1
     - ``clk``
     - 590 ps
     -
   * - ``m_log_tready``
     - in
     - 1
     - ``clk``
     - 590 ps
     -
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - 2.5 ns
     - Ring byte from the previous node.
   * - ``ring_in_valid``, ``ring_in_start``
     - in
     - 1
     - ``ring_clk``
     - 2.5 ns
     - Byte valid, first byte of a frame.
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - 2.5 ns
     - Ring byte to the next node.
   * - ``ring_out_valid``, ``ring_out_start``
     - out
     - 1
     - ``ring_clk``
     - 2.5 ns
     -

The three AXI4-Stream interfaces follow the usual rule that a transfer takes
place on a rising edge of ``clk`` where both valid and ready are 1. The engine
never makes ``m_desc_tvalid`` or ``m_log_tvalid`` depend on the matching
ready, and it holds the data of an offered transfer until it is taken.

Descriptors
-----------

An address field holds an IPv4 address as a 32-bit number with its first
octet in bits 31:24.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Bits
     - Mapping descriptor (``s_desc_tuser[0]`` = 0)
     - Re-identification descriptor (``s_desc_tuser[0]`` = 1)
   * - 31:0
     - Source address
     - Pseudonym in bits 23:0, bits 31:24 ignored
   * - 63:32
     - Destination address
     - Pseudonym in bits 55:32, bits 63:56 ignored
   * - 127:64
     - Passed to the output unchanged
     - Passed to the output unchanged

Each output descriptor carries the input's bits 127:64 unchanged and a result
in each address field. For a mapping descriptor the result is
``{8'd10, p}`` for the address's pseudonym ``p``, which reads as the address
10.p[23:16].p[15:8].p[7:0]. For a re-identification descriptor it is the
address to which the pseudonym was given. A failed field carries 0.
Descriptors leave in the order in which they were accepted.

.. list-table:: ``m_desc_tuser``
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Meaning
   * - 0
     - The source field failed. For a mapping descriptor the table was full
       (see Table full below). For a re-identification descriptor the
       pseudonym is not assigned (see Re-identification).
   * - 1
     - The destination field failed, with the same meanings.
   * - 2
     - Copy of ``s_desc_tuser[0]``.
   * - 3
     - The descriptor created at least one new mapping. Always 0 for a
       re-identification descriptor.

``s_desc_tready`` comes from a register, and a descriptor that it admits is
never held up inside the engine. It is 1 in a cycle exactly when, in the
cycle before, the core was out of reset, the engine was active with no commit
requested or running, ``test_mode`` as synchronized into ``clk`` was 0, and
both of these held:

- for every slice, the request credits left after that cycle's returns and
  the charge of the descriptor in the input register numbered at least 2, or
  at least 4 when a descriptor was accepted in that cycle, since a descriptor
  takes up to two credits of one slice,
- the reorder buffer's occupied entries plus the descriptor in the input
  register numbered at most 127, or at most 126 when a descriptor was
  accepted in that cycle.

Request credits are described under Slice ports. The latency from acceptance
to ``m_desc`` is given in *Mapping engine specification*, Hit latency.

Pseudonyms
----------

A pseudonym ``p`` is 24 bits, ``{s[1:0], q[21:0]}``, where ``s`` is the slice
that holds the address and ``q`` is drawn from that slice's allocation
counter. The counter ``c = {epoch[10:0], index[10:0]}`` is loaded with
``{epoch, 0}`` by every commit, and ``index`` counts the pseudonyms allocated
by the slice since then. In sequential mode ``q = c``. In keyed mode
``q = F(c)``, the Feistel permutation below. A slice allocates in the order in
which it receives requests, and it receives the source address of a
descriptor before its destination address. Every address that a slice has
mapped since the last commit keeps its pseudonym until the next commit or
core reset.

Slice and row hashes
~~~~~~~~~~~~~~~~~~~~

All words are 32 bits, ``rotl(y, n)`` rotates ``y`` left by ``n`` bits and
``~`` is the bitwise complement.

.. code-block:: text

   mix(x, k, a, b, c) = y ^ rotl(y, a) ^ (rotl(y, b) & ~rotl(y, c)),  y = x ^ k
   fold(z)            = z[7:0] ^ z[15:8] ^ z[23:16] ^ z[31:24]
   slice(x)           = fold(mix(x, hash_key[0], 5, 11, 22))[1:0]
   row(w, x)          = fold(mix(x, hash_key[w + 1], A[w], B[w], C[w])),  w = 0 .. WAYS-1

.. list-table:: Row hash rotations
   :header-rows: 1

   * - Way ``w``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - ``A[w]``
     - 3
     - 7
     - 2
     - 11
     - 6
     - 9
   * - ``B[w]``
     - 9
     - 13
     - 19
     - 4
     - 15
     - 22
   * - ``C[w]``
     - 20
     - 26
     - 28
     - 21
     - 26
     - 15

A mapping request for address ``x`` goes to slice ``slice(x)``. A
re-identification request for pseudonym ``p`` goes to slice ``p[23:22]``. The
row hashes place an address within its slice and are not seen at the ports,
except through throughput and the table-full outcome. The four-way derivative
uses ways 0 to 3 of the table above, with ``hash_key[1]`` to ``hash_key[4]``.

Feistel permutation
~~~~~~~~~~~~~~~~~~~

``F`` is a balanced Feistel network of four rounds on 11-bit halves. Round
``r`` uses ``k[r] = feistel_key[11r+10 : 11r]`` of the 44-bit Feistel key, and
``rotl11`` rotates within 11 bits.

.. code-block:: text

   f(x, k) = t ^ rotl11(t, 7) ^ (rotl11(t, 2) & rotl11(t, 5)),  t = x ^ k

   forward   L0 = c[21:11], R0 = c[10:0]
             for r = 0 .. 3:  L(r+1) = R(r),  R(r+1) = L(r) ^ f(R(r), k[r])
             q = {L4, R4}

   inverse   {L4, R4} = q
             for r = 3 .. 0:  R(r) = L(r+1),  L(r) = R(r+1) ^ f(L(r+1), k[r])
             c = {L0, R0}

Examples
~~~~~~~~

The values below follow from the definitions and serve to check a model or
the RTL against them. The hash keys are ``hash_key[0]`` = ``32'h0123_4567``,
``hash_key[1]`` to ``hash_key[6]`` = ``32'h89AB_CDEF``, ``32'h0246_8ACE``,
``32'h1357_9BDF``, ``32'hFEDC_BA98``, ``32'h7654_3210`` and
``32'hA5A5_5A5A``, and the Feistel key is ``44'hABC_DEF0_1234``.

.. list-table::
   :header-rows: 1

   * - Address
     - ``slice(x)``
     - ``row(0, x)``
     - ``row(1, x)``
     - ``row(2, x)``
     - ``row(3, x)``
     - ``row(4, x)``
     - ``row(5, x)``
   * - ``32'hC0A8_0001``
     - 1
     - 246
     - 89
     - 88
     - 239
     - 23
     - 104
   * - ``32'h0A00_0001``
     - 1
     - 135
     - 246
     - 219
     - 182
     - 85
     - 225
   * - ``32'h0808_0808``
     - 1
     - 68
     - 17
     - 68
     - 68
     - 17
     - 191

.. list-table::
   :header-rows: 1

   * - Counter ``c``
     - ``F(c)``
   * - ``22'h00_2800`` (epoch 5, index 0)
     - ``22'h3B_4526``
   * - ``22'h00_2801`` (epoch 5, index 1)
     - ``22'h06_1F83``
   * - ``22'h3F_FD3F`` (epoch 2047, index 1343)
     - ``22'h19_4A66``

In keyed mode with this key, the first address that slice 1 maps after a
commit with epoch 5 therefore gets pseudonym ``24'h7B_4526`` and leaves as
``32'h0A7B_4526`` (10.123.69.38). The slice hash and the Feistel permutation
do not depend on ``WAYS``, so these examples hold for both products, and the
row hashes of ways 0 to 3 hold for the derivative.

Re-identification
~~~~~~~~~~~~~~~~~

A re-identification of ``p`` in slice ``s = p[23:22]`` computes
``c = F^-1(q)`` in keyed mode, or ``c = q`` in sequential mode. It returns the
address to which ``p`` was given when all of the following hold, and fails as
not assigned otherwise:

- ``c.epoch`` equals the active epoch,
- ``c.index`` is below the slice's allocation index as it stands after every
  request that the slice received before this one,
- the reverse table row of ``c.index`` is valid and holds the same ``c``.

A pseudonym allocated by an earlier request of the same slice is therefore
always found, even while its forward table entry is still being inserted. An
index at or above ``WAYS`` x 256 (1,536 in the six-way engine, 1,024 in the
four-way derivative) lies beyond the reverse table and is always above the
allocation index, which never exceeds the fill cap.

Table full
~~~~~~~~~~

A new address fails with the table-full outcome when its slice has allocated
as many pseudonyms as the fill cap allows since the last accepted commit, or
when the slice's stash holds 16 parked entries. The field carries address
0 and its fail bit is set. A table-full outcome uses no pseudonym, writes no
log record and is not remembered for the address. It sets the slice's bit in
``STATUS`` bits 19:16 until the next accepted commit. A later request for
the same address is looked up again and fails again while the slice is full.
Addresses that the slice already holds are still mapped. The fill cap is
given in *Mapping engine specification*, Fill cap.

Log records
-----------

Every new mapping produces one record on ``m_log``, and every accepted commit
produces one commit record after the mapping records of the epoch that it
ends.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Bits
     - Mapping record
     - Commit record
   * - 63:62
     - ``2'b00``
     - ``2'b01``
   * - 61:56
     - ``epoch[5:0]`` of the mapping
     - ``epoch[5:0]`` of the new epoch
   * - 55:32
     - Pseudonym ``p``
     - 0
   * - 31:0
     - Address
     - ``{20'b0, keyed, epoch[10:0]}``, where ``keyed`` is 1 for keyed mode

The records of one slice leave in allocation order. The order between slices
is free. The order of a mapping record relative to the output descriptor that
carries the same pseudonym is free. Types ``2'b10`` and ``2'b11`` are not used.

Configuration ring
------------------

The ring carries bytes on ``ring_clk``. Every byte is passed to ``ring_out_*``
one ``ring_clk`` cycle after it arrives, with its valid and start flags.
Cycles with ``ring_in_valid`` = 0 are idle and are passed on as idle. They may
stand between frames and between the bytes of a frame.

Ring frames
~~~~~~~~~~~

A frame is six valid bytes. The first has ``ring_in_start`` = 1, the others 0.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Byte
     - Content
   * - 0
     - Node id. This engine's is ``8'hA7``.
   * - 1
     - Bit 7 = 1 for a read, 0 for a write. Bits 6:0 register address.
   * - 2 to 5
     - Register data, least significant byte first.

A frame with another node id passes unchanged. A write frame with this node
id takes effect when its sixth byte arrives and passes on unchanged. A read
frame with this node id passes on with its data bytes replaced by the
register's value as it stood when byte 1 arrived. A frame is cut when a start
arrives before its sixth byte, or when a ring reset arrives during it. No node
applies a cut frame, and a frame cut by an early start sets ``STATUS`` bit 3.
After a ring reset the node passes nothing on
until the next start, so the rest of a frame that it was passing is dropped.

Register map
~~~~~~~~~~~~

Registers are 32 bits. Unused bits and unused addresses read 0, and writes to
read-only or unused addresses are ignored. The shadow registers have no reset,
so their contents are undefined until written, and a ring reset leaves them
alone. Their values reach the core only through a commit.

.. list-table::
   :header-rows: 1
   :widths: 12 20 14 54

   * - Address
     - Name
     - Access
     - Bits
   * - 0x00
     - ``ID``
     - RO
     - ``32'h4D41_5000 + WAYS``, which reads ``32'h4D41_5006`` in the six-way
       engine and ``32'h4D41_5004`` in the four-way derivative.
   * - 0x01
     - ``COMMIT``
     - WO
     - Bit 0 = 1 requests a commit. Reads 0.
   * - 0x02
     - ``MODE``
     - RW shadow
     - Bit 0 = 1 for keyed mode.
   * - 0x03
     - ``EPOCH``
     - RW shadow
     - Bits 10:0, the epoch of the next commit.
   * - 0x04
     - ``FEISTEL_KEY_LO``
     - RW shadow
     - Bits 31:0 of the Feistel key.
   * - 0x05
     - ``FEISTEL_KEY_HI``
     - RW shadow
     - Bits 11:0 hold key bits 43:32.
   * - 0x08 + i
     - ``HASH_KEY_i``
     - RW shadow
     - ``hash_key[i]`` for i = 0 to ``WAYS``, at addresses 0x08 to 0x0E in
       the six-way engine and 0x08 to 0x0C in the four-way derivative, whose
       addresses 0x0D and 0x0E are unused.
   * - 0x10
     - ``STATUS``
     - RO
     - See below.
   * - 0x11 + s
     - ``SLICE_COUNT_s``
     - RO
     - For slice s = 0 to 3, bits 10:0 live entries (the allocation index)
       and bits 20:16 stash entries.

.. list-table:: ``STATUS``
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Meaning
   * - 0
     - Commit in progress. The ring side's commit handshake is busy, from the
       write of 1 to ``COMMIT`` until its acknowledge has fallen again, or the
       status copy shows the core's commit in progress.
   * - 1
     - Engine active. A commit has completed since the last core reset, and
       no memory test run has started since.
   * - 2
     - The last commit was rejected. Cleared by an accepted commit and by a
       core reset.
   * - 3
     - A frame cut by an early start was seen. Cleared when ``STATUS`` is
       read and by a ring reset.
   * - 14:4
     - Active epoch while bit 1 is 1, otherwise 0. During a commit it changes
       to the new epoch when the keys are swapped, before the commit
       completes.
   * - 19:16
     - Bit 16 + s is set when slice s has given a table-full outcome since the
       last accepted commit.

``STATUS`` bits 1, 2, 14:4 and 19:16, the core's part of bit 0 and the
``SLICE_COUNT`` registers are a copy of the core's state that a continuous
four-phase handshake refreshes about every six ``ring_clk`` cycles. A value
read shows the core's state of at most 12 ``ring_clk`` and 10 ``clk`` cycles
before byte 1 of the read (72 ns at the rated clocks). A core reset stops the
refresh, so during the reset, and after it until a copy taken after the reset
arrives, they show the state from before the reset. After a ring reset they
read 0 until the next refresh.

The ring side's handshake can end before a refreshed copy shows the core's
commit, so bit 0 also stays 1 from the end of that handshake until the second
status copy after it, which was sampled after the core had taken the request.
Bit 0 therefore reads 1 from the ``COMMIT`` write until the commit has
completed or been rejected (see *Design review*, D2).

Commit
~~~~~~

A write of 1 to ``COMMIT`` raises a commit request to the core when its
sixth byte arrives. From then until the core's acknowledge has fallen again,
writes to the shadow registers and to ``COMMIT`` are ignored. The core takes a
request only when no commit is in progress, copies the shadow registers in the
cycle in which it takes it, and acknowledges. The copy is what the commit
applies.

A commit is seen at the ports as follows. ``s_desc_tready`` is 0 from the
cycle after the synchronized request reaches the core until the commit
completes. Every descriptor accepted before that is mapped under the old keys
and epoch, leaves on ``m_desc`` and has its log records written. The engine
then clears both tables, and the first descriptors after the commit find
every address new. The commit record follows every mapping record of the old
epoch on ``m_log``, and ``s_desc_tready`` rises only after it has been
written. The steps and their timing are given in *Mapping engine
specification*, Configuration and commit.

The first accepted commit after a core reset loads the Feistel key and the
mode, which then stay locked until the next core reset. A later commit is
rejected if it changes the Feistel key or the mode, or if its epoch equals the
active epoch. A rejected commit still drains the engine, changes nothing else,
writes no commit record and sets ``STATUS`` bit 2. The hash keys may change at
every commit.

Test access port
----------------

The test access port follows IEEE 1149.1 with the 16-state controller and no
``trst``. Five ``tck`` cycles with ``tms`` at 1 reset it from any state, an
unknown one included, since the controller also enters Test-Logic-Reset
whenever ``tms`` has been 1 at five rising edges in a row. Until the port's
first reset its state is unknown, and so are ``tdo`` and ``tdo_en``. The
port has no boundary-scan register, since the engine is a block inside a chip.
``tms`` and ``tdi`` are sampled on the rising edge of ``tck``, and ``tdo`` and
``tdo_en`` change on the falling edge. A new instruction, and the update of a
data register, take effect at the rising edge of ``tck`` that leaves
Update-IR or Update-DR. Registers shift least significant bit first, from
``tdi`` towards ``tdo``. At each falling edge ``tdo`` and ``tdo_en`` take the
controller's state then: in Shift-IR and Shift-DR ``tdo_en`` is 1 and ``tdo``
is bit 0 of the shifting register, and in every other state both are 0.

.. list-table:: Instruction register
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Value
   * - Length
     - 4 bits
   * - Captured in Capture-IR
     - ``4'b0001``, so ``tdo`` shows 1, 0, 0, 0 while it shifts out
   * - Value after Test-Logic-Reset
     - ``4'b0001``, ``IDCODE``

.. list-table:: Instructions
   :header-rows: 1
   :widths: 18 18 22 42

   * - Opcode
     - Instruction
     - Data register
     - Purpose
   * - ``4'b0001``
     - ``IDCODE``
     - Identification, 32 bits
     - Identifies the engine in the chip's chain.
   * - ``4'b1000``
     - ``BIST_CTRL``
     - Memory test control, 1 bit
     - Requests a memory test run.
   * - ``4'b1001``
     - ``BIST_STATUS``
     - Memory test status, 8 x ``WAYS`` + 5 bits: 53 in the six-way engine,
       37 in the four-way derivative
     - Reads the result of the last run.
   * - ``4'b1111`` and every other code, ``4'b0000`` included
     - ``BYPASS``
     - Bypass, 1 bit
     - One bit of delay from ``tdi`` to ``tdo``.

Every data register captures in Capture-DR and shifts in Shift-DR. Bypass
and the memory test control capture 0.

.. list-table:: Identification register: ``32'h1A5E_1001`` (six-way, revision A), ``32'h2A5E_1001`` (six-way, revision B) and ``32'h1A5E_2001`` (four-way derivative)
   :header-rows: 1
   :widths: 16 40 44

   * - Bits
     - Value
     - Field
   * - 31:28
     - ``4'h1`` in revision A of the six-way engine (Releases 1.0 to 1.1)
       and in the four-way derivative, ``4'h2`` in revision B (Release 1.2)
     - Version
   * - 27:12
     - ``16'hA5E1`` in the six-way engine, ``16'hA5E2`` in the four-way
       derivative
     - Part number
   * - 11:1
     - ``11'h000``
     - Manufacturer identity, none assigned
   * - 0
     - 1
     - Fixed 1, as IEEE 1149.1 requires

A test program reads the register after a TAP reset, which selects
``IDCODE``, by shifting 32 bits out of Data-Register scan. It tells the
products apart by the part number, bits 27:12, and the six-way engine's
revisions by the version field alone, bits 31:28, 1 for revision A and 2 for
revision B. The two revisions have the same part number, manufacturer
identity and bit 0, and no other register or function differs between them.
Revision B is a metal-only change of revision A: its base layers are revision
A's. The four-way derivative has no revision B.

.. list-table:: Memory test control register (``BIST_CTRL``)
   :header-rows: 1
   :widths: 16 24 60

   * - Bit
     - Captured
     - Meaning at Update-DR
   * - 0
     - 0
     - 1 raises a run request, 0 does nothing.

A run request is a four-phase handshake with the core. Update-DR of
``BIST_CTRL`` with bit 0 at 1 raises the request. The core acknowledges it
when its synchronized copy arrives, and the port lowers the request when the
acknowledge has passed its own two-flop synchronizer, a few ``tck`` cycles
later. An Update-DR with 1 while the port still sees the acknowledge of the
previous request is ignored. The core acts on the rising edge of the request
only. A request starts a run of every memory test controller when
``test_mode`` is 1, and is acknowledged and dropped when it is 0. A TAP reset
withdraws a pending request and starts nothing. A request that is still
raised when a core reset ends is taken after the reset. The host makes no
request during a run. One made then restarts the controllers that have
already finished, the top's first, and is ignored by the others.

A run writes and reads every word of every macro by March C- (up w0; up r0,
w1; up r1, w0; down r0, w1; down r1, w0; up r0), with all-zero and all-one
words, and sets a macro's fail flag when any word read differs from the
expected one. A slice's run takes 2,562 ``clk`` cycles and the top's about
half that.

.. list-table:: Memory test status register (``BIST_STATUS``): 53 bits in the six-way engine, 37 in the four-way derivative
   :header-rows: 1
   :widths: 16 16 68

   * - Bit, six-way
     - Bit, four-way
     - Meaning when 1
   * - 0
     - 0
     - Done. Every controller has finished the run.
   * - 1 + 12s + w
     - 1 + 8s + w
     - Forward way w of slice s failed, w = 0 to ``WAYS`` - 1
       (``u_slice<s>/u_forward_table/g_way[w].u_ram/u_macro``).
   * - 7 + 12s + w
     - 5 + 8s + w
     - Reverse way w of slice s failed, w = 0 to ``WAYS`` - 1
       (``u_slice<s>/u_reverse_table/g_way[w].u_ram/u_macro``).
   * - 49
     - 33
     - Reorder buffer, descriptor bits macro failed
       (``u_reorder_buffer/u_descriptor/u_macro``).
   * - 50
     - 34
     - Reorder buffer, source results macro failed
       (``u_reorder_buffer/u_source/u_macro``).
   * - 51
     - 35
     - Reorder buffer, destination results macro failed
       (``u_reorder_buffer/u_destination/u_macro``).
   * - 52
     - 36
     - Log queue macro failed (``u_log_queue/u_queue/u_macro``).

In general a slice's macro m, counted from 0 over its ``WAYS`` forward ways
and then its ``WAYS`` reverse ways, is bit 1 + 2 x ``WAYS`` x s + m, and the
top's macro j is bit 1 + 8 x ``WAYS`` + j.

.. list-table:: Status bit of each slice macro, four-way derivative
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Slice
     - Way 0
     - Way 1
     - Way 2
     - Way 3
   * - 0, forward / reverse
     - 1 / 5
     - 2 / 6
     - 3 / 7
     - 4 / 8
   * - 1, forward / reverse
     - 9 / 13
     - 10 / 14
     - 11 / 15
     - 12 / 16
   * - 2, forward / reverse
     - 17 / 21
     - 18 / 22
     - 19 / 23
     - 20 / 24
   * - 3, forward / reverse
     - 25 / 29
     - 26 / 30
     - 27 / 31
     - 28 / 32

.. list-table:: Status bit of each slice macro, six-way engine
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Slice
     - Way 0
     - Way 1
     - Way 2
     - Way 3
     - Way 4
     - Way 5
   * - 0, forward / reverse
     - 1 / 7
     - 2 / 8
     - 3 / 9
     - 4 / 10
     - 5 / 11
     - 6 / 12
   * - 1, forward / reverse
     - 13 / 19
     - 14 / 20
     - 15 / 21
     - 16 / 22
     - 17 / 23
     - 18 / 24
   * - 2, forward / reverse
     - 25 / 31
     - 26 / 32
     - 27 / 33
     - 28 / 34
     - 29 / 35
     - 30 / 36
   * - 3, forward / reverse
     - 37 / 43
     - 38 / 44
     - 39 / 45
     - 40 / 46
     - 41 / 47
     - 42 / 48

Done and the fail flags are cleared when a run starts and by a core reset.
Done is ignored for 8 ``clk`` cycles after a start, until every controller
has dropped the done of its last run, and is raised one ``clk`` cycle after
the fail flags that it qualifies. Each bit crosses to ``tck`` through its own
two-flop synchronizer, which a TAP reset clears and which refills before any
Capture-DR can follow. The fail flags are therefore valid once done reads 1.
A run that passed every macro reads ``53'h1`` in the six-way engine and
``37'h1`` in the four-way derivative.

Slice ports
-----------

The slice has no parameters of its own and takes ``WAYS`` from the project's
package, which the product's sizing file sets. Every output is driven by a
flip-flop at the slice edge, and the top registers every slice input and
output on its side. Only ``cfg_hash_keys`` and ``bist_fail`` follow ``WAYS``,
so the slice's 41 ports have 327 + 34 x ``WAYS`` bits: 531 in the six-way
engine (530 signal pins and ``clk``) and 463 in the four-way derivative (462
and ``clk``).

.. list-table::
   :header-rows: 1
   :widths: 24 6 12 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, synchronized and registered by the top.
   * - ``req_valid``
     - in
     - 2
     - Lane 0 carries a source address, lane 1 a destination address.
   * - ``req_addr0``, ``req_addr1``
     - in
     - 32 each
     - Address, or pseudonym in bits 23:0 for a re-identification.
   * - ``req_index``
     - in
     - 7
     - Reorder buffer index of the descriptor, shared by both lanes.
   * - ``req_reident``
     - in
     - 1
     - Re-identification descriptor.
   * - ``rsp_src_valid``
     - out
     - 1
     - One source result.
   * - ``rsp_src_index``
     - out
     - 7
     - Its reorder buffer index.
   * - ``rsp_src_addr``
     - out
     - 32
     - Result address field. ``{8'd10, cfg_slice, q}`` for a mapping request,
       the address for a re-identification, 0 when failed.
   * - ``rsp_src_fail``
     - out
     - 1
     - Table full, or not assigned.
   * - ``rsp_src_new``
     - out
     - 1
     - A mapping was created.
   * - ``rsp_src_credit``
     - in
     - 1
     - The top freed one entry of its source landing buffer for this slice.
   * - ``rsp_dst_*``
     -
     -
     - The same six ports for destination results.
   * - ``log_valid``
     - out
     - 1
     - One mapping record.
   * - ``log_data``
     - out
     - 64
     - The mapping record as given under Log records, with ``cfg_slice`` in
       bits 55:54 and the epoch bits filled in.
   * - ``log_credit``
     - in
     - 1
     - The top freed one entry of its log landing buffer for this slice.
   * - ``log_hold``
     - in
     - 1
     - Issue no lookup while 1. The slice registers it, so issue stops one
       cycle after it rises.
   * - ``cfg_hash_keys``
     - in
     - 32 x ``WAYS``: 192, or 128 at four ways
     - Row hash key of way ``w`` (``hash_key[w + 1]``) in bits 32w+31:32w.
   * - ``cfg_feistel_key``
     - in
     - 44
     - Feistel key.
   * - ``cfg_keyed``
     - in
     - 1
     - Keyed mode.
   * - ``cfg_epoch``
     - in
     - 11
     - Epoch.
   * - ``cfg_commit``
     - in
     - 1
     - One-cycle pulse. Keys, epoch and mode are taken in its cycle K. The
       window, stash, recent-mapping store, Feistel pipeline, prefetch queue
       and counter are cleared at the edge that begins cycle K+2, the counter
       then holding ``{cfg_epoch, 0}``, and the tables are swept in cycles
       K+2 to K+257.
   * - ``cfg_slice``
     - in
     - 2
     - Slice number, static. It forms bits 23:22 of the pseudonyms in
       results and log records. The top ties it to the slice's index.
   * - ``status_idle``
     - out
     - 1
     - Request queue, pipeline, window, insert engine, response and log
       buffers empty, and no sweep running.
   * - ``status_active``
     - out
     - 1
     - A commit has completed since reset and no sweep runs, so lookups are
       allowed. It reads 0 during every sweep, a later commit's included, and
       1 from cycle K+259 after a commit pulse in cycle K.
   * - ``status_live``
     - out
     - 11
     - Allocation index.
   * - ``status_stash``
     - out
     - 5
     - Stash entries.
   * - ``status_full``
     - out
     - 1
     - A table-full outcome was given since the last commit.
   * - ``bist_mode``
     - in
     - 1
     - ``test_mode``, registered by the top.
   * - ``bist_start``
     - in
     - 1
     - One-cycle pulse that starts the slice's memory test.
   * - ``bist_done``
     - out
     - 1
     - Memory test finished.
   * - ``bist_fail``
     - out
     - 2 x ``WAYS``: 12, or 8 at four ways
     - Fail flags, forward ways 0 to ``WAYS`` - 1 in bits ``WAYS`` - 1 to 0,
       then reverse ways in bits 2 x ``WAYS`` - 1 to ``WAYS`` (5:0 and 11:6 in
       the six-way engine, 3:0 and 7:4 in the four-way derivative).
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - The slice's own scan chains. ``scan_out`` is tied low in the RTL.

Flow control uses credits, and no slice port has a ready. The top holds 24
request credits a slice, spends one for each request that it sends and gets
one back in the cycle after the slice has presented that request's result on
a response port, so a slice never holds more than 24 requests that it has not
answered. The slice holds 8 credits for each response side and 4 for the log,
spends one for each response or record that it sends and gets one back with
each pulse on the matching credit input, which it registers. Credit counts
restart at these values with the reset. The slice's latency from port to
port is given in *Mapping engine specification*, Slice. The slice needs its
``rst_n`` low for one cycle only. After a reset it sweeps its tables and stays
inactive until a commit.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource. "Free" means that either order is correct and the testbench must
accept both.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Same new address as source and destination of one descriptor
     - Both fields carry the same pseudonym, allocated for the source. One log
       record is written and ``m_desc_tuser[3]`` is 1. When the slice is full,
       both fields fail.
   * - Two different new addresses of one descriptor in one slice
     - The source address is allocated first and gets the lower index.
   * - Same new address in consecutive descriptors, or in any later
       descriptor before its insert has finished
     - The later request finds the pending mapping and gets the same
       pseudonym. No second log record is written.
   * - Lookup of an address whose entry is being inserted or moved
     - The pseudonym is returned. An address that has a pseudonym is never
       reported as new while its entry is in the in-flight window, the stash
       or a way.
   * - Requests for one busy address, or a busy pair in one slice
     - The recent-mapping store may answer them, with the pseudonym that a
       lookup of the tables gives. Only throughput depends on it.
   * - New addresses in different slices
     - Each slice allocates from its own counter. The order of their log
       records is free.
   * - Re-identification of a pseudonym just allocated
     - The address is returned whenever the re-identification reaches the
       slice after the request that allocated the pseudonym, whether or not
       the insert has finished.
   * - Unknown pseudonym
     - Not assigned, so the field is 0 and its fail bit is set. This covers a pseudonym of
       an earlier epoch or from before a core reset, an index at or above the
       allocation index, and any value that no mapping produced.
   * - Commit against traffic
     - Descriptors accepted before ``s_desc_tready`` falls are mapped under the
       old configuration, and those accepted after the commit under the new.
       Which descriptor is the last before the commit is free within the
       crossing's latency. No descriptor or record is lost. Pseudonyms of the
       old epoch are not assigned after the commit.
   * - Commit request during a commit
     - It waits until the running commit has completed, then commits the
       shadow registers as they stood when it was raised, since shadow
       writes are ignored while it waits.
   * - ``STATUS`` read just after a ``COMMIT`` write
     - Bit 0 reads 1 until the commit has completed or been rejected.
   * - Ring reset during a commit request
     - A request that the core has taken, or takes within the synchronizer's
       delay, completes with the data that it copied. Otherwise the request
       is withdrawn. The shadow registers keep their contents.
   * - Core reset during a commit
     - The commit is cancelled when the ring side has already seen the
       acknowledge. Otherwise the core takes the still-raised request after
       the reset and applies the same shadow data. The active epoch in
       ``STATUS`` shows which happened.
   * - Memory test against traffic
     - ``s_desc_tready`` is 0 while ``test_mode`` is 1. A run overwrites the
       tables, the reorder buffer and the log queue, so descriptors and
       records in flight when it starts are lost, and what ``m_desc`` and
       ``m_log`` carry after that is undefined until a core reset. A run's
       start clears ``STATUS`` bit 1. The host raises ``test_mode`` only
       after both outputs have drained, and follows every run with a core
       reset and a commit.
   * - ``test_mode`` lowered during a run
     - The run is abandoned. A core reset is required before traffic.
   * - Memory test request during a run
     - Controllers that have finished start again, the others go on, and
       done rises when all have finished, as given under Test access port.
   * - Memory test request and a reset
     - A TAP reset withdraws a pending request. A request still raised when a
       core reset ends starts a run after it if ``test_mode`` is 1. No reset
       creates a request.
   * - Log back-pressure
     - While the log queue holds more than 64 of its 128 records, every slice
       stops issuing lookups. Descriptors already looked up still leave, the
       input stops once the reorder buffer or the request credits run out,
       and no record is lost.
   * - Output back-pressure
     - Results wait in the reorder buffer. The input stops when it is full.
       Log records of lookups already made still leave.
   * - Table full
     - As given under Table full above. ``m_desc_tuser[3]`` stays 0 unless the
       other field created a mapping.
   * - Ring write to a shadow register during a commit request
     - Ignored, as given under Commit.
   * - Any port during its reset
     - No transfer. ``s_desc_tready``, ``m_desc_tvalid`` and ``m_log_tvalid``
       are 0 during a core reset, and ``s_desc_tready`` stays 0 until a commit
       has completed. The ring node passes nothing on during a ring reset.

The effect of each reset on its own is given in *Mapping engine
specification*, Resets.

Host rules
----------

The engine relies on the host for the following:

- every shadow register is written before the first commit after power-up,
- the shadow registers are written only while ``STATUS`` bit 0 reads 0, since
  writes from a ``COMMIT`` write until the end of its handshake are ignored,
- the hash keys are independent random values (equal keys place all
  addresses of the form ``k ^ (b x 32'h0101_0101)`` in one row of every way),
- every commit gives an epoch not yet used under the active Feistel key and
  mode,
- a new Feistel key or mode after a core reset starts a new pseudonym
  namespace, since pseudonyms of the two keys can coincide,
- the output and log are drained before ``test_mode`` is raised,
- no commit is in progress, so ``STATUS`` bit 0 reads 0, when ``test_mode`` is
  raised,
- ``STATUS`` is read for the outcome of a commit only after the window given
  under ``STATUS``,
- no memory test request is made while a run is in progress.
