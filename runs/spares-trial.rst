Run spares-trial: spare cells and revision cells at both levels
===============================================================

Release 1.4 has no spare cells, so a change after it cannot be made in
metal alone, and its ID has no revision that such a change could raise
(design review R27). This run built both levels with the spare groups,
spare flops and revision pairs of ``flow/spares.tcl``,
``flow/spw_port/spares.tcl``, ``flow/spw_router/spares.tcl`` and
``rtl/lib/metal_rev.v``, in a trial build folder started from a copy of
release 1.4's build. The partition ran to its views, the chip through
routing, the ECO and the seal-ring GDS, at four threads a stage and eight for
the chip's routing stages. The integration notes (Spare cells and revision)
list the cells and how a metal-only change uses them.

Two tool behaviours shaped the scripts. The database refuses to connect a
cell or net marked ``dont_touch`` (ODB-0369, ODB-0373), so every spare is
wired first and marked last, and ``global_connect`` passes over such cells,
so their supply pins are joined by the script. A first build put a hold
delay cell on a spare flop whose scan enable was wired to the bare
``scan_en`` port, and detailed placement moved a free reset tie 29 um from
its reset pin. The spare flops now take their neighbour's scan enable net,
and each reset tie is fixed on a free site beside a flop of that domain's
reset net.

=========================================== ============= ==================
Figure                                      Release 1.4   spares-trial
=========================================== ============= ==================
partition spares / functional cells         none          119 / 11,621
chip top spares / functional cells          none          211 / 18,233
partition chain                             2,706         2,714
chip chains 0 and 1                         1,438, 1,437  1,441, 1,441
chip chains 2 to 5                          2,707         2,715
partition sign-off setup slow / hold fast   0.469 / 0.072 0.458 / 0.090 ns
chip sign-off setup / hold                  0.065 / 0.052 0.190 / 0.037 ns
chip global route overflow, wire length     0, 2,192,083  0, 2,167,056 um
=========================================== ============= ==================

Passed on this build: ``make scan-shift`` at both levels,
``check_floorplan.tcl`` on the placed and final partition,
``check_chip_floorplan.tcl`` on the placed chip, ``check_top_layer.tcl``, the
partition's sign-off layout and timing groups (design, equivalence, RTL,
structure, crossings, gatesim, placement, macros, grid, routing, antenna,
LVS, DRC and every timing check), and the chip's design, early, logic,
timing and deck checks (equivalence, crossings, placement, macros, grid,
antenna, every timing check, LVS, gatesim and DRC). The chip's routing check
was open on the top-layer row alone. ``check_cells.tcl`` missed the
specification's 79,000, as in release 1.4. Not run here: IR, power,
mutants, coverage and the benches.

``check_chip_floorplan.tcl`` stops with an error on a routed database, in
code older than this run, so the spare and revision checks were run on the
chip's final database by hand; they pass. Flat timing ran on the flow's own
extraction, so its figures are not compared here.
