# Pomeroy-RTR

Pomeroy-RTR is a radiation-tolerant four-port SpaceWire router with an
RMAP-addressed packet memory, in IHP SG13G2. Each link (ECSS-E-ST-50-12C) sits
in a hardened partition, `spw_port`, placed four times around the chip top,
`spw_router`. The top holds the pad ring, a five-port wormhole switch with
blocking timeouts, a 256-entry routing table, an RMAP target
(ECSS-E-ST-50-52C) on internal port 0 with a staging buffer for verified
writes, and 8 KiB of packet memory. All 14 SRAMs carry SEC-DED and are
scrubbed in idle cycles. The core clock is 133 MHz, and the link and
configuration clocks are divided from it by 2 and 4.

![The chip, routed](doc/images/chip_final.png)

*The routed chip of run release-1.5, drawn by `flow/spw_router/image.tcl` (`make -f flow/spw_router.mk chip-image`).*

## Status

Release 1.6 is not yet made. It is revision 0x02 of release 1.5, a
metal-only change on release 1.5's masks (base commit 489d145): `CONTROL[3]`
write-protects the routing table, and `ID` reads 0x52545202. Only Metal1 to
Metal5 and Via1 to Via4 change; every base layer, the seal ring, TopVia1,
TopMetal1, TopVia2 and TopMetal2 are unchanged. Its first build is run
release-1.6-eco (section Revision 0x02 below). The content build of the
release commit and a clean clone of it have not run yet.

Release 1.5 (commit 489d145) is the latest release. Its record is
`runs/release-1.5.rst`, and the build that gave its sign-off figures is in
`runs/release-1.5-content.rst`. A clean clone of the release commit, with
an empty build, ran `make signoff` and, beside it, `make release`:

- `spw_port`: SIGNOFF PASS, in the whole run and with `--release`;
- `spw_router`: SIGNOFF OPEN, with only the routing top-layer row open
  (`tool:`), so the chip is not signed off;
- every own check passes: flat timing in both modes at every corner with
  the hold reserve for a metal-only change, skew and insertion, cells
  against the corrected plan, IR, the top layer, scan shift at both levels
  and the four-state reset check.

Against release 1.4 (commit db0d196, still buildable from that commit),
release 1.5 adds spare cells and a metal-programmable revision at both
levels (the ID still reads 0x52545201), holds a partition's three clock
pins together at the chip, reads flat timing on the flow's own Liberty,
leaves no false hold cells at the tree stage, sizes up weak drivers there,
tests or proves every mutant that survived release 1.4, corrects the
planned size to the layout as built, and lets the routed balancing pull a
late branch back (the flat clk_scan skew, 0.837 ns in run release-1.5-trial).

## Targets and results

