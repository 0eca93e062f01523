include = "signoff/acc.limits.toml"

# Gate-level runs and the decks take long at this size
patience = 3

# Root clock gate activity, in a bench of its own
# The gate check reaches into the design for the gated clocks, which the design's own bench must not do, so it
# counts for mutants and coverage but not at a release. The freq_limit run is here too: its 831,528 cycles are
# too long for the design's bench, which the gate-level checks repeat on two netlists from four starts.
[[extra_bench]]
top = "acc_gate_tb"
files = ["tb/acc_tb.sv", "tb/acc_gate_tb.sv"]
plusargs = ["+test=idle", "+test=appear_vanish", "+test=ring_access", "+test=core_reset", "+test=ring_reset",
            "+test=freq_limit"]

[[mode]]
name = "func"
sdc = ["constraints/acc_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/acc_scan_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan inputs in functional mode
# The stitched chains make scan_in drive the flops' scan data pins, which the timer checks even with
# scan_en held low, so they take the core input budget (chain 7 the ring's, in the SDC).
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 3.0]

# Scan ports stand in the RTL with their outputs tied low until the chains are stitched
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the clock gates' test enables and the reset bypass act only in scan mode"

# Request and acknowledge toggles of the two transfers
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_crossing.settings_acknowledge", "u_ring.u_crossing.settings_request", "u_ring.u_crossing.status_acknowledge", "u_ring.u_crossing.status_request"]
reason = "each transfer's request and acknowledge toggle crosses through a two-stage synchronizer"

# Settings word, held on the ring side until the core acknowledges it
[[crossing]]
scheme = "qualified"
from = ["u_ring.u_crossing.settings_source"]
to = ["core_settings"]
reason = "the core-side copy loads only when the synchronized settings request toggles, and the source holds until the acknowledge returns"

# Status word, held on the core side until the ring acknowledges it
[[crossing]]
scheme = "qualified"
from = ["u_ring.u_crossing.status_register"]
to = ["u_ring.ring_status"]
reason = "the ring-side status copy loads only when the synchronized status request toggles, and the core holds the word until the acknowledge returns"

# Core reset, asserted at any time and released through the reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage_1", "u_core_reset.stage_2"]
modes = ["func"]
reason = "rst_n is asynchronous to clk and reaches the core only through the two-stage reset synchronizer"

# Ring reset into the core, for the core-side settings copy
[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring.u_crossing.u_ring_reset_sync.stage_1"]
modes = ["func"]
reason = "ring_rst_n is released on ring_clk, which is asynchronous to clk, so it clears the core-side copy through a synchronizer on clk"
