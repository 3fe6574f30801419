Run power-before: where the power goes without clock gates
==========================================================

Commit: 43b8e14 (release 1.2). Nothing was built or run again. Every figure
below comes from the sign-off power results of the whole build of run
release-1.2, at typical (1.20 V, 25 C) on each level's ``test=workload``,
read by ``scripts/power_groups.py``. The script ran on that build as

::

    scripts/power_groups.py build spw_port --gate u_txbuf.store:9
    scripts/power_groups.py build spw_router --gate u_rmap_port0.cmd_mem:9 \
        --gate u_rmap_port0.reply_mem:9 --gate u_pktmem.scrub_fix:32 \
        --gate u_pktmem.mem_rdata:32 --gate u_rmap_target.reply_address:96 \
        --gate u_tc_ctrl.pending_data:8

and once more at the top with ``--gate-enabled --keep u_cfg_regs --keep
u_rmap_target.u_staging --keep u_switch.u_alloc`` for the ceiling of the
top. Each run takes about 3 s.

The sign-off's own lines, from its ``report.json`` of each level:

::

    spw_port    power, total: 28.89 mW on the run test=workload, mode func, corner typ_1p20V_25C
    spw_router  power, total: 164.7 mW on the run test=workload, mode func, corner typ_1p20V_25C
    spw_router  power, note:  each spw_port counts with the 28.89 mW of its own run

Method
------

The sign-off writes one row per instance (``power/instances.tsv``: internal,
switching and leakage power) and lists its clock and sequential groups in
``power/clocks.log``. The script adds the rows up to the sign-off's total
(28.890 mW and 164.668 mW) and its clock group to the sign-off's
``clock_power_mw`` (15.453 mW and 21.428 mW), and stops if either misses by
more than 0.005 mW. It reads the final netlist (``layout/final.v``) for the
connections, the activity (``activity/activity.tcl``) and the Liberty files
that the power run read.

- Clock network: the sign-off's clock group, split into leaf drivers (a
  driver with register loads), the tree's dummy loads (``clkload*``, no load
  of their own) and the upper tree. The nine clock pads of the chip are in
  its pad group, as in the sign-off.
- Clock pins: a row gives an instance's total only. The clock pin's share of
  a flop is taken from the Liberty as the timer weighs it: every internal
  power group of ``CLK`` at the probability of its ``when`` from the
  activity, a group without ``when`` in full, at the least slew of the
  tables. On the 2,109 flops whose Q barely moves this gives 9.678 mW against
  their reported 9.669 mW of internal power, so the estimate is within 0.1%.
  It is capped at each flop's internal power.
- Flops with an enable: Yosys names each flop after its register and the
  cell it inferred, and ``$_DFFE_``, ``$_SDFFCE_`` and the like mark a flop
  whose always block holds it under an enable, mapped as a scan flop behind
  a hold mux. Every such flop was checked in the netlist: its own Q reaches
  its D within eight levels of logic, except ``u_cfg_regs.reg_ack`` at the
  top, which still counts as enabled. The check finds 43 more flops in the
  partition and 76 at the top with Q in their D's cone and no enable
  (counters and state registers, whose hold is part of their next-state
  logic). They count as flops without an enable.
- Hold mux: the cells on a path from a flop's Q back to its D.
- Leaf share: a leaf driver's power, with the dummy loads on its net, split
  equally over the net's loads, and summed over the registers that take it.

Partition
---------

====================================== ====== =========
Group                                  Cells  mW
====================================== ====== =========
clock network                          781    15.453
(leaf drivers)                         413    (9.589)
(dummy loads)                          187    (0.644)
(upper tree)                           181    (5.219)
flops with an enable                   2,373  10.425
(of which ``u_txbuf.store``)           1,944  (9.129)
flops without, and 3 lockup latches    336    1.415
receive-buffer SRAM                    1      1.310
rest (logic, delays, ties, fillers)    76,908 0.286
total                                  80,399 28.890
====================================== ====== =========

Of the registers' 11.840 mW, 11.565 mW are their clock pins, and 9.089 mW of
the leaf drivers and dummy loads serve the registers and the SRAM. The hold
muxes of all enabled flops come to 0.058 mW (5,040 cells), and those of the
store (3,888 cells) to 0.001 mW, since its data rarely moves.

Enabled registers by power (mW):

============================= ===== ======= ========== ========== ========
Register                      Flops Flops   Clock pins Leaf share Hold mux
============================= ===== ======= ========== ========== ========
``u_txbuf.store``             1,944 9.129   9.127      6.937      0.001
``u_txbuf.pick``              63    0.151   0.147      0.113      0.001
``u_rx_fifo.store``           80    0.092   0.089      0.110      0.001
``u_disconnect.quiet``        7     0.049   0.039      0.031      0.003
``u_rxbuf.u_scrub.fix_high``  9     0.049   0.041      0.033      0.002
``u_tx.shift``                14    0.048   0.036      0.024      0.002
``u_rxbuf.queue2``            9     0.047   0.047      0.030      0.000
``u_rxbuf.u_scrub.fix_low``   9     0.047   0.041      0.055      0.002
``u_rxbuf.queue0``            9     0.047   0.044      0.029      0.001
``u_rxbuf.queue1``            9     0.047   0.047      0.030      0.000
============================= ===== ======= ========== ========== ========

