R24: spare cells at both levels, a probe short of sign-off
==========================================================

This probe is not a release run. Branch ``spare-cells`` adds groups of spare
cells at both levels (``flow/common/spares.tcl``); the flow built both levels
to GDS from it, and the sign-off command ran a subset of its checks on the
result, each level with an ``--only`` list and a folder of its own. The
command's whole runs, the drop runs, the own measurements and the release
runs of a clean ``make signoff`` were not run on it.

Slice, commit 7df75bd
---------------------

``signoff run signoff/mapping_slice.toml --only
equiv,lvs,drc,constrained,electrical,structure,clocks,exceptions``: all 8
passed (structure 7 of 7, LVS 7 of 7, equivalence 6 of 6, electrical 28 of
28, exceptions 3 of 3, constrained 26 of 26, clocks 15 of 15, DRC 3 of 3).
So the equivalence check accepts the 36 spare registers, which have no RTL
counterpart and no observable output, and DRC and LVS accept tie cells whose
nets stay inside each group and cells whose outputs are open.

The first such run, on commit 92dc9fd, stopped in structure and equivalence:
the netlist reader refused a cell and a net of one name
(``spare_g00_tiehi``). Commit 7df75bd names the tie nets apart
(``..._tiehi_net``), and the rerun above passed.

Top, commit 7df75bd
-------------------

``signoff run signoff/mapping_engine.toml --only
structure,lvs,equiv,electrical,exceptions,constrained,clocks``: all 7
passed (structure 7 of 7, equivalence 6 of 6, electrical 28 of 28, clocks 27
of 27, constrained 26 of 26, exceptions 3 of 3, LVS 7 of 7). DRC, slack,
drop and the rest were not run at the top.

Open
----

The release that carries the spares needs one clean ``make signoff`` with
its own record and release runs, the plan's text on the mix, reach, pitch and
share, the review rows and the before-and-after table against Release 1.0.1.
