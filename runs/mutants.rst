Surviving mutants
=================

Runs: ``signoff run signoff/spw_port.toml --only mutants`` and the same for
``signoff/spw_router.toml``, before and after the bench change of commit
a390d83, and again at 0d114eb with the same counts and survivors. The sign-off
tool plants each fault in a copy of the RTL and runs the benches of the
configuration.

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
   * - spw_port
     - 29 of 30 (all), 17 of 20 (control); survivors 13, 90, 92, 106
     - 29 of 30, 18 of 20; survivors 13, 90, 106
   * - spw_router
     - 30 of 30, 17 of 20; survivors 101, 102, 110
     - unchanged

Survivor 92 left the transmitter's line parity set across a link disable. If
the link stops after an odd number of bits, the first bit after the restart then
makes no edge and the first NULL ends at the seventh edge. The link partner now
checks that a start from quiet lines ends its first NULL at exactly the eighth
edge, and the LinkDisabled step of ``spw_port_tb +test=link_control`` stops the
link after an odd number of bits, which catches it.

The new check in the chip bench was not seen to fail, because no chip mutant
touches the line parity; it is the partner code that caught spw_port 92.

The other six survivors were then taken to formal equivalence checks. Five are
proved equivalent to the RTL. The sixth, spw_router 102, is not equivalent
within ``rmap_port0``, but the switch never drives port 0 in the way that would
show it, so it stays a survivor.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Fault
     - Outcome
   * - spw_port 13
     - the receive FIFO's ``rd_bin`` follows the synchronized write pointer in
       every cycle
     - proved, with the receive timing of the specification
   * - spw_port 90
     - ``null_sent`` not cleared on a disable
     - proved
   * - spw_port 106
     - the receiver's reset synchronizer stages cleared from ``rst_in_n`` in
       test_mode
     - proved for static ``test_mode``, scan shift not covered
   * - spw_router 101
     - ``tbl_ack_q`` never reset
     - proved
   * - spw_router 102
     - ``u_rmap_port0.u_sync_cfg.stage1`` stuck at 1
     - not equivalent alone, and not visible at the chip's pins
   * - spw_router 110
     - the ``blocked_age == 4`` term of the output timeout removed
     - proved, with a rule on ``sw_rx_valid`` read from the ports' RTL

The sign-off run still lists all six, since its own check did not show them
equivalent, and the bars are met with them.

Equivalence proofs
------------------

Each proved survivor is re-created as a patch of its RTL file in
``formal/mutants``, next to a miter that gives the patched copy and the RTL the
same inputs and asserts that every output is equal in every cycle. ``make
prove-mutants`` runs ``scripts/prove_mutants.sh``, which applies each patch to a
copy, renames its module and runs SymbiYosys on the miter. The script fails on
a counterexample, on an undecided or timed-out proof, and when a tool, a file or
a patch is missing.

Every miter starts with all its resets asserted in the first cycle, as at
power-up. Flops without a reset start from the same arbitrary values in both
copies. Both engines give unbounded proofs. ``abc pdr`` (property directed
reachability) finds an inductive invariant by itself, and ``smtbmc`` with Yices
proves the assertions by 3-induction. Where the mutant is equal only in the
surroundings the design gives it, those surroundings are either the RTL itself
or an assumption, and the table lists the assumptions.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Unit in the miter
     - Engine
     - Assumptions
     - Seconds, three runs
   * - spw_port 13
     - ``spw_rx_fifo`` with the receiver's ``rst_sync``, free ``rx_clk`` and
       ``clk_link``
     - ``abc pdr``
     - a ``clk_link`` rising edge between two ``rx_clk`` rising edges,
       ``rx_enable`` low for at least three ``clk_link`` edges, functional mode
     - 52 to 92
   * - spw_port 90
     - ``spw_tx`` behind ``spw_link_fsm`` and ``spw_credit``, other inputs free
     - ``abc pdr``
     - none, the 6.4 us and 12.8 us timer flags take any value
     - 19 to 59
   * - spw_port 106
     - ``rst_sync``
     - ``abc pdr``
     - ``test_mode`` static
     - 1 or less
   * - spw_router 101
     - ``rmap_target``, all inputs free
     - ``smtbmc``, 3-induction
     - ``test_mode`` static
     - 13 to 24
   * - spw_router 110
     - output 0 with ``sw_timeout``, and for the first run five ``sw_input``
       and ``sw_alloc``
     - ``abc pdr``, two runs
     - ``sw_rx_valid`` falls only after a take or for at least four cycles
     - 3 to 5, then 14 to 23

