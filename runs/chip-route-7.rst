Chip at 8.9 mm2, with clock balancing and an ECO stage on the routed database
===========================================================================

Runs: ``make -f flow/spw_router.mk chip-gds`` on the partition of run
port-route-7, in stages as below (flow of commits f47ee2e to f4b1d6b), then
``signoff run signoff/spw_router.toml -j 6 --record`` (pending items of
b59152a), ``make own-checks``, ``scripts/scan_shift.sh`` and
``signoff run signoff/spw_port.toml --release``; then the seal ring and fill
again with the GatPoly fill of 47b96b4, and a second whole sign-off run with
``--record``. Eight threads a stage unless noted.

Outline
-------

The outline goal of the locked limits (8,900,000 um2 of die) came in with this
run. The core keeps its width of 2,311.68 um and drops from 2,553.6 to 2,200.8
um, the least height at which the two partitions of a column still end below
the kept corner (about 20 um below it as built). The die is 3,037.44 x 2,926.56
um, 8,889,250 um2 against 9,960,859 in run chip-route-6.

The first global route on the new outline overflowed on 25 edges, all in the
packet memory's pair channels where the two columns of banks meet::

    Metal3          482393         79117           16.40%             2 /  0 /  9
    Metal5          813698         53421            6.57%             1 /  0 / 12
    [ERROR GRT-0116] Global routing finished with congestion.

The band had lost 118 um of height below the banks, and the channels' logic had
nowhere else to go. With 100.8 um channels in place of 84 um the route had no
overflow, and the detailed route ended with 0 violations in 9 min 53 s.
``scripts/check_chip_floorplan.tcl`` on the placed chip::

    outline: die 3037.44 x 2926.56 um, 8889250 um2 (goal 8900000)
    outline: u_port1 to the north band              19.88 um
    utilization north_band       62.2%  (790394 of 1271401 um2)
    utilization centre_column    38.4%  (188328 of 489975 um2)
    utilization channels          0.7%  (1842 of 276021 um2)
    utilization top              55.7%  (980564 um2 over the north band and centre column)

At the floorplan the top holds 958,961 um2 (54.4% of band and column). The
nine 256 x 48 SRAMs alone fill 50.2% of the band, so the band cannot come to
52% with the staging SRAM in it and the die within its goal.

Link inputs
-----------

In run chip-route-6 the hold repair after the clock tree put a 0.72 ns delay
cell on each ``spw_din`` between its pad and the partition, and flat timing
then missed setup on the receive clocks by 0.34 ns. The pad nets are now
``dont_touch`` for the flow's repairs (8e02ee5). The antenna diodes at the
partition pins then stopped global routing (ODB-0373, a connection to a
``dont_touch`` net), so the diode step lifts the flag for its own connection.
Flat timing of this run meets setup on ``rx_clk1`` to ``rx_clk4`` by 0.34 ns
and hold by 0.43 ns at slow. The hierarchical sign-off still reads hold short
at the four ``spw_din`` inputs (below).

Clock balancing on the routed database
--------------------------------------

Placement estimates at the clock tree stage differed from the routed and
extracted clock arrivals by branch. Per group of sinks, run chip-route-6
(slow corner, ``6_final.spef`` against the tree stage's estimates):

================= ================== ==================
Sinks             Estimate at CTS    Routed, mean change
================= ================== ==================
partition clk_core pins  2.94-3.03 ns  -0.94 ns
partition clk_link pins  2.48 ns       -0.18 ns
top registers            4.4-5.2 ns    -0.3 to -0.46 ns
SRAM clock pins          3.93-4.07 ns  -0.37 ns
================= ================== ==================

A balance made on the estimates therefore left the partitions' clk_core flops
about 0.6 ns before the top's in the flat timing. The ECO stage now starts with
``flow/spw_router/eco_clock.tcl``: on the slow extraction of the routed chip
the tree stage's delay cells become plain buffers, and each group of sinks on
one driver is padded at the driver's input (or behind a buffer of its own
where the driver feeds other branches too) to within 0.15 ns of the latest
sink of the three clocks::

    eco_clock: 51 delay cells of the clock tree stage made plain buffers
    eco_clock: 2903 sinks, arrival at slow 2.950 to 4.110 ns before balancing
    eco_clock: 171 groups split from a shared driver
    eco_clock: 286 early groups padded with 756 delay cells
    eco_clock: arrival at slow 3.740 to 4.110 ns after padding, before routing

