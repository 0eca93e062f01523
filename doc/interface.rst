Quesnel-ACC interface
=====================

The block has a sample interface on the core clock, a register ring on its own
clock and scan ports. Every input is sampled on the rising edge of its clock,
and every output changes after it.

Ports
-----

================  =====  =====  =======  ====================================================
port              width  dir    clock    function
================  =====  =====  =======  ====================================================
``clk``           1      in              core clock, 7.518 ns
``rst_n``         1      in              core reset, active low, asynchronous assertion
``in_i``          16     in     clk      input sample, I
``in_q``          16     in     clk      input sample, Q
``in_valid``      1      in     clk      one-cycle pulse per input sample
``out_i``         16     out    clk      output sample, I, held between pulses
``out_q``         16     out    clk      output sample, Q, held between pulses
``out_valid``     1      out    clk      one-cycle pulse per output sample
``out_upper``     1      out    clk      upper neighbour present, held with the sample
``out_lower``     1      out    clk      lower neighbour present, held with the sample
``ring_clk``      1      in              register ring clock, 50 ns, asynchronous to ``clk``
``ring_rst_n``    1      in     ring     ring reset, active low, released on ``ring_clk``
``ring_shift``    1      in     ring     shift the frame one bit
``ring_update``   1      in     ring     copy the frame into the settings
``ring_capture``  1      in     ring     load status and settings into the frame
``ring_di``       1      in     ring     serial data in
``ring_do``       1      out    ring     serial data out, registered
``scan_en``       1      in              scan shift enable, 0 in functional mode
``scan_mode``     1      in              scan test mode, 0 in functional mode
``scan_in``       8      in              scan chain inputs
``scan_out``      8      out             scan chain outputs, 0 in functional mode
================  =====  =====  =======  ====================================================

The sample ports are on the west and east edges, and the ring and scan ports
on the north edge. Every signal pin is on Metal3 (west and east) or Metal2
(north), except the two clock pins, which sit on the block's clock trunk
layers. ``clk`` is on Metal5 on the west edge and ``ring_clk`` on Metal4 on
the north edge (positions in the integration notes, Ports by edge).

Sample interface
----------------

``in_valid`` is high for one ``clk`` cycle per sample, nominally 145 or 146
cycles apart, with ``in_i`` and ``in_q`` valid in the same cycle. A sample
that arrives while a pass runs is held in a one-sample register, and a second
one replaces it and sets the sticky ``overrun`` status bit (see the
specification, Input hold and overrun).

``out_valid`` is sampled high exactly 124 cycles after the edge at which the
pass of its sample started. ``out_i``, ``out_q``, ``out_upper`` and
``out_lower`` change only with ``out_valid`` and hold their values until the
next pulse. The output that ``out_valid`` carries in pass *p* is
``x(p - 32) - y(p)``, so a sample reappears in the output of the 33rd pass
counted from its own, and the latency is 33 samples in every mode.

While the lanes are stopped the output is exactly the input delayed by 32
samples. ``out_upper`` and ``out_lower`` show whether that side's reference
in the same pass was active.

Reset behaviour
---------------

============================  ==============================================================
event                         what you see
============================  ==============================================================
``rst_n`` low                 outputs go to 0, ``out_valid`` is low, ``in_valid`` is
                              ignored, and the pass in progress is abandoned without
                              ``out_valid``
``rst_n`` release             ``in_valid`` is accepted from the third edge after the
                              release (see the specification, Resets and memory clear),
                              and passes start after the 128-cycle memory clear, with the
                              first sample held meanwhile
``ring_rst_n`` low            frame and settings are at their defaults, strobes are
                              ignored and ``ring_do`` is low, while the core keeps running
``ring_rst_n`` release        a strobe in the first ``ring_clk`` cycle is accepted
============================  ==============================================================

A core reset alone keeps the core-side settings copy, so the block restarts
with the last written settings, even while ``ring_clk`` is stopped, when the
ring controller has kept ``ring_clk`` running as the integration notes
require. A ring
reset alone returns the core-side settings copy to the defaults within three
``clk`` cycles, and the working settings follow at the next pass boundary.

