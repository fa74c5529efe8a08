include = "signoff/vtx_top.limits.toml"
design = "design.json"

# The top's scan flush, which the planted fault scan_top_cut runs on a clean netlist first, takes about
# 55 minutes on an idle machine (70,009 flops on 72 chains, make signoff with top run 41), and more beside
# other runs. signoff's 60-minute time-out for a fault's command is tripled, so that the flush's own limit
# of two hours (SCAN_TIMEOUT in the fault's command, as make gives it) is the one that binds.
patience = 3

# core and register clocks share one source, aligned at every other core edge
related_clocks = [["clk", "axi_clk"]]

# the final database and its GDS; -D final=PATH judges another run's
[vars]
final = "build/vtx_top/6_final"

[files]
synth = "build/vtx_top/1_synth.v"
odb = "$final.odb"
gds = "$final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vtx_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vtx_top.shift.sdc"]

# hand-off views, committed and compared with each rebuild
[[rebuilt]]
committed = "views/vtx_top.lef"
built = "build/views/vtx_top.lef"

[[rebuilt]]
committed = "views/vtx_top_*.lib"
built = "build/views/vtx_top_*.lib"

# event buffers, with the project's own models
[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# hardened tile
[[macro]]
name = "vtx_tile"
lef = "build/vtx_tile/views/vtx_tile.lef"
gds = "build/vtx_tile/views/vtx_tile.gds"
lib = { slow = "build/vtx_tile/views/vtx_tile_slow.lib", typical = "build/vtx_tile/views/vtx_tile_typical.lib", fast = "build/vtx_tile/views/vtx_tile_fast.lib" }

# scan is swapped in after the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "s_axi_aresetn"]
to = ["resets.core_sync.first", "resets.axi_sync.first"]
modes = ["func"]
reason = "reset pins, synchronised at both edges in their own domain"

# The register interface pin also closes the AXI4-Lite handshakes without a clock, as the AMBA AXI protocol
# asks of a slave whose reset is asserted asynchronously.
[[crossing]]
scheme = "other"
from = ["s_axi_aresetn"]
modes = ["func"]
reason = "the pin gates the AXI4-Lite readies and response valids, so its fall closes every handshake before the synchronized reset arrives two edges later; every register that it reaches is reset by that synchronized reset, or is read only behind one that is, and its rise changes nothing while that reset holds the handshakes closed, so a request that meets the fall at an edge is either taken or not and leaves nothing after the reset (bench run axi_reset)"

# The functional SDC leaves scan_in without setup paths, which makes it an asynchronous input there.
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan_en is low in functional mode, so no flop takes a scan input and scan_in carries no functional data; shift mode times it"

# register interface bits that the interface specification leaves unused
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]",
         "s_axi_arprot[0]", "s_axi_arprot[1]", "s_axi_arprot[2]",
         "s_axi_awprot[0]", "s_axi_awprot[1]", "s_axi_awprot[2]"]
reason = "registers are word-aligned, so address bits [1:0] are ignored, and the protection type is ignored"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the only responses are OKAY (0) and SLVERR (2), so bit 0 of each response is always 0"

