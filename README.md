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

The chip as routed (`make -f flow/spw_router.mk chip-image`, run chip-route-6,
commit 3aea66a): the four partitions in the lower two thirds, the eight
packet-memory banks in two rows of facing pairs and the staging SRAM (turned)
in the north band, the routing table at the head of the centre column, and the
kept north-east corner empty. The partition alone is in
`doc/images/port_final.png` (`make -f flow/Makefile image`, run port-route-7).

## Targets and measured results

The partition `spw_port` is signed off: its whole `signoff run` ends in SIGNOFF
PASS (run port-route-7, flow of commit b243412, recorded in `runs/signoff.csv`
at d8b0fc2). The chip `spw_router` is routed to GDS with seal ring and fill,
with the partitions' own GDS inside, and is not signed off. Its whole run
(chip-route-6, commit 3aea66a) meets setup at every corner and misses hold on
a few paths and three SRAM pin limits, each listed in `signoff/pending`.
Flat timing, insertion, skew and Dout-Sout skew are measured by
`scripts/flat_timing.sh` on both levels' extracted netlists, IR drop across
the levels by `scripts/check_ir.sh`, and placed cells by
`scripts/check_cells.tcl`. Runs are listed in `runs/index.rst`.

| Target | Limit | Partition (port-route-7) | Chip (chip-route-6) |
| --- | --- | --- | --- |
| setup, slow corner with 5% OCV | 0 ns | +0.254 ns (output to `spw_dout`), recovery +0.351 | met at every corner; flat -0.095 ns, recovery -0.306 |
| hold, slow and fast | 0 ns | +0.410 and +0.130 ns | -0.131 ns slow (16 endpoints), -0.111 ns fast (14) |
| clock insertion from the pad, flat | 6.0 ns | 1.43 ns mean at slow, from its clock pins | 4.55 (clk_core), 4.69 (clk_link), 4.60 (clk_cfg) ns at slow; 4.95 (clk_scan) |
| skew within a domain and at crossing endpoints, flat | 0.7 ns | port registers within 0.125 ns of the mean at slow | slow 1.47, 1.26, 1.45 within; 1.60 (clk_link), 0.83 (clk_cfg) to clk_core; fast all within 0.68 |
| Dout-Sout skew at the pads, flat | 1.0 ns | \- | 0.096 ns slow, 0.030 ns fast (same edge) |
| static IR drop | 1.0% partition, 2.0% chip, 3% in all | 0.14% (sign-off) | sign-off's ir passes with each partition at its own 28.89 mW; chip grid 1.64% VDD, 1.41% VSS, 1.95% VDD in all (`check_ir.sh`) |
| DRC and LVS | clean | clean | LVS clean (26 of 26); DRC: 913 minimum-area markers inside the partitions, 634 recommended pad-exit markers, Metal2 density 34.0%, 39 metal windows (see `signoff/pending`) |
| cells as placed | about 79,000 | 15,406 | 18,056 top; 4 x 15,406 + 18,056 = 79,680 (`check_cells.tcl`) |
| SRAMs | 14 | 1 | 10 top, 14 in all |
| transmit-buffer depth | 128 to 216 | 216 | \- |
| die | \- | 948.48 x 691.74 um, core fixed at 941.76 x 684.18 um | 3,037.44 x 3,279.36 um, core 2,311.68 x 2,553.6 um |
| utilization | 54% partitions, 52% top regions | 55.4% at the floorplan, 57.9% placed | north band 52.1%, centre column 29.5% (placed, run chip-route-5) |
| credit loop | 5 clk_link cycles | 2 (`spw_port_tb +test=workload`) | \- |
| line use, all links both ways | 10.0 cycles a character | \- | 10.000 (`spw_router_tb +test=workload`) |
| coverage, lines and branches | 90% | 98.8% and 97.6% | 98.3% and 97.1% |
| mutants caught | 26 of 30, 14 of 20 | 29 and 18 | 30 and 17 |
| power on the workload, typical | \- | 28.89 mW | passes sign-off's power check; figure in the run's report |
| scan shift, every chain | passes | 2,866 bits after 2,706 shifts | six chains, 14,663 bits, pass |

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
SIGNOFF PASS, the chip floorplan for the routed partition (north band at 52%),
the scan shift of all six chains, and placed cells and IR drop across levels.