The whole script took between 1 min 56 s and 2 min 44 s on the shared machine.

In spw_port 13 the mutant's ``rd_bin`` is the synchronized write pointer of the
previous cycle. That equals the RTL's pointer as long as the synchronized write
pointer moves at most one step per ``clk_link`` cycle and the read side has
caught up before the receiver is enabled again. Bit edges can come 9.04 ns
apart, so rising edges of ``rx_clk`` are at least 18.08 ns apart, against a
``clk_link`` period of 15.036 ns. ErrorReset holds ``rx_enable`` low for 6.4 us,
where the proof needs three edges. Both assumptions matter. Without the first, a
bounded run finds a difference at step 20, with two tokens written in one
``clk_link`` cycle. With ``rx_enable`` low for a single edge it finds one at
step 16.

In spw_port 90 one link state machine and one credit counter drive both
transmitters, wired as in ``spw_port``. They read only flops of the RTL
transmitter, which the miter holds equal to the mutant's, so a second copy would
see the same values. The first character after ``tx_enable`` rises is chosen two
``clk_link`` edges later. The credit queue is still empty at that edge, so a
stale ``null_sent`` still sends a NULL.

spw_port 106 is proved with ``test_mode`` static, as the interfaces document
gives it under Partition ports. With ``test_mode`` high both copies pass
``test_rst_n`` straight through, and with it low they are the same logic. This
covers the function only.
In scan shift the mutant's stages would again be cleared from a scan flop, which
is the fault that ``scripts/scan_shift.sh`` found on the netlist before
8ebd57a. That script runs on the placed partition and not on mutants, so only
it would see this fault again.

For spw_router 101 the miter also asserts that every flop of the two copies is
equal, except ``tbl_ack_q`` while the target is in reset and in the cycle after
it. The command state machine is then in its header state and the bus idle,
which the miter asserts too, so ``bus_free`` and ``bus_ack`` are not read. With
these assertions 3-induction closes. The staging SRAM is a model whose read data
is a free input shared by both copies, and the miter asserts that both copies
drive the same SRAM pins. ``reply_address_byte`` reads past the end of
``reply_address`` while ``reply_count`` is 0 and ``reply_valid`` low. Those bits
are set to 0 in both copies, and any fixed choice gives the same result, since
both copies read them from equal flops. The proof needs no minimum length of a
``clk_cfg`` reset.

spw_router 110 takes two runs. The first shows that the RTL output, behind the
five switch inputs and the allocator wired as in ``sw_switch``, keeps
``blocked`` low for at least four ``clk_core`` cycles once it falls. The second
assumes that, leaves every other input of output 0 free, and proves the mutant
equal to the RTL with ``sw_timeout`` on a ``clk_cfg`` of a quarter of
``clk_core`` with aligned rising edges. The timer then samples every gap, so
``expired`` is clear for the first four cycles of each blocked period. The first
run rests on a rule at the port side of the switch that was read from the RTL
and not proved. A port drops ``sw_rx_valid`` only after a take (``spw_rxbuf``,
``rmap_port0``), or in a buffer reset, which ``SOFT_RESET`` holds for eight
``clk_cfg`` cycles. The miter lets it fall freely within three edges of a take
and otherwise only for four cycles or more. Without the gap assumption the
second run finds a difference at step 263, after the timer has expired once, and
without the port rule the first run fails at frame 14.

Survivor still open
-------------------

spw_router 102 is not equivalent, so there is no proof. With ``stage1`` stuck at
1, the ``clk_cfg`` side of both FIFOs in ``rmap_port0`` leaves reset one
``clk_cfg`` cycle early, while ``rmap_target`` leaves reset on its own
synchronizer as before. A bounded run of ``rmap_port0`` against the mutant, with
free inputs, found a difference at step 23. It was run by hand and is not part
of ``make prove-mutants``.

