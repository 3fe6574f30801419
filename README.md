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

*The routed chip of run revision-0x03, drawn by `flow/spw_router/image.tcl` (`make -f flow/spw_router.mk chip-image`).*

## Status

Revision 0x03 (commits 80d9eed to 90f5c8f, run revision-0x03) is the newest
layout, laid out again at both levels from `rtl/`. Port 0's switch input
takes path address 0 and a table entry naming port 0 as unusable routes, and
spills such a packet, counted in `SPILLED[31:16]`. Each kind of `clk_core`
event adds to a running total, and `cfg_regs` adds its growth once a
`clk_cfg` cycle. It also
carries revision 0x02's table write protection (`CONTROL[3]`), and `ID`
reads 0x52545203. The partition is SIGNOFF PASS. The chip is SIGNOFF OPEN
with only the routing top-layer row open (`tool:`), so it is not signed off.
Flat timing misses five figures of `clk_scan` in shift (section What is
closed and what is open). Revision 0x03 is not a release: no clean clone of
its commit has run.

Release 1.6 is not made. It was to be revision 0x02, a metal-only change on
release 1.5's masks, and release 1.5's routed database went with the machine
that built it. A clean clone of 61d034a, rebuilt here, does not repeat
release 1.5: its partition took another scan successor for the link output
flops, whose choice follows memory addresses, and the layouts part from
global placement on (run release-1.6-clone). Revision 0x02's patches and
scripts stay in the tree and run at commit 9321e98.

Release 1.5 (commit 489d145, run release-1.5) is the latest release.

## Targets and results

