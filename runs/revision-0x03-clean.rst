Revision 0x03, the clean build
==============================

Run revision-0x03 laid revision 0x03 out in the working tree and missed
five ``clk_scan`` figures of ``scripts/flat_timing.sh`` in shift: insertion
6.095 ns at slow against 6.0, and hold -0.096 ns at slow and -0.009 ns at
fast, with their totals. This run mends the cause in the floorplan and the
tree stage and builds the revision from a clean clone. The RTL is revision
0x03's as it stands (commit 80d9eed).

The cause
---------

The chip's clock balancing takes its target from the latest sink of its
first round. That was 4.795 ns at slow, set by half of ``clk_cfg``'s
register tree behind ``clknet_1_1_0_cfg_clk_regs``, a net between two tree
buffers 200 um apart that the global router took 3.5 mm round ``u_port3``.
The routing table's SRAM stood across the head of the centre column and
left a channel of 48.8 um on either side, and every wire between the north
band and the switch enters the column there. On that layout 97 nets crossed
y = 1,750 um in the east channel and 83 in the west one.

``scripts/check_detours.tcl`` (new, in ``make own-checks``) fails a clock or
signal net of the top whose wiring runs along 90% or more of a partition's
width or height while its pins, widened by 50 um, reach less than half of
it. On run revision-0x03's routed database it misses six nets and exits 1::

    MISS: net1952 (signal, wire, 2601.1 um) along u_port3 and u_port4
    MISS: _08697_ (signal, wire, 3445.4 um) along u_port3 and u_port4
    MISS: clknet_1_0_2_core_clk (clock, wire, 3452.5 um) along u_port1 and u_port2
    MISS: clknet_1_1_2_core_clk_regs (clock, wire, 3176.7 um) along u_port1 and u_port2
    MISS: clknet_1_1_0_cfg_clk_regs (clock, wire, 3588.7 um) along u_port3 and u_port4
    MISS: net5010 (signal, wire, 2262.2 um) along u_port3 and u_port4
    MISS nets_round_partition 6 ==0

Trials to global routing
------------------------

Each trial ran the chip from its floorplan to global routing on the
partition views of run revision-0x03, eight or six threads a stage, and was
judged by the router's overflow, by ``check_detours.tcl`` on the guides, and
by the setup slack after the stage's repair.

=================================== ========== ======= ================================
Routing table                       Overflow   Detours Result
=================================== ========== ======= ================================
under the staging SRAM, pins down   9          10      strip above ``u_port3`` too narrow
                                                       for the table's 106 pins
at the column head against          0          4       one channel of 85 um, none on
``u_port1``                                            the west side
turned R90 or R270 at the head      \-         \-      the detailed placement optimizer
                                                       moved 214 cells off their sites
turned R270, optimizer off          0          0       setup +0.003 ns; clk_core
                                                       registers 3.47 ns at slow
at the column foot, flipped (MX)    0          0       setup -0.042 ns; clk_core
                                                       registers 3.18 ns at slow
=================================== ========== ======= ================================

A trial against ``u_port1`` with a placement blockage beside the table
stopped in the stage's legalization (DPL-0036). The optimizer takes a
turned macro's outline unturned, as reported in the OpenROAD issue
"improve_placement crashes (std::bad_optional_access) and corrupts an
already-legal placement"; the staging SRAM, turned as well, stands where no
row lies under its wrong outline. The table now stands at the column's foot,
flipped so that its pins face up (commit 7ed9411), which keeps the optimizer
and left the column's head open.

The first clean clone
---------------------

A clean clone of 7ed9411, with an empty build and HOME, the minimal
environment (PATH, FLOW_HOME, PDK_ROOT, PYTHON_EXE, LANG) and the locked
files beside it, ran ``make signoff`` from 05:36 to 06:17 on 2026-12-25.
The partition took ``u_tx.bit_enable`` as ``spw_dout``'s scan successor, as
the name order of design review R46 gives. The chip's balancing target came
to 3.997 ns at slow, but the stage stopped::

    eco_clock: partition pins more than 0.15 ns apart at fast in u_port1: u_port1 0.214, clk_core after the falling edges 0.192 and 0.199

The tree builder had hung ``u_port1``'s ``clk_core`` pin on
``clkbuf_leaf_1_core_clk`` in the north band, 903 um from the pin: 2.1 mm of
wire up to the band and 2.3 mm back. The balancing pads the other branches
with delay cells at slow, and wire and cells scale apart between corners.
A build of the same floorplan on run revision-0x03's partition views gave
the same tree and stopped the same way (0.182 ns). The tree stage now moves
a partition pin's buffer off a leaf more than 700 um away, to the nearest
buffer of its own path with room for a load (commit 217e697). On the build
on the old views that moved ``u_port1/clk_core`` to
``clkbuf_1_0_2_core_clk``, 123 um away, and no other pin; the balancing
then settled with a target of 4.020 ns at slow and ``u_port1``'s pins 0.070
ns apart at fast.

The clean build
---------------