Write rate of the transmit buffer
---------------------------------

The partition's figure stands in the chip's, so we compared how often each
workload writes the store. Each write is one ``clk_core`` cycle of
``sw_tx_valid`` at the partition's pin, so the write rate is that pin's duty
in each level's activity. The partition bench's log agrees: ``written 2224``
in 564.9 us is 3.94 million writes a second, as is half the pin's
transition density (7.88 million a second). No bench was run again.

=============================== ============== ================ ==============
Workload                        clk_core       Writes per cycle Cycles between
                                cycles                          writes to an
                                                                entry
=============================== ============== ================ ==============
``spw_port_tb``                 75,142         0.0296           7,300
``spw_router_tb``, ``u_port1``  75,854         0.0411           5,300
``spw_router_tb``, other ports  75,854         0.0396           5,500
=============================== ============== ================ ==============

The chip's workload writes each transmit buffer 34 to 39% more often. Per
entry the enable is still asserted in fewer than 2 cycles in 10,000, and a
write costs the gated store about 0.5 pJ (nine clock pins, two gate outputs
and their nets for one cycle), under 3 uW at the chip's rate, so the
difference does not show in the figures below.

Bound on gating the store
-------------------------

The gate is the kit's ``sg13g2_slgcp_1``. Its clock pin takes 0.00761 and
0.00752 pJ a rising and a falling edge at 18.6 ps, whatever the enable, so
at ``clk_core`` (266.0 million edges a second) it draws 2.012 uW, and it
leaks 0.4 nW. Its output moves only when enabled. ``sg13g2_lgcp_1`` takes
0.00730 and 0.00878 pJ, 2.14 uW. The kit's Liberty and the copy that the
sign-off read (revision 0.1.3) hold the same power tables for both cells.
The mean leaf share of a ``clk_core`` load in the partition is 3.681 uW,
and each gate is charged one.

::

    216 entries x 2 gates (5 + 4 bits)          = 432 gates
    clock pins of the 1,944 store flops           9.127 mW
    their leaf share                            + 6.937 mW
    their hold muxes                            + 0.001 mW
    432 x (2.012 + 0.0004 + 3.681) uW           - 2.460 mW
    bound                                       = 13.605 mW, 47% of 28.890

After gating the partition would draw at most 15.285 mW: about 10.98 mW of
clock network (15.453 - 6.937 + 2.460), 2.71 mW of flops, 1.31 mW of SRAM
and 0.29 mW of other cells. The bound takes the enables as never asserted and
the upper tree (5.219 mW) as unchanged.

Chip top
--------

The chip's 164.668 mW are 49.110 mW of top cells and 4 x 28.890 = 115.558 mW
of partitions. The sign-off's macro figure, 116.965 mW, holds the partitions
and the top's ten SRAMs (1.407 mW). The chip's clock figure, 21.428 mW, is
the top's own tree of 1,826 cells, and the partitions' trees are inside
their 28.890 mW. Both statements hold as given.

====================================== ======= =========
Group of the top                       Cells   mW
====================================== ======= =========
clock network                          1,826   21.428
(leaf drivers)                         508     (6.827)
(dummy loads)                          230     (0.886)
(upper tree, balancing cells included) 1,088   (13.715)
flops with an enable                   1,956   5.441
flops without, and 2 lockup latches    927     4.772
SRAMs                                  10      1.407
pads                                   49      15.872
rest                                   194,567 0.189
top cells                              199,339 49.110
partitions, at their own runs          4       115.558
chip                                           164.668
====================================== ======= =========

Top registers by unit:

========================================== ===== ======= ====== ==========
Unit                                       Flops Enabled mW     Enabled mW
========================================== ===== ======= ====== ==========
packet memory control (``u_pktmem``)       622   98      3.476  0.557
switch inputs, outputs, crossbar, timeouts 497   320     2.241  1.350
RMAP port 0 FIFOs                          354   320     1.319  1.175
route table                                162   79      0.944  0.453
configuration registers and counters       510   496     0.734  0.714
RMAP target                                464   434     0.666  0.623
switch grant (``u_switch.u_alloc``)        40    30      0.227  0.169
clock and reset control                    64    28      0.181  0.040
RMAP staging                               97    89      0.144  0.128
time-codes                                 49    44      0.141  0.127
event stretchers                           18    18      0.105  0.105
scan output stages and lockups             6     0       0.036  0.000
total                                      2,883 1,956   10.213 5.441
========================================== ===== ======= ====== ==========

