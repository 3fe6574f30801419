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

*The routed chip of run release-1.4, drawn by `flow/spw_router/image.tcl` (`make -f flow/spw_router.mk chip-image`).*

## Status

Release 1.4 is commit db0d196, and it is not signed off. It puts each port's
transmit-buffer store behind 432 clock gates, which takes the partition from
28.89 to 12.59 mW and the chip from 167.06 to 103.12 mW on the workload.
Rebuilt from a clean clone, both levels' sign-off runs failed only on their
record figures, which the gates moved, on the chip's levels check, which
follows the partition's verdict, and on the chip's top-layer row.
With the figures renewed by `signoff run --record` on the same build, the
partition ends in SIGNOFF PASS, the chip's whole run in SIGNOFF OPEN with
only the top-layer row open (30 checks passed), and the chip's `--release`
run fails on that row alone.
The top-layer row is pending as a fault of the tool (`tool:`). `make signoff`
also fails on three of the project's own flat figures and on the cell count.
The record is `runs/release-1.4.rst`, and the change's trials are in
`runs/port-gating.rst`.

## Targets and results

The limits are the specification's. Flat figures are from
`scripts/flat_timing.sh` over both levels, on the sign-off extraction. Runs
are listed in `runs/index.rst`. Every figure is from run release-1.4 unless
another run is named.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| setup | 0 ns | sign-off +0.065 ns slow, +0.313 ns fast in func, +12.154 and +10.215 ns in shift; partition +0.469 ns. Flat at slow +0.034 (clk_core), +0.214 (clk_link, link outputs), -0.099 (clk_cfg, `u_rmap_port0.cmd_char[8]`, missed) | release-1.4 |
| hold | 0 ns | sign-off +0.106 ns slow, +0.052 ns fast in both modes. Flat at fast -0.067 (clk_core, `u_port2` lockup latch to a gated flop, missed), +0.046 (clk_cfg), -0.017 ns in shift (missed) | release-1.4 |
| clock-gate enable checks, flat | every gate, 0 ns | 1,728 of 1,728 gates in both modes at every corner; setup +3.6 ns at least, hold +0.254 ns at least (fast) | release-1.4 |
| `Din` lead at the partition pins, flat | 1.0 ns | at least 2.75, 1.71 and 1.15 ns at slow, typical and fast | release-1.4 |
| clock insertion from the pad, flat, slow | 6.0 ns | 4.45 (clk_core), 4.36 (clk_link), 4.44 (clk_cfg), 5.63 at most (rx_clk), 5.92 (clk_scan) ns | release-1.4 |
| skew within a domain and at crossings, flat | 0.7 ns | slow 0.355 (clk_core), 0.140 (clk_link), 0.383 (clk_cfg), 0.409 at most (rx_clk), 0.512 (clk_scan), crossings 0.197 and 0.344. Typical 0.316, 0.067, 0.269, 0.401 (clk_scan). Fast 0.374, 0.067, 0.298, 0.425 (clk_scan) | release-1.4 |
| Dout-Sout skew at the pads, flat | 1.0 ns | 0.371 ns at most (rise against fall, typical) | release-1.4 |
| static IR drop | 1.0% partition, 2.0% chip, 3% in all | chip 0.713% in sign-off, partition 0.098%. `check_ir.sh` 0.987% at the chip, 1.166% across the levels (VDD) | release-1.4 |
| DRC and LVS | clean | DRC 3 of 3 with no marker, LVS passes, at both levels | release-1.4 |
| cells as placed | about 79,000 | 64,546 (11,620 a partition, 18,066 top; `check_cells.tcl`), missed: the gates removed the store's hold muxes | release-1.4 |
| SRAMs | 14 | 14 | release-1.0 |
| die | 673,000 um2 partition, 8,900,000 um2 chip | 656,102 um2 and 8,889,250 um2 | release-1.0 |
| utilization | 54% partitions, 52% top regions | partition 57.9%. Chip placed: north band 62.2%, centre column 38.4%, channels 0.7% | release-1.0 |
| transmit-buffer depth | 128 to 216 | 216 | port-place-216 |
| credit loop | 5 clk_link cycles | 2 (`spw_port_tb +test=workload`) | release-1.4 |
| line use, all links both ways | 10.0 cycles a character | 10 (`spw_router_tb +test=workload`) | release-1.4 |
| coverage, lines and branches | 90% | partition 98.8% and 97.3%, chip 98.3% and 97.1% | release-1.4 |
| mutants caught | 26 of 30, 14 of 20 | partition 27 and 17, chip 30 and 16. Survivors listed below | release-1.4 |
| power on the workload, typical | \- | 103.12 mW (167.06 in release-1.3): clock 25.09, pads 15.88, macros 51.75 mW; partition 12.59 mW (28.89), clock 8.22 mW (15.45) | release-1.4 |
| scan shift, every chain | passes | passes, 2,866 bits in the partition's chain and 14,663 in the chip's six | release-1.4 |

## What is closed and what is open

The RTL changed last at commit 8c4505d, which put the transmit-buffer store
behind clock gates; the reason is in that commit's message and in
`runs/port-gating.rst`. A later RTL change needs a reason (a report, a
review or a failing test), given in its commit message and in `runs/`.

Closed:

- the specification (design plan, interface document) and the design review,
  with a test or run for every finding
- the Murphi and Python models, the full RTL and both benches
- the partition, SIGNOFF PASS once its record figures were renewed
  (release-1.4)
- the chip's sign-off but the top-layer row, IR drop
- flat skew and insertion in every domain at slow, typical and fast, with
  the gated store flops counted (release-1.4)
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

Open:

- The routing top-layer row stays `tool:`. The chip's 33 ports are seen on
  TopMetal2 at y = 98 um, the kit's bond-pad pins, and
  `scripts/check_top_layer.tcl` stands in (signoff 1.6d, tried again on
  release-1.4).
- Flat timing misses three figures (`signoff/pending`): setup at slow by
  0.099 ns at `u_rmap_port0.cmd_char[8]`, a clk_core to clk_cfg path of the
  top that sign-off meets by 0.065 ns; hold at fast by 0.067 ns from
  `u_port2/scan_lockup_3` to the gated flop `u_port2/u_txbuf.store[29][1]`,
  and by 0.017 ns in shift at `u_port2/sw_tx_free[1]`. The partition's own
  sign-off meets both hold paths. Release 1.3 met the first two figures
  (+0.162 and +0.010 ns) and missed the link outputs' setup and clk_cfg
  hold, which release 1.4 meets. The routed balancing's target rose 0.31 ns
  to 4.586 ns at slow, since the partition's clk_link pin now has the
  longest insertion.
- The chip has 64,546 cells as placed, outside 79,000 +/- 5%, since the
  gates removed 3,888 hold-mux cells from each partition. No cell is added
  to make up the count.
- The top's registers are not gated: their six candidate groups would save
  at most 2.30 mW (the design plan, section Power).
- The routed balancing adds 1,574 cells (1,239 in release-1.3), and the
  chip's clock power rose from 23.83 to 25.09 mW. The tree stage's estimate
  still misses the routed arrivals. On release-1.3's routed database the
  placement estimate put most sinks 0.2 to 0.3 ns late, the partition pins
  0.36 to 0.43 ns late and some packet-memory flops 0.3 ns early; a clock
  wire RC of Metal3, Metal4 or Metal5 in place of the platform's did not
  narrow that spread. That analysis is the third attempt; the flow is
  unchanged.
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
