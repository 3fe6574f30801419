Chip with the link inputs timed against their own edge, and the clock balancing repeated on fresh extractions
=============================================================================================================

Runs: ``make -f flow/spw_router.mk chip-gds`` from synthesis on the partition
of run port-route-7 (flow of commits 31bc826 to ad229af), then
``signoff run signoff/spw_router.toml -j 9 --record``,
``signoff run signoff/spw_port.toml -j 3`` beside it, ``scripts/write_views.sh``,
``scripts/scan_shift.sh``, ``scripts/xcheck_reset.sh`` and ``make own-checks``.
Eight threads a flow stage, six in the clock balancing. The build was the one
of release 1.0 brought up to date by content, so the partition was not
rebuilt. This is not a clean-clone run, and no release was made from it.

Link inputs
-----------

The chip's constraints used to create each receive clock at its XOR and gave
``Din`` an input delay from the edge before, while the receiver captures
``Din`` on the edge that ``Din``'s own change forms. The clocks are now created
on the ``spw_din`` and ``spw_sin`` ports, and ``Din`` is timed against its own
edge by a setup multicycle of 0 on like edges (``doc/plan.rst``, Clocking). On
the layout of run chip-route-7 the new constraints turned the -0.334 ns
"hold" at the partition pins into the short lead it was::

    fail setup/func/slow_1p08V_125C: -0.56001 ns (at least 0), spw_din[2] to u_port2/spw_din
    fail setup/func/fast_1p32V_m40C: -0.7324 ns (at least 0), spw_din[2] to u_port2/spw_din
    MISS din_lead_pin/port2/fall/func/fast 0.113 1.0

The pad, the XOR and the mux gave the edge only 0.11 to 0.36 ns on ``Din``. The
tree stage now grows a delay chain between each XOR and its mux (six cells a
port) until the multicycle check has 0.25 ns to spare at slow and fast::

    post_cts: port 1 Din lead slack 0.255 ns
    post_cts: 24 delay cells ahead of the receive-clock muxes

The first form of the multicycle, ``-rise_from`` the clock with ``-through``
the partition pin, was applied by the timer but matched no path in the
sign-off's exception audit, whose path search returns nothing for a clock
source port with that pair of options. Written ``-rise_from`` the ``spw_din``
port, it matches (``exceptions`` 3 of 3). The pending row that called the hold
a fault of the tool is gone: the sign-off itself reported that nothing failed
under it once the clocks were moved.

Clock estimates at the tree stage
---------------------------------

Attempt 1 of three for the estimate item. The routed clock nets of run
chip-route-7 ran 32% on Metal2, 38% on Metal3, 23% on Metal4 and 7% on Metal5,
where the platform estimates clock wires with the resistance of Metal2. The
tree stage now estimates clock wires at 1.31e-3 kOhm/um and 1.79e-4 pF/um, the
layer-weighted values of the nets over 200 um. It did not help. Estimate less
routed arrival at slow, before the routed balancing:

.. list-table::
   :header-rows: 1

   * - Sinks
     - chip-route-7 (platform RC)
     - chip-route-8 (fitted RC)
   * - partition clock pins
     - +0.13 to +0.46 ns, mean +0.29
     - -0.07 to +0.46 ns, mean +0.31
   * - SRAM clock pins
     - -0.27 to +0.20 ns, mean -0.04
     - -0.56 to +0.07 ns, mean -0.24
   * - spread of all sinks, routed
     - 2.950 to 4.110 ns
     - 3.666 to 5.167 ns

The partition pins kept their error, and the SRAM branches, mostly short nets
on Metal2, came out later than the new figure estimated. The hold repair after
the tree inserted 669 buffers against 139, and the routed balancing below had
497 early groups to pad against 286. The next attempt is to return to the
platform's clock RC and correct the partition pins' systematic 0.3 ns at the
tree stage instead.

Routed clock balancing
----------------------

