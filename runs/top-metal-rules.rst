Top-metal rules of the chip
===========================

A clean checkout of 7ed8ef8 broke two rules of the kit in the chip's GDS
that the sign-off's DRC does not show: TM2Fil.c (TopMetal2 fill 3.0 um or
more from TopMetal2), first seen at (424.56, 1430.78) um, and TM2.bR (5.0
um beside a TopMetal2 line wider than 5.0 um over a run of more than 50.0
um), at (1518.72, 345.38) and (1518.72, 2580.34) um. This run finds the
causes, mends both and builds the chip again from a clean clone. The RTL is
revision 0x03's (commit 80d9eed).

The causes
----------

A clean clone of 7ed8ef8 was built to the chip's floorplan, and its
database, with the power grid, was streamed with the partition's routed GDS
and passed through ``seal_fill.py``. On that GDS:

* TM2.bR: the core ring runs on TopMetal2 along the north and south sides.
  Its two 12 um lines stood 2.0 um apart (332.38 to 344.38 and 346.38 to
  358.38 um in the south) over 2.35 mm. The two places of the report are
  the centres of these two pairs.
* TM2Fil.c: the partition's GDS carried its own density fill on TopMetal2,
  6,120 squares a partition, drawn by the flow's ``density_fill`` with the
  platform's rules. The partition has no TopMetal2 of its own, but the
  chip's 8 um TopMetal2 straps cross it, so the partition's squares lay
  beside and under them. The kit's topmetal2filler table gave 3,740
  markers over the chip.

The sign-off runs the kit's main deck, whose default tables hold no fill
rules, and its extra deck, which has TM2Fil.a, .b and .d but neither
TM2Fil.c nor TM2.bR. The main deck's TM2.bR measures from all TopMetal2 to
the part wider than 5.0 um as a second layer; on a 240 x 200 um cut-out
round the south pair it gave no marker, nor on the whole chip in its
topmetal2 table, where a space check of TopMetal2 alone finds both pairs.

The changes (commit 96352fd)
----------------------------

* ``flow/spw_router/pdn.tcl``: the ring's lines stand 5.0 um apart. Offset,
  rings and space take 33.5 um of the 42.88 um between core and pads. The
  outer (VDD) ring's centre lines move to y = 335.38 and 2,590.34 um, and
  the IR sources in ``signoff/spw_router.common.toml`` with them.
* ``flow/spw_port/fill_rules.py`` writes the partition's fill rules at run
  time, the platform's less TopMetal2, and the partition's finish stage
  (``flow/Makefile``) fills with them. The chip's ``seal_fill.py`` runs the
  kit's TopMetal filler over the whole die, which now fills TopMetal2 over
  the partitions 3.0 um clear of the chip's straps.
* ``scripts/check_top_metals.py`` (new, in ``make own-checks``) judges
  TM2.bR, TM2Fil.c and TM1Fil.c on the whole chip GDS, with the values of
  the kit's rule table. On the floorplan GDS of 7ed8ef8 it misses two rules
  and exits 1::

      MISS TM2.bR 2 markers: TopMetal2 space under 5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um
        TM2.bR at (1518.72, 345.38)
        TM2.bR at (1518.72, 2580.34)
      MISS TM2Fil.c 12096 markers: TopMetal2 fill under 3.0 um from TopMetal2 or over it
      PASS TM1Fil.c 0 markers: TopMetal1 fill under 3.0 um from TopMetal1 or over it

  Its TM2Fil.c count includes fill drawn over the straps, which the kit's
  separation check does not count.

The same floorplan with both changes, streamed and filled in the same way,
passed ``check_top_metals.py`` and the kit's topmetal1, topmetal1filler,
topvia2, topmetal2 and topmetal2filler tables over the whole chip, and the
kit's density deck read TopMetal1 at 40.62% and TopMetal2 at 41.82% (25% to
70%).

The clean build
---------------

A clean clone of 96352fd, with an empty build and HOME, the minimal
environment (PATH, FLOW_HOME, PDK_ROOT, PYTHON_EXE, LANG) and the locked
files beside it, ran ``make signoff`` from 08:49 to 13:06 on 2026-12-26,
eight threads a flow stage and six jobs a sign-off run, and ``make release``
beside it from 11:01 to 12:08, once the views were written. ``make ci`` ran
on a second clean clone of the same commit while the flow ran (``ci: 9
passed, 0 failed``, 54 minutes). The partition took ``u_tx.bit_enable`` as
``spw_dout``'s scan successor, and the tree stage moved the same pin as in
run revision-0x03-clean::

    post_cts: u_port1/clk_core taken from clkbuf_leaf_1_core_clk at 903 um to clkbuf_1_0_2_core_clk at 120 um
    eco_clock: target 3.987 ns at slow
    eco_clock: settled in round 4, 3010 sinks at slow 3.839 to 4.049 ns, 742 cells added, 3 made faster, 1373 s
    eco: 99 cells added (47 delay cells for shift, 24 buffers for slew and capacitance, 0 for detours, 4 for setup, 6 delay cells after repair_timing), 0 delay cells made faster for setup, 0 long-wire buffers removed

