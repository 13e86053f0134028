# Lechwe-QPS at 1 GHz, one flat level: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000                     # twice the planned 50,000, as a ceiling

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]                            # assumed SRAM power at 1 GHz, added to each instance
macro_mw.fakeram7_64x256 = 5.0
macro_mw.fakeram_256x64 = 5.0
macro_mw.fakeregfile_128x64 = 3.125
macro_mw.fakeram7_64x21 = 1.875

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = ["tmr_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]                   # scan shift, every clock
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# PORTS, revision A pins, budgets scaled with the period
[[timing.port]]                    # doorbell and configuration stream
name = ["db_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]                    # WQE issue
name = ["wqe_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]                    # completion records
name = ["cmp_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]                    # host read request, read data and host write
name = ["rr_*", "rd_*", "hw_*"]
modes = ["func"]
input_ns = [0.0, 0.448]
output_ns = [0.0, 0.448]

[[timing.port]]                    # test ports in func, every port in shift
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

# THROUGHPUT AND LATENCY, in cycles as at 800 MHz
[[goal]]
figure = "bench_doorbells_per_cycle"
min = 0.99

[[goal]]                           # one doorbell a cycle also when the picks clear ready bits (zero credit, QP not enabled)
figure = "bench_doorbells_per_cycle_clears"
min = 0.99

[[goal]]
figure = "bench_wqes_per_cycle"
min = 0.495

[[goal]]
figure = "bench_cqes_per_cycle"
min = 0.495

[[goal]]
figure = "bench_cqe_latency_cycles"
max = 5

# OUTLINE, revision A's: 262.710 x 165.780 um
[[goal]]
figure = "die_area_um2"
max = 43600