# Static IR drop: the M9 mesh is fed at points every 50 um for each rail, and over each SRAM.
[power]
# feed points, written by flow/top/feed_points.py from build/vtx_top/6_final.def
sources.VDD = [["M9", 17.932, 19.0], ["M9", 17.932, 25.0], ["M9", 17.932, 31.0], ["M9", 67.932, 19.0], ["M9", 67.932, 25.0], ["M9", 67.932, 31.0], ["M9", 117.932, 19.0], ["M9", 117.932, 25.0], ["M9", 117.932, 31.0], ["M9", 167.932, 19.0], ["M9", 167.932, 25.0], ["M9", 167.932, 31.0], ["M9", 217.932, 19.0], ["M9", 217.932, 25.0], ["M9", 217.932, 31.0], ["M9", 267.932, 19.0], ["M9", 267.932, 25.0], ["M9", 267.932, 31.0], ["M9", 317.932, 19.0], ["M9", 317.932, 25.0], ["M9", 317.932, 31.0], ["M9", 367.932, 19.0], ["M9", 367.932, 25.0], ["M9", 367.932, 31.0], ["M9", 17.932, 69.0], ["M9", 17.932, 75.0], ["M9", 17.932, 81.0], ["M9", 67.932, 69.0], ["M9", 67.932, 75.0], ["M9", 67.932, 81.0], ["M9", 117.932, 69.0], ["M9", 117.932, 75.0], ["M9", 117.932, 81.0], ["M9", 167.932, 69.0], ["M9", 167.932, 75.0], ["M9", 167.932, 81.0], ["M9", 217.932, 69.0], ["M9", 217.932, 75.0], ["M9", 217.932, 81.0], ["M9", 267.932, 69.0], ["M9", 267.932, 75.0], ["M9", 267.932, 81.0], ["M9", 317.932, 69.0], ["M9", 317.932, 75.0], ["M9", 317.932, 81.0], ["M9", 367.932, 69.0], ["M9", 367.932, 75.0], ["M9", 367.932, 81.0], ["M9", 17.932, 119.0], ["M9", 17.932, 125.0], ["M9", 17.932, 131.0], ["M9", 67.932, 119.0], ["M9", 67.932, 125.0], ["M9", 67.932, 131.0], ["M9", 117.932, 119.0], ["M9", 117.932, 125.0], ["M9", 117.932, 131.0], ["M9", 167.932, 119.0], ["M9", 167.932, 125.0], ["M9", 167.932, 131.0], ["M9", 217.932, 119.0], ["M9", 217.932, 125.0], ["M9", 217.932, 131.0], ["M9", 267.932, 119.0], ["M9", 267.932, 125.0], ["M9", 267.932, 131.0], ["M9", 317.932, 119.0], ["M9", 317.932, 125.0], ["M9", 317.932, 131.0], ["M9", 367.932, 119.0], ["M9", 367.932, 125.0], ["M9", 367.932, 131.0], ["M9", 17.932, 169.0], ["M9", 17.932, 175.0], ["M9", 17.932, 181.0], ["M9", 67.932, 169.0], ["M9", 67.932, 175.0], ["M9", 67.932, 181.0], ["M9", 117.932, 169.0], ["M9", 117.932, 175.0], ["M9", 117.932, 181.0], ["M9", 167.932, 169.0], ["M9", 167.932, 175.0], ["M9", 167.932, 181.0], ["M9", 217.932, 169.0], ["M9", 217.932, 175.0], ["M9", 217.932, 181.0], ["M9", 267.932, 169.0], ["M9", 267.932, 175.0], ["M9", 267.932, 181.0], ["M9", 317.932, 169.0], ["M9", 317.932, 175.0], ["M9", 317.932, 181.0], ["M9", 367.932, 169.0], ["M9", 367.932, 175.0], ["M9", 367.932, 181.0], ["M9", 17.932, 219.0], ["M9", 17.932, 225.0], ["M9", 17.932, 231.0], ["M9", 67.932, 219.0], ["M9", 67.932, 225.0], ["M9", 67.932, 231.0], ["M9", 117.932, 219.0], ["M9", 117.932, 225.0], ["M9", 117.932, 231.0], ["M9", 167.932, 219.0], ["M9", 167.932, 225.0], ["M9", 167.932, 231.0], ["M9", 217.932, 219.0], ["M9", 217.932, 225.0], ["M9", 217.932, 231.0], ["M9", 267.932, 219.0], ["M9", 267.932, 225.0], ["M9", 267.932, 231.0], ["M9", 317.932, 219.0], ["M9", 317.932, 225.0], ["M9", 317.932, 231.0], ["M9", 367.932, 219.0], ["M9", 367.932, 225.0], ["M9", 367.932, 231.0], ["M9", 17.932, 269.0], ["M9", 17.932, 275.0], ["M9", 17.932, 281.0], ["M9", 67.932, 269.0], ["M9", 67.932, 275.0], ["M9", 67.932, 281.0], ["M9", 117.932, 269.0], ["M9", 117.932, 275.0], ["M9", 117.932, 281.0], ["M9", 167.932, 269.0], ["M9", 167.932, 275.0], ["M9", 167.932, 281.0], ["M9", 217.932, 269.0], ["M9", 217.932, 275.0], ["M9", 217.932, 281.0], ["M9", 267.932, 269.0], ["M9", 267.932, 275.0], ["M9", 267.932, 281.0], ["M9", 317.932, 269.0], ["M9", 317.932, 275.0], ["M9", 317.932, 281.0], ["M9", 367.932, 269.0], ["M9", 367.932, 275.0], ["M9", 367.932, 281.0], ["M9", 17.932, 319.0], ["M9", 17.932, 325.0], ["M9", 17.932, 331.0], ["M9", 67.932, 319.0], ["M9", 67.932, 325.0], ["M9", 67.932, 331.0], ["M9", 117.932, 319.0], ["M9", 117.932, 325.0], ["M9", 117.932, 331.0], ["M9", 167.932, 319.0], ["M9", 167.932, 325.0], ["M9", 167.932, 331.0], ["M9", 217.932, 319.0], ["M9", 217.932, 325.0], ["M9", 217.932, 331.0], ["M9", 267.932, 319.0], ["M9", 267.932, 325.0], ["M9", 267.932, 331.0], ["M9", 317.932, 319.0], ["M9", 317.932, 325.0], ["M9", 317.932, 331.0], ["M9", 367.932, 319.0], ["M9", 367.932, 325.0], ["M9", 367.932, 331.0], ["M9", 17.932, 369.0], ["M9", 17.932, 375.0], ["M9", 17.932, 381.0], ["M9", 67.932, 369.0], ["M9", 67.932, 375.0], ["M9", 67.932, 381.0], ["M9", 117.932, 369.0], ["M9", 117.932, 375.0], ["M9", 117.932, 381.0], ["M9", 167.932, 369.0], ["M9", 167.932, 375.0], ["M9", 167.932, 381.0], ["M9", 217.932, 369.0], ["M9", 217.932, 375.0], ["M9", 217.932, 381.0], ["M9", 267.932, 369.0], ["M9", 267.932, 375.0], ["M9", 267.932, 381.0], ["M9", 317.932, 369.0], ["M9", 317.932, 375.0], ["M9", 317.932, 381.0], ["M9", 367.932, 369.0], ["M9", 367.932, 375.0], ["M9", 367.932, 381.0], ["M9", 17.932, 419.0], ["M9", 17.932, 425.0], ["M9", 17.932, 431.0], ["M9", 67.932, 419.0], ["M9", 67.932, 425.0], ["M9", 67.932, 431.0], ["M9", 117.932, 419.0], ["M9", 117.932, 425.0], ["M9", 117.932, 431.0], ["M9", 167.932, 419.0], ["M9", 167.932, 425.0], ["M9", 167.932, 431.0], ["M9", 217.932, 419.0], ["M9", 217.932, 425.0], ["M9", 217.932, 431.0], ["M9", 267.932, 419.0], ["M9", 267.932, 425.0], ["M9", 267.932, 431.0], ["M9", 317.932, 419.0], ["M9", 317.932, 425.0], ["M9", 317.932, 431.0], ["M9", 367.932, 419.0], ["M9", 367.932, 425.0], ["M9", 367.932, 431.0], ["M9", 167.932, 15.576], ["M9", 167.932, 21.576], ["M9", 167.932, 27.576], ["M9", 217.932, 15.576], ["M9", 217.932, 21.576], ["M9", 217.932, 27.576], ["M9", 192.932, 2.0], ["M9", 192.932, 8.0], ["M9", 192.932, 14.0]]
sources.VSS = [["M9", 30.432, 44.0], ["M9", 30.432, 50.0], ["M9", 30.432, 56.0], ["M9", 80.432, 44.0], ["M9", 80.432, 50.0], ["M9", 80.432, 56.0], ["M9", 130.432, 44.0], ["M9", 130.432, 50.0], ["M9", 130.432, 56.0], ["M9", 180.432, 44.0], ["M9", 180.432, 50.0], ["M9", 180.432, 56.0], ["M9", 230.432, 44.0], ["M9", 230.432, 50.0], ["M9", 230.432, 56.0], ["M9", 280.432, 44.0], ["M9", 280.432, 50.0], ["M9", 280.432, 56.0], ["M9", 330.432, 44.0], ["M9", 330.432, 50.0], ["M9", 330.432, 56.0], ["M9", 380.432, 44.0], ["M9", 380.432, 50.0], ["M9", 380.432, 56.0], ["M9", 30.432, 94.0], ["M9", 30.432, 100.0], ["M9", 30.432, 106.0], ["M9", 80.432, 94.0], ["M9", 80.432, 100.0], ["M9", 80.432, 106.0], ["M9", 130.432, 94.0], ["M9", 130.432, 100.0], ["M9", 130.432, 106.0], ["M9", 180.432, 94.0], ["M9", 180.432, 100.0], ["M9", 180.432, 106.0], ["M9", 230.432, 94.0], ["M9", 230.432, 100.0], ["M9", 230.432, 106.0], ["M9", 280.432, 94.0], ["M9", 280.432, 100.0], ["M9", 280.432, 106.0], ["M9", 330.432, 94.0], ["M9", 330.432, 100.0], ["M9", 330.432, 106.0], ["M9", 380.432, 94.0], ["M9", 380.432, 100.0], ["M9", 380.432, 106.0], ["M9", 30.432, 144.0], ["M9", 30.432, 150.0], ["M9", 30.432, 156.0], ["M9", 80.432, 144.0], ["M9", 80.432, 150.0], ["M9", 80.432, 156.0], ["M9", 130.432, 144.0], ["M9", 130.432, 150.0], ["M9", 130.432, 156.0], ["M9", 180.432, 144.0], ["M9", 180.432, 150.0], ["M9", 180.432, 156.0], ["M9", 230.432, 144.0], ["M9", 230.432, 150.0], ["M9", 230.432, 156.0], ["M9", 280.432, 144.0], ["M9", 280.432, 150.0], ["M9", 280.432, 156.0], ["M9", 330.432, 144.0], ["M9", 330.432, 150.0], ["M9", 330.432, 156.0], ["M9", 380.432, 144.0], ["M9", 380.432, 150.0], ["M9", 380.432, 156.0], ["M9", 30.432, 194.0], ["M9", 30.432, 200.0], ["M9", 30.432, 206.0], ["M9", 80.432, 194.0], ["M9", 80.432, 200.0], ["M9", 80.432, 206.0], ["M9", 130.432, 194.0], ["M9", 130.432, 200.0], ["M9", 130.432, 206.0], ["M9", 180.432, 194.0], ["M9", 180.432, 200.0], ["M9", 180.432, 206.0], ["M9", 230.432, 194.0], ["M9", 230.432, 200.0], ["M9", 230.432, 206.0], ["M9", 280.432, 194.0], ["M9", 280.432, 200.0], ["M9", 280.432, 206.0], ["M9", 330.432, 194.0], ["M9", 330.432, 200.0], ["M9", 330.432, 206.0], ["M9", 380.432, 194.0], ["M9", 380.432, 200.0], ["M9", 380.432, 206.0], ["M9", 30.432, 244.0], ["M9", 30.432, 250.0], ["M9", 30.432, 256.0], ["M9", 80.432, 244.0], ["M9", 80.432, 250.0], ["M9", 80.432, 256.0], ["M9", 130.432, 244.0], ["M9", 130.432, 250.0], ["M9", 130.432, 256.0], ["M9", 180.432, 244.0], ["M9", 180.432, 250.0], ["M9", 180.432, 256.0], ["M9", 230.432, 244.0], ["M9", 230.432, 250.0], ["M9", 230.432, 256.0], ["M9", 280.432, 244.0], ["M9", 280.432, 250.0], ["M9", 280.432, 256.0], ["M9", 330.432, 244.0], ["M9", 330.432, 250.0], ["M9", 330.432, 256.0], ["M9", 380.432, 244.0], ["M9", 380.432, 250.0], ["M9", 380.432, 256.0], ["M9", 30.432, 294.0], ["M9", 30.432, 300.0], ["M9", 30.432, 306.0], ["M9", 80.432, 294.0], ["M9", 80.432, 300.0], ["M9", 80.432, 306.0], ["M9", 130.432, 294.0], ["M9", 130.432, 300.0], ["M9", 130.432, 306.0], ["M9", 180.432, 294.0], ["M9", 180.432, 300.0], ["M9", 180.432, 306.0], ["M9", 230.432, 294.0], ["M9", 230.432, 300.0], ["M9", 230.432, 306.0], ["M9", 280.432, 294.0], ["M9", 280.432, 300.0], ["M9", 280.432, 306.0], ["M9", 330.432, 294.0], ["M9", 330.432, 300.0], ["M9", 330.432, 306.0], ["M9", 380.432, 294.0], ["M9", 380.432, 300.0], ["M9", 380.432, 306.0], ["M9", 30.432, 344.0], ["M9", 30.432, 350.0], ["M9", 30.432, 356.0], ["M9", 80.432, 344.0], ["M9", 80.432, 350.0], ["M9", 80.432, 356.0], ["M9", 130.432, 344.0], ["M9", 130.432, 350.0], ["M9", 130.432, 356.0], ["M9", 180.432, 344.0], ["M9", 180.432, 350.0], ["M9", 180.432, 356.0], ["M9", 230.432, 344.0], ["M9", 230.432, 350.0], ["M9", 230.432, 356.0], ["M9", 280.432, 344.0], ["M9", 280.432, 350.0], ["M9", 280.432, 356.0], ["M9", 330.432, 344.0], ["M9", 330.432, 350.0], ["M9", 330.432, 356.0], ["M9", 380.432, 344.0], ["M9", 380.432, 350.0], ["M9", 380.432, 356.0], ["M9", 30.432, 394.0], ["M9", 30.432, 400.0], ["M9", 30.432, 406.0], ["M9", 80.432, 394.0], ["M9", 80.432, 400.0], ["M9", 80.432, 406.0], ["M9", 130.432, 394.0], ["M9", 130.432, 400.0], ["M9", 130.432, 406.0], ["M9", 180.432, 394.0], ["M9", 180.432, 400.0], ["M9", 180.432, 406.0], ["M9", 230.432, 394.0], ["M9", 230.432, 400.0], ["M9", 230.432, 406.0], ["M9", 280.432, 394.0], ["M9", 280.432, 400.0], ["M9", 280.432, 406.0], ["M9", 330.432, 394.0], ["M9", 330.432, 400.0], ["M9", 330.432, 406.0], ["M9", 380.432, 394.0], ["M9", 380.432, 400.0], ["M9", 380.432, 406.0], ["M9", 155.432, 15.576], ["M9", 155.432, 21.576], ["M9", 155.432, 27.576], ["M9", 230.432, 15.576], ["M9", 230.432, 21.576], ["M9", 230.432, 27.576], ["M9", 180.432, 2.0], ["M9", 180.432, 8.0], ["M9", 180.432, 14.0]]

