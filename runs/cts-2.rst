Clock tree trial with 200 um trunk buffers
==========================================

Run ``cts-2``: the placement of ``cts-1`` in a flow variant of its own, with
the tree's buffer distance at 200 um and the post-tree hook removing chained
rebuffers, on 4 threads.

Result
------

.. code-block:: text

   stage_timing: corner slow setup wns -1.413 tns -7.466 hold wns 0.073 tns 0.000
   stage_timing: corner fast setup wns 2.551 tns 0.000 hold wns 0.050 tns 0.000

The insertion delay fell by about 0.1 ns (3.48 ns to the sequencer's
registers against 3.57 ns), and the tree had 758 trunk nets against 886. The
hook's second repair again strung rebuffers along the divider path. Removing
the 108 chained rebuffers by hand and repairing setup with only unbuffering,
sizing, pin swaps and cloning gave:

.. code-block:: text

   after removal -0.763 hold 0.050
   after repair  -0.763 tns -3.200

Diagnosis
---------

The remaining path is real logic. Each divide cycle added ``mu_mant`` into a
23-bit accumulator behind the divider's compare, so one cycle held a 10-bit
compare, the quotient select and a 23-bit carry chain, 6.4 ns of cells after
``pass_start``, with 0.85 ns of skew between the ungated and gated trees on
top.

Fix
---

The NLMS unit now shifts the quotient bits into a 16-bit register and forms
``M = mu_mant * RN`` once at pass cycle 16 (commit e1807db). The result is
bit-exact, and the bench passes all twelve runs. The tree keeps the 200 um
distance, and the hook repairs setup after the chain removal without
buffering moves. In run ``full-1`` the tree stage then read:

.. code-block:: text

   stage_timing: corner slow setup wns -0.091 tns -0.206 hold wns 0.071 tns 0.000
   stage_timing: corner fast setup wns 2.612 tns 0.000 hold wns 0.050 tns 0.000

``-balance_levels`` in the tree's arguments is reported as obsolete by this
OpenROAD (CTS-0132) and has no effect.
