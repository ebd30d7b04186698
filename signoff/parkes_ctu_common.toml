# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_tfifo_*.wptr_gray*", "u_tfifo_*.rptr_gray*", "u_coarse.coarse_gray*"]
gated_by = ["u_control.u_settings_core.ch_en_valid"]
reason = "Gray-coded trigger FIFO pointers and coarse time, one two-flop synchronizer a bit; the read side is held in reset until the core enables are reloaded"

[[crossing]]
scheme = "synchroniser"
from = ["*toggle*", "*apply_ack*"]
reason = "request, acknowledge and apply toggles of the settings and access handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_gen.*"]
reason = "reset state of one domain copied into the others through two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_adc_n"]
modes = ["func"]
reason = "asynchronous reset ports, each into the three-flop synchronizer of its domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_adc_n"]
modes = ["shift"]
reason = "in test mode the reset ports drive the reset networks through the bypass mux and are held during shift"

[[crossing]]
scheme = "qualified"
from = ["u_tfifo_*.fifo_mem*"]
reason = "trigger FIFO words, read only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["*_hold*"]
reason = "held words, sampled into _xcap registers behind a synchronized toggle"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "an AHB-Lite slave tells a transfer from idle and busy by htrans[1] alone, and treats NONSEQ and SEQ alike"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan, and the chains are stitched after global placement"

# RESET BENCH
[[extra_bench]]
top = "parkes_ctu_reset_tb"
files = ["tb/parkes_ctu_reset_tb.sv"]
inc = ["tb"]
plusargs = ["+test=alone +seed=1", "+test=minimum +seed=2", "+test=minimum +seed=3", "+test=sweep +seed=4", "+test=writeback +seed=5"]

# SYNCHRONIZER DELAY BENCH
# Each change of a synchronized bit reaches its first flop zero or one cycle
# late, chosen by a shift register in the wrapper, so the copy of the coarse
# time can mix old and new bits across an adc_sync.
[[extra_bench]]
top = "parkes_ctu_tb"
files = ["tb/parkes_ctu_tb.sv"]
inc = ["tb"]
defines = ["CTU_SYNC_JITTER"]
plusargs = ["+test=adc_sync +seed=1", "+test=adc_sync +seed=2", "+test=adc_sync +seed=3", "+test=workload +seed=4"]

# APPLY AND HRESETN BENCH
# hresetn at every offset of an apply's crossing, and the core or ADC
# domain in reset through an apply, with each domain's settings judged from
# the hits afterwards.
[[extra_bench]]
top = "parkes_ctu_apply_tb"
files = ["tb/parkes_ctu_apply_tb.sv"]
inc = ["tb"]
plusargs = ["+test=sweep +seed=1", "+test=sweep +seed=2", "+test=domain +seed=3", "+test=mixed +seed=4", "+test=inside +seed=5"]

# POWER BENCH
# The hit link between records, hit_ready stalls at the full event rate,
# one ADC-domain setting changed per apply, and both domain resets in
# mid-traffic, with every record judged against the bench's model of its
# pulses.
[[extra_bench]]
top = "parkes_ctu_power_tb"
files = ["tests/benches/parkes_ctu_power_tb.sv"]
inc = ["tb"]
plusargs = ["+test=hold +seed=1", "+test=stall +seed=2", "+test=stall +seed=3", "+test=apply +seed=4", "+test=reset +seed=5", "+test=reset +seed=6"]

# REFERENCE BENCH
# AHB reads of a learning channel's points across its write-backs, folds
# back to back on one channel and at the full rate on all eight, core resets
# at every quarter cycle of a write-back, and AHB writes whose top and low
# parts differ in every bit, all judged against the bench's model of the
# folds.
[[extra_bench]]
top = "parkes_ctu_reference_tb"
files = ["tests/benches/parkes_ctu_reference_tb.sv"]
inc = ["tb"]
plusargs = ["+test=readback +seed=1", "+test=backtoback +seed=2", "+test=resets +seed=3", "+test=points +seed=1"]

# RESEND AND RESET OVERLAP BENCH
# A reference or counter access right after hresetn while a cut apply is
# sent again, a reference write cut by hresetn at each offset, a domain in
# reset through an apply, and both domain resets overlapping hresetn by a
# few cycles at either end, with each domain's settings judged from hits.
[[extra_bench]]
top = "parkes_ctu_overlap_tb"
files = ["tests/benches/parkes_ctu_overlap_tb.sv"]
inc = ["tb"]
plusargs = ["+test=resend +seed=1", "+test=abandon +seed=2", "+test=held +seed=3", "+test=overlap +seed=1", "+test=overlap +seed=2", "+test=abandon +seed=3"]
