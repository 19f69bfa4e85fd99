R10 to R15: closing the top's drop, port hold, skew, crossings and status window
================================================================================

Six layouts of the top were made from the same routed slice (R07) while the
open items of R08 and R09 were closed. Each one went through the whole flow
from the power grid or from placement, and was judged by the project's flat
timing and clock measurements (``make measure-flat measure-clock``, one
session for each mode and corner) and by sign-off checks run by group.

Drop at the register files (R10)
--------------------------------

The whole sign-off run of R08 failed static drop at the top with 2.29% on VDD
and 1.94% on VSS, against the top's share of 2.0%. The worst node was the pin
of the reorder buffer's descriptor register file, 16.0 mV down, while the cells
around it were 10 mV down. Each register file draws 6.8 mW in sign-off's power
check at the workload, where the floorplan analysis had taken the
specification's 2 mW. The macro is 8.36 um wide, its supply pins are M4
stripes across it, and only one or two of the band's 0.12 um M5 straps (5.4 um
pitch) crossed it, so its whole current ran through them.

The register files' macro grid now adds M5 straps every 1.08 um over each
macro, joined to the M4 pins below and the M6 straps above. Its halo is 1 um
above and below the macro, since with 2 um the rails of the rows next to it
met no band strap. The floorplan analysis with the measured powers (register
files 6.8 mW, shared logic 6.6 mW, slices 58 mW) gave:

.. list-table:: Floorplan drop analysis, worst node (own resistances)
   :header-rows: 1

   * - grid
     - slices' power
     - VDD
     - VSS
   * - as in R08
     - none (as sign-off's top analysis)
     - 2.85%
     - 2.60%
   * - dense M5 over the register files, halo 2 um
     - none
     - 1.45%
     - 1.46%
   * - the same, halo 0 um
     - none
     - 1.45%
     - 1.92%
   * - the same, halo 1 um above and below (kept)
     - none
     - 1.45%
     - 1.46%
   * - the same
     - 58 mW a slice
     - 1.56%
     - 1.52%

Sign-off's ir check on the routed R11, run by group, read 1.52% on VDD and
1.31% on VSS.

Register files' clocks and output hold (R10, R11)
-------------------------------------------------

In R09 the register files' clock pins were the earliest of the hierarchy
(346 ps, early-derated, against a mean of 430 ps for the top's registers),
since they were hung from the tree by placement estimates. The route stage
now pads each register file's own clock buffer, on the global routes and
again on the extracted wires, until its clock is within a pad of the top's
registers' mean; one that comes late is reported and left. In R11 one pad went
in ahead of each of the three reorder buffer macros. In R13 all four came
late, 11 to 35 ps after the registers' mean at the slow corner after
extraction, and took none.

Flat timing takes the ports' budgets from the mean clock arrival over both
levels' registers, and at the fast corner the slices' registers come later
than the top's, so an output's hold requirement is later there than in the
top's own timing. In R10, with the flow's output hold requirement 20 ps
tighter, ``m_log_tdata[24]`` had +39.2 ps of hold in the top's own
fast-corner timing and -6.9 ps in flat timing. The flow now tightens the
outputs' minimum delays by 50 ps for its hold repair only; sign-off and the
final reports read the constraints as written. In R11 flat hold at the fast
corner became +10.0 ps.

Skew across the hierarchy
-------------------------

The clock check of R09 took skew as the latest late-derated arrival less the
earliest early-derated arrival. That applies the 5% derates in opposite
directions to the two ends of the common trunk with no common-path removal:
at one slice register, the early and the late arrival at the slow corner lie
66 ps apart (R10, 379.3 and 445.0 ps). The check now takes each pin's latency
midway between its early and late arrival, as the sign-off command takes a
register's latency for its port-skew check, judges the spread of those
latencies, and prints the early-to-late spread beside it without judging it.
Insertion stays the latest late arrival. On R10 the old measure read 124.2 ps
(slow, rising) and the new one 59.0 ps. A bad input that delays one slice's
trunk driver by 150 ps fails the new check with 184.7 ps.

Crossings and scan order (R11, R12, R13)
----------------------------------------

The crossing check, run by group on R11 with the configuration's entries of
R09, failed on the test port's synchronizers of the memory test's status: the
test port's Test-Logic-Reset state clears them synchronously, which the check
sees as logic between their stages. Their entry now names the test port's
state under ``gated_by``. On R12 it then failed on three top chains that
changed clock right after a synchronizer's first stage, so that the lockup
latch's data pin hung on that stage. The stitcher now puts another register
of the same clock and edge before every lockup latch and at every chain's
end (R12), and where a segment's rising-edge registers of a clock are all
first stages it trades one with the nearest segment that has two (R13, after
the status change below moved registers between segments). Structure passed
7 of 7 items and crossings 11 of 11 on R12 and R13.

STATUS busy bit (R13)
---------------------

A bench phase that reads ``STATUS`` back to back after ``COMMIT`` writes found
bit 0 at 0 for one ``ring_clk`` cycle, 6 cycles after the frame's last byte:
the hold count of the busy bit is loaded one cycle after the core's busy flag
falls. The delayed busy flag now covers that cycle, and R13 was built from
that RTL, which changed only the top.

Results
-------

.. list-table:: Final timing of the flow (ns) and flat timing (ps), func mode
   :header-rows: 1

   * - run
     - setup slow
     - hold slow
     - setup fast
     - hold fast
     - flat hold fast (func / shift)
   * - R10
     - +0.110
     - +0.027
     - +0.317
     - +0.005
     - -6.9 / +5.0
   * - R11
     - +0.127
     - +0.028
     - +0.320
     - +0.010
     - +10.0 / +5.7
   * - R12
     - +0.086
     - +0.026
     - +0.305
     - +0.011
     - +10.8 / +6.4
   * - R13
     - +0.084
     - +0.021
     - +0.308
     - +0.013
     - +12.4 / +12.4

.. list-table:: Core clock across the hierarchy, R13, func mode (ps)
   :header-rows: 1

   * - corner
     - insertion (rise / fall)
     - skew (rise / fall)
     - early-to-late spread, not judged
   * - slow
     - 485.4 / 513.4
     - 57.9 / 64.9
     - 123.0 / 132.4 (R12)
   * - fast
     - 341.5 / 374.7
     - 61.7 / 79.0
     - 107.0 / 129.7 (R12)

Flat timing of R13 passed in every mode at both corners: setup +79.7 ps
(slow) and hold +12.4 ps (fast) in func and bist, and in shift setup +912.9 ps
and hold +12.4 ps, with the slice edges at +21.7 ps of hold at the fast corner.
The detailed router left no violation in R10 to R13, and global routing ended
658 tracks over its reserve on 654 edges, with no edge short of tracks. The
core is 157,890 um2, 69% filled with cells and fill.

Whole runs of R13 (R14)
-----------------------

``make signoff`` ran at commit 994e13c on R13 and the routed slice. The
slice's whole run passed every check (SIGNOFF PASS, 27 checks). The top's
whole run passed every check that reported, and failed ir: with the slice's
own run in place, the top's analysis now counts each slice's 57.8 mW, and the
drop at the slices' M6 pins was 2.55% on VDD (17.9 mV at ``u_slice3``) and
2.33% on VSS, against the top's 2.0%. The top's run was stopped in its DRC
check, with 135 of 354 windows read, to make room for the grid's next layout.

The current report shows each slice's current entering its M6 straps at the
slice's middle and running along them, 1.2 to 1.3 mA a strap segment, to the
nearest M7 strap, which stood up to 10.8 um away. The project's floorplan
analysis spreads a macro's power differently and did not show this drop; it
read 1.56% at the register files for the same powers.

M7 over the whole core (R15)
----------------------------

Two layouts with denser M7 straps were judged by sign-off's power and ir
checks alone, with the slice's power as above:

.. list-table:: Top drop with the slices' power (sign-off, workload)
   :header-rows: 1

   * - M7 straps of each net
     - VDD
     - VSS
     - setup slow (flow)
     - overflow beyond the reserve
   * - 0.544 um every 10.8 um (R13)
     - 2.55%
     - 2.33%
     - +0.084 ns
     - 658 tracks
   * - 0.544 um every 5.4 um
     - 1.83%
     - 1.62%
     - +0.133 ns
     - 1,144 tracks
   * - 1.088 um every 5.4 um (R15, kept)
     - 1.46%
     - 1.38%
     - +0.109 ns
     - 1,083 tracks

Both routed with no violation and no edge short of tracks. The layout kept,
R15, was then built again in the working tree, and its final DEF and netlist
equal those of the probe. Flat timing and the clock measurements of R15 pass
in every mode and corner; its figures are in the README.