Two attempts failed first. Removing the tree stage's delay cells stopped the
incremental global router (GRT-0703), so they are swapped for buffers instead.
An extraction in the same session left jogs in the wires at macro pins that
the detailed router refused (DRT-1010 on 119 nets over four attempts), so the
extraction runs in a session of its own.

ECO stage
---------

``flow/spw_router/eco.tcl`` then times each corner and mode in a session of its
own, buffers slew and capacitance misses (SRAM pins included), repairs setup,
adds hold delay cells and reroutes incrementally (4 threads). Its own
extraction, before and after (ns; slew and capacitance as slack)::

    corner mode        setup             hold              slew          cap (pF)
    slow   func     -0.319 ->  0.187   -0.334 -> -0.334   -0.899 ->  met   -0.064 -> met
    slow   shift     9.253 ->  9.253   -0.211 ->  0.169   -0.899 ->  met   -0.064 -> met
    typ    func      1.707 ->  1.707   -0.247 -> -0.247      met ->  met   -0.025 -> met
    typ    shift     9.073 ->  9.072   -0.203 ->  0.083      met ->  met   -0.025 -> met
    fast   func      1.882 ->  1.882   -0.192 -> -0.192      met ->  met      met -> met
    fast   shift     8.979 ->  8.979   -0.208 -> -0.051      met ->  met      met -> met
    eco: 106 cells added (20 buffers for slew and capacitance, 5 for setup, 73 delay cells after repair_timing)
    eco: detailed route ended with 0 violations

The hold left in func is the four ``spw_din`` inputs, where a delay cell would
take the flat setup. This run's ECO script still stopped on any negative
figure, so its database was taken from ``5_4_eco-failed.odb`` by hand; the
script of f4b1d6b writes the same database as ``5_route.odb`` and lists the
misses in ``reports/5_4_eco_misses.txt``.

Run times: placement 2.4 min, clock tree 2.5 min, global route 3.6 min,
detailed route 9.9 min, clock balancing with its reroute 6 min, ECO 12 min,
final report 1.1 min, seal ring and fill 6 min.

Flat timing and the project's own checks
-----------------------------------------

``make own-checks`` with the sign-off extraction of this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - setup, clk_core / clk_link / clk_cfg / rx_clk
     - +0.216 / +0.107 / +0.420 / +0.343
     - +2.906 / +2.413 / +4.029 / met
   * - recovery, clk_core
     - +0.168
     - met
   * - hold, func (clk_core / clk_link / clk_cfg)
     - +0.151 / +0.251 / +0.100
     - +0.031 / +0.111 / +0.002
   * - hold, shift (clk_scan)
     - -0.889
     - -0.483
   * - insertion, clk_core / clk_link / clk_cfg / clk_scan
     - 4.64 / 4.00 / 3.96 / 4.97 ns
     - 2.03 / 1.70 / 1.66 / 2.15 ns
   * - skew within clk_core / clk_link / clk_cfg
     - 1.675 / 0.602 / 0.272
     - 0.590 / 0.467 / 0.274
   * - skew clk_core to clk_link / clk_cfg
     - 0.901 / 0.245
     - 0.437 / 0.188
   * - Dout-Sout skew, same edge
     - 0.195 ns at most
     - 0.060 ns at most

Against run chip-route-6, setup went from -0.095 to +0.216 ns on clk_core and
from -0.34 to +0.34 ns on the receive clocks, and hold in func from -0.156 to
+0.100 ns at slow. Skew within clk_link and clk_cfg fell from 1.26 and 1.45 ns
to 0.60 and 0.27 ns, and from clk_core to clk_cfg from 0.83 to 0.25 ns.

