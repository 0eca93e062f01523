Size by unit
============

Run ``size-1``, on commit 171032a with ``scripts/synth_units.tcl`` and
``scripts/unit_size.tcl`` added: ``make synth`` and ``make unit-size``, both
with three threads.

The flat synthesis of ``make synth`` gives the same netlist size as run
``signoff-4``. Its statistics list 95,111 cells: six SRAMs, two ties and
48,614 buffers and delay cells, which leaves 46,489 logic cells. The flow
removes the buffers after synthesis and buffers the nets again during
placement and repair, so the logic count is the one to plan with.

``make unit-size`` reads ``flow/synth.tcl`` and keeps the front end, the
lanes, the NLMS unit, the sequencer, the wanted delay and the ring as modules
of their own before the flat synthesis step. ``scripts/unit_size.tcl`` then
counts the logic cells of each module in the same way:

=========================================  ===========  =========  ======
unit                                       logic cells  flip-flops  gates
=========================================  ===========  =========  ======
front end                                  11,546       856        21
lane 0 (with its dither register)          14,885       1,034      8
lane 1 (with its dither register)          14,966       1,034      8
NLMS unit                                  5,451        443        10
sequencer                                  478          317        3
wanted delay                               55           38         2
ring and crossing                          474          167        4
root clock gates and core reset            10           2          4
total                                      47,865       3,891      60
flat synthesis                             46,489       3,827      59
=========================================  ===========  =========  ======

The hierarchical total is 1,376 cells (3.0%) above the flat one, because the
flat synthesis shares logic and propagates constants across unit boundaries,
and it keeps 64 more flip-flops. The hierarchical counts are used for each
unit's share and the flat count for the total. ``scripts/unit_size.tcl`` was
seen to fail on the flat statistics, which have no units
(``make unit-size-bad``).
