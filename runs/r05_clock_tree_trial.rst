.. =====================================================================
.. r05_clock_tree_trial.rst
.. Gradient split and a first clock-tree trial
.. =====================================================================

##################################################
R05 Gradient split and a first clock-tree trial
##################################################

1. Placement
============

The gradient's differences were registered before their sum (commit
0086d53). Its 21 failing endpoints of R04 cleared, and the worst paths moved
to the normalizer at -32.6 ps (TNS -0.06 ns), where the block index fanned out
through the accumulator's 8:1 holding-set select into the keep comparison and
the multiplier operands::

  u_normalizer/period[1]  ->  INVx4, INVx8, BUFx6f (36), BUFx5 (33)  434.5 ps
  ... holding-set select, 7-bit compare (MAJ chain) ...               921.7 ps
  u_normalizer/kept/D     slack -32.6 ps

The fanout check passed on this database for the first time (the clones of
9c1caa2), and the SLVT share was 18.5%.

2. Clock-tree trial
===================

The stock tree step of the flow was run on this database with the tree
buffers of ``flow/config.mk`` and the clock wire on M5, to see what the clock
plan faces. Timed afterwards with ``constraints/func.sdc``, propagated clocks
and placement parasitics:

=============================== ==============================
Figure                          Value
=============================== ==============================
insertion delay, core_clk, SS   352.9 ps (flops) to 523.9 ps (SRAM clock pins)
skew                            171.0 ps
hold endpoints failing, flow    10,323 before repair
hold buffers inserted           10,565
worst hold after repair         -57.1 ps (scan inputs, u_warp_seq/grp_h)
worst setup after repair        -110.9 ps (u_cfg_bridge/acc_addr scan input)
=============================== ==============================

The tree builder log shows the cause::

  [INFO CTS-0011]  Clock net "core_clk" for macros has 31 sinks.
  [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 7221 sinks.

The ten SRAM clock pins and the 21 clock gates were placed on one macro tree,
so every gated register (the accumulator's 3,451 and the warp lanes' stages)
hangs from a branch balanced apart from the 7,221 ungated registers. The skew
between the two trees turned every short scan-shift path into a hold miss.

3. What follows
===============

The clock plan needs the SRAM clock pins detached before the tree and joined
to the register tree after it, the clock gates kept on the register tree, and
the tree built from the west pin to a root in the middle band so that the
insertion delay stays under 350 ps. None of this was done in this trial, and
its database was not routed.
