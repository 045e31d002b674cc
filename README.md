# Epernay-TKS

Epernay-TKS is the top-k selection block of a near-memory vector-search die. It takes
eight 16-bit scores per cycle from each of eight DRAM banks, keeps the k best
candidates (k up to 127) of each of four queries in flight, returns the k-th best to
the banks as a threshold, and streams the results out. It is built in ASAP7 at
1.1 GHz as eight copies of a hardened sorter tile (`tks_tile`) under a top level
(`tks_top`) that holds the feeders, the merge tree, a seven-level heap with six
SRAMs, the results stream and an AXI4-Lite register file.

![Routed top level: eight tiles, feeder strip at the south, merge band at the north and the heap's column with its six SRAMs at the east](runs/tks_top_final.png)

## Status

Both levels are routed, streamed to GDS and run through the sign-off command. The
sorter tile signs off (`SIGNOFF PASS tks_tile`, run P8, which repeats P7). The top
level does not: `SIGNOFF FAIL tks_top`, with 25 checks passed and the misses below,
each listed in `signoff/pending`. The block as a whole is therefore not signed off.
The RTL is frozen (specification, section 10), with the outline that it states.
The figures below come from the runs named in `runs/runs.rst` and were made at
commit `46f8e78`. Figures of the top rest on the SRAMs' typical-only Liberty and are
estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sustained acceptance | at least 56 scores per cycle | 60.58 | bench run `workload` |
| Heap rate, one query alone | one insertion per two cycles | 0.500 per cycle | bench run `single` |
| Bench on RTL | every run passes | 12 of 12 | `signoff --only bench`, both levels |
| Line and branch coverage | 90% | 100% and 100% | `signoff --only coverage`, top |
| Mutants caught | 85% and 70% | 96.7% and 100% (top), 100% and 100% (tile) | `signoff --only mutants` |
| Tile sign-off | SIGNOFF PASS | PASS, 27 checks | run P8 |
| Tile setup and hold, routed | met at SS and FF | +11.2 ps (SS), +7.6 ps (FF) | run P8 |
| Tile static IR drop | 1.0% | 0.24% | run P5 |
| Tile DRC and router markers | none | 0 and 0 | run P8 |
| Top sign-off | SIGNOFF PASS | FAIL: slack, gatesim, ir, clocks | run P8 |
| Top setup, routed, func | met at SS | -38.0 ps, 12 endpoints | run P8 |
| Top hold, routed | met at SS and FF | +6.6 ps (SS), -0.6 ps (FF), 5 endpoints | run P8 |
| Top setup and hold, flat | met at SS and FF | setup -69.7 ps (SS), hold -2.4 ps (FF) | `make flat-timing`, run P8 |
| Top static IR drop | 2.0% | 7.99% (VDD), 8.77% (VSS) | run P8 |
| Top DRC, LVS and router markers | none | DRC pass, LVS pass, 0 | run P8 |
| Scan flush, final netlists | every chain | 3 tile and 32 top chains pass | `make tile-scan-flush`, `top-scan-flush` |
| Reset X check, final netlists | no unknown control output | pass at both levels | `make tile-reset-xcheck`, `top-reset-xcheck` |
| Tile size | about 22,000 cells planned | 8,754 cells after synthesis | run P5 |
| Top size, own cells | about 18,000 cells planned | 31,662 cells after synthesis | run P8 |
| Tile outline at 58% | 37 x 120 um planned | 31.104 x 95.850 um | run P8 |
| Die outline | 3:1 | 353.160 x 117.720 um (41,574 um2) | run P8 |
| Vt mix, tile | SLVT at most 35%, RVT at least 30% | 0.6% SLVT, 32.0% RVT | run P8 |
| Vt mix, top | SLVT at most 35%, RVT at least 30% | 1.6% SLVT, 32.2% RVT, final netlist | run P8 |
| Top power, sustained workload | | 64.6 mW | run P8 |

Open work, in order of the sign-off misses:

- Setup at SS on the top. The results stream's `res_ready` reaches its output
  clock gate through two hold buffers, and the gate's clock arrives 170 ps ahead of
  the register that the port delay is referred to. The heap's level-2 `write_node`
  misses into `pending_hit` and `pending_pick`. Tile 4's `in_valid` is launched by a
  feeder flop placed over tile 5, whose clock leaf at the south edge hangs on a
  branch buffer 150 um away at the north edge.
- Hold at FF, by 0.6 ps, at the write address of one level-6 SRAM.
- Static IR drop at the top. The east column lies east of the last M9 strap pair
  (x = 311.5 and 314.7 um), with no strap or bump over its SRAMs.
- Gate-level simulation at the top. The tile's RTL assertions, which the top's
  gate-level runs use for the tile, fire from a random start before the first reset
  reaches the tile. Guarding them changes the tile's synthesized netlist, so the fix
  waits for the tile's next rebuild.
- Port register skew at SS: 52.7 ps against 45.5 ps, at 36 of 1,279 port registers,
  on feeder-strip leaves at the end of long branch wires from the north.
- Flat timing across the levels reads tile 4's `in_valid` path at -69.7 ps, where
  the tile's view gives -18.4 ps, and hold at a merge leaf's input from tile 1 at
  -2.4 ps at FF.

Other known weaknesses: the tile's hold margin of 7.6 ps at FF is below the 10 ps
that flat timing may need, and the top's Vt recovery runs before its ECO, whose
185 new cells and 47 resized cells the recovery's own report does not count. The
top's mix above is counted from the final netlist.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | self-checking testbench, and simulation models of the SRAMs |
| `model/` | reference model in Python; `gen_cases.py` writes `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `floorplan/` | pin-order files of both levels |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and settings per level |
| `signoff/`, `designs/` | sign-off configuration of each level |
| `doc/` | specification, interface, integration notes and review record |
| `runs/` | run table, run records and layout pictures |

## Tools

The flow needs the machine's Yosys (with `read_slang`), OpenROAD, OpenSTA,
Verilator 5, Icarus Verilog, KLayout, Python 3 and GNU make, the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, and the installed `signoff`
command, which is the project's sign-off.

## Use

The landing test runs `signoff` on the function checks of both levels (bench,
coverage, mutants), the tile's flow through placement with its floorplan check,
and the early sign-off of both levels:

    bash .ci/run

Each stage of the flow is a make target (`make tile-place`, `make top-route`,
`make top-gds`). A stage reruns only when the content of its inputs changes.
`make signoff` builds both levels to GDS, runs the sign-off command on each, and
then the scan flush, the reset X check and flat timing at SS and FF on the final
netlists. It takes about three hours on four threads a stage and runs outside CI.
