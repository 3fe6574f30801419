Run flat-library: which model of a top path was wrong
=====================================================

Release 1.4's flat timing read the top path from
``u_rmap_port0.cmd_wr_ptr[2]`` (``clk_core``) to ``u_rmap_port0.cmd_char[8]``
(``clk_cfg``) at -0.099 ns at slow, and the chip's sign-off read the same
path at +0.065 ns (design review R29). The path lies wholly in the top, so
the two analyses should agree on it.

Cause
-----

The flat model was wrong. Sign-off and the layout flow read the flow
platform's copy of the standard-cell Liberty, kit revision 0.1.3, and
``scripts/flat_timing.tcl`` read the kit's own copy, revision 0.1.4. In
0.1.4 most input pins carry a capacitance range instead of one value, so a
late path sees more load and an early path less, and eleven cells have new
delay tables (``a21oi_1``, ``o21ai_1``, ``dfrbpq_1`` and ``sdfrbp_1`` among
them). Both figures were reproduced in sta sessions of release 1.4's routed
chip on sign-off's extraction, changing one thing at a time. The library
alone moves the slack between +0.0650 and -0.0989 ns. Partitions as netlists
or as Liberty views, and the order of SPEF and SDC, change nothing. Clock
source latency, derates, the SPEF and ``set_load`` are the same in both.

================================== ========== ============ ==========
Part of the path at slow (ns)      Sign-off   Flat, 1.4    Difference
================================== ========== ============ ==========
launch clock at the launch flop    27.154     27.188       +0.034
data path                          5.778      5.873        +0.095
capture clock at the capture flop  34.165     34.120       -0.045
CRPR less setup time               -0.266     -0.256       +0.010
slack                              +0.065     -0.099       -0.164
================================== ========== ============ ==========

For every mode and corner, sign-off's worst 300 top-only setup paths and
worst 300 top-only hold paths were timed flat with both libraries. Every
difference of more than 20 ps came from the library revision, always with
the flat figure worse; with the platform's library no top path differs by
more than 6 ps. The integration notes (Flat timing against sign-off) give
the table.

Fix
---

``scripts/flat_timing.tcl`` reads the platform's standard-cell Liberty, as
the flow and sign-off do, and stops on a view of another revision. Given the
kit's 0.1.4 view it fails (MISS session, exit 1). On release 1.4's layout
the corrected flat timing passes 358 figures and misses 2: ``clk_cfg`` setup
at slow is +0.065 ns, and the remaining misses are the hold figures of
R25 inside ``u_port2`` (-0.026 ns at fast in func, was -0.067).

The delay cells
---------------

The two hold cells on the path (``hold4855`` and ``hold4856``, 1.42 ns at
slow) first appear in the tree stage's database. The tree stage's repair put
them there in func mode at the fast corner of a session that holds the slow
and fast corners together. In such a session ``clk_cfg`` takes the slow
latency up to its divider at fast as well, so the capture clock reached
``cmd_char[8]`` at 3.475 ns against a launch at 2.051 ns and the path read
-0.57 ns of hold. In a session of the fast corner alone the capture clock
arrives at 2.465 ns and the path meets hold by +0.49 ns without the cells.
On the routed release 1.4 layout it meets hold at fast by +1.17 ns with them.

The tree stage now leaves the crossings between ``clk_core`` and the divided
clocks out of its hold repair, and the ECO's sessions of one corner repair
any that miss. On a rerun of release 1.4's placement from the tree stage the
path has no hold cells and meets hold at fast by +0.522 ns. The stage then
found 1,676 hold endpoints instead of 3,441. At fast alone, 30
``clk_core`` to ``clk_cfg`` endpoints and one ``clk_core`` to ``clk_link``
endpoint stay under the margin after the tree stage and are left to the ECO.
