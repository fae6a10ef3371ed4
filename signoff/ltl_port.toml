include = "signoff/ltl_port.limits.toml"
design = "designs/ltl_port.json"

[vars]
stage = "6_final"

[files]
synth = "build/ltl_port/results/1_2_yosys.v"
odb = "build/ltl_port/results/$stage.odb"
gds = "build/ltl_port/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ltl_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ltl_port_shift.sdc"]

# crossbar ports, across a channel: the top's 470 ps less its port buffer and wire
[[timing.port]]
name = "xbi_*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

[[timing.port]]
name = "xbe_*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

# PCS ports, abutted
[[timing.port]]
name = "ptx_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "prx_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# ports toward the top: the top keeps 60% of the period for the SRAM access and the wire across the other row
[[timing.port]]
name = "win*"
modes = ["func"]
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.565]

[[timing.port]]
name = "mc_*"
modes = ["func"]
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.565]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.565]

[[timing.port]]
name = "link_up"
modes = ["func"]
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.565]

# scan and reset ports, and every port in shift
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*rst_n"
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.request_to_sides", "u_link.rx_reset", "u_link.tx_reset"]
reason = "link reset request and acknowledges between the three domains, levels held until the far side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.wr_gray", "u_tx_fifo.rd_gray", "u_rx_fifo.wr_gray"]
reason = "Gray-coded FIFO pointers, one bit changes per step"

[[crossing]]
scheme = "reset"
from = ["u_link.rx_port_reset", "u_link.tx_port_reset"]
reason = "the PCS side resets, passed to the core side through reset synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.g_entry[*].stored"]
to = ["u_tx_fifo.rd_data"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.g_entry[*].stored"]
to = ["u_rx_fifo.rd_data"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "the register bus is 32 bits wide and no port register uses bits 31 to 24"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the register bus is 32 bits wide and no writable field reaches above bit 15"
