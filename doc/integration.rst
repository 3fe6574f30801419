Pomeroy-RTR integration notes
=============================

Pomeroy-RTR (``spw_router``) is a padded die in IHP SG13G2 with 49 pads. 33 of
them carry signals (19 inputs on ``sg13g2_IOPadIn``, 14 outputs on
``sg13g2_IOPadOut16mA``) and 16 carry supplies. The core runs from ``VDD`` at
1.2 V and the pad ring from ``IOVDD`` at 3.3 V, and both are timed from 1.08 V
and 3.0 V at the slow corner to 1.32 V and 3.6 V at the fast one. Links 1 and 2
are padded on the west side and links 3 and 4 on the east. Clock, reset and test
pads are on the south side, and the north side carries supply pads only. The
link partition ``spw_port`` inside it is a hardened block with LEF and Liberty
views, and it can be placed in another design. What the pins and registers do
is given in the interface document, and how the chip is built in the design
plan.

Die and pads
------------

The die is 3,037.44 x 2,926.56 um (8.889 mm2), and its core runs from 362.88 um
to 2,674.56 um in x and from 362.88 um to 2,563.68 um in y. The 362.88 um band
on each side holds 140 um for the bond pads and the seal ring, 180 um for the
pad cells, and 42.88 um for the core ring and the wires from the pads. A pad is
80 um wide along its side, and its ``bondpad_70x70`` lies outside it, centred
on it, with the signal pin on TopMetal2.

Each link's four pads (``spw_dout``, ``spw_sout``, ``spw_din`` and ``spw_sin``,
from south to north) are centred on the link pins of its partition, so that the
receive clock is formed from ``Din`` and ``Sin`` over short wires of equal
length. A pad-ring supply pair sits between the two links of a side. The south
side holds each chain's ``scan_in`` and ``scan_out`` as a pair, a core supply
pair on either side of the middle, and ``test_mode``, ``clk_scan``,
``clk_core``, ``rst_n`` and ``scan_en`` in the middle below the clock root.
The north side holds two pairs each of core and pad-ring supply pads. Fillers
close the gaps in the ring, so the pad-ring supplies run through all pads by
abutment.

The table below is generated from the finished database. Coordinates are the
centres of the pad cells and of their bond pads, in um from the die's south-west
corner. Pads are counted along each side from its west end on the north and
south sides and from its south end on the east and west sides. After any change
to the pad ring the table is written again from the project's root with::

    openroad -no_init -exit scripts/pad_table.tcl

The script reads ``build/spw_router/results/6_final.odb`` unless ``CHECK_DB``
names another database. It stops without writing the table when a pad has no
bond pad, lies inside the core or is not placed, or when a signal port is not
on exactly one pad.

.. include:: pad_table.rst

Clocks
------

``clk_core`` is the only functional clock from the board. The two divided
clocks start at divider flops in ``u_clk_rst_ctrl`` that ``clk_core`` clocks,
so each of their rising edges is a ``clk_core`` rising edge. The receive clock
of each link is recovered on the die as ``Din xor Sin``. Each clock passes a
mux that selects ``clk_scan`` under ``test_mode``. The functional constraints
define the divided clocks at their muxes and each receive clock on its link's
``spw_din`` and ``spw_sin`` ports, so that the pads, the XOR and the mux lie in
its path. The clock root, the dividers and their muxes are fixed at the foot of
the centre column above the clock pads, and each link's XOR and mux in the
strip between its partition and its pads.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Starts at
     - Defined in the constraints at
   * - ``clk_core``
     - 7.518 ns (133 MHz)
     - pad ``u_pad_clk_core``, then ``u_clk_rst_ctrl.u_mux_core``
     - the ``clk_core`` port
   * - ``clk_link``
     - 15.036 ns, divided by 2
     - flop ``u_clk_rst_ctrl.link_phase``, then ``u_mux_link``
     - ``u_clk_rst_ctrl.u_mux_link.u_cell/X``
   * - ``clk_cfg``
     - 30.072 ns, divided by 4
     - flop ``u_clk_rst_ctrl.cfg_phase``, then ``u_mux_cfg``
     - ``u_clk_rst_ctrl.u_mux_cfg.u_cell/X``
   * - ``rx_clk1`` to ``rx_clk4``
     - 30.072 ns (one edge a bit at 66.5 Mb/s)
     - ``u_rx_clk_rec``\ *n*\ ``.u_xor`` of ``spw_din[n]`` and ``spw_sin[n]``,
       then ``u_rx_clk_rec``\ *n*\ ``.u_mux``
     - the ``spw_din[n]`` and ``spw_sin[n]`` ports
   * - ``clk_scan``
     - 40.0 ns (25 MHz), shift only
     - pad ``u_pad_clk_scan``, selected at the muxes under ``test_mode``
     - the ``clk_scan`` port

The constraints take ``clk_core`` with a 50% duty cycle and a board driver like
an ``sg13g2_buf_4``. A synchronous clock must reach its registers within
6.0 ns of the clock pad, partition trees included. Measured flat over both
levels at the slow corner (run chip-route-7, ``scripts/flat_timing.sh``), the
insertion is 4.64 ns for ``clk_core``, 4.00 ns for ``clk_link``, 3.96 ns for
``clk_cfg`` and 4.97 ns for ``clk_scan`` in shift.

Reset
-----

``rst_n`` is active low and asynchronous. It asserts all domain resets at
once, and each domain is released on the second edge of its own clock. The
divider flops are reset from the pad alone, through a ``clk_core``
synchronizer, so ``clk_link`` and ``clk_cfg`` stay low while ``rst_n`` is low
and start only after it rises. No clock need run while ``rst_n`` is low, but
``clk_core`` must run for the release.

Counting ``clk_core`` rising edges after ``rst_n`` rises, the release goes as
follows. One edge more can be needed when ``rst_n`` rises close to an edge.