The limits are the specification's. Flat figures are from
`scripts/flat_timing.sh` over both levels, on the sign-off extraction. Runs
are listed in `runs/index.rst`. Every figure is from the run named in its row.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| setup | 0 ns | sign-off +0.023 ns slow (a reset recovery path into `u_pktmem.dout[28]`; +0.072 ns on data paths), +0.315 ns fast in func, +11.52 and +9.95 ns in shift; partition +0.473 ns. Flat at slow +0.072 (clk_core), +0.898 (clk_link), +0.449 (clk_cfg, -0.099 in release 1.4) | release-1.5 |
| hold | 0 ns; flat at fast 0.03 ns outside a partition's own clocks | sign-off +0.189 ns slow, +0.049 ns fast in func, +0.050 ns fast in shift; partition +0.084 ns. Flat at fast +0.050 (clk_core, reserve 0.03 met), +0.098 (clk_cfg), +0.019 ns in shift inside a partition, +0.050 ns outside | release-1.5 |
| clock-gate enable checks, flat | every gate, 0 ns | 1,728 of 1,728 gates in both modes at every corner; setup +3.52 ns at least, hold +0.300 ns at least (fast) | release-1.5 |
| `Din` lead at the partition pins, flat | 1.0 ns | at least 2.76, 1.72 and 1.16 ns at slow, typical and fast | release-1.5 |
| clock insertion from the pad, flat, slow | 6.0 ns | 3.85 (clk_core), 3.85 (clk_link), 3.81 (clk_cfg), 5.61 at most (rx_clk), 5.21 (clk_scan) ns | release-1.5 |
| skew within a domain and at crossings, flat | 0.7 ns | slow 0.341 (clk_core), 0.381 (clk_link), 0.269 (clk_cfg), crossings 0.239 and 0.180, clk_scan 0.609 (0.837 in run release-1.5-trial). Typical 0.323 and clk_scan 0.477, fast 0.373 and clk_scan 0.499 | release-1.5 |
| Dout-Sout skew at the pads, flat | 1.0 ns | 0.358 ns at most (rise against fall, typical) | release-1.5 |
| static IR drop | 1.0% partition, 2.0% chip, 3% in all | chip 0.691% in sign-off, partition 0.080%. `check_ir.sh` 0.976% at the chip, 1.173% across the levels (VDD) | release-1.5 |
| DRC and LVS | clean | DRC 3 of 3 with no marker, LVS passes, at both levels | release-1.5 |
| cells as placed | about 79,000 (specification's estimate) | 64,738 functional cells (11,626 a partition, 18,234 top) and 687 spares apart, 18.1% short of the estimate, since the clock gates removed the store's 3,888 hold muxes a partition. The corrected plan (design plan, Planned size: 64,500, 11,600, 18,100 within 5%) is met (`check_cells.tcl`) | release-1.5 |
| SRAMs | 14 | 14 | release-1.0 |
| die | 673,000 um2 partition, 8,900,000 um2 chip | 656,102 um2 and 8,889,250 um2 | release-1.0 |
| utilization | 54% partitions, 52% top regions | partition 57.9%. Chip placed: north band 62.2%, centre column 38.4%, channels 0.7% | release-1.0 |
| transmit-buffer depth | 128 to 216 | 216 | port-place-216 |
| credit loop | 5 clk_link cycles | 2 (`spw_port_tb +test=workload`) | release-1.5 |
| line use, all links both ways | 10.0 cycles a character | 10 (`spw_router_tb +test=workload`) | release-1.5 |
| coverage, lines and branches | 90% | partition 98.8% and 97.3%, chip 98.3% and 97.1% | release-1.5 |
| mutants caught | 26 of 30, 14 of 20 | partition 27 and 18, chip 30 and 16; every survivor is caught by `make bench-units` or proved equivalent (`runs/mutants.rst`) | mutants |
| power on the workload, typical | \- | 100.99 mW (103.12 in release 1.4, 2.1% less: the top clock draws 2.29 mW less with 579 fewer balancing cells): top clock 22.80 (25.09), pads 15.88, macros 51.91 mW; partition 12.63 mW (12.59) | release-1.5 |
| scan shift, every chain | passes | passes, 2,874 bits in the partition's chain and 14,702 in the chip's six | release-1.5 |

## Revision 0x02

Revision 0x02 is release 1.5 with a metal-only change: `CONTROL[3]` refuses
writes and read-modify-writes into the routing table with status 10, and
`ID` reads 0x52545202 (interface document, Table write protection). The RTL
and bench change are patches in `eco/`. `make -f flow/spw_router_rev2.mk
rev2` applies them to a copy, and `flow/spw_router_rev2/eco.tcl` joins the
change to release 1.5's spare cells on its routed database (integration
notes, Revision 0x02 in metal). Its sign-off configuration is
`signoff/spw_router_rev2.toml`. Figures from run release-1.6-eco, against
run release-1.5:

| Target | Limit | Revision 0x02 | Release 1.5 |
| --- | --- | --- | --- |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN, with only the top-layer row open (`tool:`) | SIGNOFF OPEN, the same row |
| cells added, removed, moved, resized | 0 | 0, 0, 0 and 0 (goals met) | \- |
| frozen base layers, placement, clock tree, pins, outline | unchanged | `frozen` 7 of 7 | \- |
| masks that change | Metal1 to Metal5 at most | Metal1 to Metal5, Via1 to Via4; every base layer, the seal ring, TopVia1, TopMetal1, TopVia2 and TopMetal2 unchanged | \- |
| setup, sign-off | 0 ns | +0.023 ns slow (the same reset recovery path into `u_pktmem.dout[28]`; +0.074 on data paths), +0.864 typical, +0.315 fast | +0.023 ns slow, +0.864 typical, +0.315 fast |
| hold, sign-off | 0 ns | +0.048 ns fast in func, +0.046 in shift | +0.049 ns fast in func, +0.050 in shift |
| flat hold at fast, outside a partition's own clocks | 0 ns for the change (0.03 ns reserve for the base) | +0.048 ns in func, +0.046 ns in shift: 0.002 and 0.004 ns of the reserve used | +0.050 ns in both modes |
| flat skew and insertion | 0.7 ns and 6.0 ns | every figure passes; no clock sink moves by more than 0.009 ns | \- |
| power on the workload, typical | within 2% of 100.99 mW | 100.99 mW (+0.0004 mW) | 100.99 mW |
| static IR drop | 2.0% chip, 3% in all | 0.691% in sign-off; `check_ir.sh` 0.976% at the chip, 1.173% across the levels | 0.691%, 0.976% and 1.173% |
| coverage of `cfg_regs` and `rmap_target` | 90% | lines 100% and 98.2%, branches 100% and 95.0% | \- |
| mutants | 26 of 30, 14 of 20 | 30 and 16; the four survivors proved or caught on the patched copy | 30 and 16 |

