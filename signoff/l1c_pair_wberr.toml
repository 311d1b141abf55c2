include = "signoff/l1c_pair.limits.toml"
design = "eco/design.json"
patience = 6

[vars]
variant = "wberr"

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

# Release 1.1 is an ECO on release 1.0's routed database: the patched RTL's netlist is copied into it with every
# existing cell kept in place, and the new cells are placed and routed around them.
[frozen]
start = "build/flow/results/asap7/l1c_pair/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# The cells of the old cones that the patched logic replaces (the ring registers' read data and the mismatch
# output), as the ECO stage lists them in 6_0_function_removed.txt of variant wberr_edit. Every other release cell
# keeps its place.
except = [
          "place14134", "_088860_", "_088802_", "_088794_", "_088789_", "_088784_", "_088778_", "_088770_",
          "_088762_", "_088757_", "_088753_", "_088749_", "_088852_", "_088745_", "_088740_", "_088735_", "_088731_",
          "_088727_", "_088723_", "_088719_", "_088712_", "_088706_", "_088702_", "_088846_", "_088691_", "_106989_",
          "_088840_", "_088836_", "_088832_", "_088828_", "_088821_", "_088816_", "_088808_", "_104413_", "_088859_",
          "_088801_", "_088793_", "_088788_", "_088783_", "_088777_", "_088769_", "place14166", "_088761_",
          "_088756_", "_088752_", "_088748_", "_088851_", "_088744_", "_088739_", "_088734_", "_088730_", "_088726_",
          "_088722_", "_088718_", "_088711_", "_088705_", "_088701_", "_088845_", "_088690_", "_106988_", "_088839_",
          "_088835_", "_088831_", "place12505", "_088827_", "_088820_", "_088815_", "_088807_", "_088853_",
          "_088855_", "_088857_", "_088858_", "_088797_", "_088800_", "_088790_", "_088791_", "_088792_", "_088785_",
          "_088786_", "_088787_", "_088779_", "_088781_", "_088782_", "_088773_", "_088774_", "_088775_", "_088776_",
          "_088764_", "_088767_", "_088768_", "_088758_", "_088760_", "_088754_", "_088755_", "_088750_", "_088751_",
          "_088746_", "_088747_", "_088847_", "_088849_", "_088850_", "_088741_", "_088743_", "_088736_", "_088738_",
          "_088732_", "_088733_", "_088728_", "_088729_", "_088724_", "_088725_", "_088720_", "_088721_", "_088713_",
          "_088717_", "_088707_", "_088710_", "_088703_", "_088704_", "_088697_", "_088700_", "_088841_", "_088843_",
          "_088844_", "_088671_", "_088685_", "_106986_", "_106987_", "_088837_", "_088838_", "_088833_", "_088834_",
          "_088829_", "_088830_", "_088688_", "_088822_", "_088825_", "_088826_", "_088817_", "_088818_", "_088819_",
          "_088812_", "_088813_", "_088814_", "_088803_", "_088805_", "_088806_", "_088854_", "_088842_", "_088798_",
          "_088799_", "place12504", "_088759_", "_088742_", "_088737_", "_088716_", "_088709_", "_088684_",
          "_088687_", "_088823_", "_088824_", "_088810_", "_088811_", "place12793", "_088804_", "_088680_",
          "place12791", "place12792", "_088765_", "_088686_", "_088809_", "_088675_", "_088679_", "_088681_",
          "_088673_"
]
reason = "the ECO removes the gates of the old read-data and mismatch cones, which no longer drive anything"

# Targets of the change, from the patch's cones before the run: 985 cells made and 175 removed by the edit, with
# about a tenth more for the timing ECO stage that follows. The edit routes 1,449 nets again, and the detailed router
# also rips up neighbours: a trial of the edit alone read 2,448 rerouted nets.
[[goal]]
figure = "cells_added"
max = 1100

[[goal]]
figure = "cells_removed"
max = 175

[[goal]]
figure = "nets_rerouted"
max = 3000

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
reason = "four-phase handshake between the ring node and the core-domain registers, each level through l1c_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.command_write", "u_ring.command_data", "u_ring.command_address"]
reason = "the ring node holds the command stable from the rise of its request until the acknowledge returns, and the core domain takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_regs.rdata"]
reason = "the core domain holds the read data stable while its acknowledge is high, and the ring node takes it on the synchronized acknowledge"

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