A clean clone of 217e697, set up as the first, ran ``make signoff`` from
06:24 to 08:28 and ``make release`` beside it from 07:24 to 08:00, once the
views were written, eight threads a flow stage and six jobs a sign-off run.
The partition again took ``u_tx.bit_enable``. The tree stage moved one pin::

    post_cts: u_port1/clk_core taken from clkbuf_leaf_1_core_clk at 903 um to clkbuf_1_0_2_core_clk at 120 um
    eco_clock: target 3.979 ns at slow
    eco_clock: settled in round 4, 3010 sinks at slow 3.830 to 4.087 ns, 721 cells added, 1 made faster, 577 s
    eco: 84 cells added (43 delay cells for shift, 24 buffers for slew and capacitance, 0 for detours, 1 for setup, 6 delay cells after repair_timing), 0 delay cells made faster for setup, 0 long-wire buffers removed

The balancing target is 3.979 ns at slow (4.795 ns in run revision-0x03,
4.101 ns in release 1.5), with 721 balancing cells (1,115). The ECO stage
found no long-wire chain to remove.

Verdicts::

    SIGNOFF PASS spw_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL spw_router (not signed off): 29 passed; failed: record; open: routing; not applicable: frozen, rebuilt, faults
    make signoff: failed: spw_router
    release: SIGNOFF PASS spw_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
    release: SIGNOFF FAIL spw_router (not signed off): 29 passed; failed: routing, record; not applicable: frozen, rebuilt, faults

``lock`` passed at both levels, and the partition's ``record`` passed. The
chip's ``record`` compared the build with run revision-0x03's figures in
``runs/signoff.csv`` and failed three of 17 items: cell area 401,632 against
412,634 um2 (-2.7%), wire length 1.7237e+06 against 1.8308e+06 um (-5.8%),
and excepted endpoints 162 against 150. The endpoints that ``rst_n``'s
``set_max_delay`` and ``set_false_path -hold`` reach went from 45 to 51 in
a session on each database; the six more are antenna diodes on the reset
net (``ANTENNA_164`` to ``ANTENNA_178``, 15 of them, against 9 in run
revision-0x03), which the router's repair places as the wires lie. The open
row is the top-layer item, with its ``tool:`` reason, which the check gave
again (33 ports on TopMetal2 at y = 98 um). ``signoff run --record`` of both
levels on the same build, in a second checkout of 217e697 whose build
folder was the clone's, with its own ``--out``, gave the same figures and
renewed ``runs/signoff.csv``::

    SIGNOFF PASS spw_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN spw_router (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record

================ ========= ========= =========
Chip, ns         slow      typical   fast
================ ========= ========= =========
func setup       +0.099    +0.866    +0.317
func hold        +0.150    +0.119    +0.063
shift setup      +11.404   +10.441   +9.904
shift hold       +0.265    +0.154    +0.042
================ ========= ========= =========

The partition's figures equal run release-1.6-clone's: setup +0.459 ns at
slow, hold +0.106 ns at fast, 296,934 um2, 12.88 mW. Power on the workload
at typical is 101.44 mW (102.53 in run revision-0x03), of it 21.96 mW in
the top's clock (24.05), 52.91 in the macros and 15.88 in the pads. IR drop
is 0.715% in the sign-off. DRC 3 of 3 and LVS pass at both levels.

Own checks
----------

Every own check of ``make signoff`` passed: scan shift (2,874 bits in the
partition, six chains of 14,802 bits in the chip), the four-state reset
check, ``check_chip_floorplan.tcl`` (north band 61.2%, centre column 43.6%),
``check_cells.tcl`` (65,058 cells, 11,621 a partition and 18,574 at the top,
and 687 spares), ``check_top_layer.tcl``, ``check_detours.tcl`` (21,791 nets
with wiring, none round a partition), ``check_ir.sh`` (1.000% at the chip,
1.179% across the levels, VDD) and ``scripts/flat_timing.sh``, 368 figures
and no miss:

================================ ========= ========= =========
Flat figure, ns                  slow      typical   fast
================================ ========= ========= =========
skew within clk_core             0.343     0.370     0.384
skew within clk_link             0.233     0.162     0.112
skew within clk_cfg              0.264     0.182     0.237
skew within clk_scan, shift      0.612     0.530     0.527
insertion clk_core               3.787     2.410     1.680
insertion clk_scan, shift        5.170     3.230     2.196
setup clk_core, func             +0.099    +2.983    +4.613
hold clk_core, func              +0.280    +0.154    +0.063
hold clk_scan, shift             +0.265    +0.132    +0.011
Dout-Sout skew, worst pair       0.723     0.632     0.533
================================ ========= ========= =========

``clk_scan``'s hold at fast, +0.011 ns, is inside a partition's own clocks;
outside them it is +0.042 ns, over the 0.03 ns reserve. ``make ci`` passed on
a clean clone of 217e697 (``ci: 9 passed, 0 failed``, 37 minutes, beside the
sign-off runs).

Not run: a clean clone of the commit that holds the renewed
``runs/signoff.csv``, and a second build of the chip to compare with this
one.