The limits are the specification's. Flat figures are from
`scripts/flat_timing.sh` over both levels, on the sign-off extraction. Runs
are listed in `runs/index.rst`. Every figure is from the run named in its row.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| setup | 0 ns | sign-off +0.105 ns slow, +0.867 typical, +0.317 fast in func, +12.14, +10.87 and +10.17 ns in shift; partition +0.473 ns. Flat at slow +0.157 (clk_core), +0.052 (clk_link), +0.187 (clk_cfg) | revision-0x03 |
| hold | 0 ns; flat at fast 0.03 ns outside a partition's own clocks | sign-off +0.108 ns slow, +0.051 ns fast in func, +0.049 ns slow and +0.051 ns fast in shift; partition +0.084 ns. Flat at fast +0.051 (clk_core, reserve met), +0.078 (clk_cfg), +0.101 (clk_link); **missed in shift: -0.096 ns at slow and -0.009 ns at fast**, on `spw_din` into the partitions' receive flops | revision-0x03 |
| clock-gate enable checks, flat | every gate, 0 ns | 1,728 of 1,728 gates in both modes at every corner; setup +3.52 ns at least, hold +0.300 ns at least (fast) | revision-0x03 |
| `Din` lead at the partition pins, flat | 1.0 ns | at least 1.16 ns (fast) | revision-0x03 |
| clock insertion from the pad, flat, slow | 6.0 ns | 4.68 (clk_core), 4.60 (clk_link), 4.57 (clk_cfg), 5.62 at most (rx_clk); **clk_scan 6.095 ns, missed** | revision-0x03 |
| skew within a domain and at crossings, flat | 0.7 ns | slow 0.416 (clk_core), 0.409 (clk_link), 0.276 (clk_cfg), crossings 0.263 and 0.210, clk_scan 0.640. Typical 0.357 and clk_scan 0.549, fast 0.425 and clk_scan 0.593 | revision-0x03 |
| Dout-Sout skew at the pads, flat | 1.0 ns | 0.725 ns at most (slow, rise against fall, port 3), each pair judged late against early with the derates, both ways | revision-0x03 |
| static IR drop | 1.0% partition, 2.0% chip, 3% in all | chip 0.706% in sign-off, partition 0.080%. `check_ir.sh` 0.992% at the chip, 1.189% across the levels (VDD) | revision-0x03 |
| DRC and LVS | clean | DRC 3 of 3 with no marker, LVS passes, at both levels | revision-0x03 |
| cells as placed | about 79,000 (specification's estimate) | 65,100 functional cells (11,626 a partition, 18,596 top) and 687 spares apart, 17.6% short of the estimate, since the clock gates removed the store's 3,888 hold muxes a partition. The corrected plan (design plan, Planned size: 64,500, 11,600, 18,100 within 5%) is met (`check_cells.tcl`) | revision-0x03 |
| SRAMs | 14 | 14 | revision-0x03 |
| die | 673,000 um2 partition, 8,900,000 um2 chip | 656,102 um2 and 8,889,250 um2 | revision-0x03 |
| utilization | 54% partitions, 52% top regions | partition 54.9%. Chip placed: north band 62.4%, centre column 40.5%, channels 0.7% | revision-0x03 |
| transmit-buffer depth | 128 to 216 | 216 | port-place-216 |
| credit loop | 5 clk_link cycles | 2 (`spw_port_tb +test=workload`) | revision-0x03 |
| line use, all links both ways | 10.0 cycles a character | 10 (`spw_router_tb +test=workload`) | revision-0x03 |
| coverage, lines and branches | 90% | partition 98.8% and 97.3%, chip 98.1% and 96.9% | revision-0x03 |
| mutants caught | 26 of 30, 14 of 20 | partition 27 and 18, chip 30 and 16; every survivor is caught by `make bench-units` or proved equivalent (`runs/mutants.rst`) | revision-0x03 |
| power on the workload, typical | \- | 102.53 mW (100.99 in release 1.5): top clock 24.05 (22.80), pads 15.88, macros 51.91 mW; partition 12.63 mW | revision-0x03 |
| scan shift, every chain | passes | passes, 2,874 bits in the partition's chain and 14,802 in the chip's six | revision-0x03 |

## Revision 0x02

Revision 0x02 is release 1.5 with a metal-only change: `CONTROL[3]` refuses
writes and read-modify-writes into the routing table with status 10, and
`ID` reads 0x52545202 (interface document, Table write protection). Its RTL
and bench change are the patches in `eco/`, which `rtl/` and `tb/` now hold.
`flow/spw_router_rev2.mk`, `flow/spw_router_rev2/`,
`signoff/spw_router_rev2.toml` and `scripts/compare_masks.py` build and judge
it on release 1.5's routed database at commit 9321e98, and are outside the
build and CI from revision 0x03 on. Its first build is run release-1.6-eco:
SIGNOFF OPEN with only the top-layer row open, `frozen` 7 of 7, no cell added,
removed, moved or resized, masks Metal1 to Metal5 and Via1 to Via4 changed
and every base layer and the top metals unchanged.

## What is closed and what is open

The RTL changed last at commit 80d9eed (revision 0x03). `constraints/` is
locked. A change needs a reason (a report, a review or a failing test),
given in its commit message and in `runs/`.

Closed:

- the specification (design plan, interface document) and the design review,
  with a test or run for every finding but R42 and R46 (open)
- the Murphi and Python models (revision 3), the full RTL and both benches
- the two faults of the switch: a reply routed back to port 0 is spilled at
  routing and counted, and every `clk_core` event is counted however many
  come in one cycle. Four named checks in `spw_router_tb` fail on revision
  0x02's RTL and pass here, and the check of four timeouts at once now asks
  for exactly 4 (revision-0x03)
- the partition, SIGNOFF PASS (revision-0x03; in the whole run and with
  `--release` from a clean clone in release-1.5)
- the chip's sign-off but the top-layer row, IR drop (revision-0x03)
- the `Dout`-`Sout` skew judged late against early with the derates of the
  functional constraints, 0.725 ns at most (revision-0x03)
- flat setup in func at every corner, flat hold in func with the reserve,
  flat skew in every domain, and insertion in every domain but `clk_scan`
  (revision-0x03)
- the clock gates: 432 a partition, every enable checked flat in both modes
  and at every corner, scan shift and the four-state reset check passing
  through them
- the chip outline, held in CI by `scripts/check_chip_floorplan.tcl`, which
  reads the revision that its cells must give from the RTL
- the hand-off views and the integration notes
- stage stamps that hash paths relative to the repository, so a build folder
  serves any checkout
- every surviving mutant of both levels: `make prove-mutants` proves eight
  equivalent, and `make bench-units` catches the `rmap_port0` synchronizer
  stuck at 1. The sign-off, whose prover cannot model the design, still
  counts the proved ones: partition 27 of 30 and 18 of 20, chip 30 of 30
  and 16 of 20 (`runs/mutants.rst`; the same four chip survivors on
  revision 0x03)
- spare cells and revision pairs at both levels, with their placement checks
- long-wire buffer detours on late paths, removed by the chip's ECO stage
  (revision-0x03)
- revision 0x02's function and its metal build (release-1.6-eco)

Open:

- Flat timing of revision 0x03 misses five `clk_scan` figures in shift:
  insertion 6.095 ns at slow (limit 6.0), hold -0.096 ns at slow and -0.009
  ns at fast on `spw_din` into the partitions' receive flops, and their
  totals. The chip's balancing target came out at 4.795 ns at slow (4.101 ns
  in release 1.5), set by the latest sink of the first round: half of
  `clk_cfg`'s register tree, the `u_rmap_target` side, lies behind
  `clkbuf_1_1_0_cfg_clk_regs`, whose net to the next tree buffer, 200 um
  away, extracts at 0.537 pF, most of it on six nodes of about 0.04 pF
  (0.862 ns at slow). Every tree is padded up to that branch, so `clk_scan`
  reaches the partitions too late for the Din input delay in shift. The net
  is routed round by x = 2,642 um, about 3.5 mm of wire, the same detour as
  the long-wire buffer chains that the ECO stage removed. Its load buffer
  stands in the 48.8 um channel between the routing table's SRAM and
  `u_port3`, one of the two channels between the centre column and the north
  band, and the route goes round the whole of `u_port3` instead. Mending that
  route before the target is taken is the next step.
