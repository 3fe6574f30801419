Run chip-route-9: the platform clock RC, the ECO's second electrical round and the fill fix
=========================================================================================

Flow of commit d77a099 from the clock tree on (the tree stage back on the
platform's clock wire RC), then e306279 for the ECO stage and 2fe1634 for seal
ring and fill, on the synthesis, floorplan and placement of chip-route-8 and
the partition of port-route-7. Eight threads a stage, in the build folder of
the earlier runs, brought up to date by content. The stages up to the routed
clock balancing are described at the end of ``runs/chip-route-8.rst``.
The pad-ring change of f016085 (Pad.fR) is not in this layout.

ECO stage
---------

The first run of the ECO stage (flow of d77a099) met setup, hold and slew in
its own extraction, with one capacitance pin 1 fF over::

    corner mode          setup (ns)         hold (ns)         slew (ns)          cap (pF)
    slow   func     -2.405 ->   0.09    0.032 ->  0.157   -4.616 ->    met   -0.071 -> -0.001
    typ    func      0.757 ->  0.757    0.002 ->  0.079   -1.639 ->    met   -0.032 ->    met
    fast   func      0.243 ->  0.243   -0.019 ->  0.042      met ->    met      met ->    met
    fast   shift     9.941 ->  9.945   -0.012 ->  0.042      met ->    met      met ->    met

Sign-off agreed on everything but that pin::

    FAIL  electrical   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pktmem.g_bank[3].u_sram.u_macro/A_DOUT[24] 65.05 fF (at most 64)
    PASS  slack        36 of 37 items passed  (the pending output_setup row: nothing fails under it)

The pin was within its limit when the stage chose its buffers, and a
neighbouring net's new route loaded it. The stage now looks at slew and
capacitance again after its reroute, buffers what is over, routes only the new
buffers' nets and times every corner once more, for up to two rounds
(e306279). Its first try of this round stopped in legalisation (DPL-0033),
since ``insert_buffer`` appends a number to the buffer name it is given and the
new cell was locked with the rest; new cells are now found as the instances
that were not there before. With that, the stage added 67 cells (22 delay cells
for shift, 23 buffers for slew and capacitance, 6 for setup), the second
electrical round one buffer, and ended with every figure met and no routing
violation. The -2.405 ns before the stage is ``u_pktmem.read_word[2]``, behind
an SRAM output over its capacitance limit, whose delay the view extrapolates.

Seal ring and fill
------------------

The 93 TM2Fil.b markers of chip-route-8 came from the kit's TopMetal fill
script, which keeps its squares off existing fill but not 3 um away from it.
The flow's own density fill covers the core, and at the core's east edge
(x = 2,630.88 um) the kit's squares started 1.47 um further on. The fill step
now draws the existing TopMetal fill, grown by 3.0 um, on the no-fill layers
for the kit's script and removes it after; it stops if any TopMetal fill pair
is left under 3.0 um. On this layout: 41,020 squares on TopMetal2 and 23,623 on
TopMetal1, none under 3.0 um apart (the same check counted the 93 pairs in the
GDS of chip-route-8).

Sign-off
--------

``signoff run signoff/spw_router.toml -j 14 --record`` on this layout, with the
output_setup and slew rows taken out of ``signoff/pending`` before it, worst
slack per clock (ns; the receive clocks' setup is ``Din`` against its own edge
at the partition pins):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, slow
     - clk_core +0.372, clk_link +0.090, clk_cfg +0.437, rx_clk +1.727
     - clk_core +0.213, clk_link +0.393, clk_cfg +0.157, rx_clk +4.262
   * - func, fast
     - clk_core +2.652, clk_link +2.791, clk_cfg +4.071, rx_clk +0.243
     - clk_core +0.050, clk_link +0.128, clk_cfg +0.042, rx_clk +7.010
   * - shift, slow
     - clk_scan +11.566
     - clk_scan +0.157
   * - shift, fast
     - clk_scan +9.945
     - clk_scan +0.042

With the partition's setup time (0.051 ns at fast) and 0.902 ns of
uncertainty, +0.243 ns at fast is a lead of 1.20 ns at the partition pins.

The run took 97 minutes at ``-j 14`` (DRC 96 of them) and ended::

    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    OPEN  routing      5 of 6 items passed  (top_layer, the 'tool:' row)
    PASS  lvs          26 of 26 items passed
    PASS  drc          3 of 3 items passed, 5782 s
    SIGNOFF OPEN spw_router (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record

The other checks passed as in chip-route-8, mutants with 30 of 30 and 17 of
20 (survivors 101, 102 and 110). The DRC's recommended-rule deck reported the
634 Pad.fR markers of the kit's pad cells, which the sign-off does not count,
and no TM2Fil.b marker. Clock power is 21.5 mW (``report_power`` clock group
on the sign-off power run's inputs with the functional constraints), against
24.62 mW in chip-route-8 and 21.33 mW in chip-route-7; the top without the
partitions draws 49.2 mW.

Flat timing
-----------

``scripts/flat_timing.sh`` (``make own-checks``) on the sign-off's extraction,
341 figures passed and 7 missed:

.. list-table::
   :header-rows: 1

   * - Figure
     - chip-route-8
     - chip-route-9
     - Limit
   * - setup at slow, worst clock
     - -1.022 (clk_link), -0.133 (clk_core)
     - +0.012 (clk_link), +0.252 (clk_core)
     - 0
   * - func hold at fast
     - -0.127 (clk_cfg status flops), -0.053 (clk_core)
     - -0.007 (clk_core, ``u_port3/sw_tx_free[3]``), clk_cfg +0.004
     - 0
   * - shift hold, slow and fast
     - -0.174, -0.189
     - +0.090, -0.032
     - 0
   * - skew within clk_core, slow and fast
     - 0.792, 0.529
     - 0.712, 0.494
     - 0.7
   * - skew within clk_scan, slow, typical and fast
     - 1.423, 0.960, 0.722
     - 1.160, 0.733, 0.574
     - 0.7
   * - insertion at slow, clk_core and clk_scan
     - 5.31, 6.32
     - 4.18, 5.19
     - 6.0
   * - ``Din`` lead at the partition pins, slow, typical, fast
     - 2.56, 1.60, 1.08
     - 2.58, 1.61, 1.09
     - 1.0
   * - ``Din`` flop setup, slow, typical, fast
     - +1.75, +0.76, +0.23
     - +1.78, +0.77, +0.24
     - 0

The other skews within 0.7 ns at slow: clk_link 0.552, clk_cfg 0.247,
rx_clk1 to rx_clk4 0.336 to 0.366, clk_core to clk_link 0.327, clk_core to
clk_cfg 0.372. At fast they are 0.437, 0.299, 0.125, 0.196 and 0.226. Edge
spacing 9.04 ns at every corner. Dout-Sout skew at slow 0.192 ns on like
edges and 0.605 ns rise against fall (limit 1.0). Also at slow, setup on
clk_cfg is +0.337 ns, func hold +0.089 ns, and insertion 4.03 ns for
clk_link, 3.94 ns for clk_cfg and 5.62 ns at most for the receive clocks.

Both hold misses are paths inside a partition between two of its clock pins,
which the chip drives from different trees. In shift at fast,
``u_rx_fifo.rd_gray[0]`` (on the partition's clk_core pin) reaches the first
stage of its receive-side synchronizer with no logic between, and the
synchronizer's rx_clk pin is clocked 0.28 ns later. The opposite crossing,
``wr_gray`` into the clk_core synchronizers, has +0.50 ns, so the shift chains
ahead of the receive muxes could arrive earlier without harm there; the
balancing sizes them to meet at slow. In func at fast, ``u_txbuf.rd_seq[3]``
on clk_link reaches ``sw_tx_free[3]`` on clk_core through two gates, with the
two partition pins 0.39 ns apart.

Other checks
------------

``scripts/check_ir.sh``: 1.636% VDD and 1.34% VSS at the chip and 1.943%
across the levels (limit 2.0% and 3%). ``scripts/check_cells.tcl`` and
``scripts/check_top_layer.tcl`` passed. ``scripts/scan_shift.sh`` passed on
all six chains (14,663 bits). The sign-off bench passed 16 of 16.

``.ci/run`` passed on a clean clone of f016085 in 27 minutes, beside this
run's ECO stage.

Run times
---------

Clock tree 7.2 min, global route 5.7 min, detailed route 22.7 min, routed
clock balancing 18.2 min in three rounds, ECO 51 min (28 of them in the
detailed route with its antenna rounds, 20 in the second electrical round),
final report 2 min, GDS merge 2.5 min, seal ring and fill 11.5 min. The first
ECO run, without the second round, took 28 min.

Open
----

* Flat skew within clk_core (0.712 ns at slow) and within clk_scan in shift
  (1.160 ns at slow, 0.733 ns typical), and the two hold misses above, stand
  in ``signoff/pending``.
* The chip has not been built with the pad-ring change of f016085.