.. list-table::
   :header-rows: 1

   * - ``clk_core`` edge
     - Event
   * - 2
     - ``clk_core`` domain and the dividers released
   * - 3
     - first rising edge of ``clk_link`` and of ``clk_cfg``
   * - 5
     - ``clk_link`` domain released (its second edge)
   * - 7
     - ``clk_cfg`` domain released (its second edge)

The packet memory and the staging buffer are then written with zeros in 2,048
``clk_core`` cycles (about 15.4 us), and the routing table with invalid
entries. RMAP accesses wait for both. All four links start by themselves, since
``PORT_CONTROL`` resets to LinkStart and AutoStart with divisor 1. A link leaves
``Dout`` and ``Sout`` low from reset until it reaches Started, after the 6.4 us
and 12.8 us of ErrorReset and ErrorWait, and then sends NULLs at 9.5 Mb/s.

The ``SOFT_RESET`` register resets one domain across the chip or every domain
of one link. The request is held for eight ``clk_cfg`` cycles, and each domain
is released on the second edge of its clock after that. A soft reset does not
stop a clock or clear the memories. At the pins it does the following (the
full outcome of each is in the interface document, section Resets).

.. list-table::
   :header-rows: 1

   * - Reset alone
     - At the link pins
     - At the partition's switch ports
   * - ``clk_core``
     - every link goes to ErrorReset, drives ``Dout`` and ``Sout`` low and
       starts again as ``PORT_CONTROL`` says
     - ``sw_rx_valid`` and ``sw_tx_ready`` low and ``sw_tx_free`` 0 while the
       buffers are in reset
   * - ``clk_link``
     - as for ``clk_core``
     - as for ``clk_core``, and the switch receives an EEP for each packet cut
       off at an input
   * - ``clk_cfg``
     - the links stay in Run, but ``PORT_CONTROL`` returns to its reset value,
       so a link running at another divisor goes on at divisor 1
     - ``cfg_*`` return to their reset values
   * - link *n*
     - that link goes to ErrorReset and starts again
     - that partition's buffers are in reset, and the switch spills what is
       routed to it

Timing at the pins
------------------

The board is modelled as an ``sg13g2_buf_4`` driving each input and 10 pF on
each output. The 10 pF lie beyond the 0.7 to 2.6 pF range of the output pad's
Liberty, whose tables reach 30 pF. The link figures below assume divisor 1,
where a bit takes one ``clk_link`` period (15.036 ns).

.. list-table::
   :header-rows: 1

   * - Pins
     - Requirement
     - Constraint
     - Result (run chip-route-7)
   * - ``spw_dout``, ``spw_sout``
     - at the pad within 9.0 ns of the launching ``clk_link`` edge at the clock
       pad, into 10 pF, which leaves 6.036 ns of the bit to the board
     - output delay of 6.036 ns against ``clk_link`` at the pin
     - met at every corner
   * - ``spw_dout`` against ``spw_sout``
     - skew under 1.0 ns
     - measured by ``scripts/flat_timing.sh``
     - 0.195 ns on like edges and 0.607 ns for a rise against a fall at slow,
       0.060 ns on like edges at fast
   * - ``spw_din``, ``spw_sin``
     - each edge within 6 ns of its place in the bit, 2.0 ns of D-S skew
       included
     - the receive clock's sources; ``Din`` is timed against the edge that
       its own change forms (setup multicycle of 0 on like edges), and the
       6 ns shrink the spacing of unlike edges to 9.04 ns
     - run chip-route-8: lead at the partition pins 1.08 ns at fast and
       2.56 ns at slow, hold met
   * - ``rst_n``
     - asynchronous
     - 7.518 ns to the synchronizers, no hold check
     - \-
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``clk_scan``
     - static in functional mode
     - no outside delay
     - \-
   * - ``scan_out``
     - low in functional mode
     - an AND with ``test_mode`` ahead of each pad
     - \-

The receiver captures ``Din`` on the edge that its own change forms. ``Din``
must therefore reach the partition's ``spw_din`` pin ahead of that edge at its
``rx_clk`` pin, by the partition's setup time plus 0.902 ns, which the
partition's own constraints take as 1.0 ns. A delay chain between each XOR and
its mux provides the lead. The 6 ns tolerance is carried as uncertainty between
unlike edges of the receive clock, so that two edges can come 9.04 ns apart
instead of 15.036 ns. The chip's sign-off holds the lead at the partition pins
against the partition's view, and ``scripts/flat_timing.sh`` holds the lead at
the partition pins, the setup slack at every ``Din`` flop and the edge spacing
that the constraints apply, at slow, typical and fast.

Test mode and scan
------------------

Every flop but the two dividers and the four scan-out stages is a mux-D scan
flop. Under ``test_mode`` every clock mux selects ``clk_scan``, the receive
clocks' muxes included, and every domain reset comes straight from ``rst_n``.
There are six chains. Chains 0 and 1 run through the top's flops, and chain
*n* + 1 through partition *n*, where the chain of 2,706 flops with 3 lockup
latches is followed by one plain ``clk_core`` flop of the top ahead of the
``scan_out`` pad. No chain is inverted.

.. list-table::
   :header-rows: 1

   * - Chain
     - Runs through
     - Shift stages
     - Lockup latches
     - Bits compared in the shift simulation
   * - 0
     - top
     - 1,438
     - 1
     - 1,598
   * - 1
     - top
     - 1,437
     - 1
     - 1,597
   * - 2 to 5
     - ``u_port1`` to ``u_port4``, then ``scan_out_stage2`` to ``5``
     - 2,707 each
     - 3 each, inside the partition
     - 2,867 each

