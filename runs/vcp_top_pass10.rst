.. ============================================================================
.. vcp_top_pass10.rst  Landing of attribute beats, and two layouts that did not route
.. ============================================================================

=====================================================================
Run record: the top's landing rework, passes 10 and 10b (not routed)
=====================================================================

1 RTL
=====

Two changes follow pass 9 (commit b2da584):

* Commit 91baac6: the two vertex block buffers are spread over the two
  macros by slot parity (slot s of buffer b is word {b, s[5:1]} of macro
  s[0] xor b), a beat lands in any cycle in which the drain cannot read its
  macro, judged from the write channel's registers, and a block is complete
  in the cycle of its last landing (specification, section 6.4). On b2da584
  the write channel idled a cycle at every other change of vertex block,
  and up to 64 - n cycles after a window's partial last block of n beats.
* Commit 650b44b: a write response's error is registered before it counts
  in ERROR_COUNT.AXI, which takes the counter off the pb_bvalid input path
  of pass 9's only setup miss.

``signoff run signoff/vcp_top.toml --only lock,design,bench,coverage,mutants``
passes on both (5 of 5; mutants 2 of 2 items).

2 Layouts
=========

Both were built with ``make gds-top`` (8 threads) on the lane of pass 9.

=====  ========  ==============  ======================  ===================  ==========================================
Pass   RTL       Synthesis       Global route (SS)       Detailed route       Result
=====  ========  ==============  ======================  ===================  ==========================================
10     91baac6   47,591 cells    overflow 212 before     472 markers, 300     stopped; with the hand-off raised by hand
                                 its reroute; 11% of     after six repair     to 400 the routed repair began at setup
                                 the die over what the   rounds               -146.2 ps (TNS -3,885 ps), undid its
                                 detailed route fills                         rounds and left 183 markers, so the run
                                                                              was stopped
10b    650b44b   47,332 cells    -224.1 ps, TNS          298 markers after    stops at the hand-off limit of 50
                                 -20,708 ps              six rounds           markers
=====  ========  ==============  ======================  ===================  ==========================================

Pass 9 on b2da584 reached global route at -177.0 ps and left 31 markers.
In both new passes the markers sit at the remap copies (x = 100 to 140 um,
most of them shorts and end-of-line rules on M6) and at the pin faces of
the vertex block macros (x = 300 to 380 um). In pass 10b the worst ends at
global route are the remap's pending-write queue (156 ends, down to -224
ps), whose RTL did not change, then the write channel (-120 ps) and the
merge (-102 ps); the vertex block ends reach -95 ps. No fix was tried in
this session. The flow is unchanged; the hand-off of pass 10 was a trial.

3 Rates
=======

The top bench's workload run through ``signoff run --only``, on commit
650b44b (the same figures on 5d90570). Each limit is the write bound of the
remap windows measured in that run, and the goals judge the rate over it:

=======================  ========  ========  =================
Stream                   Rate      Limit     Rate over limit
=======================  ========  ========  =================
indexed mesh, B = 1      0.9945    1.0       0.9951
strip, B = 1             0.7969    0.7969    1.0008
strip, B = 2             0.4396    0.4396    1.0004
sequential list, B = 1   0.3063    0.3074    0.9973
attribute beats, B = 4   0.9784    0.9794    0.9993
=======================  ========  ========  =================

core_cycles_per_triangle reads 1.006 and core_cycles_per_attribute_beat
1.001 (limit 1.0). The mesh is held by the pending-write queue's reserve.
The list and the attribute beats lose about two cycles at each change of
window: a block lands at the drain's rate alongside the block before it,
so when a window's partial last block has been written out, the next
window's first block still has about two beats to land.

4 Not run
=========

* No layout of commit 91baac6 or 650b44b routed, so neither has a sign-off,
  flat timing or targets check.
