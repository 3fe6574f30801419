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

*The routed chip of run top-metal-rules, drawn by `flow/spw_router/image.tcl` (`make -f flow/spw_router.mk chip-image`).*

## Status

Revision 0x03 is the newest layout, from `rtl/` as of commit 80d9eed, built
at both levels by a clean clone of commit 96352fd (run top-metal-rules).
Port 0's switch input takes path address 0 and a table entry naming port 0
as unusable routes, and spills such a packet, counted in `SPILLED[31:16]`.
Each kind of `clk_core` event adds to a running total, and `cfg_regs` adds
its growth once a `clk_cfg` cycle. It also carries revision 0x02's table
write protection (`CONTROL[3]`), and `ID` reads 0x52545203. In that clone's
`make signoff` the partition is SIGNOFF PASS and the chip SIGNOFF OPEN, with
only the routing top-layer row open (`tool:`), so the chip is not signed
off; its `record` passes against the figures of run revision-0x03-clean.
Every own check passes, flat timing with 368 figures. The core ring's
TopMetal2 lines stand 5.0 um apart (rule TM2.bR), and the partitions carry
no TopMetal2 fill, which the chip draws over them clear of its straps (rule
TM2Fil.c); `scripts/check_top_metals.py` judges both on the whole chip GDS,
since the sign-off's DRC does not show them. Revision 0x03 is not a
release.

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
| setup | 0 ns | sign-off +0.057 ns slow, +0.867 typical, +0.318 fast in func, +11.41, +10.44 and +9.88 ns in shift; partition +0.459 ns. Flat at slow +0.057 (clk_core), +0.921 (clk_link), +1.108 (clk_cfg) | top-metal-rules |
| hold | 0 ns; flat at fast 0.03 ns outside a partition's own clocks | sign-off +0.139 ns slow, +0.052 ns fast in func, +0.126 ns slow and +0.040 ns fast in shift; partition +0.106 ns. Flat at fast +0.059 (clk_core), +0.052 (clk_cfg), +0.151 (clk_link), +0.041 (rx_clk, inside the partitions), clk_scan in shift +0.040, the reserve met in every clock; at slow clk_scan +0.126 | top-metal-rules |
| clock-gate enable checks, flat | every gate, 0 ns | 1,728 of 1,728 gates in both modes at every corner; setup +3.69 ns at least (slow), hold +0.284 ns at least (fast) | top-metal-rules |
| `Din` lead at the partition pins, flat | 1.0 ns | at least 1.165 ns (fast) | top-metal-rules |
| clock insertion from the pad, flat, slow | 6.0 ns | 3.75 (clk_core), 3.69 (clk_link), 3.75 (clk_cfg), 5.62 at most (rx_clk), 5.20 (clk_scan) | top-metal-rules |
| skew within a domain and at crossings, flat | 0.7 ns | slow 0.282 (clk_core), 0.236 (clk_link), 0.279 (clk_cfg), crossings 0.199 and 0.162, clk_scan 0.629. Typical 0.303 and clk_scan 0.463, fast 0.367 and clk_scan 0.466 | top-metal-rules |
| Dout-Sout skew at the pads, flat | 1.0 ns | 0.725 ns at most (slow, rise against fall, port 2), each pair judged late against early with the derates, both ways | top-metal-rules |
| static IR drop | 1.0% partition, 2.0% chip, 3% in all | chip 0.718% in sign-off, partition 0.084%. `check_ir.sh` 1.005% at the chip, 1.185% across the levels (VDD) | top-metal-rules |
| DRC and LVS | clean | DRC 3 of 3 with no marker (the kit's extra deck included in `make signoff`), LVS passes, at both levels. TM2.bR, TM2Fil.c and TM1Fil.c, which the sign-off's decks do not judge here, have no marker over the whole chip (`check_top_metals.py`) | top-metal-rules |
| cells as placed | about 79,000 (specification's estimate) | 65,058 functional cells (11,621 a partition, 18,574 top) and 687 spares apart, 17.6% short of the estimate, since the clock gates removed the store's 3,888 hold muxes a partition. The corrected plan (design plan, Planned size: 64,500, 11,600, 18,100 within 5%) is met (`check_cells.tcl`) | top-metal-rules |
| SRAMs | 14 | 14 | top-metal-rules |
| die | 673,000 um2 partition, 8,900,000 um2 chip | 656,102 um2 and 8,889,250 um2 | top-metal-rules |
| utilization | 54% partitions, 52% top regions | partition 54.9%. Chip placed: north band 61.2%, centre column 43.6%, channels 0.8% | top-metal-rules |
| transmit-buffer depth | 128 to 216 | 216 | port-place-216 |
| credit loop | 5 clk_link cycles | 2 (`spw_port_tb +test=workload`) | top-metal-rules |
| line use, all links both ways | 10.0 cycles a character | 10 (`spw_router_tb +test=workload`) | top-metal-rules |
| coverage, lines and branches | 90% | partition 98.8% and 97.3%, chip 98.1% and 96.9% | top-metal-rules |
| mutants caught | 26 of 30, 14 of 20 | partition 27 and 18, chip 30 and 16; every survivor is caught by `make bench-units` or proved equivalent (`runs/mutants.rst`) | top-metal-rules |
| power on the workload, typical | \- | 101.58 mW (101.44 in run revision-0x03-clean): top clock 22.09, pads 15.88, macros 52.91 mW; partition 12.88 mW | top-metal-rules |
| scan shift, every chain | passes | passes, 2,874 bits in the partition's chain and 14,802 in the chip's six | top-metal-rules |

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
  with a test or run for every finding but R42 (open)
- the Murphi and Python models (revision 3), the full RTL and both benches
- the two faults of the switch: a reply routed back to port 0 is spilled at
  routing and counted, and every `clk_core` event is counted however many
  come in one cycle. Four named checks in `spw_router_tb` fail on revision
  0x02's RTL and pass here, and the check of four timeouts at once now asks
  for exactly 4 (revision-0x03)
- the partition, SIGNOFF PASS in `make signoff` and with `--release` from a
  clean clone (revision-0x03-clean)
- the chip's sign-off but the top-layer row, `record` included, IR drop
  (top-metal-rules)
- the kit's rules TM2.bR and TM2Fil.c, which the chip's GDS of run
  revision-0x03-clean broke and the sign-off's DRC does not show: the core
  ring's TopMetal2 lines stand 5.0 um apart, and the partitions' density
  fill leaves TopMetal2 to the chip (`flow/spw_port/fill_rules.py`).
  `scripts/check_top_metals.py` judges TM2.bR, TM2Fil.c and TM1Fil.c on the
  whole chip GDS and finds no marker (top-metal-rules); on the floorplan GDS
  of the earlier layout it misses 2 TM2.bR and 12,096 TM2Fil.c markers. Both
  of the kit's decks, run on 200 um cut-outs round the three reported
  places, leave no marker inside them (top-metal-rules)
- every figure of flat timing, 368 of 368, `clk_scan` in shift included:
  insertion 5.170 ns at slow, hold +0.265 ns at slow and +0.011 ns at fast
  (revision-0x03-clean)
- the `Dout`-`Sout` skew judged late against early with the derates of the
  functional constraints, 0.723 ns at most (revision-0x03-clean)
- nets of the top routed round a partition: none, by
  `scripts/check_detours.tcl` (revision-0x03-clean), which misses six on
  run revision-0x03's database. The routing table stands at the foot of the
  centre column, so the column's head is open over its full width, and the
  tree stage moves a partition clock pin off a leaf more than 700 um away
- the partition's scan successor for the link output flops, which
  `link_flops.tcl` now takes in the order of instance names, not of memory
  addresses (design review R46); the partition of run revision-0x03-clean
  repeats run release-1.6-clone's setup, hold and cell area to the last digit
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
  (revision-0x03; none left to remove in revision-0x03-clean)
- revision 0x02's function and its metal build (release-1.6-eco)

Open:

- `runs/signoff.csv` holds the figures of run revision-0x03-clean, which
  run top-metal-rules meets within the record's 2%. No second build of the
  same commit has been compared with a first.
- The main deck's fill tables, which hold TM2Fil.c, have not run over the
  whole chip's final GDS, only on three cut-outs of 200 x 200 um
  (top-metal-rules); `scripts/check_top_metals.py` judges TM2Fil.c and
  TM1Fil.c over the whole chip. `make release` leaves the kit's extra deck
  out at this size; `make signoff` runs it.
- Release 1.6 is not made (run release-1.6-clone).
- The routing top-layer row stays `tool:` at the chip, so it is not signed
  off. The chip's 33 ports are seen on TopMetal2 at y = 98
  um, the kit's bond-pad pins, and `scripts/check_top_layer.tcl` stands in
  (signoff 1.6d, tried again on top-metal-rules).
- The interface document's sentence on the data CRC of a reply without data
  follows the design at the chip pins; the read-reply clause of
  ECSS-E-ST-50-52C was not read here.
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
| `make own-checks` | placed cells, signals kept off the top metals, top-metal spacing and fill (TM2.bR, TM2Fil.c, TM1Fil.c), nets routed round a partition, IR drop and flat timing |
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
thread counts, and the one choice known to follow memory addresses (design
review R46) now follows instance names.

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
