.. =====================================================================
.. r16_release.rst
.. Release 1.1 build: registers under their RTL names
.. =====================================================================

####################################################
R15 and R16 Release 1.1: registers under their names
####################################################

1. Runs
=======

R15 was a clean clone of commit 892e2fe (registers keep their RTL names,
``runs/r14_rtl_diagnosis.rst``) built with the release command
``make -k -j3 signoff SIGNOFF_ARGS=--record``. It was stopped in detailed
routing: ``scripts/hold_buffers`` had been seen to fail on R14's final
database, whose ECO stage places the kit's hold delay cells (``HB*``) as
well as buffers, and the release run had to carry the fix.

R16 is a clean clone of commit 89ef0c5 (that fix), with an empty build
folder, built with the same command from 02:02. Its flow up to the routed
database repeated R15's figure for figure (worst slack after the tree
-111.25 ps in the flow's view in both). The ECO stage then stopped three
times in the detailed route of its hold step, each time with DRT-1231 (no
access point for the SI pin of ``u_gradient/line[131]``) in the router's
stubborn-tile pass, on its last violation:

======= ========= ============================================== ===============
Commit  Started   ECO stage                                      Result
======= ========= ============================================== ===============
89ef0c5 02:02     72 SLVT swaps, then 15 hold buffers (3 ps)     DRT-1231
f07edc4 03:38     the same, new buffers padded by 2 sites        DRT-1231
003c3ba 04:08     the same, 7 hold buffers (1 ps), one retry     DRT-1231 twice
f9093ab 04:40     15 hold buffers (3 ps) and their route first,  stopped at the
                  then the 72 swaps, which need no route         same point
609fff2 05:02     the 72 swaps alone (hold step off)             signed off
======= ========= ============================================== ===============

The fourth attempt ran the same three router passes with the same counts of
violations (41, 28, 25) as the stopped ones and was stopped there. Before
the fifth, sign-off's slack check ran alone on R16's routed database: every
hold item passed in both modes at SS, TT and FF (worst +4.3 ps at FF, a
scan hop in the correlator), and one setup endpoint missed at SS by 0.4 ps,
which is what the threshold swaps are for. The hold step is therefore off
by default (``ECO_HOLD ?= 0`` in the Makefile); ``ECO_HOLD=1`` turns it on.
Why the router finds no access point for that one pin in its incremental
pass, when the full route of the same block found one, was not found.

Each fix changed ``flow/eco.tcl`` (and the last one the Makefile's ECO
recipe) alone and was pulled into the same clone,
where the same command ran again; make rebuilt the ECO stage and everything
after it, and reused synthesis, floorplan, placement, tree and routing,
whose inputs no commit after 89ef0c5 changed. So R16's layout up to the
routed database comes from 89ef0c5 and its ECO stage, sign-off, checks and
views from 609fff2, which is tagged ``v1.1``. This is not one uninterrupted
clean rebuild: the first three ECO attempts failed and were rerun, as the
table says.

2. Results
==========

``make -k -j3 signoff SIGNOFF_ARGS=--record`` ended at 05:23 with exit 0,
and ``signoff run signoff/gavia_ccm.toml --release -j 6 --out
build/signoff/release``, started on the same database at 05:06, ended at
05:28 (``runs/excerpts/r16_signoff.txt``, ``runs/excerpts/r16_release.txt``)::

  SIGNOFF PASS gavia_ccm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS gavia_ccm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  PASS  rtl          7 of 7 items passed
          pass registers: 14500 of 14721 registers' next states proved equal to the RTL
          pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
  PASS  record       22 of 22 items passed, 0 s

``lock`` is not applicable in the clone, which has no lock folder beside it;
``signoff run --only lock`` in the project's own checkout passed 2 of 2 the
same day. The 221 register points that ``rtl`` does not prove are the frame
signature and CRC registers, which rest on its random cycles, as in every
run. ``runs/signoff.csv`` is the file that the record run wrote. Every
project check passed (``runs/excerpts/r16_signoff.txt``), and ``make views``
wrote and read back every view.

