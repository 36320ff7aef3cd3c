# Release 2.1: release 2.0's top with the store pacing made in metal on its
# spare cells, at 1.45 GHz. It reads the tiles' own release 2.0 runs.
include = ["signoff/mma_top_eco2.limits.toml", "signoff/mma_top.bumps.toml"]
design = "designs/mma_top_eco2.json"

# Folder of the tile's layout and timing views.
[vars]
tile = "build/mma_tile"

[files]
synth = "build/mma_top_eco2/synth.v"
def = "build/mma_top_eco2/final.def"
gds = "build/mma_top_eco2/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mma_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mma_top/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# The tile is hardened once and placed eight times.
[[macro]]
name = "mma_tile"
lef = "$tile/mma_tile.lef"
gds = "$tile/final.gds"
lib = { slow = "$tile/mma_tile_slow.lib", typical = "$tile/mma_tile_typical.lib", fast = "$tile/mma_tile_fast.lib" }
# The tile's own sign-off at 1.45 GHz.
report = "build/signoff/mma_tile/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into six chains on the layout database"

# The change starts from release 2.0's final top, rebuilt byte for byte.
# The used spares change none of the kept items, and sign-off fails an
# exception that matches no change, so none is listed.
[frozen]
start = "build/mma_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the pacing takes a NAND2 of group r1c7 by the store staging, and an AO22, an INV, a NOR2 and both scan flops of group r3c7 by issue; only their inputs move, so they keep their places, clock leaf, scan enable and chain, and no kept item needs an exception"

# The longest wait of a LOAD whose row is held, in edges beyond the other
# issue rules (interface note, Load staging).
[[goal]]
figure = "bench_load_wait_max"
max = 3

# The longest wait with ro_valid low and ro_ready high while the store
# staging holds a row, in edges (interface note, Store staging).
[[goal]]
figure = "bench_store_wait_max"
max = 10