The packet memory's largest group has no enable: the 312 flops that take the
eight banks' ``DOUT`` every cycle draw 1.711 mW.

Bound on gating at the top (mW):

=============================== ===== ======= ===== ========== ========== ========== =======
Register                        Flops Enables Gates Clock pins Leaf share Gates cost Saving
=============================== ===== ======= ===== ========== ========== ========== =======
``u_rmap_port0.cmd_mem``        144   16      32    0.824      0.441      0.177      1.089
``u_rmap_port0.reply_mem``      144   16      32    0.207      0.131      0.045      0.293
``u_pktmem.scrub_fix``          32    1       4     0.184      0.112      0.022      0.274
``u_pktmem.mem_rdata``          32    1       4     0.184      0.106      0.022      0.268
``u_rmap_target.reply_address`` 96    1       12    0.138      0.081      0.017      0.202
``u_tc_ctrl.pending_data``      32    4       4     0.092      0.098      0.016      0.174
total                           480   39      88    1.629      0.969      0.299      2.300
=============================== ===== ======= ===== ========== ========== ========== =======

The hold muxes of these groups round to 0.000 mW. Gating every enabled
register of the top except the configuration registers, the staging and the
allocator, with one enable per register where the RTL was not read, gives a
ceiling of 5.978 mW with 284 gates. Of the 3.678 mW beyond the table, the
switch inputs (0.814), the RMAP target's other registers (0.710), the route
table (0.589), the crossbar (0.352) and the switch outputs (0.350) are the
largest.

SRAM clocks
-----------

The SRAMs' Liberty gives no clock power with MEN, WEN and REN all low, but
0.30 to 0.50 pJ a rising edge with MEN low and one of REN and WEN high. The
wrappers drive REN as the inverse of the write, and port A of the receive
buffer only writes, so its WEN stays high. The clock-pin power computed from
the Liberty and the activity matches each SRAM's row (0.077 against 0.078 mW
for a bank).

===================================== ========== ============= ============
SRAM clock pin                        Duty of    Clock pin     With MEN low
                                      MEN        (mW)          (mW)
===================================== ========== ============= ============
receive buffer, A (``clk_link``)      0.085      0.220         0.031
receive buffer, B (``clk_core``)      0.292      1.039         0.028
packet memory, banks 0 to 3, each     0.007      0.077         0.044
packet memory, banks 4 to 7, each     0.003      0.061 - 0.063 0.044
staging (``clk_cfg``)                 0.343      0.435         0.007
routing table                         0.203      0.413         0.032
===================================== ========== ============= ============

With MEN low the top's SRAMs take 0.389 mW and each receive buffer 0.059 mW.
A gate on each SRAM clock, at 5.5 to 5.7 uW with its leaf share on
``clk_core``, would save about 0.34 mW at the top and 0.05 mW in each
partition, 0.54 mW in the chip.

Expected figures
----------------

====================== ======== =========== ==========
Level                  Now (mW) Saving (mW) After (mW)
====================== ======== =========== ==========
``spw_port``           28.890   13.605      15.285
top cells              49.110   2.300       46.810
chip                   164.668  56.720      107.948
====================== ======== =========== ==========

The chip's saving is 4 x 13.605 + 2.300 mW, since each partition counts at
its own run.

What was not measured
---------------------

- No gate was placed and no level was rebuilt, so the timing of the gated
  enables, the hold of the store behind its gates and the tree that the
  builder would make are not known. The upper levels of the trees are taken
  as unchanged.
- The enables of the top's groups were not measured, so their bound takes
  them as never asserted. Only the store's write rate was read.
- The sign-off's activity has no glitches, and neither have these figures.
- Slews were not read. Clock pins and gates are taken at the least slew of
  their tables, which the quiet flops bear out to 0.1%.
- The flops' figures are as the timer counts them. It adds the clock-pin
  table of ``sdfrbpq_1`` that has no ``when`` to the conditional ones, so a
  store flop's clock pin counts 4.3 to 4.8 uW at ``clk_core`` against 2.9 uW
  for that table alone. The bound follows the sign-off.

The script was seen to fail. On a copy of the partition's results with
``instances.tsv`` removed, with its ``leakage_w`` column cut, with one value
replaced by text, and with a ``GROUP combinational`` line added to
``clocks.log``, it stopped with exit 1 and these messages:

::

    power_groups: missing file: .../signoff/spw_port/power/instances.tsv
    power_groups: .../signoff/spw_port/power/instances.tsv: missing column leakage_w
    power_groups: .../signoff/spw_port/power/instances.tsv:1000: unparsed line
    power_groups: .../signoff/spw_port/power/clocks.log:101: unparsed line
