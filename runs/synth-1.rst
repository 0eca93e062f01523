First synthesis and lane count
==============================

Run ``place-1`` (commit 13308ff), ``make synth`` with ``LANES`` = 2.

Yosys maps the flat design with ABC's area script and removes ABC's buffers.
The counts below come from ``build/flow/reports/ihp-sg13g2/acc/base/synth_stat.txt``.

=====================================  ========
item                                   count
=====================================  ========
cells without ABC buffers and ties     46,136
of which flip-flops                    3,811
of which clock gates                   58
SRAM macros                            6
ABC buffers (removed before placement) 48,227
=====================================  ========

One lane synthesizes to about 15,700 cells, so ``LANES`` = 3 would give about
61,800 cells and eight SRAMs, further from the planned 34,000 than ``LANES`` =
2. ``LANES`` stays at 2. The count is 36% over the planned size, within the
limit's ceiling of 68,000, and the documents carry the measured figure; the
design is neither padded nor cut.
