include = "signoff/dpd_top.limits.toml"
design = "designs/dpd_top.json"

[files]
synth = "build/dpd_top/1_synth.v"
odb = "build/dpd_top/5_place.odb"

[[mode]]
name = "func"
sdc = ["flow/constraints/dpd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/dpd_top.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "dpd_channel"
lef = "build/dpd_channel/dpd_channel.lef"
gds = "build/dpd_channel/dpd_channel.gds"
lib = { slow = "build/dpd_channel/dpd_channel_SS.lib", typical = "build/dpd_channel/dpd_channel_TT.lib", fast = "build/dpd_channel/dpd_channel_FF.lib" }

[[inserted]]
ports = ["scan_in", "scan_out"]
hold = { scan_enable = 0 }
stage = "layout"
reason = "chains 16 and 17 of the top's own flip-flops are stitched after placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into a two-flop synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "the tester holds both resets inactive while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["request$*", "reset_seen$*"]
reason = "request and reset levels of the register handshake into the main domain"

[[crossing]]
scheme = "synchroniser"
from = ["acknowledge$*", "ready$*", "g_channel*.u_peak_monitor.tripped$*"]
reason = "acknowledge, ready and trip levels into the register domain"

[[crossing]]
scheme = "qualified"
from = ["request_write$*", "request_addr*", "request_wdata*"]
reason = "request fields, held from before the request rises until its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["response_rdata*", "response_error$*"]
reason = "response fields, held until the acknowledge falls"

# COVERAGE
[[coverage.exclude]]
module = "dpd_link_hop"
text = ["end else if (data_beat && word_has_page && page_busy) begin"]
reason = "the partition's second write guard: the top refuses every link write to a page in use, so no sequence at the top's pins reaches it; it stays untested and is listed as such"
