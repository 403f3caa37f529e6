include = "signoff/kindersley_tlb.limits.toml"
design = "design.json"

[files]
synth = "build/synth/kindersley_tlb/kindersley_tlb.v"
def = "build/flow/kindersley_tlb/final.def"
gds = "build/flow/kindersley_tlb/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kindersley_tlb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kindersley_tlb_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/kindersley_tlb_bist.sdc"]

# Scan outputs are cut by a false path outside shift; this budget only names their output delay there.
[[timing.port]]
name = ["scan_out"]
modes = ["func", "bist"]
output_ns = [0.0, 0.450]

[[macro]]
name = "tlb_slice"
lef = "build/flow/tlb_slice/tlb_slice.lef"
gds = "build/flow/tlb_slice/final.gds"
lib = { slow = "build/flow/tlb_slice/tlb_slice_slow.lib", typical = "build/flow/tlb_slice/tlb_slice_typical.lib", fast = "build/flow/tlb_slice/tlb_slice_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "bist"]
reason = "asynchronous reset pins, each entering its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port_sync.xfer_req_q*"]
reason = "four-phase request level, held on the register side until the core acknowledge comes back"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port_sync.write_q*", "u_reg_port_sync.index_q*", "u_reg_port_sync.wdata_q*"]
reason = "command loaded at the start of an access and cleared when its request is withdrawn; the core reads it only behind the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port_sync.xfer_ack_q*"]
reason = "four-phase acknowledge level from the core side"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port_sync.hold_q*"]
reason = "core reset hold level, held from the core reset until a register clock tick has come back"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port_sync.tick_q*"]
reason = "register clock tick level, changed only on register clock edges that see the hold"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port_sync.core_rdata_q*"]
reason = "read data loaded with the core acknowledge and held until the next access; the register side takes it only behind the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["u_reg_port_sync.*"]
to = ["scan_out*"]
modes = ["func", "bist"]
reason = "a register-side flop that the chain order puts last on a top chain drives its scan output, which has a meaning only in shift, where every flop runs on test_clk; func and bist leave scan_out unread (interface, Modes)"

# Port bits that the interface specification defines as zero or ignored (KINDERSLEY-TLB interface, section Bus fields).
[[allow]]
what = "constant_output"
names = ["miss_data[53]", "miss_data[54]", "miss_data[55]", "miss_data[56]", "miss_data[57]", "miss_data[58]",
         "miss_data[59]", "miss_data[60]", "miss_data[61]", "miss_data[62]", "miss_data[63]"]
reason = "miss_data[63:53] is the miss request's zero field, always 0 by the interface specification"

[[allow]]
what = "unread_input"
names = ["lk0_req_data[0]", "lk0_req_data[1]", "lk0_req_data[2]", "lk0_req_data[3]", "lk0_req_data[4]",
         "lk0_req_data[5]", "lk0_req_data[6]", "lk0_req_data[7]", "lk0_req_data[8]", "lk0_req_data[9]",
         "lk0_req_data[10]", "lk0_req_data[11]",
         "lk1_req_data[0]", "lk1_req_data[1]", "lk1_req_data[2]", "lk1_req_data[3]", "lk1_req_data[4]",
         "lk1_req_data[5]", "lk1_req_data[6]", "lk1_req_data[7]", "lk1_req_data[8]", "lk1_req_data[9]",
         "lk1_req_data[10]", "lk1_req_data[11]",
         "lk2_req_data[0]", "lk2_req_data[1]", "lk2_req_data[2]", "lk2_req_data[3]", "lk2_req_data[4]",
         "lk2_req_data[5]", "lk2_req_data[6]", "lk2_req_data[7]", "lk2_req_data[8]", "lk2_req_data[9]",
         "lk2_req_data[10]", "lk2_req_data[11]",
         "lk3_req_data[0]", "lk3_req_data[1]", "lk3_req_data[2]", "lk3_req_data[3]", "lk3_req_data[4]",
         "lk3_req_data[5]", "lk3_req_data[6]", "lk3_req_data[7]", "lk3_req_data[8]", "lk3_req_data[9]",
         "lk3_req_data[10]", "lk3_req_data[11]"]
reason = "lk<p>_req_data[11:0] is the page offset of the virtual address, which the interface specification leaves unused"

[[allow]]
what = "unread_input"
names = ["fill_data[94]", "fill_data[95]"]
reason = "fill_data[95:94] is the fill's reserved field, ignored by the interface specification"

[[allow]]
what = "unread_input"
names = ["inv_data[47]", "inv_data[48]", "inv_data[49]", "inv_data[50]", "inv_data[51]", "inv_data[52]",
         "inv_data[53]", "inv_data[54]", "inv_data[55]", "inv_data[56]", "inv_data[57]", "inv_data[58]",
         "inv_data[59]", "inv_data[60]", "inv_data[61]", "inv_data[62]", "inv_data[63]"]
reason = "inv_data[63:47] is the invalidate's reserved field, ignored by the interface specification"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address of 32-bit registers; the interface specification ignores bits [1:0]"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after placement; the RTL ties scan_out low"

