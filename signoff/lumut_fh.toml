include = "signoff/lumut_fh.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/lumut_fh/banks20/1_2_yosys.v"
odb = "build/flow/results/asap7/lumut_fh/banks20/6_final.odb"
gds = "build/flow/results/asap7/lumut_fh/banks20/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the macros' own simulation models write the whole word
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.sv"]

[power]
workload = "test=workload"
# 16 um flip-chip bumps over the M9 straps, each rail's 60 x 50 um apart, the
# columns alternating every 30 um; three points 6 um apart under each bump
sources.VDD = [
  ["M9", 55.08, 29.0], ["M9", 55.08, 35.0], ["M9", 55.08, 41.0], ["M9", 55.08, 79.0], ["M9", 55.08, 85.0], ["M9", 55.08, 91.0],
  ["M9", 55.08, 129.0], ["M9", 55.08, 135.0], ["M9", 55.08, 141.0], ["M9", 55.08, 179.0], ["M9", 55.08, 185.0], ["M9", 55.08, 191.0],
  ["M9", 55.08, 229.0], ["M9", 55.08, 235.0], ["M9", 55.08, 241.0], ["M9", 55.08, 279.0], ["M9", 55.08, 285.0], ["M9", 55.08, 291.0],
  ["M9", 55.08, 329.0], ["M9", 55.08, 335.0], ["M9", 55.08, 341.0], ["M9", 115.08, 29.0], ["M9", 115.08, 35.0], ["M9", 115.08, 41.0],
  ["M9", 115.08, 79.0], ["M9", 115.08, 85.0], ["M9", 115.08, 91.0], ["M9", 115.08, 129.0], ["M9", 115.08, 135.0], ["M9", 115.08, 141.0],
  ["M9", 115.08, 179.0], ["M9", 115.08, 185.0], ["M9", 115.08, 191.0], ["M9", 115.08, 229.0], ["M9", 115.08, 235.0], ["M9", 115.08, 241.0],
  ["M9", 115.08, 279.0], ["M9", 115.08, 285.0], ["M9", 115.08, 291.0], ["M9", 115.08, 329.0], ["M9", 115.08, 335.0], ["M9", 115.08, 341.0],
  ["M9", 175.08, 29.0], ["M9", 175.08, 35.0], ["M9", 175.08, 41.0], ["M9", 175.08, 79.0], ["M9", 175.08, 85.0], ["M9", 175.08, 91.0],
  ["M9", 175.08, 129.0], ["M9", 175.08, 135.0], ["M9", 175.08, 141.0], ["M9", 175.08, 179.0], ["M9", 175.08, 185.0], ["M9", 175.08, 191.0],
  ["M9", 175.08, 229.0], ["M9", 175.08, 235.0], ["M9", 175.08, 241.0], ["M9", 175.08, 279.0], ["M9", 175.08, 285.0], ["M9", 175.08, 291.0],
  ["M9", 175.08, 329.0], ["M9", 175.08, 335.0], ["M9", 175.08, 341.0], ["M9", 235.08, 29.0], ["M9", 235.08, 35.0], ["M9", 235.08, 41.0],
  ["M9", 235.08, 79.0], ["M9", 235.08, 85.0], ["M9", 235.08, 91.0], ["M9", 235.08, 129.0], ["M9", 235.08, 135.0], ["M9", 235.08, 141.0],
  ["M9", 235.08, 179.0], ["M9", 235.08, 185.0], ["M9", 235.08, 191.0], ["M9", 235.08, 229.0], ["M9", 235.08, 235.0], ["M9", 235.08, 241.0],
  ["M9", 235.08, 279.0], ["M9", 235.08, 285.0], ["M9", 235.08, 291.0], ["M9", 235.08, 329.0], ["M9", 235.08, 335.0], ["M9", 235.08, 341.0],
  ["M9", 295.08, 29.0], ["M9", 295.08, 35.0], ["M9", 295.08, 41.0], ["M9", 295.08, 79.0], ["M9", 295.08, 85.0], ["M9", 295.08, 91.0],
  ["M9", 295.08, 129.0], ["M9", 295.08, 135.0], ["M9", 295.08, 141.0], ["M9", 295.08, 179.0], ["M9", 295.08, 185.0], ["M9", 295.08, 191.0],
  ["M9", 295.08, 229.0], ["M9", 295.08, 235.0], ["M9", 295.08, 241.0], ["M9", 295.08, 279.0], ["M9", 295.08, 285.0], ["M9", 295.08, 291.0],
  ["M9", 295.08, 329.0], ["M9", 295.08, 335.0], ["M9", 295.08, 341.0], ["M9", 355.08, 29.0], ["M9", 355.08, 35.0], ["M9", 355.08, 41.0],
  ["M9", 355.08, 79.0], ["M9", 355.08, 85.0], ["M9", 355.08, 91.0], ["M9", 355.08, 129.0], ["M9", 355.08, 135.0], ["M9", 355.08, 141.0],
  ["M9", 355.08, 179.0], ["M9", 355.08, 185.0], ["M9", 355.08, 191.0], ["M9", 355.08, 229.0], ["M9", 355.08, 235.0], ["M9", 355.08, 241.0],
  ["M9", 355.08, 279.0], ["M9", 355.08, 285.0], ["M9", 355.08, 291.0], ["M9", 355.08, 329.0], ["M9", 355.08, 335.0], ["M9", 355.08, 341.0],
]
sources.VSS = [
  ["M9", 25.08, 29.0], ["M9", 25.08, 35.0], ["M9", 25.08, 41.0], ["M9", 25.08, 79.0], ["M9", 25.08, 85.0], ["M9", 25.08, 91.0],
  ["M9", 25.08, 129.0], ["M9", 25.08, 135.0], ["M9", 25.08, 141.0], ["M9", 25.08, 179.0], ["M9", 25.08, 185.0], ["M9", 25.08, 191.0],
  ["M9", 25.08, 229.0], ["M9", 25.08, 235.0], ["M9", 25.08, 241.0], ["M9", 25.08, 279.0], ["M9", 25.08, 285.0], ["M9", 25.08, 291.0],
  ["M9", 25.08, 329.0], ["M9", 25.08, 335.0], ["M9", 25.08, 341.0], ["M9", 85.08, 29.0], ["M9", 85.08, 35.0], ["M9", 85.08, 41.0],
  ["M9", 85.08, 79.0], ["M9", 85.08, 85.0], ["M9", 85.08, 91.0], ["M9", 85.08, 129.0], ["M9", 85.08, 135.0], ["M9", 85.08, 141.0],
  ["M9", 85.08, 179.0], ["M9", 85.08, 185.0], ["M9", 85.08, 191.0], ["M9", 85.08, 229.0], ["M9", 85.08, 235.0], ["M9", 85.08, 241.0],
  ["M9", 85.08, 279.0], ["M9", 85.08, 285.0], ["M9", 85.08, 291.0], ["M9", 85.08, 329.0], ["M9", 85.08, 335.0], ["M9", 85.08, 341.0],
  ["M9", 145.08, 29.0], ["M9", 145.08, 35.0], ["M9", 145.08, 41.0], ["M9", 145.08, 79.0], ["M9", 145.08, 85.0], ["M9", 145.08, 91.0],
  ["M9", 145.08, 129.0], ["M9", 145.08, 135.0], ["M9", 145.08, 141.0], ["M9", 145.08, 179.0], ["M9", 145.08, 185.0], ["M9", 145.08, 191.0],
  ["M9", 145.08, 229.0], ["M9", 145.08, 235.0], ["M9", 145.08, 241.0], ["M9", 145.08, 279.0], ["M9", 145.08, 285.0], ["M9", 145.08, 291.0],
  ["M9", 145.08, 329.0], ["M9", 145.08, 335.0], ["M9", 145.08, 341.0], ["M9", 205.08, 29.0], ["M9", 205.08, 35.0], ["M9", 205.08, 41.0],
  ["M9", 205.08, 79.0], ["M9", 205.08, 85.0], ["M9", 205.08, 91.0], ["M9", 205.08, 129.0], ["M9", 205.08, 135.0], ["M9", 205.08, 141.0],
  ["M9", 205.08, 179.0], ["M9", 205.08, 185.0], ["M9", 205.08, 191.0], ["M9", 205.08, 229.0], ["M9", 205.08, 235.0], ["M9", 205.08, 241.0],
  ["M9", 205.08, 279.0], ["M9", 205.08, 285.0], ["M9", 205.08, 291.0], ["M9", 205.08, 329.0], ["M9", 205.08, 335.0], ["M9", 205.08, 341.0],
  ["M9", 265.08, 29.0], ["M9", 265.08, 35.0], ["M9", 265.08, 41.0], ["M9", 265.08, 79.0], ["M9", 265.08, 85.0], ["M9", 265.08, 91.0],
  ["M9", 265.08, 129.0], ["M9", 265.08, 135.0], ["M9", 265.08, 141.0], ["M9", 265.08, 179.0], ["M9", 265.08, 185.0], ["M9", 265.08, 191.0],
  ["M9", 265.08, 229.0], ["M9", 265.08, 235.0], ["M9", 265.08, 241.0], ["M9", 265.08, 279.0], ["M9", 265.08, 285.0], ["M9", 265.08, 291.0],
  ["M9", 265.08, 329.0], ["M9", 265.08, 335.0], ["M9", 265.08, 341.0], ["M9", 325.08, 29.0], ["M9", 325.08, 35.0], ["M9", 325.08, 41.0],
  ["M9", 325.08, 79.0], ["M9", 325.08, 85.0], ["M9", 325.08, 91.0], ["M9", 325.08, 129.0], ["M9", 325.08, 135.0], ["M9", 325.08, 141.0],
  ["M9", 325.08, 179.0], ["M9", 325.08, 185.0], ["M9", 325.08, 191.0], ["M9", 325.08, 229.0], ["M9", 325.08, 235.0], ["M9", 325.08, 241.0],
  ["M9", 325.08, 279.0], ["M9", 325.08, 285.0], ["M9", 325.08, 291.0], ["M9", 325.08, 329.0], ["M9", 325.08, 335.0], ["M9", 325.08, 341.0],
  ["M9", 385.08, 29.0], ["M9", 385.08, 35.0], ["M9", 385.08, 41.0], ["M9", 385.08, 79.0], ["M9", 385.08, 85.0], ["M9", 385.08, 91.0],
  ["M9", 385.08, 129.0], ["M9", 385.08, 135.0], ["M9", 385.08, 141.0], ["M9", 385.08, 179.0], ["M9", 385.08, 185.0], ["M9", 385.08, 191.0],
  ["M9", 385.08, 229.0], ["M9", 385.08, 235.0], ["M9", 385.08, 241.0], ["M9", 385.08, 279.0], ["M9", 385.08, 285.0], ["M9", 385.08, 291.0],
  ["M9", 385.08, 329.0], ["M9", 385.08, 335.0], ["M9", 385.08, 341.0],
]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, and the scan outputs are tied low in the RTL"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "the slave treats every beat of a burst as a single transfer, and protection and locking do not apply to its registers"

# Clock-domain crossings of the AHB bridge (specification, section AHB bridge and
# registers): a four-phase level handshake with held address and data
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.bridge_request", "u_regs.bridge_acknowledge", "u_book.ready"]
reason = "the bridge's request and acknowledge levels and the core's ready level, each through a two-flop synchronizer into the other clock's domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.sync_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously into the two-flop synchronizer, which releases it on core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.bridge_address", "u_ahb_slave.bridge_write", "u_ahb_slave.bridge_write_data"]
reason = "held by the AHB slave from the request's rise until the acknowledge; the core reads them only once the synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bridge_read_data", "u_regs.bridge_error"]
reason = "loaded by the core no later than the acknowledge's rise and held, across a core reset too, until the core sees the request fall; the AHB slave reads them only once its synchronized acknowledge has risen, and not after its request falls"

# Constant and unread ports of the netlist
[[allow]]
what = "constant_output"
names = ["evt_data[176]", "evt_data[177]", "evt_data[178]", "evt_data[183]"]
reason = "zero in every event (interface specification, section Events): bits 178:176 are the zero field, and bit 183 is the top bit of the action code, which runs from 1 to 5"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave answers NONSEQ and SEQ alike and IDLE and BUSY alike, so only htrans[1] is read"