The clk_core spread at slow comes from two kinds of pin. Over the registers
alone it is 0.63 ns (top flops 3.73 to 4.33 ns, partition flops 4.05 to 4.36
ns), but the top lockup latch ``scan_lockup_1`` arrives at 4.94 ns, and the
SRAM clock pins arrive up to 0.84 ns earlier than their planned 0.4 ns
(bank 4 at 2.87 ns). Both were measured by ``eco_clock.tcl`` on nets whose
parasitics the edits had dropped, and neither was corrected after the
reroute. The lockup latch also sets the worst clk_core to clk_link figure.

Hold in shift fails flat inside the partitions: ``u_rx_ds.activity_rise`` to
the first stage of ``u_disconnect.u_rise_sync`` (-0.889 ns at slow). In shift,
clk_scan reaches each partition's ``rx_clk`` pin through the receive-clock mux
beside the pads at about 1.8 ns, and its ``clk_core`` pin through the whole
clk_core tree at about 4.6 ns; the padding of this run moved the second later
still. The partition's own sign-off and the chip's hierarchical one see the
two pins separately and pass. The fix is a delay on clk_scan ahead of the four
receive-clock muxes, which only shift uses; it was not made in this run.

IR drop (``scripts/check_ir.sh``): chip grid 1.64% VDD and 1.34% VSS with the
partitions' current, partition 0.31% and 0.36%, 1.94% and 1.70% in all.
Cells as placed: 18,056 top and 79,680 in all; 14 SRAMs. The top-layer check
passes on the database and the GDS. The scan shift of all six chains passes
(14,663 bits compared, 5,574 shift cycles, 78 s).

Sign-off
--------

The first whole run (71 minutes, drc 56 of them) ended in SIGNOFF FAIL with
27 checks passed::

    PASS  electrical   19 of 19 items passed, 186 s
    OPEN  slack        32 of 36 items passed, 187 s
    OPEN  routing      5 of 6 items passed, 469 s
    PASS  lvs          26 of 26 items passed, 872 s
    PASS  ir           2 of 2 items passed, 887 s
    FAIL  drc          3 of 4 items passed, 3342 s
            fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
    PASS  goals        2 of 2 items passed, 0 s

Every slew and capacitance limit is met, the 913 minimum-area markers and the
metal density misses of run chip-route-6 are gone, the latch-up and front-end
rule sets pass, and the 634 pad-exit markers lie inside the kit's pad cells,
where sign-off does not count them. The slack items left are the four
``spw_din`` inputs (-0.334 ns at slow, -0.247 ns at typical, -0.192 ns at
fast) and three shift paths at fast (-0.051 ns); setup is +0.187 ns at slow.
Power on the workload is 164.5 mW at typical, the partitions at their own
28.89 mW each.

The smaller die had brought the GatPoly fill down: an own measure of the GDS
gave 14.48% GatPoly and 36.16% Activ. With 4.9 um GatPoly squares between the
Activ rows and 2 um GatPoly squares first in what is left (47b96b4) it gave
15.58% and 35.60%, and the second whole run, on that GDS, ended as follows.

::

    PASS  electrical   19 of 19 items passed
    OPEN  slack        32 of 36 items passed, 463 s
    OPEN  routing      5 of 6 items passed, 551 s
    PASS  lvs          26 of 26 items passed, 904 s
    PASS  drc          3 of 3 items passed, 3195 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN spw_router (not signed off): 28 passed; open: routing, slack

The run took 61 minutes with six jobs (drc 53 of them). The chip is not signed
off. What stays open is listed in ``signoff/pending``: hold at the four
``spw_din`` partition inputs and on three shift paths at fast, and the
routing top-layer item, which ``scripts/check_top_layer.tcl`` stands in for.

``.ci/run`` passed on clean clones of f4b1d6b and 47b96b4 in 17 and 19
minutes, beside this run's chip stages.

Not run on this layout: ``make signoff`` from a clean clone, and the chip's
``--release`` run, which cannot pass while items are open.
