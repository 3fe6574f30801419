Revision 0x02 in metal, the first build
=======================================

The first build of revision 0x02 (``CONTROL[3]``, the routing table's write
protection, and ``ID`` 0x52545202) on release 1.5's routed database, on
2026-12-24. The base is the build of run release-1.5 (a clean clone of
489d145), linked in as ``build/``: ``make views`` on the working tree found
every stage of both levels current by its hashes and wrote only the views
again, so the base database is the one that release 1.5 signed off.

The patched copy
----------------

``eco/rtl.patch`` changes ``cfg_regs`` (the register, its read-back and
revision 0x02), ``rmap_target`` (status 10 for a protected write or
read-modify-write, judged with the address checks) and ``spw_router`` (the
one wire between them). Its synthesis with the base's settings took 17
seconds. ``eco/bench.patch`` adds fourteen named checks to the chip bench's
``rmap``, ``ecc``, ``reset_core``, ``reset_cfg`` and ``reset_pad`` runs, and
the model gained revision 2 with cases of its own (``tests/cases/rmap_rev2.hex``).

=============================== ==============================================
Check on the patched copy       Result
=============================== ==============================================
bench, 12 runs                  pass; each new check fails on the base RTL
                                or on a planted fault
coverage                        98.2% of lines and 97.0% of branches;
                                ``cfg_regs`` 100% and 100%, ``rmap_target``
                                98.2% and 95.0%
mutants                         30 of 30 and 16 of 20; the survivors are the
                                base's four faults, proved or caught again on
                                the patched copy (``make prove-mutants-rev2``,
                                ``make bench-units``)
=============================== ==============================================

The ECO stage
-------------

``flow/spw_router_rev2/eco.tcl`` was brought up in six runs on the same
base. The first complete run left the new nets without wires, because
``global_route -start_incremental`` came after the edits and the global
router never saw them, and one rerouted net broke the antenna rule. Both
were fixed before the trials below.

===== ============================================ ========= ======== ==========
Trial Change                                       New wire  Metal5   Nets that
                                                   (um)      (um2)    differ
===== ============================================ ========= ======== ==========
1     cells placed from their inputs first, a       4,278     \-       \-
      spare diode on each input over 300 um from
      its driver
2     chains laid from their ends back to the       3,121     35.3     \-
      taps
3     Metal5 without capacity in the global route   3,116     30.8     74
4     every other net held as special wires, and    \-        \-       \-
      Metal5 closed by an obstruction
5     trial 3, nets taken in the order of their     3,116     30.8     74
      names
6     trial 5, nets left without a load kept        3,109     30.8     74
      unrouted, no diode rule
===== ============================================ ========= ======== ==========

In trial 1 the ``nand2`` of the RMAP target's check went to group 7, halfway
to the register file, with a 754 um wire from ``address[17]`` and 621 um to
the ``a21o``. Laying each chain from the pin that it takes over moved it to
group 4, by the RMAP target, and left one long wire, the 688 um from the
``buf_4`` to that ``nand2``, which takes the group's diode.

Trial 4 held every other routed net as fixed special wiring so that the
router could move no neighbour. The router then left eight Metal2 violations
at the spare pins::

    [INFO DRT-0199]   Number of violations = 8.
    Viol/Layer      Metal2
    Metal Spacing        1
    Short                7
    [ERROR DRT-0300] Preferred access point is not found

So the router must be free to move neighbours, and trial 5 is trial 3 with
the touched nets in a fixed order, since their order had followed the
addresses of the database objects. It gave the same 74 nets as trial 3. Of
those, 31 are the touched nets and 43 are neighbours, 23 of them clock nets
whose tapered pin stubs the router drew again. Metal5 and Via4 change by 30.8
um2 and 0.51 um2 on four nets: the router used Metal5 for the new
``rev2_net_protect_next`` and three neighbours although the global route gave
it no capacity.

Sign-off of trial 5 failed on one goal besides the top-layer row::

    FAIL  goals        5 of 6 items passed, 0 s
            fail cells_removed: 4 (at most 0)

The stage had removed the nets of the two tie cells that ``spare_flop0`` no
longer uses and of the two revision cells left without a load, and a cell
with no net is missing from the netlist that sign-off compares, although it
is still placed (``frozen`` passed 7 of 7). Trial 6 keeps those nets with
only their driver and without wire, special for the reroute so that the
router does not stop on them (DRT-0222). An edit in the same run also lost
the rule that put a spare diode on each patch input over 300 um from its
driver. Without it the one long wire, 678 um from the ``buf_4`` to the
``nand2`` by the RMAP target, passes ``check_antennas`` and the sign-off's
antenna check, so the rule was not put back: the stage fixes an antenna
violation only where one is found, and stops on it. The 74 nets that differ
from the base are the same as in trials 3 and 5.

