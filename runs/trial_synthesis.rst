Trial synthesis and the lane count
==================================

The first synthesis of the full RTL ran through the ORFS synthesis step with the project's ``flow/config.mk`` (CORNER WC, LVT, RVT and SLVT, no adder map, ``-noabc``), once at ``LANES`` = 2 and once at ``LANES`` = 1 with only the top's parameter changed. The two runs used RTL of the same day but not the same revision of every unit, so the difference is an estimate of one lane's cost.

::

    LANES = 2:   119385 cells   Chip area for module '\arno_sda': 20581.566940   13,557 flops
    LANES = 1:   111355 cells   Chip area for module '\arno_sda': 19295.946280   12,842 flops

One SATD lane and one statistics lane together cost about 8,000 cells, so the count is set by the fixed part of the design, above all the input registers, the walker and the evaluator with its 14-child compare, and not by the lanes. No lane count comes near the estimate of 50,000 instances. ``LANES`` = 1 would save about 7% of the instances and halve the producer's rate, so ``LANES`` stays at 2, the customer's planned value, with the throughput target of 8,400 / 2 = 4,200 cycles per CTU.

The outline follows from the area: with about 10% for scan flops and repair and 5,618 um2 of macros, 54% utilization of the L needs H near 209 um and W near 313 um, against the first estimate of 145 um and 217 um. The outline is fixed at RTL freeze.

Not done in these runs: placement and timing. The walker and evaluator were still changing, so per-unit counts were not recorded.
