Release 1.5
===========

Commit: 489d145. The build started empty: a clean clone of that commit, with
an empty HOME and a minimal environment (PATH, FLOW_HOME, PDK_ROOT,
PYTHON_EXE, LANG), eight threads a flow stage and six jobs a sign-off run.
No locked copies stood beside the clone, so the sign-off's ``lock`` check
was not applicable in these runs. ``signoff lock``, run in the same clone
after the build with the locked copies put beside it, passed (0 of 2 locked
files missing or changed). ``make signoff`` ran from the empty folder (its first step is
``make views``), and ``make release`` started beside it as soon as the views
were written, in the same clone.

The release commit holds the sign-off figures of its own content's build
(run release-1.5-content), as the README's section Making a release asks,
so nothing ran between the clone and the verdicts.

Against release 1.4 (db0d196) the release changes:

- the ID's low byte from eight metal-programmable tie-high/tie-low pairs
  behind ``rtl/lib/metal_rev.v``, value unchanged at 0x52545201 (commit
  4665ea4; reason in run spares-trial);
- spare gate groups and spare scan flops at both levels, counted apart from
  the functional cells (``flow/spares.tcl``, ``scripts/check_spares.tcl``);
- one insertion for a partition's three clock pins at the chip, trees built
  to the gated branch, and the partition's hold uncertainty between its
  clocks from the pins' bound (run pins-level);
- flat timing on the flow's own Liberty revision, with the 0.03 ns hold
  reserve for a metal-only change (run flat-library);
- at the chip's tree stage, no hold repair on the crossings between the
  top's ``clk_core`` and divided-clock registers, and weak single-strength
  drivers sized up;
- routed balancing with split buffers at their loads' centre, and one more
  delay cell made faster for a group still late (run release-1.5-content);
- a trial set in ``spw_port_tb +test=cutoff`` and mutant proofs named by
  their fault (run mutants);
- the planned size corrected in the design plan and checked by
  ``check_cells.tcl``.

Build times
-----------

From the logs' times, on 2026-12-24.

=================================================== ==========
Stage                                               Time
=================================================== ==========
partition, synthesis to GDS                         9 min
chip, synthesis to detailed placement (beside it)   12 min
chip clock tree and global route                    10 min
chip detailed route                                 8 min
clock balancing on the routed database              13 min (5 rounds)
ECO stage                                           13 min
final report, merge, seal ring and fill             7 min
``make signoff`` after the views (01:05 to 02:10)   65 min
``make release``, beside it (01:05 to 01:38)        33 min
=================================================== ==========

The build from an empty folder to the end of ``make signoff`` took 2 h 10
min (00:00 to 02:10). Every figure of both sign-off reports and all 368
flat timing figures equal those of run release-1.5-content.

Verdicts
--------

``make signoff`` and ``make release`` on the clean clone::

    SIGNOFF PASS spw_port: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF OPEN spw_router (not signed off): 29 passed; open: routing; not applicable: lock, frozen, rebuilt, faults
    release: SIGNOFF PASS spw_port: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    release: SIGNOFF FAIL spw_router (not signed off): 29 passed; failed: routing; not applicable: lock, frozen, rebuilt, faults

``make signoff`` ended with exit 0: the chip's run is OPEN, and every own
check passed. ``make release`` failed on the chip's routing row alone,
since a release run allows nothing open.

The partition is signed off. The chip is SIGNOFF OPEN with only the routing
top-layer row open, a fault of the tool (``signoff/pending``), tried again
on this build with signoff 1.6d; ``scripts/check_top_layer.tcl`` stands in
and passes. ``record`` passes at both levels.

Sign-off figures
----------------

================ ========= ========= =========
Chip, ns         slow      typical   fast
================ ========= ========= =========
func setup       +0.023    +0.864    +0.315
func hold        +0.189    +0.123    +0.049
shift setup      +11.523   +10.522   +9.946
shift hold       +0.189    +0.123    +0.050
================ ========= ========= =========

The worst at slow is a recovery path of the reset tree,
``u_clk_rst_ctrl.u_sync_core.stage2`` to ``u_pktmem.dout[28]``; the worst
setup on a data path is +0.072 ns, ``u_pktmem.read_word[22]`` to
``decoded_data[2]``. The worst hold at fast is a removal path,
``u_clk_rst_ctrl.hold[4]`` to ``g_port[2].u_sync_core.stage2``.

The partition: setup +0.473 ns at slow, hold +0.084 ns at fast, power
12.625 mW, IR drop 0.080%. The chip: IR drop 0.691% in its sign-off, cell
area 391,916 um2, 22,021 cells placed at the top.

Own checks
----------