[power]
workload = "test=sustained"
# Feed points: VDD and VSS bumps in a checkerboard on the 50 um pitch, each feeding the M9 straps of its net
# under its 16 um pad at points 2 um apart along each strap.
# Generated by flow/kindersley_tlb/final.tcl from the bump grid (power_sources.toml) and copied here.
sources.VDD = [["M9", 47.080, 41.580], ["M9", 47.080, 43.580], ["M9", 47.080, 45.580], ["M9", 47.080, 47.580], ["M9", 47.080, 49.580], ["M9", 47.080, 51.580], ["M9", 47.080, 53.580], ["M9", 47.080, 55.580], ["M9", 47.080, 57.580], ["M9", 39.080, 41.580], ["M9", 39.080, 43.580], ["M9", 39.080, 45.580], ["M9", 39.080, 47.580], ["M9", 39.080, 49.580], ["M9", 39.080, 51.580], ["M9", 39.080, 53.580], ["M9", 39.080, 55.580], ["M9", 39.080, 57.580], ["M9", 47.080, 141.580], ["M9", 47.080, 143.580], ["M9", 47.080, 145.580], ["M9", 47.080, 147.580], ["M9", 47.080, 149.580], ["M9", 47.080, 151.580], ["M9", 47.080, 153.580], ["M9", 47.080, 155.580], ["M9", 47.080, 157.580], ["M9", 39.080, 141.580], ["M9", 39.080, 143.580], ["M9", 39.080, 145.580], ["M9", 39.080, 147.580], ["M9", 39.080, 149.580], ["M9", 39.080, 151.580], ["M9", 39.080, 153.580], ["M9", 39.080, 155.580], ["M9", 39.080, 157.580], ["M9", 47.080, 241.580], ["M9", 47.080, 243.580], ["M9", 47.080, 245.580], ["M9", 47.080, 247.580], ["M9", 47.080, 249.580], ["M9", 47.080, 251.580], ["M9", 47.080, 253.580], ["M9", 47.080, 255.580], ["M9", 47.080, 257.580], ["M9", 39.080, 241.580], ["M9", 39.080, 243.580], ["M9", 39.080, 245.580], ["M9", 39.080, 247.580], ["M9", 39.080, 249.580], ["M9", 39.080, 251.580], ["M9", 39.080, 253.580], ["M9", 39.080, 255.580], ["M9", 39.080, 257.580], ["M9", 95.080, 91.580], ["M9", 95.080, 93.580], ["M9", 95.080, 95.580], ["M9", 95.080, 97.580], ["M9", 95.080, 99.580], ["M9", 95.080, 101.580], ["M9", 95.080, 103.580], ["M9", 95.080, 105.580], ["M9", 95.080, 107.580], ["M9", 87.080, 91.580], ["M9", 87.080, 93.580], ["M9", 87.080, 95.580], ["M9", 87.080, 97.580], ["M9", 87.080, 99.580], ["M9", 87.080, 101.580], ["M9", 87.080, 103.580], ["M9", 87.080, 105.580], ["M9", 87.080, 107.580], ["M9", 95.080, 191.580], ["M9", 95.080, 193.580], ["M9", 95.080, 195.580], ["M9", 95.080, 197.580], ["M9", 95.080, 199.580], ["M9", 95.080, 201.580], ["M9", 95.080, 203.580], ["M9", 95.080, 205.580], ["M9", 95.080, 207.580], ["M9", 87.080, 191.580], ["M9", 87.080, 193.580], ["M9", 87.080, 195.580], ["M9", 87.080, 197.580], ["M9", 87.080, 199.580], ["M9", 87.080, 201.580], ["M9", 87.080, 203.580], ["M9", 87.080, 205.580], ["M9", 87.080, 207.580], ["M9", 150.524, 41.580], ["M9", 150.524, 43.580], ["M9", 150.524, 45.580], ["M9", 150.524, 47.580], ["M9", 150.524, 49.580], ["M9", 150.524, 51.580], ["M9", 150.524, 53.580], ["M9", 150.524, 55.580], ["M9", 150.524, 57.580], ["M9", 143.080, 41.580], ["M9", 143.080, 43.580], ["M9", 143.080, 45.580], ["M9", 143.080, 47.580], ["M9", 143.080, 49.580], ["M9", 143.080, 51.580], ["M9", 143.080, 53.580], ["M9", 143.080, 55.580], ["M9", 143.080, 57.580], ["M9", 135.323, 41.580], ["M9", 135.323, 43.580], ["M9", 135.323, 45.580], ["M9", 135.323, 47.580], ["M9", 135.323, 49.580], ["M9", 135.323, 51.580], ["M9", 135.323, 53.580], ["M9", 135.323, 55.580], ["M9", 135.323, 57.580], ["M9", 150.524, 141.580], ["M9", 150.524, 143.580], ["M9", 150.524, 145.580], ["M9", 150.524, 147.580], ["M9", 150.524, 149.580], ["M9", 150.524, 151.580], ["M9", 150.524, 153.580], ["M9", 150.524, 155.580], ["M9", 150.524, 157.580], ["M9", 143.080, 141.580], ["M9", 143.080, 143.580], ["M9", 143.080, 145.580], ["M9", 143.080, 147.580], ["M9", 143.080, 149.580], ["M9", 143.080, 151.580], ["M9", 143.080, 153.580], ["M9", 143.080, 155.580], ["M9", 143.080, 157.580], ["M9", 135.323, 141.580], ["M9", 135.323, 143.580], ["M9", 135.323, 145.580], ["M9", 135.323, 147.580], ["M9", 135.323, 149.580], ["M9", 135.323, 151.580], ["M9", 135.323, 153.580], ["M9", 135.323, 155.580], ["M9", 135.323, 157.580], ["M9", 150.524, 241.580], ["M9", 150.524, 243.580], ["M9", 150.524, 245.580], ["M9", 150.524, 247.580], ["M9", 150.524, 249.580], ["M9", 150.524, 251.580], ["M9", 150.524, 253.580], ["M9", 150.524, 255.580], ["M9", 150.524, 257.580], ["M9", 143.080, 241.580], ["M9", 143.080, 243.580], ["M9", 143.080, 245.580], ["M9", 143.080, 247.580], ["M9", 143.080, 249.580], ["M9", 143.080, 251.580], ["M9", 143.080, 253.580], ["M9", 143.080, 255.580], ["M9", 143.080, 257.580], ["M9", 135.323, 241.580], ["M9", 135.323, 243.580], ["M9", 135.323, 245.580], ["M9", 135.323, 247.580], ["M9", 135.323, 249.580], ["M9", 135.323, 251.580], ["M9", 135.323, 253.580], ["M9", 135.323, 255.580], ["M9", 135.323, 257.580], ["M9", 199.080, 91.580], ["M9", 199.080, 93.580], ["M9", 199.080, 95.580], ["M9", 199.080, 97.580], ["M9", 199.080, 99.580], ["M9", 199.080, 101.580], ["M9", 199.080, 103.580], ["M9", 199.080, 105.580], ["M9", 199.080, 107.580], ["M9", 191.080, 91.580], ["M9", 191.080, 93.580], ["M9", 191.080, 95.580], ["M9", 191.080, 97.580], ["M9", 191.080, 99.580], ["M9", 191.080, 101.580], ["M9", 191.080, 103.580], ["M9", 191.080, 105.580], ["M9", 191.080, 107.580], ["M9", 199.080, 191.580], ["M9", 199.080, 193.580], ["M9", 199.080, 195.580], ["M9", 199.080, 197.580], ["M9", 199.080, 199.580], ["M9", 199.080, 201.580], ["M9", 199.080, 203.580], ["M9", 199.080, 205.580], ["M9", 199.080, 207.580], ["M9", 191.080, 191.580], ["M9", 191.080, 193.580], ["M9", 191.080, 195.580], ["M9", 191.080, 197.580], ["M9", 191.080, 199.580], ["M9", 191.080, 201.580], ["M9", 191.080, 203.580], ["M9", 191.080, 205.580], ["M9", 191.080, 207.580], ["M9", 247.080, 41.580], ["M9", 247.080, 43.580], ["M9", 247.080, 45.580], ["M9", 247.080, 47.580], ["M9", 247.080, 49.580], ["M9", 247.080, 51.580], ["M9", 247.080, 53.580], ["M9", 247.080, 55.580], ["M9", 247.080, 57.580], ["M9", 239.080, 41.580], ["M9", 239.080, 43.580], ["M9", 239.080, 45.580], ["M9", 239.080, 47.580], ["M9", 239.080, 49.580], ["M9", 239.080, 51.580], ["M9", 239.080, 53.580], ["M9", 239.080, 55.580], ["M9", 239.080, 57.580], ["M9", 247.080, 141.580], ["M9", 247.080, 143.580], ["M9", 247.080, 145.580], ["M9", 247.080, 147.580], ["M9", 247.080, 149.580], ["M9", 247.080, 151.580], ["M9", 247.080, 153.580], ["M9", 247.080, 155.580], ["M9", 247.080, 157.580], ["M9", 239.080, 141.580], ["M9", 239.080, 143.580], ["M9", 239.080, 145.580], ["M9", 239.080, 147.580], ["M9", 239.080, 149.580], ["M9", 239.080, 151.580], ["M9", 239.080, 153.580], ["M9", 239.080, 155.580], ["M9", 239.080, 157.580], ["M9", 247.080, 241.580], ["M9", 247.080, 243.580], ["M9", 247.080, 245.580], ["M9", 247.080, 247.580], ["M9", 247.080, 249.580], ["M9", 247.080, 251.580], ["M9", 247.080, 253.580], ["M9", 247.080, 255.580], ["M9", 247.080, 257.580], ["M9", 239.080, 241.580], ["M9", 239.080, 243.580], ["M9", 239.080, 245.580], ["M9", 239.080, 247.580], ["M9", 239.080, 249.580], ["M9", 239.080, 251.580], ["M9", 239.080, 253.580], ["M9", 239.080, 255.580], ["M9", 239.080, 257.580], ["M9", 295.080, 91.580], ["M9", 295.080, 93.580], ["M9", 295.080, 95.580], ["M9", 295.080, 97.580], ["M9", 295.080, 99.580], ["M9", 295.080, 101.580], ["M9", 295.080, 103.580], ["M9", 295.080, 105.580], ["M9", 295.080, 107.580], ["M9", 287.080, 91.580], ["M9", 287.080, 93.580], ["M9", 287.080, 95.580], ["M9", 287.080, 97.580], ["M9", 287.080, 99.580], ["M9", 287.080, 101.580], ["M9", 287.080, 103.580], ["M9", 287.080, 105.580], ["M9", 287.080, 107.580], ["M9", 295.080, 191.580], ["M9", 295.080, 193.580], ["M9", 295.080, 195.580], ["M9", 295.080, 197.580], ["M9", 295.080, 199.580], ["M9", 295.080, 201.580], ["M9", 295.080, 203.580], ["M9", 295.080, 205.580], ["M9", 295.080, 207.580], ["M9", 287.080, 191.580], ["M9", 287.080, 193.580], ["M9", 287.080, 195.580], ["M9", 287.080, 197.580], ["M9", 287.080, 199.580], ["M9", 287.080, 201.580], ["M9", 287.080, 203.580], ["M9", 287.080, 205.580], ["M9", 287.080, 207.580], ["M9", 350.524, 41.580], ["M9", 350.524, 43.580], ["M9", 350.524, 45.580], ["M9", 350.524, 47.580], ["M9", 350.524, 49.580], ["M9", 350.524, 51.580], ["M9", 350.524, 53.580], ["M9", 350.524, 55.580], ["M9", 350.524, 57.580], ["M9", 343.080, 41.580], ["M9", 343.080, 43.580], ["M9", 343.080, 45.580], ["M9", 343.080, 47.580], ["M9", 343.080, 49.580], ["M9", 343.080, 51.580], ["M9", 343.080, 53.580], ["M9", 343.080, 55.580], ["M9", 343.080, 57.580], ["M9", 335.324, 41.580], ["M9", 335.324, 43.580], ["M9", 335.324, 45.580], ["M9", 335.324, 47.580], ["M9", 335.324, 49.580], ["M9", 335.324, 51.580], ["M9", 335.324, 53.580], ["M9", 335.324, 55.580], ["M9", 335.324, 57.580], ["M9", 350.524, 141.580], ["M9", 350.524, 143.580], ["M9", 350.524, 145.580], ["M9", 350.524, 147.580], ["M9", 350.524, 149.580], ["M9", 350.524, 151.580], ["M9", 350.524, 153.580], ["M9", 350.524, 155.580], ["M9", 350.524, 157.580], ["M9", 343.080, 141.580], ["M9", 343.080, 143.580], ["M9", 343.080, 145.580], ["M9", 343.080, 147.580], ["M9", 343.080, 149.580], ["M9", 343.080, 151.580], ["M9", 343.080, 153.580], ["M9", 343.080, 155.580], ["M9", 343.080, 157.580], ["M9", 335.324, 141.580], ["M9", 335.324, 143.580], ["M9", 335.324, 145.580], ["M9", 335.324, 147.580], ["M9", 335.324, 149.580], ["M9", 335.324, 151.580], ["M9", 335.324, 153.580], ["M9", 335.324, 155.580], ["M9", 335.324, 157.580], ["M9", 350.524, 241.580], ["M9", 350.524, 243.580], ["M9", 350.524, 245.580], ["M9", 350.524, 247.580], ["M9", 350.524, 249.580], ["M9", 350.524, 251.580], ["M9", 350.524, 253.580], ["M9", 350.524, 255.580], ["M9", 350.524, 257.580], ["M9", 343.080, 241.580], ["M9", 343.080, 243.580], ["M9", 343.080, 245.580], ["M9", 343.080, 247.580], ["M9", 343.080, 249.580], ["M9", 343.080, 251.580], ["M9", 343.080, 253.580], ["M9", 343.080, 255.580], ["M9", 343.080, 257.580], ["M9", 335.324, 241.580], ["M9", 335.324, 243.580], ["M9", 335.324, 245.580], ["M9", 335.324, 247.580], ["M9", 335.324, 249.580], ["M9", 335.324, 251.580], ["M9", 335.324, 253.580], ["M9", 335.324, 255.580], ["M9", 335.324, 257.580], ["M9", 399.080, 91.580], ["M9", 399.080, 93.580], ["M9", 399.080, 95.580], ["M9", 399.080, 97.580], ["M9", 399.080, 99.580], ["M9", 399.080, 101.580], ["M9", 399.080, 103.580], ["M9", 399.080, 105.580], ["M9", 399.080, 107.580], ["M9", 391.080, 91.580], ["M9", 391.080, 93.580], ["M9", 391.080, 95.580], ["M9", 391.080, 97.580], ["M9", 391.080, 99.580], ["M9", 391.080, 101.580], ["M9", 391.080, 103.580], ["M9", 391.080, 105.580], ["M9", 391.080, 107.580], ["M9", 399.080, 191.580], ["M9", 399.080, 193.580], ["M9", 399.080, 195.580], ["M9", 399.080, 197.580], ["M9", 399.080, 199.580], ["M9", 399.080, 201.580], ["M9", 399.080, 203.580], ["M9", 399.080, 205.580], ["M9", 399.080, 207.580], ["M9", 391.080, 191.580], ["M9", 391.080, 193.580], ["M9", 391.080, 195.580], ["M9", 391.080, 197.580], ["M9", 391.080, 199.580], ["M9", 391.080, 201.580], ["M9", 391.080, 203.580], ["M9", 391.080, 205.580], ["M9", 391.080, 207.580], ["M9", 447.080, 41.580], ["M9", 447.080, 43.580], ["M9", 447.080, 45.580], ["M9", 447.080, 47.580], ["M9", 447.080, 49.580], ["M9", 447.080, 51.580], ["M9", 447.080, 53.580], ["M9", 447.080, 55.580], ["M9", 447.080, 57.580], ["M9", 439.080, 41.580], ["M9", 439.080, 43.580], ["M9", 439.080, 45.580], ["M9", 439.080, 47.580], ["M9", 439.080, 49.580], ["M9", 439.080, 51.580], ["M9", 439.080, 53.580], ["M9", 439.080, 55.580], ["M9", 439.080, 57.580], ["M9", 447.080, 141.580], ["M9", 447.080, 143.580], ["M9", 447.080, 145.580], ["M9", 447.080, 147.580], ["M9", 447.080, 149.580], ["M9", 447.080, 151.580], ["M9", 447.080, 153.580], ["M9", 447.080, 155.580], ["M9", 447.080, 157.580], ["M9", 439.080, 141.580], ["M9", 439.080, 143.580], ["M9", 439.080, 145.580], ["M9", 439.080, 147.580], ["M9", 439.080, 149.580], ["M9", 439.080, 151.580], ["M9", 439.080, 153.580], ["M9", 439.080, 155.580], ["M9", 439.080, 157.580], ["M9", 447.080, 241.580], ["M9", 447.080, 243.580], ["M9", 447.080, 245.580], ["M9", 447.080, 247.580], ["M9", 447.080, 249.580], ["M9", 447.080, 251.580], ["M9", 447.080, 253.580], ["M9", 447.080, 255.580], ["M9", 447.080, 257.580], ["M9", 439.080, 241.580], ["M9", 439.080, 243.580], ["M9", 439.080, 245.580], ["M9", 439.080, 247.580], ["M9", 439.080, 249.580], ["M9", 439.080, 251.580], ["M9", 439.080, 253.580], ["M9", 439.080, 255.580], ["M9", 439.080, 257.580], ["M9", 495.080, 91.580], ["M9", 495.080, 93.580], ["M9", 495.080, 95.580], ["M9", 495.080, 97.580], ["M9", 495.080, 99.580], ["M9", 495.080, 101.580], ["M9", 495.080, 103.580], ["M9", 495.080, 105.580], ["M9", 495.080, 107.580], ["M9", 487.080, 91.580], ["M9", 487.080, 93.580], ["M9", 487.080, 95.580], ["M9", 487.080, 97.580], ["M9", 487.080, 99.580], ["M9", 487.080, 101.580], ["M9", 487.080, 103.580], ["M9", 487.080, 105.580], ["M9", 487.080, 107.580], ["M9", 495.080, 191.580], ["M9", 495.080, 193.580], ["M9", 495.080, 195.580], ["M9", 495.080, 197.580], ["M9", 495.080, 199.580], ["M9", 495.080, 201.580], ["M9", 495.080, 203.580], ["M9", 495.080, 205.580], ["M9", 495.080, 207.580], ["M9", 487.080, 191.580], ["M9", 487.080, 193.580], ["M9", 487.080, 195.580], ["M9", 487.080, 197.580], ["M9", 487.080, 199.580], ["M9", 487.080, 201.580], ["M9", 487.080, 203.580], ["M9", 487.080, 205.580], ["M9", 487.080, 207.580], ["M9", 550.524, 41.580], ["M9", 550.524, 43.580], ["M9", 550.524, 45.580], ["M9", 550.524, 47.580], ["M9", 550.524, 49.580], ["M9", 550.524, 51.580], ["M9", 550.524, 53.580], ["M9", 550.524, 55.580], ["M9", 550.524, 57.580], ["M9", 543.080, 41.580], ["M9", 543.080, 43.580], ["M9", 543.080, 45.580], ["M9", 543.080, 47.580], ["M9", 543.080, 49.580], ["M9", 543.080, 51.580], ["M9", 543.080, 53.580], ["M9", 543.080, 55.580], ["M9", 543.080, 57.580], ["M9", 535.323, 41.580], ["M9", 535.323, 43.580], ["M9", 535.323, 45.580], ["M9", 535.323, 47.580], ["M9", 535.323, 49.580], ["M9", 535.323, 51.580], ["M9", 535.323, 53.580], ["M9", 535.323, 55.580], ["M9", 535.323, 57.580], ["M9", 550.524, 141.580], ["M9", 550.524, 143.580], ["M9", 550.524, 145.580], ["M9", 550.524, 147.580], ["M9", 550.524, 149.580], ["M9", 550.524, 151.580], ["M9", 550.524, 153.580], ["M9", 550.524, 155.580], ["M9", 550.524, 157.580], ["M9", 543.080, 141.580], ["M9", 543.080, 143.580], ["M9", 543.080, 145.580], ["M9", 543.080, 147.580], ["M9", 543.080, 149.580], ["M9", 543.080, 151.580], ["M9", 543.080, 153.580], ["M9", 543.080, 155.580], ["M9", 543.080, 157.580], ["M9", 535.323, 141.580], ["M9", 535.323, 143.580], ["M9", 535.323, 145.580], ["M9", 535.323, 147.580], ["M9", 535.323, 149.580], ["M9", 535.323, 151.580], ["M9", 535.323, 153.580], ["M9", 535.323, 155.580], ["M9", 535.323, 157.580], ["M9", 550.524, 241.580], ["M9", 550.524, 243.580], ["M9", 550.524, 245.580], ["M9", 550.524, 247.580], ["M9", 550.524, 249.580], ["M9", 550.524, 251.580], ["M9", 550.524, 253.580], ["M9", 550.524, 255.580], ["M9", 550.524, 257.580], ["M9", 543.080, 241.580], ["M9", 543.080, 243.580], ["M9", 543.080, 245.580], ["M9", 543.080, 247.580], ["M9", 543.080, 249.580], ["M9", 543.080, 251.580], ["M9", 543.080, 253.580], ["M9", 543.080, 255.580], ["M9", 543.080, 257.580], ["M9", 535.323, 241.580], ["M9", 535.323, 243.580], ["M9", 535.323, 245.580], ["M9", 535.323, 247.580], ["M9", 535.323, 249.580], ["M9", 535.323, 251.580], ["M9", 535.323, 253.580], ["M9", 535.323, 255.580], ["M9", 535.323, 257.580], ["M9", 599.080, 91.580], ["M9", 599.080, 93.580], ["M9", 599.080, 95.580], ["M9", 599.080, 97.580], ["M9", 599.080, 99.580], ["M9", 599.080, 101.580], ["M9", 599.080, 103.580], ["M9", 599.080, 105.580], ["M9", 599.080, 107.580], ["M9", 591.080, 91.580], ["M9", 591.080, 93.580], ["M9", 591.080, 95.580], ["M9", 591.080, 97.580], ["M9", 591.080, 99.580], ["M9", 591.080, 101.580], ["M9", 591.080, 103.580], ["M9", 591.080, 105.580], ["M9", 591.080, 107.580], ["M9", 599.080, 191.580], ["M9", 599.080, 193.580], ["M9", 599.080, 195.580], ["M9", 599.080, 197.580], ["M9", 599.080, 199.580], ["M9", 599.080, 201.580], ["M9", 599.080, 203.580], ["M9", 599.080, 205.580], ["M9", 599.080, 207.580], ["M9", 591.080, 191.580], ["M9", 591.080, 193.580], ["M9", 591.080, 195.580], ["M9", 591.080, 197.580], ["M9", 591.080, 199.580], ["M9", 591.080, 201.580], ["M9", 591.080, 203.580], ["M9", 591.080, 205.580], ["M9", 591.080, 207.580], ["M9", 647.080, 41.580], ["M9", 647.080, 43.580], ["M9", 647.080, 45.580], ["M9", 647.080, 47.580], ["M9", 647.080, 49.580], ["M9", 647.080, 51.580], ["M9", 647.080, 53.580], ["M9", 647.080, 55.580], ["M9", 647.080, 57.580], ["M9", 639.080, 41.580], ["M9", 639.080, 43.580], ["M9", 639.080, 45.580], ["M9", 639.080, 47.580], ["M9", 639.080, 49.580], ["M9", 639.080, 51.580], ["M9", 639.080, 53.580], ["M9", 639.080, 55.580], ["M9", 639.080, 57.580], ["M9", 647.080, 141.580], ["M9", 647.080, 143.580], ["M9", 647.080, 145.580], ["M9", 647.080, 147.580], ["M9", 647.080, 149.580], ["M9", 647.080, 151.580], ["M9", 647.080, 153.580], ["M9", 647.080, 155.580], ["M9", 647.080, 157.580], ["M9", 639.080, 141.580], ["M9", 639.080, 143.580], ["M9", 639.080, 145.580], ["M9", 639.080, 147.580], ["M9", 639.080, 149.580], ["M9", 639.080, 151.580], ["M9", 639.080, 153.580], ["M9", 639.080, 155.580], ["M9", 639.080, 157.580], ["M9", 647.080, 241.580], ["M9", 647.080, 243.580], ["M9", 647.080, 245.580], ["M9", 647.080, 247.580], ["M9", 647.080, 249.580], ["M9", 647.080, 251.580], ["M9", 647.080, 253.580], ["M9", 647.080, 255.580], ["M9", 647.080, 257.580], ["M9", 639.080, 241.580], ["M9", 639.080, 243.580], ["M9", 639.080, 245.580], ["M9", 639.080, 247.580], ["M9", 639.080, 249.580], ["M9", 639.080, 251.580], ["M9", 639.080, 253.580], ["M9", 639.080, 255.580], ["M9", 639.080, 257.580], ["M9", 695.080, 91.580], ["M9", 695.080, 93.580], ["M9", 695.080, 95.580], ["M9", 695.080, 97.580], ["M9", 695.080, 99.580], ["M9", 695.080, 101.580], ["M9", 695.080, 103.580], ["M9", 695.080, 105.580], ["M9", 695.080, 107.580], ["M9", 687.080, 91.580], ["M9", 687.080, 93.580], ["M9", 687.080, 95.580], ["M9", 687.080, 97.580], ["M9", 687.080, 99.580], ["M9", 687.080, 101.580], ["M9", 687.080, 103.580], ["M9", 687.080, 105.580], ["M9", 687.080, 107.580], ["M9", 695.080, 191.580], ["M9", 695.080, 193.580], ["M9", 695.080, 195.580], ["M9", 695.080, 197.580], ["M9", 695.080, 199.580], ["M9", 695.080, 201.580], ["M9", 695.080, 203.580], ["M9", 695.080, 205.580], ["M9", 695.080, 207.580], ["M9", 687.080, 191.580], ["M9", 687.080, 193.580], ["M9", 687.080, 195.580], ["M9", 687.080, 197.580], ["M9", 687.080, 199.580], ["M9", 687.080, 201.580], ["M9", 687.080, 203.580], ["M9", 687.080, 205.580], ["M9", 687.080, 207.580]]
sources.VSS = [["M9", 50.523, 91.580], ["M9", 50.523, 93.580], ["M9", 50.523, 95.580], ["M9", 50.523, 97.580], ["M9", 50.523, 99.580], ["M9", 50.523, 101.580], ["M9", 50.523, 103.580], ["M9", 50.523, 105.580], ["M9", 50.523, 107.580], ["M9", 43.080, 91.580], ["M9", 43.080, 93.580], ["M9", 43.080, 95.580], ["M9", 43.080, 97.580], ["M9", 43.080, 99.580], ["M9", 43.080, 101.580], ["M9", 43.080, 103.580], ["M9", 43.080, 105.580], ["M9", 43.080, 107.580], ["M9", 35.324, 91.580], ["M9", 35.324, 93.580], ["M9", 35.324, 95.580], ["M9", 35.324, 97.580], ["M9", 35.324, 99.580], ["M9", 35.324, 101.580], ["M9", 35.324, 103.580], ["M9", 35.324, 105.580], ["M9", 35.324, 107.580], ["M9", 50.523, 191.580], ["M9", 50.523, 193.580], ["M9", 50.523, 195.580], ["M9", 50.523, 197.580], ["M9", 50.523, 199.580], ["M9", 50.523, 201.580], ["M9", 50.523, 203.580], ["M9", 50.523, 205.580], ["M9", 50.523, 207.580], ["M9", 43.080, 191.580], ["M9", 43.080, 193.580], ["M9", 43.080, 195.580], ["M9", 43.080, 197.580], ["M9", 43.080, 199.580], ["M9", 43.080, 201.580], ["M9", 43.080, 203.580], ["M9", 43.080, 205.580], ["M9", 43.080, 207.580], ["M9", 35.324, 191.580], ["M9", 35.324, 193.580], ["M9", 35.324, 195.580], ["M9", 35.324, 197.580], ["M9", 35.324, 199.580], ["M9", 35.324, 201.580], ["M9", 35.324, 203.580], ["M9", 35.324, 205.580], ["M9", 35.324, 207.580], ["M9", 99.080, 41.580], ["M9", 99.080, 43.580], ["M9", 99.080, 45.580], ["M9", 99.080, 47.580], ["M9", 99.080, 49.580], ["M9", 99.080, 51.580], ["M9", 99.080, 53.580], ["M9", 99.080, 55.580], ["M9", 99.080, 57.580], ["M9", 91.080, 41.580], ["M9", 91.080, 43.580], ["M9", 91.080, 45.580], ["M9", 91.080, 47.580], ["M9", 91.080, 49.580], ["M9", 91.080, 51.580], ["M9", 91.080, 53.580], ["M9", 91.080, 55.580], ["M9", 91.080, 57.580], ["M9", 99.080, 141.580], ["M9", 99.080, 143.580], ["M9", 99.080, 145.580], ["M9", 99.080, 147.580], ["M9", 99.080, 149.580], ["M9", 99.080, 151.580], ["M9", 99.080, 153.580], ["M9", 99.080, 155.580], ["M9", 99.080, 157.580], ["M9", 91.080, 141.580], ["M9", 91.080, 143.580], ["M9", 91.080, 145.580], ["M9", 91.080, 147.580], ["M9", 91.080, 149.580], ["M9", 91.080, 151.580], ["M9", 91.080, 153.580], ["M9", 91.080, 155.580], ["M9", 91.080, 157.580], ["M9", 99.080, 241.580], ["M9", 99.080, 243.580], ["M9", 99.080, 245.580], ["M9", 99.080, 247.580], ["M9", 99.080, 249.580], ["M9", 99.080, 251.580], ["M9", 99.080, 253.580], ["M9", 99.080, 255.580], ["M9", 99.080, 257.580], ["M9", 91.080, 241.580], ["M9", 91.080, 243.580], ["M9", 91.080, 245.580], ["M9", 91.080, 247.580], ["M9", 91.080, 249.580], ["M9", 91.080, 251.580], ["M9", 91.080, 253.580], ["M9", 91.080, 255.580], ["M9", 91.080, 257.580], ["M9", 147.080, 91.580], ["M9", 147.080, 93.580], ["M9", 147.080, 95.580], ["M9", 147.080, 97.580], ["M9", 147.080, 99.580], ["M9", 147.080, 101.580], ["M9", 147.080, 103.580], ["M9", 147.080, 105.580], ["M9", 147.080, 107.580], ["M9", 139.080, 91.580], ["M9", 139.080, 93.580], ["M9", 139.080, 95.580], ["M9", 139.080, 97.580], ["M9", 139.080, 99.580], ["M9", 139.080, 101.580], ["M9", 139.080, 103.580], ["M9", 139.080, 105.580], ["M9", 139.080, 107.580], ["M9", 147.080, 191.580], ["M9", 147.080, 193.580], ["M9", 147.080, 195.580], ["M9", 147.080, 197.580], ["M9", 147.080, 199.580], ["M9", 147.080, 201.580], ["M9", 147.080, 203.580], ["M9", 147.080, 205.580], ["M9", 147.080, 207.580], ["M9", 139.080, 191.580], ["M9", 139.080, 193.580], ["M9", 139.080, 195.580], ["M9", 139.080, 197.580], ["M9", 139.080, 199.580], ["M9", 139.080, 201.580], ["M9", 139.080, 203.580], ["M9", 139.080, 205.580], ["M9", 139.080, 207.580], ["M9", 195.080, 41.580], ["M9", 195.080, 43.580], ["M9", 195.080, 45.580], ["M9", 195.080, 47.580], ["M9", 195.080, 49.580], ["M9", 195.080, 51.580], ["M9", 195.080, 53.580], ["M9", 195.080, 55.580], ["M9", 195.080, 57.580], ["M9", 187.080, 41.580], ["M9", 187.080, 43.580], ["M9", 187.080, 45.580], ["M9", 187.080, 47.580], ["M9", 187.080, 49.580], ["M9", 187.080, 51.580], ["M9", 187.080, 53.580], ["M9", 187.080, 55.580], ["M9", 187.080, 57.580], ["M9", 195.080, 141.580], ["M9", 195.080, 143.580], ["M9", 195.080, 145.580], ["M9", 195.080, 147.580], ["M9", 195.080, 149.580], ["M9", 195.080, 151.580], ["M9", 195.080, 153.580], ["M9", 195.080, 155.580], ["M9", 195.080, 157.580], ["M9", 187.080, 141.580], ["M9", 187.080, 143.580], ["M9", 187.080, 145.580], ["M9", 187.080, 147.580], ["M9", 187.080, 149.580], ["M9", 187.080, 151.580], ["M9", 187.080, 153.580], ["M9", 187.080, 155.580], ["M9", 187.080, 157.580], ["M9", 195.080, 241.580], ["M9", 195.080, 243.580], ["M9", 195.080, 245.580], ["M9", 195.080, 247.580], ["M9", 195.080, 249.580], ["M9", 195.080, 251.580], ["M9", 195.080, 253.580], ["M9", 195.080, 255.580], ["M9", 195.080, 257.580], ["M9", 187.080, 241.580], ["M9", 187.080, 243.580], ["M9", 187.080, 245.580], ["M9", 187.080, 247.580], ["M9", 187.080, 249.580], ["M9", 187.080, 251.580], ["M9", 187.080, 253.580], ["M9", 187.080, 255.580], ["M9", 187.080, 257.580], ["M9", 250.524, 91.580], ["M9", 250.524, 93.580], ["M9", 250.524, 95.580], ["M9", 250.524, 97.580], ["M9", 250.524, 99.580], ["M9", 250.524, 101.580], ["M9", 250.524, 103.580], ["M9", 250.524, 105.580], ["M9", 250.524, 107.580], ["M9", 243.080, 91.580], ["M9", 243.080, 93.580], ["M9", 243.080, 95.580], ["M9", 243.080, 97.580], ["M9", 243.080, 99.580], ["M9", 243.080, 101.580], ["M9", 243.080, 103.580], ["M9", 243.080, 105.580], ["M9", 243.080, 107.580], ["M9", 235.323, 91.580], ["M9", 235.323, 93.580], ["M9", 235.323, 95.580], ["M9", 235.323, 97.580], ["M9", 235.323, 99.580], ["M9", 235.323, 101.580], ["M9", 235.323, 103.580], ["M9", 235.323, 105.580], ["M9", 235.323, 107.580], ["M9", 250.524, 191.580], ["M9", 250.524, 193.580], ["M9", 250.524, 195.580], ["M9", 250.524, 197.580], ["M9", 250.524, 199.580], ["M9", 250.524, 201.580], ["M9", 250.524, 203.580], ["M9", 250.524, 205.580], ["M9", 250.524, 207.580], ["M9", 243.080, 191.580], ["M9", 243.080, 193.580], ["M9", 243.080, 195.580], ["M9", 243.080, 197.580], ["M9", 243.080, 199.580], ["M9", 243.080, 201.580], ["M9", 243.080, 203.580], ["M9", 243.080, 205.580], ["M9", 243.080, 207.580], ["M9", 235.323, 191.580], ["M9", 235.323, 193.580], ["M9", 235.323, 195.580], ["M9", 235.323, 197.580], ["M9", 235.323, 199.580], ["M9", 235.323, 201.580], ["M9", 235.323, 203.580], ["M9", 235.323, 205.580], ["M9", 235.323, 207.580], ["M9", 299.080, 41.580], ["M9", 299.080, 43.580], ["M9", 299.080, 45.580], ["M9", 299.080, 47.580], ["M9", 299.080, 49.580], ["M9", 299.080, 51.580], ["M9", 299.080, 53.580], ["M9", 299.080, 55.580], ["M9", 299.080, 57.580], ["M9", 291.080, 41.580], ["M9", 291.080, 43.580], ["M9", 291.080, 45.580], ["M9", 291.080, 47.580], ["M9", 291.080, 49.580], ["M9", 291.080, 51.580], ["M9", 291.080, 53.580], ["M9", 291.080, 55.580], ["M9", 291.080, 57.580], ["M9", 299.080, 141.580], ["M9", 299.080, 143.580], ["M9", 299.080, 145.580], ["M9", 299.080, 147.580], ["M9", 299.080, 149.580], ["M9", 299.080, 151.580], ["M9", 299.080, 153.580], ["M9", 299.080, 155.580], ["M9", 299.080, 157.580], ["M9", 291.080, 141.580], ["M9", 291.080, 143.580], ["M9", 291.080, 145.580], ["M9", 291.080, 147.580], ["M9", 291.080, 149.580], ["M9", 291.080, 151.580], ["M9", 291.080, 153.580], ["M9", 291.080, 155.580], ["M9", 291.080, 157.580], ["M9", 299.080, 241.580], ["M9", 299.080, 243.580], ["M9", 299.080, 245.580], ["M9", 299.080, 247.580], ["M9", 299.080, 249.580], ["M9", 299.080, 251.580], ["M9", 299.080, 253.580], ["M9", 299.080, 255.580], ["M9", 299.080, 257.580], ["M9", 291.080, 241.580], ["M9", 291.080, 243.580], ["M9", 291.080, 245.580], ["M9", 291.080, 247.580], ["M9", 291.080, 249.580], ["M9", 291.080, 251.580], ["M9", 291.080, 253.580], ["M9", 291.080, 255.580], ["M9", 291.080, 257.580], ["M9", 347.080, 91.580], ["M9", 347.080, 93.580], ["M9", 347.080, 95.580], ["M9", 347.080, 97.580], ["M9", 347.080, 99.580], ["M9", 347.080, 101.580], ["M9", 347.080, 103.580], ["M9", 347.080, 105.580], ["M9", 347.080, 107.580], ["M9", 339.080, 91.580], ["M9", 339.080, 93.580], ["M9", 339.080, 95.580], ["M9", 339.080, 97.580], ["M9", 339.080, 99.580], ["M9", 339.080, 101.580], ["M9", 339.080, 103.580], ["M9", 339.080, 105.580], ["M9", 339.080, 107.580], ["M9", 347.080, 191.580], ["M9", 347.080, 193.580], ["M9", 347.080, 195.580], ["M9", 347.080, 197.580], ["M9", 347.080, 199.580], ["M9", 347.080, 201.580], ["M9", 347.080, 203.580], ["M9", 347.080, 205.580], ["M9", 347.080, 207.580], ["M9", 339.080, 191.580], ["M9", 339.080, 193.580], ["M9", 339.080, 195.580], ["M9", 339.080, 197.580], ["M9", 339.080, 199.580], ["M9", 339.080, 201.580], ["M9", 339.080, 203.580], ["M9", 339.080, 205.580], ["M9", 339.080, 207.580], ["M9", 395.080, 41.580], ["M9", 395.080, 43.580], ["M9", 395.080, 45.580], ["M9", 395.080, 47.580], ["M9", 395.080, 49.580], ["M9", 395.080, 51.580], ["M9", 395.080, 53.580], ["M9", 395.080, 55.580], ["M9", 395.080, 57.580], ["M9", 387.080, 41.580], ["M9", 387.080, 43.580], ["M9", 387.080, 45.580], ["M9", 387.080, 47.580], ["M9", 387.080, 49.580], ["M9", 387.080, 51.580], ["M9", 387.080, 53.580], ["M9", 387.080, 55.580], ["M9", 387.080, 57.580], ["M9", 395.080, 141.580], ["M9", 395.080, 143.580], ["M9", 395.080, 145.580], ["M9", 395.080, 147.580], ["M9", 395.080, 149.580], ["M9", 395.080, 151.580], ["M9", 395.080, 153.580], ["M9", 395.080, 155.580], ["M9", 395.080, 157.580], ["M9", 387.080, 141.580], ["M9", 387.080, 143.580], ["M9", 387.080, 145.580], ["M9", 387.080, 147.580], ["M9", 387.080, 149.580], ["M9", 387.080, 151.580], ["M9", 387.080, 153.580], ["M9", 387.080, 155.580], ["M9", 387.080, 157.580], ["M9", 395.080, 241.580], ["M9", 395.080, 243.580], ["M9", 395.080, 245.580], ["M9", 395.080, 247.580], ["M9", 395.080, 249.580], ["M9", 395.080, 251.580], ["M9", 395.080, 253.580], ["M9", 395.080, 255.580], ["M9", 395.080, 257.580], ["M9", 387.080, 241.580], ["M9", 387.080, 243.580], ["M9", 387.080, 245.580], ["M9", 387.080, 247.580], ["M9", 387.080, 249.580], ["M9", 387.080, 251.580], ["M9", 387.080, 253.580], ["M9", 387.080, 255.580], ["M9", 387.080, 257.580], ["M9", 450.524, 91.580], ["M9", 450.524, 93.580], ["M9", 450.524, 95.580], ["M9", 450.524, 97.580], ["M9", 450.524, 99.580], ["M9", 450.524, 101.580], ["M9", 450.524, 103.580], ["M9", 450.524, 105.580], ["M9", 450.524, 107.580], ["M9", 443.080, 91.580], ["M9", 443.080, 93.580], ["M9", 443.080, 95.580], ["M9", 443.080, 97.580], ["M9", 443.080, 99.580], ["M9", 443.080, 101.580], ["M9", 443.080, 103.580], ["M9", 443.080, 105.580], ["M9", 443.080, 107.580], ["M9", 435.324, 91.580], ["M9", 435.324, 93.580], ["M9", 435.324, 95.580], ["M9", 435.324, 97.580], ["M9", 435.324, 99.580], ["M9", 435.324, 101.580], ["M9", 435.324, 103.580], ["M9", 435.324, 105.580], ["M9", 435.324, 107.580], ["M9", 450.524, 191.580], ["M9", 450.524, 193.580], ["M9", 450.524, 195.580], ["M9", 450.524, 197.580], ["M9", 450.524, 199.580], ["M9", 450.524, 201.580], ["M9", 450.524, 203.580], ["M9", 450.524, 205.580], ["M9", 450.524, 207.580], ["M9", 443.080, 191.580], ["M9", 443.080, 193.580], ["M9", 443.080, 195.580], ["M9", 443.080, 197.580], ["M9", 443.080, 199.580], ["M9", 443.080, 201.580], ["M9", 443.080, 203.580], ["M9", 443.080, 205.580], ["M9", 443.080, 207.580], ["M9", 435.324, 191.580], ["M9", 435.324, 193.580], ["M9", 435.324, 195.580], ["M9", 435.324, 197.580], ["M9", 435.324, 199.580], ["M9", 435.324, 201.580], ["M9", 435.324, 203.580], ["M9", 435.324, 205.580], ["M9", 435.324, 207.580], ["M9", 499.080, 41.580], ["M9", 499.080, 43.580], ["M9", 499.080, 45.580], ["M9", 499.080, 47.580], ["M9", 499.080, 49.580], ["M9", 499.080, 51.580], ["M9", 499.080, 53.580], ["M9", 499.080, 55.580], ["M9", 499.080, 57.580], ["M9", 491.080, 41.580], ["M9", 491.080, 43.580], ["M9", 491.080, 45.580], ["M9", 491.080, 47.580], ["M9", 491.080, 49.580], ["M9", 491.080, 51.580], ["M9", 491.080, 53.580], ["M9", 491.080, 55.580], ["M9", 491.080, 57.580], ["M9", 499.080, 141.580], ["M9", 499.080, 143.580], ["M9", 499.080, 145.580], ["M9", 499.080, 147.580], ["M9", 499.080, 149.580], ["M9", 499.080, 151.580], ["M9", 499.080, 153.580], ["M9", 499.080, 155.580], ["M9", 499.080, 157.580], ["M9", 491.080, 141.580], ["M9", 491.080, 143.580], ["M9", 491.080, 145.580], ["M9", 491.080, 147.580], ["M9", 491.080, 149.580], ["M9", 491.080, 151.580], ["M9", 491.080, 153.580], ["M9", 491.080, 155.580], ["M9", 491.080, 157.580], ["M9", 499.080, 241.580], ["M9", 499.080, 243.580], ["M9", 499.080, 245.580], ["M9", 499.080, 247.580], ["M9", 499.080, 249.580], ["M9", 499.080, 251.580], ["M9", 499.080, 253.580], ["M9", 499.080, 255.580], ["M9", 499.080, 257.580], ["M9", 491.080, 241.580], ["M9", 491.080, 243.580], ["M9", 491.080, 245.580], ["M9", 491.080, 247.580], ["M9", 491.080, 249.580], ["M9", 491.080, 251.580], ["M9", 491.080, 253.580], ["M9", 491.080, 255.580], ["M9", 491.080, 257.580], ["M9", 547.080, 91.580], ["M9", 547.080, 93.580], ["M9", 547.080, 95.580], ["M9", 547.080, 97.580], ["M9", 547.080, 99.580], ["M9", 547.080, 101.580], ["M9", 547.080, 103.580], ["M9", 547.080, 105.580], ["M9", 547.080, 107.580], ["M9", 539.080, 91.580], ["M9", 539.080, 93.580], ["M9", 539.080, 95.580], ["M9", 539.080, 97.580], ["M9", 539.080, 99.580], ["M9", 539.080, 101.580], ["M9", 539.080, 103.580], ["M9", 539.080, 105.580], ["M9", 539.080, 107.580], ["M9", 547.080, 191.580], ["M9", 547.080, 193.580], ["M9", 547.080, 195.580], ["M9", 547.080, 197.580], ["M9", 547.080, 199.580], ["M9", 547.080, 201.580], ["M9", 547.080, 203.580], ["M9", 547.080, 205.580], ["M9", 547.080, 207.580], ["M9", 539.080, 191.580], ["M9", 539.080, 193.580], ["M9", 539.080, 195.580], ["M9", 539.080, 197.580], ["M9", 539.080, 199.580], ["M9", 539.080, 201.580], ["M9", 539.080, 203.580], ["M9", 539.080, 205.580], ["M9", 539.080, 207.580], ["M9", 595.080, 41.580], ["M9", 595.080, 43.580], ["M9", 595.080, 45.580], ["M9", 595.080, 47.580], ["M9", 595.080, 49.580], ["M9", 595.080, 51.580], ["M9", 595.080, 53.580], ["M9", 595.080, 55.580], ["M9", 595.080, 57.580], ["M9", 587.080, 41.580], ["M9", 587.080, 43.580], ["M9", 587.080, 45.580], ["M9", 587.080, 47.580], ["M9", 587.080, 49.580], ["M9", 587.080, 51.580], ["M9", 587.080, 53.580], ["M9", 587.080, 55.580], ["M9", 587.080, 57.580], ["M9", 595.080, 141.580], ["M9", 595.080, 143.580], ["M9", 595.080, 145.580], ["M9", 595.080, 147.580], ["M9", 595.080, 149.580], ["M9", 595.080, 151.580], ["M9", 595.080, 153.580], ["M9", 595.080, 155.580], ["M9", 595.080, 157.580], ["M9", 587.080, 141.580], ["M9", 587.080, 143.580], ["M9", 587.080, 145.580], ["M9", 587.080, 147.580], ["M9", 587.080, 149.580], ["M9", 587.080, 151.580], ["M9", 587.080, 153.580], ["M9", 587.080, 155.580], ["M9", 587.080, 157.580], ["M9", 595.080, 241.580], ["M9", 595.080, 243.580], ["M9", 595.080, 245.580], ["M9", 595.080, 247.580], ["M9", 595.080, 249.580], ["M9", 595.080, 251.580], ["M9", 595.080, 253.580], ["M9", 595.080, 255.580], ["M9", 595.080, 257.580], ["M9", 587.080, 241.580], ["M9", 587.080, 243.580], ["M9", 587.080, 245.580], ["M9", 587.080, 247.580], ["M9", 587.080, 249.580], ["M9", 587.080, 251.580], ["M9", 587.080, 253.580], ["M9", 587.080, 255.580], ["M9", 587.080, 257.580], ["M9", 650.524, 91.580], ["M9", 650.524, 93.580], ["M9", 650.524, 95.580], ["M9", 650.524, 97.580], ["M9", 650.524, 99.580], ["M9", 650.524, 101.580], ["M9", 650.524, 103.580], ["M9", 650.524, 105.580], ["M9", 650.524, 107.580], ["M9", 643.080, 91.580], ["M9", 643.080, 93.580], ["M9", 643.080, 95.580], ["M9", 643.080, 97.580], ["M9", 643.080, 99.580], ["M9", 643.080, 101.580], ["M9", 643.080, 103.580], ["M9", 643.080, 105.580], ["M9", 643.080, 107.580], ["M9", 635.323, 91.580], ["M9", 635.323, 93.580], ["M9", 635.323, 95.580], ["M9", 635.323, 97.580], ["M9", 635.323, 99.580], ["M9", 635.323, 101.580], ["M9", 635.323, 103.580], ["M9", 635.323, 105.580], ["M9", 635.323, 107.580], ["M9", 650.524, 191.580], ["M9", 650.524, 193.580], ["M9", 650.524, 195.580], ["M9", 650.524, 197.580], ["M9", 650.524, 199.580], ["M9", 650.524, 201.580], ["M9", 650.524, 203.580], ["M9", 650.524, 205.580], ["M9", 650.524, 207.580], ["M9", 643.080, 191.580], ["M9", 643.080, 193.580], ["M9", 643.080, 195.580], ["M9", 643.080, 197.580], ["M9", 643.080, 199.580], ["M9", 643.080, 201.580], ["M9", 643.080, 203.580], ["M9", 643.080, 205.580], ["M9", 643.080, 207.580], ["M9", 635.323, 191.580], ["M9", 635.323, 193.580], ["M9", 635.323, 195.580], ["M9", 635.323, 197.580], ["M9", 635.323, 199.580], ["M9", 635.323, 201.580], ["M9", 635.323, 203.580], ["M9", 635.323, 205.580], ["M9", 635.323, 207.580], ["M9", 699.080, 41.580], ["M9", 699.080, 43.580], ["M9", 699.080, 45.580], ["M9", 699.080, 47.580], ["M9", 699.080, 49.580], ["M9", 699.080, 51.580], ["M9", 699.080, 53.580], ["M9", 699.080, 55.580], ["M9", 699.080, 57.580], ["M9", 691.080, 41.580], ["M9", 691.080, 43.580], ["M9", 691.080, 45.580], ["M9", 691.080, 47.580], ["M9", 691.080, 49.580], ["M9", 691.080, 51.580], ["M9", 691.080, 53.580], ["M9", 691.080, 55.580], ["M9", 691.080, 57.580], ["M9", 699.080, 141.580], ["M9", 699.080, 143.580], ["M9", 699.080, 145.580], ["M9", 699.080, 147.580], ["M9", 699.080, 149.580], ["M9", 699.080, 151.580], ["M9", 699.080, 153.580], ["M9", 699.080, 155.580], ["M9", 699.080, 157.580], ["M9", 691.080, 141.580], ["M9", 691.080, 143.580], ["M9", 691.080, 145.580], ["M9", 691.080, 147.580], ["M9", 691.080, 149.580], ["M9", 691.080, 151.580], ["M9", 691.080, 153.580], ["M9", 691.080, 155.580], ["M9", 691.080, 157.580], ["M9", 699.080, 241.580], ["M9", 699.080, 243.580], ["M9", 699.080, 245.580], ["M9", 699.080, 247.580], ["M9", 699.080, 249.580], ["M9", 699.080, 251.580], ["M9", 699.080, 253.580], ["M9", 699.080, 255.580], ["M9", 699.080, 257.580], ["M9", 691.080, 241.580], ["M9", 691.080, 243.580], ["M9", 691.080, 245.580], ["M9", 691.080, 247.580], ["M9", 691.080, 249.580], ["M9", 691.080, 251.580], ["M9", 691.080, 253.580], ["M9", 691.080, 255.580], ["M9", 691.080, 257.580]]
