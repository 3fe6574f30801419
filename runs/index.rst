Runs
====

Each row is one flow or sign-off run that decided something. Slack is setup at
the slow corner unless marked, in ns. Placement rows have ideal clocks and
placement parasitics, so hold is not judged there. A dash means the stage did
not measure it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS per clock
     - TNS
     - Worst hold
     - GR overflow
     - DRC
     - Area
   * - port-place-192
     - 2ed02c9
     - detailed placement
     - core +0.215, link +0.007, cfg +4.352, rx +0.514
     - 0
     - \-
     - \-
     - \-
     - die 911.75 x 667.38 um, 13,944 instances
   * - port-place-216
     - 005e23b
     - detailed placement
     - core +0.885, link +0.035, cfg +4.72, rx +0.51
     - 0
     - \-
     - \-
     - \-
     - 15,385 instances
   * - chip-place-1
     - 9d495a4
     - detailed placement
     - core -1.85, link +1.78, cfg +1.81, rx +0.62, recovery -0.65
     - -108.8
     - \-
     - \-
     - \-
     - die 3,037.44 x 2,859.36 um, 17,331 top cells
   * - chip-place-2
     - 8921f81
     - detailed placement
     - core -0.42 (``scan_out`` only), link +1.78, cfg +1.81, rx +0.48, recovery +0.96
     - -0.80
     - \-
     - \-
     - \-
     - 17,449 top standard cells
   * - port-route-0
     - 005e23b + flow changes
     - detailed route, stopped after two passes
     - \-
     - \-
     - \-
     - 0
     - 3,516 router markers (3,358 on Metal2)
     - \-
   * - port-route-1
     - 005e23b + flow changes
     - GDS, sign-off FAIL (hold)
     - recovery +0.072; per clock not measured
     - 0
     - -0.065 (fast, SRAM B_MEN)
     - 0
     - 0
     - die 948.61 x 694.30 um, 16,369 cells
   * - port-route-2
     - 005e23b + flow changes
     - GDS, sign-off FAIL (hold, slew)
     - core +0.27, link +0.23, cfg +4.29, rx +1.05, recovery +0.066
     - 0
     - -0.003
     - 0
     - 0
     - same die
   * - port-route-3
     - 005e23b + flow changes
     - GDS, slack and electrical only
     - recovery -0.005
     - -0.014
     - +0.131
     - 0
     - not run
     - same die
   * - port-route-4
     - 1deccb3
     - GDS, SIGNOFF PASS
     - core +0.41, link +0.23, cfg +4.10, rx +1.05, recovery +0.097
     - 0
     - +0.131 (fast)
     - 0
     - 0
     - 948.61 x 694.30 um, 16,553 cells, 63.3%
   * - port-route-5
     - 597b22b (clean clone)
     - GDS, whole sign-off FAIL (electrical only); scan shift PASS
     - worst setup +0.144 (all clocks met)
     - 0
     - +0.124
     - 0
     - 0
     - 948.61 x 694.30 um
   * - chip-route-first
     - e5c16af (RTL of 482bdb1)
     - routed GDS with seal ring and fill, whole sign-off, SIGNOFF FAIL
     - core -6.02, link +0.94, cfg -0.35, recovery -0.36 (slow)
     - -417.7
     - -0.20 (fast, packet-memory SRAM enables)
     - 0
     - router 0; KLayout GFil.d 4 and fill density items
     - die 3,037.44 x 2,859.36 um, 20,116 top cells
   * - chip-route-trial
     - e5c16af
     - detailed route from the clock tree with repair after global routing (not signed off)
     - core -4.66
     - -27.75
     - -0.15 (fast)
     - 0
     - router 6
     - \-

   * - port-route-6
     - b243412 without ``SLEW_MARGIN``
     - GDS, whole sign-off FAIL (electrical: 6 slew misses)
     - worst setup +0.236
     - 0
     - +0.133 (fast)
     - 0
     - 0
     - 948.48 x 691.74 um
   * - port-route-7
     - b243412 (recorded at d8b0fc2)
     - GDS, SIGNOFF PASS
     - worst setup +0.254, recovery +0.351
     - 0
     - +0.130 (fast)
     - 0
     - 0
     - 948.48 x 691.74 um, 16,372 instances, 62.9%
   * - chip-route-2
     - b243412
     - routed GDS with the partitions, whole sign-off stopped in drc
     - core -5.21 (bank select)
     - -32.26
     - -0.37 (slow, scan_in)
     - 0
     - router 0; drc not finished
     - die 3,037.44 x 3,279.36 um
   * - chip-route-3
     - 2c43bf4
     - routed GDS; flow extraction, flat timing and IR only
     - +0.229 (flow's extraction)
     - 0
     - -0.544 (slow, scan_in)
     - 0
     - router 0
     - same die
   * - chip-route-5
     - a390d83 (sign-off configuration of 03b6037)
     - routed GDS, sign-off stopped after the timing checks
     - core -0.100
     - -0.17
     - -0.345 (slow), -0.115 (fast)
     - 0
     - router 0; see ``signoff/pending``
     - same die, 17,935 top cells placed
   * - chip-route-6
     - 415877e, fill of 3aea66a
     - routed GDS with seal ring and fill, whole sign-off with ``--record``
     - met at every corner
     - 0
     - -0.131 (slow), -0.111 (fast)
     - 0
     - router 0; see ``signoff/pending``
     - same die, 18,056 top cells placed
   * - port-route-7 release bars
     - b59152a
     - ``signoff run signoff/spw_port.toml --release`` on the layout of port-route-7: SIGNOFF PASS, 30 checks
     - +0.254 (output to ``spw_dout``)
     - 0
     - +0.130 (fast)
     - 0
     - clean
     - die 656,100 um2 against the 673,000 goal
   * - chip-route-7
     - f47ee2e to f4b1d6b, pending items of b59152a
     - 8.9 mm2 outline, clock balancing and ECO on the routed database, GDS with seal ring and fill, whole sign-off with ``--record``
     - flat: core +0.216, link +0.107, cfg +0.420, rx +0.343
     - 0
     - -0.334 (slow, four spw_din inputs, hierarchical), -0.051 (fast, shift); flat func +0.100 (slow), +0.002 (fast)
     - 0 (25 edges on the first try, 84 um channels)
     - router 0; sign-off in ``runs/chip-route-7.rst``
     - die 3,037.44 x 2,926.56 um, 18,056 top cells placed
   * - release-1.0
     - c9fcfa9 (clean clone)
     - ``make signoff`` from an empty build, then ``make release``: partition SIGNOFF PASS in both; chip SIGNOFF OPEN (whole run) and FAIL (``--release``) on routing and slack
     - same as chip-route-7: sign-off setup +0.187 (chip), +0.254 (partition)
     - 0
     - -0.334 (slow, four spw_din inputs, hierarchical), -0.051 (fast, shift)
     - 0
     - clean: DRC 3 of 3, LVS 26 of 26 (chip)
     - same die; 122 min to every view from an empty build

   * - chip-route-8
     - 31bc826 to ad229af
     - ``Din`` timed against its own edge, lead chain after each XOR, clock wire RC fitted at the tree stage, routed balancing in rounds with ``clk_scan`` chains, shift hold in its own ECO session; whole sign-off with ``--record``
     - sign-off -0.934 (slow, link outputs); flat core -0.133, link -1.022 (slow)
     - 6.599 (8 outputs)
     - sign-off met in both modes at every corner; flat shift -0.174 (slow), -0.189 (fast), func -0.127 (fast)
     - 0
     - router 0; sign-off in ``runs/chip-route-8.rst``
     - same die; insertion up by about 1 ns
   * - chip-route-9
     - d77a099 to 2fe1634
     - platform clock RC again from the clock tree on, second electrical round in the ECO, TopMetal fill clear of the density fill; whole sign-off with ``--record``
     - sign-off core +0.372, link +0.090, cfg +0.437, rx +0.243 (fast); flat link +0.012, core +0.252 (slow)
     - 0
     - sign-off met in both modes at every corner (+0.042 fast); flat shift -0.032 (fast), func -0.007 (fast)
     - 0
     - router 0; sign-off SIGNOFF OPEN (top-layer row only): DRC 3 of 3, LVS 26 of 26
     - same die; balancing 770 cells, clock group 21.5 mW

   * - release-1.1
     - 80ce26c (clean clone)
     - ``make signoff`` from an empty build, then ``make release``: partition SIGNOFF PASS in both; chip SIGNOFF OPEN (whole run, top-layer row only) and FAIL (``--release``, routing only); own checks miss 7 flat figures
     - sign-off link +0.090 (slow), rx +0.243 (fast); flat link +0.012, core +0.231 (slow)
     - 0
     - sign-off met in both modes at every corner (+0.043 fast); flat shift -0.032 (fast), func -0.007 (fast)
     - 0
     - clean: DRC 3 of 3 with no Pad.fR marker, LVS 26 of 26
     - same die; 265 min for ``make signoff``
   * - chip-route-10
     - 2dd5152 (clean clone, new machine)
     - receive branches 0.25 ns ahead of the clk_core flops in shift; every level and check from an empty build, ``make release`` beside the sign-off; four trials of the clock balancing on a copy of the routed build
     - sign-off link +0.090 (slow), rx +0.242 (fast); flat link +0.013, core +0.252 (slow)
     - 0
     - sign-off met in both modes at every corner (+0.042 fast); flat shift -0.007 (fast), func -0.007 (fast), both at ``u_port3/sw_tx_free[3]``
     - 0
     - clean: DRC 3 of 3, LVS 26 of 26; SIGNOFF OPEN (top-layer row only)
     - same die; 2 h 2 min from an empty build; balancing 764 cells
   * - release-1.2
     - 43b8e14 (clean clone)
     - each partition's clock pins within 0.10 ns, clk_link branch allowed to lag in shift; ``make views``, ``make signoff`` and ``make release`` from an empty build: partition SIGNOFF PASS in both; chip SIGNOFF OPEN (whole run, top-layer row only) and FAIL (``--release``, routing only); own checks miss 2 flat skew figures
     - sign-off link +0.090 (slow), rx +0.242 (fast); flat link +0.013, core +0.252 (slow)
     - 0
     - sign-off met in both modes at every corner (+0.045 fast); flat met, +0.003 func and +0.007 shift (fast)
     - 0
     - clean: DRC 3 of 3, LVS 26 of 26
     - same die; 2 h 7 min from an empty build; balancing 767 cells
   * - chip-route-11
     - 43b8e14 + the flow of 789b431 to 3fa3c48 (copies of release 1.2's build)
     - clk_scan duty-cycle cells, partition hold margin between its clocks, tree-stage and routed balancing changes, ECO setup step; four trials to the ECO, flat timing on nominal RC
     - ECO link outputs -0.264 (trial A), +0.045 (trial C), -0.195 (trial D) at slow
     - 0
     - ECO met at every corner in trial C (+0.021 fast); flat -0.054 (fast, trial C)
     - 0
     - not run
     - same die; balancing 1,079 to 1,544 cells
   * - release-1.3
     - a7f132b (clean clone)
     - ``make views``, ``make signoff`` and ``make release`` from an empty build: partition SIGNOFF PASS in both; chip SIGNOFF OPEN (whole run, top-layer row only) and FAIL (``--release``, routing and record); own checks miss 3 flat figures (setup and hold)
     - sign-off link +0.045 (slow), +0.232 (fast); flat link -0.038, core +0.097 (slow)
     - 0
     - sign-off met in both modes at every corner (+0.021 fast); flat -0.022 func and -0.018 shift (fast)
     - 0
     - clean: DRC 3 of 3, LVS passes
     - same die; 2 h 16 min from an empty build; balancing 1,239 cells
   * - port-gating
     - 8c4505d to db0d196 (copies of release 1.3's partition build)
     - clock gates on the transmit-buffer store: the tree builder behind the gates, a buffer behind each gate, the register tree and SRAM port B balanced; partition sign-off, one chip build on trial 1b
     - partition sign-off -0.137, -0.190, -0.091 (trials 1b to 3); chip flat link -0.096
     - \-
     - partition sign-off met; chip flat -0.061 (fast, trial 1b)
     - \-
     - partition LVS passes (trial 1b)
     - partition power 12.615 to 12.640 mW; hold cells 763 to 992
   * - release-1.4
     - db0d196 (clean clone)
     - ``make views``, ``make signoff`` and ``make release`` from an empty build; record figures renewed with ``--record`` on the same build, after which the partition ends in SIGNOFF PASS; own checks miss 3 flat figures and the cell count
     - sign-off +0.065 (slow), +0.313 (fast); partition +0.469; flat clk_cfg -0.099, link +0.214 (slow)
     - 0
     - sign-off met in both modes at every corner (+0.052 fast); flat -0.067 func and -0.017 shift (fast)
     - 0
     - clean: DRC 3 of 3, LVS passes
     - same die; 1 h 59 min from an empty build; balancing 1,574 cells; power 103.12 mW (167.06)
   * - release-1.5-candidate
     - 86f0170 (clean clone)
     - ``make views``, ``make signoff`` and ``make release`` from an empty build; partition SIGNOFF PASS; chip fails slack (chain inputs' hold), clocks (split-buffer slew), record and the top-layer row
     - sign-off +0.239 (slow), +0.315 (fast); partition +0.473; flat met
     - 0
     - sign-off -3.273 func (slow) at two chain inputs; flat misses the same and skew clk_core 0.708, clk_scan 0.927
     - 0
     - clean: DRC 3 of 3, LVS passes
     - same die; 1 h 56 min; balancing 789 cells; power 100.38 mW
   * - release-1.5-trial
     - 56c8385 (from the candidate's build, tree stage on)
     - ``make views``, ``make signoff`` and ``make release``; partition SIGNOFF PASS; chip whole and release runs fail only on record and the top-layer row; own checks miss clk_scan skew
     - sign-off +0.011 (slow), +0.315 (fast); flat clk_core +0.073, clk_cfg +0.449 (slow)
     - 0
     - sign-off +0.049 (fast) in both modes; flat +0.049 func, +0.019 shift (fast), reserve met
     - 0
     - clean: DRC 3 of 3, LVS passes
     - same die; balancing 994 cells, target 4.101 ns; power 100.99 mW; flat clk_scan skew 0.837 (slow) missed
   * - release-1.5-content
     - af66158 (a clean build of 34274a9, which repeated release-1.5-trial to the last digit, then the clock stage on)
     - ``make views`` and ``make signoff``, then ``signoff run --record`` at both levels; partition SIGNOFF PASS; chip fails only on record and the top-layer row; every own check passes
     - sign-off +0.023 (slow), +0.315 (fast); flat clk_core +0.072, clk_cfg +0.449 (slow)
     - 0
     - sign-off +0.049 func, +0.050 shift (fast); flat +0.050 func, +0.019 shift (fast), reserve met
     - 0
     - clean: DRC 3 of 3, LVS passes
     - same die; balancing 995 cells, sinks 3.952 to 4.158 ns at slow; power 100.99 mW; flat clk_scan skew 0.609 (slow)
   * - release-1.5
     - 489d145 (clean clone, empty build)
     - ``make signoff`` (exit 0) and ``make release``; partition SIGNOFF PASS whole and release; chip SIGNOFF OPEN on the top-layer row alone, release run fails on it; every own check passes; figures equal release-1.5-content's
     - sign-off +0.023 (slow), +0.315 (fast); flat clk_core +0.072, clk_cfg +0.449 (slow)
     - 0
     - sign-off +0.049 func, +0.050 shift (fast); flat +0.050 func, +0.019 shift (fast), reserve met
     - 0
     - clean: DRC 3 of 3, LVS passes
     - same die; balancing 995 cells; power 100.99 mW; flat clk_scan skew 0.609 (slow); 64,738 cells and 687 spares
   * - release-1.6-eco
     - fd528d6 (on the build of release-1.5)
     - revision 0x02 by ECO on release 1.5's routed database, stream and sign-off; SIGNOFF OPEN on the top-layer row alone; ``frozen`` 7 of 7, goals met (no cell added, removed, moved or resized); every own check of the change passes
     - sign-off +0.023 (slow), +0.315 (fast); flat clk_core +0.074, clk_cfg +0.451 (slow)
     - 0
     - sign-off +0.048 func, +0.046 shift (fast); flat +0.048 func, +0.046 shift (fast), held at 0
     - 0
     - clean: DRC 3 of 3, LVS passes, 0 router violations
     - same cells and places; 3,109 um of new wire on 31 nets, 74 nets differ; masks Metal1 to Metal5 and Via1 to Via4 change; power 100.99 mW
   * - release-1.6-clone
     - 61d034a (clean clone, empty build)
     - ``make signoff`` and ``make release``; partition SIGNOFF PASS, chip SIGNOFF OPEN on the top-layer row; the change's runs stop with no patched copy; the base differs from release 1.5; flat skew misses (clk_core 0.756, clk_scan 1.032 at slow)
     - sign-off +0.127 (slow)
     - 0
     - sign-off +0.033 func (fast)
     - \-
     - clean: DRC 3 of 3, LVS passes
     - chip cell area 389,093 um2 against 391,916; release 1.6 not made
   * - revision-0x03
     - 90f5c8f (working tree build)
     - new layout from ``rtl/``: partition SIGNOFF PASS, chip SIGNOFF OPEN on the top-layer row alone; ECO removed five long-wire detours (-0.479 to +0.105 ns at slow); flat misses five clk_scan figures in shift (insertion 6.095 ns, hold and its total at slow and fast)
     - sign-off +0.105 (slow), +0.317 (fast); flat clk_core +0.157, clk_link +0.052, clk_cfg +0.187 (slow)
     - 0
     - sign-off +0.051 func, +0.051 shift (fast); flat +0.051 func (fast), reserve met; shift -0.096 (slow), -0.009 (fast)
     - \-
     - clean: DRC 3 of 3, LVS passes
     - balancing target 4.795 ns at slow, 1,115 cells; power 102.53 mW; 65,100 cells and 687 spares; Dout-Sout 0.725 ns at most
   * - revision-0x03-clean
     - 217e697 (clean clone, empty build)
     - routing table at the column's foot, a partition clock pin moved off a far leaf; ``make signoff`` and ``make release``: partition SIGNOFF PASS, chip SIGNOFF FAIL on ``record`` against run revision-0x03's figures with the top-layer row open; ``--record`` on the same build renewed ``runs/signoff.csv``; flat timing 368 of 368; no net round a partition. The first clone, of 7ed9411, stopped at the clock stage (u_port1's pins 0.214 ns apart at fast)
     - sign-off +0.099 (slow), +0.317 (fast); flat clk_core +0.099, clk_link +0.926, clk_cfg +1.061 (slow)
     - 0
     - sign-off +0.063 func, +0.042 shift (fast); flat +0.063 func (fast), reserve met; clk_scan +0.265 (slow), +0.011 (fast)
     - 0
     - clean: DRC 3 of 3, LVS passes
     - balancing target 3.979 ns at slow, 721 cells; clk_scan insertion 5.170 ns; power 101.44 mW; 65,058 cells and 687 spares; cell area 401,632 um2
   * - top-metal-rules
     - 96352fd (clean clone, empty build)
     - core ring's TopMetal2 lines 5.0 um apart (TM2.bR), partition fill without TopMetal2 (TM2Fil.c), own check ``check_top_metals.py``; ``make signoff`` and ``make release``: partition SIGNOFF PASS, chip's ``record`` passing against run revision-0x03-clean's figures with the top-layer row open; flat timing 368 of 368; no TM2.bR, TM2Fil.c or TM1Fil.c marker over the chip
     - sign-off +0.057 (slow), +0.318 (fast); flat clk_core +0.057, clk_link +0.921, clk_cfg +1.108 (slow)
     - 0
     - sign-off +0.052 func, +0.040 shift (fast); flat +0.052 func (fast), reserve met; clk_scan +0.126 (slow), +0.040 (fast)
     - 0
     - DRC 3 of 3 and LVS pass (``make release``); own top-metal check clean
     - balancing target 3.987 ns at slow, 742 cells; clk_scan insertion 5.202 ns; power 101.58 mW; 65,058 cells and 687 spares; cell area 402,116 um2

Records:

* ``port-bench-first.rst``: the partition bench's first runs and the fixes they
  led to.
* ``chip-bench-reset-ports.rst``: a whole-port reset merged packets.
* ``trial-placement.rst``: both levels at placement, transmit-buffer depth and
  the timing fixes.
* ``port-route-first.rst``: the partition from placement to SIGNOFF PASS.
* ``chip-route-first.rst``: the chip's first routing and whole sign-off run.
* ``port-route-6.rst``: the partition with a fixed core and a fan-out limit on
  every clock net, to SIGNOFF PASS.
* ``chip-route-5.rst``: the chip on the routed partition, from the new
  floorplan to its whole sign-off, flat timing and IR drop across the levels.
* ``chip-route-7.rst``: the chip on the 8.9 mm2 outline, the clock balancing
  and the ECO stage on the routed database, and its whole sign-off.
* ``chip-route-8.rst``: the chip with the link inputs timed against their own
  edge, the routed clock balancing in rounds and the shift hold repair, and a
  tree-stage clock estimate that did not help.
* ``chip-route-9.rst``: the chip on the platform clock RC again, the ECO's
  second electrical round and the TopMetal fill fix, to its whole sign-off.
* ``release-1.0.rst``: release 1.0, ``make signoff`` and ``make release`` from a
  clean clone of its commit, with stage times and verdicts.
* ``release-1.1.rst``: release 1.1, ``make signoff`` and ``make release`` from a
  clean clone of its commit, the first whole build with the moved bond pads.
* ``chip-route-10.rst``: a whole build on a new machine with the receive
  branches ahead in shift, and four trials of the clock balancing (the tree
  stage's delay cells kept, each partition's pins held together, its pins
  level in shift, and the clk_link branch late in shift).
* ``release-1.2.rst``: release 1.2, ``make signoff`` and ``make release`` from a
  clean clone of its commit, with flat hold met in both modes.
* ``chip-route-11.rst``: trials for release 1.3: the clk_scan duty-cycle
  cells, the partition's hold margin, the tree stage's root cells, the
  balancing target and late groups, and the ECO's setup step.
* ``release-1.3.rst``: release 1.3, ``make signoff`` and ``make release`` from a
  clean clone of its commit, with every flat skew figure met.
* ``power-before.rst``: where the power of release 1.2 goes without clock
  gates, and the bound on the saving from gating the transmit-buffer store.
* ``port-gating.rst``: why the RTL changed, and the trials that set up the
  partition's tree for the gated store.
* ``release-1.4.rst``: release 1.4, ``make signoff`` and ``make release`` from a
  clean clone of its commit, with the store gated and the power on the
  workload before and after.
* ``all-ones-start.rst``: the chip bench's failures from an all-ones start,
  traced to the simulator.
* ``mutants.rst``: surviving mutants named by their fault, the tests that
  catch them, the eight proved equivalent, and the one that only the unit
  bench of ``rmap_port0`` catches.
* ``pins-level.rst``: the partition's three clock pins held level at the
  chip, the trees built to the gated branch, and the fast pin check.
* ``spares-trial.rst``: spare cells and revision pairs at both levels, built
  to GDS from a copy of release 1.4's build.
* ``flat-library.rst``: why flat timing and sign-off read a top path
  0.164 ns apart, and where its two hold delay cells came from.
* ``release-1.5-candidate.rst``: the first whole build from a clean clone
  with spares and level pins; the chain inputs' hold and the split buffers'
  clock slew that it found.
* ``release-1.5-trial.rst``: the candidate's two faults fixed and rebuilt
  from the tree stage on, with flat timing met but for clk_scan skew.
* ``release-1.5-content.rst``: the build whose sign-off figures the release
  commit holds, the repeat of release-1.5-trial from a clean clone, and the
  late split pair that set the clk_scan skew.
* ``release-1.5.rst``: release 1.5, ``make signoff`` and ``make release`` from a
  clean clone of its commit, with spares, revision cells and every own
  check passing.
* ``release-1.6-eco.rst``: revision 0x02 (``CONTROL[3]``, ``ID`` 0x52545202) made
  in metal on release 1.5's database, its six trials, the masks that change,
  the timing moves and its sign-off.
* ``release-1.6-clone.rst``: a clean clone of release 1.6's commit that did
  not repeat release 1.5's base, and why release 1.6 is not made.
* ``revision-0x03.rst``: revision 0x03 laid out again from ``rtl/``, the two
  faults of the switch and their bench checks, the long-wire detours that
  the ECO stage now removes, its sign-off and the flat ``clk_scan`` misses.
* ``revision-0x03-clean.rst``: the cause of those misses, the floorplan
  trials to global routing, the first clean clone that stopped at the clock
  stage, and the clean build of 217e697 with its sign-off and own checks.
* ``top-metal-rules.rst``: the core ring's TopMetal2 spacing (TM2.bR) and the
  partition's TopMetal2 fill (TM2Fil.c) that the sign-off's DRC does not
  show, their own check, and the clean build of 96352fd with its sign-off,
  own checks and the kit's decks on cut-outs.
