# -----------------------------------------------------------------------------
# tks_top.toml : sign-off configuration of the top level
# -----------------------------------------------------------------------------

include        = "signoff/tks_top.limits.toml"
design         = "designs/tks_top.json"
related_clocks = [["core_clk", "cfg_clk"]]

# The tile's views come from its final layout; an early run points them at the
# views written from the placed tile
[vars]
tile_views = "build/tks_tile/views"

[files]
synth = "build/tks_top/1_synth.v"
odb   = "build/tks_top/final.odb"
gds   = "build/tks_top/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/tks_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tks_top.shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name = "tks_tile"
lef  = "$tile_views/tks_tile.lef"
gds  = "build/tks_tile/final.gds"
lib  = { slow = "$tile_views/tks_tile_SS.lib", typical = "$tile_views/tks_tile_TT.lib", fast = "$tile_views/tks_tile_FF.lib" }

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# ---------------------------------------------------------------- power
# Bumps of 16 um stand on every M9 strap in three rows (y = 19.6, 58.9 and
# 98.1 um), as the integration notes give them. Each bump feeds its strap at
# five points over its width.
[power.sources]
VDD = [
    ["M9",  12.28,  13.2], ["M9",  12.28,  16.4], ["M9",  12.28,  19.6], ["M9",  12.28,  22.8], ["M9",  12.28,  26.0],
    ["M9",  12.28,  52.5], ["M9",  12.28,  55.7], ["M9",  12.28,  58.9], ["M9",  12.28,  62.1], ["M9",  12.28,  65.3],
    ["M9",  12.28,  91.7], ["M9",  12.28,  94.9], ["M9",  12.28,  98.1], ["M9",  12.28, 101.3], ["M9",  12.28, 104.5],
    ["M9",  55.48,  13.2], ["M9",  55.48,  16.4], ["M9",  55.48,  19.6], ["M9",  55.48,  22.8], ["M9",  55.48,  26.0],
    ["M9",  55.48,  52.5], ["M9",  55.48,  55.7], ["M9",  55.48,  58.9], ["M9",  55.48,  62.1], ["M9",  55.48,  65.3],
    ["M9",  55.48,  91.7], ["M9",  55.48,  94.9], ["M9",  55.48,  98.1], ["M9",  55.48, 101.3], ["M9",  55.48, 104.5],
    ["M9",  98.68,  13.2], ["M9",  98.68,  16.4], ["M9",  98.68,  19.6], ["M9",  98.68,  22.8], ["M9",  98.68,  26.0],
    ["M9",  98.68,  52.5], ["M9",  98.68,  55.7], ["M9",  98.68,  58.9], ["M9",  98.68,  62.1], ["M9",  98.68,  65.3],
    ["M9",  98.68,  91.7], ["M9",  98.68,  94.9], ["M9",  98.68,  98.1], ["M9",  98.68, 101.3], ["M9",  98.68, 104.5],
    ["M9", 141.88,  13.2], ["M9", 141.88,  16.4], ["M9", 141.88,  19.6], ["M9", 141.88,  22.8], ["M9", 141.88,  26.0],
    ["M9", 141.88,  52.5], ["M9", 141.88,  55.7], ["M9", 141.88,  58.9], ["M9", 141.88,  62.1], ["M9", 141.88,  65.3],
    ["M9", 141.88,  91.7], ["M9", 141.88,  94.9], ["M9", 141.88,  98.1], ["M9", 141.88, 101.3], ["M9", 141.88, 104.5],
    ["M9", 185.08,  13.2], ["M9", 185.08,  16.4], ["M9", 185.08,  19.6], ["M9", 185.08,  22.8], ["M9", 185.08,  26.0],
    ["M9", 185.08,  52.5], ["M9", 185.08,  55.7], ["M9", 185.08,  58.9], ["M9", 185.08,  62.1], ["M9", 185.08,  65.3],
    ["M9", 185.08,  91.7], ["M9", 185.08,  94.9], ["M9", 185.08,  98.1], ["M9", 185.08, 101.3], ["M9", 185.08, 104.5],
    ["M9", 228.28,  13.2], ["M9", 228.28,  16.4], ["M9", 228.28,  19.6], ["M9", 228.28,  22.8], ["M9", 228.28,  26.0],
    ["M9", 228.28,  52.5], ["M9", 228.28,  55.7], ["M9", 228.28,  58.9], ["M9", 228.28,  62.1], ["M9", 228.28,  65.3],
    ["M9", 228.28,  91.7], ["M9", 228.28,  94.9], ["M9", 228.28,  98.1], ["M9", 228.28, 101.3], ["M9", 228.28, 104.5],
    ["M9", 271.48,  13.2], ["M9", 271.48,  16.4], ["M9", 271.48,  19.6], ["M9", 271.48,  22.8], ["M9", 271.48,  26.0],
    ["M9", 271.48,  52.5], ["M9", 271.48,  55.7], ["M9", 271.48,  58.9], ["M9", 271.48,  62.1], ["M9", 271.48,  65.3],
    ["M9", 271.48,  91.7], ["M9", 271.48,  94.9], ["M9", 271.48,  98.1], ["M9", 271.48, 101.3], ["M9", 271.48, 104.5],
    ["M9", 314.68,  13.2], ["M9", 314.68,  16.4], ["M9", 314.68,  19.6], ["M9", 314.68,  22.8], ["M9", 314.68,  26.0],
    ["M9", 314.68,  52.5], ["M9", 314.68,  55.7], ["M9", 314.68,  58.9], ["M9", 314.68,  62.1], ["M9", 314.68,  65.3],
    ["M9", 314.68,  91.7], ["M9", 314.68,  94.9], ["M9", 314.68,  98.1], ["M9", 314.68, 101.3], ["M9", 314.68, 104.5],
]
VSS = [
    ["M9",   9.08,  13.2], ["M9",   9.08,  16.4], ["M9",   9.08,  19.6], ["M9",   9.08,  22.8], ["M9",   9.08,  26.0],
    ["M9",   9.08,  52.5], ["M9",   9.08,  55.7], ["M9",   9.08,  58.9], ["M9",   9.08,  62.1], ["M9",   9.08,  65.3],
    ["M9",   9.08,  91.7], ["M9",   9.08,  94.9], ["M9",   9.08,  98.1], ["M9",   9.08, 101.3], ["M9",   9.08, 104.5],
    ["M9",  52.28,  13.2], ["M9",  52.28,  16.4], ["M9",  52.28,  19.6], ["M9",  52.28,  22.8], ["M9",  52.28,  26.0],
    ["M9",  52.28,  52.5], ["M9",  52.28,  55.7], ["M9",  52.28,  58.9], ["M9",  52.28,  62.1], ["M9",  52.28,  65.3],
    ["M9",  52.28,  91.7], ["M9",  52.28,  94.9], ["M9",  52.28,  98.1], ["M9",  52.28, 101.3], ["M9",  52.28, 104.5],
    ["M9",  95.48,  13.2], ["M9",  95.48,  16.4], ["M9",  95.48,  19.6], ["M9",  95.48,  22.8], ["M9",  95.48,  26.0],
    ["M9",  95.48,  52.5], ["M9",  95.48,  55.7], ["M9",  95.48,  58.9], ["M9",  95.48,  62.1], ["M9",  95.48,  65.3],
    ["M9",  95.48,  91.7], ["M9",  95.48,  94.9], ["M9",  95.48,  98.1], ["M9",  95.48, 101.3], ["M9",  95.48, 104.5],
    ["M9", 138.68,  13.2], ["M9", 138.68,  16.4], ["M9", 138.68,  19.6], ["M9", 138.68,  22.8], ["M9", 138.68,  26.0],
    ["M9", 138.68,  52.5], ["M9", 138.68,  55.7], ["M9", 138.68,  58.9], ["M9", 138.68,  62.1], ["M9", 138.68,  65.3],
    ["M9", 138.68,  91.7], ["M9", 138.68,  94.9], ["M9", 138.68,  98.1], ["M9", 138.68, 101.3], ["M9", 138.68, 104.5],
    ["M9", 181.88,  13.2], ["M9", 181.88,  16.4], ["M9", 181.88,  19.6], ["M9", 181.88,  22.8], ["M9", 181.88,  26.0],
    ["M9", 181.88,  52.5], ["M9", 181.88,  55.7], ["M9", 181.88,  58.9], ["M9", 181.88,  62.1], ["M9", 181.88,  65.3],
    ["M9", 181.88,  91.7], ["M9", 181.88,  94.9], ["M9", 181.88,  98.1], ["M9", 181.88, 101.3], ["M9", 181.88, 104.5],
    ["M9", 225.08,  13.2], ["M9", 225.08,  16.4], ["M9", 225.08,  19.6], ["M9", 225.08,  22.8], ["M9", 225.08,  26.0],
    ["M9", 225.08,  52.5], ["M9", 225.08,  55.7], ["M9", 225.08,  58.9], ["M9", 225.08,  62.1], ["M9", 225.08,  65.3],
    ["M9", 225.08,  91.7], ["M9", 225.08,  94.9], ["M9", 225.08,  98.1], ["M9", 225.08, 101.3], ["M9", 225.08, 104.5],
    ["M9", 268.28,  13.2], ["M9", 268.28,  16.4], ["M9", 268.28,  19.6], ["M9", 268.28,  22.8], ["M9", 268.28,  26.0],
    ["M9", 268.28,  52.5], ["M9", 268.28,  55.7], ["M9", 268.28,  58.9], ["M9", 268.28,  62.1], ["M9", 268.28,  65.3],
    ["M9", 268.28,  91.7], ["M9", 268.28,  94.9], ["M9", 268.28,  98.1], ["M9", 268.28, 101.3], ["M9", 268.28, 104.5],
    ["M9", 311.48,  13.2], ["M9", 311.48,  16.4], ["M9", 311.48,  19.6], ["M9", 311.48,  22.8], ["M9", 311.48,  26.0],
    ["M9", 311.48,  52.5], ["M9", 311.48,  55.7], ["M9", 311.48,  58.9], ["M9", 311.48,  62.1], ["M9", 311.48,  65.3],
    ["M9", 311.48,  91.7], ["M9", 311.48,  94.9], ["M9", 311.48,  98.1], ["M9", 311.48, 101.3], ["M9", 311.48, 104.5],
]

# ---------------------------------------------------------------- structure
[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register file answers only OKAY (0) or SLVERR (2), so the low bit of each response is always 0"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched after global placement"
