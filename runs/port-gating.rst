Run port-gating: the transmit-buffer store behind clock gates
=============================================================

Why the RTL changed
-------------------

Every register that held its value under an enable took the clock on each
cycle and reloaded itself through a hold mux. In each port that included the
transmit-buffer store, 216 entries of 9 bits on ``clk_core``, which took
9.13 mW in its flops and 6.94 mW of leaf buffers of the partition's 28.89 mW
at typical on its workload, although an entry is written once in about 7,300
cycles (run power-before, release 1.2). Commit 8c4505d gates the store by
entry, two ``clk_gate`` wrappers an entry, and the trials below set up the
partition's tree for it. The design plan's Power section describes the
result.

The trials ran on this machine in folders of their own, each starting from a
copy of release 1.3's partition build. Arrivals are those of the rising-edge
flops' clock pins, at the slow corner with the flow's own extraction
(``6_final.spef``). Sign-off figures
come from ``signoff run signoff/spw_port.toml`` in the same folder, with its
own ``--out``.

Trial 1: the tree builder behind the gates
------------------------------------------

With the flow's own tree arguments the tree builder took the 432 gates for
macro sinks, clustered them in fours over up to 1,406 um, and built an
H-tree of three ``buf_16`` behind every gate for its four or five flops::

    [INFO CTS-0011]  Clock net "clk_core" for macros has 433 sinks.
    [INFO CTS-0010]  Clock net "u_txbuf.g_row\[9\].g_column\[9\].g_used.clk_low" has 5 sinks.
    [INFO CTS-0018]     Created 3 clock buffers.

That is 1,296 clock buffers, and hold repair then added 1,130 cells against
349 in release 1.3. The run was stopped in detailed routing. ``CTS_ARGS`` now
gives the tree builder only the clock ports' nets (``-clk_nets``) and
clusters macro sinks like registers, so that each gate drives its flops.

Trials 2 to 4: balancing gated against ungated flops
----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 1b
     - Trial 2
     - Trial 3
     - Release 1.3
   * - behind each gate
     - nothing
     - ``buf_4`` at the flops' centre
     - ``buf_8`` beside the gate
     - no gates
   * - store flops, arrival (ns)
     - 1.130 to 1.589
     - 1.229 to 1.703
     - 1.193 to 1.390
     - 1.215 to 1.378
   * - other ``clk_core`` flops (ns)
     - 1.102 to 1.267
     - 1.384 to 1.563
     - 1.253 to 1.420
     - 1.213 to 1.375
   * - hold cells
     - 763
     - 992
     - 814
     - 349
   * - sign-off clock slew, typical
     - 393 ps, fail
     - pass
     - pass
     - pass
   * - sign-off setup, slow (ns)
     - -0.137
     - -0.190
     - -0.091
     - +0.455
   * - sign-off power (mW)
     - 12.615
     - 12.640
     - 12.634
     - 28.89

In trial 1b the gate drove its flops alone. An entry's bits lie in the read
selects of their own bit columns, so the flops behind one gate spread over
120 um in the median and up to 350 um, and the gate took 0.21 to 0.58 ns to
reach them. A buffer at the centre of the flops (trial 2) fixed the slew but
left the gate a single wire of up to 200 um, and the gated flops still spread
over 0.47 ns. Beside the gate (trial 3) the buffer drives those wires, and the
gated flops spread over 0.20 ns. From trial 2 on, the ``clk_core`` register
tree is delayed at its root until the ungated flops' mean arrival matches
the gated ones'.

The tree builder gives the receive SRAM's port B, alone on the ``clk_link``
macro tree, two buffers from the root. In trial 3 it arrived at 0.893 ns
against a ``clk_link`` mean of 1.467 ns, 0.57 ns ahead, where release 1.3
had 1.280 ns, 0.19 ns ahead. Two buffers beside the pin bring it to 1.311 ns
against 1.481 ns at the tree stage of release 1.4's build, and to 1.155 ns
against 1.473 ns once routed.

Setup at the receive buffer
---------------------------

Every trial missed sign-off setup at the slow corner on one path family,
from ``u_rxbuf.dout_low[0]`` through the ECC syndrome to ``u_rxbuf.queue*``.
The path drives 70 to 130 fF from single-strength cells (``dout_low[0]/Q``,
0.128 pF at 0.81 ns of slew), and the flow's own report read it +0.334 ns in
trial 3 where sign-off, at maximum RC, read -0.091 ns. Trial 3 had repaired
setup to 0.45 ns at the tree stage only, and global routing repaired to
0.1 ns. Release 1.4 repairs to 0.45 ns at every stage.

Other sign-off checks of trials 1b and 2
----------------------------------------

Every check but setup and, in 1b, clock slew passed in trial 1b's whole run,
among them gate-level simulation from three random starts and all ones,
equivalence, crossings, LVS, DRC-free routing, IR drop and the mutants. The
scan shift through the partition's chain (``scripts/scan_shift.sh``) passed
on trial 1b: 2,866 bits through 2,706 shift stages.

Chip trial
----------

The chip was built once on trial 1b's partition (release 1.3's chip flow
with the gate-aware scripts). The routed balancing settled at 4.258 to
4.516 ns with 1,444 cells (1,239 in release 1.3) against a target of
4.409 ns (4.278). ``scripts/flat_timing.sh`` at commit a7e3323 on it, at slow
unless marked:

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial
     - Release 1.3
   * - skew clk_core (ns)
     - 0.797, missed
     - 0.361
   * - skew clk_scan in shift (ns)
     - 0.807, missed
     - 0.593
   * - setup clk_link at ``spw_dout`` (ns)
     - -0.096
     - -0.038
   * - hold clk_cfg at fast (ns)
     - -0.061
     - -0.022
   * - enable checks at the gates
     - 1,728 of 1,728 in every session, setup +4.005 and hold +0.678 ns
     - no gates

The latest ``clk_core`` sinks were trial 1b's slowest gated flops and the
earliest the receive SRAMs' port B, both of which the partition of release
1.4 corrects. On release 1.3's layout, which has no gate, the new figures
fail with "no clock gate found", as they should.

The chip's ``scan_replace.tcl`` now exempts clock gates from its check for
flops without a scan twin and checks their test enable. Run on release 1.3's
synthesized chip with one gate added and its SCE left open, it stopped with
"clock gate bad_gate has its test enable on no net, not scan_en".