The chains hold 13,703 shift stages in all. The lengths were traced on the
database of run chip-route-6 by ``tb/scan/scan_chains.tcl``, and the shift
simulation of ``scripts/scan_shift.sh`` passed on that run with 14,663 bits
compared. The simulation compares 160 bits more than each chain's length (a
fill of alternating bits as long as the chain, four random words and a tail of
32 bits). The partition's own chain passed the same simulation on run
port-route-7 with 2,866 bits after 2,706 shifts.

A shift at 25 MHz goes like this:

1. Hold ``rst_n`` high and set ``test_mode`` high. ``clk_core`` may run or stay
   quiet, because the muxes deselect it.
2. Set ``scan_en`` high.
3. Run ``clk_scan`` at 40 ns. Change ``scan_in[5:0]`` between 5 ns and 10 ns
   after each rising edge at the pin, and read ``scan_out[5:0]`` in the last
   10 ns before the next rising edge.
4. A bit applied before the first edge leaves its chain after as many edges as
   the chain has stages. For example, loading or unloading chains 2 to 5 takes
   2,707 periods, or 108.3 us.

Only shifting is timed and simulated. A capture cycle with ``scan_en`` low
under ``test_mode`` is timed by neither mode and has not been run.

Spare cells and revision
------------------------

Both levels carry spare cells for a metal-only change, about 1% of their
cells. They are added after global placement, so they stand among the logic
that a change is likely to touch, and every spare instance is named
``spare_*``. ``scripts/check_cells.tcl`` counts them apart from the functional
cells, which alone are held to the planned size.

A group holds fourteen gates and a diode, kept ``dont_touch`` so that no repair
removes or resizes them. Their inputs are tied low, one ``sg13g2_tielo`` for
every eight inputs, and their outputs are open. The spare flops are
``sg13g2_sdfrbpq_1`` on the root net of their clock, placed before the clock
tree so that the tree balances them. They are not ``dont_touch``, because the
tree builder stops on such a flop (ODB-0370). Each has ``D`` tied low and
``RESET_B`` tied high by a ``sg13g2_tiehi`` that stands beside a functional
flop on the domain's reset net, and each lies on a scan chain between two
flops of its own clock tree, so a flop put to use stays in its chain. The
spare flops lengthen the partition's chain to 2,714 stages, chains 2 to 5 to
2,715 and chains 0 and 1 to 1,441 each, and no lockup latch is added.

.. list-table::
   :header-rows: 1

   * - Kind
     - In each group
     - ``spw_port`` (5 groups)
     - Top of ``spw_router`` (10 groups)
   * - ``sg13g2_inv_1``
     - 3
     - 15
     - 30
   * - ``sg13g2_nand2_1``
     - 2
     - 10
     - 20
   * - ``sg13g2_nor2_1``
     - 3
     - 15
     - 30
   * - ``sg13g2_a21o_1``
     - 2
     - 10
     - 20
   * - ``sg13g2_a22oi_1``
     - 1
     - 5
     - 10
   * - ``sg13g2_mux2_1``
     - 1
     - 5
     - 10
   * - ``sg13g2_xor2_1``
     - 1
     - 5
     - 10
   * - ``sg13g2_buf_4``
     - 1
     - 5
     - 10
   * - ``sg13g2_antennanp``
     - 1
     - 5
     - 10
   * - ``sg13g2_tielo`` for the gates
     - 4
     - 20
     - 40
   * - ``sg13g2_sdfrbpq_1``
     -
     - 8, two on each of ``clk_core``, ``clk_link``, ``clk_cfg`` and ``rx_clk``
     - 7, four on ``clk_cfg``, two on ``clk_core``, one on ``clk_link``
   * - ``sg13g2_tielo`` and ``sg13g2_tiehi`` for the flops
     -
     - 16
     - 14
   * - All spare instances
     -
     - 119 (1.0% of 11,621 cells)
     - 211 (1.2% of 18,233 cells)

In the partition three groups stand a quarter of the way up the core, at a
sixth, a half and five sixths of its width, and two at seven tenths of its
height, at 30% and 70% of the width. The spare flops of each clock stand
beside its flops nearest 30% and 70% of the width, at 40% of the height. In the top the groups go where the
planned change needs them.

.. list-table::
   :header-rows: 1

   * - Top region
     - Groups
     - Spare flops
   * - ``u_cfg_regs`` (register file), 60 um either side of its flops' centre
     - 2
     - 2 on ``clk_cfg``
   * - ``u_switch.u_table`` (routing table)
     - 1
     - 1 on ``clk_core``
   * - ``u_rmap_target``, on a ring of 60 um round the centre of its status,
       state and staging flops
     - 4
     - 2 on ``clk_cfg``
   * - ``u_rmap_port0``
     - 1
     -
   * - ``u_pktmem`` (packet memory rows)
     - 1
     - 1 on ``clk_core``
   * - ``u_switch`` outputs
     - 1
     -
   * - ``u_clk_rst_ctrl``
     -
     - 1 on ``clk_link``

The ID register's low byte comes from ``rtl/lib/metal_rev.v`` (``u_revision``
in ``u_cfg_regs``): for each of its eight bits a ``sg13g2_tiehi`` and a
``sg13g2_tielo`` cell, of which only one drives the ID read logic. The
floorplan step removes unloaded cells and gives every tie load a tie cell of
its own, so ``flow/spw_router/scan_replace.tcl`` joins the sixteen cells to
the supply and makes them ``dont_touch`` before that step. After global
placement each pair is fixed on free sites side by side, in the row of the
gate that it drives. The revision is 0x01, so the ID reads 0x52545201.

