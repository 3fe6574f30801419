Pomeroy-RTR design plan
=======================

Pomeroy-RTR is a radiation-tolerant SpaceWire router in IHP SG13G2. It has four
SpaceWire links, an internal RMAP target that carries all configuration, a
routing table and 8 KiB of packet memory that RMAP commands read and write.
Every SRAM word carries SEC-DED, and scrubbers correct single-bit upsets in idle
cycles. The core runs at 133 MHz.

The chip (``spw_router``) is built in two levels. Each link lives in a hardened
partition (``spw_port``) that is placed four times (``u_port1`` to ``u_port4``,
with ``u_port3`` and ``u_port4`` mirrored about the y axis). The top holds the
pad ring, the switch, the RMAP target and its memories, the register file and
the clock and reset control. What is seen at the pins, ports and registers is
given in the interface document; this plan covers how it is built.

Data flow
---------

A character arrives at a port's ``spw_din``/``spw_sin`` pads. The top recovers
``rx_clk`` as ``Din xor Sin`` and the partition captures ``spw_din`` on both of
its edges. Decoded characters cross into ``clk_link`` through a small Gray-coded
FIFO, and N-Chars are written into the receive buffer, a two-port SRAM written
in ``clk_link`` and read in ``clk_core``. The switch takes them one at a time,
routes the packet by its first character and writes it into the transmit buffer
of the output port, a flop FIFO read in ``clk_link`` by the transmitter.
Port 0 of the switch is the RMAP target. Its commands arrive as packets through
``rmap_port0``, are executed in ``clk_cfg`` against the packet memory, the
registers or the routing table, and the replies go back through the switch.

======================= =========== ====================================================
Unit                    Clock       Job
======================= =========== ====================================================
``spw_rx_ds``           ``rx_clk``  double-data-rate capture, parity, character decode
``spw_rx_fifo``         both        eight characters, Gray pointers into ``clk_link``
``spw_char_rx``         clk_link    NULL, FCT, N-Char, time-code and error detection
``spw_link_fsm``        clk_link    link state machine and its timers
``spw_tx``              clk_link    bit rate, character priority, DS encoder, credit
``spw_txbuf``           both        ``TXBUF_DEPTH`` flops of nine bits
``spw_rxbuf``           both        512 characters in the two-port SRAM, SEC-DED
``spw_credit``          clk_link    FCT generation from freed positions
``spw_scrub``           clk_core    receive-buffer scrubbing
``sw_input`` (x5)       clk_core    header decode, header deletion, spilling
``sw_route_table``      clk_core    256 x 16 SRAM, initialization, lookups, scrubbing
``sw_alloc``            clk_core    five round-robin arbiters, all granted per cycle
``sw_xbar``             clk_core    5 x 5 crossbar of nine-bit characters
``sw_timeout``          clk_cfg     per-output blocking timers
``rmap_port0``          both        character FIFOs between switch and target
``rmap_target``         clk_cfg     RMAP decode, CRC-8, execution and replies
``rmap_staging``        clk_cfg     256 x 48 SRAM holding a verified write
``pktmem``              clk_core    eight 256 x 48 banks, arbitration, scrubbing
``cfg_regs``            clk_cfg     registers and counters
``tc_ctrl``             clk_link    time-code distribution
``clk_rst_ctrl``        \-          dividers, test clock muxes, resets, soft resets
``rx_clk_rec`` (x4)     \-          ``Din xor Sin`` and its test mux
======================= =========== ====================================================

Clocking
--------

``clk_core`` enters at a south pad. ``clk_link`` and ``clk_cfg`` are made by
divide-by-2 and divide-by-4 flops clocked by ``clk_core``, so each of their
rising edges is also a ``clk_core`` rising edge. All three are one synchronous
family. A path between two of them is timed at one ``clk_core`` period
(7.518 ns), and no synchronizer is used between them. Paths from ``clk_link`` to
``clk_cfg`` and back get a ``set_max_delay`` of one ``clk_core`` period because
their edges can be a ``clk_link`` period apart in the default analysis.

The divided clocks leave their flops one clock-to-output late. The ``clk_core``
tree is built to arrive with them, so that the skew at crossing endpoints stays
within 0.7 ns. Every synchronous clock must arrive within 6.0 ns of the clock
pad, partition trees included. Each partition builds its three synchronous
trees to one insertion, that of its gated store branch. The top holds the
partition's three clock pins level and balances its own trees to the
partition's flops.