# Faults of the own checks, each planted in signoff's copy of the project. A fault's build damages the
# copy's build folder in place. Flat timing has no fault: it reads both levels' sign-off outputs, and a
# copy holds nothing of a sign-off run but its report.
[[fault]]
name = "reset_never_released"
patch = "tests/own/faults/reset_never_released.patch"
command = "make own-reset-x"
says = "X-CHECK: watchdog at clk edge 6001 in phase reset"

[[fault]]
name = "alignment_east_column"
build = "FAULT=east_column FAULT_DB=build/vtx_top/6_final.odb openroad -exit -no_init -no_splash -threads 1 tests/own/faults/damage_db.tcl"
command = "make own-alignment"
says = "FAIL channel_x"
needs = ["build/vtx_top/6_final.odb"]

# CI check of the globally placed top
[[fault]]
name = "top_ci_check_overlap"
build = "FAULT=overlap FAULT_DB=build/vtx_top/3_1_global_place.odb openroad -exit -no_init -no_splash -threads 1 tests/own/faults/damage_db.tcl"
command = "TOP_CHECK_DB=build/vtx_top/3_1_global_place.odb TOP_CHECK_SDC=constraints/vtx_top.func.sdc TOP_CHECK_REPORT=build/vtx_top/reports/ci_check_func.txt openroad -exit -no_init -no_splash -threads 2 flow/top/ci_check.tcl || { grep '^FAIL' build/vtx_top/reports/ci_check_func.txt; exit 1; }"
says = 'FAIL macros tiles.g_column\[0\].g_row\[0\].tile and tiles.g_column\[0\].g_row\[1\].tile overlap'
needs = ["build/vtx_top/3_1_global_place.odb"]

# The top's scan flush takes about 55 minutes idle, so it is planted only at a release. It runs the script
# with make's arguments and time-out but without make, which would first remake the final database that a
# copy leaves out.
[[fault]]
name = "scan_top_cut"
build = "python3 tests/own/faults/cut_scan.py build/own_checks/vtx_top_6_final.v"
command = "SCAN_TIMEOUT=7200 tests/own/scan_shift.sh -t vtx_top -w build/own_checks/scan_top -l $FLOW_HOME/platforms/asap7/lef/fakeram7_256x34.lef -l $FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef -m models/fakeram7_256x34.sv -m models/fakeram7_64x28.sv 72 build/own_checks/vtx_top_6_final.v build/own_checks/vtx_tile_9_1_eco.v"
says = "so the chain is cut or longer"
needs = ["build/own_checks/vtx_top_6_final.v", "build/own_checks/vtx_tile_9_1_eco.v"]
release = true
