Top runs T2 to T4: pass-through stages and channel use
======================================================

These runs placed the top with the partitions' first stand-in view
(45 x 135 um), to settle how the two pass-through stages reach their
channels and how top logic is kept out of the channels.

Run 2: stages fenced into regions
---------------------------------

Each stage's 544 registers went into an exclusive region over its channel
(S1/S2 and S5/S6). Global placement diverged after 490 iterations, with the
overflow of one region climbing while the main region's fell:

::

        490 |   0.8331 |  1.556559e+06 |   +8.54% |  1.88e-08 |
        490 |   0.2007 |  1.556559e+06 |   +8.54% |  1.49e-07 |  (mc_stage1)
        490 |   0.2764 |  1.556559e+06 |   +8.54% |  3.36e-07 |  (mc_stage2)
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
   increasing relative to minimum,and the HPWL has significantly worsened.

``flow/scripts/top_passthrough.tcl`` now places both stages itself before
global placement: two columns per channel, each register at the height of
its own pin, FIRM so that neither placer moves them. Global placement then
converged (run 3).

Run 3: stages placed, channels open
-----------------------------------

The picture of run 3 showed the channels S2/S3, S3/S4 and S4/S5 and the
lower half of S0/S1 filled with top logic from the register band, against
the plan, which keeps them for the pass-through, clock taps and
repeaters. Placed timing, fabric mode at SS, before any timing repair:

::

   fabric   fclk      setup WNS -842.174683
   fabric   all       setup TNS  -925848.2
   fabric   all       hold  WNS       -5.6

Run 4: partial blockages
------------------------

A placement blockage of 25% density over each channel kept global
placement out, but the detailed placer treated it as hard and could not
legalize the pass-through's inverters and the port buffers around them:

::

   [INFO DPL-0034] Detailed placement failed on the following 1698 instances:
   [INFO DPL-0035]  u_mc/place58079
   [ERROR DPL-0036] Detailed placement failed.

The blockages are now soft, which binds global placement only (run T5).

Summary
-------

The figures of the three runs, all with the stand-in partition view, are
given below.

=====  ====================  ===============  ===============================
Run    Stage reached         WNS fclk (ps)    Outcome
=====  ====================  ===============  ===============================
2      global placement      not timed        GPL-0307, regions diverged
3      detailed placement    -842             channels filled with top logic
4      global placement      not timed        DPL-0036 at detailed placement
=====  ====================  ===============  ===============================

Routing over the partitions on M6 is not checked yet: no run has reached
global routing.
