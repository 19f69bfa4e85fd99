Revision B
==========

Revision B is a metal-only change of Release 1.1: the identification value of the test port goes
from ``32'h1A5E_1001`` (version 1) to ``32'h2A5E_1001`` (version 2). Its patch, checksums, stages
(``flow/revision_b.mk``, ``flow/revision_b/``), sign-off configuration and scripts stay in the tree,
but the build and CI no longer include them, since the RTL has changed since Release 1.1 and the
six-way engine is a new layout. They run at commit 55da122, whose ``rtl/`` is Release 1.1's RTL and
whose Makefile includes ``flow/revision_b.mk``; what follows describes them at that commit.

Files
-----

``revision_b.patch``
   The change, as a patch to a copy of the sources: the ``IDCODE`` line of the six-way sizing file,
   ``rtl/sizing/mapping_sizing_w6.sv`` (Release 1.1 and 1.2 patched the package's line and the top
   bench's expected value; since the sizing package, the top bench reads the code from the package
   and the gate-level benches take it as a parameter). ``make revision-b-src`` copies ``rtl/``, the
   six-way sizing file and the top bench to ``build/revision_b/src``, applies the patch there, checks
   the patched line and that the package still reads the code from the sizing file, and writes a
   design description naming the copy, which revision B's sign-off configuration reads
   (``signoff/mapping_engine_revb.toml``). Run R33 rebuilt revision B from these sources with run
   R31's final DEF and GDS.

``release_1.1.sha256``
   The SHA-256 of both levels' final database, DEF and GDS of Release 1.1 (run R27). Before the ECO
   stage runs, ``scripts/check_base.sh`` compares the rebuilt base with it and stops on a missing or
   differing file (``make revision-b-base``; ``make revision-b-base-fails`` shows it failing on a DEF
   with one line more).

How revision B is built
-----------------------

``flow/revision_b.mk`` holds the stages, each in ``build/revision_b``:

1. the revised sources, and their synthesis as the reference netlist for equivalence only;
2. the logic derivation (``scripts/eco_derive.py``) on the base's routed netlist: the registers whose
   captured value changes, the truth table of every net of their input cones, and the smallest edit
   that gives each revised function, written as named edits (``build/revision_b/eco/edits.txt``);
3. the ECO stage (``flow/revision_b/eco.tcl``) on a copy of the base's routed top: the spare group is
   chosen by query, the edits are made, and no cell is added, removed, moved or resized;
4. the changed nets routed in a scratch session with every other wire held as special wires and a
   routing blockage around every wire of a net with a non-default rule, wider by the rule's spacing
   less the layer's (``flow/revision_b/route.tcl``), on the lowest metal range that routes them
   without a violation on a changed net, and their
   wiring spliced into the patched DEF (``scripts/def_splice.py``, which checks that nothing else
   differs from the base);
5. the database, parasitics, netlist and reports as the base's finish stage writes them, and the GDS
   with Release 1.1's slices.

The base's databases are never written: they are the start of the sign-off's frozen check.

Clock spacing of the changed nets
---------------------------------

The scratch route holds every other net as special wires, which the router keeps at the layer's
spacing only, and not at the spacing of the clock tree's non-default rules (``CTS_NDR_0`` and
``CTS_NDR_1``: 0.036 um on M1 to M3, 0.048 um on M4 and M5, 0.064 um on M6 and M7). Sign-off holds
these nets to the LEF's spacing only. ``make revision-b-clock-spacing`` runs
``scripts/clock_spacing.tcl`` on revision B's final DEF. It measures every wire, patch and via
enclosure of the nets in ``build/revision_b/eco/changed_nets.txt`` (the list that the ECO stage writes
and the route and splice read) edge to edge against every clock wire on the same layer. A clock wire
whose net's rule sets a spacing on that layer must keep it. Pairs closer than that spacing to clock
nets without a rule (leaf nets) are listed, but do not fail the check, since the base's own routing
has wires at the LEF's spacing from them too (three pairs of these nets in R31's base). On run R31's revision B the check fails: 12 pairs
of ``u_tap/_175_`` on M2 and M3 near (275.15, 75.8) um lie 0.018 um from ``clknet_3_1__f_tck``
(``CTS_NDR_1``, 0.036 um). Run by hand on R31's base top DEF with the same list less the new net
``eco_revb_data_shift_29_d``, the check passes: there those nets keep 0.521 um on M2 and 0.322 um
on M3 from ruled clock wires, so the close pairs came from the scratch route. The route therefore
puts a blockage around every wire of a ruled net, wider by the rule's spacing less the layer's, so
that the changed nets keep the rule's spacing from it, and counts only the violations that name a
changed net (the blockages also touch held wires of other nets, which are not routed there). Routed
again so on R31's base (run R44), the changed nets take M2 and M3 without a violation, and the check
passes, with 0.054 um on M2 and 0.044 um on M3 to the nearest ruled clock wire. ``make revision-b-clock-spacing-fails`` moves one M2
segment of a changed net beside a clock wire that carries the rule, at the LEF's spacing, and the
check must name that pair.

Targets
-------

- ``make revision-b``: revision B from a build of Release 1.1, its top's
  whole sign-off run, its drop runs and its own checks (``make signoff`` does
  the same after building and judging Release 1.1).
- ``make revision-b-layout``, ``revision-b-masks``, ``revision-b-handoff``,
  ``revision-b-measure``, ``revision-b-gatesim``, ``revision-b-paths`` (the
  changed paths' timing before and after, every mode and the capture cycle at
  both corners), ``revision-b-clock-spacing`` (the changed nets' spacing to
  clock wires): the parts one by one.
- Bad inputs: ``make revision-b-base-fails`` (a base whose top DEF has one
  line more must fail the base check and be named) and
  ``make revision-b-derive-fails`` (with the term's only net left out of the
  search, the derivation must stop at bit 29 and say that one group cannot
  build the change) and ``make revision-b-clock-spacing-fails`` (a changed
  net's segment moved beside a clock wire must fail the clock spacing
  check). The identification read's bad input runs in
  ``revision-b-gatesim`` (the base's value refused on revision B's netlist)
  and in ``gatesim-fails`` (revision B's value refused on the base's).