Scan shift passed at both levels (one chain of 2,874 bits in the
partition, six chains of 14,702 bits in the chip), and the four-state reset
check from X, all-ones and all-zeros starts. ``check_cells.tcl``,
``check_top_layer.tcl``, ``check_ir.sh`` (0.976% at the chip, 1.173% across
the levels, VDD) and ``check_chip_floorplan.tcl`` on the placed chip passed.
``scripts/flat_timing.sh`` passed 368 figures and missed none.

================================ ========= ========= =========
Flat figure, ns                  slow      typical   fast
================================ ========= ========= =========
skew within clk_core             0.341     0.323     0.373
skew within clk_link             0.381     0.238     0.164
skew within clk_cfg              0.269     0.259     0.309
skew within clk_scan, shift      0.609     0.477     0.499
clk_core to clk_link, clk_cfg    0.239     0.199     0.189
                                 0.180     0.168     0.167
insertion, clk_core              3.851     2.490     1.735
insertion, clk_scan              5.210     3.298     2.247
================================ ========= ========= =========

Release 1.4 had 0.355 ns for clk_core and 0.512 ns for clk_scan at slow,
with 4.454 and 5.920 ns of insertion. Flat setup at slow is +0.072 ns at
``clk_core``, +0.898 ns at ``clk_link`` and +0.449 ns at ``clk_cfg``
(-0.099 ns in release 1.4). Flat hold at fast, with the reserve of 0.03 ns
outside a partition's own clocks, is +0.050 ns at ``clk_core`` in func and
+0.050 ns in shift; inside a partition the worst is +0.019 ns in shift.
Every clock gate has its enable checks, 1,728 of 1,728 in both modes at
every corner: setup +3.516 ns and hold +0.300 ns at least.

Clock balancing and the partition's pins
----------------------------------------

::

    eco_clock: target 4.101 ns at slow
    eco_clock: settled in round 5, 2910 sinks at slow 3.952 to 4.158 ns, 995 cells added, 3 made faster, 959 s
    eco_clock: partition pins' rising edges at slow in func spread over (ns): u_port1 0.045, u_port2 0.045, u_port3 0.005, u_port4 0.049
    eco_clock: partition pins at fast in func (ns): u_port1 0.089, ..., u_port2 0.048, ..., u_port3 0.065, ..., u_port4 0.047, ...

Release 1.4 balanced to 4.586 ns with 1,574 cells; the partition's pins
now stay within the 0.10 ns bound at slow and the 0.15 ns bound at fast
that the design plan (Partition clock pins) states.

Power on the workload
---------------------

========================================= =========== ===========
``spw_router`` (mW), typical              Release 1.4 Release 1.5
========================================= =========== ===========
total                                     103.12      100.99
top's clock network                       25.09       22.80
pads                                      15.88       15.88
partition, at its own run                 12.585      12.625
========================================= =========== ===========

The chip draws 2.1% less than release 1.4: the top's clock network draws
2.29 mW less, with 579 fewer balancing cells. The partition's own run
reads 0.04 mW more; its parts were not compared.

Cells, spares and revision
--------------------------

``check_cells.tcl`` on the placed levels::

    cells                 11626      18234
    revision                  0         16
    spares                  119        211
    spare_flops               8          7

64,738 functional cells in the chip against the corrected plan of 64,500
(within 5%), 18.1% short of the specification's estimate of 79,000; 687
spare cells apart. The spare and revision checks of both floorplan checks
passed.

Mutants
-------

The sign-off's draw, whose prover did not try the survivors, since the
design holds a cell that it cannot model: the partition caught 27 of 30 and
18 of 20, the chip 30 of 30 and 16 of 20. Every survivor is proved
equivalent by ``make prove-mutants`` (``rd_sync_stage1_never_reset``,
``rd_bin_always_follows``, ``dout_scrub_never_reset``,
``null_sent_kept_on_disable``, ``rx_reset_stages_ignore_test_mode``,
``rx_shown_valid_never_reset``, ``tbl_ack_q_never_reset``,
``timeout_age_ignored``) or caught by ``make bench-units`` (the
``rmap_port0`` synchronizer stuck at 1). The inverted receive-buffer write
is caught by ``spw_port_tb +test=cutoff``. The ``rx_shown_valid`` proof
assumes that ``sw_rx_ready`` comes from a flop reset with the switch, which
is read from the RTL and not proved. ``make prove-mutants`` passed in the CI
rehearsal on commit af66158, whose RTL and proofs the release commit holds.

Coverage: partition 98.8% of lines and 97.3% of branches, chip 98.3% and
97.1%.

Still open
----------

- The routing top-layer row (``tool:``), so the chip is not signed off.
- Chip sign-off setup at slow is +0.023 ns (release 1.4: +0.065 ns).
- ``scripts/check_chip_floorplan.tcl`` judges the placed chip and stops on
  a routed database.
