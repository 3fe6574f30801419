Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
were given only the requirements and the plan. They worked concrete cases
through it and reported only faults they could show. The plan was then fixed.
A second reading of the plan against the requirements found four more cases
(S1 to S4). Every finding below is covered by a bench run, a model or a flow run,
named by its bench and plusargs or by its script.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - After reset the transmitter sent NULLs at 66.5 Mb/s. A partner limited to
       20 Mb/s never saw a NULL and never connected, because ECSS-E-ST-50-12C
       requires (10 +/- 1) Mb/s until Run.
     - high
     - A bit enable divides ``clk_link`` by 7 (9.5 Mb/s) until Run, then by the
       register's divisor.
     - ``spw_port_tb +test=startup``: the link partner checks every bit interval until Run against 9.5 Mb/s (every partner of ``spw_router_tb`` does too)
   * - R2
     - The disconnect timeout saw only whole characters. At 10 Mb/s in Run a
       character completes every 1.0 us, so the 850 ns timer expired between
       characters. Nothing reset the receiver from ErrorReset.
     - high
     - An activity flop toggles on every ``rx_clk`` edge and restarts the timer
       through a synchronizer. The receiver reset is asserted from ``clk_link``
       and released on ``rx_clk``.
     - ``spw_port_tb +test=slow_partner``: long packets at 10 Mb/s in Run with no disconnect, then a stopped partner, disconnect seen after 900 ns (window 727 to 1000 ns)
   * - R3
     - A link error in mid-packet on an output left the packet's tail in the
       transmit buffer, and after the restart it went out as a new packet. With
       the link down the closing EEP could not enter the full buffer.
     - high
     - The transmit buffer is emptied when the link leaves Run and the switch
       spills the rest of the packet. A packet to a port not in Run is spilled
       at once.
     - ``spw_router_tb +test=link_fail``: output link failed in mid-packet and restarted, nothing of the packet after the restart; a packet to a port whose link is down is spilled
   * - R4
     - A reset of one domain split a buffer's pointer pair. A ``clk_link`` reset
       with write pointer 300 and read pointer 100 made the reader see 412
       characters and forward 212 stale ones.
     - high
     - A reset of either domain resets both sides of every ``clk_core`` and
       ``clk_link`` buffer and the credit state, holds ``sw_rx_valid`` and
       ``sw_tx_ready`` low and puts the link in ErrorReset.
     - ``spw_port_tb +test=reset_core``, ``reset_link``, ``reset_cfg`` and ``spw_router_tb +test=reset_pad``, ``reset_core``, ``reset_link``, ``reset_cfg``, ``reset_ports``: each reset alone in mid-traffic, and a take and a write in the first cycle after it ends
   * - R5
     - Scan shift could not work. Reset synchronizer outputs and soft-reset bits
       are scan flops, so the first 0 shifted into them cleared their domain.
     - high
     - Under ``test_mode`` every domain reset comes straight from the ``rst_n``
       pad, which is held high in shift.
     - ``scripts/scan_shift.sh`` (``make scan-shift``, and on the placed partition in CI): an alternating pattern and random words through every chain with the resets held high. It found the receiver's reset synchronizer clearing its own stages from a scan flop, fixed in ``rtl/lib/rst_sync.v``; the partition's chain then passes (2,866 bits after 2,706 shifts)
   * - R6
     - No FCT was sent at link start, because credit came only from freed
       positions. The partner timed out after 12.8 us, forever.
     - high
     - On entering Connecting, after every reset and restart, credit for the free
       space up to 56 characters is granted at once.
     - ``make model`` (credit pipeline, model/murphi/credit.m, from reset and restart with data in the buffer); ``spw_port_tb +test=startup`` (seven FCTs in Connecting) and ``+test=restart`` (56 characters stored, full credit again after the restart)
   * - R7
     - The receive-buffer SRAM has no collision handling. A port A write and a
       port B read or scrub of the same word on one edge gave an undefined read,
       and a scrub write-back could overwrite the new character.
     - high
     - Port B never accesses the word port A writes on the same edge. Port A's
       address comes from flops a ``clk_core`` cycle ahead, and port B waits.
     - every ``spw_port_tb`` and ``spw_router_tb`` run: the SRAM model counts a same-word, same-edge access and the bench fails on any; ``+test=workload`` at full rate with scrubbing on
   * - R8
     - The throughput figure was defined with data one way only. With all links
       loaded both ways every output also sends FCTs, so eight characters take 84
       cycles and the run would have measured another case.
     - medium
     - The figure counts FCTs, time-codes and end markers as used line time.
     - ``spw_router_tb +test=workload``: all four links loaded both ways, ``FIGURE link_cycles_per_char 10.000``
   * - R9
     - ``rx_clk`` was timed as an even 30.072 ns clock, but the 6 ns outside
       budget brings two edges 9.04 ns apart. A 13.5 ns half-cycle path would
       pass timing and fail on the board.
     - medium
     - Paths inside the ``rx_clk`` domain are timed against 9.04 ns, with one flop
       stage between an edge and the FIFO write.
     - ``constraints/spw_port_func.sdc`` times ``rx_clk`` paths against 9.04 ns (``make -f flow/Makefile place``, +0.514 ns at placement); ``spw_port_tb +test=skew_jitter`` at 66.5 Mb/s with 2 ns skew and 4 ns jitter
   * - R10
     - The partition was too small. At 930 x 690 um and 54% each cell had 15.6
       um2, but the transmit-buffer scan flops alone need 110,000 um2.
     - medium
     - The partition is sized from its flops (about 1,000 x 700 um) and the core
       grown to about 2,310 x 2,280 um.
     - ``make -f flow/Makefile place`` and ``scripts/check_floorplan.tcl``: partition 948.48 x 691.74 um (core fixed at 941.76 x 684.18 um), 55.4% at the floorplan and 57.9% placed (commit b243412)
   * - R11
     - The north band was over 52% from its nine 256 x 48 SRAMs alone, and three
       596 um macros do not fit one row.
     - medium
     - The band is widened with the core, the eight banks sit in two rows of
       facing pairs and the staging SRAM is turned R270 east of them. The core
       is 2,553.6 um tall, which makes the band, a third of it, 851.2 um.
     - ``make -f flow/spw_router.mk chip-place`` and ``scripts/check_chip_floorplan.tcl``: macro legality and utilization per top region (north band 52.0%, centre column 29.5%, commit b243412)
   * - S1
     - A packet cut off by its input link failing or being reset got no end
       marker. The switch still held the output, so the next packet from that
       link was sent on as cargo of the old one and closed with its EOP.
     - high
     - The port writes EEP into its receive buffer when the link fails, and an
       open-packet flag in ``clk_core``, outside the buffer reset, gives the
       switch one EEP after a buffer reset.
     - ``spw_port_tb +test=reset_link`` (clk_link reset and whole-port resets in mid-packet and between packets), ``+test=cutoff``; ``spw_router_tb +test=link_fail`` and ``+test=reset_ports``
   * - S2
     - A reset of ``clk_core`` or ``clk_cfg`` alone left the switch and the RMAP
       target disagreeing about the current packet, so the next command was taken
       as data and written into packet memory.
     - high
     - A reset of either domain clears both sides of ``rmap_port0`` and aborts the
       command. The rest of a command still arriving is spilled, and a reply
       partly sent is ended with EEP.
     - ``spw_router_tb +test=reset_cfg`` (a clk_cfg reset in mid-command and in mid-reply) and ``+test=reset_core``
   * - S3
     - After a blocking timeout the closing EEP could not enter the full transmit
       buffer, so the output stayed held and other inputs waiting for it hung for
       as long as the neighbour withheld credit.
     - high
     - The last transmit-buffer position is kept for the timeout EEP, so the
       output is released at once. A later packet that put nothing into the
       buffer is spilled without EEP when its time runs out.
     - ``spw_router_tb +test=blocking``: the blocked packet is closed with EEP, a packet from another input is spilled without EEP, that input's later packets to idle ports pass
   * - S4
     - The routing table powered up with random words, 53% of which decode as
       correct or correctable, and the scrubber then made them clean. Packets to
       unconfigured logical addresses went to arbitrary ports.
     - high
     - After a pad reset every entry is written invalid with correct check bits
       before the first lookup or scrub. Packets to invalid entries are spilled.
     - ``spw_router_tb +test=routing``: case 1 of ``tests/cases/routing.hex`` sends to logical address 40 before set-up, with SRAM models that power up random

