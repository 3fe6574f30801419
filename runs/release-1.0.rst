Release 1.0
===========

Commit: c9fcfa9. The build started empty: a clean clone of
that commit, with an empty HOME, on a machine with no earlier results. Eight
threads a flow stage, six jobs a sign-off run.

Runs, in the clone:

* ``make signoff``: both levels from their sources to GDS with every hand-off
  view (``make views``), the flow checks of both levels, the scan shift of
  both levels, the four-state reset check, ``signoff run`` on both
  configurations, and ``make own-checks``.
* ``make release``: ``signoff run --release`` on both configurations, each in
  a folder of its own, started once the views were written and run beside
  the sign-off runs of ``make signoff``.
* ``.ci/run`` on a second clean clone of the same commit, beside the first
  half hour of the build. It passed in 28 minutes.

Build times
-----------

From the stage logs of ``make signoff``. The CI run shared the machine until
10:47, and ``make release`` from 12:21, so these times are longer than those
of a machine to itself.

=================================================== ==========
Stage                                               Time
=================================================== ==========
partition, synthesis to GDS and abstract            31.2 min
(of which detailed route, beside the CI run)        18.6 min
chip synthesis and floorplan                        1.5 min
chip placement                                      2.9 min
chip clock tree                                     5.7 min
chip global route                                   6.5 min
chip detailed route                                 17.8 min
clock balancing on the routed database              13.3 min
ECO stage                                           24.8 min
final report and merge                              2.9 min
seal ring and fill                                  12.5 min
hand-off views (``scripts/write_views.sh``)         about 3 min
all of ``make views``, from an empty build          122 min
=================================================== ==========

The ECO stage reported the same figures as in run chip-route-7, line for
line (slow func setup -0.319 to +0.187 ns, the hold left at the four
``spw_din`` inputs and at fast in shift, 0 router violations), and clock
balancing padded the same 286 groups with 756 delay cells. Every view was
written and checked and ``MANIFEST`` was written.

Flow checks, scan shift and reset check
---------------------------------------

``make -f flow/Makefile check`` and ``make -f flow/spw_router.mk chip-check``
passed (placed chip: north band 62.2%, centre column 38.4%, channels 0.7%).
The scan shift passed on both levels: the partition's chain with 2,866 bits
after 2,706 shifts (34 s), the chip's six chains with 14,663 bits in 5,574
shift cycles (128 s). ``scripts/xcheck_reset.sh`` passed from X, all-ones and
all-zeros starts (2,913 samples of the link and scan outputs, none unknown).

Sign-off
--------

========== ============= ================================================= ==========
Level      Mode          Verdict                                           Time
========== ============= ================================================= ==========
spw_port   whole run     SIGNOFF PASS, 30 passed                           24 min
spw_port   ``--release`` SIGNOFF PASS, 30 passed (release bars included)   9 min
spw_router whole run     SIGNOFF OPEN, 29 passed; open: routing, slack        108 min
spw_router ``--release`` SIGNOFF FAIL, 29 passed; failed: routing, slack   59 min
========== ============= ================================================= ==========

The chip's ``--release`` run fails where its whole run stays open: a release
takes no pending item. Its items, with the sign-off's own figures::

    FAIL  routing      5 of 6 items passed
            fail top_layer: 33 nets above Metal5: clk_core on TopMetal2 at 1512.000 105.000 um, ... and 28 more
    FAIL  slack        32 of 36 items passed
            fail hold/func/slow_1p08V_125C: -0.33362 ns (at least 0), spw_din[1] to u_port1/spw_din; 4 of 6363 endpoints miss
            fail hold/func/typ_1p20V_25C: -0.24737 ns (at least 0), spw_din[1] to u_port1/spw_din; 4 of 6363 endpoints miss
            fail hold/func/fast_1p32V_m40C: -0.19235 ns (at least 0), spw_din[1] to u_port1/spw_din; 4 of 6363 endpoints miss
            fail hold/shift/fast_1p32V_m40C: -0.051199 ns (at least 0), u_rmap_target.bus_address[6]$_DFFE_PN0P_/Q to u_switch.u_table.rmap_addr[6]$_DFFE_PN0P_/D; 3 of 6351 endpoints miss
    PASS  lvs          26 of 26 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF FAIL spw_router (not signed off): 29 passed; failed: routing, slack; not applicable: frozen, rebuilt, faults