From ``reports/6_eco_patch.txt`` of trial 6::

    CONTROL[3]: spare_flop0, 235.1 um from the CONTROL flops' centre
    CONTROL[3] reset: net2394 of the tree of rst_cfg_n, its driver 28.4 um away
    Revision bit 0: from u_high to u_low
    Revision bit 1: from u_low to u_high
    Net spare_flop0_data_tie_net has no load left and keeps only its driver
    nets_rerouted: 31 touched by the patch
    detailed route violations: 0
    check_antennas: 0 nets break the rule

The stream and the masks
------------------------

``flow/spw_router_rev2/stream.py`` took the seal ring, the Activ and GatPoly
fill and the TopMetal fill from release 1.5's stream and drew the Metal1 to
Metal5 fill again. ``scripts/compare_masks.py`` then compared the two chip
streams (260 s)::

    masks that differ: Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
    must equal Activ, GatPoly, NWell, pSD, Cont, SalBlock, ThickGateOx, Passiv, EXTBlock, TopVia1, TopMetal1, TopVia2, TopMetal2: passed

The seal ring (EdgeSeal) is equal too. With the base's own flow stream as the
change, the script gives a stream equal to release 1.5's on every layer.

Timing against the base
-----------------------

Flat timing of both builds, with the sign-off extraction of each, compared
by ``scripts/compare_flat.py``. The change's run holds flat hold to 0 ns
(``FLAT_HOLD_RESERVE=0``) and passes all 368 figures.

=========================================== ========== ==========
Figure (flat)                               Release    Revision
                                            1.5        0x02
=========================================== ========== ==========
hold outside a partition, fast, func        +0.050     +0.048
hold outside a partition, fast, shift       +0.050     +0.046
setup clk_core, slow                        +0.072     +0.074
recovery into ``u_pktmem.dout[28]``, slow   +0.022     +0.023
recovery, flops on ``net2394``, slow        +25.733    +25.660
removal, flops on ``net2394``, slow         +2.894     +2.962
``spare_flop0`` (``CONTROL[3]``) recovery   \-         +25.785
and removal, slow                                      and +2.825
skew clk_cfg, slow                          0.269      0.270
insertion clk_cfg, fast                     1.644      1.639
largest move of a clock sink                \-         0.009
=========================================== ========== ==========

The change used 0.002 ns of the 0.03 ns hold reserve in functional mode and
0.004 ns in shift. 648 to 1,046 clk_cfg sinks and 327 clk_core sinks moved,
none by more than 9 ps.
The largest move of any endpoint at slow is the clk_link recovery into
``u_port3``'s transmit buffer, from +1.598 to +1.573 ns, on a reset net among
the rerouted neighbours.

Sign-off
--------

``signoff run signoff/spw_router_rev2.toml --record`` on trial 6 (06:40 to
07:37)::

    PASS  frozen       7 of 7 items passed, 136 s
    PASS  equiv        6 of 6 items passed, 250 s
    OPEN  routing      5 of 6 items passed, 503 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF OPEN spw_router_rev2 (not signed off): 30 passed; open: routing; not applicable: rebuilt, faults, record

The open row is the top-layer row, with the chip's ``tool:`` reason. The
record was written, not compared (15 figures in ``runs/signoff.csv``). The
``frozen`` figures are 0 cells added, removed, resized or moved, and 70 nets
rerouted (``rerouted.py`` counts 74, with the four nets that kept only their
driver).

================================== ================ ================
Sign-off figure                    Release 1.5      Revision 0x02
================================== ================ ================
setup, slow (recovery into         +0.0228          +0.0229
``u_pktmem.dout[28]``)
setup, slow, data paths            +0.0724          +0.0742
setup, typical and fast            +0.864, +0.315   +0.864, +0.315
hold, fast, func                   +0.0503          +0.0483
removal, fast, func                +0.0487          +0.0497
hold, fast, shift                  +0.0503          +0.0463
power on the workload              100.991 mW       100.992 mW
top clock power                    22.802 mW        22.802 mW
cell area                          391,916 um2      391,916 um2
wire length                        1,728,733 um     1,730,617 um
IR drop                            0.691%           0.691%
================================== ================ ================

The release 1.5 column is its own run (release-1.5) on the same base
database. The change's own checks (``make -f flow/spw_router_rev2.mk
rev2-own-checks``, ten minutes, exit 0) all pass: scan shift through six chains
(14,702 bits, the same 2,715 shifts a chain, ``spare_flop0`` still in its
chain), the four-state reset check on the patched RTL from X, ones and
zeros, flat timing (368 figures) with hold held at 0 ns, the top layer, and
IR drop (0.976% at the chip, 1.173% across the levels). The change's views
were written and checked by ``make -f flow/spw_router_rev2.mk rev2-views``
on trial 6's database, and the partition's LEF, Liberty and netlist there
equal release 1.5's byte for byte. On the base, ``make views`` and ``make
own-checks`` passed again with the scripts as changed for the revision (the
view and IR checks now read the included configuration file).

Not done
--------

Release 1.6 itself is not made: no content build from the release commit
and no clean clone of it have run. ``make signoff`` did not run as one
target here; its parts for the change ran as the targets listed above.
