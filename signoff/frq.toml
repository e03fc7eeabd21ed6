include = "signoff/frq.limits.toml"
design = "design.json"
patience = 3                      # one flat level of about 72,000 cells after routing

# The logic checks can be run on an earlier stage's database with -D stage=NAME.
[vars]
stage = "6_final"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/frq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frq_shift.sdc"]

# MACROS

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# POWER

# VDD and VSS are fed from 16 um bumps at a 50 um pitch for each net, VSS offset from VDD by 25 um
# in x and y. Each bump feeds the M9 straps of its net under it at three points each. The lists
# below were written by scripts/bump_sources.tcl (make bump-sources) for the outline fixed at RTL
# freeze, again for the M9 straps of the grid of commit d77e926 (two pairs every 10.8 um).
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
sources.VDD = [
  ["M9", 54.380, 44.000],
  ["M9", 54.380, 50.000],
  ["M9", 54.380, 56.000],
  ["M9", 48.980, 44.000],
  ["M9", 48.980, 50.000],
  ["M9", 48.980, 56.000],
  ["M9", 43.580, 44.000],
  ["M9", 43.580, 50.000],
  ["M9", 43.580, 56.000],
  ["M9", 54.380, 94.000],
  ["M9", 54.380, 100.000],
  ["M9", 54.380, 106.000],
  ["M9", 48.980, 94.000],
  ["M9", 48.980, 100.000],
  ["M9", 48.980, 106.000],
  ["M9", 43.580, 94.000],
  ["M9", 43.580, 100.000],
  ["M9", 43.580, 106.000],
  ["M9", 54.380, 144.000],
  ["M9", 54.380, 150.000],
  ["M9", 54.380, 156.000],
  ["M9", 48.980, 144.000],
  ["M9", 48.980, 150.000],
  ["M9", 48.980, 156.000],
  ["M9", 43.580, 144.000],
  ["M9", 43.580, 150.000],
  ["M9", 43.580, 156.000],
  ["M9", 102.980, 44.000],
  ["M9", 102.980, 50.000],
  ["M9", 102.980, 56.000],
  ["M9", 97.580, 44.000],
  ["M9", 97.580, 50.000],
  ["M9", 97.580, 56.000],
  ["M9", 92.180, 44.000],
  ["M9", 92.180, 50.000],
  ["M9", 92.180, 56.000],
  ["M9", 102.980, 94.000],
  ["M9", 102.980, 100.000],
  ["M9", 102.980, 106.000],
  ["M9", 97.580, 94.000],
  ["M9", 97.580, 100.000],
  ["M9", 97.580, 106.000],
  ["M9", 92.180, 94.000],
  ["M9", 92.180, 100.000],
  ["M9", 92.180, 106.000],
  ["M9", 102.980, 144.000],
  ["M9", 102.980, 150.000],
  ["M9", 102.980, 156.000],
  ["M9", 97.580, 144.000],
  ["M9", 97.580, 150.000],
  ["M9", 97.580, 156.000],
  ["M9", 92.180, 144.000],
  ["M9", 92.180, 150.000],
  ["M9", 92.180, 156.000],
  ["M9", 156.980, 44.000],
  ["M9", 156.980, 50.000],
  ["M9", 156.980, 56.000],
  ["M9", 151.580, 44.000],
  ["M9", 151.580, 50.000],
  ["M9", 151.580, 56.000],
  ["M9", 146.180, 44.000],
  ["M9", 146.180, 50.000],
  ["M9", 146.180, 56.000],
  ["M9", 156.980, 94.000],
  ["M9", 156.980, 100.000],
  ["M9", 156.980, 106.000],
  ["M9", 151.580, 94.000],
  ["M9", 151.580, 100.000],
  ["M9", 151.580, 106.000],
  ["M9", 146.180, 94.000],
  ["M9", 146.180, 100.000],
  ["M9", 146.180, 106.000],
  ["M9", 156.980, 144.000],
  ["M9", 156.980, 150.000],
  ["M9", 156.980, 156.000],
  ["M9", 151.580, 144.000],
  ["M9", 151.580, 150.000],
  ["M9", 151.580, 156.000],
  ["M9", 146.180, 144.000],
  ["M9", 146.180, 150.000],
  ["M9", 146.180, 156.000],
  ["M9", 205.580, 44.000],
  ["M9", 205.580, 50.000],
  ["M9", 205.580, 56.000],
  ["M9", 200.180, 44.000],
  ["M9", 200.180, 50.000],
  ["M9", 200.180, 56.000],
  ["M9", 194.780, 44.000],
  ["M9", 194.780, 50.000],
  ["M9", 194.780, 56.000],
  ["M9", 205.580, 94.000],
  ["M9", 205.580, 100.000],
  ["M9", 205.580, 106.000],
  ["M9", 200.180, 94.000],
  ["M9", 200.180, 100.000],
  ["M9", 200.180, 106.000],
  ["M9", 194.780, 94.000],
  ["M9", 194.780, 100.000],
  ["M9", 194.780, 106.000],
  ["M9", 205.580, 144.000],
  ["M9", 205.580, 150.000],
  ["M9", 205.580, 156.000],
  ["M9", 200.180, 144.000],
  ["M9", 200.180, 150.000],
  ["M9", 200.180, 156.000],
  ["M9", 194.780, 144.000],
  ["M9", 194.780, 150.000],
  ["M9", 194.780, 156.000],
]
sources.VSS = [
  ["M9", 30.080, 19.000],
  ["M9", 30.080, 25.000],
  ["M9", 30.080, 31.000],
  ["M9", 24.680, 19.000],
  ["M9", 24.680, 25.000],
  ["M9", 24.680, 31.000],
  ["M9", 19.280, 19.000],
  ["M9", 19.280, 25.000],
  ["M9", 19.280, 31.000],
  ["M9", 30.080, 69.000],
  ["M9", 30.080, 75.000],
  ["M9", 30.080, 81.000],
  ["M9", 24.680, 69.000],
  ["M9", 24.680, 75.000],
  ["M9", 24.680, 81.000],
  ["M9", 19.280, 69.000],
  ["M9", 19.280, 75.000],
  ["M9", 19.280, 81.000],
  ["M9", 30.080, 119.000],
  ["M9", 30.080, 125.000],
  ["M9", 30.080, 131.000],
  ["M9", 24.680, 119.000],
  ["M9", 24.680, 125.000],
  ["M9", 24.680, 131.000],
  ["M9", 19.280, 119.000],
  ["M9", 19.280, 125.000],
  ["M9", 19.280, 131.000],
  ["M9", 78.680, 19.000],
  ["M9", 78.680, 25.000],
  ["M9", 78.680, 31.000],
  ["M9", 73.280, 19.000],
  ["M9", 73.280, 25.000],
  ["M9", 73.280, 31.000],
  ["M9", 67.880, 19.000],
  ["M9", 67.880, 25.000],
  ["M9", 67.880, 31.000],
  ["M9", 78.680, 69.000],
  ["M9", 78.680, 75.000],
  ["M9", 78.680, 81.000],
  ["M9", 73.280, 69.000],
  ["M9", 73.280, 75.000],
  ["M9", 73.280, 81.000],
  ["M9", 67.880, 69.000],
  ["M9", 67.880, 75.000],
  ["M9", 67.880, 81.000],
  ["M9", 78.680, 119.000],
  ["M9", 78.680, 125.000],
  ["M9", 78.680, 131.000],
  ["M9", 73.280, 119.000],
  ["M9", 73.280, 125.000],
  ["M9", 73.280, 131.000],
  ["M9", 67.880, 119.000],
  ["M9", 67.880, 125.000],
  ["M9", 67.880, 131.000],
  ["M9", 132.680, 19.000],
  ["M9", 132.680, 25.000],
  ["M9", 132.680, 31.000],
  ["M9", 127.280, 19.000],
  ["M9", 127.280, 25.000],
  ["M9", 127.280, 31.000],
  ["M9", 121.880, 19.000],
  ["M9", 121.880, 25.000],
  ["M9", 121.880, 31.000],
  ["M9", 132.680, 69.000],
  ["M9", 132.680, 75.000],
  ["M9", 132.680, 81.000],
  ["M9", 127.280, 69.000],
  ["M9", 127.280, 75.000],
  ["M9", 127.280, 81.000],
  ["M9", 121.880, 69.000],
  ["M9", 121.880, 75.000],
  ["M9", 121.880, 81.000],
  ["M9", 132.680, 119.000],
  ["M9", 132.680, 125.000],
  ["M9", 132.680, 131.000],
  ["M9", 127.280, 119.000],
  ["M9", 127.280, 125.000],
  ["M9", 127.280, 131.000],
  ["M9", 121.880, 119.000],
  ["M9", 121.880, 125.000],
  ["M9", 121.880, 131.000],
  ["M9", 181.280, 19.000],
  ["M9", 181.280, 25.000],
  ["M9", 181.280, 31.000],
  ["M9", 175.880, 19.000],
  ["M9", 175.880, 25.000],
  ["M9", 175.880, 31.000],
  ["M9", 170.480, 19.000],
  ["M9", 170.480, 25.000],
  ["M9", 170.480, 31.000],
  ["M9", 181.280, 69.000],
  ["M9", 181.280, 75.000],
  ["M9", 181.280, 81.000],
  ["M9", 175.880, 69.000],
  ["M9", 175.880, 75.000],
  ["M9", 175.880, 81.000],
  ["M9", 170.480, 69.000],
  ["M9", 170.480, 75.000],
  ["M9", 170.480, 81.000],
  ["M9", 181.280, 119.000],
  ["M9", 181.280, 125.000],
  ["M9", 181.280, 131.000],
  ["M9", 175.880, 119.000],
  ["M9", 175.880, 125.000],
  ["M9", 175.880, 131.000],
  ["M9", 170.480, 119.000],
  ["M9", 170.480, 125.000],
  ["M9", 170.480, 131.000],
  ["M9", 229.880, 19.000],
  ["M9", 229.880, 25.000],
  ["M9", 229.880, 31.000],
  ["M9", 224.480, 19.000],
  ["M9", 224.480, 25.000],
  ["M9", 224.480, 31.000],
  ["M9", 219.080, 19.000],
  ["M9", 219.080, 25.000],
  ["M9", 219.080, 31.000],
  ["M9", 229.880, 69.000],
  ["M9", 229.880, 75.000],
  ["M9", 229.880, 81.000],
  ["M9", 224.480, 69.000],
  ["M9", 224.480, 75.000],
  ["M9", 224.480, 81.000],
  ["M9", 219.080, 69.000],
  ["M9", 219.080, 75.000],
  ["M9", 219.080, 81.000],
  ["M9", 229.880, 119.000],
  ["M9", 229.880, 125.000],
  ["M9", 229.880, 131.000],
  ["M9", 224.480, 119.000],
  ["M9", 224.480, 125.000],
  ["M9", 224.480, 131.000],
  ["M9", 219.080, 119.000],
  ["M9", 219.080, 125.000],
  ["M9", 219.080, 131.000],
]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in on the floorplan and the 32 chains are stitched after global placement and ordered again by clock tree after the skew schedule"