A metal-only change uses these cells without moving any other. The new logic
is mapped onto the spare gates nearest the logic it joins, each used input is
moved from its tie net to the new net, and the tie cell stays in place for the
inputs that remain tied. A spare flop is put to use by moving ``D`` to its new
logic, ``RESET_B`` from its tie cell to the reset pin beside it and ``CLK``
where a gated clock is wanted, while its scan path is kept. A long new wire
into a single gate input takes the group's diode on that input, since a reroute
of metal alone cannot add one. A revision step moves each changed bit's load
from one cell of its pair to the other, over a few microns of Metal1 or
Metal2.

The spares by the register file and the RMAP target are sized from a trial
synthesis of the planned change, CONTROL[3] (table write protection, refusing
writes and read-modify-writes to the routing-table region with status 10)
and ID 0x52545202. The changed RTL was synthesized with the flow's own Yosys
step. It gave one flop more (2,878 against 2,877), but 202 cells fewer
(15,351 against 15,553), because ABC maps the whole top afresh. The patch itself
was therefore synthesized on its own from the signals that it taps, mapped onto
the spare kinds.

.. list-table::
   :header-rows: 1

   * - Part of the change
     - Cells
     - Spares within 150 um
   * - ``u_cfg_regs``: CONTROL[3] and its read-back
     - 1 flop, 3 inverters, 3 NAND2, 4 NOR2, 1 ``a21o``, 1 MUX2
     - 2 flops, 6 inverters, 4 NAND2, 6 NOR2, 4 ``a21o``, 2 MUX2
   * - ``u_rmap_target``: status 10 for a protected table access
     - 9 inverters, 3 NAND2, 7 NOR2, 4 ``a21o``
     - 2 flops, 12 inverters, 8 NAND2, 12 NOR2, 8 ``a21o``
   * - Revision 0x02
     - none (bits 0 and 1 move to their other cell)
     - the revision pairs

Every kind is covered with at least a third to spare (4 NAND2 for 3 in the
register file, 12 inverters for 9 in the RMAP target), and
``scripts/check_chip_floorplan.tcl`` holds the placed chip to that. On the
release 1.4 placement the new wires are about 1.3 mm long in all: 750 um from
the CONTROL flops to the RMAP header check, 390 um from the RMAP target's
``bus_wdata[3]`` flop to CONTROL[3] and 160 um to the read-back flop
``reg_rdata[3]``, each into one gate input, and the rest lie within 100 um of
their block. The 750 um wire is the one that needs a spare diode, and it can
be driven by the group's ``sg13g2_buf_4``.

Revision 0x02 in metal
----------------------

Revision 0x02 adds ``CONTROL[3]``, the routing table's write protection, to
release 1.5 in metal alone. Its targets run at commit 9321e98, on release
1.5's sources; from revision 0x03 on, ``rtl/`` holds the change and the
chip is laid out again. ``make -f flow/spw_router_rev2.mk rev2`` builds it
in ``build/spw_router_rev2`` from the base's routed database,
``build/spw_router/results/6_final.odb``, which must be release 1.5's own: a
rebuild from the sources need not repeat it (design review R46).
``flow/spw_router_rev2/eco.tcl`` reads the patch
netlist (``patch.v`` mapped by ``patch_map.tcl`` onto the spare kinds), finds
each tap in the base netlist and checks its driver, takes for every patch
cell the nearest free spare of its kind to the pins that it joins, and moves
the used inputs from their tie nets. It then reroutes only the nets that it
touched, with no antenna repair, checks fanout and antennas, and writes a
table of what it did to ``reports/6_eco_patch.txt``. No cell is added,
removed, moved or resized.

=========================== ===================================================
Part                        Cells used (run release-1.6-eco)
=========================== ===================================================
``CONTROL[3]``              ``spare_flop0``, 235 um from the ``CONTROL`` flops,
                            with ``RESET_B`` on ``net2394``, a leaf of the
                            ``rst_cfg_n`` tree of ``CONTROL[2:0]``
its write                   one ``mux2_1`` on the decoded write enable of
                            ``CONTROL[2:0]`` and ``bus_wdata[3]``
its read-back               two inverters, one ``nand2_1`` and one ``a21o_1``
                            into the next state of ``reg_rdata[3]``
status 10 in the RMAP       one ``buf_4`` (driving a 678 um wire into one
target                      ``nand2_1`` input), that ``nand2_1``, one
                            ``nor2_1``, two inverters and one ``a21o_1`` into
                            the zero check of ``extended[0]``
revision 0x02               bit 0 moves to its tie-low cell and bit 1 to its
                            tie-high cell
=========================== ===================================================

The spares come from groups 0 and 7 by the register file and group 4 by the
RMAP target. The 31 touched nets carry 3,109 um of new wire, and the long
wire passes the antenna check without a diode, so the spare diodes stay free.
The tie and revision cells left without a load keep their nets, unrouted, so
the netlist still holds them. The detailed
router also redraws parts of 43 neighbouring nets, most of them clock nets
whose tapered pin stubs it draws again, so ``reports/6_eco_nets.txt`` lists 74
nets whose routing differs from the base (``flow/spw_router_rev2/rerouted.py``
compares the two DEFs). Metal5 changes too, by 30.8 um2 on four nets, since the
detailed router used it although the global route gave it no capacity. Holding
every other net as fixed special wiring kept Metal5 off the reroute but left
eight Metal2 shorts at the spare pins, and the router then stopped (DRT-0300).

``flow/spw_router_rev2/stream.py`` writes the change's stream. It takes the
seal ring, the Activ and GatPoly fill and the TopMetal fill from the base's
stream, and draws only the Metal1 to Metal5 fill again, in the same way as
``seal_fill.py``. ``scripts/compare_masks.py`` compares the two streams layer by
layer and names the masks that change:

=============================== ===============================================
Masks                           Revision 0x02 against release 1.5
=============================== ===============================================
Metal1 to Metal5, Via1 to Via4  changed (wires and their fill)
every base layer, TopVia1,      unchanged, and the seal ring too
TopMetal1, TopVia2, TopMetal2
=============================== ===============================================