Findings on the chip layout
---------------------------

Reading the chip's constraints and the flat timing of release 1.0 against the
receiver and the clock plan found three more faults (L1 to L3), and the run chip-route-10 a fourth (L4). Each is closed
by a flow run and by a figure of ``scripts/flat_timing.sh`` or of the chip's
sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - The chip timed ``Din`` against the wrong edge. The receiver captures
       ``Din`` on the ``rx_clk`` edge that ``Din``'s own change forms, but the
       constraints created the receive clock at the XOR and gave ``Din`` an
       input delay from the edge before. The -0.334 ns hold at the partitions'
       ``spw_din`` pins was the lead that the partition needs, read as a
       violation, and flat timing credited the whole receive tree to the data.
       Timed as the receiver works, ``Din`` reached the pin 0.11 ns ahead of its
       edge at fast, where the partition assumes 1.0 ns.
     - high
     - Each receive clock is created on its ``spw_din`` and ``spw_sin`` ports,
       and ``Din`` is timed against its own edge by a setup multicycle of 0 on
       like edges, with the 9.04 ns spacing on unlike edges only. The tree stage
       puts a delay chain between each XOR and its mux until that check has
       0.25 ns to spare at slow and fast. The link partner asserts the DS-code
       properties that the multicycle rests on.
     - ``scripts/flat_timing.sh``: ``din_lead_pin``, ``din_flop_setup`` and
       ``edge_spacing`` at slow, typical and fast; the chip's sign-off, slack
       in functional mode. Run chip-route-8: lead 1.08 ns at fast, flop setup
       +0.23 ns at fast, hold met in sign-off. Run chip-route-9: lead
       1.09 ns, flop setup +0.24 ns, sign-off met (closed)
   * - L2
     - Hold in shift missed inside the partitions by 0.889 ns at slow.
       ``clk_scan`` reached each partition's ``rx_clk`` pin through the
       receive-clock mux about 2.8 ns before it reached the flops behind the
       ``clk_core`` pin, and a tester's capture pulse meets the same gap. Three
       top paths also missed hold by 0.051 ns at fast in shift, because the
       ECO stage repaired hold with functional constraints only.
     - high
     - A delay chain on ``clk_scan`` ahead of each receive-clock mux, and of
       the ``clk_link`` and ``clk_cfg`` muxes, whose trees skip their divider
       in shift, balances each partition's trees in shift
       (``flow/spw_router/eco_clock.tcl``).
       The ECO stage chooses shift hold cells in a session of the shift
       constraints at all three corners and times them again after each round
       (``flow/spw_router/eco.tcl``).
     - ``scripts/flat_timing.sh``: hold in shift at slow, typical and fast;
       the chip's sign-off, hold in shift. Run chip-route-8: sign-off hold in
       shift met at every corner, flat -0.174 ns at slow and -0.189 ns at
       fast at the receive-side synchronizers. Run chip-route-9: sign-off
       met, flat +0.090 ns at slow and -0.032 ns at fast. Run
       chip-route-10, with the receive branches 0.25 ns ahead of the
       clk_core flops in shift: no receive-side synchronizer among the
       worst paths; the shift miss left, -0.007 ns at fast, is L4
   * - L3
     - Flat skew at slow was 1.675 ns within ``clk_core`` and 0.901 ns from
       ``clk_core`` to ``clk_link``. The routed clock balancing measured on
       nets that its own edits had left without parasitics and did not
       measure again after its reroute (a bank's leaf net went from 0.93 to
       0.33 ns when rerouted), it timed the lockup latch ``scan_lockup_1`` on
       its rising edge where the latch works on the falling one, and the tree
       stage's estimates put the partition clock pins 0.13 to 0.46 ns later
       than they were routed.
     - medium
     - The routed balancing extracts again after every reroute, pads until
       the spread holds and counts each sink on its active edge. A clock wire
       RC fitted to the routed layers at the tree stage made the estimates no
       better (run chip-route-8) and was taken out again.
     - ``scripts/flat_timing.sh``: skew in every domain and at crossing
       endpoints, at slow, typical and fast. Run chip-route-8: ``clk_core``
       0.792 ns at slow, crossings 0.439 ns at most. Run chip-route-9:
       ``clk_core`` 0.712 ns and ``clk_scan`` 1.160 ns at slow (open),
       crossings 0.372 ns at most
   * - L4
     - Flat hold missed by 0.007 ns at fast in both modes at
       ``u_port3/sw_tx_free[3]``, a path from a clk_link flop to a clk_core
       flop inside the partition. The routed balancing held every clock pin
       of a partition within 0.15 ns of the chip's target, each by itself,
       so u_port3's clk_link pin came 0.14 ns ahead of its clk_core pin
       (flop equivalents at slow), and in shift the clk_link branch stayed
       up to 0.15 ns ahead of the clk_core flops, while the partition's own
       sign-off times its pins level.
     - medium
     - The routed balancing holds a partition's three clock pins within
       0.10 ns of its latest one, and sizes the clk_link branch in shift to
       lag the clk_core flops by up to 0.15 ns, within the 0.255 ns that the
       partition's shift sign-off meets (``flow/spw_router/eco_clock.tcl``,
       commit 43b8e14).
     - ``scripts/flat_timing.sh``: hold in both modes at slow, typical and
       fast. Trial D of run chip-route-10, on nominal RC: +0.014 ns in func
       and +0.006 ns in shift at fast. Release 1.2 (commit 43b8e14, sign-off
       extraction): met in both modes at every corner, +0.003 ns in func
       and +0.007 ns in shift at fast (closed, with thin margins)

