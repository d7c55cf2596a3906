.. ============================================================================
.. lane_sizing.rst  Output queue depth from the first lane synthesis
.. ============================================================================

============================================
Run record: lane size and output queue depth
============================================

1 Question
==========

The plan sets ``OUT_QUEUE_DEPTH`` after the first synthesis, within 4 to 16,
to bring the lane nearest its estimate of 24,000 cells.

2 Runs
======

The lane was synthesized at SS with ``tools/synth.tcl`` and the flow's SDC,
and placed with ``make place-lane`` (ideal clocks, SS, functional SDC). The
figures are listed in this table.

=====================  ==============  ==============
Figure                 depth 8         depth 16
=====================  ==============  ==============
synthesized cells      17,111          19,117
flip-flops             3,654           4,742
synthesized area       2,569 um2       2,990 um2
placed cells           not recorded    20,068
core                   86.2 x 53.5 um  92.9 x 58.3 um
utilization, placed    64.3%           64.6%
clk_sc WNS, placed     +19 ps          +29 ps
clk_core WNS, placed   +174 ps         +150 ps
SLVT share, placed     1.4%            0.9%
=====================  ==============  ==============

3 Decision
==========

Depth 16, the largest accepted, comes nearest the estimate and is taken as
the design's value. The lane still falls short of 24,000 cells by about a
fifth: the estimate assumed about 3,000 scan flops and 21,000 other cells,
and the cull datapath needs fewer gates than that. No logic is added to
reach a size. The core of 92.9 x 58.3 um matches the plan's 92 x 58 um, so
the top's outline keeps its planned width.

The depth-8 figures come from the flow bring-up on commit 2957a7a; the
depth-16 figures from ``make place-lane`` on the commit that sets the depth.