Before (R13, release 1.0) and after (R16), sign-off's own extraction at
5% OCV and 28 ps setup uncertainty:

===================================== ================================ ================================
Figure                                R13                              R16
===================================== ================================ ================================
func setup SS / TT / FF (ps)          +15.2 / +152.1 / +200.3          +10.3 / +142.7 / +189.5
func hold SS / TT / FF (ps)           +26.9 / +13.1 / +5.4             +17.1 / +8.9 / +4.3
shift setup SS / TT / FF (ps)         +4,694.1 / +4,796.6 / +4,853.3   +4,696.2 / +4,797.8 / +4,853.3
shift hold SS / TT / FF (ps)          +18.8 / +13.1 / +5.4             +14.4 / +8.9 / +4.3
TNS, every corner and mode            0                                0
``rtl``                               OPEN: 682 of 14,592 fail         PASS: 14,500 of 14,721 proved,
                                      (79 / 3 unpaired)                221 on random cycles, 0 fail
Cells synthesized / logic / placed    89,141 / 80,431 / 92,059         88,296 / 80,077 / 91,250
Flops (synthesis / final scan flops)  14,149 / 14,135                 14,240 / 14,161
Hold buffers (tree / route / ECO)     4,902 (4,572 / 319 / 11)         5,089 (4,789 / 300 / 0)
  scan shift hops                     4,082                            4,106
  core_clk functional                 129                              178
  SRAM inputs                         68                               101
  clock crossings                     9                                12
  ports and other                     241                              237
  several classes                     362 (+11 ECO)                    455
SLVT share (placed)                   16.5%                            18.2% (15,049 of 82,772)
ECO threshold swaps                   37                               72
Warp stage spread                     84.4 ps (W9 598.1 to W0 682.5)   128.7 ps (W3 599.6 to W5 728.3)
core_clk insertion SS / FF (ps)       219.4-330.7 / 142.0-216.6        212.8-321.5 / 136.5-209.4
cfg_clk insertion SS / FF (ps)        285.0-327.1 / 166.6-191.7        288.1-331.0 / 168.2-193.8
Port skew, clock slew                 25.7 ps, 37.9 ps                 29.8 ps, 37.1 ps
Power at the workload (TT)            84.2 mW (SRAMs 45.1, clock 12.8) 84.3 mW (SRAMs 45.1, clock 12.8)
Static drop VDD / VSS                 1.76% / 1.59%                    1.74% / 1.49%
Wire length, vias                     512,467 um, 935,507              504,689 um, 925,767
Cell area + SRAMs                     13,419.4 + 7,022.4 um2           13,352.3 + 7,022.4 um2
===================================== ================================ ================================

Warp stage arrivals (``scripts/stage_spread``, SS, extracted, propagated
clocks, longest data path from the launching clock pin): W0 675.5, W1 622.7,
W2 615.4, W3 599.6, W4 626.5, W5 728.3, W6 626.6, W7 634.8, W8 610.9,
W9 667.3, W10 630.7, W11 627.3, W12 600.6 ps. W5 is the stage that moved:
its worst path, from ``w4_product`` through the adder of ``r0_times_c`` to
the twelve copies of ``w5_r1``, mapped to a longer carry chain once
synthesis kept every register apart (R14, section 4). The spread of
128.7 ps is within the limit of 141 ps but 12.3 ps from it.

Hold buffers by class are in ``runs/excerpts/r16_checks.txt``, counted on
the final database (the ECO stage added none, its hold step being off).

3. What failed or went unchecked
================================

- The ECO stage's hold step could not be run on this block: its detailed
  route stopped four times on the same pin (section 1), and the cause in the
  router was not found. The stage runs without it; sign-off's hold passes
  at every corner in both modes, +4.3 ps at FF being the thinnest, on a scan
  hop in the correlator.
- R16 is not one uninterrupted clean rebuild: the ECO stage and what
  follows were rerun four times in the same clone after fixes of
  ``flow/eco.tcl`` and the Makefile's ECO recipe (section 1).
- The DRC deck ran as the sign-off command draws its windows, and the SRAMs
  are empty cells in DRC and LVS, since the kit has no layout for them.