After a ``clk_cfg`` soft reset we count ``clk_core`` edges from the ``clk_cfg``
edge that releases ``rst_cfg_n`` (edge 0). The table gives what leaves reset at
each edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - RTL
     - Mutant
   * - 2
     - FIFO ``clk_core`` side
     - the same
   * - 3
     - ``fifo_live`` set, so a character can be pushed from edge 4
     - the same
   * - 4
     - nothing
     - FIFO ``clk_cfg`` side
   * - 8
     - FIFO ``clk_cfg`` side and ``rmap_target``
     - ``rmap_target``, and the FIFO's ``clk_cfg`` side reads the write pointer

The mutant therefore differs only when the write pointer has moved by edge 8,
that is when a command character was pushed at edges 4 to 8. Edge 8 is included
because ``clk_cfg`` comes from a flop on ``clk_core``, so in simulation the
``clk_cfg`` flops see a push made at the same ``clk_core`` edge. With nothing
pushed, the only difference is ``reply_ready`` rising one ``clk_cfg`` cycle
early, and ``rmap_target`` reads it only together with ``reply_valid``, which is
low at that time.

The switch cannot push that early. Before edge 4, ``sw_tx_ready`` of port 0 is
high only while the rest of a command open at the reset is being spilled. The
switch writes port 0 at most once in five cycles (``sw_output``), and a written
character is pushed two edges later, so the first character of the command
waiting behind the spilled one is pushed six edges after the spilled command's
end marker is captured (``tx_valid_q``). If that capture is at edge 2 or
earlier, neither the spill nor ``fifo_live`` holds ``sw_tx_ready`` at edge 3.
The output then sees port 0 drop and the waiting command is spilled whole,
without a reply, in the RTL and the mutant alike. If the capture is at edge 3
or later, the first push is at edge 9 or later. The earlier reading of the
switch, that the fault shows when a spilled command ends just before the
release, was one cycle out. A ``clk_core`` or pad reset resets the switch and
every port's buffers as well, so nothing reaches port 0 for much longer. Under
``test_mode`` both stages are bypassed.

Three checks, all run by hand and none of them kept in the project, support
this:

* A copy of the chip bench with probes inside ``rmap_port0`` made 1,350
  ``clk_cfg`` soft resets, each with a command sent to port 0 around the reset
  and a read of ``ID`` sent behind it. In 747 of them the first command was
  spilled through the reset, and its end marker was captured between edge -39
  and edge 347. Every push that followed such an end marker came exactly six
  edges after it. In the 280 with the capture at edge 1 or earlier nothing was
  pushed and the read got no reply. Over all 1,350 the earliest push was at
  edge 9, and the write pointer was never non-zero at the edge where the RTL
  FIFO's ``clk_cfg`` side leaves reset. The bench itself may not reach inside
  the chip, so it cannot carry these probes.
* A miter of ``rmap_port0`` and the mutant, both behind output 0 of the switch
  (five ``sw_input``, ``sw_alloc``, ``sw_output`` and ``sw_xbar`` wired as in
  ``sw_switch``), found no difference in 120 steps (60 ``clk_core`` cycles from
  power-up) with ``smtbmc``. It was run twice, with the ``clk_cfg`` flops
  sampling before the ``clk_core`` edge they share and after it, as in
  simulation. The link side of the switch
  inputs, the table, the other outputs, the timeout and both domain resets are
  free, with each reset released on its own clock and ``test_mode`` low.
  ``rmap_target`` is replaced by the rule that ``reply_valid`` stays low until
  one ``clk_cfg`` edge after its own release.
* The same miter fails at step 24 with a free writer at port 0. With the switch
  output writing once in four cycles (``free_wait`` loaded with 3), which is the
  limit that the interfaces document gives under Transmit side, it fails at
  step 56 with a push at edge 8. An unbounded run with ``abc pdr`` did not
  finish in 50 minutes.

By the reasoning above nothing at the pins can change, so no bench test can
catch 102, and none was written. The interfaces document gives no reply
latency, and the reset timing of ``rmap_port0`` and ``rmap_target`` against each
other could only be checked inside the chip. In simulation the fault would
become visible if the switch wrote port 0 every four cycles, which the interface
allows.

Unit testbench of rmap_port0
----------------------------

102 is now caught by a testbench of ``rmap_port0`` alone, ``rmap_port0_tb`` in
``tb/rmap_port0_tb.sv``. It drives the port from a switch writer and reader on
``clk_core`` and a stand-in for ``rmap_target`` on ``clk_cfg``. ``clk_cfg`` is
divided from ``clk_core`` by flops as in ``clk_rst_ctrl``, and each domain reset
is released through a ``rst_sync`` on its own clock. The stand-in takes its
reset as ``rmap_target`` does, from both domain resets through a ``rst_sync`` of
its own. The writer keeps only to the Transmit side rules of the interfaces
document (one write in four cycles, and only while ``sw_tx_ready`` is high and
``sw_tx_free`` is at least 2), so after a reset it writes as soon as the port
is ready, sooner than the switch can.