## What is closed and what is open

The RTL changed last at commit 4665ea4, which takes the ID's low byte from
metal-programmable revision cells (reason in that commit's message and in
`runs/spares-trial.rst`). Since release 1.5, `rtl/` and `constraints/` are
frozen and locked, and a change is a patch in `eco/` made in metal, as
revision 0x02 is (commit e033b60). A later change needs a reason (a report,
a review or a failing test), given in its commit message and in `runs/`.

Closed:

- the specification (design plan, interface document) and the design review,
  with a test or run for every finding
- the Murphi and Python models, the full RTL and both benches
- the partition, SIGNOFF PASS in the whole run and with `--release` from a
  clean clone of the release commit (release-1.5)
- the chip's sign-off but the top-layer row, IR drop (release-1.5)
- one clean build: the release commit holds its own build's sign-off
  figures, and a clean clone of it gives the verdicts with no step between
  (release-1.5-content, release-1.5)
- flat skew and insertion in every domain at slow, typical and fast, with
  the gated store flops counted; clk_scan 0.609 ns at slow (release-1.5)
- the clock gates: 432 a partition, 12.59 mW against 28.89 mW, every enable
  checked flat in both modes and at every corner, scan shift and the
  four-state reset check passing through them
- the chip outline, held in CI by `scripts/check_chip_floorplan.tcl`
- the hand-off views and the integration notes
- stage stamps that hash paths relative to the repository, so a build folder
  serves any checkout
- every surviving mutant of both levels, after release 1.4: a new trial set
  of `spw_port_tb +test=cutoff` catches the inverted receive-buffer write,
  `make prove-mutants` proves eight survivors equivalent, and `make
  bench-units` catches the `rmap_port0` synchronizer stuck at 1. The
  sign-off, whose prover cannot model the design, still counts the proved
  ones: partition 27 of 30 and 18 of 20, chip 30 of 30 and 16 of 20
  (`make mutants` on commit 13bd87c, `runs/mutants.rst`)
- spare cells and revision pairs at both levels, with their placement
  checks (runs spares-trial, release-1.5-candidate)
- flat timing on the flow's Liberty revision (run flat-library); flat setup
  and hold met in both modes at every corner with the hold reserve
  (release-1.5)
- the partition's clock pins held together at the chip, within 0.049 ns at
  slow and 0.089 ns at fast; balancing target 4.101 ns with 995 cells
  (release-1.5)

- revision 0x02's function: the RTL and bench patches in `eco/`, the model
  at revision 2, fourteen named bench checks that fail on the base RTL,
  coverage of `cfg_regs` and `rmap_target` at 100% and 98.2% of lines, and
  every mutant survivor proved or caught on the patched copy (`make
  prove-mutants-rev2`, `make bench-units`)
- revision 0x02 in metal on release 1.5's database: eleven spare gates and
  one spare flop, no cell added, removed, moved or resized, `frozen`,
  `equiv`, `rtl`, `antenna` and the bench passing, every base layer and the
  top metals unchanged, and every own check passing with flat hold held at
  0 ns (release-1.6-eco)

Open:

- Release 1.6 is not yet made: the content build of its release commit and
  a clean clone of that commit are still to run.
- The routing top-layer row stays `tool:` at the chip and for revision 0x02,
  so both are SIGNOFF OPEN and not signed off. The chip's 33 ports are seen on TopMetal2 at y = 98 um,
  the kit's bond-pad pins, and `scripts/check_top_layer.tcl` stands in
  (signoff 1.6d, tried again on release-1.5).
- Revision 0x02 changes Metal5 and Via4 too (30.8 um2 and 0.5 um2 on four
  nets), since the detailed router used Metal5 for one new net and three
  neighbours although the global route gave it no capacity. Holding every
  other net fixed left eight Metal2 shorts at the spare pins
  (`runs/release-1.6-eco.rst`). The router also redraws the pin stubs of 23
  clock nets, which moves no clock sink by more than 9 ps.
