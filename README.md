# Pomeroy-RTR

Pomeroy-RTR is a radiation-tolerant four-port SpaceWire router with an
RMAP-addressed packet memory, in IHP SG13G2. Each link (ECSS-E-ST-50-12C) sits
in a hardened partition, `spw_port`, placed four times around a chip top,
`spw_router`, that holds the pad ring, a five-port wormhole switch with
blocking timeouts, a 256-entry routing table, an RMAP target
(ECSS-E-ST-50-52C) on internal port 0 with a staging buffer for verified
writes, and 8 KiB of packet memory. All 14 SRAMs carry SEC-DED and are
scrubbed in idle cycles. The core clock is 133 MHz, with link and
configuration clocks divided by 2 and 4.

![The chip, routed](doc/images/chip_final.png)

The chip as routed (written by `flow/spw_router/image.tcl` as in `make -f
flow/spw_router.mk chip-image`, run chip-route-9, flow of commits d77a099 to
2fe1634): the four partitions in the lower two thirds, the eight
packet-memory banks in two rows of facing pairs and the staging SRAM (turned)
in the north band, the routing table at the head of the centre column, and the
kept north-east corner empty. The partition alone is in
`doc/images/port_final.png` (`make -f flow/Makefile image`, run port-route-7).

## Release 1.2

Release 1.2 is commit 43b8e14. **The chip is not signed off.** From a clean
clone of that commit, with an empty HOME and an empty build, `make views`,
`make signoff` and, beside its sign-off runs, `make release` rebuilt both
levels, every hand-off view and every check in 2 h 7 min (20:53 to 23:01 on
2026-12-22, eight threads a flow stage, six jobs a sign-off run). The
results (`runs/release-1.2.rst`):

- The partition: SIGNOFF PASS, in the whole run and with `--release`.
- The chip: SIGNOFF OPEN, 29 checks passed; only the routing top-layer row
  (`tool:`) is open, so its `--release` run fails on that row alone. DRC 3 of
  3 with no marker, LVS 26 of 26.
- Sign-off slack met in both modes at every corner: setup +0.090 ns at slow,
  hold +0.045 ns at fast. Power 164.67 mW, clock 21.43 mW, IR drop 1.225%.
- The scan shift and the four-state reset check passed.
- The project's own checks: 346 flat figures passed and 2 missed, so the
  target ended with `failed: own-checks`: skew within clk_core 0.712 ns and
  within clk_scan in shift 1.018 ns, both at slow (0.7). Flat hold is met
  in both modes at every corner, by +0.003 ns in func and +0.007 ns in shift
  at fast, margins of a few picoseconds.

Release 1.2 differs from release 1.1 in the routed clock balancing alone
(`flow/spw_router/eco_clock.tcl`): the receive branches lead the clk_core
flops by 0.25 ns in shift, each partition's three clock pins are held within
0.10 ns of each other, and the clk_link branch may lag the clk_core flops in
shift. Run chip-route-10 (commit 2dd5152, the first of these alone, a whole
build from empty on this machine) and four trials on a copy of its routed
build are in `runs/chip-route-10.rst`.

## Release 1.1

Release 1.1 is commit 80ce26c. **The chip is not signed off.** From a clean
clone of that commit, `make signoff` rebuilt both levels, every hand-off view
and every check in 265 minutes (09:31 to 13:56 on 2026-12-22, eight threads a
flow stage, six jobs a sign-off run). The results:

- The partition: SIGNOFF PASS.
- The chip: SIGNOFF OPEN. 29 checks passed; only the routing top-layer row
  (`tool:`) is open.
- DRC 3 of 3 with no marker in any deck. The bond-pad offset of f016085 takes
  the 634 recommended Pad.fR markers of chip-route-9 to none.
- LVS 26 of 26.
- Sign-off slack met in both modes at every corner: setup +0.090 ns at slow,
  hold +0.043 ns at fast.
- The scan shift and the four-state reset check passed.
- The project's own checks failed on flat timing alone, so the target ended
  with `failed: own-checks`. 341 figures passed and 7 missed:
  - clk_core skew 0.723 ns at slow;
  - clk_scan skew 1.171 ns at slow and 0.733 ns at typical;
  - shift hold -0.032 ns at fast;
  - func hold -0.007 ns at fast.

