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

*The routed chip of run release-1.3, drawn by `flow/spw_router/image.tcl` (`make -f flow/spw_router.mk chip-image`).*

## Status

Release 1.3 is commit a7f132b, and it is not signed off. Rebuilt from a clean
clone, the partition ends in SIGNOFF PASS. The chip's whole sign-off ends in
SIGNOFF OPEN with only that top-layer row open (30 checks passed), and its `--release` run fails on the routing top-layer row,
pending as a fault of the tool (`tool:`), and on the record check, whose
figures in `runs/signoff.csv` were those of release 1.2 and were renewed
after the run. `make signoff` fails on three of the project's own flat figures, small setup and hold misses of 0.018 to 0.038 ns; every flat skew and insertion figure is met. The record is `runs/release-1.3.rst`.

## Targets and results

The limits are the specification's. Flat figures are from
`scripts/flat_timing.sh` over both levels. Runs are listed in `runs/index.rst`.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| setup | 0 ns | sign-off +0.045 ns slow, +0.232 ns fast in func (link outputs at slow), +11.775 and +10.034 ns in shift. Flat at slow +0.097 (clk_core), -0.038 (clk_link, `spw_dout[3]`, missed), +0.162 (clk_cfg) | release-1.3 |
| hold | 0 ns | sign-off +0.219 ns slow, +0.021 ns fast in both modes. Flat +0.185 ns slow; at fast +0.010 (clk_core), -0.022 (clk_cfg, missed), -0.018 ns in shift (missed) | release-1.3 |
| `Din` lead at the partition pins, flat | 1.0 ns | at least 2.55, 1.59 and 1.07 ns at slow, typical and fast | release-1.3 |
| clock insertion from the pad, flat, slow | 6.0 ns | 4.23 (clk_core), 4.19 (clk_link), 4.20 (clk_cfg), 5.61 at most (rx_clk), 5.67 (clk_scan) ns | release-1.3 |
| skew within a domain and at crossings, flat | 0.7 ns | slow 0.361 (clk_core), 0.326 (clk_link), 0.419 (clk_cfg), 0.350 (rx_clk1), 0.593 (clk_scan), crossings 0.220 and 0.225. Typical 0.331, 0.194, 0.406, 0.488 (clk_scan). Fast 0.363, 0.137, 0.485, 0.511 (clk_scan), crossings 0.184 | release-1.3 |
| Dout-Sout skew at the pads, flat | 1.0 ns | 0.533 ns at most (rise against fall, slow) | release-1.3 |
| static IR drop | 1.0% partition, 2.0% chip, 3% in all | 1.236% in sign-off. `check_ir.sh` 1.639% at the chip, 1.940% across the levels (VDD) | release-1.3 |
| DRC and LVS | clean | DRC 3 of 3 with no marker, LVS passes, at both levels | release-1.3 |
| cells as placed | about 79,000 | 79,691 (15,406 a partition, 18,067 top; `check_cells.tcl`) | release-1.3 |
| SRAMs | 14 | 14 | release-1.0 |
| die | 673,000 um2 partition, 8,900,000 um2 chip | 656,102 um2 and 8,889,250 um2 | release-1.0 |
| utilization | 54% partitions, 52% top regions | partition 57.9%. Chip placed: north band 62.2%, centre column 38.4%, channels 0.7% | release-1.0 |
| transmit-buffer depth | 128 to 216 | 216 | port-place-216 |
| credit loop | 5 clk_link cycles | 2 (`spw_port_tb +test=workload`) | port-route-7 |
| line use, all links both ways | 10.0 cycles a character | 10 (`spw_router_tb +test=workload`) | chip-route-9 |
| coverage, lines and branches | 90% | partition 98.8% and 97.3%, chip 98.3% and 97.1% | release-1.3 |
| mutants caught | 26 of 30, 14 of 20 | chip 30 and 17, partition 29 and 17 (release-1.3). Survivors 13, 90, 106, 101 and 110 proved equivalent, 102 caught by `make bench-units` (`runs/mutants.rst`) | release-1.3 |
| power on the workload, typical | \- | 167.06 mW (clock 23.83, pads 15.87, macros 116.96 mW), partition 28.89 mW (clock 15.45 mW) | release-1.3 |
| scan shift, every chain | passes | passes, 2,866 bits in the partition's chain and 14,663 in the chip's six | release-1.3 |

