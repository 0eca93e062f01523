Setup and electrical repair in the route ECO
============================================

Run ``eco-3``: the ECO hook of commit 45d3c04 (flow/eco.tcl), run by a
driver script on 6 threads on the routed database of run ``release-1``
before its ECO (``5_2_route_pre_eco.odb``, commit d84c644). The driver loads
that database with the route step's SDC and sources the hook, so the hook
extracts, repairs, routes and extracts again exactly as it does in the flow.
Sign-off was not run on the result. Run ``release-2`` is the clean build of
the commit.

Cause
-----

The misses of ``release-1`` come from long wires, and the ECO's extraction
gives the same figures as sign-off's:

.. code-block:: text

   ECO before: slow setup wns -0.051 tns -0.051, hold wns 0.142 tns 0.000
   ECO before: fast setup wns 3.081 tns 0.000, hold wns 0.012 tns 0.000
   ECO before: 7 slew and 2 capacitance violations

* Three of the seven slew misses are one net. The flop
  ``g_lane[0].newest_word[32]`` (``sg13g2_sdfrbpq_1``) drives 180 fF of wire
  to a buffer 337 um away.
* Four SRAM ``A_DIN`` pins are driven by ``sg13g2_buf_2`` cells 520 to
  570 um away (lane 1's history SRAM) and by a ``sg13g2_buf_1`` that also
  drives two gates (channel-filter SRAM).
* The two ``A_DOUT`` pins of lane 1's history SRAM drive their capture flops
  about 200 um away, 63.6 fF of wire.
* The setup path runs from ``u_front_end.skip_prepare`` through a chain of
  ``sg13g2_nand3_1`` gates at up to 0.49 ns of slew.

Fix
---

The ECO now repairs slew, capacitance and setup on the extraction, ahead of
hold:

* A macro pin over its limit, or within 10% of it (57.6 fF, 0.536 ns), gets a
  ``sg13g2_buf_4`` placed just outside the macro edge beside the pin. The
  pins within 10% were added after the first trial, in which the routes of
  the ECO moved the coupling of a neighbouring ``A_DOUT`` net and left it at
  65.0 fF.
* A standard-cell pin gets the next stronger cell of its driver's family.
* Setup is repaired by sizing and pin swaps only (``repair_timing -setup
  -sequence sizeup,swap``) to a 0.05 ns margin. ``repair_design`` is not
  used, because its buffers cost 0.5 ns of setup in run ``dev-1``.

The trial in this run added 13 buffers beside SRAM pins (lane 1's history
SRAM ``A_DOUT`` 1, 41, 43, 47, 50 and 52 and ``A_DIN`` 44, 47, 48, 59 and
60; the channel-filter SRAM ``A_DOUT[26]`` and ``A_DIN[27]``), resized one
flop to ``sg13g2_sdfrbpq_2``, resized five gates and swapped pins on twelve
for setup, and added two hold buffers. 80 nets were routed again, and one
round of antenna repair put in five diodes:

.. code-block:: text

   [INFO RSZ-0051] Resized 5 instances: 5 up, 0 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [INFO GRT-0015] Inserted 5 diodes.
   ECO after: slow setup wns 0.126 tns 0.000, hold wns 0.096 tns 0.000
   ECO after: fast setup wns 3.163 tns 0.000, hold wns 0.010 tns 0.000
   ECO after: 0 slew and 0 capacitance violations

The sizing reached -0.007 ns on global-route estimates, hence RSZ-0062. On
the new extraction the path is at +0.160 ns, and the worst setup endpoint is a
lane 0 multiplier register at +0.126 ns.

=================================  ==============  ==============
figure (ECO extraction)            before          after
=================================  ==============  ==============
setup, slow                        -0.051 ns       +0.126 ns
hold, slow / fast                  +0.142 / +0.012 +0.096 / +0.010
slew violations                    7               0
capacitance violations             2               0
router violations after the ECO    0               0
run time of the ECO (6 threads)    n/a             16 min
=================================  ==============  ==============

Failures and gaps
-----------------

* ``insert_buffer -net`` without ``-buffer_name`` stopped OpenROAD with a
  segmentation fault in ``makeNewInstName``, and any ``insert_buffer`` after
  a driver point stopped it with a floating-point exception in the legalizer
  (``Opendp::pointOffMacro``) until ``detailed_placement`` had run once in the
  session. The hook now names the buffers, runs ``detailed_placement`` first
  and moves each buffer to the pin itself.
* Fast-corner hold ends at +0.010 ns at ``sample_q[12]/SCD``, under the
  ECO's 0.05 ns margin. The hold repair reached the margin on estimates, but
  a resized flop's nets, its clock leaf among them, were routed again after
  it. Hold is met, and the hook does not time a second round.
* The driver runs went through an antenna repair round and read their new
  extraction without an error, which a driver run of an older hook had not
  done.