The change's hand-off views come from its own build folder:
``make -f flow/spw_router_rev2.mk rev2-views`` writes and checks them in
``build/spw_router_rev2/views``, as ``make views`` does for the base. The
partition is unchanged, so its GDS, LEF and Liberty there are release 1.5's.

Kept corner
-----------

The north-east corner of the core, a quarter of its width and a third of its
height, is kept free for the radiation monitor and power-on reset of the
previous part. With the core above it runs from x = 2,096.64 um to 2,674.56 um
and from y = 1,830.08 um to 2,563.68 um (577.92 x 733.6 um). The flow ends the
core on its last whole row of 3.78 um, at y = 2,562.84 um, and cuts the
keep-out from that core, so in the database the corner is 733.32 um high and
starts at y = 1,829.52 um. The keep-out in the finished database is the one to
design against.

The corner has no rows, and the rows around it stop 12 um short of it. A hard
placement blockage keeps cells out, and obstructions on Metal1 to Metal5 keep
signal wires out. The supply mesh crosses it on TopMetal1 and TopMetal2, with
the vias between them, and the core ring runs past its north and east edges
outside the core. No signal may cross the corner, and a block placed there can
take its supply from the straps above it. Note that the seal-ring and fill step
draws Activ and GatPoly fill and the kit's metal fill over the corner as over
the rest of the die. In the GDS of run chip-route-6 that fill covered 45% to 49%
of the corner on each of Metal1 to Metal5 (a KLayout sum over the corner's box),
so it must be cleared before another block goes there.

Power
-----

The core ring takes ``VDD`` and ``VSS`` from eight core supply pads, two of each
on the north side and two of each on the south side, so the mesh is fed from
both ends. ``IOVDD`` and ``IOVSS`` have four pads each, two on the north side
and one beside the links on each of the east and west sides.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Shapes
   * - chip
     - TopMetal1 and TopMetal2
     - core ring, 12 um wide with 5 um between the rails (rule TM2.bR), 4.5 um
       outside the core, joined to the core supply pads
   * - chip
     - TopMetal1
     - straps 2.2 um wide at a 25.2 um pitch over the core outside the
       partitions, kept corner included
   * - chip
     - TopMetal2
     - straps 8 um wide at a 75.6 um pitch over the whole core, partitions and
       kept corner included
   * - chip
     - Metal1
     - rails 0.44 um wide along the rows
   * - chip
     - Metal5
     - straps 2.2 um wide at 20 um over the top's SRAMs (TopMetal1 over the
       turned staging SRAM)
   * - partition
     - TopMetal1
     - straps 2.2 um wide at a 75.6 um pitch, which are its supply pins
   * - partition
     - Metal5
     - straps 2.2 um wide at 20 um over its SRAM
   * - partition
     - Metal1
     - rails 0.44 um wide along the rows

The static IR-drop budget is 3% per rail, shared as 2.0% for the chip's grid
and 1.0% inside a partition, because the two drops add. The rings were widened
to 12 um and the TopMetal2 straps to 8 um after the chip's grid dropped 3.08%
at the partitions' pins with 5 um rings and 2.2 um straps (run chip-route-3).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Result
     - Run and tool
   * - partition, static drop
     - 1.0%
     - 0.14%
     - port-route-7, sign-off
   * - chip grid, static drop
     - 2.0%
     - passes with each partition at 12.59 mW
     - release-1.4, sign-off
   * - chip grid at the partitions' pins
     - 2.0%
     - 1.636% ``VDD``, 1.341% ``VSS``
     - chip-route-7, ``scripts/check_ir.sh``
   * - both levels added
     - 3.0%
     - 1.943% ``VDD``, 1.702% ``VSS``
     - chip-route-7, ``scripts/check_ir.sh``
   * - partition power on the workload, typical
     - \-
     - 12.59 mW (28.89 mW before the store was gated, release-1.3)
     - release-1.4, sign-off

Reusing the partition
---------------------

``spw_port`` is 948.48 x 691.74 um, and its core is fixed at 941.76 x 684.18 um
so that its outline does not move with the cell count. Its views are written
from its routed database by ``flow/spw_port/abstract.tcl``, one corner a
session; the figures below are those of run release-1.4:

* ``build/spw_port/views/spw_port.lef``, a ``CLASS BLOCK`` macro,
* ``build/spw_port/views/spw_port_slow.lib``, ``spw_port_typ.lib`` and
  ``spw_port_fast.lib``,
* ``build/spw_port/results/6_final.gds``, its layout.