`make release` (41 minutes) gave SIGNOFF PASS for the partition and SIGNOFF
FAIL for the chip on the routing top-layer item alone: a release takes no
pending item, so the chip's `--release` run fails while that row stands.

The figures equal those of run chip-route-9 to within 0.011 ns. The run is
recorded in `runs/release-1.1.rst`. The table below keeps the columns of runs
chip-route-8 and chip-route-9.

## Release 1.0

Release 1.0 is commit c9fcfa9. **The design is not signed
off**: the partition passes, and the chip's sign-off stays open on the items
listed under "What is closed and what is open". From a clean clone of that
commit, `make signoff` rebuilt both levels and every hand-off view in 122
minutes and ended with the partition at SIGNOFF PASS and the chip at SIGNOFF
OPEN (29 checks passed; open: routing, slack), and the project's own checks
failing on flat timing only (skew and shift hold, see `runs/release-1.0.rst`), so
the target ended with `failed: own-checks`. The whole target took 4 h 26 min.
`make release` gave SIGNOFF PASS for the partition and SIGNOFF FAIL for the
chip on the same two items, since a release takes no pending item. The
figures of these runs are the same as in runs port-route-7 and chip-route-7.
The run is recorded in `runs/release-1.0.rst`.

## Targets and measured results

The partition `spw_port` is signed off: its whole `signoff run` ends in SIGNOFF
PASS (run port-route-7, flow of commit b243412, recorded in `runs/signoff.csv`
at d8b0fc2), and `signoff run signoff/spw_port.toml --release` passed the
release bars on that layout at commit b59152a (30 checks, outline goal
included). The chip `spw_router` is routed to GDS with seal ring and fill on
the 8.9 mm2 outline, with the partitions' own GDS inside, and is not signed
off. Its whole run of release 1.0 (chip-route-7, GDS fill of 47b96b4) ended
in SIGNOFF OPEN: 28 checks passed, DRC and LVS among them, and two stayed
open under the pending items of that time, slack (hold at the four `spw_din`
partition inputs, then listed as a fault of the tool, and three shift paths
at fast) and the routing top-layer item. The whole run of chip-route-9, on
the flow of commits d77a099 to 2fe1634, ended in SIGNOFF OPEN with the routing top-layer row alone open (29 checks passed, DRC and LVS among them). Flat timing, insertion, skew and Dout-Sout skew are measured
by `scripts/flat_timing.sh` on both levels' extracted netlists, IR drop across
the levels by `scripts/check_ir.sh`, placed cells by `scripts/check_cells.tcl`
and the top metals by `scripts/check_top_layer.tcl` (`make own-checks`). Runs
are listed in `runs/index.rst`; the chip's last one is recorded in
`runs/chip-route-9.rst`.

