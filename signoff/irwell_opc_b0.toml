# Irwell-OPC B0 sign-off configuration
include = "signoff/irwell_opc.limits.toml"
design = "design.json"
patience = 4

# The ECO keeps A0's synthesized netlist, so equiv and rtl both prove the ECO netlist against the frozen RTL.
[files]
synth = "build/b0/a0/1_2_yosys.v"
odb = "build/b0/results/asap7/irwell_opc/base/6_final.odb"
gds = "build/b0/results/asap7/irwell_opc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/b0/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/b0/shift.sdc"]

# A0's routed block as the ECO starts from it
[frozen]
start = "build/b0/a0/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "B0 only adds hold and transition buffers and resizes cells on A0's routed block"

# Instances added, against A0's standard cells
[[goal]]
figure = "b0_cells_added_pct"
value = "100 * cells_added / (placed_cells - cells_added)"
max = 4

# Scan ports and flops are added by the flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Ports that the limits leave open
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["iss_*", "wb_*", "opd_*", "pre_*"]
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["clk_*", "rst_*", "scan_en", "scan_mode"]
driver = "BUFx4_ASAP7_75t_L"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_shader_n", "rst_fabric_n"]
modes = ["func"]
reason = "each reset port enters its own chain of plain flops on the clock that it resets"

[[crossing]]
scheme = "other"
from = ["rst_shader_n", "rst_fabric_n"]
modes = ["shift"]
reason = "scan_mode passes the reset ports straight through in shift, where they are held inactive"

# Preload FIFO pointers and words
[[crossing]]
scheme = "synchroniser"
from = ["u_preload_fifo.write_gray*", "u_preload_fifo.read_gray*"]
reason = "Gray-coded FIFO pointers, one bit changing per step"

[[crossing]]
scheme = "qualified"
from = ["u_preload_fifo.storage_data*", "u_preload_fifo.storage_last*"]
reason = "FIFO words, read only behind the synchronized write pointer"

# Supply feed points
# The core's flip-chip bumps stand on a 50 um grid over the block, VDD and VSS alternating. Each bump feeds the M9
# straps of its net under its 16 um pad. The points are written by scripts/bump_sources.py from the placed database.
[power]
sources.VDD = [
    ["M9", 17.16, 25.0], ["M9", 25.16, 25.0], ["M9", 17.16, 125.0], ["M9", 25.16, 125.0],
    ["M9", 73.16, 75.0], ["M9", 81.16, 75.0], ["M9", 73.16, 175.0], ["M9", 81.16, 175.0],
    ["M9", 121.16, 25.0], ["M9", 129.16, 25.0], ["M9", 121.16, 125.0], ["M9", 129.16, 125.0],
    ["M9", 169.16, 75.0], ["M9", 177.16, 75.0], ["M9", 169.16, 175.0], ["M9", 177.16, 175.0],
    ["M9", 217.16, 25.0], ["M9", 225.16, 25.0], ["M9", 217.16, 125.0], ["M9", 225.16, 125.0],
    ["M9", 273.16, 75.0], ["M9", 281.16, 75.0], ["M9", 273.16, 175.0], ["M9", 281.16, 175.0],
    ["M9", 321.16, 25.0], ["M9", 329.16, 25.0], ["M9", 321.16, 125.0], ["M9", 329.16, 125.0],
]
sources.VSS = [
    ["M9", 21.16, 75.0], ["M9", 29.16, 75.0], ["M9", 21.16, 175.0], ["M9", 29.16, 175.0],
    ["M9", 69.16, 25.0], ["M9", 77.16, 25.0], ["M9", 69.16, 125.0], ["M9", 77.16, 125.0],
    ["M9", 117.16, 75.0], ["M9", 125.16, 75.0], ["M9", 117.16, 175.0], ["M9", 125.16, 175.0],
    ["M9", 173.16, 25.0], ["M9", 181.16, 25.0], ["M9", 173.16, 125.0], ["M9", 181.16, 125.0],
    ["M9", 221.16, 75.0], ["M9", 229.16, 75.0], ["M9", 221.16, 175.0], ["M9", 229.16, 175.0],
    ["M9", 269.16, 25.0], ["M9", 277.16, 25.0], ["M9", 269.16, 125.0], ["M9", 277.16, 125.0],
    ["M9", 317.16, 75.0], ["M9", 325.16, 75.0], ["M9", 317.16, 175.0], ["M9", 325.16, 175.0],
]