Every signal pin is a Metal3 pin on the block's edge. In R0 the link pins and
``rx_clk`` are on the west edge, facing the pads, and all other pins on the
east edge. The chip places ``u_port3`` and ``u_port4`` mirrored about the y
axis, which swaps the two edges. Each port other than clocks, resets and the
link pins runs from a flop to a flop with no logic between pin and flop. The
budget below is the input or output delay that the partition's constraints
leave outside it, counted from the mean clock arrival at its registers, and
the host must meet it. The functions of the pins are given in the interface
document, section Partition ports.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Edge in R0
     - Clock
     - Budget outside
   * - clocks
     - ``clk_core``, ``clk_link``, ``clk_cfg``
     - east
     - \-
     - driven like an ``sg13g2_buf_8``
   * - receive clock
     - ``rx_clk``
     - west
     - \-
     - driven like an ``sg13g2_buf_8``
   * - resets
     - ``rst_core_n``, ``rst_switch_n``, ``rst_link_n``, ``rst_cfg_n``
     - east
     - their domain's
     - 3.0 ns
   * - test
     - ``test_mode``, ``scan_en``
     - east
     - ``clk_core``
     - 3.0 ns, static in sign-off
   * - scan
     - ``scan_in``, ``scan_out``
     - east
     - ``clk_core``, ``clk_scan`` in shift
     - 5.012 ns, 10.0 ns in shift
   * - link in
     - ``spw_din``
     - west
     - ``rx_clk``, both edges
     - 7.138 ns, against the clock at the pin
   * - link out
     - ``spw_dout``, ``spw_sout``
     - west
     - ``clk_link``
     - 13.536 ns into 60 fF
   * - switch
     - outputs ``sw_rx_data[8:0]``, ``sw_rx_valid``, ``sw_tx_free[7:0]`` and
       ``sw_tx_ready``, inputs ``sw_rx_ready``, ``sw_tx_data[8:0]`` and
       ``sw_tx_valid``
     - east
     - ``clk_core``
     - 5.012 ns
   * - time-codes
     - outputs ``tc_rx_valid`` and ``tc_rx_data[7:0]``, inputs
       ``tc_tx_valid`` and ``tc_tx_data[7:0]``
     - east
     - ``clk_link``
     - 10.024 ns
   * - configuration
     - inputs ``cfg_link_start``, ``cfg_autostart``, ``cfg_link_disable``,
       ``cfg_tx_div[7:0]`` and ``cfg_scrub_enable``
     - east
     - ``clk_cfg``
     - 20.048 ns
   * - status
     - outputs ``sts_link_state[2:0]``, ``sts_err_disconnect``,
       ``sts_err_parity``, ``sts_err_escape``, ``sts_err_credit``,
       ``sts_ecc_corrected`` and ``sts_ecc_uncorrected``
     - east
     - ``clk_cfg``
     - 20.048 ns

The partition keeps a third of each crossing period on its side of a pin and
leaves two thirds to the host. For ``spw_dout`` and ``spw_sout`` it takes
1.5 ns from its register clock to the pin, and the rest of the 9.0 ns goes to
the wire and the output pad, which takes about 5.5 ns into 10 pF. ``spw_din``
must reach the pin at least 1.0 ns ahead of the ``rx_clk`` edge formed from it.

A host must provide what the chip top provides. It forms ``rx_clk`` as
``Din xor Sin`` beside the link pads, with a mux to ``clk_scan`` under
``test_mode``. It divides ``clk_link`` and ``clk_cfg`` from ``clk_core`` with
aligned rising edges. It asserts each reset at once and releases it on the
reset's clock, and under ``test_mode`` it drives all reset pins from the
pad reset. Because the LEF carries no antenna values, the host puts a diode
beside each partition input and at each gate that a partition output drives,
as ``flow/spw_router/partition_antennas.tcl`` does.

The clock pins' insertion, read from the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of the Liberty views for a rising edge at the pin,
is the delay that the host balances its trees against. The pin
capacitance is that of the slow view.

.. list-table::
   :header-rows: 1

   * - Pin
     - Capacitance (pF)
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``clk_core``
     - 0.117
     - 0.991 to 1.232
     - 0.651 to 0.806
     - 0.465 to 0.576
   * - ``clk_link``
     - 0.006
     - 1.351 to 1.408
     - 0.858 to 0.908
     - 0.592 to 0.633
   * - ``clk_cfg``
     - 0.006
     - 1.355 to 1.365
     - 0.852 to 0.863
     - 0.580 to 0.591
   * - ``rx_clk``
     - 0.048
     - 0.455 to 0.489
     - 0.299 to 0.323
     - 0.214 to 0.231
   * - ``rx_clk``, falling edge to the falling-edge flops
     - \-
     - 0.535 to 0.562
     - 0.356 to 0.373
     - 0.250 to 0.262

Signals inside the partition are routed on Metal2 to Metal4, with Metal1 for
the cell pins and rails. Its grid adds Metal5 straps over its SRAM and the
TopMetal1 straps. The LEF obstructs Metal1 to TopMetal1 over the whole outline,
so only TopMetal2 may cross the partition. The supply pins are the TopMetal1
straps, 12 for ``VDD`` and 13 for ``VSS``, each 2.2 um wide and running the
full height of the core. The host's grid must cross them with TopMetal2 straps
and join the two layers through a macro grid. In the chip this is
``define_pdn_grid -macro -cells spw_port`` with
``add_pdn_connect -layers {TopMetal1 TopMetal2}`` in
``flow/spw_router/pdn.tcl``. The partition's 1.0% of drop is counted from its
pins, so the host's grid must hold its 2.0% up to the pins. The partition's GDS
has density fill on Metal1 to TopMetal1 and none on TopMetal2, where the
host's straps cross it: the host fills TopMetal2 over the partition, 3.0 um
clear of its own TopMetal2 (rule TM2Fil.c), as ``seal_fill.py`` does with the
kit's TopMetal filler.

Modes and constraints
---------------------

Each level is timed in two modes, each from an SDC file of its own.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - SDC
     - Clocks
     - Case analysis
   * - chip
     - func
     - ``constraints/spw_router_func.sdc``
     - ``clk_core``, ``clk_link`` and ``clk_cfg`` generated at the divider
       muxes, ``rx_clk1`` to ``rx_clk4`` at the XOR gates
     - ``test_mode`` 0, and ``scan_en`` 0 in sign-off
   * - chip
     - shift
     - ``constraints/spw_router_shift.sdc``
     - ``clk_scan`` at 40 ns
     - ``test_mode`` 1, ``scan_en`` 1, ``rst_n`` 1
   * - partition
     - func
     - ``constraints/spw_port_func.sdc``
     - ``clk_core``, ``clk_link``, ``clk_cfg`` and ``rx_clk`` at their pins
     - ``test_mode`` 0 and ``scan_en`` 0 in sign-off
   * - partition
     - shift
     - ``constraints/spw_port_shift.sdc``
     - ``clk_scan`` on all four clock pins
     - ``test_mode`` 1, ``scan_en`` 1, ``rst_core_n``, ``rst_switch_n``,
       ``rst_link_n`` and ``rst_cfg_n`` 1