| Target | Limit | Partition (port-route-7) | Chip (chip-route-8) | Chip (chip-route-9) |
| --- | --- | --- | --- | --- |
| setup, slow corner with 5% OCV | 0 ns | +0.254 ns (output to `spw_dout`), recovery +0.351 | -0.934 ns in sign-off (link outputs); flat -0.133 (clk_core), -1.022 (clk_link), +0.356 (clk_cfg); `Din` against its own edge +1.70 at the partition pins | sign-off +0.090 ns (link outputs); flat +0.252 (clk_core), +0.012 (clk_link), +0.337 (clk_cfg); `Din` lead at the partition pins 1.20 ns at fast in sign-off, 1.09 ns flat |
| hold, slow and fast | 0 ns | +0.410 and +0.130 ns | sign-off met in both modes at every corner (+0.134 slow, +0.047 fast in shift); flat func -0.011 slow, -0.127 fast; flat shift -0.174 slow, -0.189 fast | sign-off met in both modes at every corner (+0.157 slow, +0.042 fast in shift; +0.042 fast in func); flat func +0.089 slow, -0.007 fast; flat shift +0.090 slow, -0.032 fast |
| clock insertion from the pad, flat | 6.0 ns | 1.43 ns mean at slow, from its clock pins | 5.31 (clk_core), 5.09 (clk_link), 5.16 (clk_cfg), 5.39 (rx_clk), 6.32 (clk_scan) ns at slow | 4.18 (clk_core), 4.03 (clk_link), 3.94 (clk_cfg), 5.62 (rx_clk), 5.19 (clk_scan) ns at slow |
| skew within a domain and at crossing endpoints, flat | 0.7 ns | port registers within 0.125 ns of the mean at slow | slow: 0.792 (clk_core), 0.612, 0.466, 0.347 (rx_clk), 1.423 (clk_scan) within; 0.372, 0.439 to clk_core. Fast: 0.529, 0.456, 0.490, 0.116, 0.722; 0.216, 0.278 | slow: 0.712 (clk_core), 0.552, 0.247, 0.366 (rx_clk), 1.160 (clk_scan) within; 0.327, 0.372 to clk_core. Fast: 0.494, 0.437, 0.299, 0.125, 0.574; 0.196, 0.226 |
| Dout-Sout skew at the pads, flat | 1.0 ns | \- | 0.192 ns slow (same edge), 0.605 ns rise against fall | 0.192 ns slow (same edge), 0.605 ns rise against fall |
| static IR drop | 1.0% partition, 2.0% chip, 3% in all | 0.14% (sign-off) | sign-off ir passes; 1.64% VDD, 1.35% VSS, 1.95% VDD in all (`check_ir.sh`) | sign-off ir passes; 1.64% VDD, 1.34% VSS, 1.94% VDD in all (`check_ir.sh`) |
| DRC and LVS | clean | clean | LVS 26 of 26 (run alone after the partition); DRC not ended, 93 TM2Fil.b markers from one deck | clean: DRC 3 of 3 (the 634 recommended pad-exit markers are not counted), LVS 26 of 26 |
| cells as placed | about 79,000 | 15,406 | 18,056 top; 4 x 15,406 + 18,056 = 79,680 (`check_cells.tcl`) | same |
| SRAMs | 14 | 1 | 10 top, 14 in all | same |
| transmit-buffer depth | 128 to 216 | 216 | \- | \- |
| die | 673,000 um2 partition, 8,900,000 um2 chip | 948.48 x 691.74 um (656,100 um2), core fixed at 941.76 x 684.18 um | 3,037.44 x 2,926.56 um (8,889,250 um2), core set at 2,311.68 x 2,200.8 um, its rows 2,311.68 x 2,199.96 um (5,085,604 um2 in sign-off and `check_cells.tcl`) | same |
| utilization | 54% partitions, 52% top regions | 55.4% at the floorplan, 57.9% placed | top 54.4% at the floorplan; placed 55.7%: north band 62.2%, centre column 38.4%, channels 0.7% | same |
| credit loop | 5 clk_link cycles | 2 (`spw_port_tb +test=workload`) | \- | \- |
| line use, all links both ways | 10.0 cycles a character | \- | 10.000 (`spw_router_tb +test=workload`) | same RTL; sign-off bench passes (16 of 16) |
| coverage, lines and branches | 90% | 98.8% and 97.3% (run release-1.0) | passes (sign-off coverage) | passes (sign-off coverage) |
| mutants caught | 26 of 30, 14 of 20 | 29 and 18; survivors 13, 90, 106 proved equivalent | 30 and 17; survivors 101, 110 proved equivalent, 102 caught by `make bench-units` only | 30 and 17; survivors 101, 110 proved equivalent, 102 caught by `make bench-units` only |
| power on the workload, typical | \- | 28.89 mW | top 52.3 mW without the partitions (48.98 in chip-route-7); clock group 24.62 mW against 21.33 | top 49.2 mW without the partitions; clock group 21.5 mW |
| scan shift, every chain | passes | 2,866 bits after 2,706 shifts | six chains, 14,663 bits, pass | six chains, 14,663 bits, pass |

## RTL freeze