``seal_fill.py`` drew 23,441 TopMetal2 squares (40,664 before, of which
24,480 were the partitions'), none under 3.0 um apart.

Verdicts::

    SIGNOFF PASS spw_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN spw_router (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, faults
    release: SIGNOFF PASS spw_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
    release: SIGNOFF FAIL spw_router (not signed off): 30 passed; failed: routing; not applicable: frozen, rebuilt, faults

The chip's drc in ``make signoff``, with the kit's extra deck over the whole
chip, passed 3 of 3 items in 93 minutes. The chip's ``record`` passed 17 of
17 items against ``runs/signoff.csv`` of run revision-0x03-clean in both
runs, so the file is not renewed. The one open item is
the top-layer row with its ``tool:`` reason (33 ports on TopMetal2 at y = 98
um), which ``--release`` fails as it fails every open item.

================ ========= ========= =========
Chip, ns         slow      typical   fast
================ ========= ========= =========
func setup       +0.057    +0.867    +0.318
func hold        +0.139    +0.090    +0.052
shift setup      +11.406   +10.438   +9.883
shift hold       +0.126    +0.090    +0.040
================ ========= ========= =========

The partition's figures equal run revision-0x03-clean's: setup +0.459 ns at
slow, hold +0.106 ns at fast, 296,934 um2, 12.88 mW. The chip's cell area
is 402,116 um2 (401,632), its wire 1.7254e+06 um (1.7237e+06), power on the
workload at typical 101.58 mW (101.44), of it 22.09 mW in the top's clock,
52.91 in the macros and 15.88 in the pads, and IR drop 0.718% in the
sign-off (0.715%). DRC 3 of 3 and LVS pass at both levels.

Cut-outs with both of the kit's decks
-------------------------------------

Windows of 200 x 200 um round the three places of the report were cut out
of the final ``6_chip.gds`` (KLayout's clip), and each was run through the
kit's ``ihp-sg13g2.drc`` (``run_drc.py`` with its default tables, fill
tables included, and no density) and ``sg13g2_maximal.drc``. Every marker
lay within 3 um of a window's edge, where the clip cuts shapes and nets:
none of either deck lay 3 um or more inside any window. A window of the same
size at the west place of 7ed8ef8's floorplan GDS, run the same way, had 36
TM2Fil.c markers inside it.

Own checks
----------

``make signoff`` ended with its own checks, and every one passed; a second
run of ``make own-checks`` on the same build, from another checkout of
96352fd with its own ``build/own``, gave the same flat summary line for
line: ``check_cells.tcl`` (65,058 cells, 11,621 a partition
and 18,574 at the top, and 687 spares), ``check_top_layer.tcl``,
``check_detours.tcl`` (21,816 nets, none round a partition),
``check_top_metals.py`` (no TM2.bR, TM2Fil.c or TM1Fil.c marker over the
whole chip), ``check_ir.sh`` (1.005% at the chip, 1.185% across the levels,
VDD) and ``scripts/flat_timing.sh``, 368 figures and no miss. In ``make
signoff`` before them, scan shift (2,874 bits in the partition, six chains
of 14,802 bits in the chip), the four-state reset check and
``check_chip_floorplan.tcl`` (north band 61.2%, centre column 43.6%)
passed.

================================ ========= ========= =========
Flat figure, ns                  slow      typical   fast
================================ ========= ========= =========
skew within clk_core             0.282     0.303     0.367
skew within clk_scan, shift      0.629     0.463     0.466
insertion clk_core               3.745     2.406     1.670
insertion clk_scan, shift        5.202     3.250     2.186
setup clk_core, func             +0.057    +2.981    +4.644
hold clk_core, func              +0.244    +0.128    +0.059
hold clk_scan, shift             +0.126    +0.090    +0.040
Dout-Sout skew, worst pair       0.725     0.634     0.534
================================ ========= ========= =========

``clk_scan``'s hold at fast, +0.040 ns, meets the 0.03 ns reserve outside
the partitions' own clocks.

Not run: the main deck's fill tables over the whole final GDS (they ran
over the whole floorplan GDS of the same commit, and on the three cut-outs),
and a second build of the chip to compare with this one. The sign-off of
``make signoff`` runs the kit's extra deck over the whole chip; ``make
release`` leaves it out at this size.