Skew is measured flat, over both levels, by ``scripts/flat_timing.sh``. For
every clock of a mode (``clk_core``, ``clk_link``, ``clk_cfg`` and ``rx_clk1``
to ``rx_clk4`` in functional mode, ``clk_scan`` in shift) we take the late
arrival of the clock at every register clock pin of the domain (the
partitions' flops included), at one corner and with the derates of that
corner's analysis, and report the spread between the earliest and the latest.
The two divider flops sit at the root and drive clocks, so they are left out
in both modes. The top's tree leads each of its SRAM clock pins by 0.4 ns, for
the SRAM's hold times of up to 1.0 ns, so such a pin counts with 0.4 ns added.
Each partition's tree balances its receive SRAM with its flops, and the
partition closes that SRAM's hold with its own margin, so that pin counts as
it arrives. A sink counts by its active edge: lockup latches and
falling-edge flops by the clock's falling edge. Between
``clk_core`` and a divided clock, the skew is the capture arrival less the
launch arrival on every register-to-register path between the two. Every
figure must stay within 0.7 ns at the slow and the fast corner. In shift,
``clk_scan`` reaches every tree through its mux, the receive-clock trees
included, and a tester's capture pulse meets the same spread, so it is held
to the same figure.

The top's trees are balanced twice. After the tree is built, delay cells bring
the top's register trees and the partition pins to the partitions' flops and
the SRAM pins to 0.4 ns ahead of them. Those estimates put the partition pins
0.13 to 0.46 ns later than they were routed (run chip-route-7), and an estimate
with the RC of the layers that the router gave the clock nets did no better
(run chip-route-8). On the routed
database the ECO stage extracts at slow and fast, pads every group of sinks
on one driver, counted on its active edge, to within 0.15 ns of the latest
sink of the three clocks, reroutes, and extracts again until nothing is left
early (``flow/spw_router/eco_clock.tcl``). A partition pin counts as its
arrival plus the partition's insertion, and all three pins of a partition
count with the same figure, the largest of the three in its slow view. In
the same rounds it balances ``clk_scan`` in shift with a delay chain ahead
of each partition's receive-clock mux and of the ``clk_link`` and
``clk_cfg`` muxes, whose trees skip their dividers in shift. There the
``clk_link`` and ``clk_cfg`` pins are brought level with the ``clk_core``
pin, and each receive-clock branch to 0.25 ns ahead of the partition's
``clk_core`` flops.

``rx_clk`` is asynchronous. Only three signals cross from it: the FIFO's Gray
pointer, the activity flop (through ``sync_2ff`` into ``clk_core``) and the
receiver's reset (asserted from ``clk_link``, released on ``rx_clk``). Each is
bounded by ``set_max_delay -ignore_clock_latency`` of one ``clk_core`` period
with the hold check cut. Because ``spw_din`` is captured on both edges and the
outside budget is 6 ns of each 15.036 ns bit (2.0 ns D-S skew included), two
``rx_clk`` edges can be as close as 9.04 ns. Paths inside the ``rx_clk`` domain
are timed against that spacing, and the domain has one flop stage between an
edge and the FIFO write.

The receiver samples ``Din`` on the ``rx_clk`` edge that ``Din``'s own change
forms, so it captures the new bit (capture-new). The chip's constraints
therefore create each receive clock on its ``spw_din`` and ``spw_sin`` ports.
The pads, the XOR and the mux then lie in the clock's path, and ``Din`` is timed
as that clock used as data from its own port, with no input delay. A setup
multicycle of 0 from each ``spw_din`` port to like edges of its clock, through
the partition's ``spw_din`` pin, checks ``Din`` against the edge it forms. The
default hold check then falls on the edge before. Unlike edges carry 6.898 ns of
setup uncertainty (9.04 ns spacing with the usual 0.902 ns) and 6.046 ns of
hold uncertainty. Like edges keep 0.902 ns, since a change of ``Din`` and its
own edge move together.

The multicycle holds because of the DS code. At each bit boundary exactly one of
``Din`` and ``Sin`` changes, so ``rx_clk`` toggles once a bit and a change of
``Din`` always forms an edge of its own. The edge before it was formed one bit
earlier by the other line, and the next change of ``Din`` comes at least one bit
later. Each window may shrink by the 6 ns of outside delay to the 9.04 ns of
edge spacing. The link partner of both benches asserts both properties on the
lines that it drives (``tb/spw_ds_partner.sv``).

With the multicycle, ``Din`` must reach the partition pin ahead of its edge by
the setup time in the partition's view plus 0.902 ns. The partition's own
constraints assume a lead of 1.0 ns. The pad, XOR and mux alone left 0.1 ns at
fast (run chip-route-7). The tree stage therefore puts a delay chain between
each XOR and its mux, which only the recovered clock passes, and grows it until
that check has 0.25 ns to spare at slow and at fast. ``scripts/flat_timing.sh``
reports the lead at the partition pins, the multicycle's setup slack at the
``Din`` flops and the edge spacing that the constraints apply, at slow, typical
and fast. The STA takes the clock's earliest arrival over both of its sources,
so a faster ``Sin`` pad counts against the lead.

In scan shift (``test_mode`` = 1) every clock mux selects ``clk_scan``, each
``rx_clk`` included, and every domain reset comes straight from ``rst_n``.
The ``clk_scan`` pad's output falls about 0.6 ns later than it rises at slow,
and the trees add about 0.2 ns, so without a fix the lockup latches and
falling-edge flops of the partitions, which count by the falling edge, come
0.85 ns after their rising-edge flops. The flow puts a NAND4 and a NOR4 with
their inputs tied behind the pad (``flow/spw_router/scan_clock.tcl``). Each
pulls up through four transistors in series, so the pair delays the rising
edge by about 0.5 ns more than the falling one at slow and 0.2 ns at fast,
scaling with the pad. For the same reason no lockup latch of the top is
clocked by ``clk_core``, whose pad has the same distortion: the top's chains
visit the ``clk_core`` flops last.

Clock and period summary:

=============== ========== ================================================
Clock           Period     Source
=============== ========== ================================================
``clk_core``    7.518 ns   pad
``clk_link``    15.036 ns  divide by 2, edge aligned
``clk_cfg``     30.072 ns  divide by 4, edge aligned
``rx_clk1-4``   30.072 ns  ``Din xor Sin``, two bits a period, asynchronous
``clk_scan``    40.0 ns    pad, shift only
=============== ========== ================================================

Partition clock pins
--------------------

The partition's sign-off times the paths between ``clk_core``, ``clk_link``
and ``clk_cfg`` with the three clock pins level. Inside the partition the
three trees are built to the gated store branch (tree, clock gate and the
``buf_8`` beside it), which is the longest. Buffers ahead of the ``clk_link``
and ``clk_cfg`` roots bring their flops up to it but never past it, so the
partition's insertion is that of the gated branch. Placement estimates put
the gated branch 0.05 ns later, against the other two trees, than the
routed layout does, and the estimate's target is lowered by as much. The
receive SRAM's read port hangs on the ``clk_core`` macro tree beside the
gates, and buffers bring it to the ``clk_core`` mean too, since the flat
skew counts it as it arrives.

The chip then has to keep the pins, not the flops behind them, together.
Each pin counts with the same insertion, and the routed balancing pads a pin
that trails the latest pin of its partition by 0.10 ns or more to within
0.05 ns of it. The bound that the chip enforces is therefore 0.10 ns between
the rising edges of a partition's three clock pins at the slow corner. The
delay cells and the tree buffers do not scale alike, so the same pins spread
wider at fast (up to 0.137 ns in run pins-level). The stage therefore checks
the fast corner against a bound of its own: the three rising edges, and the
lag of the ``clk_core`` rising edge behind the ``clk_link`` and ``clk_cfg``
falling edges that open the lockup latches, must each stay within 0.15 ns,
or the stage stops.

Hold matters at fast, so the partition's hold uncertainty between these
clocks is set from the fast bound:

=============================================== ========
Term                                            ns
=============================================== ========
hold uncertainty within one clock               0.05
offset between the pins at fast, bound above    0.15
drive of the pins, partition model against chip 0.01
hold uncertainty between the three clocks       0.21
=============================================== ========

The third term is the measured difference between the partition's own
analysis, where a ``buf_8`` drives each clock port, and the flat analysis of
the same sinks behind the chip's buffers, both on the partition's extraction.
From the pin to ``scan_lockup_3`` and to the store flop ``store[29][1]`` of
``u_port2`` it was 0.001 ns and 0.008 ns at fast (release 1.4).

In scan shift one clock reaches all four pins, and the balancing holds the
``clk_link`` and ``clk_cfg`` pins within 0.15 ns of the ``clk_core`` pin at
slow and 0.3 ns at fast. The partition's shift constraints carry no term
for that. Its paths between trees are the functional crossings, which its
flow repairs with the uncertainty above and a hold margin of 0.15 ns, and
scan hops between trees, which pass a lockup latch and have half a period.

A scan flop's ``SCD`` keeps its hold check while ``scan_en`` is held at 0.
The kit's Liberty conditions only the clock-to-output arcs on ``SCE``
(``when`` and ``sdf_cond``). The setup and hold arcs of ``D`` and ``SCD``
have neither, so case analysis cannot remove them. Both levels' sign-off
and the flat check therefore keep the check in functional mode. There, a
lockup latch on ``clk_cfg`` or ``clk_link`` opens on the falling edge that
coincides with a ``clk_core`` rising edge, and its hold check into the next
chain flop on ``clk_core`` is one of the crossings above. We meet it rather
than cut it, since the pins are level.

Hold reserve for a metal-only change
------------------------------------

A metal-only revision reroutes the nets that it changes, and the router
moves neighbouring wires and clock trunks with them, but it cannot add a
delay cell. Flat hold at the fast corner must therefore pass in both modes
with a reserve of 0.03 ns. We size it for a hold path whose single-strength
driver loses 10 fF of wire (about 60 um of Metal2 or Metal3), at 1.9 ps/fF at
fast, while its capturing leaf net gains 20 fF behind a ``buf_8``, at
0.26 ps/fF. That is 24 ps. Paths between flops on one clock pin of a
partition need no reserve, because a top-level change leaves the
partition's wires as they are and moves both ends with the pin.

Link start-up and bit rate
--------------------------

After reset a transmitter sends at ``clk_link``/7, which is 9.5 Mb/s and inside
the (10 +/- 1) Mb/s start rate of ECSS-E-ST-50-12C. It changes to the run rate,
``clk_link`` divided by ``cfg_tx_div``, when the link enters Run, and back to the
start rate when it leaves. At a divisor of 1 a data character (ten bits) takes
ten ``clk_link`` cycles.

The disconnect detector sees every received bit edge, not only whole characters.
The activity flop toggles on each ``rx_clk`` edge. ``clk_core`` samples it
through ``sync_2ff`` at least four times per toggle at 66.5 Mb/s, and a counter
of 113 ``clk_core`` cycles (850 ns) is restarted on each change. At 2 Mb/s a bit
edge comes every 500 ns, so a live slow link never times out.

Credit
------

Credit is counted in characters. The receive buffer holds 512 characters, and
one position is kept for an EEP that the port writes when its link fails in the
middle of a packet. The free space offered for credit is therefore 511 less the
characters stored.

On entering Connecting, after every reset and every restart, the port queues
FCTs for the free space up to 56 characters at once. With an empty buffer that is
seven FCTs, so the partner sees credit before its 12.8 us timeout. After that an
FCT is queued whenever the free space exceeds the credit given by eight or more,
as long as that credit stays at most 56. The partner can therefore fill the whole
buffer, and once it is nearly full every FCT waits for the switch read that frees
its eighth position. Leaving Connecting and Run clears the outstanding credit on
both sides. The Murphi model of the credit pipeline showed that the EEP written
on a link failure can make the buffer hold 512 characters after a restart, so the
free space can be -1 and is computed signed.

The credit loop, from the ``clk_core`` read that frees an eighth position to the
queued FCT, must be at most five ``clk_link`` cycles when nothing else contends.

Switch, spilling and timeouts
-----------------------------

Each input registers its request, and the allocator grants all five outputs in
one ``clk_core`` cycle from those registered requests. An output stays with its
input until the end marker passes. Per the interface document a packet is
spilled for a bad address, an invalid table entry, an output link that is not in
Run, or a blocked output whose timer runs out.

The blocking timer of an output counts in ``clk_cfg`` while the packet on it has
characters waiting and none can be written. On expiry the input reads the rest
of the packet and discards it, and the output writes EEP into the last position
of the transmit buffer. That position is only ever used for this EEP, so the
output is released at once, even when the neighbour has stopped sending FCTs.
The next packet granted to that output is timed in the same way. If none of its
characters entered the buffer when its time runs out, it is spilled without an
EEP, so a neighbour that withholds credit cannot hold another input for longer
than one timeout per packet.

When an input link leaves Run, or its receive buffer is reset, in the middle of
a packet, the switch must still see that packet end. The port writes an EEP
into its receive buffer when the link fails, and keeps an open-packet flag on the
read side in ``clk_core``, outside the buffer reset. After a buffer reset with the
flag set, the port gives the switch one EEP before any new character. The
packet that follows therefore cannot be merged into the cut one.

Resets
------

The pad reset ``rst_n`` is synchronized into each domain (``rst_core_n``,
``rst_link_n``, ``rst_cfg_n``): asserted at once and released on that domain's
own clock. Soft resets written by RMAP reset one domain across the chip or every
domain of one port for eight ``clk_cfg`` cycles. The logic that times them is
reset by the pad only.

The buffers of a port span ``clk_core`` and ``clk_link``. A reset of either
domain resets both sides of the receive buffer, the transmit buffer and the
credit state together, and puts the link in ErrorReset. A pointer pair is never
split, so a reader can never see stale characters as new ones. While any part of
them is in reset, ``sw_rx_valid`` and ``sw_tx_ready`` are low and ``sw_tx_free``
is 0, so the port accepts nothing.

``rmap_port0`` spans ``clk_core`` and ``clk_cfg``. A reset of either clears both
of its sides and aborts the RMAP command in progress. Its open-packet flags live
in ``clk_core`` like the ports', so after a ``clk_cfg`` reset the rest of a
command still arriving is spilled, and a reply that was partly given to the
switch is ended with EEP.

The outcome of each reset alone is listed in the interface document, section
"Resets". The routing table is rewritten as invalid only after a pad reset.

Memories
--------

======================= ===== ======================================== ========== ==============
Use                     Count Macro                                    Clocks     Word
======================= ===== ======================================== ========== ==============
receive buffer          4     ``RM_IHPSG13_2P_256x32_c2_bm_bist``      A link,    2 x (9 + 5)
                                                                       B core
routing table           1     ``RM_IHPSG13_1P_256x16_c2_bm_bist``      core       11 + 5
staging buffer          1     ``RM_IHPSG13_1P_256x48_c2_bm_bist``      cfg        32 + 7
packet memory           8     ``RM_IHPSG13_1P_256x48_c2_bm_bist``      core       32 + 7
======================= ===== ======================================== ========== ==============

Each SRAM's ``DOUT`` goes straight into a flop beside its pins and is decoded in
the next stage. At the slow corner the read access is 5.0 to 5.4 ns, so with 5%
OCV, the 3% uncertainty and about 0.3 ns of clock skew the path takes about
7.1 ns of the 7.518 ns period. No logic can be added there.

The receive-buffer macro has no collision handling. Port A's address and enable
come from flops a ``clk_core`` cycle ahead of the write, and port B (reader or
scrubber) never accesses that word on the same edge, it waits a cycle.

Scrubbers walk their SRAM in idle cycles. A scrubber reads a word, and if the
check finds a single-bit error it writes the corrected word back, unless a
functional write reached that word after the scrubber's read. After a pad reset
the routing table's scrubber starts only when every entry has been written
invalid with correct check bits. Random power-up contents decode as correct or
correctable in 53% of words (2,048 codewords times 17 of 65,536 words), so the
table would otherwise route unconfigured addresses at random.

Floorplan
---------

The core is L-shaped. Its north-east corner, a quarter of the width and a third
of the height, is kept free for the radiation monitor and power-on reset of the
previous part. It has no rows and a hard placement blockage; the supply mesh
crosses it. Ports 1 and 2 are padded on the west side and ports 3 and 4 on the
east. Clock, reset and test pads are on the south side, supply pads on the north.

Partition size (estimate, to be replaced by the first placement):

================================================ ==============
Item                                             Area (um2)
================================================ ==============
1,728 transmit-buffer scan flops at 63.5 um2     109,700
about 500 other flops at 63.5 um2                31,800
about 13,800 other cells at 10 um2               138,000
receive-buffer SRAM (703 x 137 um)               96,300
total                                            375,800
core at 54% utilization                          696,000
================================================ ==============

This gives a partition of about 1,000 x 700 um. The first synthesis at a depth
of 192 measured 192,200 um2 of standard cells before scan (11,210 cells, 2,367
flops), and the flow sized the outline from the synthesized area at 54%. At
the chosen depth of 216 that gave a core of 941.76 x 684.18 um, which is now
fixed in the flow settings, so that the chip floorplan does not move with the
cell count. With its margins the partition is 948.48 x 691.74 um. Its SRAM sits
flush with the north edge with its pins facing into the block. The link pins
and the DS front end are on the pad-side edge, every pin to the top is on the
inner edge, and the transmit buffer lies between.

The chip's outline follows from the partitions and the outline goal of the
specification (8.9 mm2 of die). The west column holds ``u_port1`` above
``u_port2``, and the east column below the kept corner holds ``u_port3`` above
``u_port4``, each 40.32 um in from the core's edges and 22.96 um apart. A column
is therefore 1,446.76 um high, and it must end below the kept corner, which
takes the top third of the core. That needs a core at least 2,170.1 um high; we
use 2,200.8 um, which leaves about 20 um between the upper partitions and the
north band. The pad ring adds 362.88 um on every side (140 um of bond pad and
seal ring, 180 um of pad, and 42.88 um for the core ring and the wires from the
pads), so at that height the goal allows a core up to 2,315 um wide. We use
2,311.68 um, which puts 334.08 um between the partitions' inner edges for the
centre column. The die is 3,037.44 x 2,926.56 um (8.889 mm2), and every edge of
core and die lies on the 3.36 um grid that both track pitches share.

============================== ================ ============ ==============
Region                         Size (um)        Area (um2)   Holds
============================== ================ ============ ==============
kept corner                    577.92 x 733.6   423,960      nothing
north band                     1,733.76 x 733.6 1,271,400    9 SRAMs, logic
centre column                  334.08 x 1,467.2 490,000      switch, table
partitions (four)              948.48 x 691.74  2,624,400    ports
channels and edge strips                        276,000      pad logic
============================== ================ ============ ==============

The north band holds the eight packet-memory banks in two rows of facing
pairs. Each pair faces a 100.8 um logic channel for its input muxes and
``DOUT`` flops, and east of them stands the staging SRAM, turned R270 with its
pins towards ``rmap_target``. The centre column holds the switch, the
register file and, at its foot, the routing table, flipped so that its pins
face up. The column's head stays open over its full width, since every wire
between the band and the switch enters the column there. Clock root,
dividers, reset and test control are by the south pads, and each
``rx_clk_rec`` is by its port's pads.
Every space around a partition, to a core edge, to another partition or to the
north band, is within 50 um.

Utilization is the standard-cell area plus the macro area over the core area,
on the synthesized netlist at the floorplan: 54% for each partition, and 52% for
the top over the L-shaped core less the partitions and channels, reported for
each top region too. The top's 958,961 um2 at the floorplan (scan flops
included) over the band and the column come to 54.4%. The nine 256 x 48 SRAMs
alone fill 50.2% of the band, so the band cannot be at 52% with the staging
SRAM in it and the die within its goal; placed, it comes to 62.2% and the
centre column to 38.4% (run chip-route-7). ``scripts/check_chip_floorplan.tcl``
measures the areas on the rows that the flow makes, a little inside the
nominal boxes above. It holds the outline (die against the goal, every space around a partition, the
kept corner's proportions), the top's utilization to 52% within five points,
and every region under the 70% that routes.

Supply network
--------------

Partitions route Metal1 to Metal4 and carry Metal5 and TopMetal1 straps, with
Metal5 crossing the SRAM's Metal4 supply pins, and supply pins on TopMetal1. The
top routes signals up to Metal5 and has its mesh on TopMetal1 and TopMetal2,
joining the partitions from TopMetal2, with Metal5 straps over its own SRAMs.
The static IR-drop budget is 3% per rail, shared as 1.0% inside a partition and
2.0% at the top, because the two drops add.

Interface budgets
-----------------

``spw_dout`` and ``spw_sout`` must reach the pad within 9.0 ns of the launching
flop's clock edge into 10 pF, leaving 6 ns of the 15 ns bit (40%) to the board.
The 16 mA pad takes about 5.5 ns into 10 pF, so about 3.5 ns is left for the
clock insertion difference and the wire from the partition's output flop to the
pad. The flops drive the pins directly and the partition's output budget is
1.5 ns from the register clock to the pin. The skew between ``Dout`` and
``Sout`` must stay under 1.0 ns; the pad's rise and fall differ by about 0.3 ns.

Every other partition port is a flop on both sides. The partition keeps a third
of the crossing period on its side of the boundary, and the top gets two thirds.

The crossings from ``clk_cfg`` into ``clk_core`` (configuration fan-out to every
partition and the switch, and the staging commit into the eight banks) get 7.5
ns each. The configuration nets cross into a faster domain beside the flop that
uses them, and the commit data are registered at the ``clk_core`` side before
they reach the SRAM pins.

Scan
----

Every flop is a mux-D scan flop. There are six chains: chains 0 and 1 in the top
and chain *n* + 1 through partition *n*. Each partition's scan output passes a
plain ``clk_core`` flop of the top before its pad, so chains 2 to 5 are one bit
longer than the partition's own chain, and the pad path starts from a clock
edge in functional mode. Clock gates are ``sg13g2_slgcp_1`` with
the test enable on ``scan_en``. Scan is inserted by the project's own script
before the power grid. A lockup latch is placed wherever a chain changes clock
branch, and no chain ends on a synchronizer's first stage. Under ``test_mode``
every domain reset comes from the ``rst_n`` pad, held high in shift, so no scan
flop drives an asynchronous reset while shifting.

Transmit-buffer depth
---------------------

``TXBUF_DEPTH`` sets most of the partition's size. The plan starts at 192 and
accepts 128 to 216. It is chosen after the first synthesis so that the four
placed partitions and the top come nearest 79,000 cells, without padding or
cutting function.

Planned size
------------

The specification estimates about 79,000 cells as placed: four partitions of
about 16,000 and a top of about 15,000. The chip places 64,546 (run
release-1.4), 18% short of that, with the depth at its largest accepted value
of 216. The shortfall comes from the clock gates of the transmit-buffer store.
Without them every store flop reloaded itself through a hold mux, and gating
removed those 3,888 muxes from each partition. The top places 18,066 cells, 20%
above its share, which covers part of the gap.

We therefore plan on the layout as built, not on the estimate. No cell is added
to reach a count and no function is cut. Spare cells are counted apart.

===================== ===================== ============= =====================
Level                 Specification's       Planned       As placed,
                      estimate                            release 1.4
===================== ===================== ============= =====================
partition             16,000                11,600        11,620
top                   15,000                18,100        18,066
chip                  79,000                64,500        64,546
===================== ===================== ============= =====================

``scripts/check_cells.tcl`` holds each level's functional cells to its planned
figure within 5% and reports the shortfall against the specification's estimate
beside it.

Throughput
----------

At a divisor of 1 each port sends one data character every ten ``clk_link``
cycles. With all four links loaded both ways, each output also sends one FCT
(four bits) for every eight characters it receives, so eight data characters
take 84 cycles, 10.5 a character. The workload figure ``link_cycles_per_char``
counts FCTs, time-codes and end markers as used line time, so it is 10.0 when
the line never idles with data waiting.

Power
-----

Without clock gates, a register that holds its value under an enable takes
every edge of its clock and reloads itself through a hold mux, and that is
where most of the power went. On its workload at typical the partition drew
28.89 mW, of which the clock tree took 15.45 mW and the flops 11.84 mW,
nearly all of it at their clock pins. The transmit-buffer store alone, 1,944
flops on ``clk_core``, took 9.13 mW in its flops and 6.94 mW of the leaf
buffers that clocked them, although each of its 216 entries is written only
once in about 7,300 cycles. These figures are from run power-before, which
read the sign-off power results of release 1.2 (commit 43b8e14).

=============================== ========
Part of ``spw_port``, ungated   mW
=============================== ========
clock tree                      15.45
flops with an enable            10.43
(of which the store)            (9.13)
flops without an enable         1.42
receive-buffer SRAM             1.31
other cells                     0.29
total                           28.89
=============================== ========

The chip counts each partition at the power of its own run, so 115.56 mW of
its 164.67 mW were the four partitions, and its clock figure of 21.43 mW is
the top's own tree. A saving in the partition therefore moves the chip's
figure by four times as much.

Clock gates
~~~~~~~~~~~

Each port's transmit-buffer store is gated by entry. Every entry has two
``clk_gate`` wrappers around ``sg13g2_slgcp_1``, one for bits 4:0 and one for
bits 8:5, because a net may drive at most eight loads. Both take the AND of
the entry's registered row and column selects as their enable, so the enable
starts at flops and settles while the clock is high, when the gate's latch is
closed. The test enable is ``scan_en``, so every flop shifts, and a capture
cycle exercises the functional enables. The store flops lose their hold
muxes. The kit marks the gate ``dont_use``, which only keeps synthesis and
repair from choosing it; the wrapper instantiates it.

================================= ===== ======= ===== ==============
Register                          Clock Enables Gates Bound (mW)
================================= ===== ======= ===== ==============
``u_txbuf.store`` (per partition) core  216     432   13.61
================================= ===== ======= ===== ==============

The bound is the gated flops' clock pins, their hold muxes and their share
of the leaf buffers, less each gate's own clock pin and one leaf share for
it, with the enables never asserted (run power-before). It takes the upper
tree as unchanged, although that tree shrinks with the leaves it drives, so
the measured saving can exceed it. A store entry is written once in about
7,300 cycles in the partition's workload and once in about 5,300 in the
chip's, which changes the figure by less than 0.01 mW.

The tree builder takes a gate's clock pin for a macro sink. Only the clock
ports' nets get a tree, so no tree is built behind a gate, and the gates are
clustered in eights like registers. The flops behind one gate are spread
over the read selects of their bit columns, 120 um apart in the median, so
each gated net gets a ``sg13g2_buf_4`` at the centre of its flops. The
register tree of ``clk_core`` is then delayed at its root until the ungated
flops' mean arrival at the slow corner matches the gated ones'.

Not gated
~~~~~~~~~

The top's registers stay ungated in this release. Their six candidate groups
(``u_rmap_port0.cmd_mem`` and ``reply_mem``, ``u_pktmem.scrub_fix`` and
``mem_rdata``, ``u_rmap_target.reply_address`` and ``u_tc_ctrl.pending_data``,
88 gates) would save at most 2.30 mW, 1.4% of the chip, while each gate on the
top's tree would move the balancing target that the link outputs' margin
follows. The configuration fan-out (``u_cfg_regs``), the staging commit
(``u_rmap_target.u_staging``) and the switch grant (``u_switch.u_alloc``)
stay ungated in any case, because their enables lie on paths of known timing
risk: the 7.5 ns crossings from ``clk_cfg`` and the grant of all five outputs
in one cycle. The other enabled registers of the partition each draw under
0.3 mW with their leaf buffers.

SRAM clocks stay ungated. The SRAMs' Liberty counts clock power on every
edge unless MEN, WEN and REN are all low. Our wrappers drive REN as the
inverse of the write, and port A of the receive buffer keeps WEN high, so a
disabled macro still takes 0.30 to 0.50 pJ a clock edge. That comes to
0.39 mW for the top's ten SRAMs and 0.06 mW for each receive buffer. Gates
would save about 0.5 mW in the chip, too little for a gate in a branch that
is planned 0.4 ns ahead of the flops and feeds a read path without margin.
Holding WEN and REN low while MEN is low would save the same without a gate,
and the wrappers do not do it yet.

================= ============ ============ ===============
Level             Ungated (mW) Saving bound Gated, expected
================= ============ ============ ===============
``spw_port``      28.89        13.61        15.28
chip, 4 x 13.61   164.67       54.44        110.23
================= ============ ============ ===============

The measured figures of each release are in its record under ``runs/``.

Engineering changes
-------------------

Once a level is signed off, its design is frozen. The RTL, constraints, flow
settings and scripts of that commit stay as they are, so that ``make`` still
rebuilds the frozen database from them and any later result can be compared with
it. A change after that point is made as an engineering change order (ECO) on
the frozen database, not as a new run from the RTL, because a new run moves
cells and wires everywhere and every check then starts from nothing.

An ECO is a script that reads the frozen database and edits it in place, with
the cells that it does not change locked while the new ones are legalized, and
only the changed nets routed again. The chip's routed database already goes
through such a stage in every build: ``flow/spw_router/eco_clock.tcl`` balances
the clock trees on the extraction, and ``flow/spw_router/eco.tcl`` repairs hold,
setup, slew and capacitance, each with an incremental reroute. An RTL or bench change is kept as a patch
in ``eco/``, and ``make`` applies it to a copy of the sources, so the frozen
files are never edited. No tool computes a functional patch, so the patched RTL
is synthesized, and that netlist is the one that the equivalence check
compares against. Since release 1.5 both levels carry spare cells and a
metal-programmable revision (integration notes, Spare cells and revision), so a
small change is made in metal alone: the change is written as a few gates
between nets of the frozen netlist, mapped onto the spare kinds, and joined to
the nearest free spares, while every base layer stays as it was.

Each ECO has its own sign-off configuration, its own ``make`` targets and its
own build folder, so the frozen build stays whole beside it. The configuration
includes the same limits file as the frozen design, and adds a ``[frozen]``
table whose ``start`` is the frozen database. The ``frozen`` check compares the
final layout with that start, fails on anything named in ``keep`` that has
changed, and reports the cells added, removed, resized and moved and the nets
rerouted. Anything that a kept item must excuse, such as a cell that a
functional patch removes, is listed under ``except`` with a reason.

=============================== ==================================================
Change                          Kept in ``[frozen]``
=============================== ==================================================
hold, slew or capacitance       ``logic``, ``placement``, ``pins``, ``pin_order``,
repair by ``eco.tcl``           ``outline``
functional patch from ``eco/``  ``placement``, ``pins``, ``pin_order``,
                                ``outline``
metal-only functional patch     ``base_layers``, ``placement``, ``clock_tree``,
on spares                       ``ports``, ``pins``, ``pin_order``, ``outline``,
                                and no cell added, removed, moved or resized
=============================== ==================================================

Here ``logic`` allows only sizes, buffers, inverter pairs, cloned gates and
swaps of like pins, so a repair that inserts buffers or resizes cells passes it,
and ``placement`` fails if any cell of the start has moved or gone. A functional
patch changes the netlist by design, so its correctness rests on the equivalence
check against the patched RTL and on the benches run on the patched copy.

Revision 0x02
~~~~~~~~~~~~~

The first metal-only change adds ``CONTROL[3]``, a write protection of the
routing table, and raises the revision to 0x02, so ``ID`` reads 0x52545202.
While the bit is set, a write or read-modify-write into the table is refused
with status 10 at the header check (interface document, Table write
protection). The check is judged once per command, not at the table's write
enable, so the scrubber keeps writing corrected words back and no part of an
unverified write can land.

The RTL change is ``eco/rtl.patch`` (``cfg_regs``, ``rmap_target`` and the wire
between them in ``spw_router``), and the bench change is ``eco/bench.patch``.
``flow/spw_router_rev2.mk`` applies both to a copy, synthesizes that copy with
the base's settings for the equivalence check, and runs
``flow/spw_router_rev2/eco.tcl`` on release 1.5's routed database. The change in
gates is ``flow/spw_router_rev2/patch.v``, written against nets of the frozen
netlist and mapped onto the spare kinds by ``patch_map.tcl``:

- ``CONTROL[3]`` is the free ``clk_cfg`` spare flop nearest the ``CONTROL``
  flops, with a ``mux2`` on the decoded write enable of ``CONTROL[2:0]`` and
  ``bus_wdata[3]``, and its reset moved to a leaf of their reset tree;
- its read-back is OR-ed into the next state of ``reg_rdata[3]``, which the
  read decode of ``CONTROL`` selects;
- in the RMAP target, the bit, address bit 17 and the write or verify bit of
  the instruction are OR-ed into one input of the zero check of the extended
  address, whose failure already gives status 10 after every earlier check. A
  command that passes those checks lies wholly in one region, and only the
  table's addresses have bit 17 set, so the result equals the patched RTL,
  which the equivalence check proves;
- revision bits 0 and 1 move to the other cell of their pair.

The change's sign-off configuration, ``signoff/spw_router_rev2.toml``, holds the
same limits as the chip and adds the ``[frozen]`` table above.

Revision 0x03
~~~~~~~~~~~~~

Revision 0x03 repairs two faults of the switch and is a new layout from
``rtl/``, with revision 0x02's change taken into the RTL and ``ID`` reading
0x52545203. The spare cells could not carry it. Counting every spill needs a
running total of each kind of ``clk_core`` event and a multi-bit adder behind
it in ``clk_cfg``, about a hundred flops, and the top has seven spare flops.

The switch input of port 0 takes path address 0, and a table entry naming
port 0, as unusable routes, so such a packet is spilled at routing and
counted in ``SPILLED[31:16]``.

Each kind of ``clk_core`` event from the switch, the packet memory and the
routing table adds to a 6-bit running total (``event_total``), which only the
pad reset clears. ``cfg_regs`` samples it once a ``clk_cfg`` cycle, a path
timed as synchronous in one ``clk_core`` period, and adds its growth since
the last sample (``cfg_total_counter``). Ten sources over four ``clk_core`` cycles give at
most 40 events between two samples, within the total's 64 values. A
``clk_cfg`` reset loads the total before counting again, so nothing is counted
twice.

