Run release-1.5-trial: the candidate's two faults fixed
=======================================================

Commit 56c8385 with the flow's build of run release-1.5-candidate copied in,
so that the content stamps reran the chip from the tree stage on and left the
partition and the chip's synthesis, floorplan and placement as built. Then
``make views``, ``make signoff`` and, beside it, ``make release``, as in a
release. The changes against the candidate:

- the tree stage's hold cut names the top's registers of ``clk_core`` and of
  the divided clocks, not the clocks, so the chain inputs' paths get their
  delay cells there again;
- the routed balancing puts a split buffer and its delay cells at the
  centre of their loads;
- the tree stage sizes up weak single-strength drivers (22 cells; 6 kept for
  hold and 31 with no larger size in the kit).

Verdicts
--------

``spw_port`` ends in SIGNOFF PASS, whole and ``--release``. ``spw_router``'s
release run passes 29 checks and fails on two: the top-layer row, pending as
a fault of the tool, and ``record``, whose figures are still release 1.4's::

    fail cell_area_um2: 3.9191e+05, recorded as 4.0661e+05 (within 8.13e+03)
    fail power_mw: 100.99, recorded as 103.12 (within 2.06)

The slack and clocks checks that failed in the candidate pass. The worst
setup at slow is now a recovery path of the reset tree,
``u_clk_rst_ctrl.u_sync_core.stage2`` to ``u_pktmem.dout[28]``, at
+0.011 ns (release 1.4: +0.065 ns on the crossing into ``cmd_char[8]``).

Figures
-------

=========================================== ============= ==================
Figure                                      Release 1.4   This run
=========================================== ============= ==================
balancing target at slow                    4.586 ns      4.101 ns
cells added by the routed balancing         1,574         994
top clock power, typical                    25.09 mW      22.80 mW
chip power on the workload                  103.12 mW     100.99 mW
chip sign-off setup, func slow/typ/fast     +0.065/+0.861 +0.011/+0.864
                                            /+0.313 ns    /+0.315 ns
chip sign-off hold, func slow/typ/fast      +0.106/+0.108 +0.189/+0.123
                                            /+0.052 ns    /+0.049 ns
chip sign-off hold, shift fast              +0.052 ns     +0.049 ns
partition pins apart at slow, func          up to 0.27 ns 0.005 to 0.049 ns
partition pins apart at fast, func          up to 0.34 ns 0.047 to 0.089 ns
IR drop, chip sign-off                      0.713%        0.691%
=========================================== ============= ==================

``scripts/flat_timing.sh`` on this build's sign-off extraction, with the
hold reserve of 0.03 ns at fast, passed 367 figures and missed one::

    MISS skew/clk_scan/shift/slow 0.837 0.7
    NOTE clk_scan: 13774 register clock pins, latest u_pktmem.dout[131]$_DFF_PN0_/CLK,
         earliest u_switch.u_table.u_sram.u_macro/A_CLK

Release 1.4 met that figure at 0.512 ns. The latest pin is the packet-memory
flop that stood behind a split buffer 200 um away in the candidate, and
``clk_core`` in func now spreads 0.569 ns (0.708 in the candidate). Every
hold figure passes at every corner in both modes, the worst outside a
partition's own clocks +0.049 ns at fast in func and in shift, and inside
one +0.019 ns in shift (``u_port2``'s R25 paths no longer appear). Flat
setup at slow is +0.449 ns at ``clk_cfg`` (-0.099 in release 1.4) and
+0.073 ns at ``clk_core``. ``check_top_layer.tcl`` passes and
``check_cells.tcl`` passes against the corrected plan (64,738 cells, 18.1%
short of 79,000).

``make signoff`` ended with the chip's whole run failing on ``record``
alone, the top-layer row open, and ``make own-checks`` failing on the flat
skew above. Scan shift at both levels, the four-state reset check from X,
ones and zeros, the floorplan and spare checks and ``check_ir.sh`` (0.976%
at the chip, 1.173% across the levels, VDD) pass. The clk_scan skew at slow
stays open.