The RTL is frozen at commit 8ebd57a, its last change (the reset
synchronizer's stages under test_mode), and has not changed since. From here
an RTL change needs a reason from a report, a review or a failing test, given
in its commit message and in `runs/`. CI runs coverage and mutants at both
levels.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review table with a test or run for every finding, the Murphi models, the
Python reference model and its cases, the full RTL at size, both benches with
every run passing, the partition from RTL to GDS and hand-off views with
SIGNOFF PASS, the chip outline within the 8.9 mm2 goal (held by
`scripts/check_chip_floorplan.tcl` in CI), the chip's ECO stage on the routed
database, IR drop and placed cells across the levels, the hand-off views
(`make views`), the integration notes (`doc/integration.rst`), five of the six
surviving mutants, proved equivalent by `make prove-mutants`, and the sixth,
102, caught by the unit bench of `rmap_port0` (`make bench-units`).

Since release 1.0 the chip's constraints time the link inputs as the receiver
works. Each receive clock is created on its `spw_din` and `spw_sin` ports, and
`Din` is checked against the edge that its own change forms (a setup
multicycle of 0 on like edges, proved from the DS code in `doc/plan.rst` and
asserted by the link partner of both benches). The 6 ns input tolerance is
carried as 5.996 ns of extra uncertainty between unlike edges of each receive
clock, so that edges can come 9.04 ns apart. The chip's sign-off checks the
lead at the partition pins against the partition's view, and
`scripts/flat_timing.sh` checks the lead at the pins against the partition's
1.0 ns, the setup slack at every `Din` flop and the edge spacing that the
constraints apply. The former `tool:` row for hold at the `spw_din` pins is
gone: on the layout of chip-route-7 the same paths read as a short lead
(setup -0.56 ns at slow, -0.73 ns at fast), which a delay chain between each
XOR and its mux now provides. The ECO stage repairs shift hold in a session of
the shift constraints, and the routed clock balancing measures again on a
fresh extraction after every reroute and balances `clk_scan` at the
partitions' clock pins in shift.

Run chip-route-8 built the chip with these changes (flow of commits 31bc826
to ad229af, record in `runs/chip-route-8.rst`). Its sign-off met hold in both
modes at every corner, but a clock wire RC fitted at the tree stage raised
every clock's insertion by about 1 ns, and the link outputs missed setup by
0.934 ns. Run chip-route-9 (flow of d77a099 to 2fe1634, record in
`runs/chip-route-9.rst`) went back to the platform's clock RC, buffers slew
and capacitance misses that the ECO's own reroute leaves, and keeps the kit's
TopMetal fill 3 um clear of the flow's density fill (the 93 TM2Fil.b markers
of chip-route-8). Its whole sign-off (`signoff run signoff/spw_router.toml -j 14 --record`, 97 minutes) ended in SIGNOFF OPEN with 29 checks passed, DRC and LVS among them, and only the routing top-layer row open. Slack, electrical and
hold meet at every corner in both modes. Flat setup meets everywhere, and the
flat clock figures came down to 0.712 ns of skew within `clk_core` and 1.160 ns
within `clk_scan` in shift at slow, with insertion at most 5.62 ns.

Open:

- The chip is not signed off. Its sign-off stays open on the top-layer row alone (release 1.2), and the project's flat timing misses the two skew figures below.
- Flat skew of release 1.2 (`signoff/pending`): within `clk_core` 0.712 ns
  at slow, after three attempts (balancing in rounds on fresh extractions,
  each partition's pins held together, pins level in shift), and within
  `clk_scan` in shift 1.018 ns at slow, limited by the clk_scan pad (below).
  Flat hold is met, but by +0.003 ns in func and +0.007 ns in shift at fast
  at `u_port3`: a weakness, not a margin.
- The tree stage's estimate still misses the routed arrivals: the routed
  balancing of chip-route-9 started from 2.920 to 4.173 ns at slow and added
  770 cells. One attempt (a clock wire RC fitted to the routed layers) made it
  worse and was taken out. A second, keeping the tree stage's delay cells
  through the routed balancing, started it from 3.013 to 5.346 ns and was
  stopped (`runs/chip-route-10.rst`). Read on chip-route-10, the routed clock
  arrives 0.45 ns earlier than the placement estimate at the partitions'
  clk_core pins and 0.25 ns earlier on average at the top's registers.
- The pad ring now moves each bond pad 7 um off its pad and bridges the gap on
  Metal2 to Metal5 (f016085), which cleared the 634 recommended pad-exit
  markers (Pad.fR) on the pad ring drawn from the chip's floorplan. The whole
  builds of releases 1.1 and 1.2 and of chip-route-10 have none, in any deck.
- The north band is at 62.2% placed against the 52% plan, since its nine
  SRAMs alone fill 50.2% of it at the outline goal. No new floorplan was
  needed, so it stays.
- The routing-layer item of the chip stays listed as `tool:`: the chip's 33
  ports are seen on TopMetal2, where the kit's bond pads carry their pins.
  `scripts/check_top_layer.tcl` stands in. Tried again on chip-route-9 with
  signoff 1.6d, with the same result, and again in releases 1.1 and
  1.2 and chip-route-10 (the pins now at y = 98 um).
- Mutant 102 stays a survivor in the sign-off's own count. Its
  `[[extra_bench]]` takes only benches of the chip top, and the chip's switch
  writes port 0 at most once in five cycles, so only the unit bench reaches
  it.
- At a link reset the partner drops Din and Sin together, so that change of
  Din forms no edge. The link is being reset then, and nothing is captured.
- No clock gates are used, so the transmit-buffer store is clocked every cycle.
- Release 1.1 (commit 80ce26c, `runs/release-1.1.rst`) is not signed off: the
  chip's `--release` run fails on the top-layer row, and `make signoff` fails
  on seven flat-timing misses. Release 1.2 (commit 43b8e14,
  `runs/release-1.2.rst`) is not signed off either: the same top-layer row,
  and two flat skew misses. The build folder's stage stamps hash
  absolute paths, so a build serves only the checkout that made it.
- The clk_scan skew at slow is limited by the clk_scan pad cell: its output
  falls 0.66 ns later than it rises at slow (read in sta on chip-route-9's
  sign-off extraction; the kit's Liberty gives at least 0.55 ns at slow,
  at its least load and input slew). The latest sinks are the partitions' lockup latches
  and falling-edge flops, which a chip-level delay cannot move apart from
  their rising-edge flops.

## Test command

```
make ci
```

`.ci/run` installs what it needs and calls it. `make ci` runs, at both levels,
`signoff run --only lock,design,bench` and `--only coverage,mutants`, the unit
bench of `rmap_port0` (`make bench-units`, four tests at three seeds), the
reference model's self-checks and case regeneration, the four-state reset check
(`scripts/xcheck_reset.sh`, from X, all-ones and all-zeros starts), the formal
proofs of the surviving mutants (`make prove-mutants`), the partition flow
through detailed placement with its floorplan check, the scan shift of its
chain and `signoff run --early`, and the chip flow through placement with
`scripts/check_chip_floorplan.tcl` and `signoff run --early` on its netlist.
It ends with a line `ci: 9 passed, 0 failed`. Clean clones of commits f4b1d6b
and 47b96b4 ran it green in 17 and 19 minutes, beside the chip's runs, of
the release commit c9fcfa9 in 28 minutes, beside the release build, of
7e1e81a in 32 minutes, beside the chip flow of run chip-route-8, of 40835ab
in 29 minutes, beside its sign-off, and of f016085 in 27 minutes, beside the
ECO stage of run chip-route-9.

Other targets: `make model` runs the two Murphi models (outside CI);
`make -f flow/Makefile finish views` takes the partition to GDS and writes its
LEF and Liberty; `make -f flow/spw_router.mk chip-gds` takes the chip to GDS
with seal ring and fill, through the ECO stages `chip-clock` (clock balancing
on the routed database) and `chip-eco` (hold, setup, slew and capacitance);
`make scan-shift` shifts through every chain of both levels; `make
own-checks` runs the project's own scripts on the finished levels (placed
cells and utilization, the top metals, IR drop across the levels, flat timing
in both modes); `make views` writes the hand-off views; `make signoff`
builds every level to GDS with every hand-off view, then runs the flow checks,
the scan shift and the four-state reset check, the whole sign-off of both
levels and those scripts (4 h 26 min from an empty build in run release-1.0,
with `make release` and a CI run beside it; outside CI);
`make release` runs `signoff run --release` on both configurations, each
into a folder of its own under `build/release/`.

## Hand-off views