- The layout does not repeat from one build to the next:
  `flow/spw_port/link_flops.tcl` picks the link output flops' scan successor
  by the order of database handles (design review R46, run
  release-1.6-clone). Revision 0x03's partition took the same successor as
  release 1.5's and equals it in every figure of `runs/signoff.csv`.
- Release 1.6 is not made (run release-1.6-clone).
- The routing top-layer row stays `tool:` at the chip, so it is SIGNOFF OPEN
  and not signed off. The chip's 33 ports are seen on TopMetal2 at y = 98
  um, the kit's bond-pad pins, and `scripts/check_top_layer.tcl` stands in
  (signoff 1.6d, tried again on revision-0x03).
- The interface document does not say whether a reply without data carries a
  data CRC, since the clause of ECSS-E-ST-50-52C could not be read here.
- Power on the workload is 1.5% over release 1.5's, 1.25 mW of it in the
  top's clock tree, which has 1,115 balancing cells against release 1.5's
  995.
- `scripts/check_chip_floorplan.tcl` judges the placed chip only: on a
  routed database it stops at its wire-layer loop, which calls a method
  that this OpenROAD's database wires lack.
- The top's registers are not gated: their six candidate groups would save
  at most 2.30 mW (the design plan, section Power).
- At a link reset the partner drops Din and Sin together, so that change of
  Din forms no edge. The link is being reset, and nothing is captured.
- Scan capture is neither timed nor simulated.

## Test command

```
make ci
```

`.ci/run` installs what it needs and calls it. `make ci` runs the benches,
coverage and mutants of both levels (`signoff run --only`), the unit bench
of `rmap_port0`, the mutant proofs, the model's checks and cases, the
four-state reset check, and both flows to placement with their floorplan
checks and `signoff run --early`. It ends with `ci: 9 passed, 0 failed`.

| Other target | What it does |
| --- | --- |
| `make model` | the two Murphi models |
| `make -f flow/Makefile finish views` | the partition to GDS, LEF and Liberty |
| `make -f flow/spw_router.mk chip-gds` | the chip to GDS with seal ring and fill, through `chip-clock` and `chip-eco` |
| `make views` | both levels, then the hand-off views |
| `make scan-shift` | a shift through every chain of both levels |
| `make own-checks` | placed cells, top metals, IR drop and flat timing |
| `make signoff` | `make views`, flow checks, scan shift, reset check, both sign-offs and `make own-checks` |
| `make release` | `signoff run --release` on both levels, under `build/release/` |

Revision 0x02's targets (`make -f flow/spw_router_rev2.mk rev2 rev2-views
rev2-own-checks`, and `make signoff` and `make release` with the change) run
at commit 9321e98, on release 1.5's sources.

## Making a release

The sign-off's record check compares a run's main figures with
`runs/signoff.csv`, so the release commit must hold the figures of its own
build. The release's content is therefore built first, from a clean clone
with an empty build (`make views`, then `make signoff`). `signoff run
signoff/NAME.toml --record` on that build renews `runs/signoff.csv` for each
level, and the renewed file goes into the release commit, which changes
nothing that the flow reads. A clean clone of the release commit then runs
`make signoff` and, beside it, `make release` once the views are written,
and its verdicts stand with no step between. The flow runs with pinned
thread counts, but the second build repeats the first only where
`link_flops.tcl` picks the same scan successor (section What is closed and
what is open).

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
| `eco` | the RTL and bench change of revision 0x02, as patches on release 1.5's sources |
| `formal/mutants` | mutant patches and equivalence proofs |
| `doc` | design plan, interface, design review, integration notes |
| `runs` | run table and records |