The bench checks that:

* every command and reply packet arrives whole and in order, where a packet in
  flight at a reset may be missing or whole, and a reply may also arrive as a
  prefix closed by EEP;
* ``sw_tx_free`` is at most 16, and 0 while ``sw_tx_ready`` is low;
* the port's ``clk_cfg`` side leaves a reset on the same ``clk_cfg`` edge as
  the target, so after an edge at which the target was still held,
  ``cmd_valid`` and ``reply_ready`` are low.

The last check is the one that sees 102. In the mutant ``reply_ready`` rises one
``clk_cfg`` edge early at every release of a reset, the power-up reset
included. After a ``clk_cfg`` reset with a write at the earliest cycle,
``cmd_valid`` rises early with it. The other checks were each seen to fail
once on a copy of ``rmap_port0`` with a fault of its own (a command bit
inverted, ``sw_tx_free`` left at 1 while not ready, and no EEP after a
``clk_cfg`` reset).

We applied 102 by hand to a copy of ``rmap_port0.v`` whose ``u_sync_cfg`` is a
copy of ``rst_sync`` with ``stage1`` tied to 1. Both copies were built with
Verilator 5.046 from ``rtl/lib/rst_sync.v``, ``rtl/top/rmap_port0.v``,
``tb/tb_pkg.sv`` and ``tb/rmap_port0_tb.sv`` (top ``rmap_port0_tb``,
``--timing``, ``--x-initial unique``) and run with ``+test=NAME`` and seeds 1 to
3. ``reset_cfg``, ``reset_core`` and ``reset_mixed`` each make 400 domain
resets, held for eight ``clk_cfg`` cycles as ``SOFT_RESET`` holds them.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL, seeds 1 to 3
     - Mutant 102, errors at seeds 1, 2, 3
   * - ``+test=stream``
     - PASS
     - FAIL, 1, 1, 1
   * - ``+test=reset_cfg``
     - PASS
     - FAIL, 383, 375, 371
   * - ``+test=reset_core``
     - PASS
     - FAIL, 387, 390, 389
   * - ``+test=reset_mixed``
     - PASS
     - FAIL, 390, 382, 373

The sign-off does not run this bench. Its ``[[extra_bench]]`` takes only
another bench of the chip top, with the design once as ``dut``, so the mutants
check still runs the chip bench alone. ``signoff run signoff/spw_router.toml
--only lock,design,bench,coverage,mutants`` on the current benches caught 30 of
30 and 17 of 20, and still lists 101, 102 and 110 as survivors. ``make
bench-units`` runs the bench, four tests at seeds 1 to 3, and is a step of
``make ci``. Given the mutant's two files in place of the RTL (``UNIT_RTL``),
it stopped at its first run, ``+test=stream`` at seed 1.

Checking the proofs
-------------------

Each proof was run once with a patch that is not equivalent, as
``scripts/prove_mutants.sh NAME=PATCH``. Every one was reported as not
equivalent, and the script exited with 1.

.. list-table::
   :header-rows: 1

   * - Proof
     - Patch
     - Result
   * - spw_port 13
     - ``rd_bin`` no longer follows the write pointer while the receiver is
       disabled
     - FAIL, 28 s
   * - spw_port 90
     - the fault of survivor 92, ``line_parity`` kept across a disable
     - FAIL, 5 s
   * - spw_port 106
     - ``test_mode`` stuck at 1 in ``stage_rst_n``
     - FAIL, 1 s
   * - spw_router 101
     - ``tbl_ack_q`` stuck at 0
     - FAIL, 3 s
   * - spw_router 110
     - ``blocked_age == 3'd3`` in place of ``3'd4``
     - first run PASS, second FAIL, 23 s

A missing patch, a patch of another file, and a ``PATH`` without ``sby`` each
ended the script with exit 2.

The proofs cover the RTL of each unit and not the netlists. The 106 proof leaves
out scan shift and the 13 proof test mode, and the port rule of the 110 proof
was read, not proved.