- Chip sign-off setup at slow is +0.023 ns, on the reset tree's recovery
  path into `u_pktmem.dout[28]` (+0.065 ns on a data path in release 1.4);
  the worst data path has +0.072 ns.
- `scripts/check_chip_floorplan.tcl` judges the placed chip only: on a
  routed database it stops at its wire-layer loop, which calls a method
  that this OpenROAD's database wires lack.
- The top's registers are not gated: their six candidate groups would save
  at most 2.30 mW (the design plan, section Power).
- The north band is placed at 62.2% against the 52% plan, since its nine
  SRAMs fill 50.2% of it. It stays.
- At a link reset the partner drops Din and Sin together, so that change of
  Din forms no edge. The link is being reset, and nothing is captured.
- Scan capture is neither timed nor simulated.

## Test command

```
make ci
```

`.ci/run` installs what it needs and calls it. `make ci` runs the benches,
coverage and mutants of both levels (`signoff run --only`), the bench of
revision 0x02 on its patched copy (`--only lock,design,bench`), the unit
bench of `rmap_port0`, the mutant proofs on the base and on the patched copy,
the model's checks and cases, the four-state reset check, and both flows to
placement with their floorplan checks and `signoff run --early`. It ends with
`ci: 11 passed, 0 failed`.

| Other target | What it does |
| --- | --- |
| `make model` | the two Murphi models |
| `make -f flow/Makefile finish views` | the partition to GDS, LEF and Liberty |
| `make -f flow/spw_router.mk chip-gds` | the chip to GDS with seal ring and fill, through `chip-clock` and `chip-eco` |
| `make views` | both levels, then the hand-off views |
| `make scan-shift` | a shift through every chain of both levels |
| `make own-checks` | placed cells, top metals, IR drop and flat timing |
| `make -f flow/spw_router_rev2.mk rev2` | revision 0x02 from the chip's routed database: patched copy, its synthesis, the ECO and the stream |
| `make -f flow/spw_router_rev2.mk rev2-own-checks` | scan shift, reset check, flat timing (hold held at 0 ns), top metals and IR drop of revision 0x02 |
| `make signoff` | `make views`, flow checks, revision 0x02 with its views, scan shift, reset check, the three sign-offs, `make own-checks` and the change's own checks |
| `make release` | `signoff run --release` on both levels and on revision 0x02, under `build/release/` |

## Making a release

The sign-off's record check compares a run's main figures with
`runs/signoff.csv`, so the release commit must hold the figures of its own
build. The release's content is therefore built first, from a clean clone
with an empty build (`make views`, then `make signoff`). `signoff run
signoff/NAME.toml --record` on that build renews `runs/signoff.csv` for each
level and for revision 0x02, and the renewed file goes into the release commit, which changes
nothing that the flow reads. A clean clone of the release commit then runs
`make signoff` and, beside it, `make release` once revision 0x02's views are
written, and its verdicts stand with no step between. The flow runs with pinned thread counts, so the second build
repeats the first.

## Hand-off views

`make views` writes the hand-off views into `build/views/` and checks each
file. The files, checks and parasitic corners are described in the
integration notes, section Hand-off views.

## Tools

The machine's `signoff` command, version 1.6d, is the project's sign-off, and
only its SIGNOFF PASS counts as signed off. The flow is OpenROAD-flow-scripts
(OpenROAD, Yosys, OpenSTA, KLayout) on the IHP SG13G2 PDK. Benches run in
Verilator 5, the four-state check in Icarus Verilog, the mutant proofs in
SymbiYosys, and the models in rumur (Murphi) and Python 3.

## Layout of the repository

| Folder | Content |
| --- | --- |
| `rtl/lib` | wrappers for SRAMs, clock cells and synchronizers, SEC-DED codec |
| `rtl/port` | the `spw_port` partition |
| `rtl/top` | the chip top `spw_router` with its pads |
| `tb` | benches, link partner, SRAM models with error injection |
| `model` | Python reference model, case generator, Murphi models |
| `tests/cases` | cases written by `model/gen_cases.py` |
| `constraints` | SDC for `func` and `shift` at both levels |
| `flow` | flow settings and the project's hooks |
| `signoff` | sign-off configurations, locked limits, pending items |
| `scripts` | own checks, hand-off views, pad table |
| `eco` | the RTL and bench change of revision 0x02, as patches |
| `formal/mutants` | mutant patches and equivalence proofs |
| `doc` | design plan, interface, design review, integration notes |
| `runs` | run table and records |
