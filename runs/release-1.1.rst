Release 1.1
===========

Commit: 80ce26c. The build started empty: a clean clone of that commit, with
an empty HOME and a minimal environment (PATH, FLOW_HOME, PDK_ROOT,
PYTHON_EXE, LANG), on this machine with no earlier results. Eight threads a
flow stage, six jobs a sign-off run. ``make signoff`` ran alone from 09:31 to
13:56 on 2026-12-22 (265 min). ``make release`` started after it, in the same
clone.

This is the first whole build with the pad ring of f016085 (bond pads 7 um
off their pads, bridged on Metal2 to Metal5).

Build times
-----------

From the stage logs and the results' times of ``make signoff``.

=================================================== ==========
Stage                                               Time
=================================================== ==========
partition, synthesis to GDS and abstract            31 min
(of which detailed route)                           19.0 min
chip synthesis and floorplan                        1.2 min
chip placement                                      3.2 min
chip clock tree                                     8.7 min
chip global route                                   4.9 min
chip detailed route                                 22.9 min
clock balancing on the routed database              17 min
ECO stage                                           51 min
final report and merge                              3 min
seal ring and fill                                  12 min
chip sign-off (``signoff run``, -j 6)               about 80 min, DRC 79 min of it
=================================================== ==========

Flow checks, scan shift and reset check
---------------------------------------

``make -f flow/Makefile check`` and ``make -f flow/spw_router.mk chip-check``
passed. The scan shift passed on both levels: the partition's chain with 2,866
bits in 5,572 shift cycles, the chip's six chains with 14,663 bits in 5,574.
``scripts/xcheck_reset.sh`` passed from X, all-ones and all-zeros starts.

Sign-off
--------

========== ============= ================================================= 
Level      Mode          Verdict
========== ============= ================================================= 
spw_port   whole run     SIGNOFF PASS, 29 passed
spw_router whole run     SIGNOFF OPEN, 29 passed; open: routing (top_layer)
========== ============= ================================================= 

The chip's only open item is the routing top-layer row, pending with a reason
that starts with ``tool:``; the 33 port pins on the bond pads now sit at
y = 98 um, the bond pads' new centre. DRC 3 of 3 with no marker in any deck:
the kit's recommended pad-exit rule (Pad.fR), 634 markers in run chip-route-9,
gives none. LVS 26 of 26, slack 36 of 36, electrical 19 of 19, mutants 30 of
30 and 17 of 20 (survivors 101, 102 and 110, as before).

Sign-off figures (``build/signoff/spw_router/report.json``), worst slack in ns:

============== ======== ======== ========
Mode           slow     typical  fast
============== ======== ======== ========
func setup     +0.090   +0.757   +0.243
func hold      +0.160   +0.081   +0.043
shift setup    +11.565  +10.523  +9.945
shift hold     +0.160   +0.081   +0.043
============== ======== ======== ========

Power 164.67 mW on the workload (clock 21.43 mW, pads 15.87 mW, macros
116.97 mW); IR drop 1.225% in sign-off.

Own checks
----------

``make own-checks``: cells (15,406 a partition, 18,056 top, 79,680 in all),
top layer and IR drop (1.636% VDD at the chip, 1.943% across the levels)
passed. Flat timing: 341 figures passed, 7 missed, which failed the target
(``make signoff: failed: own-checks``):

* skew within clk_core 0.723 ns at slow (0.7);
* skew within clk_scan in shift 1.171 ns at slow and 0.733 ns at typical;
* hold in shift -0.032 ns at fast at ``u_port3/u_rx_fifo`` rd_sync stage1
  (and the same path in ``u_port1``);
* hold in func -0.007 ns at fast at ``u_port3/sw_tx_free[3]``.

Other flat figures, at slow unless named: setup clk_core +0.231, clk_link
+0.012, clk_cfg +0.337 ns; insertion clk_core 4.18, clk_link 4.03, clk_cfg
3.94, rx_clk 5.62 at most, clk_scan 5.19 ns; skew clk_link 0.552, clk_cfg
0.247, rx_clk 0.336 to 0.366, clk_core to clk_link 0.325, to clk_cfg 0.372
ns; at fast clk_core 0.493, clk_link 0.437, clk_cfg 0.298, rx_clk 0.125,
clk_scan 0.574 ns. ``Din`` lead at the partition pins 2.58, 1.61 and 1.09 ns
(slow, typical, fast; at least 1.0), setup at the ``Din`` flops +1.78, +0.77
and +0.24 ns, edge spacing 9.04 ns. Dout-Sout skew at most 0.605 ns (rise
against fall, slow).

These figures equal those of run chip-route-9 to within 0.011 ns: the pad
ring change moved the port pins and no timing path.

What limits the clk_scan skew
-----------------------------

A query in sta on the sign-off extraction of chip-route-9 (the same layout
apart from the pad ring) read, at slow in shift, the falling edge of clk_scan
at the pad cell's output 0.66 ns later than the rising one (0.568 and 1.225 ns
after the port edge). The latest sinks of the skew figure are the partitions'
lockup latches (counted by their falling edge) and the falling-edge flop
``u_rx_ds.bit_fall``, all inside the hardened partitions, at 5.18 to 5.49 ns;
the earliest are the top's SRAM clock pins and the receive trees' rising-edge
flops at about 4.33 to 4.49 ns. A chip-level delay moves both edges of a
partition's pin together, so the figure cannot come under 0.7 ns at slow
while the pad's own rise-to-fall difference stays at 0.66 ns. The query
script was not committed, and this finding is not a run of the project's
checks.

Release bars
------------

``make release`` on this build (41 min, after ``make signoff``):

========== ============= =================================================
Level      Mode          Verdict
========== ============= =================================================
spw_port   ``--release`` SIGNOFF PASS, 29 passed
spw_router ``--release`` SIGNOFF FAIL, 29 passed; failed: routing
========== ============= =================================================

The chip's release run fails on the routing top-layer item alone, which its
whole run holds open as pending: a release takes no pending item.
