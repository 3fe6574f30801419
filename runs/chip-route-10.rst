Run chip-route-10: receive branches ahead in shift, a whole build from empty
==========================================================================

Commit: 2dd5152 (flow of db6b526 and one change, the receive-clock lead in
shift in ``flow/spw_router/eco_clock.tcl``). The build started empty on a
new machine of the same kind, in a clean clone of db6b526, with eight
threads a flow stage and six jobs a sign-off run. The partition was built to
its views and the chip to its detailed route; 2dd5152 was then pulled, which
changes only a file that the clock-balancing stage reads, and ``make views``,
``make signoff`` and, beside its sign-off runs, ``make release`` ran in the
same clone.

The change
----------

In run release-1.1 flat hold in shift missed by 0.032 ns at fast at the
partitions' ``rd_sync`` first stages, where ``rd_gray`` (clk_core) meets the
rx_clk synchronizer on a direct wire, while ``wr_gray`` into the clk_core
synchronizers kept 0.50 ns at fast and 1.24 ns at slow. The routed clock
balancing had sized the ``clk_scan`` chains ahead of the four receive-clock
muxes to leave the rx_clk flops level with the clk_core flops. It now leaves
them 0.25 ns ahead at slow; the fast corner must agree within 0.3 ns of that.

Build times
-----------

From the logs' times. The machine did the same work about twice as fast as
the one of release 1.1.

=================================================== ==========
Stage                                               Time
=================================================== ==========
partition, synthesis to GDS and views               11 min
chip synthesis and floorplan                        0.3 min
chip placement                                      0.8 min
chip clock tree                                     3.4 min
chip global route                                   2.1 min
chip detailed route                                 8.5 min
clock balancing on the routed database              9.0 min (4 rounds)
ECO stage                                           16.7 min
final report and merge                              1.0 min
seal ring and fill                                  5 min
views                                               2 min
``make signoff`` after the views                    60 min (chip sign-off 57 min, DRC 43 min of it)
``make release``, beside it                         25 min
=================================================== ==========

The whole build from an empty folder took 2 h 2 min (17:59 to 20:01 on
2026-12-22).

Clock balancing
---------------

::

    eco_clock: round 1, 2903 sinks, arrival at slow 2.920 to 4.173 ns
    eco_clock: settled in round 4, 2903 sinks at slow 4.025 to 4.434 ns, 764 cells added, 539 s

In the last round the partitions' clk_core flops came after those behind
each receive mux by 0.249 to 0.351 ns at slow and 0.161 to 0.192 ns at fast,
and after the clk_link and clk_cfg branches by 0.019 and 0.047 ns at slow.

Sign-off
--------

========== ============= =========================================================
Level      Mode          Verdict
========== ============= =========================================================
spw_port   whole run     SIGNOFF PASS, 29 passed
spw_port   ``--release`` SIGNOFF PASS, 29 passed
spw_router whole run     SIGNOFF OPEN, 29 passed; open: routing (top_layer)
spw_router ``--release`` SIGNOFF FAIL, 29 passed; failed: routing (top_layer)
========== ============= =========================================================

The top-layer row was tried again with signoff 1.6d and stays ``tool:``: the
33 ports are seen on TopMetal2 at y = 98 um, their bond pads' pins. DRC 3 of
3, LVS 26 of 26, slack 36 of 36, electrical 19 of 19, mutants 30 of 30 and 17
of 20 (survivors 101, 102 and 110, as before). The scan shift (1 and 6
chains, 2,866 and 14,663 bits) and the four-state reset check passed.

Sign-off figures (``build/signoff/spw_router/report.json``), worst slack in ns:

============== ======== ======== ========
Mode           slow     typical  fast
============== ======== ======== ========
func setup     +0.090   +0.755   +0.242
func hold      +0.157   +0.080   +0.042
shift setup    +11.249  +10.325  +9.815
shift hold     +0.158   +0.079   +0.042
============== ======== ======== ========

Power 164.66 mW on the workload (clock 21.42 mW, pads 15.87 mW, macros
116.97 mW); IR drop 1.224% in sign-off.

Own checks
----------

Cells (79,680 in all), top layer and IR drop (1.636% VDD at the chip, 1.943%
across the levels) passed. Flat timing on the sign-off extraction: 342
figures passed and 6 missed (four figures and two of their totals), which
failed the target (``make signoff: failed: own-checks``):

* skew within clk_core 0.732 ns at slow (latest
  ``u_port3/u_txbuf.store[122][4]``, earliest the SRAM clock pin of
  ``u_pktmem.g_bank[2]``, counted 0.4 ns later);
* skew within clk_scan in shift 1.005 ns at slow (0.672 typical, 0.598
  fast, both now met; 1.171 and 0.733 in release 1.1);
* hold in shift -0.007 ns at fast at ``u_port3/sw_tx_free[3]``, from
  ``u_txbuf.rd_seq[3]`` (clk_link) through an XOR and an XNOR, 0.40 ns
  later at the capturing flop's clock pin;
* hold in func -0.007 ns at fast at the same endpoint.

The ``rd_sync`` hold of release 1.1 is gone: no receive-side synchronizer is
among the worst shift paths. Shift hold at slow +0.090 ns.