Sign-off times both modes of a level at every corner with
``signoff run signoff/spw_router.toml --only timing --out`` and a folder of its
own (``signoff/spw_port.toml`` for the partition). ``scripts/flat_timing.sh``
times the chip flat over both levels' netlists and extractions, with
``FLAT_MODES`` choosing the modes. To time a mode in an STA session of your
own, set ``::clock_tree_built`` to 1 for propagated clocks and
``::env(SIGNOFF_MODE)`` to the mode before ``read_sdc``.
Without ``SIGNOFF_MODE`` the functional files leave the test inputs free, as the
layout flow needs to repair the shift paths too. The chip's file then cuts setup
from ``scan_en``, and the partition's bounds ``scan_en`` and ``test_mode`` by
37.59 ns and keeps hold on the receive-clock crossings. The functional files of
both levels and the partition's shift file source ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival``, which counts a port's budget from the mean clock arrival at
the registers, so they are read where the sign-off tool is installed.

Hand-off views
--------------

``make views`` brings both levels up to date, as ``make signoff`` does, and
then runs ``scripts/write_views.sh``. The script empties ``build/views/``,
writes the files below into it and checks each one as it is written. Every
check runs, and when a view can't be written or a check fails, the script
lists the reasons and exits non-zero. ``MANIFEST`` is written last, and only
when every check passed. With both levels built, a run takes one to two
minutes, about 30 seconds of it in the six extractions.
``scripts/write_views.sh --check`` checks a folder that is already written,
and ``PORT_BUILD``, ``CHIP_BUILD`` and ``VIEWS_DIR`` point the script at other
build and output folders. Every view was written and checked on the layouts
of runs port-route-7 and chip-route-7 (GDS of 47b96b4), in run chip-route-8,
and from an empty build in run release-1.0.

.. list-table::
   :header-rows: 1

   * - File in ``build/views/``
     - Content
     - Checked against
   * - ``spw_router.gds``
     - chip GDS with seal ring and fill, the partitions' GDS inside
     - die of the chip's DEF, EdgeSeal ring inside the die, fill on Activ,
       GatPoly and Metal1 to TopMetal2, every ``spw_port`` cell equal to the
       partition's own GDS
   * - ``spw_port.lef``
     - partition abstract
     - partition GDS (die, every pin as a pin shape with its label,
       obstructions over all of Metal1 to Metal4) and netlist ports
   * - ``spw_port_slow.lib``, ``spw_port_typ.lib``, ``spw_port_fast.lib``
     - partition timing at 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and
       -40 C
     - netlist ports (names, directions, bus widths), corner, written from the
       routed extraction
   * - ``spw_port.v``, ``spw_router.v``
     - final netlist of each level
     - the flow's ``results/6_final.v``, which must be the same apart from the
       antenna diodes
   * - ``spw_port_slow.spef``, ``spw_port_typ.spef``, ``spw_port_fast.spef``,
       ``spw_router_slow.spef``, ``spw_router_typ.spef``,
       ``spw_router_fast.spef``
     - parasitics of each level, slow with maximum RC, typical, fast with
       minimum RC
     - netlist (a ``*D_NET`` for every net with a load, no unknown name, read
       without messages), scale against typical
   * - ``constraints/spw_port_func.sdc``, ``constraints/spw_port_shift.sdc``,
       ``constraints/spw_router_func.sdc``,
       ``constraints/spw_router_shift.sdc``
     - SDC of both modes of each level
     - the files that ``signoff/spw_port.toml`` and ``signoff/spw_router.toml``
       read, read into the netlist without messages
   * - ``MANIFEST``
     - one line per file with its sha256, size in bytes and path
     - every file of the folder

OpenRCX extracts the SPEF files from each level's ``6_final.odb`` with the
platform's rules, which hold a typical model only. Against its nominal rule
set, the kit's maximum and minimum sets scale wire resistance by 1.17 and
0.83, and capacitance by at most 1.21 and at least 0.81 on Metal2 to Metal5.
We apply those four factors to the typical extraction for the slow and fast
files.

The netlists are written again from the final databases, because the flow's
``6_final.v`` leaves out the antenna diodes that the extraction places in its
RC networks. Read with that file, the partition's SPEF names its 45 diodes as
unknown instances, and two drivers lose the path to a load behind a diode.

Up to run chip-route-9 the chip's 33 port nets had no wire, since port, pad
pin and bond pad overlapped, so they had no ``*D_NET``. The check accepts that
for ports only. The pad ring of f016085 gives each of them a strip from its
bond pad to its pad. The partition Liberty lists ``VDD`` and ``VSS`` as inputs
without load or arcs. The SDC views are copies of the constraint files
described under Modes and constraints, so those that source
``/opt/signoff/sdc.tcl`` read only where the sign-off is installed.

Flat timing against sign-off
----------------------------

``scripts/flat_timing.sh`` and the chip's sign-off time the same layout and
the same extraction, so on a path that lies wholly in the top they should
agree. In release 1.4 they did not: the path from
``u_rmap_port0.cmd_wr_ptr[2]`` (``clk_core``) to ``cmd_char[8]``
(``clk_cfg``) read -0.099 ns of setup at slow flat and +0.065 ns in sign-off.
We compared the two reports element by element. Clock source latency (0 in
both), CRPR (0.134 ns against 0.145 ns), derates (5% early and late on cells
and nets in both, from the same SDC), the parasitics (sign-off's own
extraction in both) and ``set_load`` were the same. The partition views do
not enter this path. Reading the partitions as netlists or as Liberty views,
and reading the SPEF again after the SDC as sign-off does, changed its slack
by less than 1 ps.