Both ``tool:`` items were tried again here with signoff 1.6d and read the
same. The ``record`` check of both release runs compares each figure of
``runs/signoff.csv`` and passed 16 of 16 at each level. The 28 recorded
figures were also compared with the release reports one by one, and all
are the same: among them setup +0.254 and hold +0.130 ns, 28.89 mW and
656,102 um2 of die for the partition, and setup +0.187 and hold -0.334 ns,
164.5 mW and 8,889,250 um2 for the chip.

Own checks
----------

``make own-checks`` at the end of ``make signoff`` failed on flat timing alone,
with the misses listed in ``signoff/pending`` (flat_timing/skew and
flat_timing/hold), so ``make signoff`` ended with ``failed: own-checks`` and
exit code 2. The chip's whole sign-off run ends in SIGNOFF OPEN, which the
target does not count as a failure. The whole target took 4 h 26 min.

* ``check_cells.tcl``: 15,406 cells a partition and 18,056 on the top,
  79,680 in all; 14 SRAMs; partition utilization 57.9%, chip core 77.3%
  (partitions and SRAMs included). Passes.
* ``check_top_layer.tcl``: no signal wire, via or pin above Metal5 but the 33
  bond-pad pins, and no TopMetal shape in the GDS off the supply and seal
  ring. Passes.
* ``check_ir.sh``: chip grid 1.636% VDD and 1.341% VSS, partition 0.307% and
  0.360%, 1.943% and 1.702% in all. Passes.
* ``flat_timing.sh``: 168 figures pass and 6 miss::

    MISS skew/clk_core/func/slow 1.675 0.7
    MISS skew/clk_core-clk_link/func/slow 0.901 0.7
    MISS hold_wns/clk_scan/shift/slow -0.889 0.0
    MISS hold_tns/clk_scan/shift/slow -18.801 0.0
    MISS hold_wns/clk_scan/shift/fast -0.483 0.0
    MISS hold_tns/clk_scan/shift/fast -17.322 0.0

  Setup at slow +0.216 (clk_core), +0.107 (clk_link), +0.420 (clk_cfg),
  +0.343 to +0.348 ns (receive clocks); recovery +0.168 ns; hold in func
  +0.100 ns at slow and +0.002 ns at fast; insertion 4.64, 4.00, 3.96 and
  4.97 ns at slow; Dout-Sout skew on the same edge 0.195 ns at slow and
  0.060 ns at fast.

Against the README
------------------

Every figure of the README's targets table that these runs measure was
compared with them: setup, hold, insertion, skew, Dout-Sout skew, IR drop,
cells, SRAMs, die, utilization per region, power, coverage, mutants and the
scan shift. All are the same as in runs port-route-7 and chip-route-7 but two,
which the README now gives from this run: the partition's branch coverage,
given as 97.6%, is 97.3% in both sign-off runs of the partition (lines 98.8%
as given); and the chip's core height, given as 2,200.8 um (the floorplan's
setting), is 2,199.96 um over its rows in both the sign-off report and
``check_cells.tcl`` (rows of 2,311.68 x 2,199.96 um, 5,085,604 um2). The
README's release section and its open list were written from this run.

Open at the release
-------------------

The chip is not signed off. Release 1.0 is the best routed database, that of
run chip-route-7, rebuilt from its commit; the items below are open, and
those of sign-off and the flat analysis are listed in ``signoff/pending``.

* Hold at the four ``spw_din`` partition inputs in the hierarchical sign-off:
  -0.334 ns slow, -0.247 ns typical, -0.192 ns fast; listed as a fault of the
  tool, with ``scripts/flat_timing.sh`` standing in (hold +0.43 ns, setup
  +0.34 ns at slow on the same paths).
* Hold in shift at fast: -0.051 ns on three paths, 0.068 ns in all.
* The routing top-layer item, listed as a fault of the tool, with
  ``scripts/check_top_layer.tcl`` standing in.
* Flat skew at slow: 1.675 ns within clk_core, 0.901 ns from clk_core to
  clk_link, over 0.7 ns.
* Flat hold in shift: -0.889 ns at slow and -0.483 ns at fast.
* North band placed at 62.2% against the 52% plan.
* 634 recommended pad-exit markers (Pad.fR) inside the kit's pad cells, not
  counted by the sign-off.
* Mutant 102 of the chip not caught by a bench; no clock gates; scan capture
  under ``test_mode`` neither timed nor simulated.
* The flow's stage stamps hash absolute paths, so a build folder serves only
  the checkout that made it: a clone elsewhere rebuilds every stage.