# STRUCTURE

[[allow]]
what = "unread_input"
names = [
  "host_req_hdr[0]", "host_req_hdr[1]", "host_req_hdr[2]", "host_req_hdr[3]", "host_req_hdr[4]",
  "host_req_hdr[5]", "host_req_hdr[53]", "host_req_hdr[54]", "host_req_hdr[55]", "host_req_hdr[56]",
  "host_req_hdr[57]", "host_req_hdr[58]", "host_req_hdr[59]", "host_req_hdr[60]", "host_req_hdr[61]",
  "host_req_hdr[62]", "host_req_hdr[63]", "host_req_hdr[80]", "host_req_hdr[81]", "host_req_hdr[82]",
  "host_req_hdr[83]", "host_req_hdr[84]", "host_req_hdr[85]", "host_req_hdr[86]", "host_req_hdr[87]",
  "host_req_hdr[88]", "host_req_hdr[89]", "host_req_hdr[90]", "host_req_hdr[91]", "host_req_hdr[92]",
  "host_req_hdr[93]", "host_req_hdr[94]", "host_req_hdr[95]",
]
reason = "the request header format ignores the byte offset within the line (bits 5 to 0) and reserves bits 63 to 53 and 95 to 80"

[[allow]]
what = "constant_output"
names = [
  "host_rsp_hdr[19]", "host_rsp_hdr[20]", "host_rsp_hdr[21]", "host_rsp_hdr[22]", "host_rsp_hdr[23]",
  "host_rsp_hdr[24]", "host_rsp_hdr[25]", "host_rsp_hdr[26]", "host_rsp_hdr[27]", "host_rsp_hdr[28]",
  "host_rsp_hdr[29]", "host_rsp_hdr[30]", "host_rsp_hdr[31]",
]
reason = "bits 31 to 19 of the response header are reserved and always zero"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.access_request*", "u_registers.access_ack*"]
reason = "four-phase handshake between the ring node (clk_ring) and the registers (clk_link), one two-flop synchronizer each way"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_write*", "u_ring_node.access_address*", "u_registers.access_read_data*", "u_registers.access_error*"]
reason = "held stable while the request or the acknowledge is high, and taken only on the synchronized strobe"

[[crossing]]
scheme = "reset"
from = ["rst_link_n", "rst_mesh_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset port enters its own domain's two-flop synchronizer and is used as a synchronous reset"

[[crossing]]
scheme = "other"
from = ["rst_link_n", "rst_mesh_n", "rst_ring_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives each domain reset as a timed input"
