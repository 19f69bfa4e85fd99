R18: a clock-path transition limit, the trees built to it, and scan_en timed in shift
=====================================================================================

Two constraints were added to the flow at commit fa60e37: a clock-path
transition limit in both constraint files, and a timing of ``scan_en`` from
the top's port to every scan enable pin in the flat timing of mode shift. The
probe builds were made from a full rebuild of both levels in their own build
folders (``SLICE_BUILD=build/slice_r18``, ``TOP_BUILD=build/top_r18`` and
``build/top_r18b``), and judged by the own clock-slew, clock-tree and flat
timing scripts. They had no sign-off run; the final layouts of the next whole
runs are built by the same committed flow.

The limit
---------

``set_max_transition 100 -clock_path [all_clocks]`` in both files: the kit's
tables are characterized from 5 to 320 ps of input transition, the data limit
is the library's 320 ps, and the trees aim at 60 ps (the tree builder's slew
target). 100 ps is about a third of the data limit and under a tenth of the
1,176 ps period, so that every clock pin reads its setup and hold tables in
their dense range (plan, Clock budget).

Before: the final layouts of R16
--------------------------------

With the limit added to copies of the constraints, the clock-slew script read
nine pins over it at the slow corner in every mode, worst 143.8 ps (131.4 ps at
the fast corner):

.. code-block:: text

        143.8  clock_u_reorder_buffer_u_source_u_macro/A
        142.4  clock_u_reorder_buffer_u_destination_u_macro/A
        140.4  u_slice0/u_forward_table/macro_clock_32700/A   (and u_slice1 to 3)
        139.4  clock_u_reorder_buffer_u_descriptor_u_macro/A
        132.8  clkbuf_4_13__f_clock_registers_net/A
        132.6  clkbuf_3_4_0_clock_registers_net/Y

Diagnosis, from the routed databases:

- Top: the three register files' clock buffers hung on
  ``clknet_3_4_0_clock_registers_net``, which the tree builder had given a
  BUFx2, sized for its one BUFx6f of the registers' branch. The BUFx2 then drove
  three BUFx12f and the BUFx6f over 107 um.
- Slice: the forward tables' SRAMs along the north edge stand 110 to 160 um
  from the tree's upper nets. The buffer of one group of three stood at the
  group's centre, 156 um from its source net's driver, and the whole run was
  one wire.

Fixes (commit fa60e37):

- a tree net that takes register files gets a driver as strong as their
  buffers, also while the choice of net is made;
- a slice SRAM group further than 90 um from its source net's driver gets its
  buffer halfway along;
- after the first probe: each leg of the trunk's pair nets gets a buffer at its
  corner below the slice pin, since the pair net running on to both pin
  drivers gave ``clock_trunk_u_slice2/A`` 100.6 ps in R18;
- after the first probe: the scan outputs join the outputs whose minimum delay
  the flow's hold repair tightens by 50 ps, since ``scan_out[30]`` had -1.5 ps
  of hold in flat timing of mode shift at the fast corner in R18.

After
-----

.. list-table::
   :header-rows: 1

   * - figure
     - R16 layouts
     - R18 (slice, top)
     - R18b (slice of R18, top)
   * - slice flow setup / hold, ns
     - +0.015 / +0.012
     - +0.073 / +0.013
     - same slice
   * - top flow setup / hold, ns
     - \-
     - +0.139 / +0.011
     - +0.104 / +0.011
   * - router violations, top
     - 0
     - 0
     - 0
   * - worst clock-tree slew, slow corner, ps
     - 143.8 (9 pins over 100)
     - 100.6 (1 pin over)
     - 88.2 (none over)
   * - clk insertion, slow, rise / fall, ps
     - 504.6 / 524.6
     - \-
     - 464.4 / 488.4
   * - clk skew, slow, rise / fall, ps
     - 72.9 / 63.1
     - \-
     - 67.5 / 73.6
   * - flat timing, every mode and corner
     - pass
     - shift fast hold -1.5 ps
     - pass, except scan_en below

scan_en in shift
----------------

Every sign-off mode holds ``scan_en`` by case analysis. The flat timing script
now lifts it in mode shift and times the port's rise and fall, against its
input delays of the constraints (at most 5 ns, at least 0), to every scan
enable pin of both levels at the 10 ns shift clock: 38,238 pins, 37,594 on
registers and 644 on clock gates, every one reached. Hold passes (+35.3 ps at
the slow corner, +10.9 ps at the fast one, on R18b; on the R16 layouts +149.4
ps). Setup passes on every pin but two, the test port's falling-edge output
registers:

.. code-block:: text

  R18b, slow:  scan_en rise setup  -693.6 ps at u_tap/tdo_en$_DFF_N_/SE
               scan_en fall setup  -676.3 ps at u_tap/tdo_en$_DFF_N_/SE
               (u_tap/tdo$_DFF_N_/SE likewise)
  R18b, fast:  -440.5 / -440.7 ps at u_tap/tdo_en$_DFF_N_/SE
  R16, slow:   -763.7 / -739.6 ps at u_tap/tdo$_DFF_N_/SE

Diagnosis: these two registers shift on the falling edge, half a period after
the rising edge that the port's input delay counts from, and the input delay
of 5 ns is that half period. No wire or buffer can meet it. With a minimum
delay of 0, ``scan_en`` may also change before that falling edge, so the two
registers' last shift before a capture is undecided either way. This is a
test hazard of the design with the specification's scan timing, not of the
layout. It is open: the flat timing check of mode shift fails on it, and the
fix needs a decision outside the layout (these two registers left out of the
chains, or ``scan_en`` retimed for them, or a tester protocol that holds
``scan_en`` still across the falling edge with an exception proved for it).
