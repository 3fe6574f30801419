Release 1.4
===========

Commit: db0d196. The build started empty: a clean clone of that commit, with
an empty HOME and a minimal environment (PATH, FLOW_HOME, PDK_ROOT,
PYTHON_EXE, LANG), eight threads a flow stage and six jobs a sign-off run,
and the locked copies beside the clone so that the sign-off's ``lock`` check
compares them. ``make views`` ran first, then ``make signoff`` and, beside its
sign-off runs, ``make release``, all in the same clone.

Against release 1.3 (a7f132b) the release changes:

- the transmit-buffer store of every port behind 432 clock gates, two an
  entry, in ``clk_gate`` wrappers around ``sg13g2_slgcp_1`` with the test
  enable on ``scan_en`` (``rtl/lib/clk_gate.v``, ``rtl/port/spw_txbuf.v``);
  the reason is in run port-gating and in commit 8c4505d;
- the partition's tree: the tree builder on the clock ports' nets alone, a
  ``buf_8`` beside every gate, the ``clk_core`` register tree delayed to the
  gated flops' mean arrival, and buffers ahead of the receive SRAM's port B
  (``flow/spw_port/config.mk``, ``post_cts.tcl``);
- setup repaired to 0.45 ns at every stage of the partition;
- the clock fan-out split and check through clock gates
  (``flow/clock_fanout.tcl``), and the chip's scan scripts aware of gates.

