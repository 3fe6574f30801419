Run pins-level: partition clock pins held level
===============================================

Cause
-----

Release 1.4 balanced the chip's clocks to 4.586 ns at slow and missed flat
hold at fast inside ``u_port2``. Both came from how the chip counted a
partition's clock pins. Each pin counted as its arrival plus that clock's
insertion in the partition's slow view, 1.112 ns for ``clk_core`` and 1.379
and 1.360 ns for ``clk_link`` and ``clk_cfg`` (the midpoints of the view's
shortest and longest tree paths). The routed balancing then put the
``clk_core`` pin about 0.27 ns after the other two, behind up to five delay
cells, while the partition's sign-off times those pins level with only
0.15 ns of hold uncertainty between the clocks. At fast the flat analysis
showed the ``u_port2`` pins like this (release 1.4)::

    clk_cfg   clock_split_2047053/X  16.148 ns (falling edge, at 15.036 ns)
    clk_core  clock_split_1967021/X  16.490 ns (rising edge, at 15.036 ns)
    u_port2/u_txbuf.store[29][1]$_DFF_P_/SCD   -0.067 (VIOLATED)

and in shift the ``clk_link`` pin came 0.45 ns ahead of the ``clk_core``
pin, so ``u_txbuf.rd_seq[1]`` to ``sw_tx_free[1]``, 0.270 ns in the
partition's own shift sign-off, missed by 0.017 ns. The pins' trees in the
partition agreed with the flat analysis to 0.008 ns. The checked pin of the
first path is ``SCD``. Its Liberty hold arc has no ``when`` or
``sdf_cond`` in any corner, so ``scan_en`` held at 0 leaves it in both
levels' sign-off and in the flat check alike, and it is met, not cut.

The partition's own trees were part of it. ``clk_link`` was balanced to the
``clk_core`` mean and overshot by a buffer, so its flops came 0.13 ns after
the ``clk_core`` flops once routed, and the view's ``clk_link`` insertion set
the chip's target.

Fix
---

- Partition (``flow/spw_port/post_cts.tcl``): the ``clk_link`` and
  ``clk_cfg`` roots get buffers only while the last step still fits below
  the ``clk_core`` mean less 0.05 ns, the estimate's bias against the routed
  layout. The receive SRAM's port B, which is on ``clk_core``, is brought to
  the ``clk_core`` mean, where it was measured against ``clk_link``.
- Partition constraints: hold uncertainty between its three clocks 0.16 ns,
  from the bound below (design plan, Partition clock pins).
- Chip (``flow/spw_router/clock_lib.tcl``, ``post_cts.tcl``,
  ``eco_clock.tcl``): the three pins of a partition count with one
  insertion, the largest in its view, so the 0.10 ns window binds the pins.
  In shift the ``clk_link`` and ``clk_cfg`` pins are brought level with the
  ``clk_core`` pin (lead 0, was -0.15 ns against the flops). After the last
  round the stage checks the pins at fast in func.

Trials
------

Both ran in a trial build folder, started from a copy of release
1.4's build, the partition to its views and the chip to GDS. The sign-off
slack, power and parasitics runs went to ``build/trial/signoff/LEVEL``, and
``scripts/flat_timing.sh`` to ``build/trial/flat_CORNER``, with the sign-off
extractions of both levels. Trial 1's folders are kept under
``build/trial/run1``.

Trial 1 had the partition and chip changes but port B still measured against
``clk_link``. Port B then came 0.39 ns ahead of the ``clk_core`` mean and
was the earliest ``clk_core`` sink of the chip, so the flat ``clk_core``
skew at slow rose to 0.743 ns and ``clk_scan``'s to 0.764 ns, against
0.7 ns. Trial 2 is the committed flow.

Trial 2 stopped at the end of the routed balancing, on the check of the pins
at fast that this change adds::

    eco_clock: settled ... target 4.014 ns at slow, 177 groups split, 530 padding cells, 28 shift delay cells
    eco_clock: partition pins' rising edges at slow in func spread over (ns): u_port1 0.083, u_port2 0.037, u_port3 0.095, u_port4 0.023
    Error: eco_clock: partition pins more than 0.10 ns apart at fast in u_port1, u_port3: u_port1 0.137,
      clk_core after the falling edges 0.097 and 0.124; ... u_port3 0.130, clk_core after the falling edges 0.111 and 0.086

Every pin was within the 0.10 ns window at slow, and up to 0.06 ns further
apart at fast, so the window at slow does not bound the fast offsets. The
same check passes on trial 1's pin file (0.061 to 0.079 ns, lags up to
0.064 ns) and fails on release 1.4's (0.155 to 0.209 ns).