Findings on release 1.2
-----------------------

A reading of release 1.2's records, scripts and README found four more
(R16 to R19). Each is closed by a flow run, a figure of
``scripts/flat_timing.sh`` or a check of the build.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R16
     - The ``clk_scan`` pad's output falls 0.66 ns later than it rises at
       slow, and in shift the partitions' lockup latches and falling-edge
       flops came 0.85 ns after their rising-edge flops. On every path
       between the two kinds that distortion is real skew, and it set the
       1.018 ns ``clk_scan`` figure of release 1.2.
     - medium
     - A NAND4 and a NOR4 with tied inputs behind the pad delay the rising
       edge by 0.53, 0.33 and 0.22 ns more than the falling one at slow,
       typical and fast (``flow/spw_router/scan_clock.tcl``). The top's
       chains visit the ``clk_core`` flops last, so that no lockup latch
       sits on ``clk_core``, whose own pad has the same distortion.
       ``scripts/flat_timing.sh`` prints both edges' spread and the
       duty-cycle distortion at the sinks for every clock.
     - ``scripts/flat_timing.sh``: ``clk_scan`` skew and insertion at slow,
       typical and fast. Release 1.3 (sign-off extraction): 0.593, 0.488 and 0.511 ns at
       slow, typical and fast (1.018, 0.674 and 0.599 in release 1.2),
       insertion 5.665 ns at slow, duty-cycle distortion at the sinks 0.248,
       0.181 and 0.109 ns (0.853, 0.575 and 0.366) (closed)
   * - R17
     - ``clk_core`` skew was 0.712 ns at slow. The judged latest sink was
       ``u_port3``'s receive SRAM, counted with the 0.4 ns lead that only the
       top's tree gives its SRAMs, and the routed balancing settled its own
       groups in a 0.41 ns window. The thinnest flat hold paths, +0.003 and
       +0.007 ns at fast, ran between a partition's own clocks, which the
       chip does not hold level.
     - medium
     - The flat measure counts a partition's receive SRAM as it arrives. The
       partition's constraints give hold between its three clocks 0.10 ns
       more uncertainty, and its receive crossings the shift offsets of its
       ``rx_clk`` pin. The routed balancing swaps the tree stage's root
       cells too, takes its target from registers and pins on their rising
       edge, aims the partitions 0.10 ns ahead for the link outputs, swaps
       faster cells into late groups' chains, and reports flat hold at fast
       after its last round.
     - ``scripts/flat_timing.sh``: skew within ``clk_core`` and flat hold
       at slow, typical and fast. Release 1.3: ``clk_core`` 0.361, 0.331 and 0.363 ns
       (0.712 at slow in release 1.2); flat hold at fast -0.022 ns in func and
       -0.018 ns in shift at the staging SRAM's inputs and
       ``u_port3/sts_link_state[2]``, where sign-off meets +0.021 ns (skew
       closed, flat hold open)
   * - R18
     - The README held the log of three releases in 24 kB, and its target
       table gave runs chip-route-8 and chip-route-9 rather than the release.
     - low
     - The README is about two pages, with one table of targets against
       the release's figures. Release histories are in the run records and
       the hand-off detail in the integration notes.
     - README of release 1.3 (about 9.7 kB), figures of run release-1.3
   * - R19
     - The build's stage stamps hashed absolute paths, so only the checkout
       that made a build could reuse it.
     - low
     - Stamps hash the content of each stage's inputs with their paths
       relative to the repository and the PDK.
     - Two checkouts in different folders gave equal stamps for the
       partition's synthesis and floorplan, and copies of a finished build
       in other folders ran only the stages whose inputs changed (the trials
       of run chip-route-11)

