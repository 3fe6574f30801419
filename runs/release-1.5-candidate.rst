Run release-1.5-candidate: the first whole build with spares and level pins
===========================================================================

Commit 86f0170, built from a clean clone with an empty build and an empty
HOME, as a release is (``make views``, then ``make signoff`` and, beside it,
``make release``), eight threads a flow stage and six jobs a sign-off run.
Against release 1.4 it carries the spare cells and revision pairs (run
spares-trial), the level partition clock pins with the partition's hold
uncertainty of 0.21 ns between its clocks (run pins-level), the flat-timing
library fix and the tree stage's hold cut (run flat-library). The views took
58 minutes, ``make signoff`` after them 58 and ``make release`` 27.

Verdicts
--------

``spw_port`` ended in SIGNOFF PASS (30 passed, its record figures within
their bounds of release 1.4's) in both the whole and the release run.
``spw_router`` failed on three checks besides its record figures and the
top-layer row::

    fail hold/func/slow_1p08V_125C: -3.2729 ns (at least 0), scan_in[1] to
         u_tc_ctrl.pending_data[21]$_DFFE_PN0P_/SCD; 2 of 6370 endpoints miss
    fail slew/func/typ_1p20V_25C: 270.59 ps (at most 150),
         u_pktmem.dout[175]$_DFF_PN0_/CLK; 3 of 2890 pins over

Flat timing missed the same two hold endpoints at every corner, and the
skew of ``clk_core`` in func (0.708 ns) and of ``clk_scan`` in shift
(0.927 ns) at slow, both between an SRAM clock pin and a packet-memory
``dout`` flop.

Causes
------

The tree stage's hold cut named the clocks, and the chain inputs' delays are
referenced to ``clk_core``. The first scan flops of chains 0 and 1, on
``clk_cfg`` and ``clk_link``, therefore got no delay cells at the tree stage,
and the ECO would not add them::

    eco: u_cfg_regs.g_port[2].autostart$_DFFE_PN1P_/SCD short by 3.310 ns, but its setup slack cannot take delay cells

The routed balancing places the buffer that splits a group off a shared
net at the net's driver. Two such buffers stood 200 and 440 um from their
packet-memory flops (``clock_split_445139`` and ``clock_split_14970``),
which gave the slew above and put ``dout[131]`` latest of all the clock pins.

Fixes, tried in run release-1.5-trial: the hold cut names the top's
registers of each clock instead of the clocks, and a split buffer and its
delay cells stand at the centre of their loads.

Figures
-------

=========================================== ============= =================
Figure                                      Release 1.4   This run
=========================================== ============= =================
balancing target at slow                    4.586 ns      4.002 ns
cells added by the routed balancing         1,574         789
top clock power, typical                    25.09 mW      22.18 mW
chip power on the workload                  103.12 mW     100.38 mW
partition power on the workload             12.585 mW     12.625 mW
chip sign-off setup, func slow              +0.065 ns     +0.239 ns
chip sign-off hold, shift fast              +0.052 ns     +0.049 ns
partition sign-off setup / hold             +0.469/+0.072 +0.473/+0.084 ns
partition pins apart at slow, func          up to 0.27 ns 0.029 to 0.087 ns
partition pins apart at fast, func          up to 0.34 ns 0.064 to 0.096 ns
functional cells, chip                      64,546        64,738
functional cells, partition / top           11,620/18,066 11,626/18,234
spare cells, partition / top / chip         none          119/211/687
IR drop, chip sign-off                      0.713%        0.690%
``check_ir.sh``, chip / across levels, VDD  0.987/1.166%  0.975/1.172%
=========================================== ============= =================

The chip's power fell 2.7% against release 1.4, more than the 2% of the
record check: the routed balancing adds half as many cells and the top's
clock draws 2.9 mW less. DRC and LVS passed at both levels, as did
scan shift, the four-state reset check, equivalence, gatesim, the benches,
coverage and mutants, IR and ``check_cells.tcl`` against the corrected
plan (the chip 18.1% short of the specification's 79,000).
