Run chip-route-11: clk_scan duty cycle, partition hold margin, clock balancing
==============================================================================

Trials for release 1.3 on this machine, each in a folder of its own that
started from a copy of release 1.2's build (commit 43b8e14); the stage stamps
of 789b431, which hash paths relative to the repository, let each copy rerun
only the stages whose inputs changed. Figures are from ``scripts/flat_timing.sh``
on the flow's own extraction (nominal RC at every corner, no sign-off
extraction) unless marked, and from the ECO stage's own timing. The trials
decided the flow of release 1.3 (commit 3fa3c48).

Partition
---------

The partition was rebuilt with 0.15 ns of hold uncertainty between its
clk_core, clk_link and clk_cfg (0.05 ns before), for the chip's 0.10 ns pin
offsets. 349 hold buffers against 318, 12.5 minutes from synthesis to GDS.
``signoff run signoff/spw_port.toml --only timing``: 8 checks passed, setup
+0.245 ns, hold +0.047 ns.

Trial A: the duty-cycle cells and the chain order
-------------------------------------------------

The chip flow gained the clk_scan duty-cycle cells (``scan_clock.tcl``) and
the top's chains in the order clk_cfg, clk_link, clk_core. The first attempt
stopped in the clock-balancing stage::

    post_cts: 5 balancing cells, mean register arrival at slow after: clk_core 3.3625 clk_link 3.4015 clk_cfg 3.8009
    eco_clock: round 1, 2903 sinks, arrival at slow 3.662 to 4.902 ns

The tree stage had put three cells (0.59 ns) on the clk_core root to bring
its mean to clk_cfg's. They delay every partition pin as well, and the routed
balancing kept them, so it padded the whole chip to 4.90 ns. With those cells
made plain buffers as well, the balancing started from 3.556 to 4.580 ns and
settled at 4.429 to 4.675 ns with 1,079 cells. After the ECO:

================================ ============= ================
Figure                           slow          typical / fast
================================ ============= ================
clk_scan skew                    0.524         0.355 / 0.440
clk_scan insertion               5.896         3.746 / 2.567
duty-cycle distortion, clk_scan  0.269         0.206 / 0.121
clk_core skew                    0.408         0.283 / 0.390
link outputs, ECO setup          -0.264 ns     met
================================ ============= ================

The skew figures met everywhere, but the 0.4 ns of extra insertion cost the
link outputs their setup, and u_port3's ``rd_sync`` paths missed shift hold
by 0.019 ns at fast, where the receive branches led the clk_core flops by
0.03 to 0.06 ns (0.25 ns at slow).

Trials B and C: the tree stage's root cells and the balancing target
--------------------------------------------------------------------

Trial B left the clk_core root alone at the tree stage. The balancing's
target then came from one lockup latch, ``scan_lockup_2`` on clk_link
(4.353 ns), 0.08 ns after the rest by its clock's duty cycle. It was stopped.

Trial C took the target from registers and partition pins on their rising
edge and aimed the partitions 0.10 ns ahead of it: target 4.278 ns, settled at
4.128 to 4.449 ns with 1,239 cells. The ECO stage then ended with recovery
-3.419 ns at slow on the switch reset. The tree stage's hold repair had put a
0.62 ns cell (``hold4847``) on the reset trunk for a crossing into clk_cfg,
recovery missed by 0.269 ns before the ECO, and the ECO's setup step put a
buffer behind that cell for each of about 100 failing endpoints, 30 in series.
Rerun with the setup step of 3fa3c48, which swapped ``hold4847`` for a
dlygate4sd1 (hold through it 0.451 ns), the ECO ended with every figure met::

    slow   func     -0.269 ->  0.045   -1.447 ->  0.219
    fast   func      0.232 ->  0.232   -0.699 ->  0.021
    fast   shift    10.038 -> 10.034   -0.138 ->  0.021

Flat figures of trial C after the ECO: clk_core skew 0.359, 0.330 and 0.391 ns
at slow, typical and fast; clk_scan skew 0.569, 0.488 and 0.531 ns; clk_scan
insertion 5.551 ns at slow. Flat hold missed by 0.054 ns at fast at the
staging SRAM's inputs, whose clock came 0.32 ns after its flops there, and at
``u_port3/sts_link_state[2]``; on nominal RC the fast corner's clock wires
are slower than in the ECO's own timing.

Trial D: late groups
--------------------

The first attempt of release 1.3 (commit 7bdc04d) also gave the partition
hold margins for the shift offsets of its rx_clk pin on the receive
crossings. Its balancing settled at 4.315 to 5.006 ns: a chain counted as
0.22 ns for a dlygate4sd1 came out 0.45 ns once routed, and
``u_pktmem.dout[77]`` stayed 0.54 ns over the target. That build was stopped
in its ECO stage. On a copy of its routed database the balancing of 3fa3c48,
which swaps faster cells into a late group's own chain, settled at 4.315 to
4.626 ns in five rounds, 14 cells made faster::

    eco_clock: round 2, 9 groups late against 4.462 ns
    eco_clock: clock_split_646004 (rise edge) 0.541 ns late, 2 cells made faster for 0.50 ns
    eco_clock: settled in round 5, 2903 sinks at slow 4.315 to 4.626 ns, 1544 cells added, 14 made faster, 816 s

The target there was 4.462 ns, set by u_port3's clk_core pin on its own
unpadded branch, 0.18 ns later than in trial C, and the ECO stage of 3fa3c48
ended with the link outputs short at slow::

    slow   func     -2.321 -> -0.195   -1.569 ->  0.202
    eco: spw_dout[3] at -0.195 ns of setup, with no stage over 0.5 ns to buffer

The second attempt of the release (3fa3c48) was stopped in its chip flow, and
the receive-crossing margins were taken out again (a7f132b), so that the
partition is that of trials A to C, whose chip met the link outputs. The
rd_sync shift hold miss of trial A that they were meant to cover did not
appear in trial C.

What was not checked
--------------------

No trial ran the sign-off or its extraction; the flat figures above rest on
the flow's nominal RC. Trials B and C ran the clock tree, routing and
balancing stages with six threads, the release with eight. The late-group
trims were run on the routed database of the first release attempt only.
