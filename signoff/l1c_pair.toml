include = "signoff/l1c_pair.limits.toml"
design = "design.json"
patience = 6

[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/l1c_pair/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/l1c_pair/$variant/6_final.odb"
gds = "build/flow/results/asap7/l1c_pair/$variant/6_final.gds"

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
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

[[allow]]
what = "constant_output"
names = ["axi_*_araddr[0]", "axi_*_araddr[1]", "axi_*_araddr[2]", "axi_*_araddr[3]", "axi_*_araddr[4]", "axi_*_araddr[5]",
         "axi_*_awaddr[0]", "axi_*_awaddr[1]", "axi_*_awaddr[2]", "axi_*_awaddr[3]", "axi_*_awaddr[4]", "axi_*_awaddr[5]"]
reason = "reads and write-backs move whole 64-byte lines, so address bits 5 to 0 are zero"

[[allow]]
what = "constant_output"
names = ["axi_*_arlen", "axi_*_awlen", "axi_*_arsize", "axi_*_awsize", "axi_*_arburst", "axi_*_awburst",
         "axi_*_arcache", "axi_*_awcache", "axi_*_arprot", "axi_*_awprot", "axi_*_arlock", "axi_*_awlock",
         "axi_*_ardomain", "axi_*_awdomain", "axi_*_arbar", "axi_*_awbar", "axi_*_wstrb"]
reason = "fixed AXI and ACE fields, listed as constant outputs in the interface document: four-beat INCR bursts of 16 bytes, full strobes, one cacheable domain, no barriers"

[[allow]]
what = "constant_output"
names = ["axi_*_arid[1]", "axi_*_arid[2]", "axi_*_arid[3]"]
reason = "the read id is the line-buffer entry, and with LINE_BUFFERS = 2 only bit 0 is used"

[[allow]]
what = "constant_output"
names = ["axi_*_arsnoop[0]", "axi_*_arsnoop[1]", "axi_*_arsnoop[3]", "axi_*_awsnoop[0]", "axi_*_awsnoop[1]", "axi_*_awsnoop[2]"]
reason = "only the snoop codes that the cache issues are driven (ReadNotSharedDirty or ReadUnique on AR, WriteBack on AW), and these bits are equal in all of them"

[[allow]]
what = "unread_input"
names = ["ace_*_acaddr[0]", "ace_*_acaddr[1]", "ace_*_acaddr[2]", "ace_*_acaddr[3]", "ace_*_acaddr[4]", "ace_*_acaddr[5]", "core_*_req_addr[0]", "core_*_req_addr[1]", "core_*_req_addr[2]"]
reason = "snoops address whole lines, and core accesses are doubleword aligned, so these address bits are not used"

[[allow]]
what = "unread_input"
names = ["ace_*_acprot"]
reason = "snoop protection is ignored, as the interface document states"

[[allow]]
what = "unread_input"
names = ["axi_*_bresp[0]"]
reason = "OKAY and EXOKAY differ only in bit 0 and both mean success, so only bit 1 of a write response is read"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "port resets, asserted asynchronously and released through l1c_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.u_regs.acknowledge"]
gated_by = ["u_ring_reset.u_second"]
reason = "four-phase handshake between the ring node and the core-domain registers, each level through l1c_sync; the ring reset synchronizer's output clears the request at once, and it is released only after a ring_clk edge has cleared the request flop, so the gate adds no edge of its own"

[[crossing]]
scheme = "reset"
from = ["u_ring_reset.u_second"]
modes = ["func"]
reason = "the ring reset synchronizer's output, which clears the ring request at once; in the core domain it reaches only the first stage of the request's l1c_sync, as the gate of the entry above, so the core domain sees the cleared request two clk edges later like any fall of the request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.command_write", "u_ring.command_data", "u_ring.command_address"]
reason = "the ring node holds the command stable from the rise of its request until the acknowledge returns, and the core domain takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_regs.rdata"]
reason = "the core domain holds the read data stable while its acknowledge is high, and the ring node takes it on the synchronized acknowledge"

[[mutants.keep]]
module = "l1c_reset_sync"
reason = "in Verilator's run of the instrumented netlist, a reset asserted between clock edges does not pass a mutant switch on a kit flop's RESETN until the next clock edge, so the baseline of the ring reset run fails with such a switch off (mutant draws record); the synchronizer is two kit flops whose asynchronous assertion every reset run depends on"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_ring_in", "scan_ring_out"]
stage = "layout"
reason = "flops are swapped for scan flops after floorplan and stitched after global placement by the flow's own scripts; the RTL ties the scan outputs low"

# Scan ports and clock and reset drivers, which the specification's port table leaves to the implementation.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "core_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
