Chip bench from an all-ones start
=================================

Run: ``signoff run signoff/spw_router.toml --only lock,design,bench`` at commit
0d114eb, then the twelve runs of the bench program it built, each again with
``+verilator+rand+reset+1``. The same twelve runs were made on a build that
differs only in ``rst_sync``, taken as it was before 8ebd57a. Then
``scripts/xcheck_reset.sh`` from three starts, on the RTL of 0d114eb and with
replaced files.

The design is not at fault. Every domain is held in reset from an all-ones
start, and the failures came from how Verilator starts an edge-triggered reset.

In ``clk_rst_ctrl`` each domain synchronizer is cleared by an expression such as
``rst_pad_n && !soft_core``. From all ones the seven soft-reset hold flops start
at 1, so that net is low from time 0, and ``rst_n`` falling at 1 ns leaves it
low. On silicon the clear of the synchronizer flops is a level, so the domain is
in reset at once. The RTL models the clear with ``negedge``, which needs the net
to fall. Verilator copies every trigger before its first settle and compares
against that copy. A named net starts at the ``+verilator+rand+reset`` value (1
here), so when the settle drives it to 0 the edge is seen. A net that Verilator
makes for an expression on a port (``__Vcellinp``) starts at 0 whatever the
option says, so no edge is seen. The synchronizer then keeps its power-up 1 and
its domain runs from all ones without a reset.

Before 8ebd57a, ``rst_sync`` was triggered on its ``rst_in_n`` port, and
Verilator used such a temporary for every synchronizer fed by an expression.
Since 8ebd57a it is triggered on the internal ``stage_rst_n``, which the bench's
build keeps as a named net, so the edge is seen. Lines from the generated model
(names shortened) and from the bench:

.. code-block:: text

   rst_sync before 8ebd57a
     __Vtrigprevexpr_..._u_clk_rst_ctrl.__Vcellinp__u_sync_core__rst_in_n__0 = ..._u_clk_rst_ctrl.__Vcellinp__u_sync_core__rst_in_n;
     ..._u_clk_rst_ctrl.__Vcellinp__u_sync_core__rst_in_n = 0;
     ..._u_clk_rst_ctrl.u_sync_core.stage2 = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 7564167429137818344ull);
   rst_sync of 0d114eb
     ..._u_clk_rst_ctrl.g_port[2].u_sync_link.stage_rst_n = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 2135334274963957492ull);

   test=workload, rst_sync before 8ebd57a, all ones
     67679.6 ns: ERROR: links not in Run after 60000 ns: 0000
     1029679.6 ns: ERROR: packet 00001000 from port 1 to port 2 lost
   test=routing, same build
     120979.6 ns: ERROR: after power-up: ECC_PKTMEM bad0bad0, ECC_TABLES bad0bad0, expected 0

``reset_pad`` passed even on the old build, because it begins in test mode,
where every domain reset follows ``rst_n`` directly. That clears the soft-reset
hold flops, so the pad reset that follows falls at every synchronizer.

Four-state check
----------------

In Icarus every net is X until it is first driven, so the same net falls from X
to 0 and the synchronizers clear. The four-state reset check now runs from an X
start, as before, and from all ones and all zeros. For the two-valued starts a
small VPI task (``$start_state``) sets every reg and memory word of the chip at
0.5 ns. ``rst_n`` then falls at 1 ns and rises at 200 ns, as the pad reset of
the plan (section "Resets") is asserted at once and released through each
domain's synchronizer. Just before the release the check reads all 24 domain
resets: ``rst_init_n``, ``pad_cfg_n``, the three top domains, the twelve port
domains, the two ``rmap_port0`` FIFO resets, the RMAP target's combined reset
and the four receiver resets. Each must be a known 0. After the release no
``spw_dout``, ``spw_sout`` or ``scan_out`` bit may be unknown, and the links must
give at least 32 edges.

========================================== ============= ======================
Check                                      0d114eb       ``rst_sync`` before
                                                         8ebd57a
========================================== ============= ======================
bench, 12 runs from all ones (Verilator)   12 pass       1 pass (``reset_pad``)
bench, 12 runs from zeros (Verilator)      12 pass       12 pass
reset check from X (Icarus)                pass          pass
reset check from all ones (Icarus)         pass          pass
reset check from all zeros (Icarus)        pass          pass
========================================== ============= ======================

Each pass of the reset check read 2913 output samples, none unknown, and 92 link
edges. ``$start_state`` set 1212 regs and 5466 memory words.

The script's new failures were each seen once on a bad input:

============================================== ============================== ====
Input                                          Result                         Exit
============================================== ============================== ====
``rst_sync`` with a synchronous clear          17 resets X from X, 17 at 1    1
                                               from all ones, zeros pass
``spw_tx`` with ``spw_sout`` X while disabled  2582 of 2913 samples unknown   1
                                               from every start
``clk_xor`` with ``$finish`` at 5 us           no verdict from any start      2
no ``iverilog-vpi`` on the path                not found                      2
a ``cc`` that refuses to compile               ``start_state`` not built      2
============================================== ============================== ====

With the synchronous clear, the ``clk_link`` and ``clk_cfg`` synchronizers never
clear, because those clocks are stopped while ``rst_init_n`` is low. From zeros
they start asserted, which is why that start passes.

``signoff run signoff/spw_router.toml --only lock,design,bench`` passed again
after these changes.

Open
----

The bench passes from all ones only because Verilator keeps ``stage_rst_n`` as
a named net. In a build of the same RTL under a small probe testbench that reads
internal nets, Verilator again triggered the port synchronizers on temporaries,
and ``port_rst_link_n[4:1]`` never fell from all ones. A change to the RTL or to
Verilator can bring the failures back with no fault in the design.

The note on all-ones failures among the open items of the Pomeroy-RTR overview
describes the RTL before 8ebd57a. At 0d114eb every bench run passes from all
ones.

The four-state check passes every flop through X, and it still models each
clear as an edge. Whether a clear that is already low when a flop powers up
would act is a question for the gate-level runs, which were not part of this
work. Setting the
divider flops also gives ``clk_link`` and ``clk_cfg`` one rising edge at 0.5 ns.
The receiver resets are checked as asserted but not as released, since the
check's lines stay quiet. The check now needs a C compiler for its VPI task.