`make views` brings both levels up to date, as `make signoff` does, and then
runs `scripts/write_views.sh`. The script ran on the layouts of port-route-7
and chip-route-7 (GDS of 47b96b4), and again in run release-1.0 from an empty
build, and every view was written and checked. The script empties `build/views/`, writes the
files below into it and checks each one as it is written. Every check runs,
and the script ends with a non-zero exit and the reasons when a view can't be
written or a check fails. `MANIFEST` is written last, only when every check
passed. Once both
levels are built, a run takes one to two minutes, of which the six extractions
take about 30 seconds. `scripts/write_views.sh --check` checks a folder that
is already written, and `PORT_BUILD`, `CHIP_BUILD` and `VIEWS_DIR` point the
script at other build and output folders.

| File in `build/views/` | Content | Checked against |
| --- | --- | --- |
| `spw_router.gds` | chip GDS with seal ring and fill, the partitions' GDS inside | die of the chip's DEF, EdgeSeal ring inside the die, fill on Activ, GatPoly and Metal1 to TopMetal2, every `spw_port` cell equal to the partition's own GDS |
| `spw_port.lef` | partition abstract | partition GDS (die, every pin as a pin shape with its label, obstructions over all of Metal1 to Metal4) and netlist ports |
| `spw_port_slow.lib`, `spw_port_typ.lib`, `spw_port_fast.lib` | partition timing at 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C | netlist ports (names, directions, bus widths), corner, written from the routed extraction |
| `spw_port.v`, `spw_router.v` | final netlist of each level | the flow's `results/6_final.v`, which must be the same apart from the antenna diodes |
| `spw_port_slow.spef`, `spw_port_typ.spef`, `spw_port_fast.spef`, `spw_router_slow.spef`, `spw_router_typ.spef`, `spw_router_fast.spef` | parasitics of each level, slow with maximum RC, typical, fast with minimum RC | netlist (a `*D_NET` for every net with a load, no unknown name, read without messages), scale against typical |
| `constraints/spw_port_func.sdc`, `constraints/spw_port_shift.sdc`, `constraints/spw_router_func.sdc`, `constraints/spw_router_shift.sdc` | SDC of both modes of each level | the files that `signoff/spw_port.toml` and `signoff/spw_router.toml` read, read into the netlist without messages |
| `MANIFEST` | one line per file with its sha256, size in bytes and path | every file of the folder |

The SPEF files are extracted by OpenRCX from each level's `6_final.odb` with
the platform's rules, which hold a typical model only. The kit's own maximum
and minimum rule sets scale wire resistance by 1.17 and 0.83 against its
nominal set, and capacitance by at most 1.21 and at least 0.81 on Metal2 to
Metal5. We apply those four factors to the typical extraction for the slow
and fast files.

The netlists are written again from the final databases, because the flow's
`6_final.v` leaves out the antenna diodes that the extraction places in its RC
networks. Read with that file, the partition's SPEF names its 45 diodes as
unknown instances, and two drivers lose the path to a load behind a diode.
Note also three points about the views themselves. The chip's 33 port nets
have no wire up to run chip-route-9, since port, pad pin and bond pad overlap,
so they have no `*D_NET`, which the check accepts for ports only. The pad ring
of f016085 gives each of them a strip from its bond pad to its pad. The
partition Liberty lists VDD and VSS as inputs without load or arcs. The SDC
files source `/opt/signoff/sdc.tcl` and read only where the sign-off is
installed.

## Tools

The machine's `signoff` command (1.6d) is the project's sign-off; only its
SIGNOFF PASS counts as signed off. The flow is OpenROAD-flow-scripts with
OpenROAD and Yosys, on the IHP SG13G2 PDK. Benches run in Verilator 5, the
four-state check in Icarus Verilog, the models in rumur (Murphi) and Python 3.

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
| `flow` | OpenROAD-flow-scripts settings and the project's hooks |
| `signoff` | sign-off configurations, locked limits, pending items |
| `scripts` | the project's own checks, hand-off views, pad table |
| `formal/mutants` | mutant patches and equivalence proofs (`make prove-mutants`) |
| `doc` | plan, interface, design review, integration notes |
| `runs` | table of runs and records of the runs that decided something |