Other flat figures, at slow unless named: setup clk_core +0.252, clk_link
+0.013 (``spw_dout``), clk_cfg +0.337 ns; insertion clk_core 4.18, clk_link
4.03, clk_cfg 3.94, rx_clk 5.61 at most, clk_scan 4.93 ns; skew clk_link
0.551, clk_cfg 0.247, rx_clk 0.338 to 0.368, clk_core to clk_link 0.324, to
clk_cfg 0.372 ns; at fast clk_core 0.494, clk_link 0.437, clk_cfg 0.299,
rx_clk 0.115 to 0.125 ns. ``Din`` lead at the partition pins at least 2.58,
1.61 and 1.09 ns (slow, typical, fast; limit 1.0), setup at the ``Din``
flops at least +1.78, +0.77 and +0.24 ns, edge spacing 9.04 ns. Dout-Sout
skew at most 0.605 ns (rise against fall, slow).

Trials on this build
--------------------

Each trial copied this build's folder after the detailed route
(``5_3_fillcell.odb``, the partition's views), ran the clock-balancing
stage with a changed ``eco_clock.tcl``, then the ECO stage and the final
report through ``make -f flow/spw_router.mk chip-step-...``, and
``scripts/flat_timing.sh slow fast`` on the result. Without a sign-off
extraction that script reads the flow's ``6_final.spef`` at every corner
(nominal RC), so the trials compare with chip-route-10 read the same way,
not with the sign-off figures above. Nominal figures in ns:

===================================== ========== ========== ========== ==========
Figure                                chip-      trial B    trial C    trial D
                                      route-10
===================================== ========== ========== ========== ==========
flat hold, func, fast                 -0.022     +0.012     +0.016     +0.014
flat hold, shift, fast                -0.025     -0.048     -0.028     +0.006
skew clk_core, slow                   0.725      0.728      0.708      0.718
skew clk_scan, slow                   1.008      1.008      1.569      1.038
skew clk_scan, fast                   0.603      0.612      0.779      0.604
setup clk_link, slow                  +0.101     +0.101     +0.101     +0.101
===================================== ========== ========== ========== ==========

* **Trial A, the tree stage's delay cells kept.** The balancing made the
  clock tree stage's 51 delay cells plain buffers before its first
  measurement, so its first round (2.920 to 4.173 ns at slow) shows the tree
  without the tree stage's balancing, and the routed balancing rebuilds it.
  With those cells kept, the first round read 3.013 to 5.346 ns: some
  branches' delay, sized on placement estimates, overshot the routed target
  by 1.2 ns, and since the balancing only adds delay the target would have
  risen with them. The trial was stopped after that round. This is the
  second attempt at the tree stage's estimate (the first, a clock wire RC
  fitted to the routed layers, was run chip-route-8).
* **Estimate against routed, read on this build.** An sta session read the
  clock arrival of every balancing sink at slow on ``5_3_fillcell.odb``,
  once with placement estimates and once with the extraction of the
  balancing's first round. The routed arrival was earlier at the top's
  registers by 0.249 ns on average (-0.434 to +0.034 ns), at the partitions'
  clk_core pins by 0.45 to 0.47 ns, at their clk_link and clk_cfg pins by
  0.13 to 0.37 ns, and at the SRAM clock pins by -0.23 to +0.24 ns. The
  estimate is high on every long clock net, most at the partition pins,
  and the spread of that error, about 0.7 ns, is what the routed balancing
  makes up with some 760 cells. The session's script was not committed.
* **Trial B, each partition's pins within 0.10 ns of its latest (and the
  receive lead).** u_port3's clk_link and clk_cfg pins moved from 0.14 and
  0.13 ns ahead of its clk_core pin (flop equivalents at slow) to within
  0.04 ns, and the func hold at ``u_port3/sw_tx_free[3]`` was met. In
  shift, paths from clk_link flops into clk_cfg and clk_core flops then
  missed (``u_port3/sts_link_state[0]`` -0.048 ns), since the clk_link mux
  branch kept those flops 0.11 ns ahead of the clk_core flops at fast.
* **Trial C, trial B with the four pins level in shift.** The partition's
  shift sign-off times its pins level, with its clk_link flops 0.255 ns
  and its clk_cfg flops 0.268 ns after its clk_core flops and the rx_clk
  flops 0.639 ns before them at slow. Leads sized to that gave func hold
  +0.016 ns, but shift hold still missed by 0.028 ns at
  ``u_port3/sts_link_state[0]`` (clk_link into clk_cfg, the cfg pin padded
  0.10 ns by the pin rule), the clk_scan spread grew to 1.569 ns at slow and
  0.779 ns at fast, and the balancing needed six rounds and 806 cells.
* **Trial D, trial B with the clk_link branch 0.15 ns late in shift and the
  receive lead of 0.25 ns.** This is the flow of commit 43b8e14. The balancing settled in four rounds with 767 cells.
  The clk_link branch ended level with the clk_core flops at slow (-0.006
  ns against its lead of -0.15 ns, inside the 0.15 ns window, so no chain
  was added) and 0.054 ns ahead at fast. Flat hold was met in both modes
  at every corner, by +0.014 ns in func and +0.006 ns in shift at fast
  (``u_port3/sts_link_state[0]`` and ``u_port3/sw_tx_free[3]``), and only
  the two skew figures missed: 230 figures passed, 2 missed. These margins
  are thin, and a run on the sign-off extraction decides them.
