Clock tree trial with 100 um trunk buffers
==========================================

Run ``cts-1``: the tree of commit e1807db before its last changes, ``make cts``
on 8 threads. The placement had the scan chains stitched, the root buffers in
the hub and the trunk rule, with the tree built at a buffer distance of 100 um
and repaired in the post-tree hook.

Result
------

From ``make cts-report`` (the same script, run by hand on this database):

.. code-block:: text

   stage_timing: corner slow setup wns -1.925 tns -12.642 hold wns 0.068 tns 0.000
   stage_timing: corner fast setup wns 2.408 tns 0.000 hold wns 0.050 tns 0.000

The worst path ran from the sequencer's ``pass_start`` register into
``u_nlms.remainder[6]`` through 39 single-load ``rebuffer`` cells in a row,
which setup repair had strung along the path and then left failing (5.2 ns of
buffers). The launch clock arrived 3.59 ns after the port and the capture
clock 2.70 ns after it, so 0.89 ns of skew between the sequencer's ungated
tree and the NLMS unit's gated tree counted against the path.

The global route of this database (run ``route-0``) had no overflow:

.. code-block:: text

   Metal2          146199         71579           48.96%             0 /  0 /  0
   Metal3          271859        126543           46.55%             0 /  0 /  0
   Metal4          357575         51408           14.38%             0 /  0 /  0
   Metal5          464387         64906           13.98%             0 /  0 /  0

``route-0`` was stopped before detailed routing, because the scan flush
simulation on the placed netlist found 33 scan flops in no chain, with their
``SCD`` and ``SCE`` pins open. Timing-driven global placement had resized
them to ``sg13g2_sdfrbpq_2`` before the stitch, and the stitch took only the
``_1`` cells.

Fixes that followed
-------------------

- The stitch and the CI floorplan check take scan flops of every drive
  strength, and the CI check traces every chain from ``scan_in`` to
  ``scan_out``.
- The post-tree hook removes chained rebuffers and repairs setup again without
  buffering moves (run ``cts-2``).
