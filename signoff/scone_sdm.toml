include = "signoff/scone_sdm.limits.toml"
design = "design.json"
# About 78,000 instances after the tree and repairs: every tool gets four
# times its usual time-out
patience = 4

[files]
synth = "build/synth/scone_sdm.v"
odb = "build/pnr/final.odb"
gds = "build/pnr/final.gds"

# Metal-only ECO of the clock trunks on the filled layout of release 1.0
[frozen]
start = "build/pnr/6_fill.odb"
keep = ["netlist", "base_layers", "pins", "outline"]
reason = "the clock trunk nets that the detailed router left below M6 are routed again on M6 and M7; cells, places, fill, pins and outline stay as built"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# Aged setup view written by scripts/setup_tech.py
[[corner]]
name = "SS_aged"
lib = ["build/tech/lib/SS_aged/*.lib"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow between the boundary gates of scan_in and scan_out"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "buf_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through a two-stage synchronizer in both clock domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.wr_gray_q*", "u_ingest.rd_gray_q*"]
reason = "Gray-coded FIFO pointers into two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.u_core_hold.*", "u_reset.u_core_stop.*", "u_reset.u_stream_hold.*", "u_reset.u_flush_done.*"]
reason = "reset hold, stop and flush levels, each into a synchronizer of the other clock domain"

[[crossing]]
scheme = "qualified"
from = ["u_ingest.fifo_mem_q*"]
reason = "a FIFO word is read on core_clk only once the synchronized write pointer shows it"

[power]
workload = "test=workload"
