Release 1.2
===========

Commit: 43b8e14. The build started empty: a clean clone of that commit,
with an empty HOME and a minimal environment (PATH, FLOW_HOME, PDK_ROOT,
PYTHON_EXE, LANG), eight threads a flow stage and six jobs a sign-off run.
``make views`` ran first, then ``make signoff`` and, beside its sign-off
runs, ``make release``, all in the same clone. A CI run of ``.ci/run`` on a
clean clone of a92fb9a ran beside the chip's routing and ECO stages.

The release differs from run chip-route-10 (commit 2dd5152) only in the
routed clock balancing: each partition's three clock pins are held within
0.10 ns of its latest one, and in shift the clk_link branch may lag the
clk_core flops by up to 0.15 ns (finding L4 of the design review).
Against release 1.1 (80ce26c) the only flow file changed is
``flow/spw_router/eco_clock.tcl``, which also carries the 0.25 ns lead of the
receive branches in shift from run chip-route-10. The other files changed
between the two commits are the README, the integration notes, the run
records and ``signoff/pending`` (``git diff --stat 80ce26c 43b8e14``).

Build times
-----------

From the logs' times.

=================================================== ==========
Stage                                               Time
=================================================== ==========
partition, synthesis to GDS and views               13 min
chip synthesis and floorplan                        0.5 min
chip placement                                      1.3 min
chip clock tree                                     3.9 min
chip global route                                   2.4 min
chip detailed route                                 8.7 min
clock balancing on the routed database              9.1 min (4 rounds)
ECO stage                                           19 min
final report and merge                              1.3 min
seal ring and fill                                  5.7 min
views                                               1.2 min
``make signoff`` after the views                    61 min (chip sign-off about 50 min)
``make release``, beside it                         28 min
=================================================== ==========

The whole build from an empty folder took 2 h 7 min (20:53 to 23:01 on
2026-12-22).

Clock balancing
---------------

::

    eco_clock: round 1, 2903 sinks, arrival at slow 2.920 to 4.173 ns
    eco_clock: settled in round 4, 2903 sinks at slow 4.025 to 4.434 ns, 767 cells added, 539 s

The same as trial D of run chip-route-10, to the cell: the clk_link branch
ended level with the clk_core flops at slow (-0.006 ns against its lead of
-0.15 ns, inside the window) and 0.054 ns ahead of them at fast; the receive
branches 0.249 to 0.351 ns ahead at slow.

Flow checks, scan shift and reset check
---------------------------------------

``make -f flow/Makefile check`` and ``make -f flow/spw_router.mk chip-check``
passed. The scan shift passed on both levels (1 and 6 chains, 2,866 and
14,663 bits), and ``scripts/xcheck_reset.sh`` from X, all-ones and all-zeros
starts.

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

The chip's only open item is the routing top-layer row (``tool:``, tried
again with signoff 1.6d: the 33 ports on TopMetal2 at y = 98 um, their bond
pads' pins). A release takes no pending item, so ``--release`` fails on it.
DRC 3 of 3 with no marker, LVS 26 of 26, slack 36 of 36, electrical 19 of 19,
mutants 30 of 30 and 17 of 20 (survivors 101, 102 and 110, as before).

Sign-off figures (``build/signoff/spw_router/report.json``), worst slack in ns:

============== ======== ======== ========
Mode           slow     typical  fast
============== ======== ======== ========
func setup     +0.090   +0.755   +0.242
func hold      +0.167   +0.085   +0.045
shift setup    +11.249  +10.324  +9.815
shift hold     +0.167   +0.085   +0.045
============== ======== ======== ========

Power 164.67 mW on the workload (clock 21.43 mW, pads 15.87 mW, macros
116.97 mW); IR drop 1.225% in sign-off.

Own checks
----------

Cells (79,680 in all), top layer and IR drop (1.636% VDD at the chip, 1.943%
across the levels) passed. Flat timing on the sign-off extraction: 346
figures passed and 2 missed, which failed the target (``make signoff:
failed: own-checks``):

* skew within clk_core 0.712 ns at slow (latest
  ``u_port3/u_txbuf.store[122][4]``, earliest the SRAM clock pin of
  ``u_pktmem.g_bank[5]``, counted 0.4 ns later); 0.555 typical, 0.494 fast;
* skew within clk_scan in shift 1.018 ns at slow (latest
  ``u_port3/scan_lockup_2`` by its falling edge); 0.674 typical and 0.599
  fast, both met.

Hold is met in both modes at every corner: func +0.191 (clk_core), +0.099
(clk_cfg) at slow and +0.003 (clk_core), +0.007 (clk_cfg) at fast; shift
+0.099 at slow, +0.036 typical, +0.007 at fast. The -0.007 ns misses of
chip-route-10 at ``u_port3/sw_tx_free[3]`` are gone. These margins are a few
picoseconds and are listed as a weakness.

Setup at slow: clk_core +0.252, clk_link +0.013 (``spw_dout``), clk_cfg
+0.313 ns. Insertion at slow: clk_core 4.19, clk_link 4.07, clk_cfg 4.05,
rx_clk 5.61 at most, clk_scan 4.94 ns. Skew at slow: clk_link 0.600,
clk_cfg 0.357, rx_clk 0.338 to 0.368, clk_core to clk_link 0.328, to clk_cfg
0.350 ns; at fast clk_link 0.460, clk_cfg 0.296, rx_clk 0.115 to 0.125,
crossings 0.226 ns at most. ``Din`` lead at the partition pins at least
2.58, 1.61 and 1.09 ns (slow, typical, fast; limit 1.0), setup at the
``Din`` flops at least +1.78, +0.77 and +0.24 ns, edge spacing 9.04 ns.
Dout-Sout skew at most 0.605 ns (rise against fall, slow).

Release bars
------------

``make release`` (28 min, beside the sign-off runs): SIGNOFF PASS for
``spw_port``; SIGNOFF FAIL for ``spw_router`` on the routing top-layer row
alone, 29 checks passed.

