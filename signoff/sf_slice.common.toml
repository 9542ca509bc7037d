[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[power]
mode = "func"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word selects nothing"

[[allow]]
what = "unread_input"
names = ["axi_arprot", "axi_awprot"]
reason = "the interface ignores AXI protection attributes"

[[allow]]
what = "unread_input"
names = [
    "ccix*_rsp*_data[10]", "ccix*_rsp*_data[11]", "ccix*_rsp*_data[12]", "ccix*_rsp*_data[13]", "ccix*_rsp*_data[14]", "ccix*_rsp*_data[15]", "ccix*_rsp*_data[16]",
    "ccix*_rsp*_data[17]", "ccix*_rsp*_data[18]", "ccix*_rsp*_data[19]", "ccix*_rsp*_data[20]", "ccix*_rsp*_data[21]", "ccix*_rsp*_data[22]", "ccix*_rsp*_data[23]",
]
reason = "response bits 23:10 are ignored by the response format"

[[allow]]
what = "unread_input"
names = ["ha_req_data[62]", "ha_req_data[63]"]
reason = "request bits 63:62 are reserved and ignored"