``flow/spw_router/eco_clock.tcl`` now extracts afresh at slow and fast at the
start of every round, times shift at both corners in sessions of its own, and
pads against round 1's latest sink until nothing is early. Sinks count on their
active edge, so the lockup latch ``scan_lockup_1`` (``GATE_N``) is timed by its
falling edge, which the ``clk_core`` pad makes 0.35 ns slower than the rising
one at slow. In shift, a chain on the ``clk_scan`` input of each receive-clock
mux and of the ``clk_link`` and ``clk_cfg`` muxes brings each partition's
trees to its ``clk_core`` flops::

    eco_clock: round 1, 2903 sinks, arrival at slow 3.666 to 5.167 ns
    eco_clock: round 1, partitions' clk_core flops after those behind each mux in shift at slow (ns):
               u_rx_clk_rec1.u_mux.u_cell 2.022, ... u_clk_rst_ctrl.u_mux_cfg.u_cell -0.459
    eco_clock: round 1, 230 groups split in all, 1486 padding cells and 31 shift delay cells in all
    eco_clock: round 2, 2903 sinks, arrival at slow 4.582 to 5.566 ns
    eco_clock: round 3, partitions' clk_core flops after those behind each mux in shift at slow (ns):
               u_rx_clk_rec1.u_mux.u_cell 0.094, ... u_clk_rst_ctrl.u_mux_cfg.u_cell 0.135
    eco_clock: settled in round 3, 2903 sinks at slow 5.017 to 5.564 ns, 1770 cells added, 1530 s

Round 1 overshot: cells sized on nets without parasitics put some sinks
0.4 ns past the target, and nothing takes delay out. The spread still came to
0.547 ns with the SRAM offset counted, against 1.16 ns at the same point of
run chip-route-7 (whose stage measured once and did not look again). The cost
is in insertion: every clock arrives about 1 ns later than in chip-route-7,
because the tree stage's new wire RC (above) had set a later target.

The first run of this stage spent three detailed routes a reroute on one
antenna violation that repair never cleared (the tie net of a staging SRAM's
``A_BIST_BM[25]``, cumulative ratio 275 against 200). The clock rounds now
leave antennas to the ECO stage, whose repair stops when a round makes no
progress (c909ffd).

ECO stage
---------

The link outputs reached the ECO stage late, since their launching
``clk_link`` pins moved with the insertion::

    eco: spw_dout[1] at -0.934 ns of setup, with no stage over 0.5 ns
    eco: spw_sout[4] at -0.716 ns of setup, with no stage over 0.5 ns

The stage first stopped on these endpoints, because it looked them up as pins
(STA-0511); chip outputs are now found as ports and pads are never buffered
(ad229af). The shift session chose 111 delay cells,
and the stage added 139 cells in all (28 buffers, 111 delay cells).
Its own extraction, before and after (ns; slew and capacitance as slack)::

    corner mode          setup (ns)         hold (ns)         slew (ns)          cap (pF)
    slow   func     -0.934 -> -0.934   -0.008 ->  0.134   -0.801 -> -0.118   -0.055 ->    met
    slow   shift    12.605 ->  12.61   -0.008 ->  0.134   -0.801 -> -0.118   -0.055 ->    met
    typ    func      0.743 ->  0.743   -0.012 ->  0.081      met ->    met   -0.017 ->    met
    typ    shift     11.18 ->  11.19   -0.061 ->  0.081      met ->    met   -0.017 ->    met
    fast   func      0.236 ->  0.236   -0.136 ->   0.05      met ->    met      met ->    met
    fast   shift    10.393 -> 10.401   -0.148 ->  0.047      met ->    met      met ->    met
    eco: 160 cells added (111 delay cells for shift, 15 buffers for slew and capacitance, 13 for setup, 0 delay cells after repair_timing)

Hold now meets in both modes at every corner, the ``spw_din`` inputs
included, since their hold falls on the edge before. Setup at slow is the link
outputs. One slew miss of 0.118 ns stays at slow, and two antenna violations
were left when a repair round made no progress. The detailed route took 38 of
the stage's 43 minutes.

Flat timing
-----------

``scripts/flat_timing.sh`` on the sign-off extraction of this run, now at slow,
typical and fast, with the new figures for the link inputs and with skew
judged for every receive clock and for ``clk_scan`` (ns):