Partition
---------

Routed partition at slow, flow extraction, latest arrival of the rising-edge
flops' clock pins (ns), and the slow view's shortest and longest tree paths:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Release 1.4
     - Trial 1
     - Trial 2
   * - store flops, behind the gates
     - 1.191 to 1.390
     - 1.188 to 1.401
     - 1.194 to 1.414
   * - other ``clk_core`` flops
     - 1.233 to 1.412
     - 1.252 to 1.418
     - 1.249 to 1.421
   * - ``clk_link`` flops
     - 1.454 to 1.498
     - 1.083 to 1.241
     - 1.083 to 1.237
   * - ``clk_cfg`` flops
     - 1.443 to 1.453
     - 1.313 to 1.322
     - 1.313 to 1.321
   * - receive SRAM, A (``clk_link``) and B (``clk_core``)
     - 1.438 and 1.155
     - 1.183 and 0.892
     - 1.177 and 1.307
   * - view, ``clk_core`` pin
     - 0.991 to 1.232
     - 0.741 to 1.236
     - 1.032 to 1.243
   * - view, ``clk_link`` pin
     - 1.351 to 1.408
     - 1.013 to 1.164
     - 1.013 to 1.160
   * - view, ``clk_cfg`` pin
     - 1.355 to 1.365
     - 1.232 to 1.240
     - 1.232 to 1.239
   * - sign-off setup, hold at slow and fast
     - +0.469, +0.072
     - +0.465, +0.119
     - +0.466, +0.113
   * - power on the workload (mW)
     - 12.585
     - 12.626
     - 12.652

The partition's ``clocks`` check passed in both trials (19 of 19).

Chip
----

Trial 1 is the only one that reached GDS, so its figures stand for the
change:

=============================================== =========== =========
Figure                                          Release 1.4 Trial 1
=============================================== =========== =========
routed balancing target at slow (ns)            4.586       3.966
cells added by the routed balancing             1,574       859
top's clock power (mW), sign-off figure         25.09       22.27
sign-off setup, func slow (ns)                  +0.065      +0.171
sign-off hold, fast (ns)                        +0.052      +0.052
=============================================== =========== =========

Trial 2's balancing added 735 cells to a target of 4.014 ns before its check
stopped it. The clock power is the sign-off's ``clock_power_mw``.
``scripts/power_groups.py`` stopped on its total, because the partial run
(``--only slack,parasitics,power``) counted no partition power (49.96 mW
against 100.46 mW with the partitions' own runs).

Flat timing, trial 1, worst hold (ns):

============ ======== ======== ======== ====================
Group        slow     typ      fast     fast, release 1.4
============ ======== ======== ======== ====================
clk_core     +0.201   +0.105   +0.030   -0.067
clk_link     +0.338   +0.220   +0.128   +0.106
clk_cfg      +0.141   +0.075   +0.040   +0.046
rx_clk1-4    +0.192   +0.085   +0.026   +0.029
clk_scan     +0.141   +0.075   +0.014   -0.017
============ ======== ======== ======== ====================

Flat setup at slow met in every group (``clk_cfg`` +0.019 ns, -0.099 in
release 1.4). The flat skew missed at slow: ``clk_core`` 0.743 ns and
``clk_scan`` 0.764 ns against 0.7 ns, from port B as above, which trial 2
fixes in the partition but did not carry to a flat run.

Against the 0.03 ns reserve at fast, func has only paths between flops of
one receive clock inside a partition under it (0.026 to 0.030 ns, such as
``u_rx_fifo.store[2][8]`` to ``store[5][8]``), which need none. Shift has
three top paths under it, from ``u_rmap_target.bus_address[3]`` to
``u_pktmem.req_addr_q[3]`` at +0.014 ns and two at +0.021 and +0.027 ns.
The chip's sign-off reads the first at +0.062 ns, so the flat and the
sign-off models of that top path disagree by 0.048 ns. On trial 2's settled
balancing, before the ECO stage, ``u_port3``'s ``rd_gray`` paths into its
receive synchronizers came to +0.004 to +0.014 ns in shift.

Open
----

- The routed balancing holds the pins to 0.10 ns at slow only. At fast they
  reached 0.137 ns in trial 2. Either the balancing must pad the pins on
  their fast offsets too, or the partition's hold uncertainty must cover the
  fast spread (about 0.20 ns), with a partition run before the chip.
- The flat skew with port B fixed, the chip to GDS on trial 2's partition,
  and the flat and sign-off runs after it were not run.
- The shift top paths under the reserve, and the rd_gray paths of trial 2,
  are not met with the 0.03 ns reserve.