Register ring
-------------

The frame register is 48 bits. While ``ring_shift`` is high, each rising
``ring_clk`` edge moves it one bit. ``ring_di`` enters bit 47, and bit 0 leaves
on ``ring_do``, which is the frame register's bit 0. A frame is therefore
shifted in bit 0 first, and after a capture bit 0 is on ``ring_do`` at once.

=============  =============  =======  ==========  ==========================================
bits           field          access   default     meaning
=============  =============  =======  ==========  ==========================================
7:0            mu_mant        rw       0x80        step mantissa, mu = mu_mant / 256 x 2^-mu_exp,
                                                   and 0 freezes the coefficients
11:8           mu_exp         rw       1           step exponent
12             upper_enable   rw       1           upper side on
13             lower_enable   rw       1           lower side on
21:14          det_on         rw       8           absolute present threshold, level > det_on x 64
29:22          det_off        rw       4           absolute absent threshold, level < det_off x 64,
                                                   at most det_on (see below)
31:30          loop_gain      rw       2           frequency loop shift 10 + loop_gain
32             overrun        ro       0           a held sample was replaced since the core reset
33             upper_present  ro       0           upper side present after the last pass
34             lower_present  ro       0           lower side present after the last pass
35             lanes_running  ro       0           the lanes ran in the last pass
47:36          reserved       ro       0           read as 0
=============  =============  =======  ==========  ==========================================

The default settings word is ``0x81023180``. An update writes bits 31:0 and
ignores bits 47:32. A side is present only when its level also lies above a
fixed fraction of the input level (see the specification, Detector
thresholds), so ``det_on`` and ``det_off`` alone do not decide it. Any value
of ``det_off`` is accepted. When it is above ``det_on``, the core uses
``det_on`` as the absent threshold, and the read value is the written one.

Strobes
~~~~~~~

At one ``ring_clk`` edge:

* ``ring_update`` copies the frame as it was before the edge into the
  settings.
* ``ring_capture`` loads the status into bits 35:32, zero into bits 47:36 and
  the settings as they were before the edge into bits 31:0.
* ``ring_shift`` shifts the frame, unless ``ring_capture`` is high at the same
  edge, in which case the capture wins and no bit moves.

So an update and a capture at the same edge read back the old settings, and an
update with a shift stores the frame from before the shift.

Settings transfer
~~~~~~~~~~~~~~~~~

An update starts a transfer to the core at the same edge when no transfer is
outstanding, and the core-side copy holds the new settings within four ``clk``
cycles. Every pass that starts 15 ``clk`` cycles or more after the update edge
uses them. A pass that starts sooner may use the old or the new settings,
but not a mix. A transfer is acknowledged by the third ``ring_clk`` edge after
it was sent, while ``clk`` runs, so an update at that edge or later is sent at
once, and an earlier one is sent at that edge. The core makes the
acknowledge on ``clk``, so no transfer is acknowledged while ``clk`` is
stopped. The ring controller must therefore keep ``ring_clk`` running until
the last update is sent and acknowledged
(Quesnel-ACC integration notes, Resets and the ring controller).

Status age
~~~~~~~~~~

The core's status register loads at the end of every pass when no status
transfer is outstanding, and each transfer completes within three
``ring_clk`` cycles. While both clocks run, a capture therefore shows the
state after a pass that ended no more than 150 ``clk`` cycles plus four
``ring_clk`` cycles before it. After ``ring_clk`` has been stopped, captures
can show older status until a pass ends four or more ``ring_clk`` cycles
after it starts again. After a core reset the
status keeps its old value until the first pass after the memory clear ends,
and after a ring reset it reads 0 until then.

Scan
----

In functional mode ``scan_en`` and ``scan_mode`` are held at 0 and every
``scan_out`` is 0. In scan shift both clocks run at 25 MHz with ``scan_en``
and ``scan_mode`` at 1. Chains 0 to 6 are on ``clk`` and chain 7 on
``ring_clk``.