.. list-table::
   :header-rows: 1

   * - Figure
     - chip-route-7, slow / fast
     - chip-route-8, slow / typical / fast
   * - ``Din`` lead at the partition pins (limit 1.0)
     - 0.30 / 0.11, with the new constraints
     - 2.56 / 1.60 / 1.08
   * - multicycle-0 setup at the ``Din`` flops
     - -0.58 / -0.76, with the new constraints
     - +1.75 / +0.76 / +0.23
   * - edge spacing of unlike edges (limit 9.04)
     - \\-
     - 9.04 at every corner
   * - skew within ``clk_core`` (limit 0.7)
     - 1.675 / 0.590
     - 0.792 / 0.611 / 0.529
   * - skew ``clk_core`` to ``clk_link`` / to ``clk_cfg``
     - 0.901 / 0.437, 0.245 / 0.188
     - 0.372 / 0.265 / 0.216, 0.439 / 0.324 / 0.278
   * - skew within ``rx_clk1`` to ``rx_clk4``
     - not judged
     - 0.347 / 0.210 / 0.116
   * - ``clk_scan`` skew in shift
     - 4.140 / 1.916, not judged
     - 1.423 / 0.960 / 0.722
   * - hold in shift
     - -0.889 / -0.483
     - -0.174 / -0.174 / -0.189
   * - insertion ``clk_core`` / ``clk_scan`` (limit 6.0)
     - 4.64 / 4.97 at slow
     - 5.31 / 6.32 at slow
   * - setup ``clk_core`` / ``clk_link``
     - +0.216 / +0.107 at slow
     - -0.133 / -1.022 at slow (the link outputs)
   * - hold in func, ``clk_cfg`` / ``clk_core``
     - +0.100 / +0.151 slow, +0.002 / +0.031 fast
     - -0.011 / +0.115 slow, -0.127 / -0.053 fast

Not in the table, at slow: setup on ``clk_cfg`` +0.356 ns, insertion 5.09 ns
for ``clk_link``, 5.16 ns for ``clk_cfg`` and 5.39 ns for the receive clocks,
and skew 0.612 ns within ``clk_link`` and 0.466 ns within ``clk_cfg`` (0.456
and 0.490 ns at fast). Dout-Sout skew at slow is 0.192 ns on like edges and
0.605 ns for a rise against a fall (limit 1.0).

The link inputs meet every new figure. The clock balancing halved the skew
within ``clk_core`` and took the crossing skew within limits, but 0.792 ns at
slow is still over, and the shift hold that was 0.889 ns short inside the
partitions is now 0.174 ns short at the receive-side synchronizers
(``u_rx_fifo.g_sync[0].u_rd_sync.stage1``), where ``clk_link`` launches into
``rx_clk`` in shift. ``clk_scan``'s spread is set by the partitions'
falling-edge receive flops, since the chains were sized on the rising edge.
Func hold in flat timing now misses inside the partitions at the ``clk_cfg``
status flops (``u_port3/sts_link_state[0]``, -0.127 ns at fast), which the
hierarchical ECO figures above do not see. The worst ``rx_clk`` setup of 0.000
is the lockup latch ``u_port1/scan_lockup_1`` borrowing time.

Sign-off
--------

``signoff run signoff/spw_router.toml -j 9 --record`` on this layout, worst
slack per clock (ns; the receive clocks' setup is ``Din`` against its own edge
at the partition pins):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, slow
     - clk_core +0.113, clk_link -0.934, clk_cfg +0.464, rx_clk +1.703
     - clk_core +0.134, clk_link +0.364, clk_cfg +0.288, rx_clk +4.483
   * - func, fast
     - clk_core +2.202, clk_link +2.766, clk_cfg +4.057, rx_clk +0.236
     - clk_core +0.050, clk_link +0.120, clk_cfg +0.067, rx_clk +7.102
   * - shift, slow
     - clk_scan +12.611
     - clk_scan +0.134
   * - shift, fast
     - clk_scan +10.401
     - clk_scan +0.047

With the partition's setup time (0.051 ns at fast) and the 0.902 ns of
uncertainty, +0.236 ns at fast is a lead of 1.19 ns at the partition pins.
Hold meets everywhere; in chip-route-7 it was -0.334 ns at the ``spw_din`` pins
and -0.051 ns in shift at fast. The sign-off asked for the shift row of
``signoff/pending`` to be removed, since nothing failed under it.

Failing or open so far::

    FAIL  slack        fail output_setup/func/slow_1p08V_125C: -0.93359 ns (at least 0), u_port1/spw_dout to spw_dout[1]; 8 of 8 endpoints miss
    FAIL  electrical   fail slew/func/slow_1p08V_125C: 3 pins over; worst _14894_/A 2.626 ns (at most 2.507)
    OPEN  routing      fail top_layer: 33 nets above Metal5 [open: tool: ...]
    ERROR lvs          error inside/spw_port: nothing shows that this macro is clean

The LVS error is ours: the partition's whole run was started beside the chip's
in the partition's default folder, which a run empties first, so the chip's
LVS found no partition result. After the partition's run ended (SIGNOFF PASS,
30 checks, record 16 of 16, the figures of release 1.0),
``signoff run signoff/spw_router.toml --only lvs,levels`` in a folder of its
own passed LVS 26 of 26 and levels.

