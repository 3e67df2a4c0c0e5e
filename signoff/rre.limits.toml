# Pinios-RRE sign-off limits

kind = "block"
kit = "asap7"

# planned size of about 50,000 cells, with room for synthesis settings
cells = 100000

[limits]
# 3% per rail at 1.25 times the virus power; static drop scales with current
ir_drop_pct = 2.4

[power]
workload = "test=virus"

[routing]
top_layer = "M7"

[timing]

# clk, functional and at-speed BIST
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# clk, scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# tck, test access port
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.028]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# north edge, AXI4 read channel to the host DMA
[[timing.port]]
name = "axi_*"
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# south edge, response stream and credits to the abutting transmit builder
[[timing.port]]
name = "rsp_*"
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# west edge, request and configuration stream from the receive parser
[[timing.port]]
name = "req_*"
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# east edge, scan ports
[[timing.port]]
name = "scan_*"
modes = ["func", "shift", "mbist"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# east edge, test access port (tdo and its output enable)
[[timing.port]]
name = ["tms", "tdi", "tdo*"]
modes = ["func", "shift", "mbist"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# throughput at the host latency that the tag count supports
[[goal]]
figure = "bench_sustained_beats_per_cycle"
min = 0.95

[[goal]]
figure = "sustained_latency_margin_ns"
value = "bench_sustained_host_latency_ns - (700.0 + 6.25 * (bench_tags - 96.0))"
min = 0.0

[[goal]]
figure = "bench_tags"
min = 96
max = 128

# resident 4 KB response
[[goal]]
figure = "bench_resident_4k_cycles"
max = 144

# idle QP head-of-line beat to the response port
[[goal]]
figure = "bench_idle_head_latency_cycles"
max = 12

# outline of 437.994 x 97.47 um (4.49:1 at 54% utilization), fixed at the RTL freeze
[[goal]]
figure = "die_area_um2"
min = 42690.0
max = 42692.0