## What is closed and what is open

The RTL is frozen at commit 8ebd57a, its last change (the reset
synchronizer's stages under test_mode). A later RTL change needs a reason (a
report, a review or a failing test), given in its commit message and in
`runs/`.

Closed:

- the specification (design plan, interface document) and the design review,
  with a test or run for every finding
- the Murphi and Python models, the full RTL and both benches
- the partition, SIGNOFF PASS (release-1.3)
- the chip's sign-off but the top-layer row (30 checks passed), IR drop and
  placed cells (release-1.3)
- flat skew and insertion in every domain at slow, typical and fast: the
  clk_scan duty-cycle cells took clk_scan from 1.018 to 0.593 ns at slow, and
  clk_core is 0.361 ns with a partition's receive SRAM counted as it arrives
  (release-1.3)
- the chip outline, held in CI by `scripts/check_chip_floorplan.tcl`
- the hand-off views and the integration notes
- stage stamps that hash paths relative to the repository, so a build folder
  serves any checkout
- five surviving mutants proved equivalent, and 102 caught by
  `make bench-units`

Open:

- The routing top-layer row stays `tool:`. The chip's 33 ports are seen on
  TopMetal2 at y = 98 um, the kit's bond-pad pins, and
  `scripts/check_top_layer.tcl` stands in (signoff 1.6d, tried again on
  release-1.3).
- Flat timing misses three figures in release-1.3 (`signoff/pending`):
  setup at `spw_dout[3]` by 0.038 ns at slow, where sign-off, on the
  partition's view, meets it by 0.045 ns; hold at fast by 0.022 ns at the
  staging SRAM's inputs and at `u_port3/sts_link_state[2]`, and by 0.018 ns
  in shift. The link outputs' margin follows the routed balancing's target,
  which the latest unpadded branch sets (4.278 ns at slow, a partition pin).
- The routed balancing adds 1,239 cells and clock power rose from 21.43 to
  23.83 mW, since the tree stage's estimate still misses the routed arrivals.
  A fitted clock RC (chip-route-8), the tree stage's delay cells kept
  (chip-route-10) and no tree-stage cells on the clk_core root
  (chip-route-11) are the three attempts.
- The north band is placed at 62.2% against the 52% plan, since its nine
  SRAMs fill 50.2% of it. It stays.
- Mutant 102 stays a survivor in the sign-off's count, since only the unit
  bench writes port 0 often enough to reach it. Mutant 98 of the partition
  (`u_rxbuf.write` inverted in `rtl/port/spw_rxbuf.v`) survives in releases
  1.2 and 1.3 and has no better test yet; the testbench is locked.
- At a link reset the partner drops Din and Sin together, so that change of
  Din forms no edge. The link is being reset, and nothing is captured.
- There are no clock gates, so the transmit-buffer store is clocked every
  cycle (`runs/power-before.rst` bounds the saving). Scan capture is neither
  timed nor simulated.

## Test command

```
make ci
```

`.ci/run` installs what it needs and calls it. `make ci` runs the benches,
coverage and mutants of both levels (`signoff run --only`), the unit bench of
`rmap_port0`, the mutant proofs, the model's checks and cases, the four-state
reset check, and both flows to placement with their floorplan checks and
`signoff run --early`. It ends with
`ci: 9 passed, 0 failed`.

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
| `formal/mutants` | mutant patches and equivalence proofs |
| `doc` | design plan, interface, design review, integration notes |
| `runs` | run table and records |
