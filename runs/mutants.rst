Surviving mutants
=================

The sign-off plants one fault at a time in a copy of the RTL and runs the
benches of the configuration, and a fault is caught when a run fails or
hangs. ``make mutants`` runs the draw of both levels: 30 mutants over all
modules and 20 more in control logic. The draw follows the text of each
expression, so an RTL change renumbers it (commit 4665ea4 renumbered the
chip's), and this record names every survivor by its fault. The names are
those of the proofs in ``formal/mutants`` and of the tests that catch them.

Release 1.5
-----------

Release 1.4 left four survivors unanswered while its testbench was locked:
``rxbuf_write_inverted``, ``rd_sync_stage1_never_reset`` and
``dout_scrub_never_reset`` in the partition, and
``rx_shown_valid_never_reset`` in the chip's ``u_port2``. A new set of trials
in ``spw_port_tb +test=cutoff`` now catches the first, and the three faults
that drop a reset are proved equivalent. No bench run was added, so each
level still has twelve.

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - Release 1.4 benches
     - Commit 13bd87c
   * - spw_port
     - mutants, all
     - 27 of 30
     - 27 of 30
   * - spw_port
     - mutants, control
     - 17 of 20
     - 18 of 20
   * - spw_port
     - lines, branches
     - 98.8%, 97.3%
     - 98.8%, 97.3%
   * - spw_router
     - mutants, all
     - 30 of 30
     - 30 of 30
   * - spw_router
     - mutants, control
     - 16 of 20
     - 16 of 20
   * - spw_router
     - lines, branches
     - 98.3%, 97.1%
     - 98.3%, 97.1%

The first column is run release-1.4 (``build/signoff/spw_port`` and
``spw_router`` of that build), and ``signoff run --only coverage,mutants`` on
commit 4665ea4 gave the same figures and survivors. The second is ``make
mutants`` on commit 13bd87c, in ``build/ci/spw_port.mutants`` and
``build/ci/spw_router.mutants``. The later commits change only the proofs
and the documents, and ``make mutants`` repeated on commit d8822f6 gave the
same figures and survivors, which those folders now hold. ``make
bench-port``, ``bench-router`` and ``bench-units`` passed on that commit, and
so did ``make prove-mutants``, in 2 min 34 s. The sign-off's own prover tried none of the survivors,
because the design holds a cell it cannot model, so its count still
includes the proved ones. From the partition's run, with the draw's number
of the fault that the new trials catch:

::

    PASS  mutants      2 of 2 items passed, 101 s
    all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    96,control,caught,test=cutoff,"rtl/port/spw_rxbuf.v:90: u_rxbuf.write
        inverted as the condition of 'if (write) begin', in the logic of
        u_rxbuf.a_high"

.. list-table::
   :header-rows: 1

   * - Survivor
     - Level, draw
     - Fault
     - Answer
   * - ``rd_sync_stage1_never_reset``
     - spw_port, all
     - ``u_rx_fifo.g_sync[0].u_rd_sync.stage1`` never reset
     - proved, functional mode
   * - ``rd_bin_always_follows``
     - spw_port, all
     - ``u_link_fsm.rx_enable`` stuck at 0 in the logic of ``u_rx_fifo.rd_bin``
     - proved, functional mode
   * - ``dout_scrub_never_reset``
     - spw_port, all
     - ``u_rxbuf.dout_scrub`` never reset
     - proved
   * - ``null_sent_kept_on_disable``
     - spw_port, control
     - ``u_link_fsm.tx_enable`` stuck at 1 in the logic of ``u_tx.null_sent``
     - proved
   * - ``rx_reset_stages_ignore_test_mode``
     - spw_port, control
     - ``u_rx_ds.u_rst_sync.test_mode`` stuck at 0 in ``stage_rst_n``
     - proved for static ``test_mode``
   * - ``rx_shown_valid_never_reset``
     - spw_router, control
     - ``u_port2.rx_shown_valid`` never reset
     - proved, with ``sw_rx_ready`` from a flop reset with the switch
   * - ``tbl_ack_q_never_reset``
     - spw_router, control
     - ``u_rmap_target.tbl_ack_q`` never reset
     - proved
   * - ``rmap_port0_cfg_sync_stuck_high``
     - spw_router, control
     - ``u_rmap_port0.u_sync_cfg.stage1`` stuck at 1
     - caught by ``make bench-units``
   * - ``timeout_age_ignored``
     - spw_router, control
     - ``blocked_age == 3'd4`` stuck at 1 in ``u_switch.g_output[0].u_output.timed_out``
     - proved, with a rule on ``sw_rx_valid``

The inverted receive-buffer write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rxbuf_write_inverted`` inverts ``write`` as the condition of the update of
``u_rxbuf.a_high``, the half of the SRAM word that port A writes. ``a_high``
then follows ``wr_position[0]`` in the cycles without a write and holds in
the cycles with one, which gives the same value as long as every write
follows a cycle without one. Two writes in consecutive ``clk_link`` cycles
happen only when the link leaves Run in the cycle after a data character is
written, so that the EEP closing the packet follows at once. A data
character takes ten ``clk_link`` cycles on the line, and a parity error in
the character after it put the EEP three cycles after the write in
``+test=cutoff``. Of the causes of leaving Run, only LinkDisabled can come
closer.

The LinkDisabled sweep of ``spw_port_tb +test=link_control`` moves the
disable in 5 ns steps across a character, but the request passes the
port's ``clk_cfg`` flop and two ``clk_link`` flops, so ``link_run`` falls
only on ``clk_link`` edges that carry a ``clk_cfg`` edge. The partner's bit
is one ``clk_link`` period, so every character of a run is written on the
same ``clk_link`` parity, which the restart before each trial sets. A probe
in a copy of the bench showed that the sweep's 30 trials put the EEP 2, 4,
5, 6, 7, 8, 9 or 10 cycles after the last write at seeds 1 to 3, never 1, so
the fault was never exercised. Where it would have been, half the cases
would still pass: when the EEP belongs in the low half of the next word, the
fault writes it into the high half and the switch reads the low half's old
content instead. In this run that is the SRAM's random power-up content,
which decodes as an uncorrectable character, and so as EEP, about half the
time. That looks like a clean cut.

The new trials (``cut_phases``, at the end of ``+test=cutoff``) time the
disable from the cycle in which the cut packet's first character shows at
the switch, and hold the partner back one ``clk_link`` cycle (``pause_ns``)
where a trial needs the other parity. Ten trials put the EEP 1 to 10 cycles
after the last write, each once, and they run from an even and from an odd
buffer position, so that one of the two cases with the EEP right after the
write has it in the same word as the character before. There the fault
overwrites that character with the EEP and the switch then reads a stray
character, whatever the SRAM held. Each cut must give exactly one EEP, and a
short packet sent after it must arrive whole with nothing in front.

.. list-table::
   :header-rows: 1

   * - Trials
     - Cycles from the last write to the EEP, seeds 1 to 3
     - Fault applied by hand to ``spw_rxbuf.v``
   * - ``+test=link_control``, 30 LinkDisabled trials
     - 2 to 10, never 1
     - passes
   * - ``+test=cutoff``, 20 new trials
     - 1 to 10, each twice
     - fails at seeds 1, 2 and 3

At seed 1 the first trial with one cycle, whose EEP belonged in the low
half of a word, passed because the old half decoded as EEP, and the second
failed with two EEPs in a row at the switch. At seeds 2 and 3 the first
already failed, on a packet that arrived with a stray character in front.
The RTL passes both runs at all three seeds, so the case shows no fault of
the design. The runs were made with Verilator 5.046 from copies of the
committed bench, with flops starting from all ones at seed 1 and from random
values at seeds 2 and 3 (``+verilator+rand+reset`` 1 and 2).

The trials depend on cycle timing, so ``+test=cutoff`` was also run by hand
on release 1.4's synthesized and final partition netlists, whose RTL is
unchanged since, from all ones and from three random starts as the
sign-off's gatesim runs it. All eight runs passed. The sign-off's own
gatesim check was not run.

The never-reset faults
~~~~~~~~~~~~~~~~~~~~~~

All three drop the asynchronous reset of a flop whose readers are reset
with it, and what the flop carries out of a reset reaches no output. The
proofs are in ``make prove-mutants``, and each failed once on a patch that
is not equivalent (see Checking the proofs).

``rd_sync_stage1_never_reset`` leaves the first stage of bit 0 of the read
pointer's synchronizer into ``rx_clk`` without reset, so it samples
``rd_gray[0]`` at every ``rx_clk`` edge, in reset too. It differs from the
RTL's stage only until the first ``rx_clk`` edge after the receiver reset
ends, when the second stage may take a stale bit for one edge. That bit
reaches nothing but the full flag, which then also compares bits 3 and 2 of
the synchronized read pointer, still 0 from reset, with a write pointer at
most one step from 0, so the flag stays low. The proof needs no minimum time
in ErrorReset: the miter's ``rx_enable`` is a ``clk_link`` flop of a free
input.

``dout_scrub_never_reset`` drops the reset of the tag that tells the
scrubber its read is in ``dout``. Only the scrubber reads it, and only in its
wait step. A reset puts the scrubber in its read step, the first
``clk_core`` edge after the release takes it to the wait step at the
soonest, and at that edge the tag takes ``sram_scrub``, which the reset held
at 0. The proof needs no rule on the clocks or on the length of a reset. As
for ``tbl_ack_q_never_reset``, the miter asserts that every other flop of
the two copies is equal, and that the tags differ only in the scrubber's
read step with ``sram_scrub`` low, which lets induction close in seconds.
``abc pdr`` proved the miter without those assertions too, in 686 s.

``rx_shown_valid_never_reset`` drops the reset of the flop that records
``sw_rx_valid`` as the switch saw it. ``rx_take_valid`` and ``rx_take`` are
still reset with the switch, and ``rx_taken`` needs both, so a stale value
matters only if the switch launches a take in the cycle in which its own
reset ends. In the chip ``sw_rx_ready`` is a flop of ``sw_input`` that the
same reset clears, so it cannot. The miter holds ``spw_port`` twice with
every submodule as a stub whose outputs are free inputs shared by both
copies, and asserts that both copies drive every stub alike. With
``sw_rx_ready`` free it fails at step 2, a take in the first cycle after the
switch's reset. The partition's own draw has no such mutant.

Commit a390d83: the line parity kept across a disable
------------------------------------------------------

Runs: ``signoff run signoff/spw_port.toml --only mutants`` and the same for
``signoff/spw_router.toml``, before and after the bench change of commit
a390d83, and again at 0d114eb with the same counts and survivors.

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
   * - spw_port
     - 29 of 30 (all), 17 of 20 (control); survivors
       ``rd_bin_always_follows``, ``null_sent_kept_on_disable``,
       ``line_parity_kept_on_disable``, ``rx_reset_stages_ignore_test_mode``
     - 29 of 30, 18 of 20; the same less ``line_parity_kept_on_disable``
   * - spw_router
     - 30 of 30, 17 of 20; survivors ``tbl_ack_q_never_reset``,
       ``rmap_port0_cfg_sync_stuck_high``, ``timeout_age_ignored``
     - unchanged

``line_parity_kept_on_disable`` left the transmitter's line parity set across
a link disable. If the link stops after an odd number of bits, the first bit
after the restart then makes no edge and the first NULL ends at the seventh
edge. The link partner now checks that a start from quiet lines ends its first
NULL at exactly the eighth edge, and the LinkDisabled step of ``spw_port_tb
+test=link_control`` stops the link after an odd number of bits, which catches
it.

The new check in the chip bench was not seen to fail, because no chip mutant
touches the line parity. It is the partner code that caught the fault in the
partition.

The other six survivors were then taken to formal equivalence checks. Five are
proved equivalent to the RTL. The sixth, ``rmap_port0_cfg_sync_stuck_high``,
is not equivalent within ``rmap_port0``, but the switch never drives port 0 in
the way that would show it.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Fault
     - Outcome
   * - ``rd_bin_always_follows``
     - the receive FIFO's ``rd_bin`` follows the synchronized write pointer in
       every cycle
     - proved, with the receive timing of the specification
   * - ``null_sent_kept_on_disable``
     - ``null_sent`` not cleared on a disable
     - proved
   * - ``rx_reset_stages_ignore_test_mode``
     - the receiver's reset synchronizer stages cleared from ``rst_in_n`` in
       test_mode
     - proved for static ``test_mode``, scan shift not covered
   * - ``tbl_ack_q_never_reset``
     - ``tbl_ack_q`` never reset
     - proved
   * - ``rmap_port0_cfg_sync_stuck_high``
     - ``u_rmap_port0.u_sync_cfg.stage1`` stuck at 1
     - not equivalent alone, and not visible at the chip's pins
   * - ``timeout_age_ignored``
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
     - Seconds
   * - ``rd_bin_always_follows``
     - ``spw_rx_fifo`` with the receiver's ``rst_sync``, free ``rx_clk`` and
       ``clk_link``
     - ``abc pdr``
     - a ``clk_link`` rising edge between two ``rx_clk`` rising edges,
       ``rx_enable`` low for at least three ``clk_link`` edges, functional mode
     - 52 to 92
   * - ``null_sent_kept_on_disable``
     - ``spw_tx`` behind ``spw_link_fsm`` and ``spw_credit``, other inputs free
     - ``abc pdr``
     - none, the 6.4 us and 12.8 us timer flags take any value
     - 19 to 59
   * - ``rx_reset_stages_ignore_test_mode``
     - ``rst_sync``
     - ``abc pdr``
     - ``test_mode`` static
     - 1 or less
   * - ``tbl_ack_q_never_reset``
     - ``rmap_target``, all inputs free
     - ``smtbmc``, 3-induction
     - ``test_mode`` static
     - 13 to 24
   * - ``timeout_age_ignored``
     - output 0 with ``sw_timeout``, and for the first run five ``sw_input``
       and ``sw_alloc``
     - ``abc pdr``, two runs
     - ``sw_rx_valid`` falls only after a take or for at least four cycles
     - 3 to 5, then 14 to 23
   * - ``rd_sync_stage1_never_reset``
     - ``spw_rx_fifo`` with the receiver's ``rst_sync``, free ``rx_clk`` and
       ``clk_link``
     - ``abc pdr``
     - functional mode
     - 12 and 10
   * - ``dout_scrub_never_reset``
     - ``spw_rxbuf`` with ``spw_scrub``, all inputs and both clocks free, one
       SRAM read port shared
     - ``smtbmc``, 16-induction
     - none
     - 4 and 4
   * - ``rx_shown_valid_never_reset``
     - ``spw_port`` with a stub for each submodule, all inputs and clocks
       free
     - ``abc pdr``
     - ``sw_rx_ready`` from a flop reset with ``rst_switch_n``
     - 1 or less

The seconds of the first five rows are from three runs of release 1.4's
script, and those of the new rows from two runs on commit a7c118e. ``make
prove-mutants`` on that commit passed all nine runs in 2 min 5 s:

::

    rd_bin_always_follows                    PASS        46 s  proved
    null_sent_kept_on_disable                PASS        29 s  proved
    rx_reset_stages_ignore_test_mode         PASS         0 s  proved
    rd_sync_stage1_never_reset               PASS        10 s  proved
    dout_scrub_never_reset                   PASS         4 s  proved
    tbl_ack_q_never_reset                    PASS        12 s  proved
    timeout_age_ignored:environment          PASS         3 s  proved
    timeout_age_ignored:equivalence          PASS        20 s  proved
    rx_shown_valid_never_reset               PASS         0 s  proved
    prove_mutants: PASS (9 runs, logs in build/prove_mutants)

In ``rd_bin_always_follows`` the mutant's ``rd_bin`` is the synchronized write pointer of the
previous cycle. That equals the RTL's pointer as long as the synchronized write
pointer moves at most one step per ``clk_link`` cycle and the read side has
caught up before the receiver is enabled again. Bit edges can come 9.04 ns
apart, so rising edges of ``rx_clk`` are at least 18.08 ns apart, against a
``clk_link`` period of 15.036 ns. ErrorReset holds ``rx_enable`` low for 6.4 us,
where the proof needs three edges. Both assumptions matter. Without the first, a
bounded run finds a difference at step 20, with two tokens written in one
``clk_link`` cycle. With ``rx_enable`` low for a single edge it finds one at
step 16.

In ``null_sent_kept_on_disable`` one link state machine and one credit counter drive both
transmitters, wired as in ``spw_port``. They read only flops of the RTL
transmitter, which the miter holds equal to the mutant's, so a second copy would
see the same values. The first character after ``tx_enable`` rises is chosen two
``clk_link`` edges later. The credit queue is still empty at that edge, so a
stale ``null_sent`` still sends a NULL.

``rx_reset_stages_ignore_test_mode`` is proved with ``test_mode`` static, as the interfaces document
gives it under Partition ports. With ``test_mode`` high both copies pass
``test_rst_n`` straight through, and with it low they are the same logic. This
covers the function only.
In scan shift the mutant's stages would again be cleared from a scan flop, which
is the fault that ``scripts/scan_shift.sh`` found on the netlist before
8ebd57a. That script runs on the placed partition and not on mutants, so only
it would see this fault again.

For ``tbl_ack_q_never_reset`` the miter also asserts that every flop of the two copies is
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

``timeout_age_ignored`` takes two runs. The first shows that the RTL output, behind the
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

The rmap_port0 clk_cfg synchronizer stuck at 1
----------------------------------------------

``rmap_port0_cfg_sync_stuck_high`` is not equivalent, so there is no proof. With ``stage1`` stuck at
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
catch it, and none was written. The interfaces document gives no reply
latency, and the reset timing of ``rmap_port0`` and ``rmap_target`` against each
other could only be checked inside the chip. In simulation the fault would
become visible if the switch wrote port 0 every four cycles, which the interface
allows.

Unit testbench of rmap_port0
----------------------------

The fault is now caught by a testbench of ``rmap_port0`` alone, ``rmap_port0_tb`` in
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

The last check is the one that sees the fault. In the mutant ``reply_ready`` rises one
``clk_cfg`` edge early at every release of a reset, the power-up reset
included. After a ``clk_cfg`` reset with a write at the earliest cycle,
``cmd_valid`` rises early with it. The other checks were each seen to fail
once on a copy of ``rmap_port0`` with a fault of its own (a command bit
inverted, ``sw_tx_free`` left at 1 while not ready, and no EEP after a
``clk_cfg`` reset).

We applied the fault by hand to a copy of ``rmap_port0.v`` whose ``u_sync_cfg`` is a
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
     - Fault applied, errors at seeds 1, 2, 3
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
30 and 17 of 20, and still lists ``tbl_ack_q_never_reset``,
``rmap_port0_cfg_sync_stuck_high`` and ``timeout_age_ignored`` as survivors. ``make
bench-units`` runs the bench, four tests at seeds 1 to 3, and is a step of
``make ci``. Given the mutant's two files in place of the RTL (``UNIT_RTL``),
it stopped at its first run, ``+test=stream`` at seed 1.

Checking the proofs
-------------------

Each proof was run once with a patch that is not equivalent, as
``scripts/prove_mutants.sh NAME=PATCH``, after the proofs were renamed
(commit 13bd87c), and the two proofs whose miters changed after that were
run again with theirs (commits 4334e91 and a7c118e). Every one was reported
as not equivalent, and the script exited with 1. Each patch changes one line of the RTL file in the proof's
miter, and the first five are those with which the proofs were first seen
to fail, under their old numbers.

.. list-table::
   :header-rows: 1

   * - Proof
     - Patch
     - Result
   * - ``rd_bin_always_follows``
     - ``rd_bin`` no longer follows the write pointer while the receiver is
       disabled
     - FAIL, 21 s
   * - ``null_sent_kept_on_disable``
     - ``line_parity`` kept across a disable (``line_parity_kept_on_disable``)
     - FAIL, 4 s
   * - ``rx_reset_stages_ignore_test_mode``
     - ``test_mode`` stuck at 1 in ``stage_rst_n``
     - FAIL, under 1 s
   * - ``rd_sync_stage1_never_reset``
     - the unreset ``stage1`` of bit 0 stuck at 1
     - FAIL, 9 s
   * - ``dout_scrub_never_reset``
     - ``dout_scrub`` takes ``sram_read`` in place of ``sram_scrub``
     - FAIL, 2 s, at step 7
   * - ``tbl_ack_q_never_reset``
     - ``tbl_ack_q`` stuck at 0
     - FAIL, 2 s
   * - ``timeout_age_ignored``
     - ``blocked_age == 3'd3`` in place of ``3'd4``
     - first run PASS, second FAIL, 21 s
   * - ``rx_shown_valid_never_reset``
     - the unreset ``rx_shown_valid`` stuck at 1
     - FAIL, 1 s

Before the renaming, a missing patch, a patch of another file, and a
``PATH`` without ``sby`` each ended the script with exit 2.

The proofs cover the RTL of each unit and not the netlists.
``rx_reset_stages_ignore_test_mode`` leaves out scan shift,
``rd_bin_always_follows`` and ``rd_sync_stage1_never_reset`` leave out test
mode, the port rule of ``timeout_age_ignored`` was read and not proved, and
so was the rule on ``sw_rx_ready`` of ``rx_shown_valid_never_reset``, which
follows from ``sw_input`` and the wiring of ``spw_router``.

Revision 0x02
-------------

``signoff run signoff/spw_router_rev2.toml --only coverage,mutants`` drew the
chip's mutants on the patched copy (run release-1.6-eco): 30 of 30 and 16 of
20, with the same four survivors as the base. Each is answered again on the
patched copy. ``make prove-mutants-rev2`` runs the proofs with
``PROVE_RTL=build/spw_router_rev2/src``, where the miter of
``tbl_ack_q_never_reset`` drives the new ``cfg_table_protect`` of both copies
from one free input (``read_slang`` now fails on an input left open).

.. list-table::
   :header-rows: 1

   * - Survivor
     - Answer on the patched copy
   * - ``u_rmap_target.tbl_ack_q`` never reset
     - ``tbl_ack_q_never_reset`` proved, 23 s (``rmap_target.v`` is patched)
   * - ``u_port2.rx_shown_valid`` never reset
     - ``rx_shown_valid_never_reset`` proved, 1 s (file unchanged)
   * - ``blocked_age == 3'd4`` stuck at 1
     - ``timeout_age_ignored`` proved in both tasks (file unchanged)
   * - ``u_rmap_port0.u_sync_cfg.stage1`` stuck at 1
     - caught by ``make bench-units`` (files unchanged)

Seen to fail: a mutant patch that also drops the reset of
``evt_header_crc`` gives FAIL in 2 s, and one that ignores
``cfg_table_protect`` in the mutant copy is undecided at depth 3 (counted as
a failure) and fails at step 18 of a bounded check of depth 30.