The trials that led to these are in run port-gating. Two own scripts
changed after the release commit and were run on its build by hand:
``scripts/flat_timing.tcl`` (commit a7e3323, enable checks at every gate) and
``scripts/power_groups.py`` (the flops behind each gate's buffer).

Build times
-----------

From the files' and logs' times.

=================================================== ==========
Stage                                               Time
=================================================== ==========
partition, synthesis to GDS                         10.4 min
chip synthesis and floorplan                        0.7 min
chip placement                                      1.2 min
chip clock tree                                     4.5 min
chip global route                                   2.5 min
chip detailed route                                 9.8 min
clock balancing on the routed database              12.9 min (4 rounds)
ECO stage                                           10.1 min
final report and merge                              0.9 min
seal ring and fill                                  6.2 min
views                                               1.4 min
``make signoff`` after the views                    59 min
``make release``, beside it                         30 min
=================================================== ==========

The build from an empty folder to the end of ``make signoff`` took 1 h 59 min
(06:55 to 08:54 on 2026-12-23).

Partition tree
--------------

::

    post_cts: 432 gated nets buffered
    post_cts: clk_core register tree takes 1 balance buffers, mean arrival 1.488 ns ungated, 1.466 ns gated
    post_cts: clk_link takes 3 balance buffers, mean arrival 1.481 ns against 1.400 ns
    post_cts: clk_cfg takes 8 balance buffers, mean arrival 1.418 ns against 1.400 ns
    post_cts: SRAM port B takes 2 balance buffers, arrival 1.311 ns against a clk_link mean of 1.481 ns

On the routed partition at slow (the flow's own extraction) the clock pins'
shortest and longest tree paths, on the rising-edge flops, were:

.. list-table::
   :header-rows: 1

   * - Sinks (ns)
     - Release 1.4
     - Release 1.3
   * - store flops, behind the gates
     - 1.191 to 1.390
     - 1.215 to 1.378
   * - other ``clk_core`` flops
     - 1.233 to 1.412
     - 1.213 to 1.375
   * - ``clk_link`` flops
     - 1.454 to 1.498
     - 1.440 to 1.492
   * - ``clk_cfg`` flops
     - 1.443 to 1.453
     - 1.481 to 1.491
   * - gates' clock pins
     - 0.872 to 1.038
     - \-
   * - receive SRAM, ports A and B
     - 1.438 and 1.155
     - 1.449 and 1.280

The ``clk_core`` flops spread over 0.221 ns (0.165 ns in release 1.3). The
partition's sign-off checks the registers on port paths against their mean
arrival and passed (``clocks``, 19 of 19).

The tree builder made 114 buffers for the macro tree that carries the gates
and 63 for the register tree of ``clk_core``, where release 1.3 had 454 for
one register tree of 2,259 sinks. Hold repair added 777 cells (349).

Clock balancing and ECO at the chip
-----------------------------------

::

    eco_clock: target 4.586 ns at slow
    eco_clock: round 1, 2903 sinks, arrival at slow 3.123 to 4.586 ns
    eco_clock: settled in round 4, 2903 sinks at slow 4.438 to 4.730 ns, 1574 cells added, 4 made faster, 766 s
    eco: 53 cells added (10 delay cells for shift, 6 buffers for slew and capacitance, 7 for setup, 7 delay cells after repair_timing), 0 delay cells made faster for setup

The target rose by 0.31 ns against release 1.3 (4.278 ns). The partition's
slow view now gives its ``clk_link`` pin 1.35 to 1.41 ns of insertion and its
``clk_core`` pin 0.99 to 1.23 ns, where release 1.3 had 1.04 to 1.20 and 1.39
to 1.40 ns, so a ``clk_link`` pin now sets the target. The routed balancing
added 1,574 cells (1,239 in release 1.3). The ECO's own timing after its
reroute::

    corner mode          setup (ns)         hold (ns)         slew (ns)          cap (pF)
    slow   func     -0.428 ->  0.065    -1.67 ->  0.106     -0.1 ->    met   -0.029 ->    met
    typ    func      0.861 ->  0.861   -1.121 ->  0.108      met ->    met      met ->    met
    fast   func      0.313 ->  0.313   -0.798 ->  0.052      met ->    met      met ->    met
    fast   shift    10.205 -> 10.215   -0.019 ->  0.052      met ->    met      met ->    met

Verdicts
--------

``make signoff`` and ``make release`` on the clean clone::

    SIGNOFF FAIL spw_port (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL spw_router (not signed off): 28 passed; failed: levels, record; open: routing; not applicable: frozen, rebuilt, faults
    release: SIGNOFF FAIL spw_port (not signed off): 29 passed; failed: record
    release: SIGNOFF FAIL spw_router (not signed off): 28 passed; failed: routing, levels, record

The ``record`` checks failed because ``runs/signoff.csv`` held release 1.3's
figures, which the gates moved: the partition's power from 28.89 to
12.585 mW, its cell area by 5.3%, its synthesized cells from 12,153 to 8,158,
and the chip's power from 167.06 to 103.12 mW. The chip's ``levels`` check
failed because the partition's run had. On the same build,
``signoff run signoff/spw_port.toml --record`` and ``signoff run
signoff/spw_router.toml --record --only design,bench,placement,routing,parasitics,corners,slack,power,sdc,constrained,exceptions``
wrote the figures again, and that file is committed. Then, on the same build:

::

    SIGNOFF PASS spw_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN spw_router (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, faults
    release: SIGNOFF PASS spw_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
    release: SIGNOFF FAIL spw_router (not signed off): 30 passed; failed: routing; not applicable: frozen, rebuilt, faults

The top-layer row stays ``tool:``, tried again on this build with signoff
1.6d.

Sign-off figures
----------------

================ ========= ========= =========
Chip, ns         slow      typical   fast
================ ========= ========= =========
func setup       +0.065    +0.861    +0.313
func hold        +0.106    +0.108    +0.052
shift setup      +12.154   +10.906   +10.215
shift hold       +0.106    +0.108    +0.052
================ ========= ========= =========

The partition: setup +0.469 ns at slow, hold +0.072 ns, power 12.585 mW.

Power on the workload
---------------------

Each level's ``test=workload`` at typical (1.20 V, 25 C), from its sign-off
power run, grouped by ``scripts/power_groups.py``. The partition's figures
before gating are release 1.3's (the same as release 1.2's, run
power-before).

.. list-table::
   :header-rows: 1

   * - ``spw_port`` (mW)
     - Release 1.3
     - Release 1.4
   * - total
     - 28.889
     - 12.585
   * - clock network
     - 15.451
     - 8.219
   * - (leaf drivers)
     - (9.585)
     - (4.881)
   * - (upper tree)
     - (5.222)
     - (2.928)
   * - flops and latches
     - 11.840
     - 2.780
   * - store: flops
     - 9.129
     - 0.075
   * - store: leaf share of its flops, or of its gates
     - 6.935
     - 2.230
   * - store: gates
     - \-
     - 0.867
   * - store: buffers behind the gates
     - \-
     - 0.001
   * - receive-buffer SRAM
     - 1.310
     - 1.309
   * - rest
     - 0.287
     - 0.277

The store's flops, their leaf share and their hold muxes drew 16.07 mW;
gated they draw 3.17 mW with their gates and buffers, 12.90 mW less,
against the bound of 13.61 mW, which counted each gate one mean leaf share
(1.59 mW for the 432) where the gates take 2.23 mW. The partition saves
16.30 mW in all, more than the bound, because its upper tree shrank with the
leaves from 5.22 to 2.93 mW, which the bound took as unchanged.

========================================= =========== ===========
``spw_router`` (mW)                       Release 1.3 Release 1.4
========================================= =========== ===========
total                                     167.06      103.12
partitions, at their own runs             115.55      50.34
top's clock network                       23.83       25.09
top's flops and latches                   10.21       10.21
top's SRAMs                               1.41        1.41
pads                                      15.87       15.88
========================================= =========== ===========

The chip's figure fell by 63.94 mW, four times the partition's 16.30 mW less
1.26 mW more in the top's clock tree, whose routed balancing added 1,574
cells against 1,239. The estimate of the design plan was 110.23 mW at most.

Own checks
----------

Scan shift (one chain of 2,866 bits in the partition, six chains of 14,663
bits in the chip), the four-state reset check from X, all-ones and all-zeros
starts, ``check_top_layer.tcl`` and ``check_ir.sh`` (0.987% at the chip,
1.166% across the levels, against 1.639% and 1.940% in release 1.3) passed.
``check_cells.tcl`` missed the cell count::

    MISS cells_chip 64546 75050..82950

The partition has 11,620 cells (15,406 in release 1.3) and the top 18,066.
The gates removed the store's 3,888 hold-mux cells from each partition, and
hold repair added 428 more than before. ``scripts/flat_timing.sh`` passed 342
figures and missed 6, so ``make signoff`` ended with ``failed: spw_port
spw_router own-checks`` (the two sign-off runs on their record figures)::

    MISS setup_wns/clk_cfg/func/slow -0.099 0.0
    MISS hold_wns/clk_core/func/fast -0.067 0.0
    MISS hold_wns/clk_scan/shift/fast -0.017 0.0

(and the three matching TNS lines). The setup miss is a top path from
``u_rmap_port0.cmd_wr_ptr[2]`` (``clk_core``) to ``cmd_char[8]``
(``clk_cfg``), with two hold delay cells (1.42 ns) and single-strength cells
driving 160 and 236 fF; the chip's sign-off meets it by 0.065 ns. The hold
misses lie inside ``u_port2``: from the lockup latch ``scan_lockup_3``
(``clk_cfg``) to the gated store flop ``store[29][1]`` in func, and from
``u_txbuf.rd_seq[1]`` (``clk_link``) to ``sw_tx_free[1]`` in shift. The
partition's sign-off meets both with its 0.15 ns of hold uncertainty
between its clocks.

The flat timing of commit a7e3323, which adds the clock gates' enable
checks, ran by hand on the same build after the sign-off runs:

::

    INFO gating_setup_count 1728 of 1728 gates
    INFO gating_hold_count 1728 of 1728 gates
    PASS gating_setup/func/slow 3.623 0.0
    PASS gating_hold/func/fast 0.254 0.0
    PASS gating_setup/shift/slow 35.131 0.0
    PASS gating_hold/shift/fast 0.254 0.0

Every gate has both checks in each of the six sessions, at one period with
no exception; the worst setup is +3.623 ns (func, slow) and the worst hold
+0.254 ns (fast, both modes). That run gave the same six misses, 354 figures
passed in all.

================================ ========= ========= =========
Flat figure, ns                  slow      typical   fast
================================ ========= ========= =========
skew within clk_core             0.355     0.316     0.374
skew within clk_link             0.140     0.067     0.067
skew within clk_cfg              0.383     0.269     0.298
skew within clk_scan, shift      0.512     0.401     0.425
clk_core to clk_link, clk_cfg    0.197     0.177     0.169
                                 0.344     0.254     0.225
insertion, clk_core              4.454     2.850     1.988
insertion, clk_scan              5.920     3.712     2.528
================================ ========= ========= =========

Every skew figure meets 0.7 ns with the gated store flops counted. In
release 1.3 the same figures were 0.361, 0.331 and 0.363 ns for clk_core
and 0.593, 0.488 and 0.511 ns for clk_scan.

Mutants
-------

The RTL change moved the draw. The partition caught 27 of 30 and 17 of 20
(29 and 17 in release 1.3). Its survivors 14, 90 and 104 are the mutants
that ``make prove-mutants`` proves equivalent (the proofs now named
``rd_bin_always_follows``, ``null_sent_kept_on_disable`` and
``rx_reset_stages_ignore_test_mode``, all passed again on commit db0d196's
RTL), 96 is the
inverted ``u_rxbuf.write`` (98 before), and 13
(``u_rx_fifo.g_sync[0].u_rd_sync.stage1`` never reset) and 23
(``u_rxbuf.dout_scrub`` never reset) are new. The testbench is locked, so no
better test was added; the new ones were not tried for equivalence.
The chip caught 30 of 30 and 16 of 20 (30 and 17 in release 1.3). Its
survivors 101 and 109 are ``tbl_ack_q_never_reset`` and
``timeout_age_ignored`` of ``make prove-mutants`` (passed again), 102 is
caught by ``make bench-units``, and 97
(``u_port2.rx_shown_valid`` never reset) is new and has no better test. The
sign-off's own prover did not try the survivors, since the design now holds a
cell it cannot model.

Coverage: partition 98.8% of lines and 97.3% of branches, chip 98.3% and
97.1%. IR drop in the chip's sign-off 0.713% (VDD), in the partition's
0.098%.