Findings of the clock-gate change
---------------------------------

The clock gates of the transmit-buffer store (release 1.4) change the
partition's clock structure, so the change was read against the plan and
worked through the trials of run port-gating and release 1.4's build. Each
finding below has its run.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R20
     - The tree builder takes a clock gate for a macro sink and builds a
       tree behind it: three ``buf_16`` for the four or five flops of every
       gate, 1,296 buffers in the partition, and 1,130 hold cells.
     - high
     - The tree builder gets only the clock ports' nets (``-clk_nets`` in
       ``CTS_ARGS``), and clusters macro sinks in eights within 50 um, as
       registers.
     - Run port-gating, trial 1; release 1.4's partition tree: 114 buffers
       for the macro tree of the gates and the SRAM, none behind a gate
       (closed)
   * - R21
     - A store entry's bits lie in the read selects of their bit columns,
       so the flops behind one gate spread over 120 um in the median. The
       gate's weak output gave 393 ps of clock slew at typical against
       150 ps and 0.21 to 0.58 ns of delay, and the gated flops spread over
       0.46 ns at slow.
     - high
     - A ``buf_8`` beside each gate drives its flops. At the flops' centre
       it left the gate wires of up to 200 um.
     - Sign-off clocks check of the partition, release 1.4: every clock-pin
       slew within 150 ps; store flops at 1.191 to 1.390 ns at slow on the
       flow's extraction, the other clk_core flops at 1.233 to 1.412 ns
       (closed)
   * - R22
     - The tree builder balances the gates' clock pins with the ungated
       flops, so the gated flops came a gate later, and the receive SRAM's
       port B, alone on the ``clk_link`` macro tree, came 0.57 ns ahead of
       the ``clk_link`` flops (0.19 ns in release 1.3). The flat skew counts
       both.
     - medium
     - The ``clk_core`` register tree is delayed at its root to the gated
       flops' mean arrival, and buffers beside port B bring it to 0.17 ns
       ahead of the ``clk_link`` mean at the tree stage, 0.32 ns once routed
       (``flow/spw_port/post_cts.tcl``).
     - ``scripts/flat_timing.sh``, release 1.4: skew ``clk_core`` 0.355,
       0.316 and 0.374 ns, ``clk_link`` 0.140, 0.067 and 0.067 ns,
       ``clk_scan`` 0.512, 0.401 and 0.425 ns at slow, typical and fast
       (closed)
   * - R23
     - The receive buffer's read path from ``u_rxbuf.dout_low`` through the
       ECC syndrome drives 70 to 130 fF from single-strength cells. Sign-off
       at maximum RC read it -0.09 to -0.19 ns at slow in the trials, where
       the flow's own report read +0.33 ns.
     - medium
     - Setup is repaired to 0.45 ns at every stage of the partition.
     - Partition sign-off, release 1.4: setup +0.469 ns at slow (closed)
   * - R24
     - Gating removes the store's hold muxes, so the chip has 64,546 cells
       as placed (11,620 a partition, 18,066 top) against the specified
       79,000, 18% short. The transmit buffer is already at its largest
       depth of 216.
     - low
     - The design plan (Planned size) plans on the layout as built:
       partition 11,600, top 18,100, chip 64,500. No cell is added to reach
       a count, and spare cells are counted apart.
     - ``scripts/check_cells.tcl`` against the corrected plan, with the
       shortfall against 79,000 reported beside it: runs release-1.5-candidate and
       release-1.5-trial, PASS cells_chip 64,738 in 61,275 to 67,725, 18.1%
       short of 79,000 (closed)
   * - R25
     - Flat hold missed at fast in ``u_port2``: from the scan lockup latch
       ``scan_lockup_3`` (``clk_cfg``) to the gated store flop
       ``store[29][1]`` by 0.067 ns in func, and from ``u_txbuf.rd_seq[1]``
       (``clk_link``) to ``sw_tx_free[1]`` by 0.017 ns in shift. The
       checked pin of the first is ``SCD``, whose Liberty hold arc has no
       condition, so it stays checked with ``scan_en`` at 0. The chip
       counted each pin with its own clock's insertion in the partition's
       view, so it balanced the flops and put the ``clk_core`` pin up to
       0.34 ns after the ``clk_cfg`` pin at fast, beyond the partition's
       0.15 ns of hold uncertainty between its clocks.
     - medium
     - The chip holds a partition's three pins together: one insertion for
       the three, within 0.10 ns at slow, and a stage check of 0.15 ns at
       fast. The partition's hold uncertainty between its clocks is 0.21 ns,
       derived in the design plan (Partition clock pins). In shift the
       ``clk_link`` and ``clk_cfg`` pins are brought level with
       ``clk_core``.
     - Run pins-level; ``scripts/flat_timing.sh``: run release-1.5-trial, flat hold at
       fast +0.049 ns in func and +0.019 ns in shift, the partition pins
       0.047 to 0.089 ns apart at fast (closed)
   * - R26
     - Flat setup at slow missed by 0.099 ns from ``u_rmap_port0.cmd_wr_ptr``
       (``clk_core``) to ``cmd_char`` (``clk_cfg``), a top path that carries
       two hold delay cells and single-strength cells driving 160 and
       236 fF; sign-off meets it by 0.065 ns. The routed balancing's target
       rose by 0.31 ns, since the partition's ``clk_link`` pin now has the
       longest insertion.
     - medium
     - The flat figure was a wrong model (R29). The delay cells came from
       the tree stage's hold repair in a session of two corners, where the
       divided clocks take the slow latency at fast too; that repair now
       leaves the crossings between ``clk_core`` and the divided clocks to
       the ECO's sessions of one corner. The partition's trees are built to
       the gated branch and its pins count with one insertion, which lowers
       the target. The tree stage sizes up single-strength cells with over
       0.75 ns of estimated slew on paths under 1.5 ns of setup slack (28
       cells on release 1.4's tree database, the path's ``buf_1`` and
       ``nand2_1`` among them, and 22 in run release-1.5-trial).
     - Runs flat-library and pins-level: run
       release-1.5-trial: chip sign-off setup +0.011 ns at slow, target 4.101 ns
       with 994 balancing cells, flat setup at slow +0.449 ns at
       ``clk_cfg`` and +0.073 ns at ``clk_core`` (closed)
   * - R27
     - The layout has no spare cells and the ID has no revision field, so
       a change after release cannot be made in metal and vias alone, and
       software cannot tell such a revision apart.
     - medium
     - Spare groups (inverters, NAND2, NOR2, AND-OR, MUX2, XOR2, ``buf_4``
       and an antenna diode, inputs tied, ``dont_touch``) and spare scan
       flops on every clock, about 1% of each level's cells, placed after
       global placement and denser by the register file and the RMAP
       target. The ID's low byte comes from eight tie-high/tie-low pairs
       (``rtl/lib/metal_rev.v``).
     - Run spares-trial; the spare and revision checks of
       ``check_floorplan.tcl`` and ``check_chip_floorplan.tcl``: runs release-1.5-candidate and release-1.5-trial
       (closed)
   * - R28
     - The release commits of 1.3 and 1.4 held the previous release's
       sign-off figures, so a clean clone of each failed ``record`` and the
       figures were renewed on the same build afterwards.
     - low
     - The release commit's content is built first, ``runs/signoff.csv`` is
       renewed from that build and committed in the release commit, and a
       clean clone of that commit then gives the verdicts with no step
       between.
     - Runs release-1.5-content (the content's build, whose figures the
       release commit 489d145 holds) and release-1.5 (a clean clone of that
       commit): ``record`` passes at both levels with no step between
       (closed)
   * - R29
     - Flat timing and sign-off read the same top path 0.164 ns apart.
     - medium
     - Flat timing read the kit's standard-cell Liberty of revision 0.1.4,
       where the flow and sign-off read the platform's 0.1.3. It now reads
       the platform's and stops on another revision.
     - Run flat-library: no top path differs by more than 6 ps over the
       worst 300 of every mode, corner and check; fails on the 0.1.4 view
       (closed)
   * - R30
     - Four mutants of release 1.4 survived every test: the partition's
       receive synchronizer's first stage and ``u_rxbuf.dout_scrub`` never
       reset, ``u_rxbuf.write`` inverted, and the chip's
       ``u_port2.rx_shown_valid`` never reset.
     - medium
     - ``spw_port_tb +test=cutoff`` gets 20 LinkDisabled trials that put the
       closing EEP one to ten cycles after the last write, which catches the
       inverted write. The three never-reset faults are proved equivalent
       in ``make prove-mutants``.
     - Runs mutants (``make mutants``, ``make prove-mutants``) (closed)
   * - R31
     - A spare flop put to use in a metal-only change needs its domain's
       reset, and a tie cell that detailed placement moves away leaves a
       long new wire to reach it.
     - low
     - Each spare flop's reset pin is tied high by a tie cell fixed on a
       free site beside a flop of its domain's reset net.
     - ``check_spares.tcl``: every reset tie within 20 um of a reset pin of
       its domain; runs release-1.5-candidate and release-1.5-trial
       (closed)
   * - R32
     - A metal-only change cannot insert an antenna diode, and a long new
       wire into one gate input needs one.
     - low
     - Every spare group has an antenna diode.
     - ``check_spares.tcl``: the kind mix of every group; runs release-1.5-candidate and release-1.5-trial
       (closed)
   * - R33
     - Mutant proofs were named by mutant number, and the draw moves when
       the RTL changes, so the numbers came to name other faults.
     - low
     - Survivors, tests and proofs are named by their fault.
     - ``formal/mutants``, ``make prove-mutants`` (closed)
   * - R34
     - A metal-only change reroutes wires and can add no delay cell, so a
       hold path with no margin can fail after it.
     - medium
     - Flat hold at fast keeps a reserve of 0.03 ns in both modes, derived
       in the design plan (Hold reserve for a metal-only change).
     - ``scripts/flat_timing.sh`` at fast: run release-1.5-trial, the worst
       hold outside a partition's own clocks +0.049 ns in both modes at fast;
       misses on release 1.4's layout (-0.026 ns) (closed)
   * - R35
     - The routed balancing left one split pair, ``u_pktmem.dout[131]`` and
       a spare flop, 0.29 ns over its target of 4.101 ns at slow, since the
       only delay cell it could make faster saves 0.40 ns and no swap that
       ended ahead of the target was allowed. That pair set the flat
       clk_scan skew at slow, 0.837 ns against 0.7, in run
       release-1.5-trial.
     - medium
     - A group still late by half the window may have one more delay cell
       made faster, if it then lands no further than three quarters of the
       window ahead of the target, where early groups are left alone.
     - Runs release-1.5-content and release-1.5: the top's sinks at slow
       span 3.952 to 4.158 ns (4.392 before), flat clk_scan skew 0.609 ns
       at slow (closed)
   * - R36
     - The chip's worst setup at slow is a reset recovery path, +0.023 ns
       into ``u_pktmem.dout[28]``, and a metal-only change that loads or
       reroutes a reset net can take that margin.
     - medium
     - The change reads the recovery and removal slack of every reset net that
       it loads or reroutes, and of that path, before and after.
     - ``scripts/compare_flat.py`` on run release-1.6-eco: the path stays at
       +0.023 ns (flat, slow), and the flops on ``net2394``, the reset leaf
       that ``CONTROL[3]`` joins, go from +25.73 to +25.66 ns of recovery and
       from +2.89 to +2.96 ns of removal at slow (closed)
   * - R37
     - Editing ``rtl/`` for a metal-only change would make the chip's stage
       stamps resynthesize and lay out the whole top again, so sign-off would
       judge a new layout, not the change.
     - high
     - ``rtl/`` and ``constraints/`` stay as released and are locked, the
       change is a patch in ``eco/`` applied to a copy, with its own
       configuration, targets and build folder.
     - ``signoff run signoff/spw_router_rev2.toml``: ``frozen`` 7 of 7 and the
       goals on run release-1.6-eco; ``lock`` passes (closed)
   * - R38
     - Protection at the table's write enable would stop the scrubber's
       write-back, and protection judged word by word would let the first
       words of an unverified write land.
     - high
     - The protection is judged once, at the header check, as a cause of
       status 10.
     - ``spw_router_tb`` with ``eco/bench.patch``: ``+test=rmap`` (protected
       writes leave every table word unchanged) and ``+test=ecc`` (a
       corrected word is written back while protected) (closed)
   * - R39
     - The Activ and GatPoly fill and the seal ring exist only in the stream,
       and fill drawn again would move them, so a metal-only change would
       change base masks.
     - high
     - The change's stream takes them from the base's stream and draws only
       the metal fill again, and the masks that change come from a
       layer-by-layer comparison.
     - ``flow/spw_router_rev2/stream.py`` and ``scripts/compare_masks.py`` on
       run release-1.6-eco: every base layer, the seal ring and the top
       metals and vias are equal; Metal1 to Metal5 and Via1 to Via4 change
       (closed)
   * - R40
     - A spare flop by the RMAP target has that unit's combined reset, so
       ``CONTROL[3]`` there would clear on a ``clk_core`` soft reset, and the
       reset leaves are at the fanout limit.
     - medium
     - ``CONTROL[3]`` is the spare flop nearest the ``CONTROL`` flops, on a
       leaf of their reset tree with room for one more load, and the stage
       stops on a net that would carry more than eight loads.
     - ``flow/spw_router_rev2/eco.tcl`` (``spare_flop0`` on ``net2394``, 7
       loads); ``spw_router_tb +test=reset_core`` and ``+test=reset_cfg`` with
       the patched bench (closed)
   * - R41
     - The reroute moves neighbouring nets and the base's own reroute inserts
       diodes, and flat timing fails any hold under the reserve.
     - medium
     - Diode insertion is off, an antenna violation stops the stage (a
       layer change or a spare diode would fix it), the nets that changed
       are listed, and the change's flat hold is held at 0 ns.
     - Run release-1.6-eco: no antenna violation and no diode needed, 74
       nets differ from the base (31 touched), the largest move of a clock
       sink is 0.009 ns, and the worst flat hold outside a partition's own
       clocks at fast goes from +0.050 to +0.048 ns in func and from +0.050
       to +0.046 ns in shift, so the change used 0.002 and 0.004 ns of the
       0.03 ns reserve (closed)
   * - R42
     - The release does not fit one session: the base, the change and a
       clean clone of the release commit take three builds.
     - low
     - The base build starts first and is reused for the change, and the
       clean clone of the release commit may run in the next session.
     - Run release-1.6-eco; run release-1.6-clone: the clean clone did not
       repeat release 1.5's base (R46), so release 1.6 is not made (open)
   * - R43
     - A reply whose route leads back to port 0 (a table entry naming port 0,
       or path address 0) filled both FIFOs of ``rmap_port0`` and waited for
       the target, which takes no command while it sends a reply. With the
       blocking timeout off, only ``rst_n`` brought the target back.
     - high
     - The switch input of port 0 spills such a packet at routing and counts
       it in ``SPILLED[31:16]`` (revision 0x03).
     - ``spw_router_tb +test=routing``: two named checks with the timeout off,
       which fail on revision 0x02 (no reply on links 2 and 1) and pass on
       revision 0x03; model cases in ``tests/cases/rmap_rev3.hex`` with the
       timeout on (closed)
   * - R44
     - Spills from several inputs within four ``clk_cfg`` cycles were counted
       once, since the switch OR-ed its sources into one flop a kind and
       ``cfg_regs`` counted the stretched level's rising edges. The packet
       memory's and the routing table's ECC events merged in the same way.
     - medium
     - Each kind of ``clk_core`` event adds to a running total, and
       ``cfg_regs`` adds the total's growth once a ``clk_cfg`` cycle
       (revision 0x03).
     - ``spw_router_tb +test=link_fail``: 16 address spills from four links
       at once and 12 link spills from three, which read 8 and 9 on revision
       0x02; ``+test=blocking`` now asks exactly 4 for four timeouts at once
       (closed)
   * - R45
     - The ``Dout``-``Sout`` skew at the pads compared two late arrivals, so
       the 5% derates of the functional constraints never widened it.
     - medium
     - Each pair is judged as the late arrival of one line against the early
       arrival of the other, both ways, on like and unlike edges.
     - ``scripts/flat_timing.sh`` on run revision-0x03: 0.725 ns at most
       (slow, rise against fall). On the layout of run release-1.6-clone, a
       copy of the chip's SPEF with 0.4 pF more on ``core_sout[1]`` gives
       1.113 ns, a miss, where the old figure read 0.651 ns (closed)
   * - R46
     - ``flow/spw_port/link_flops.tcl`` picks the link output flops' scan
       successor from a list sorted by database handles, whose names follow
       memory addresses, so two builds of one commit can take different
       flops and part at global placement.
     - high
     - The candidates are taken in the order of their instance names, which
       takes ``u_tx.bit_enable`` for ``spw_dout``.
     - Run release-1.6-clone against run revision-0x03: equal synthesis,
       different successor, different partition and chip; run
       revision-0x03-clean takes ``u_tx.bit_enable`` and repeats run
       release-1.6-clone's partition setup (+0.459 ns), hold (+0.106 ns) and
       cell area (296,934 um2) (closed)
   * - R47
     - The routing table stood across the head of the centre column and left
       two channels of 48.8 um, where every wire between the north band and
       the switch crossed (about 180 nets at y = 1,750 um). The global router
       took three clock and three signal nets whose ends lay in one channel
       round ``u_port3`` or ``u_port1``, and one of them, 3.5 mm for 200 um,
       set the chip's clock balancing target (4.795 ns at slow), so
       ``clk_scan`` missed its insertion and its hold in shift.
     - high
     - The table stands at the foot of the column, flipped so that its pins
       face up, and ``scripts/check_detours.tcl`` fails any net of the top
       that runs along a partition's side that its pins do not reach. The
       tree stage moves a partition clock pin off a leaf more than 700 um
       away, which the tree builder had set in the north band for
       ``u_port1``'s ``clk_core``.
     - ``check_detours.tcl`` misses 6 nets on run revision-0x03's database
       and none on run revision-0x03-clean, whose balancing target is 3.979
       ns at slow and whose flat timing passes 368 of 368 figures
       (``clk_scan`` insertion 5.170 ns, hold +0.265 ns at slow and +0.011
       ns at fast) (closed)