Open:

- The chip is not signed off. Its whole run (chip-route-6) misses hold on
  paths from the partitions' outputs into the top and inside the packet
  memory (16 endpoints at slow, worst -0.131 ns; 14 at fast, -0.111 ns) and
  slew and capacitance at three pins of the staging SRAM, each with its
  figure in `signoff/pending`. Hold is repaired before global routing on
  placement estimates, and no repair after routing exists yet.
- Skew measured flat misses 0.7 ns at the slow corner (clk_core 1.47 ns,
  clk_link to clk_core 1.60 ns), mostly between the partitions' flops, the
  SRAMs and the top's flops, which the chip's tree balances only by their
  means. At the fast corner every skew is within 0.68 ns. The flat setup miss
  of the receive clocks (-0.34 ns) comes from the port budget's reference
  register, which flat timing takes from both levels.
- The chip's DRC has 913 minimum-area markers on Metal2 to Metal4 inside the
  partitions (about 228 in each), where the partition's own DRC of the same
  GDS has none, and the cause is not yet found; 634 markers of the kit's
  recommended 7 um metal exit length at the bond pads; global Metal2 density
  of 34.0% (35% needed) and 39 metal windows under 25%, nearly all over the
  partitions. The fill of 3aea66a brought Activ and GatPoly to 35.2% and
  15.1%, which pass. LVS is clean. The deck's latch-up and front-end rule
  sets had run for 80 minutes without ending when this was written, so their
  result and the chip's record row are still to come.
- The routing-layer item of the chip is listed as `tool:` (tried again with
  sign-off 1.6d): the chip's 33 ports are seen on TopMetal2, where the kit's
  bond pads carry their pins.
- No clock gates are used, so the transmit-buffer store is clocked every cycle.
- From an all-ones start some chip bench runs fail in simulation, because reset
  nets computed from flops that start at 1 never fall in Verilator. The chip's
  gate simulation in the sign-off run passes.
- Six surviving mutants are argued equivalent in `runs/mutants.rst`, not
  proven.

## Test command

```
make ci
```

`.ci/run` installs what it needs and calls it. `make ci` runs, at both levels,
`signoff run --only lock,design,bench` and `--only coverage,mutants`, the
reference model's self-checks and case regeneration, the four-state reset check
(`scripts/xcheck_reset.sh`), the partition flow through detailed placement with
its floorplan check, the scan shift of its chain and `signoff run --early`, and
the chip's synthesis with `signoff run --early` on its netlist. It ends with a
line `ci: 7 passed, 0 failed`. A clean clone of commit cef220b ran it green in
12 minutes, beside a sign-off run.

Other targets: `make model` runs the two Murphi models (outside CI);
`make -f flow/Makefile finish views` takes the partition to GDS and writes its
LEF and Liberty; `make -f flow/spw_router.mk chip-gds` takes the chip to GDS
with seal ring and fill; `make scan-shift` shifts through every chain of both
levels; `make own-checks` runs the project's own scripts on the finished
levels (placed cells and utilization, IR drop across the levels, flat timing
in both modes); `make signoff` rebuilds every level to GDS and runs the whole
sign-off and those scripts (hours, outside CI).

## Hand-off views

`make views` brings both levels up to date, as `make signoff` does, and then
runs `scripts/write_views.sh`. The script empties `build/views/`, writes the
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
have no wire, since port, pad pin and bond pad overlap, so they have no
`*D_NET`, which the check accepts for ports only. The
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
| `scripts` | the project's own checks |
| `doc` | plan, interface, design review |
| `runs` | table of runs and records of the runs that decided something |
