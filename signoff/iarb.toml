include = "signoff/iarb.limits.toml"
design = "design.json"
patience = 4

# The goals step of CI reads the placed database (-D odb=...), which gives the die area
[vars]
odb = "build/flow/final.odb"

[files]
synth = "build/flow/synth.v"
odb = "$odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

# The links run in random order on seed 2, which the bench's twelve runs leave out
[[extra_bench]]
top = "iarb_tb"
files = ["tb/iarb_bench_pkg.sv", "tb/iarb_tb.sv"]
plusargs = ["+test=links +lock_step_order=random +seed=2"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are swapped in and stitched after floorplan"

[[allow]]
what = "latch"
names = ["scan_lockup_0_rx_clk"]
reason = "lockup latch between the rx_clk and clk_core segments of scan chain 0, on the last rx_clk flop's clock and open while it is low, so that the first clk_core flop takes each bit half a scan_clk period after its launch"

# Clock-domain crossings
# clk_core and rx_clk are asynchronous, and every signal between them passes
# a two-flop synchronizer. The FIFO's words cross inside its macro, released
# by the synchronized Gray write pointer.
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.write_gray[*]_reg"]
reason = "Gray copy of the FIFO write pointer, one bit changes per rx_clk edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.cleared_reg", "u_rx_fifo.running_reg", "u_reassembly.core_clean_reg"]
reason = "FIFO reset handshake levels, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_xoff.stop_core[*]_reg"]
reason = "per-channel XOFF stop levels from clk_core to the rx_clk calendar, one synchronizer per channel"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first_stage_reg", "u_core_reset_sync.reset_reg", "u_core_reset_to_rx.first_stage_reg", "u_core_reset_to_rx.reset_reg"]
reason = "core reset, asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_reset_sync.first_stage_reg", "u_rx_reset_sync.reset_reg", "u_rx_reset_to_core.first_stage_reg", "u_rx_reset_to_core.reset_reg"]
reason = "RX reset, asserted asynchronously and released through a synchronizer in each domain"