Passed: lock, design, size, structure, equiv, placement, crossings, antenna,
bench, parasitics, corners, coverage, grid, constrained, gatesim, clocks, sdc,
exceptions, power, macros, ir, rtl and mutants (30 of 30 and 17 of 20,
survivors 101, 102 and 110). DRC, goals, faults and record had not ended
after 2 h 40 min, when this record was written. Of the DRC decks that had
ended, one reported 93 markers of TM2Fil.b (TopMetal2 filler to filler under
3.0 um), all on a line at x = 2,629 to 2,632 um between y = 500 and 2,000 um,
along the east edge of the core; chip-route-7 had none, and the cause was not
looked into.

Clock power and cells
---------------------

From the sign-off's power run on the workload (typical corner), summed over
the instances that it puts in the clock group:

.. list-table::
   :header-rows: 1

   * - Run
     - Clock cells
     - Of them delay cells
     - Clock power
     - Top power (partitions apart)
   * - chip-route-7
     - 1,797
     - 429
     - 21.33 mW
     - 48.98 mW
   * - chip-route-8
     - 2,831
     - 1,001
     - 24.62 mW
     - 52.30 mW

The project's other checks passed: ``scripts/check_cells.tcl`` (79,680 cells
placed, 18,056 of them on the top, 14 SRAMs, utilization within the regions'
limits), ``scripts/check_top_layer.tcl`` and ``scripts/check_ir.sh`` (1.642%
VDD and 1.35% VSS at the chip, 1.949% across the levels). The scan shift
passed on all six chains (14,663 bits) and the four-state reset check from X,
all-ones and all-zeros starts.
``scripts/write_views.sh`` wrote and checked every view.

Run times
---------

Synthesis 0.6 min, floorplan 0.4 min, placement 5.5 min, clock tree 13.1 min
(the lead chains and the SRAM chains, each timed on a new estimate, take 12.5
of it), global route 6.9 min, detailed route 42.2 min, clock balancing 25.5 min
in three rounds, ECO 43 min (38 of it in the detailed route), final report
4 min, seal ring and fill 11.3 min. The detailed route ran beside the
constraint trials of this change and took 16 optimization rounds against 7 in
chip-route-7. The clock balancing and ECO stages each had to start again once
(the antenna rounds and the port lookup above). Eight threads a stage.

``.ci/run`` passed on clean clones of 7e1e81a in 32 minutes, beside this
run's chip flow, and of 40835ab in 29 minutes, beside its sign-off.

Check of the platform RC (run chip-route-9, stopped after the clock balancing)
-----------------------------------------------------------------------------

With the fitted clock RC taken out again (d77a099), the same build ran from
the clock tree through the routed clock balancing while this run's sign-off
was still in DRC. The tree stage came out as in chip-route-7 (partition flops
at 4.890 ns, 13 register-tree and 38 SRAM delay cells, 139 hold buffers
against 669), plus 26 lead cells. The clock tree took 7.2 min, global route
5.7 min and detailed route 22.7 min (9 rounds, no antenna violation)::

    eco_clock: round 1, 2903 sinks, arrival at slow 2.920 to 4.173 ns
    eco_clock: round 1, 176 groups split in all, 546 padding cells and 26 shift delay cells in all
    eco_clock: settled in round 3, 2903 sinks at slow 4.025 to 4.434 ns, 770 cells added, 1094 s

The balancing target is back at 4.17 ns, 1 ns below chip-route-8's, with 770
cells against 1,770. The ECO stage, the finish and the sign-off were not run
on this layout, so its output timing is not known. The build now holds
chip-route-9 up to the clock balancing and chip-route-8 from the ECO stage on.

Open
----

* The link outputs miss by 0.934 ns at slow, and flat timing adds -0.133 ns on
  ``clk_core``. Both follow from the later clocks of the tree stage's fitted
  RC, which d77a099 takes out; that flow has been run only through the clock
  balancing (chip-route-9 above).
* Flat skew within ``clk_core`` (0.792 ns at slow), ``clk_scan`` skew in shift
  (1.423 ns at slow) and insertion (6.323 ns at slow), shift hold at the
  receive-side synchronizers (-0.174 ns at slow, -0.189 ns at fast) and func
  hold at the partitions' ``clk_cfg`` status flops (-0.127 ns at fast).
* Three slew misses at slow (2.626 against 2.507 ns).
* The estimate item (tree stage against routed) has had one attempt, which
  failed.
