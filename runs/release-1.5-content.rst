Release 1.5, the content build
==============================

The build whose figures went into ``runs/signoff.csv`` in the release commit
(489d145), as the README's section Making a release asks. Two builds on
2026-12-23, each with an empty HOME and a minimal environment (PATH,
FLOW_HOME, PDK_ROOT, PYTHON_EXE, LANG), eight threads a flow stage and six
jobs a sign-off run.

A repeat of run release-1.5-trial
---------------------------------

A clean clone of 34274a9, with an empty build, ran ``make signoff`` from
20:38 to 22:56. Its flow reads the same files as commit 56c8385, which run
release-1.5-trial built from the candidate's tree stage onwards. Every figure
compared came out the same to the last digit: chip sign-off setup +0.011183
ns at slow, hold +0.048839 ns at fast, cell area 391,906.77 um2, power
100.989 mW, the partition's setup +0.472986 ns and hold +0.084128 ns, and
flat timing with 367 figures passed and the same one missed::

    MISS skew/clk_scan/shift/slow 0.837 0.7

So a build from an empty folder and one rerun from a stage give the same
layout, and the flow repeats with its pinned thread counts.

The latest clock sinks of the top at slow, read on that build's balanced
database (``5_4_clock.odb``) with the stage's own last extraction::

    4.175752 u_pktmem.dout[126]/CLK
    4.391183 spare_flop5/CLK
    4.391568 u_pktmem.dout[131]/CLK

The last two share a split buffer, ``clock_split_15065``, behind the leaf
``clkbuf_leaf_49_core_clk_regs`` (3.239 ns), a ``dlygate4sd3`` (3.898 ns), a
``buf_4`` (4.165 ns) and the split ``buf_8`` itself (4.386 ns), each
legalized 130 to 150 um from the pair. The routed balancing had found the
pair 0.29 ns over its target of 4.101 ns, but the only cell it could make
faster, the ``dlygate4sd3``, saves 0.40 ns, and the stage then allowed no
swap that ends ahead of the target. Every other sink lay within 4.176 ns.

The change
----------

Commit af66158 lets a group that is still late by half the window (0.075
ns) have one more delay cell made faster, the one with the smallest saving,
if it then lands no further than three quarters of the window (0.1125 ns)
ahead of the target. Groups less than a window ahead are not padded, so such
a group stays. Nothing else changed that the flow reads.

The build
---------

The first build's folder was copied beside a clone of af66158, and ``make
views`` found only the chip's clock, ECO, final and GDS stages out of date
by their hashes and ran them again (21:39 to 22:20). ``make signoff`` then
ran, and beside its chip run ``signoff run signoff/spw_router.toml
--record`` with an output folder of its own; after it, ``signoff run
signoff/spw_port.toml --record``. Both renewed ``runs/signoff.csv``, which
the release commit holds.

Balancing::

    eco_clock: round 2, 2 groups late against 4.101 ns
    eco_clock: clock_split_15065 (rise edge) 0.290 ns late, 1 cells made faster for 0.40 ns
    eco_clock: clock_split_295211 (rise edge) 0.477 ns late, 1 cells made faster for 0.40 ns
    eco_clock: round 3, 2910 sinks, arrival at slow 3.897 to 4.176 ns
    eco_clock: clock_split_295211 (rise edge) 0.075 ns late, 1 cells made faster for 0.10 ns
    eco_clock: settled in round 5, 2910 sinks at slow 3.952 to 4.158 ns, 995 cells added, 3 made faster, 959 s

The latest sink at slow moved from 4.392 to 4.158 ns, at the cost of one
more padding cell and a fifth round (959 s against 675 s).

Verdicts::

    SIGNOFF PASS spw_port: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL spw_router (not signed off): 28 passed; failed: record; open: routing; not applicable: lock, frozen, rebuilt, faults
    record: SIGNOFF OPEN spw_router (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, faults, record
    record: SIGNOFF PASS spw_port: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``make signoff`` failed on the chip's ``record`` alone, which still held
release 1.4's figures. Every own check passed: scan shift at both levels,
the four-state reset check, the cell count, the top layer, IR, and flat
timing with 368 figures and no miss.

========================================== ============== ==============
Figure                                     the repeat     content build
========================================== ============== ==============
flat clk_scan skew, shift, slow/typ/fast   0.837/0.519    0.609/0.477
                                           /0.504 ns      /0.499 ns
flat clk_core skew, func, slow/typ/fast    0.569/0.366    0.341/0.323
                                           /0.377 ns      /0.373 ns
flat insertion, clk_core and clk_scan,     4.079 and      3.851 and
slow                                       5.438 ns       5.210 ns
chip sign-off setup at slow                +0.011 ns      +0.023 ns
chip sign-off hold at fast, func and shift +0.049/+0.049  +0.049/+0.050
                                           ns             ns
cell area, chip                            391,907 um2    391,916 um2
power on the workload, chip                100.989 mW     100.991 mW
========================================== ============== ==============