The one difference is the standard-cell Liberty. Sign-off and the layout
flow read the flow platform's copy of the kit's views, revision 0.1.3, and
flat timing read the kit's ``libs.ref``, revision 0.1.4. The newer views give
most input pins a capacitance range where the older ones give one value, so
the late paths see more load and the early ones less, and 11 cells
(``a21oi_1``, ``o21ai_1``, ``dfrbpq_1``, ``sdfrbp_1`` and others) have new
delay tables. On the path above this moved every element a little:

.. list-table::
   :header-rows: 1

   * - Part of the path at slow
     - Sign-off (ns)
     - Flat, release 1.4 (ns)
     - Difference (ns)
   * - launch clock at ``cmd_wr_ptr[2]/CLK``
     - 27.154
     - 27.188
     - +0.034
   * - data path
     - 5.778
     - 5.873
     - +0.095
   * - capture clock at ``cmd_char[8]/CLK``
     - 34.165
     - 34.120
     - -0.045
   * - CRPR less setup time
     - -0.266
     - -0.256
     - +0.010
   * - slack
     - +0.065
     - -0.099
     - -0.164

The flat model was the wrong one, because it timed cells other than those
the chip was built and signed off with. It now reads the platform's Liberty
and stops with an error when the standard-cell view it is given has another
revision (seen to fail with the kit's 0.1.4 view). Read so, the path gives
+0.065 ns flat as well. Whether 0.1.4 is the better characterisation is a
question for the sign-off's platform, not for this check.

The table below compares, for each mode and corner, the worst 300 top-only
setup and the worst 300 top-only hold paths of sign-off with the same
start and end points timed flat.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, 0.1.4 less sign-off: worst (ns), paths over 20 ps
     - Hold, 0.1.4 less sign-off: worst (ns), paths over 20 ps
     - Setup and hold, 0.1.3 less sign-off: largest (ns)
   * - func
     - slow
     - -0.274, 300 of 300
     - -0.075, 228 of 300
     - 0.006
   * - func
     - typical
     - -0.190, 300 of 300
     - -0.056, 127 of 300
     - 0.000
   * - func
     - fast
     - -0.138, 300 of 300
     - -0.047, 83 of 300
     - 0.002
   * - shift
     - slow
     - -0.343, 300 of 300
     - -0.081, 228 of 300
     - 0.001
   * - shift
     - typical
     - -0.254, 300 of 300
     - -0.060, 126 of 300
     - 0.000
   * - shift
     - fast
     - -0.216, 300 of 300
     - -0.054, 84 of 300
     - 0.000

Every difference of more than 20 ps on these paths came from the library
revision and went the same way, flat being worse. Setup lost 0.07 to
0.34 ns, more at slow and more in shift, whose paths run through more
cells, and hold 0.02 to 0.08 ns. With the platform's views no path differed
by more than 6 ps, so the partitions' netlists against their views, the
second reading of the SPEF and the SDC copies add nothing on a top path.
The figures were made on the layout and extraction of release 1.4.

Open items
----------

The chip is not signed off. The figures in this document come from run
chip-route-7, except where runs chip-route-8 or chip-route-9 are named; both
were built with the link-input constraints described above, and chip-route-9
is the latest. These items are open, and those of sign-off and of the flat
analysis are also listed in ``signoff/pending``.

* In chip-route-9 the chip's sign-off meets slack, electrical and hold at
  every corner in both modes, and flat timing meets setup everywhere. Flat
  timing still misses skew within ``clk_core`` (0.712 ns at slow) and within
  ``clk_scan`` in shift (1.160 ns at slow), hold in shift at the partitions'
  receive-side synchronizers (-0.032 ns at fast) and func hold at
  ``u_port3/sw_tx_free[3]`` (-0.007 ns at fast). Both hold misses lie inside a
  partition between two of its clock pins, so an integrator who drives the
  partition from another clock tree must keep its ``clk_core`` and ``rx_clk``
  pins (shift) and ``clk_link`` and ``clk_core`` pins (func) closer than this
  chip does at fast.
* Three shift paths from ``u_rmap_target`` into ``u_switch.u_table`` and
  ``u_pktmem`` missed hold by up to 0.051 ns at fast in chip-route-7. The ECO
  stage now repairs shift hold in a session of the shift constraints.
* Flat skew at slow within ``clk_core`` was 1.675 ns and from ``clk_core`` to
  ``clk_link`` 0.901 ns in chip-route-7, and flat hold in shift -0.889 ns at
  slow, where ``clk_scan`` reached the partitions' ``rx_clk`` pins about
  2.8 ns before the flops on their ``clk_core`` pins. The routed clock
  balancing now measures again after every reroute, counts sinks on their
  active edge and balances ``clk_scan`` at the partitions' clock pins.
* The kit's recommended 7 um metal exit at the bond pads (Pad.fR) was not met
  inside its own pad cells (634 markers in chip-route-7 and chip-route-9, not
  counted by sign-off). The pad ring now moves each bond pad 7 um out and
  bridges the gap on Metal2 to Metal5, which cleared them on the pad ring
  drawn from the chip's floorplan and in the whole build of release 1.1
  (no marker in any deck).
* The routing-layer check sees the chip's 33 ports on TopMetal2 at their bond
  pads, where the kit's bond pad carries its pin. This is listed as a fault of
  the tool, and ``scripts/check_top_layer.tcl`` stands in.
* The transmit-buffer store is clocked through 432 clock gates a partition,
  each with its test enable on ``scan_en``, so that every flop shifts.
* The chip's mutant with the first stage of ``u_rmap_port0.u_sync_cfg``
  stuck at 1 is caught by the unit bench of ``rmap_port0``
  (``make bench-units``), which the sign-off's mutant count cannot include.
* Scan capture under ``test_mode`` is neither timed nor simulated.
