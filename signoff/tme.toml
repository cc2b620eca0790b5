include = ["signoff/tme.limits.toml", "signoff/tme.bumps.toml"]
design = "design.json"
# A flat block of 170,000 instances: every tool gets four times its usual time-out.
patience = 4

[files]
synth = "build/flow/results/asap7/tme/base/1_2_yosys.v"
odb = "build/flow/results/asap7/tme/base/6_final.odb"
gds = "build/flow/results/asap7/tme/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after global placement"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_awid", "m_axi_awlen", "m_axi_awsize",
         "m_axi_awburst", "m_axi_wstrb", "m_axi_wlast",
         "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]",
         "m_axi_araddr[5]", "m_axi_araddr[6]",
         "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]",
         "m_axi_awaddr[5]", "m_axi_awaddr[6]"]
reason = "fixed AXI fields: two-beat 64-byte INCR reads of 128-byte blocks, and single 8-byte link-word writes with one fixed ID at byte 120 of a block"

[[allow]]
what = "constant_output"
names = ["m_axi_wdata[4]", "m_axi_wdata[5]", "m_axi_wdata[6]", "m_axi_wdata[68]", "m_axi_wdata[69]", "m_axi_wdata[70]",
         "m_axi_wdata[132]", "m_axi_wdata[133]", "m_axi_wdata[134]", "m_axi_wdata[196]", "m_axi_wdata[197]",
         "m_axi_wdata[198]", "m_axi_wdata[260]", "m_axi_wdata[261]", "m_axi_wdata[262]", "m_axi_wdata[324]",
         "m_axi_wdata[325]", "m_axi_wdata[326]", "m_axi_wdata[388]", "m_axi_wdata[389]", "m_axi_wdata[390]",
         "m_axi_wdata[452]", "m_axi_wdata[453]", "m_axi_wdata[454]"]
reason = "bits 6:4 of the link word are reserved and written as zero (TME interface note, Link word), in each of the eight lanes that carry the word"

[[allow]]
what = "unread_input"
names = ["m_axi_bid[0]", "m_axi_bid[1]", "m_axi_bid[2]", "m_axi_bid[3]", "m_axi_bid[4]"]
reason = "every link-word write uses ID 0 and responses come back in order, so the response ID carries nothing"

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "each reset input reaches only the two two-flop chains of its reset bridge, one for the domain reset and one for the handshake outputs"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset bridges, so the tester drives each domain's reset directly at the shift clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.core_reset_request", "u_host.core_reset_acknowledge", "u_host.host_reset_request", "u_host.host_reset_acknowledge"]
reason = "four-phase reset handshake between the domains, in which each level changes only after the other side's synchronised answer"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_*_fifo.write_gray", "u_host.u_*_fifo.read_gray"]
gated_by = ["u_host.core_crossing_reset", "u_host.host_crossing_reset"]
reason = "Gray-coded pointers of the four crossing FIFOs, with one bit changing per push or pop. Each FIFO end's synchronisers are cleared by that end's crossing reset, which the reset handshake orders."

[[crossing]]
scheme = "qualified"
from = ["u_host.u_*_fifo.storage"]
reason = "FIFO words are read only below the synchronised write pointer, so a word is stable for at least two cycles of the reading clock before it is used"

[[goal]]
figure = "bench_second_slot_cycles_per_arrival"
max = 2.5
