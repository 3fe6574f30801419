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

*The routed chip of run release-1.2, drawn by `flow/spw_router/image.tcl` (`make -f flow/spw_router.mk chip-image`).*

## Status

Release 1.2 is commit 43b8e14, and it is not signed off. Rebuilt from a clean
clone, the partition ends in SIGNOFF PASS and the chip in SIGNOFF OPEN with
only the routing top-layer row open, which is pending as a fault of the tool
(`tool:`), so the chip's `--release` run fails on that row. `make signoff`
fails on two of the project's own flat skew figures, as recorded in
`runs/release-1.2.rst`.

## Targets and results

The limits are the specification's. Flat figures are from
`scripts/flat_timing.sh` over both levels. Runs are listed in `runs/index.rst`.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| setup | 0 ns | sign-off +0.090 ns slow, +0.242 ns fast in func, +11.249 and +9.815 ns in shift. Flat at slow +0.252 (clk_core), +0.013 (clk_link), +0.313 (clk_cfg) | release-1.2 |
| hold | 0 ns | sign-off +0.167 ns slow, +0.045 ns fast in both modes. Flat +0.099 ns slow in both modes, +0.003 (func) and +0.007 ns (shift) fast | release-1.2 |
| `Din` lead at the partition pins, flat | 1.0 ns | at least 2.58, 1.61 and 1.09 ns at slow, typical and fast | release-1.2 |
| clock insertion from the pad, flat, slow | 6.0 ns | 4.19 (clk_core), 4.07 (clk_link), 4.05 (clk_cfg), 5.61 at most (rx_clk), 4.94 (clk_scan) ns | release-1.2 |
| skew within a domain and at crossings, flat | 0.7 ns | slow 0.712 (clk_core, missed), 0.600 (clk_link), 0.357 (clk_cfg), 0.368 (rx_clk), 1.018 (clk_scan, missed), crossings 0.328 and 0.350. Fast 0.494, 0.460, 0.296, 0.125, 0.599, crossings 0.226 | release-1.2 |
| Dout-Sout skew at the pads, flat | 1.0 ns | 0.605 ns at most (rise against fall, slow) | release-1.2 |
| static IR drop | 1.0% partition, 2.0% chip, 3% in all | 1.225% in sign-off. `check_ir.sh` 1.636% at the chip, 1.943% across the levels (VDD) | release-1.2 |
| DRC and LVS | clean | DRC 3 of 3 with no marker, LVS 26 of 26 | release-1.2 |
| cells as placed | about 79,000 | 79,680 (15,406 a partition, 18,056 top in release-1.1) | release-1.2 |
| SRAMs | 14 | 14 | release-1.0 |
| die | 673,000 um2 partition, 8,900,000 um2 chip | 656,102 um2 and 8,889,250 um2 | release-1.0 |
| utilization | 54% partitions, 52% top regions | partition 57.9%. Chip placed: north band 62.2%, centre column 38.4%, channels 0.7% | release-1.0 |
| transmit-buffer depth | 128 to 216 | 216 | port-place-216 |
| credit loop | 5 clk_link cycles | 2 (`spw_port_tb +test=workload`) | port-route-7 |
| line use, all links both ways | 10.0 cycles a character | 10 (`spw_router_tb +test=workload`) | chip-route-9 |
| coverage, lines and branches | 90% | partition 98.8% and 97.3% (release-1.0). Chip passes the sign-off check (chip-route-8) | release-1.0 |
| mutants caught | 26 of 30, 14 of 20 | chip 30 and 17 (release-1.2), partition 29 and 18. Survivors 13, 90, 106, 101 and 110 proved equivalent, 102 caught by `make bench-units` | `runs/mutants.rst` |
| power on the workload, typical | \- | 164.67 mW (clock 21.43, pads 15.87, macros 116.97 mW). Partition 28.89 mW in port-route-7 | release-1.2 |
| scan shift, every chain | passes | passes, 2,866 and 14,663 bits | release-1.2 |

## What is closed and what is open

The RTL is frozen at commit 8ebd57a, its last change (the reset
synchronizer's stages under test_mode). A later RTL change needs a reason (a
report, a review or a failing test), given in its commit message and in
`runs/`.

Closed:

- the specification (design plan, interface document) and the design review,
  with a test or run for every finding
- the Murphi and Python models, the full RTL and both benches
- the partition, SIGNOFF PASS (release-1.2)
- the chip's sign-off but the top-layer row (29 checks passed), flat setup,
  IR drop and placed cells (release-1.2)
- the chip outline, held in CI by `scripts/check_chip_floorplan.tcl`
- the 634 Pad.fR markers of chip-route-9, gone since f016085 moved the bond
  pads 7 um out (releases 1.1 and 1.2)
- the hand-off views and the integration notes
- five surviving mutants proved equivalent, and the sixth, 102, caught by
  `make bench-units`

Open:

- The routing top-layer row stays `tool:`. The chip's 33 ports are seen on
  TopMetal2 at y = 98 um, the kit's bond-pad pins, and
  `scripts/check_top_layer.tcl` stands in (signoff 1.6d, release-1.2).
- Flat skew at slow is 0.712 ns within clk_core, after three attempts in the
  routed balancing, and 1.018 ns within clk_scan in shift (release-1.2). The
  clk_scan pad's output falls 0.66 ns later than it rises at slow (read in sta
  on chip-route-9), and the latest sinks are the partitions' lockup latches
  and falling-edge flops, which no chip-level delay can separate.
- Flat hold is met by only +0.003 ns in func and +0.007 ns in shift at fast
  (release-1.2), a weakness rather than a margin.
- The tree stage's estimate misses the routed arrivals by 0.45 to 0.47 ns at
  the partitions' clk_core pins (chip-route-10), so the routed balancing starts
  from 2.920 to 4.173 ns at slow and adds 767 cells (release-1.2). A fitted
  clock RC (chip-route-8) and the tree stage's delay cells kept
  (chip-route-10) did not help.
- The north band is placed at 62.2% against the 52% plan, since its nine
  SRAMs fill 50.2% of it. It stays.
- Mutant 102 stays a survivor in the sign-off's count, since only the unit
  bench writes port 0 often enough to reach it.
- At a link reset the partner drops Din and Sin together, so that change of
  Din forms no edge. The link is being reset, and nothing is captured.
- There are no clock gates, so the transmit-buffer store is clocked every
  cycle. Scan capture is neither timed nor simulated.
- The flow's stage stamps hash absolute paths, so a build serves only the
  checkout that made it.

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
